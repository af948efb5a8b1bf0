Run feed-trial: where release 2.0's insertion goes, and a feed stage under the mux
==================================================================================

RTL commit 376ae74. Two parts: readings of release 2.0's routed layout (run ``clean-signoff``) with sign-off's parasitics at ss_100C_1v60, and two tree-stage trials on copies of its scan database at placement. Figures count from the ``core_clk`` pin driven by a ``clkbuf_16``, without derates, as the specification gives the insertion.

Why
---

Release 2.0 misses the insertion limit by 0.471 ns. Before another build, these readings ask whether a few far sinks or the whole tree set the figure, how much heavier the routed trunk is than the tree stage's estimate, and whether the mux's load is a cause that a feed stage removes.

Sinks of release 2.0
--------------------

A script read the late rising arrival at each of the 7,514 core sinks on the final database with sign-off's ss parasitics (the clock report's session, with the pin driven by a ``clkbuf_16`` and the derates removed).

=============================== =======
late arrival                     sinks
=============================== =======
over 3.0 ns                      7,093
over 3.2 ns                      1,863
over 3.3 ns                      705
over 3.4 ns                      280
=============================== =======

- The earliest sink is at 2.978 ns, so the whole tree, not a few far groups, sits near the limit: the balance pads every early branch to within the skew target of the latest.
- The sinks over 3.4 ns are the tag queue's registers (``u_read_return/g_queue*``), 2.7 mm (Manhattan) from the mux, at 3.36 to 3.47 ns.
- Next come the read return's group and report registers (3.34 to 3.36 ns, 2.4 to 2.7 mm out), the rebuild queue (3.343 ns, 2.5 mm) and, through pads, the histogram and APB registers (3.345 ns, 0.6 to 1.0 mm). Every one of these would have to gain 0.34 ns or more.

Latest path, stage by stage, with each stage's load (wire and pins, sign-off's parasitics):

============================================= ============ ===== ========= ============
stage                                         arrival (ns) delay slew (ns) load (pF)
============================================= ============ ===== ========= ============
mux (``mux2_8``), 20 roots                    0.721        0.721 0.527     0.18 to 0.20
root ``core_clk_root_8``, two branches        1.478        0.757 0.549     0.35
branch ``core_clk_branch_13``, 10 gate clones 2.333        0.855 0.586     0.37 to 0.38
tag queue slot gate clone (``sdlclkp_4``)     3.064        0.731 0.243     0.04 to 0.05
leaf (``clkbuf_16``), 14 registers            3.460        0.396 0.183     0.10
sink                                          3.471
============================================= ============ ===== ========= ============

The root and branch each drive about 0.34 pF of wire, some 1.7 mm, so each costs 0.76 to 0.86 ns and passes a slew of 0.55 to 0.59 ns to the next cell. The slow-corner Liberty gives a ``clkbuf_16`` 0.64 ns into 0.18 pF at that input slew, and 0.48 ns at 0.22 ns: the load on each trunk stage is what costs, as the pending row says.

Routed trunk against the tree stage's estimate
----------------------------------------------

The same nets on the same database, once with sign-off's ss parasitics and once with placement estimates at the tree stage's clock-wire figures (0.232 ohm/um, 0.193 fF/um):

============ ====== ================= ============== =======
level        nets   estimate (pF)     routed (pF)    ratio
============ ====== ================= ============== =======
mux          1      0.040             0.049          1.21
roots        20     4.380             5.084          1.16
branches     38     5.419             5.911          1.09
taps         63     3.673             4.084          1.11
gates        227    3.291             3.687          1.12
leaves       660    23.885            23.230         0.97
============ ====== ================= ============== =======

Gates are the core tree's ``sdlclkp_4`` cells and their clones, and leaves the ``core_clk_leaf`` buffers; the lanes' strobe trees are left out.

The trunk's routed wire is 9 to 21% heavier than the tree stage plans with, the leaves' not. This is part of the 0.17 to 0.20 ns that the insertion grows from placement to extraction. A factor for trunk wires in the tree stage would make its report nearer the routed figure. It would not make the tree faster.

Feed stage under the mux
------------------------

The mux (``mux2_8``, 1.75 ns/pF at ss against 1.03 ns/pF for a ``clkbuf_16``) drives 20 root inputs of 7.45 fF each and passes a slew of 0.53 ns to every root. The trial put feed buffers between the mux and the roots: a copy of flow/cts.tcl with one more figure, the number of roots under one feed (``FEED_FANOUT``). The bank's roots were split by place into groups of at most that size, each group under a ``clkbuf_16`` feed in the bank, and the mux drove the feeds. Nothing else changed. Three threads each; placement parasitics; the tree stage's own report.

=============================== ============ ================================================================
tree                            latest sink  latest path (arrival at each stage's output, ns)
=============================== ============ ================================================================
release 2.0's tree stage        3.275        mux 0.715, root 1.428, branch 2.200, gate clone 2.881, leaf 3.271
two feeds of 10 roots           3.265        mux 0.458, feed 0.842, root 1.419, branch 2.190, gate clone 2.872, leaf 3.262
=============================== ============ ================================================================

The baseline gave the same latest sink as the tree stage of the clean build at four threads (run ``ungated-trial``), 3.275 ns. With two feeds the mux comes 0.26 ns earlier, with a slew of 0.17 ns, and the root stage is 0.13 ns faster on its better input slew. The feed itself costs 0.38 ns, so the latest sink gains only 0.010 ns. The root's own load (0.31 pF at placement) still sets its output slew (0.48 ns), so nothing changes below it. Trials with one feed of 20 roots and four feeds of 5 were not run, because the two-feed result already showed that the cost lies in the root's load, not the mux's.

Result
------

The insertion is set by the load on each trunk stage and by distance. On the latest path the mux, root and branch drive 0.19, 0.35 and 0.37 pF. Each stage costs 0.72 to 0.86 ns, and a cell added to improve the slews costs as much as it saves. Meeting 3.0 ns would need about 0.3 pF less on the root and branch of the far groups. That means far sinks nearer the mux, such as the tag queue and the west channel's logic within about 2 mm rather than 2.4 to 2.8 mm, together with no clock gate on the read return (run ``ungated-trial``). Both are changes to the floorplan and the RTL. No feed stage was kept, and the flow is unchanged.

Not done
--------

Neither trial was routed. The trial's script change was not committed. The one-feed and four-feed trials were not run. No floorplan change was tried in this run.

Run root-split: a root for each far branch, and ECO steps that read their changed nets
======================================================================================

RTL commit 376ae74. A clean build from synthesis in a clean clone of commit 1ed6513 (stages up to the route), then the ECO stage and sign-off on the commits named below. Trials ran on databases of run ``trunk-route``'s clean build.

Why
---

Run ``trunk-route`` left two causes in the tree stage and in the ECO stage, both read on its routed databases:

- ``core_clk_root_1`` drove two branches (``core_clk_branch_1`` and ``_2``) 1,084 um from the root bank and about 600 um apart, over 2,033 um of routed wire. Extracted at ss, its output slew was 0.757 ns and the slew at the branches 0.801 ns, over the 0.75 ns limit; no other root passed 0.580 ns. The ECO's clock step put a repeater on that net, one stage more below the root. The registers behind it then arrived 0.2 ns later, the balance padded the others up to them (4.068 to 4.267 ns in the sign-off view), and the hold misses of the first round (-0.117 ns in shift at tt and ff, -0.018 ns in functional mode at ff) all had their capture clock through that repeater: launch at 2.800 ns through ``core_clk_root_2``, capture at 3.319 ns through ``core_clk_root_1``, the repeater, ``core_clk_branch_2`` and a balance pad (shift mode at ff).
- The ECO steps read the nets that an earlier step had left without wires as bare pins: ``read_spef`` drops every net's parasitics, and the extraction leaves those nets out. On the first round's database, a repeater's net with 0.139 pF of wire on its estimate had none after ``read_spef``. The scan-input step, which repairs nothing, therefore read ``u_event_select/rebuild_row[2]/SCD`` at -0.013 ns at ff and left it; routed, it missed by 0.116 ns.
- ``u_lane1/net20218`` joined two buffers 550 um apart over 3,874 um of global route, around the histogram SRAMs, with 3.98 ns of slew at ss. Repair mended it on its estimate (the pins' 550 um), and its driver, a lane cell outside its tile, then got its old master back, so every round routed it the same way again.
- The repairs of changed nets that reached the limit on their estimate missed it once routed. On the first round's database, the routed slew at ss over the placement estimate, for the 26,799 signal nets whose estimate passed 0.2 ns, was 1.06 at the median, 1.28 at the 90th and 1.59 at the 99th percentile.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - stage
     - change
   * - 1ed6513
     - tree
     - A pair of branches shares a root only while the root's wire (from the mux to their middle, and across them) stays within ``stage_length`` (1,400 um). Otherwise the pair with the longest wire gets a root for each branch first, for as long as the mux keeps at most ``mux_fanout`` (20) roots, since more would put a feed stage ahead of every root. On the clean build's placement, only the pair of ``core_clk_branch_1`` and ``_2`` (1,810 um) was split; the next (1,808 um) would have made 21 roots.
   * - 3b986e7
     - ECO, functional step at ss
     - A detoured net (one load, a routed slew or capacitance miss, a route through its guides over twice its pins' half-perimeter) gets repeaters along that route, one for each 1,000 um. Lane cells already outside their tile keep the master that repair gives them and are legalized where they stand.
   * - 3e92ece
     - ECO check
     - The three corners are checked side by side.
   * - 0f0c989, a1e5b42
     - ECO steps
     - Each step writes every net's placement estimate as a SPEF, reads it, then reads the extraction over it, so that unrouted nets keep their estimate. The estimate of a changed net takes the signal layer's resistance and capacitance raised by 1.15 each. The nets into held delay cells are held in electrical repair too, since repair stopped with RSZ-3006 ahead of one on the raised estimate.

Trials on run trunk-route's databases
-------------------------------------

Tree stage on the clean build's scan database, four threads, on placement parasitics, from the pin driven by a ``clkbuf_16`` without derates:

.. list-table::
   :header-rows: 1

   * - level
     - run trunk-route
     - with commit 1ed6513
   * - mux
     - 0.699 ns, slew 0.483 ns, 19 roots
     - 0.715 ns, slew 0.507 ns, 20 roots
   * - roots
     - 1.195 to 1.409 ns
     - 1.219 to 1.432 ns
   * - branches
     - 1.577 to 2.168 ns
     - 1.608 to 2.200 ns
   * - latest sink
     - 3.243 ns
     - 3.275 ns

The extra root on the mux costs 0.03 ns at placement everywhere; the split is kept for the 0.80 ns slew that it removes once routed, and for the ECO stage that then needs no repeater on the trunk.

The functional step at ss, on the first round's database after its clock steps (three threads):

- Detoured nets: ``u_lane1/net20218`` (4,003 um of route through its guides for pins 550 um apart) got four repeaters, whose parts have 635 to 890 um of guides after the step's incremental route; ``u_hist3/net31293`` (1,961 um for 620 um) got one.
- Six lane cells outside their tile kept their repair, moved up to 7.3 um by legalization.
- With the estimates read as above, the step read setup -0.178 ns and hold +0.300 ns before repair, where it had read -0.276 and +0.074 ns with bare pins; electrical repair left 45 misses on the estimates, against 51.
- The scan-input step at ff, run right after it, found ``u_event_select/rebuild_row[2]/SCD`` at -0.014 ns and ``rebuild_row[10]/SCD`` at -0.005 ns, and gave each a delay cell.

The check of a round's three corners side by side read, on the first round's database, the same six lines as the sequential check, in 4.5 minutes.

A whole first round of the ECO stage on run ``trunk-route``'s route database (the old tree, with its shared root), with the flow of commit a1e5b42, six threads, checked on parasitics extracted as sign-off extracts them:

.. list-table::
   :header-rows: 1

   * - check after the first round
     - run trunk-route, hold guard 1.5 ns (commit 9bbdc58)
     - flow of commit a1e5b42
   * - setup, func ss, tt, ff
     - +0.123, +2.996, +3.989 ns
     - +0.188, +2.994, +3.987 ns
   * - hold, func ss, tt, ff
     - +0.300, +0.041, -0.018 ns
     - +0.299, +0.142, +0.038 ns
   * - hold, shift ss, tt, ff
     - +0.056, -0.117, -0.116 ns
     - +0.175, +0.022, **-0.005 ns**
   * - electrical misses at ss, tt, ff
     - 43, 3, 2
     - 18, 0, 0

- The clock step again put a repeater on the shared ``core_clk_root_1_net`` (1.015 ns of slew at ss after the balance), as the old tree still has it.
- The remaining hold miss is a scan input, ``u_read_return/stage2_address[3]/SCD`` at ff, whose capture clock passes that repeater (3.285 against 2.854 ns at launch). The scan-input step had read it above its margin of 0.08 ns.
- The 18 electrical misses at ss are marginal (0.75 to 0.84 ns). All but one net had not been changed by the round: their pins read 0.685 to 0.736 ns at ss before it (``u_decoder2/place25988/A`` 0.694 ns, then 0.84 ns) and lost that room to the round's new wires beside them.
- Commit 481d1e1 answers both: electrical repair aims 10% under the limits (175 routed nets lay between 0.675 and 0.75 ns on run trunk-route's first-round database), and the scan-input step mends every scan input within 0.15 ns of a hold miss.

The clean build
---------------

A clean clone of commit 1ed6513, its build folder started from copies of an earlier build's files, whose copies had new dates, so that ``make route`` ran every stage from synthesis (``env -i``, an empty home folder). The placed and scan databases came out byte for byte as in the clean build of run ``trunk-route``. The ECO stage then ran in the same clone on commit 481d1e1 (``make eco final handoff``), which changes only the ECO stage's scripts, so ``make`` reran only that stage.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - figures
   * - synthesis
     - about 95
     - 41,865 cells with the macros
   * - floorplan, power grid
     - 4, 12
     -
   * - placement, scan
     - 799, 100
     -
   * - tree
     - 283
     - 20 roots (the pair of ``core_clk_branch_1`` and ``_2``, 1,810 um of root wire, split); latest sink 3.275 ns at placement
   * - repair after the tree, both modes
     - 131, 71
     -
   * - global route
     - 1,751
     - 43 slew misses left on the global routes; the trunk pass took 602 nets from 15,196 um of met1 and 19,876 um of met2 guides to 9,816 and 9,066 um
   * - detailed route (eight threads)
     - 3,012
     - 0 violations
   * - antenna rounds
     - 1,720
     - 1 net left, for the ECO stage's rounds
   * - ECO stage, first round
     - about 3,800
     - see below

Routed and extracted with the kit's maximum rules, at ss from the pin driven by a ``clkbuf_16`` without derates, the detailed route's database reads **2.807 to 3.440 ns**, the same latest figure and path as run ``trunk-route``: the mux at 0.720 ns, ``core_clk_root_8`` at 1.474 ns, ``core_clk_branch_13`` at 2.305 ns, the tag queue's gate clone ``u_read_return/g_queue[11].u_gate/u_cell_clone_1`` at 3.033 ns, the leaf at 3.429 ns and the register at 3.440 ns. The roots' outputs arrive from 1.275 to 1.488 ns (1.254 to 1.552 ns in run ``trunk-route``), and no root passes 0.575 ns of slew at its output or 0.596 ns at its branches, where ``core_clk_root_1`` had 0.801 ns.

The ECO stage's first round:

- The clock balance read 3.290 to 3.987 ns in the sign-off view (``buf_2`` at the pin, 5% derates) and put in 46 pads, for 3.467 to 3.986 ns (skew 0.519 ns) on their estimates.
- The clock step at ss found no clock net over its target: no repeater. The step at tt cloned three leaf drivers.
- The functional step at ss: one detoured net, ``u_lane0/net31016`` (2,262 um of route for pins 639 um apart), got two repeaters; 14 lane cells outside their tile kept their repair; 192 cells added and 227 resized; setup +0.189 ns on its estimates.
- The hold steps added 19 delay cells, all in shift mode at ff; the scan-input steps none.
- Detailed route: 0 violations in 1,278 s; two antenna rounds left 0 nets.

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss, tt, ff (ns)
     - hold ss, tt, ff (ns)
     - electrical misses ss, tt, ff
   * - func
     - +0.187, +2.995, +4.035
     - +0.142, +0.155, +0.081
     - 32, 2, 2
   * - shift
     - +16.349, +17.820, +18.392
     - +0.309, +0.117, +0.068
     - 32, 2, 2

Timing closed at every corner in both modes. The electrical misses at ss:

- ``u_write_path/_1649_/Y`` into ``u_lane7/wire31242`` (2.22 ns, 0.21 pF against 0.14 pF): the repair buffer took lane 7's prefix from its load, and the step kept it in lane 7's tile, 1,084 um from its driver in the write path. Commit d4dfc46, after this build, keeps new cells where the step puts them.
- Nets whose route came out longer than before the round: ``net24558`` (four loads, two of them resized, 595 to 866 um, 0.91 ns) and ``u_decoder3/net25975`` (1,019 um, 0.86 ns).
- The ``scan_en`` leaves 288 to 294 and their diodes (0.77 to 0.81 ns), and ``u_decoder0/_3615_/Y`` (0.77 ns).

The second round: 8 balance pads (skew 0.534 to 0.514 ns in the sign-off view, latest sink 3.984 ns), no clock repeater, 16 cells added and 26 resized at ss, 4 delay cells in shift at ff; detailed route 0 violations in 437 s, antenna rounds 0 nets.

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss, tt, ff (ns)
     - hold ss, tt, ff (ns)
     - electrical misses ss, tt, ff
   * - func
     - +0.182, +2.995, +4.034
     - +0.142, +0.155, +0.081
     - 3, 2, 2
   * - shift
     - +16.346, +17.824, +18.392
     - +0.333, +0.141, +0.080
     - 3, 2, 2

Every miss left is the one net from ``u_write_path/_1649_/Y`` (2.47 ns at ss, 0.97 ns at ff): repair put another buffer on it, ``u_lane7/wire31453``, and the step kept that in lane 7's tile too, 1,193 um of wire from its driver. Every other net, and setup and hold in both modes at every corner, checked clean. The third round would have run the same scripts on the same net, so the stage was stopped at the start of it, and this build has no final database.

A third round by hand, with the fix
-----------------------------------

To see whether the fix of commit d4dfc46 closes the last net, the ECO stage's script ran one more round by hand on the second round's database (``ECO_FIRST_ROUND=3``, eight threads), with the flow of commit d4dfc46. It is a trial: its database comes from two rounds of one flow and a third of another, so ``make`` does not build it, and it is no release candidate.

- The balance read 3.469 to 3.984 ns in the sign-off view (skew 0.514 ns) and added no pad; no clock repeater.
- The functional step at ss added 7 cells and resized 2. The new repair buffer on ``u_write_path/_1649_``'s net, ``u_lane7/wire31473``, stayed 40 um from its driver.
- Detailed route: 0 violations in 495 s; one antenna round, 0 nets.

.. list-table::
   :header-rows: 1

   * - mode
     - setup ss, tt, ff (ns)
     - hold ss, tt, ff (ns)
     - electrical misses ss, tt, ff
   * - func
     - +0.182, +2.995, +4.034
     - +0.142, +0.155, +0.081
     - 0, 0, 0
   * - shift
     - +16.353, +17.828, +18.392
     - +0.333, +0.140, +0.080
     - 0, 0, 0

The round checked clean in every mode at every corner, with a clock-pin slew of 124 ps at tt. The flow's final stage then ran on it by hand (fill, database, netlists, picture and GDS, 38 s).

Sign-off on that trial database, in a clone of commit 420b85b (the same flow and sign-off configuration as d4dfc46) whose build folder held this build's synthesis netlist and SRAM views and the trial's final files (``signoff run signoff/ckd_top.toml -j 14``, 1,311 s; a trial route ran beside it for its last ten minutes): **SIGNOFF FAIL**, 25 checks passed, four failed.

- ``routing``, ``parasitics`` (at all three corners) and ``lvs`` failed on one net: ``phy_rd3_data[3]`` is open, "in 2 pieces, the smallest with the port". The third round's detailed route had left it 12.6 um of its 361 um of wire, apart from ``hold29385/A``, and reported 0 violations; its pins had not changed, so no step had touched it. The ECO check did not see it: the port's net read as a short net. Its extraction warned "RCX-0114 Net 43219 phy_rd3_data[3] does not start from an iterm or a bterm" at each corner, and no other net drew that warning.
- ``record`` failed on ``excepted_endpoints``: 39,172 against release 1.2's 39,202, as any new layout does until a run with ``--record``.
- Everything else passed: slack in both modes at every corner (setup +0.180 ns, hold +0.078 ns), electrical, clocks, exceptions, sdc, constrained, antenna, DRC, IR drop, power (161.08 mW), placement, grid, macros, structure, crossings, equiv, rtl, gatesim, bench, coverage and mutants. ``lock`` was not applicable in that clone, which has no locked folder beside it.

Commit 2b92db5 answers the open net: the ECO stage lists every net that a round's extraction finds starting at no pin, the round is then not clean, and the next round's detailed route removes those nets' wires and routes them again. On the trial's database, the list from its third round's extraction logs held ``phy_rd3_data[3]`` alone, and a route with that wire removed (260 s, 0 violations) gave the net back its 361 um, connected to ``hold29385/A``. That route was a check of the step; its database was not signed off.

.. image:: root-split-eco3.png
   :alt: The trial layout after the third ECO round: red is the core clock trunk from the mux through the roots, branches, pads and taps, orange the rest of the core clock tree, grey the cell density, dark blocks the SRAMs, blue boxes the lane tiles

Next
----

- **A clean build through sign-off.** The stages up to the route are unchanged since commit 1ed6513, so ``make`` in this build's folder reuses them by content and reruns the ECO stage (about 63, 42 and 35 minutes for three rounds at eight threads, if it takes three), then the final database, the hand-off views, sign-off with ``--record`` (new figures and excepted endpoints) and ``--release`` on an idle machine, the project's checks, the clock record and the integration notes from that layout.
- **Insertion.** This build reads 3.440 ns routed and extracted, the same as run ``trunk-route``: the split changed the tree only where its slew was over the limit. The latest path is the tag queue's (mux 0.72, root 0.75, branch 0.83, gate clone 0.73, leaf 0.40 ns). The levers left are those of the pending row: no gate on the tag queue (finding R9 of the design review), and lighter stages above the leaves.

Weaknesses
----------

- The raised estimate (1.15 on resistance and capacitance) applies to every unrouted net alike, from one measurement on one database; it is not tuned by layer or length.
- The detour step takes only nets with one load. A net with several loads and a long route (``net24558`` in the first round) gets the long-wire step's single repeater, or waits for the next round.
- The clock balance still reads its own new pads' nets as bare pins after its second read of the extraction, as its comment says; the pads are small and sit beside their drivers.
- The third round that checked clean ran by hand on a database of an earlier flow, so no layout that ``make`` builds has yet checked clean or been signed off.
- The detailed route can leave a net open without reporting a violation. The ECO stage now catches the case that the extraction warns about (a wire that starts at no pin); an open whose wire starts at a pin and stops short of another would pass the stage's check, and only sign-off's routing and lvs checks would find it.

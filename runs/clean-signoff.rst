Run clean-signoff: the clean build through its ECO stage and sign-off (release 2.0)
===================================================================================

RTL commit 376ae74. The clean clone of run ``root-split``, whose stages from synthesis to the route ran with the flow of commit 1ed6513 on an empty build (``env -i``, an empty home folder), then ``make eco final handoff`` on commit cdaa0f7 in that clone. Commit cdaa0f7 changes only the ECO stage's scripts and the records since commit 1ed6513, so ``make`` reused every stage up to the route by the content of its inputs and reran the ECO stage, the final database and the hand-off views. Sign-off and the project's checks ran on that layout, on an idle machine.

Why
---

Run ``root-split`` ended with no layout that ``make`` builds from the current flow through its ECO stage and sign-off: its clean build stopped at the ECO stage's third round, and the round that checked clean was a trial by hand. This run is that build through ``make`` to the end.

ECO stage
---------

Eight threads, 16:36 to 18:30 (1 h 54 min): three rounds of about 52, 35 and 27 minutes. Checked on parasitics extracted as sign-off extracts them (the stage's own check, flow/eco_check.tcl):

.. list-table::
   :header-rows: 1

   * - round
     - balance (sign-off view)
     - cells added, resized
     - detailed route
     - setup ss, tt, ff (ns), func
     - hold ss, tt, ff (ns), func; shift
     - electrical misses ss, tt, ff
     - open nets
   * - 1
     - 3.290 to 3.987 ns before, 46 pads, 3.467 to 3.986 ns after (skew 0.519 ns)
     - 210 (18 delay cells), 227
     - 0 violations, 1,069 s; antenna 802 s
     - +0.179, +3.025, +4.032
     - +0.140, +0.134, +0.057; +0.338, +0.119, +0.057
     - 20, 0, 0
     - ``phy_rd3_data[3]``
   * - 2
     - 3.479 to 4.015 ns, 6 pads
     - 16 (7 delay cells), 24
     - 0 violations, 796 s; antenna 355 s
     - +0.178, +3.023, +4.029
     - +0.142, +0.155, +0.092; +0.330, +0.137, +0.077
     - 3, 0, 0
     - ``phy_rd3_data[28]``, ``phy_rd4_data[0]``, ``phy_rd5_data[20]``
   * - 3
     - 3.500 to 4.015 ns, no pad (skew 0.516 ns)
     - 4 (2 delay cells), 6
     - 0 violations, 479 s; antenna 274 s
     - +0.178, +3.024, +4.028
     - +0.142, +0.155, +0.092; +0.342, +0.147, +0.082
     - 0, 0, 0
     - none

The third round checked clean in every mode at every corner (clock-pin slew 124 ps at tt), so the stage ended there. No round needed a clock repeater, and no scan input needed a delay cell.

Each round's detailed route left port nets open and reported 0 violations: ``phy_rd3_data[3]`` in the first (the same net as in run ``root-split``'s trial), three other ``phy_rd*_data`` nets in the second. In each, the route kept only the few microns between the input's hold buffer and its diodes, and dropped the part from the pin at the south edge, which had run along the die's edge on met3 before the round. Each was found by the extraction (RCX-0114), and the next round's route removed its wire and gave it back whole (``phy_rd3_data[28]``: 461.5 um before the second round, 4.1 um after it, whole again after the third).

Sign-off
--------

``signoff run signoff/ckd_top.toml -j 14 --record`` (sign-off 1.6d, 1,302 s): **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels and faults not applicable, and record not compared while it wrote the 17 figures to ``runs/signoff.csv`` (commit 9bc7aa3).

Then ``signoff run signoff/ckd_top.toml -j 14 --release`` on commit 9bc7aa3 (1,409 s), as it came, except that the log folder in its first line is given relative to the project:

::

    signoff 1.6d: ckd_top (block, sky130hd); logs in build/signoff/ckd_top
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 26 s
    PASS  bench        27 of 27 items passed, 65 s
    PASS  equiv        6 of 6 items passed, 87 s
    PASS  antenna      1 of 1 items passed, 112 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  crossings    15 of 15 items passed, 136 s
    PASS  placement    4 of 4 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  electrical   19 of 19 items passed, 190 s
    PASS  parasitics   3 of 3 items passed, 195 s
    PASS  corners      12 of 12 items passed, 200 s
    PASS  slack        42 of 42 items passed, 201 s
    PASS  macros       11 of 11 items passed, 227 s
    PASS  gatesim      24 of 24 items passed, 284 s
    PASS  power        14 of 14 items passed, 371 s
    PASS  routing      6 of 6 items passed, 403 s
    PASS  ir           2 of 2 items passed, 461 s
    PASS  mutants      2 of 2 items passed, 490 s
    PASS  rtl          7 of 7 items passed, 544 s
    PASS  clocks       43 of 43 items passed, 689 s
    PASS  constrained  19 of 19 items passed, 689 s
    PASS  exceptions   3 of 3 items passed, 689 s
    PASS  sdc          32 of 32 items passed, 690 s
    PASS  lvs          11 of 11 items passed, 854 s
    PASS  drc          3 of 3 items passed, 1409 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ckd_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes under the checks are left out above; they are those of release 1.2's run (typical-only SRAM views, black-box SRAMs in DRC and LVS, density not checked, equivalence with ``scan_en`` at 0, 70 of 41,897 compare points of ``rtl`` on random cycles, the three exceptions that need the project's proof).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``clock-balance``)
     - this run
   * - setup, worst (func, ss)
     - +0.217 ns
     - +0.176 ns
   * - hold, worst
     - +0.079 ns (ff)
     - +0.082 ns (shift, ff)
   * - cells placed
     - 64,642
     - 63,545 (836,753 um2)
   * - utilization of the core with the macros, wire
     - 53.1%, 5,302 mm
     - 52.9%, 5,320 mm (566,590 vias)
   * - power on the workload, tt
     - 161.0 mW (SRAMs 66.0, clock 26.8)
     - 161.0 mW (SRAMs 66.0, clock 27.6)
   * - static IR drop, VDD and VSS
     - 0.048% and 0.050%
     - 0.048% and 0.050%
   * - core_clk port registers from their mean, ss
     - within 0.27 ns
     - 0.197 ns (mean 3.502 ns)

Project checks
--------------

In the same clone, one after another (``make scan-shift``, ``fourstate``, ``gray-report``, ``clock-report``, ``floorplan_check``):

- scan shift: PASS, 8 chains of 1,693 to 1,694 flops, 11 lockup latches;
- four-state simulation: PASS;
- Gray-bus report: PASS at both corners, 20 buses;
- floorplan check: PASS, every item;
- clock report: **FAIL** in mode func at ss on the core tree's insertion, and PASS in every other mode and corner. From the pin driven by a ``clkbuf_16``, without derates, the core sinks arrive at **2.978 to 3.471 ns** against 3.0 ns; 3.167 to 4.020 ns in the sign-off view, skew 0.518 ns. The stages to the latest sink, in the sign-off view: mux 1.132, ``core_clk_root_8`` 1.927, ``core_clk_branch_13`` 2.825, the tag queue's gate clone 3.592, the leaf 4.008 and the register 4.020 ns. The clock record (runs, Clock record) has every clock at every corner.

Release 1.2 read 3.595 ns (4.152 ns in the sign-off view), so the redesign gained 0.124 ns, and the limit is missed by 0.471 ns. Against the routed and extracted database before the ECO stage (3.440 ns), the ECO stage added 0.031 ns.

Stage times
-----------

Stages up to the route as in run ``root-split``'s record (eight threads where they route): synthesis about 95 s, floorplan and grid 16 s, placement 799 s, scan 100 s, tree 283 s, repair 202 s, global route 1,751 s, detailed route 3,012 s, antenna rounds 1,720 s, about 2 h 12 min in all. Then the ECO stage 6,840 s, the final database and GDS about 60 s, the hand-off views about 4 minutes, sign-off 1,302 s: about 4 h 35 min from synthesis to the end of sign-off, and the project's checks about 8 minutes more.

After this run
--------------

The opens that each round's detailed route left cost the second and third rounds; had the third round's route left another, the stage would have ended not clean. The commit that follows release 2.0's commit ff8f4da makes each round find opens itself: ``flow/open_nets.py`` joins every signal net's wire shapes and pins by their geometry, and lists each net whose pins they don't all join (22 s on this design); the round removes those nets' wires and routes them again, with its antenna rounds, up to three times, before its check. It was seen on this run's databases: on the second round's detailed route it listed the three nets above and no other, on the first round's database ``phy_rd3_data[3]``, and on the route stage's and the final databases none (0 of 58,024 nets with two pins or more on the final one); a route of the three with their wires removed, at four threads on the second round's database, took 570 s with 0 violations and left none open. No ``make`` build has run with it yet, and it is not in release 2.0's flow.

The ECO stage of commit ce3fbbe in a make build
-----------------------------------------------

``make eco final handoff`` on commit ce3fbbe, in a second clean clone whose build folder held copies of this build's files up to the route (the input lists rewritten to the clone's path, their dates kept, so that only the ECO stage reran), from 19:49. Eight threads; CI and the trials of run ``ungated-trial`` ran beside it for part of the time.

- Round 1: the search after the route found ``phy_rd3_data[3]`` open, as the extraction had in this run's first round; a route of it alone took 309 s (0 violations) and its antenna round 24 s, and the search then found none. The check then read as this run's first round did (setup +0.179 ns at ss, hold +0.057 ns at ff, 20 electrical misses at ss), with no open net in the extraction.
- Round 2: the search after the route found ``phy_rd3_data[28]`` and ``phy_rd4_data[0]`` open, two of the three nets that this run's second round had left open; after their route it found none. The check: setup +0.181 ns at ss, hold +0.075 ns at ff, and 10 electrical misses at ss on two nets (slew up to 0.85 ns, from ``place25880`` and ``place24504``), where this run's second round had 3; the third round was under way at landing.

The stage had not ended when the session's work landed, so that build has no final database, no sign-off, and no figure in the README.

Weaknesses
----------

- The insertion limit is missed (3.471 ns against 3.0 ns), on the same latest path as runs ``trunk-route`` and ``root-split``. The levers left are those of the pending row.
- The cause of the opens is not known: the router drops a part of a port net that no step touched and counts no violation. In release 2.0's flow the ECO stage finds them only through the extraction's warning, in the round's check, and routes them in the next round; an open whose wire starts at a pin would pass that check. The geometric search after each route, added after the release, has not yet run in a ``make`` build.
- The stages up to the route ran from synthesis on commit 1ed6513 and were reused by content here; the whole chain from an empty folder on one commit was not run in one go in this session.

Run empty-build: commit dd8bcae built from an empty folder in one go
====================================================================

RTL commit 376ae74, flow of commit dd8bcae. A clean clone of that commit, with an empty build folder, ``env -i`` and an empty home folder: ``make signoff`` from synthesis on, eight threads for the route and ECO stages and four for the others, as the flow pins them. The flow differs from release 2.0's (commit cdaa0f7) in two places. Each ECO round searches for the nets that its detailed route left open and routes them again before its check (commit ce3fbbe). The stage input lists name paths from the checkout's root (commit bbe56f7).

Why
---

Release 2.0's stages up to the route were reused by content from an earlier build (run ``clean-signoff``), and its ECO stage had no open-net search. This run builds the current flow from nothing, on one commit, through its ECO stage and sign-off.

Time by stage
-------------

From the ``/usr/bin/time`` line of each stage's run in the make log. The tree-stage and floorplan trials of runs ``feed-trial`` and ``queue-fence-trial`` and a CI run shared the machine until 01:04. Their load slowed the route and the ECO stage's first round, but did not change them, since the thread count is pinned.

=======================================.. list-table::
   :header-rows: 1

   * - round
     - balance (sign-off view)
     - cells added, resized
     - detailed route
     - open nets after the route
     - setup at ss (ns), func
     - hold at ss, tt, ff (ns), func; shift
     - electrical misses ss, tt, ff
   * - 1
     - 3.467 to 3.986 ns after 46 pads (skew 0.519 ns)
     - 213 (18 delay cells), 227
     - 0 violations, 1,361 s
     - ``phy_rd3_data[3]``, routed again (385 s), none left
     - +0.179
     - +0.140, +0.134, +0.057; +0.338, +0.119, +0.057
     - 20, 0, 0
   * - 2
     - 3.495 to 4.015 ns after 6 pads (skew 0.519 ns)
     - 15 (6 delay cells), 24
     - 0 violations, 1,365 s
     - ``phy_rd3_data[28]`` and ``phy_rd4_data[0]``, routed again (555 s), none left
     - +0.181
     - +0.142, +0.155, +0.095; +0.326, +0.118, +0.075
     - 10, 0, 0
   * - 3
     - 3.505 to 4.021 ns, no pad (skew 0.516 ns)
     - 7 (2 delay cells), 8
     - 0 violations, 823 s
     - none
     - +0.182
     - +0.142, +0.155, +0.095; +0.334, +0.117, +0.078
     - 0, 0, 0

Round 1 matched release 2.0's first round figure for figure: the same database, the same edits and the same route. Release 2.0 then carried ``phy_rd3_data[3]`` open into its second round. This build found that net by its geometry and routed it again within the round (phy_rd3_data[3]: the pin's part of the wire gone, the loads' part kept). The second rounds therefore began from different routes and differ. This build's second route left two of the three nets that release 2.0's had left open. Its check had 10 electrical misses at ss on two nets, where release 2.0's had 3.

The third round checked clean in every mode at every corner (clock-pin slew 124 ps at tt), so the stage ended there. Round 1 ran from 00:23 to 01:35, round 2 to 02:56 and round 3 to 03:41. No round needed a clock repeater, and no round left a net open at its check. Release 2.0's stage took 1 h 54 min. This one routed five nets again (385 and 555 s), its second round's detailed route took 1,365 s against 796 s, and its first round shared the machine.

Sign-off
--------

``make signoff`` went on to ``signoff run signoff/ckd_top.toml -j 8`` at 03:47 (sign-off 1.6d, 34 minutes): **SIGNOFF PASS**, 29 checks passed; lock, frozen, rebuilt, levels and faults not applicable. Its record check (19 of 19) found every main figure within 2% of ``runs/signoff.csv`` (release 2.0's figures), so the file was not written again. The project's checks then ran in the same target:

- scan-shift: pass, chains of 1,693 to 1,694 flops;
- fourstate: pass, control outputs known 48 cycles after reset;
- gray-report: pass, 20 buses at the slow and at the fast corner;
- clock-report: **fail** in mode func at the slow corner on the insertion, 2.984 to 3.478 ns from the pin driven by a ``clkbuf_16`` without derates (3.173 to 4.026 ns in the sign-off view, skew 0.518 ns); pass in every other mode and corner;
- floorplan_check: pass.

So ``make signoff`` ended with that one failure after 21,955 s (6 h 6 min) in all. Then ``signoff run signoff/ckd_top.toml -j 14 --release --out build/signoff_release`` ran on the same build, on an idle machine (2,077 s): **SIGNOFF PASS ckd_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults**, with the same figures. Lock was not applicable in the clone, which has no locked files beside it. ``signoff lock`` in the main checkout, whose limits file is the same as commit dd8bcae's, gave LOCK PASS (0 of 1 locked files missing or changed). The port-budget slacks in the integration notes come from this run's timing tables.

============================================ ======================= =======================
figure                                       release 2.0             this build
============================================ ======================= =======================
setup, worst (func, ss)                      +0.176 ns               +0.179 ns
hold, worst (shift, ff)                      +0.082 ns               +0.078 ns
insertion, from the pin (ss)                 3.471 ns                3.478 ns
insertion, sign-off view (ss)                4.020 ns                4.026 ns
core skew at ss, tt, ff                      0.518, 0.310, 0.190 ns  0.518, 0.312, 0.195 ns
core_clk port registers from their mean      0.197 ns (mean 3.502)   0.194 ns (mean 3.507)
placed cells                                 63,545                  63,546
wire                                         5,320.2 mm              5,319.5 mm
power at tt (clock)                          161.0 mW (27.6)         161.0 mW (27.6)
IR drop, VDD and VSS                         0.048%, 0.050%          0.048%, 0.050%
clock-pin slew at tt                         123.7 ps                123.7 ps
============================================ ======================= =======================

Result
------

The current flow builds a layout from an empty folder, on one commit and in one command, that passes sign-off's command. It is the same design as release 2.0. It differs in the nets that the open-net search routed again and in what the later rounds did after them, and its figures lie within a few picoseconds of release 2.0's. The project's clock report fails on the insertion as it did on release 2.0. This layout is release 2.1.

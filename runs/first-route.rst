First routed layout
===================

The stages from the repaired tree to the final views, run with ``make final`` at eight threads on the ``scan-and-tree`` database (RTL commit 376ae74).

Global route
------------

The first global route of the repaired design had no overflow, but the routed estimate put 6,350 pins over the 0.75 ns slew limit, where placement estimates had left 12 nets.
Placement estimates every wire with one layer's resistance, and the routed wires of this 2.7 mm die run long on met1 and met2.
Electrical and timing repair now run again on the global routes, with an incremental route of the nets that they touched.

Antenna repair at global route with a ratio margin of 30% then put in about 14,700 diodes.
With the lane fences kept, the diodes filled them, and legalization afterwards found no room for a lane flop (DPL-0017); before that, legalizing the diodes into the fences moved about 200 mm of cells, and neither an incremental nor a fresh route over them ended within 30 minutes.
The fences have done their work once the tree and its repair are legal, so the global-route stage removes them, holds every other cell in place during antenna repair, and lets repair legalize each diode beside its gate.

::

    clock net rules: 10 kept, 474 dropped
    Total          2005162        738960           36.85%             0 /  0 /  0
    [INFO RSZ-0034] Found 735 slew violations.
    [INFO RSZ-0038] Inserted 523 buffers in 538 nets.
    violations after repair: 12 slew, 0 capacitance
    antenna diodes: 14684, 0 of them in a lane fence
    [INFO ANT-0002] Found 3 net violations.
    worst slack max 0.74
    worst slack min 0.08
    violations: 2365 slew, 1 capacitance, 0 fanout

The diodes load the nets that they protect, and the slew misses rose from 12 to 2,365 after them (worst 1.42 ns at u_write_path/u_encoder3/_247_/A).
Electrical repair after antenna repair, or an ECO on the routed database, is the next step.

Detailed route
--------------

The detailed route reached zero violations in 2,177 s (violations by iteration: 49,931, 20,881, 18,811, 4,625, 1,833, 690, 262, 176, then 0 by the last).
The antenna check on the routed wires then found 121 nets, and rounds of diodes and routing follow.

::

    detailed route: 0 violations, 2177 s
    [INFO ANT-0002] Found 121 net violations.
    antenna diodes: 15328, 0 of them in a lane fence
    antenna round 1: 0 routing violations
    [INFO ANT-0002] Found 8 net violations.

A separate run of the same stages on an earlier database stopped in its first antenna round with GRT-0183 (heap underflow during 3D maze routing) next to a clock net that kept its non-default rule. This run did not meet it. The fix that is ready for the next pass removes the clock nets' rules before the antenna rounds, and saves the database after the detailed route so that an antenna round that fails costs no detailed route.

The antenna rounds ended at zero nets after two rounds (8 nets after the first).
The final stage filled the rows, wrote the database, DEF and netlists, and streamed the GDS in 30 s.

Sign-off
--------

The whole sign-off run (``signoff run signoff/ckd_top.toml -j 12 --record``) took 25 minutes, DRC included, and ended in SIGNOFF FAIL with 25 checks passed and four failed.
Those four now stand in ``signoff/pending``, with the project's own misses.

::

    FAIL  crossings    14 of 15 items passed, 179 s
            fail synchroniser/u_lane*.r*: u_lane1.rptr_gray[1] to u_lane1.u_rptr_sync.stage1[1]: stage 1 of 2 (u_lane1.u_rptr_sync.stage1[1]) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_10, u_lane1.u_rptr_sync.stage2[1]
    FAIL  electrical   10 of 19 items passed, 293 s
            fail slew/func/ss_100C_1v60: 3061 pins over; worst u_hist2/u_sram/u_macro/addr1[1] 2.831 ns (at most 0.75), u_lane2/place18536/A 2.257 ns (at most 0.75)
            fail port_buffers: 461 ports meet logic with no buffer or pad between: apb_prdata[23], apb_prdata[25], apb_presetn, apb_pslverr, fe_rd_data[0] and 456 more
    FAIL  slack        36 of 42 items passed, 297 s
            fail hold/func/ss_100C_1v60: -0.037643 ns (at least 0), phy_rd4_valid to u_lane4/capture_valid$_DFF_PN1_/D; 1 of 14995 endpoints miss, by 0.03764 ns in all
            fail hold/shift/tt_025C_1v80: -0.14793 ns (at least 0), u_hist0/write_address[6]$_DFF_P_/Q to u_hist0/write_address[7]$_DFF_P_/SCD; 4 of 28712 endpoints miss, by 0.2566 ns in all
    FAIL  clocks       41 of 43 items passed, 845 s
            fail slew/func/tt_025C_1v80: 418.99 ps (at most 150), u_read_return/stage2_address[4]$_DFF_P_/CLK; 2343 of 13561 pins over
    PASS  drc          3 of 3 items passed, 1510 s
    PASS  lvs          11 of 11 items passed, 975 s
    SIGNOFF FAIL ckd_top (not signed off): 25 passed; failed: crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.536 ns
   * - hold slack, worst
     - -0.148 ns (shift, tt), four endpoints or fewer in each mode and corner
   * - placed cells (no fill, tap or decap), utilization
     - 70,017 with 15,395 antenna diodes, 52.6% of the core with the macros
   * - wire length, vias
     - 5,228 mm (met1 1,429, met2 1,856, met3 1,177, met4 766), 564,580
   * - router violations, DRC, LVS
     - 0, 0, clean (the SRAMs are black boxes)
   * - power on the workload, at tt_025C_1v80
     - 152.7 mW, of which 66.0 mW in the SRAMs (6 mW each plus Liberty), 21.6 mW in the clock
   * - static IR drop, fed over the met5 strap pins
     - 0.05% (0.9 mV) against 3%

The project's own checks on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - pass: eight chains of 1,694, 1,694, 1,694, 1,694, 1,694, 1,694, 1,693 and 1,693 flops, every flop on a chain
   * - four-state simulation
     - pass: control outputs known 48 cycles after reset
   * - Gray-bus report
     - fail: 6 of 20 buses over the 1.5 ns spread at ss_100C_1v60 (worst 1.72 ns), every datapath within 6.0 ns; all pass at ff_n40C_1v95
   * - clock report, func, ss_100C_1v60
     - fail: core_clk 2.948 to 4.218 ns, skew 0.957 ns, slew up to 1.061 ns; strobe trees 2.1 to 2.9 ns, APB 1.45 to 1.63 ns
   * - clock report, func, ff_n40C_1v95
     - pass: core_clk 1.076 to 1.546 ns, skew 0.357 ns
   * - clock report, shift, both corners
     - pass: scan_clk 8.17 to 10.23 ns at the slow corner, 2.87 to 3.53 ns at the fast one
   * - floorplan check on the placed design
     - pass

The clock report first failed on the 11 lockup latches, which it took for falling-edge registers whose latency it does not measure. They are counted apart now, since they sit on the launching flop's own leaf by design.

Causes and next steps:

- The core tree grew from 3.68 ns on placement parasitics to 4.22 ns on the routed wires, with 0.96 ns of skew and slow edges at the leaves (1.06 ns at the slow corner, 419 ps at the typical one against sign-off's 150 ps). The leaf clusters of 40 sinks within 100 um are too large for clkbuf_16 on these wires. Smaller clusters, and a shallower tree below the gates, are next.
- The slew misses come from nets that the antenna diodes loaded after the last electrical repair, and from the SRAM address nets. An ECO round of electrical and hold repair on the routed database, with incremental routing, is the next stage.
- The ports need buffers of their own, placed at the pins before placement.
- The spread on six Gray buses comes from hold buffers on some of their bits. The bus bits should be kept out of hold repair, which their cut hold check allows.
- The scan stage must not end a tree's segment on a synchronizer's first stage.

Not done in this run: the ECO stage, density fill (the deck's note says density was not checked), and any check inside the SRAMs, which DRC and LVS take as black boxes. The mutants check passed with four survivors (3 and 30 in the classifier, 90 and 98 in control logic); each still needs a better test. The power and IR figures rest on the typical-only SRAM view and 6 mW per SRAM, so they are estimates.

Clean rebuild
-------------

``make signoff THREADS=8 FLOW_THREADS=8`` on a clean checkout of commit db56f2f, with the pending rows in place, rebuilt the design from synthesis and gave the same stage figures (tree 3.675 ns and 0.595 ns, the same detailed-route violations by iteration), then:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ckd_top (not signed off): 26 passed; open: crossings, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults
    SCAN SHIFT PASS: chain lengths 1694 1694 1694 1694 1694 1694 1693 1693
    GRAY BUS REPORT FAIL: 6 of 20 buses at the slow corner
    CLOCK REPORT FAIL in mode func at the slow corner: core_clk: insertion over 3.0 ns, core_clk: skew over 0.6 ns

The target exits non-zero on the two failing reports, as it should.

Clock balance: the seventh and eighth ECO rounds on the release 1.1 layout
==========================================================================

Release 1.1 (run ``electrical-eco``, sixth round) passes sign-off, but the project's clock report fails the core tree at ss_100C_1v60: 4.176 ns of insertion and 1.051 ns of skew, against the specification's 3.0 and 0.6 ns.
This record takes the skew to its cause and adds two ECO rounds on the routed database: a step that pads the early part of the core tree, ``flow/eco_clock_balance.tcl``, with the steps of ``flow/eco.tcl`` after it (round 7), and the steps of ``eco.tcl`` once more (round 8).
Every figure is read on the routed, extracted layout; the source of each is named.

The spread
----------

The late arrival of every core sink at ss, with sign-off's parasitics of the release 1.1 layout, grouped by the clock gate above it or, for ungated sinks, by the branch pad buffer (``core_clk_pad_*``) above it.
The tree builder balanced each gate's tree and each branch on its own, and the third and fourth rounds' clones and buffers on the long branch wires moved the groups apart.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - late arrival (ns)
   * - decoder and encoder stage gates, rewrite gates (8 gates on the south-west gate branch)
     - 934
     - 3.125 to 3.314
   * - ungated, ``core_clk_pad_21``
     - 463
     - 3.344 to 3.846
   * - read return buffer gates (4) and their clones (4)
     - 1,108
     - 3.409 to 3.740
   * - ungated, ``core_clk_pad_19``, ``pad_33``, ``pad_36``, ``pad_18``, ``pad_17``
     - 2,165
     - 3.491 to 4.034
   * - ungated, ``core_clk_pad_15``
     - 537
     - 3.779 to 4.081
   * - read return queue gates (16) and group gate
     - 714
     - 3.794 to 3.984
   * - write path input gate clone, behind the third round's buffer
     - 128
     - 4.025 to 4.176

The latest sink is ``u_write_path/input_data[148]``: the clock mux (0.80 ns at its output), the root (1.16), the fourth round's clone of the north gate branch (1.64, slew 0.44 ns), the third round's clkbuf_16 halfway to the cloned gate (2.44, slew 0.58 ns at its input), the gate (2.86), and three tree-builder levels (3.31, 3.80, 4.17).
Speeding that path up would change the branch wire that also feeds three read return gate clones; padding the early groups moves nothing that sets the latest arrival.

The step
--------

``flow/eco_clock_balance.tcl`` runs at ss in mode func, on the kit's maximum extraction rules in a session of its own, as the other ECO steps do.
It follows every core sink (register and SRAM clock pins, clock gates not counted, as in the clock report) up to the clock mux, and bounds the late arrivals to [latest - 0.52 ns, latest - 0.02 ns].
From the root down, a tree cell whose whole subtree is at or above the low bound is left alone; one whose latest sink can take the pad that its earliest needs, and whose clock input lies within 150 um of its net's driver, gets a pad; any other passes the question to its children, down to single sinks.
A pad is a clock cell (clkbuf_1 to clkbuf_16, clkdlybuf4s15 to s50) in front of the cell's clock input, beside it, on a net of its own; the step tries each and keeps the one whose delay, read across it by the timer, lies nearest 30% of the way from the need to the room.
The net that loses a pin to a pad loses its extracted parasitics in the timer, so the extraction is read again after each pass before the spread is measured.
A first version left a pad in place where none fitted (the last one tried, a clkdlybuf4s50, 0.9 ns), which took the latest arrival to 4.79 ns in the step's own timing; the step now removes such a pad and passes the point to its children.

On the release 1.1 layout (clean checkout of commit cf68248, ``build/flow/eco7_balance.log``):

::

    clock_balance_r7 before: 7514 sinks, late arrivals 3.125 to 4.167 ns, skew 1.043 ns
    pass 1: bound 3.647 to 4.147 ns
    pass 1: 204 points padded
    clock_balance_r7 after pass 1: late arrivals 3.640 to 4.160 ns, skew 0.520 ns
    pass 2: 0 points padded
    pads: 204; sinks that no pad could reach: 0; points short of their pad: 0

Eleven pads sit at the top of whole subtrees: five branch buffers beside the root (the south-west gate branch takes a clkdlybuf4s25, 0.58 ns; the others clkbuf_2 or clkbuf_4, 0.24 to 0.27 ns), two of the third round's clones beside the root, one branch pad buffer, and the tree roots under three read return gate clones.
Three more sit at tree-builder leaves, and 190 at single registers, almost all of them in the histogram banks (``landing_value``, ``access_rdata``, ``write_high``, ``read_address``, ``write_address``), whose leaves also carry late sinks.
By cell: 76 clkdlybuf4s18_2, 42 clkdlybuf4s15_2, 41 clkbuf_2, 18 clkbuf_4, 15 clkbuf_1, 6 clkbuf_8, 6 clkdlybuf4s25_2.
The legalizer moved the 204 pads by at most 18.7 um, with every other cell locked.

Round 7
-------

The steps of ``eco.tcl`` followed, then the scan-input steps of the sixth round, the detailed route (0 violations, 474 s) and one antenna round (0 nets left).
The steps mended hold that the pads had moved: their ``before`` figures in shift were -0.170 ns at tt, -0.039 at ss and -0.045 at ff, all at scan inputs and register D pins under padded gates, and every step ended at +0.08 ns or more.
A clean checkout's run of the committed script gave the step's database byte for byte as the first run in a folder of its own (md5 0504f6b0).

On the routed seventh-round layout, a partial sign-off run (stopped after its slack and electrical checks; the project's clock report on the kit's own extraction of the final database):

::

    PASS  slack        42 of 42 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst place24545/A 0.7659 ns (at most 0.75), u_lane6/_1009_/A 0.7628 ns (at most 0.75)
    core_clk       7514  10079     3.265     4.144    0.531     0.711 ANTENNA_3202/DIODE                 FAIL: insertion over 3.0 ns   (ss)
    core_clk       7514  10079     1.783     2.314    0.341     0.473 ANTENNA_3202/DIODE                 ok                            (tt)

The five pins are the loads of one net, ``net24546``: a placement buffer beside the root's corner driving 390 um east, whose route the seventh round's clock nets there had moved (0.755 ns at the driver).

Round 8
-------

The steps of ``eco.tcl`` once more on the routed seventh round. The slow step read the five pins from the routed wire and resized the one driver; no other step changed anything that sign-off later read.
``eco_electrical.tcl`` is left out of this round: it clones or buffers the clock nets whose slew lies between its 0.70 ns target and the 0.75 ns limit, and the worst clock pin was now at 0.711 ns (a diode on the north gate branch's clone), so it would have moved the arrivals that round 7 balanced.

::

    func_slow_r8 before: setup 0.219 ns, hold 0.302 ns, 5 slew and capacitance misses
    [INFO RSZ-0039] Resized 1 instances.
    func_slow_r8 repair_design: setup 0.219 ns, hold 0.302 ns, 0 slew and capacitance misses
    detailed route: 0 violations, 323 s
    antenna violations after routing: 0 nets

Sign-off on the eighth round's layout
-------------------------------------

The eighth round's layout, with its final stage, hand-off views and a whole sign-off run (sign-off version 1.6d) as ``make signoff`` in a folder of its own on the first seventh-round run's databases, with the scripts of commit cf68248. A clean checkout of that commit, built with ``make signoff`` and an empty HOME from the stored sixth round, gave the same seventh-round edit, eighth-round and final databases byte for byte (md5 0504f6b0, 878c9736 and 03877cfb), and its own sign-off step and project checks ended as below, with the same figures.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       43 of 43 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS ckd_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - sixth round (release 1.1)
     - eighth round
   * - setup, worst (ns)
     - +0.218 (func, ss)
     - +0.217 (func, ss)
   * - hold, worst (ns)
     - +0.077 (shift, ff)
     - +0.079 (func and shift, ff)
   * - slew, capacitance, fanout
     - no miss
     - no miss
   * - clock-pin slew at tt (ps)
     - 123.2
     - 122.5
   * - placed cells
     - 64,363
     - 64,642
   * - power at tt on the workload (mW)
     - 160.07
     - 160.96 (26.8 in the clock)
   * - wire (mm)
     - 5,298
     - 5,302
   * - static IR drop
     - 0.05%
     - 0.05% (0.91 mV, VSS)
   * - core insertion at ss (ns)
     - 4.176
     - 4.152
   * - core skew at ss, tt, ff (ns)
     - 1.051, 0.598, 0.398
     - **0.537**, 0.348, 0.232
   * - ``scan_clk`` skew in shift at ss, tt, ff (ns)
     - 1.218, 0.598, 0.398
     - 1.220, 0.574, 0.342

The project's checks in the same run: scan shift simulation pass (chains of 1,693 and 1,694 flops), four-state simulation pass, Gray-bus report pass at both corners (datapaths 0.95 to 1.33 ns and spread 0.46 to 1.03 ns at ss), floorplan check pass, and the clock report fails at ss on the core insertion alone (4.152 ns); every other clock, mode and corner passes.
``signoff run signoff/ckd_top.toml --release`` on the same database afterwards: SIGNOFF PASS, 29 passed, nothing open.
The core skew at ss is now inside the specification's 0.6 ns, and its row is removed from ``signoff/pending``.
The latest core sink is now ``u_read_return/stage1_tag[5]``, behind one of the eleven subtree pads (clkbuf_2, 0.28 ns), the third round's clone of a gate branch (0.44 ns), the wire to the read return's stage 1 gate with the gate (0.85 ns) and three tree-builder levels (1.45 ns).
The insertion stays open: every core sink arrives after 3.0 ns (the earliest at 3.615 ns late), so no pad or ECO on this tree can close it; ``signoff/pending`` gives the stages.

A note on the ECO steps' own hold figures
-----------------------------------------

In round 7 the scan-input step at tt read -0.023 ns at ``u_read_return/g_buffer[0].word[257]/D`` right after the shift step at tt had read +0.081 ns on the same database.
The net into that pin, ``result_id[1]``, had lost its wire in an earlier step of the round, so the step's extraction had no entry for it. After ``read_spef`` such a net carries no parasitics at all (0.013 pF of pins), and the launching register's clock-to-output reads 0.352 ns; once ``repair_timing`` has made a move, the resizer estimates every such net from placement (0.103 pF, 0.437 ns) and the pin reads +0.176 ns.
Sign-off's extraction of the routed net gives 0.088 pF, and sign-off passed hold there.
So a step's figures before repair, and the scan-input step, which runs no repair, read the nets changed earlier in the round as bare pins; this accounts for at least part of the difference between the steps' own hold figures and sign-off's that the earlier records list, though not every case there was traced.

Weaknesses
----------

- The step plans at ss alone; the skew at tt and ff (0.348 and 0.232 ns) was read afterwards, not planned, and the clock cells' delays scale differently across corners from the clkbuf cells of the tree.
- 190 of the 204 pads sit in front of single registers, mostly in the histogram banks, whose leaves also carry late sinks; each such register now has a clock cell of its own.
- The step's session setup (extraction in a scratch session, parasitics, constraints) and its legalization tail are copies of those in ``eco_scan_hold.tcl``, ``eco_electrical.tcl`` and ``eco.tcl``. Folding them into one file would change the inputs of the first six rounds and rebuild them, so it is left for the next rebuild of the flow.

What limits the insertion
-------------------------

Read on the eighth round's layout with sign-off's parasitics at ss, for all 7,514 core sinks (late arrivals, each sink's path up to the clock mux):

.. list-table::
   :header-rows: 1

   * - part of the path
     - least (ns)
     - median (ns)
     - most (ns)
   * - clock pin to the mux output (driving cell, pin wire, mux2_8)
     - 0.80
     - 0.80
     - 0.80
   * - clock pin to the output of the cell that drives the tree builder's tree (root, branch and pad buffers, third and fourth round clones and buffers, seventh round pads, clock gate)
     - 1.79
     - 2.57
     - 3.27
   * - the tree builder's tree below it, to the sink (two levels for 3,401 sinks, three for 3,353, four for 760)
     - 0.62
     - 1.20
     - 2.11
   * - sink
     - 3.62
     - 3.83
     - 4.15

Against 3.0 ns, the median sink is 0.83 ns over; the upper part of the tree (the trunk, branches and gates, median 2.57 ns) would have to lose about 0.8 ns and the builder's trees a little more, for every group at once.
That is a tree rebuilt from the clock tree stage, with the routed stage delays of this record as its budget, not an edit of this one.

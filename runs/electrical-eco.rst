Electrical ECO: the third to fifth rounds on the release 1.0 layout
===================================================================

Release 1.0 (run ``closure-eco``, flow of commit 99799f2) left 46 pins over the SDC's 0.75 ns slew limit at ss_100C_1v60, and none at tt or ff.
This record takes them to their cause and adds ECO rounds for them, each a step of its own, ``flow/eco_electrical.tcl``, then the steps of ``flow/eco.tcl`` once more.
Every figure here is from a whole or partial sign-off run on the routed, extracted layout; where a run is partial, it says so.

The nets
--------

Read on the release 1.0 layout with sign-off's parasitics at ss (the tool's own SPEF of that run).
Distances are from the driver to the middle of the loads; R and C are the net's totals in the SPEF.

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - loads
     - C (pF), R (ohm)
     - slew at the driver, worst load (ns)
   * - ``core_clk_branch_gates_north_2_net``
     - clkbuf_16 at (1460, 242)
     - 10: three clock gates of the read return and their diodes 935 um away, the group gate 1,432 um, the write path's input gate 1,157 um, the output gate 1,509 um
     - 0.527, 1,306
     - 0.833, 0.984
   * - ``clknet_2_0_0_core_clk_branch_east_net``
     - clkbuf_16 at (1980, 1064)
     - 13 tree-builder leaves: nine 309 um away, three 665 um, one 809 um
     - 0.478, 1,575
     - 0.851, 0.935
   * - ``core_clk_pad_18_net``
     - clkbuf_16 at (1419, 245)
     - 1: the west-north tree root, 1,418 um away
     - 0.437, 905
     - 0.669, 0.809
   * - ``core_clk_branch_gates_south_west_net``
     - clkbuf_16 at (1442, 242)
     - 14 clock gates and diodes: five 290 um away, five 527 um, four 1,007 um
     - 0.430, 1,082
     - 0.719, 0.796
   * - ``u_lane4/net20248``, ``net20246``, ``net20252``, ``u_lane0/net20190``, ``net20181``
     - lane buf_2 cells 250 to 430 um outside their tiles
     - 1 or 2 each, about 310 um away
     - not read
     - up to 0.852 at the load

The clock drivers are already the largest clock buffer, and their own output slew is most of the miss: each drives half a picofarad of wire.
The steps of ``eco.tcl`` upsize the lane drivers at ss and then give them their old master back, since a resized lane cell outside its tile may move further from it.

A probe that edited the nets in a session of its own, with placement estimates for the changed nets and the SPEF for the rest, gave no usable figure: after ``read_spef`` the new nets carried no parasitics at all (0.05 ns of slew on a 1.4 mm net).
So each try below was routed and signed off.

First try: a buffer halfway to every far part (commit 9f4e97c)
-------------------------------------------------------------

``eco_electrical.tcl`` cut each clock net's loads into parts of at most 250 um, left parts within 300 um on the driver, and gave each far part a clkbuf_16 halfway to it (13 buffers).
Each lane net got a buf_4 halfway, named outside the lanes (10 nets over 0.70 ns).
The steps of ``eco.tcl`` then ran as a third round, its detailed route and antenna round followed (0 violations, one antenna round), then the final stage, the hand-off views and a whole sign-off run (``make signoff`` in the clean checkout, from the stored second round).

- Every clock and lane net of the list came under the limit.
- Hold repair after the new buffers (-0.18 ns at ss in func, -0.31 ns in shift before repair; over 500 delay cells) left 103 slew pins at ss on 26 nets of delay cells, worst 2.043 ns, and 5 capacitance misses (138 fF on ``hold32056/X``, at most 100.7): a ``dlygate4sd3_1`` drives like the smallest buffer, and hold repair put some ahead of four registers 0.4 mm apart.
- Setup -0.939 ns at ss on the crossing from the core reset synchronizer to the APB domain's (``set_max_delay 6.0``): the step at tt put a delay cell on the synchronizer's output (1.25 ns at ss), and the steps at other corners cannot see setup at ss.
- Hold -0.051 ns in shift at tt, -0.048 ns at ff, -0.005 ns in func at ff.
- The buffer on the read return's stage gates added a stage under them: the core tree went from 4.119 to 4.411 ns of insertion and from 0.717 to 1.065 ns of skew at ss, and its skew at tt from under 0.6 to 0.640 ns.
- Sign-off: SIGNOFF FAIL (slack; record; electrical open). Clocks passed: every port register within 0.5 ns of the mean.

Changes to the ECO steps from round 3 (commit 41016db)
-----------------------------------------------------

- A delay cell that hold repair adds and whose net's pins span more than 100 um (half-perimeter) gets a buf_4 beside it that drives the net.
- Func at ss also lists the nets of crossing paths (``set_max_delay``) within 1.5 ns of a setup miss, about the delay of a delay cell at ss, and the later steps keep hold repair off them.
- Hold is mended to 0.08 ns in place of 0.04.

Rounds 1 and 2 keep their steps as they were. The clean checkout ran them again with this script: both rounds' edited databases came out byte for byte as before, so their routes were not redone (``eco.odb`` md5 7589f256, ``eco2.odb`` 30460379).

Trial: clones beside the driver (working tree, partial sign-off)
---------------------------------------------------------------

To keep the stages under the gates, a far part within 1,200 um got a clone of its driver beside it, on the same input; a part further away a buffer halfway; and ``core_clk_pad_18``, alone on its input net with its only load 1.4 mm away, moved halfway to it.
The nearest far part stays on the driver where no part is near.
Run in a folder of its own from the stored second round, with the steps of commit 41016db, then final, and sign-off with ``--only corners,parasitics,slack,clocks,electrical,antenna,routing,placement``.

- Slew at ss down to 6 pins, but one clone's route to the write path's input gate, 1,157 um away, took 3.5 kohm and 0.52 pF and gave 1.896 ns at the gate (the clone to four gates 1,007 um away stayed within the limit).
- That slow edge made the input gate's registers late: a port register 1.059 ns from the mean (at most 0.5), hold -0.456 ns in shift at ss on the scan path into them, and the core tree at 4.816 ns of insertion at ss.
- The delay cells' own slew misses of the first try were gone.

Third try (commit b244440)
--------------------------

As the trial, with the clone reach at 1,100 um: the input gate gets a buffer halfway, as in the first try.
``make signoff`` in the clean checkout, from the stored second round: the third round's step, its seven steps of ``eco.tcl``, detailed route (0 violations) and one antenna round, the final stage, the hand-off views, a whole sign-off run and the project's checks.

- The step gave ``clknet_2_0_0_core_clk_branch_east_net`` two clones, ``core_clk_branch_gates_south_west_net`` two clones, ``core_clk_branch_gates_north_2_net`` three buffers halfway (its three read-return gates, 935 um away, stayed on the driver as the nearest part), moved ``core_clk_pad_18``, and buffered ten lane nets.
- Hold before repair reached -0.384 ns in func and -0.496 ns in shift at ss; the steps added 1,022 delay cells, and 88 of them got a buf_4 beside them for a long net.
- Slew at ss: 15 pins (from 46), none at tt or ff, no capacitance miss. Seven are on ``core_clk_branch_gates_north_2_net`` (0.938 ns), whose driver drives its three nearest gates and the three new buffers; three on the new buffers' inputs; the rest on two nets that hold repair lengthened (a decoder register's output to a delay cell in the classifier, 0.933 ns, and a lane delay cell pulled into its tile away from its load, 0.837 ns).
- Setup +0.210 ns (func, ss). Hold -0.078 ns in shift at tt (20 endpoints) and -0.067 ns at ff (29), which the round's hold steps had read as met; on this routed layout the fourth round's steps still read +0.009 and -0.019 ns there.
- Clocks: the write path's input registers at 4.259 ns against a mean of 3.512 ns at ss, 0.747 ns off (at most 0.5): the buffer on their gate's branch made them late.
- Core tree at ss 2.805 to 4.474 ns, skew 1.370 ns; at tt skew 0.787 ns.
- 64,304 placed cells, 159.99 mW, IR 0.05%, 53.0% of the core. Sign-off: SIGNOFF FAIL (slack, clocks; electrical open).

.. list-table:: Sign-off at each try (ss_100C_1v60 unless named)
   :header-rows: 1

   * - figure
     - release 1.0 (``closure-eco``)
     - first try (9f4e97c)
     - trial, clones to 1,200 um (partial run)
     - third try (b244440)
   * - slew pins over 0.75 ns
     - 46 (0.984 ns)
     - 103 (2.043 ns), 5 capacitance
     - 6 (1.896 ns)
     - 15 (0.938 ns)
   * - setup (ns)
     - +0.242
     - -0.939
     - met
     - +0.210
   * - hold (ns)
     - +0.039
     - -0.051 (shift, tt)
     - -0.456 (shift, ss)
     - -0.078 (shift, tt)
   * - port registers from the mean (at most 0.5 ns)
     - 0.34
     - within 0.5
     - 1.059
     - 0.747
   * - core insertion, skew (ns)
     - 4.119, 0.717
     - 4.411, 1.065
     - 4.816, 1.662
     - 4.474, 1.370

Fourth round (commit d648e3a)
-----------------------------

The same step and the same steps again, on the third try's routed result (``make eco4``), then ``make signoff`` in the clean checkout from the stored third round.

- The step found one clock net over 0.70 ns at ss, ``core_clk_branch_gates_north_2_net`` (0.929 ns): it kept the two loads 724 um away and gave the other eight (the three read-return gates and two of the new buffers) a clone beside the driver. It buffered two signal nets that hold repair had lengthened.
- The steps read hold at -0.019 ns in shift at ff and +0.009 ns at tt before repair, where sign-off had read -0.067 and -0.078 ns on the same layout: the steps' own extraction reads hold up to 0.09 ns better than sign-off's. They added 31 delay cells.
- Detailed route 0 violations, one antenna round.
- Sign-off: no slew, capacitance or fanout miss in either mode at any corner (so the pending electrical row is no longer needed, and is removed at commit dfd548e); clocks pass, every port register within 0.5 ns of the mean; setup +0.210 ns (func, ss); one hold miss, -0.020 ns in shift at ff, on the scan path from the core reset synchronizer to a lane register; DRC, LVS, routing, antennas and the record pass. 64,343 placed cells, 160.06 mW, IR 0.05%, 53.1% of the core, clock-pin slew 123.2 ps at tt. Verdict SIGNOFF FAIL (slack; electrical only for the pending row).
- Clock report at ss: core_clk 2.824 to 4.176 ns, skew 1.050 ns; at tt 0.598 ns of skew (within 0.6). The latest sink is a write-path input register, behind the third round's buffer to its gate (0.80 ns) and the gate's three tree-builder levels (1.32 ns).
- Gray-bus report, scan shift simulation, four-state simulation and floorplan check pass.

Fifth round (commit baee0eb)
----------------------------

The same again on the fourth round's routed result (``make eco5``; ``final`` now reads it).
Run first in a folder of its own from the stored fourth round, then final, and sign-off with ``--only corners,parasitics,slack,clocks,electrical,antenna,routing,placement``.

- The step found no clock or signal net over its targets. The steps added 19 delay cells in shift at ff and nothing elsewhere.
- Electrical, antennas, routing and placement pass; slack keeps the one hold miss, -0.020 ns in shift at ff at ``u_lane7/probe_mismatch[3]``'s scan input. Every round from the third logged it as left to the report: the endpoint hangs on the core reset synchronizer's output net, which the hold steps keep out of repair because the crossing to the APB domain shares it (the first try's 0.94 ns setup miss came from a delay cell there). The next step is a delay cell at that scan input alone, on a net of its own.
- The whole ``make signoff`` of this commit ran in the clean checkout; its figures are not used here, since the sixth round below followed at once.

Sixth round: hold at scan inputs (commit e4e5ab7)
-------------------------------------------------

``flow/eco_scan_hold.tcl``, one session at each of ss, tt and ff in shift mode, gives each scan input (``SCD``) that misses hold or comes within 0.08 ns of it a delay cell in front of that pin alone, on a net of its own; a scan input is read only in shift mode, so no functional path and no other load of the net changes.
Run in a folder of its own from the fifth round's routed result (``eco5.odb``, md5 7c232c5e), then detailed route (0 violations) and antenna check (clean), the final stage and a whole sign-off run.

- The step read hold in shift at +0.190 ns at ss and +0.010 ns at tt with no scan input within the margin, and -0.019 ns at ff at ``u_lane7/probe_mismatch[3]``'s scan input, which got one ``dlygate4sd3_1`` (+0.080 ns on its estimate).

Findings
--------

- A clock net at ss whose clkbuf_16 drives half a picofarad misses slew at the driver itself; only more drivers mend it. A clone beside the driver keeps the sinks' stages, but a clone's route of over a millimetre can run at 2 to 3.5 ohm a micron, so far parts need a buffer between.
- Any change on the branch wires moves the clock gates' arrivals by 0.2 to 0.5 ns and called for 500 to 1,000 hold delay cells; those cells bring their own slew misses unless each long one gets a driver, and a delay cell on a net shared with a crossing can break that crossing at ss.
- The ECO steps' own extraction and timing read hold in shift up to 0.09 ns better than sign-off on the routed third-round layout; the cause was not found.
- Rounds three to five cleared every slew, capacitance and clock-pin miss and kept setup and the port registers within their bars, at the cost of core skew (0.717 to 1.050 ns at ss) and about 1,300 more cells; the sixth cleared the one hold miss that the hold steps could not reach.
- Sign-off, whole run: **SIGNOFF PASS**, 29 checks passed (lock, frozen, rebuilt, levels and faults not applicable). Setup +0.218 ns (func, ss), hold +0.077 ns (shift, ff), no slew, capacitance or fanout miss, clock-pin slew 123.2 ps at tt, every port register near the mean, DRC, LVS, routing, antennas and the record pass. 64,363 placed cells, 160.07 mW, IR 0.05%, 53.1% of the core, 5,298 mm of wire. The final database's md5 is 5a32ab44.
- ``signoff run signoff/ckd_top.toml --release`` on the same layout: SIGNOFF PASS, 29 passed, nothing open.
- ``make signoff`` in a clean checkout of commit a4dd322 with an empty HOME rebuilt the sixth round from its stored fifth round: ``eco6.odb`` and ``final.odb`` came out byte for byte as above (md5 22845792 and 5a32ab44), the hand-off views were written, and its sign-off run ended in SIGNOFF PASS (29 passed).
- Clock report: core_clk 2.824 to 4.176 ns at ss, skew 1.051 ns; 0.598 ns of skew at tt; the other corners and shift mode pass. Gray-bus report, scan shift simulation (chains of 1,693 to 1,694 flops) and four-state simulation pass on this layout.

.. list-table:: Sign-off of the later rounds (ss_100C_1v60 unless named)
   :header-rows: 1

   * - figure
     - fourth round (d648e3a)
     - sixth round (e4e5ab7)
   * - slew pins over 0.75 ns
     - 0
     - 0
   * - setup (ns)
     - +0.210
     - +0.218
   * - hold (ns)
     - -0.020 (shift, ff, one endpoint)
     - +0.077 (shift, ff)
   * - core insertion, skew (ns)
     - 4.176, 1.050
     - 4.176, 1.051
   * - verdict
     - SIGNOFF FAIL (slack; electrical for its unneeded pending row)
     - SIGNOFF PASS

Run trunk-route: the core trunk routed on the clock layers
==========================================================

RTL commit 376ae74. Flow of commit 08163b5 from the global route on; the stages before it are those of the clean build of commit 32e9d0f (run ``planned-tree``, section The clean build), whose inputs the later commits leave unchanged, so ``make`` reused them.

Why the trunk sat on met1
-------------------------

In the clean build of commit 32e9d0f, ``core_clk_root_1_net`` had 1,594 um of met1 guides and its detailed route put 51% of 2,690 um on met1; its latest core sink read 4.025 ns at the detailed route (run ``planned-tree``). The flow sets the clock layers to met3 and met4 (``set_routing_layers -clock``).

Two trials, each one ``global_route -verbose`` on run ``planned-tree``'s repaired database, at four threads (515 and 589 s), differ only in the clock layer range:

.. list-table::
   :header-rows: 1

   * - net
     - guides with the clock layers met3-met4 (met1, met2, met3, met4 in um)
     - guides with the clock layers met1-met4
   * - ``core_clk_root_1_net``
     - 1,249, 517, 593, 711
     - 738, 614, 1,090, 607
   * - ``core_clk_root_18_net``
     - 876, 1,208, 738, 373
     - 876, 1,125, 773, 421
   * - ``core_clk_branch_3_net``
     - 69, 987, 973, 290
     - 483, 752, 573, 317

The range changes the routes, so the router reads it, but it does not bind them. The final congestion report had no overflow on any layer. The met1 guides of ``core_clk_root_1_net`` run 931 um along the die's south edge, in the second row of global-route cells (y = 6.9 to 13.8 um). The net runs from the root bank beside the mux at (1,368, 245) um to branches at (246, 321) and (411, 764) um, so the straight path lies just above the lane band. A map of the guides per global-route cell (6.9 um) showed the cause. On met3, the rows from y = 207 to 250 um across the whole width and the centre column up to y = 1,035 um hold 10 to 13 guides a cell, where met3 has 10 tracks (9 after the flow's adjustment of 0.1). Met4 there holds 7 to 10, against about 7 tracks less the supply straps. Both clock layers are full where the trunk leaves the mux, so the router puts the trunk where there is room, on met1 and met2, and the range gives way.

Routed alone, with every other net set special for the pass, the same nets took met3 and met4 only, with met1 and met2 left at the pin stacks. The route took 6 s. ``core_clk_root_1_net`` had 2,940 um of guides before and 2,230 um after; ``core_clk_root_18_net`` 2,249 um before and 1,463 um after. The other nets' 632,583 guides were left as they were.

The fix (commit 08163b5)
------------------------

At the end of the global-route stage, after its repairs and diodes, the nets of the core tree above the leaves get a route of their own. These are the nets driven by the mux, the roots, branches, relays, feeds, pads and taps: 606 nets in this build. Every other net is set special for that one ``global_route`` and then cleared. The stage fails if the other nets' guide count changes. The detailed router then makes room for the trunk among the signal wires.

The stage's reports read the full route before that pass, so its clock figures count the old trunk.

Trial: the detailed route of the roots and branches on the clock layers
-----------------------------------------------------------------------

The clean build's global-route database got the pass on its 57 root and branch nets only. It then went through the flow's detailed route, at eight threads, on a machine shared with another build. It was extracted with the kit's maximum rules, as sign-off extracts ss.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of 32e9d0f
     - with the pass
   * - detailed route
     - 0 violations
     - 0 violations, 3,922 s (50,966 violations after the first iteration, 20,088 after the second; the clean build had 50,279 and 20,683)
   * - ``core_clk_root_1_net``
     - 2,690 um, 51% met1, 17% met2
     - 2,035 um, 98% met3 and met4
   * - the 57 root and branch nets
     - not measured
     - 50,310 um, 1% met1, 2% met2
   * - core insertion at ss, from the pin driven by a ``clkbuf_16``, no derate
     - 4.025 ns latest
     - 2.799 to 3.454 ns

The latest sink is now in the tag queue (``u_read_return/g_queue[9]``). Its path: the mux at 0.714 ns, ``core_clk_root_7`` at 1.466 ns (slew 0.541 ns, 1,539 um of wire), ``core_clk_branch_13`` at 2.308 ns (slew 0.595 ns, 1,498 um), the gate clone at 3.041 ns and the leaf at 3.443 ns. The roots' outputs arrive from 1.260 to 1.552 ns, the branches' from 1.667 to 2.351 ns, and the taps' from 2.503 to 2.982 ns.

The clean build's own route
---------------------------

``make signoff`` in the clean build's folder, on commit 08163b5, found only the global-route stage's inputs changed and reran from there. The earlier stages are those of the clean build of commit 32e9d0f.

- Global route: 2,014 s, with the same figures as before up to the trunk's pass. On the full route, the core insertion from the pin driven by a ``clkbuf_16`` read 2.801 to 3.584 ns, with the old trunk. The pass then took the 606 trunk nets. Their guides went from 14,983 um on met1 and 19,665 um on met2 to 9,894 um and 9,150 um. About 8,500 um of each is the pin stacks: li1 holds 8,538 um. Met3 and met4 went from 48,963 and 39,148 um to 46,866 and 43,938 um.
- Detailed route: 0 violations, 3,597 s at eight threads.
- Extracted with the kit's maximum rules: the core insertion at ss, from the pin driven by a ``clkbuf_16`` without derates, is 2.787 to 3.440 ns. ``core_clk_root_1_net`` is 2,033 um, 1% on met1 and met2, and the 57 root and branch nets hold 50,419 um, 1% on met1 and 2% on met2. The latest path is the same as in the trial: the mux at 0.712 ns, ``core_clk_root_7`` at 1.469 ns, ``core_clk_branch_13`` at 2.311 ns, the tag queue's gate clone at 3.029 ns, the leaf at 3.429 ns and the register at 3.440 ns.

The ECO stage's first round
---------------------------

The ECO stage ran on commit 63c0208. The clean build's ``make`` was stopped when the stage began on commit 08163b5, and started again. Before its detailed route, the round's own pass took the 48 trunk nets that the steps had left without wires. They went from 4,511 um of met1 and 4,711 um of met2 guides, the steps' incremental routes, to 1,314 and 1,278 um, the pin stacks. Met3 and met4 went to 7,642 and 5,690 um.

.. list-table::
   :header-rows: 1

   * - step
     - what it did
   * - clock balance (188 s)
     - latest sink 4.068 ns in the sign-off view (``buf_2`` at the pin, 5% derates) on the routed database, spread 0.769 ns; 84 pads, spread 0.518 ns
   * - clock step at ss (114 s)
     - one repeater, on ``core_clk_root_1_net``: 2,033 um to two branches in different directions
   * - functional mode at ss (176 s)
     - before: setup -0.276 ns, 508 slew and capacitance misses; after, on the estimates of the changed nets: setup +0.201 ns, none
   * - shift mode at ff (95 s)
     - among its hold repairs, ``hold31646`` (``dlygate4sd3_1``) on ``fe_rd_ready``'s net, ahead of the read return's clock gate clones
   * - detailed route and antenna rounds
     - 0 violations in 1,352 s; two antenna rounds, 0 nets left, 1,059 s

The round's check on parasitics extracted as sign-off extracts them:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
     - electrical misses
   * - func ss
     - **-1.073 ns**
     - +0.300 ns
     - 36
   * - func tt, ff
     - +2.434, +3.817 ns
     - +0.041, **-0.018 ns**
     - 3, 2
   * - shift ss, tt, ff
     - +15.736, +17.836, +18.395 ns
     - +0.056, **-0.117**, **-0.116 ns**
     - 36, 3, 2

.. image:: trunk-route-eco1.png
   :alt: The clean build's layout after the first ECO round: red is the core clock trunk from the mux through the roots, branches, pads and taps, orange the rest of the core clock tree, grey the cell density, dark blocks the SRAMs, blue boxes the lane tiles

What the check found, read on the round's database with its extraction at ss:

- **Setup at ss, -1.073 ns**, at the clock-gating checks of the read return's buffer and output gate clones (26 endpoints, -7.80 ns in all). The worst path runs from ``fe_rd_ready`` (input delay 6.6 ns), through ``hold31646`` (1.260 ns at ss) and a buffer chain of 6 cells, to ``u_read_return/g_buffer[0].u_gate/u_cell_clone_13/GATE``. The clone's clock arrives at 2.47 ns, high in the tree.
  - The shift-mode step at ff put that delay cell there. It reads only its own mode and corner. The functional step at ss keeps the nets of paths within 0.2 ns of a setup miss out of the other steps' hold repair, and that path had 0.201 ns on the steps' estimates.
  - A delay cell costs up to 1.26 ns at ss, and the crossing paths already get a guard of 1.5 ns for that reason. The guard for other paths is 0.2 ns, too small for that delay cell.
- **Electrical misses at ss.**
  - ``u_lane1/net20218``: 3.98 ns of slew and 0.69 pF, against 0.75 ns and 0.35 pF. This buffered lane net has pins 550 um apart, and the global route gave it 3,874 um of wire. The route stage's database already holds that route, so it comes from before the ECO stage.
  - The functional step at ss read 3.88 ns on the net before its repair and no miss after it, on the estimate that a changed net gets (placement parasitics, the pins' 550 um). The net kept its two pins. The round's route sent it the same way again (3,931 um), so the miss came back. Its driver, a lane cell outside its tile, may keep only its old master, and a buffer that the repair adds in a lane is moved into the tile. So a cure has to come from the global route's path, not from the ECO's repair.
  - The other misses are antenna diodes and pins up to 0.97 ns on nets near the ``u_event_select`` and lane buffers.
- **Hold at tt and ff**, down to -0.117 ns in shift mode.
- **The clock step made the latest sink later.** The repeater on ``core_clk_root_1_net`` added a stage on the way to ``core_clk_branch_2``. The second round's balance read the latest sink at 4.267 ns in the sign-off view, 0.199 ns later than the first round's 4.068 ns. The spread was 0.767 ns, and the balance added another 83 pads.

The second round
----------------

The second round's balance read the latest sink at 4.267 ns in the sign-off view, with a spread of 0.767 ns, and added 83 pads. Its clock steps ran. Its functional step at ss then stopped in ``repair_timing`` with ``[ERROR GRT-0703] No segment was found in the routing that connects to the pin position.`` The stage ended there, 76 minutes after the first round had begun.

A copy of the step on the same database stopped at the same point. With the router's debug output on, the timing repair's first move sat on the worst path, which runs through ``hold29928`` and ``hold31646`` (1.04 ns intrinsic) on ``fe_rd_ready``'s net, and the error followed that move. These are signal nets at the north pins, not trunk nets. The guides that the first round's trunk pass had copied back had also lost their pin flags. A second copy of the step, with those flags set again on the 48 nets' 114 pin guides, stopped in the same place. So the copied guides do not cause the stop, though the pass now keeps the flags (commit 9bbdc58). Which net the router could not follow is not known, and nothing in the flow stops the repair from taking that move.

The first round again, with the guard of 1.5 ns
------------------------------------------------

The ECO stage's script ran once more on the clean build's antenna-round database, with the flow of commit 9bbdc58 (guard of 1.5 ns, trunk guides with their flags) and one round (``ECO_ROUNDS=1``). It was started by hand, not by ``make``. Its clock steps did as before (84 pads, one repeater on ``core_clk_root_1_net``). The functional step at ss kept 334 nets out of the later hold repair, and ``fe_rd_ready``'s net got no delay cell. The trunk pass took the same 48 nets. The detailed route had 0 violations (1,157 s), and one antenna round left 0 nets.

.. list-table::
   :header-rows: 1

   * - check after the round
     - guard 0.2 ns
     - guard 1.5 ns
   * - setup, func ss, tt, ff
     - -1.073, +2.434, +3.817 ns
     - **+0.123**, +2.996, +3.989 ns
   * - hold, func ss, tt, ff
     - +0.300, +0.041, -0.018 ns
     - +0.300, +0.041, -0.018 ns
   * - hold, shift ss, tt, ff
     - +0.056, -0.117, -0.116 ns
     - +0.056, -0.117, -0.116 ns
   * - electrical misses at ss, tt, ff
     - 36, 3, 2
     - 43, 3, 2

The guard cures the setup miss. The hold misses at tt and ff and the electrical misses at ss stay, and they are what a second round would have to mend. The second round's stop, GRT-0703, lies on the way there.

The clean build has not reached the final database, sign-off or the hand-off views.

Next
----

- **ECO hold steps**, changed in commit 8d3c616: the guard of 1.5 ns that the crossing paths had, the delay cell's cost at ss, now keeps every path within it out of the other steps' hold repair. A trial reran the round's functional step at ss and the five hold steps after it, on the round's own database after its clock steps (four threads each).
  - The guard took 334 nets, against 18.
  - Each step still closed hold on its own reading, with the same figures as in the round: +0.081, +0.083, +0.089, +0.081 and +0.080 ns at func tt and ff, and shift ss, tt and ff.
  - ``fe_rd_ready``'s net got no delay cell. The design still holds 1,469 delay and hold cells, as in the round.
  - Routed, the round's setup at ss came to +0.123 ns, against -1.073 ns with the old guard (section The first round again).
- **ECO clock step.** Its repeater on a trunk net adds a whole stage. The shared root with two branches in different directions (``core_clk_root_1``, 2,033 um) should not be built; the tree stage should give such branches a root each.
- **The lane net with a 3,874 um route.** Find why the global route sends ``u_lane1/net20218`` that way. Find also why the ECO steps leave it, with its buffer outside the lane tile.
- **Duplicated code**, done in commit 0d69a3e: the global-route stage had kept its own copy of the trunk procedures of ``flow/trunk_route.tcl``, since changing it would have rerun the clean build's global route. It now sources that file. On the trial's database (roots and branches routed alone), the stage's pass with the shared procedures left the 606 trunk nets with the same guides by layer as the clean build's own pass: 9,894 um on met1, 9,150 um on met2, 46,866 um on met3 and 43,938 um on met4.
- **A clean build through sign-off**, then the release bars, once the ECO stage converges.

Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards.
A second review of the plan added cases S1 to S6, and a third, of the core clock tree and floorplan redesign for release 2.0, added T1 to T9.
Each finding below was fixed in the plan, or kept with the reason given, and each names the bench run or flow run that covers it.
Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 15

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R1
     - serious
     - A lane with beat offset 2 spreads one read over three slices. A common pop then stalls the second group until the next read and leaves the lane four beats out of step.
     - Beats are aligned in the strobe domain ahead of the buffer, so every read writes exactly two entries in every lane.
     - ``lanes``
   * - R2
     - serious
     - A rewrite taken while a front-end burst is half transferred splits that burst, and a bubble made at the input reaches the lanes later than the insertion.
     - The open burst finishes, then a two-cycle bubble carries the inserted groups. The interface states the order.
     - ``scrub``
   * - R3
     - serious
     - Probe rows hold raw patterns. Probe reads would decode as errors, fill the log and push rebuilds, and the rewrites would overwrite the patterns.
     - The tag record carries the operation. Probe reads log nothing and push no rebuild. Patrol and rebuild skip the probe rows.
     - ``probe``
   * - R4
     - serious
     - A scrub read of X, a front-end write to X, then the rewrite of X puts the old data back.
     - The scheduler issues no front-end write to X between the scrub read and the rewrite. An uncorrectable burst is rewritten exactly as read.
     - ``scrub``
   * - R5
     - serious
     - DEPTH 4 overflows in normal traffic and DEPTH 8 while a dead lane times out. A depth of 9 or 12 breaks the Gray code at the wrap. A write-side overflow flag fed by a late read pointer flags lanes that lost nothing.
     - DEPTH is 16, derived in the plan with three timeouts. Overflow is detected on the read side, with the synchronizer lag allowed for.
     - ``lanes``, ``workload``
   * - R6
     - moderate
     - With ``fe_rd_ready`` low for five cycles in a read stream, the return buffer loses a group without a word.
     - The interface states how long ready may be low. A dropped group sets a sticky error bit.
     - ``backpressure``
   * - R7
     - serious
     - A core reset in mid-traffic clears the tag queue while the scheduler goes on, so later reads return under wrong tags. Stopped strobes use up the first edges of the next read.
     - The core reset is the data path reset of the scheduler and the PHY write FIFO too, and its minimum length is derived. Strobes run continuously, and a lane writer arms in a cycle with valid low.
     - ``reset_core``
   * - R8
     - serious
     - A core reset alone after an odd number of APB accesses completes the next write with OKAY although the core never saw it. An APB reset alone gives the core a phantom access.
     - Four-phase handshake. The bus side answers pslverr while the core is in reset. The core starts an access only on a rising request.
     - ``apb``, ``resets``
   * - R9
     - serious
     - From a central H-tree the farthest sinks are 2.95 mm of wire away, which gives 3.9 to 4.6 ns of insertion against 3.0 ns.
     - Root at the pin's mux, the lane band on a matched branch, a met4 trunk and no gate on the longest branch. A trial tree runs on the first placed database.
     - clock report after the trial tree
   * - R10
     - serious
     - At DEPTH 16 a 260 x 120 um lane tile needs 84% density before taps.
     - The lane band is 180 um tall at DEPTH 16, at no more than 60% density.
     - floorplan check, global-route overflow
   * - R11
     - moderate
     - The strobe tree takes about 1.6 ns at the slow corner, so read-slice hold fails against the 1.0 ns input window.
     - Hold repair puts a delay cell ahead of each slice input's first flop.
     - signoff hold on ``phy_rd*``, clock report
   * - R12
     - moderate
     - The histogram write data travels 850 um to port 0. Counted inside the half-cycle loop with a 4:1 mux, it misses by 0.9 ns.
     - The incremented value is registered beside port 1 and has a full cycle to reach port 0. The forwarding select is decoded a cycle early.
     - slow-corner setup of the histogram banks
   * - R13
     - moderate
     - The locked ceiling of 70,000 cells allows three times the planned size.
     - None. The ceiling is twice the estimate, because synthesis settings alone move the count by half. The count is reported against 35,000 at each synthesis.
     - cell count in the runs table
   * - R14
     - moderate
     - Macros rotated by 90 degrees turn their met4 supply bars parallel to the met5 straps.
     - No macro is rotated by 90 degrees.
     - floorplan check, signoff grid and macros
   * - S1
     - serious
     - A front-end write to a burst under scrub either deadlocks the write stream or is overwritten by the rewrite.
     - The scheduler takes a scrub read of X only after every accepted write to X was issued, and holds new writes to X until the rewrite is taken. The block never waits for the front end, so the two cannot block each other.
     - ``scrub``
   * - S2
     - serious
     - With two devices erased, a third missing lane yields a valid but wrong codeword, which the scrub writes back.
     - Missing lanes count as erasures, and more than two make the group uncorrectable. The scrub then sends a cancelled rewrite.
     - ``erasures``, ``scrub``
   * - S3
     - serious
     - A lane that leaves the erasure mask rejoins out of step, because the pop skipped it while it was erased.
     - The read pointer is common and advances for every lane on every pop, so an erased lane that keeps running stays in step. A dead lane rejoins by loading its write pointer from the read pointer while no read is outstanding.
     - ``lanes``
   * - S4
     - moderate
     - The meaning of PHY valid is undefined for a burst that does not start on a slice boundary.
     - Valid marks the slice holding each group's first beat, exactly twice per burst, and the PHY delivers the remaining beats in the next slice.
     - ``lanes``
   * - S5
     - moderate
     - Rows with hard faults refill the rebuild queue forever, while a repeated error in a row already rebuilt is not queued.
     - Rebuild scrubs and erasure fills push nothing, and the last-row filter is cleared when that row is popped.
     - ``log``
   * - S6
     - serious
     - DEPTH 8 covers one lane timeout, but a second one in continuous traffic overflows it, and a stale pointer can hide the overflow.
     - The least safe depth counts three timeouts, and the overflow check allows for the synchronizer lag.
     - ``lanes``
   * - T1
     - serious
     - The stage budget took every stage at an input slew of 0.2 ns. Carried from stage to stage, the slews are 0.41 to 0.47 ns after the mux, root and branch, and the Liberty sum comes to 3.02 ns to a gated sink, not 2.67 ns.
     - The budget table carries the slews from stage to stage (2.85 ns to a gated sink on placement parasitics), and the routed margin is set beside it from the release 1.2 tree.
     - run ``planned-tree`` (arrivals per stage at placement, global route and extraction)
   * - T2
     - serious
     - Sinks at the north corners lie 2.9 mm from the mux, beyond the 2.3 mm that five stages reach, and would need a repeater (0.5 ns).
     - A branch stands at most 1.4 mm from the mux toward its taps, and the branch wires take the rest, as the reviewer proposed (a longer wire costs about 0.14 ns, a repeater 0.5 ns). A fence that moved the tag queue into the centre column gained 0.18 ns at placement but stopped global routing, and was dropped. Open: routed, a root wire of 1.4 mm took 1.1 to 1.2 ns, so the far sinks still cost more than the budget gives them.
     - run ``planned-tree``, latest sink and its stages routed and extracted
   * - T3
     - serious
     - The plan set no clock-pin slew target. A gate over 12 registers in 200 um gives 0.40 ns at ss and 0.25 ns at tt, over sign-off's 150 ps at tt (2,413 clock pins over it on the first placement).
     - Every cluster of registers hangs on a ``clkbuf_16`` leaf (20 registers within 250 um, 0.17 ns at ss), and the gates stand level with the taps and drive at most two leaves. Gates over nine registers in 90 um also met the slew but needed 1,109 gates. At placement the worst clock pin read 0.133 ns at tt.
     - sign-off's clock-pin slew check; the ECO stage's check at tt
   * - T4
     - serious
     - A ``buf_2`` at ``scan_clk`` driving 2.4 mm of wire to the twelve port muxes gives 3.4 ns of slew at ss.
     - None in the plan: ``scan_clk`` is a plain signal in the functional constraints, so electrical repair buffers its net like any other, and release 1.2 passed sign-off's slew check in shift mode at every corner.
     - sign-off, electrical in shift mode
   * - T5
     - moderate
     - A spread of 0.4 ns before derates becomes 1.05 x 2.6 - 0.95 x 2.2 = 0.64 ns when the late path is set against the early one.
     - The specification's skew is the spread of the late arrivals, both derated by 5%, so 0.4 ns becomes 0.42 ns. The pads are placed on the derated arrivals of the flow's constraints.
     - clock report, skew in the sign-off view
   * - T6
     - moderate
     - Counting the insertion from a ``clkbuf_16`` at the pin and without derates changes the specification's port driver, and the scheduler's output budget would lose the latency.
     - Kept. The port budgets count from the mean clock arrival (the constraints' reference pin), so the latency never comes out of a budget; the top balances its tree to the block's arrival with its own derates. The clock report gives both figures, and sign-off keeps the ``buf_2``.
     - clock report, both views
   * - T7
     - minor
     - The units table gives the clock mux as ``mux2_2``, which cannot drive the root bank (1.29 ns, over its capacitance limit).
     - The table now says that the core's mux is ``mux2_8`` in the layout.
     - clock report, mux stage
   * - T8
     - minor
     - "Exactly five stages" is wrong where pads and feed buffers add stages.
     - The latest path has five stages; pads sit only on early paths, and feeds stand only when the mux would drive more than 20 roots.
     - clock report, stages to the latest sink
   * - T9
     - minor
     - With strobe trees of 2.6 ns, hold at the slice inputs at ss needs 1.78 ns of data delay, more than one delay cell.
     - None in the plan: hold repair puts the delay cells that each input needs, and sign-off times hold at every corner.
     - sign-off, hold on the ``phy_rd*`` endpoints


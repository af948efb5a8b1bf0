Aquamarine-CKD plan
===================

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller.
It reads ten x8 devices at 300 MT/s, four beats per 75 MHz core cycle, and returns four corrected RS(10,8) codewords (256 data bits) to the front end in every core cycle, with no stall.
Writes take the opposite way through four encoders.
Around the codec sit the read capture, the statistics, the probe checker and classifier, the error log, the rebuild queue with its scrub sequencer, and the APB registers.
The block is one flat level, ``ckd_top``, in sky130hd, about 35,000 cells and seven SRAMs.

This note is the specification. What the ports and registers show is in the interface note, and the review findings are in the design review note.

Units
-----

=========================== ===== ======================================================================
module                      count contents
=========================== ===== ======================================================================
``ckd_lane``                10    strobe-domain capture and beat alignment, elastic buffer, probe pattern and compare, stuck-bit masks, write-lane output register
``ckd_align``               1     common pop, lane timeout, missing flags, erasure mask staging
``ckd_decoder``             4     RS(10,8) decoder for one beat, two stages
``ckd_encoder``             4     two check symbols for one beat, one stage
``ckd_read_return``         1     tag queue, record pipeline, status, return buffer, front-end output register
``ckd_write_path``          1     front-end input register, burst tracking, bubble and insertion, rewrite buffer
``ckd_event_select``        1     histogram events, error log entries and rebuild pushes from each group
``ckd_histogram_bank``      4     read-modify-write pipeline with forwarding around one 256x32 SRAM
``ckd_error_log``           1     512 x 64-bit log in two 512x32 SRAMs
``ckd_rebuild_queue``       1     512-row FIFO in one 512x32 SRAM
``ckd_scrub_sequencer``     1     patrol, rebuild and probe passes, scrub commands
``ckd_classifier``          1     device state, erasure mask, rejoin
``ckd_apb_bridge``          1     APB slave and four-phase handshake into the core
``ckd_apb_regs``            1     register file in the core domain
``ckd_clock_mux``           12    port clock mux to ``scan_clk`` in shift mode (kit ``mux2_2``, ``mux2_8`` for the core clock in the layout)
``ckd_clock_gate``          many  clock gate with scan enable (kit ``sdlclkp_1``)
``ckd_sync``                many  two-flop synchronizer
``ckd_reset_sync``          12    reset synchronizer, asynchronous assertion and synchronous release
``ckd_sram_256x32``         4     histogram memory (``sky130_sram_1kbyte_1rw1r_32x256_8``)
``ckd_sram_512x32``         3     error log and rebuild queue memory (``sky130_sram_2kbyte_1rw1r_32x512_8``)
=========================== ===== ======================================================================

Clocks and modes
----------------

================= ========= ==========================================================================
clock             period    clocks
================= ========= ==========================================================================
``core_clk``      13.333 ns everything except the lane write sides and the APB bus side
``phy_rd{d}_clk`` 13.333 ns the capture, alignment and buffer writes of lane d
``apb_pclk``      40 ns     the APB bus side of the bridge
``scan_clk``      40 ns     every register, in shift mode only
================= ========= ==========================================================================

The twelve functional clocks are asynchronous to each other.
Each enters through its own ``ckd_clock_mux``, which selects ``scan_clk`` when ``scan_mode`` is 1.

============ ============= =========== ===============================================
mode         ``scan_mode`` ``scan_en`` clocks timed
============ ============= =========== ===============================================
``func``     0             0           ``core_clk``, ``phy_rd*_clk``, ``apb_pclk``
``shift``    1             1           ``scan_clk``
============ ============= =========== ===============================================

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns on every clock.
Timing is signed off at ss_100C_1v60 with maximum RC and at ff_n40C_1v95 with minimum RC, with 5% derates on cells and nets and 10% on the SRAMs, which have a typical view only.

Clock ports and insertion
~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off drives every input, the clock ports included, with a ``sky130_fd_sc_hd__buf_2``, the specification's port driver.
At the top each clock port is driven by the end of a clock tree, and the integration notes require that drive.
A weaker edge at the pin only delays a tree as a whole, so sign-off's buf_2 stays the harder case for hold at the strobe-timed inputs and changes no path inside the block.
The figures below are late arrivals at ss_100C_1v60 without derates, read on the release 1.2 layout with sign-off's parasitics.

================== ================================= =================== ===================== ===============================================
port               source at the top                 drive at the pin    pin slew, buf_2       reason
================== ================================= =================== ===================== ===============================================
``core_clk``       the controller's core clock tree  ``clkbuf_16``       0.115 ns, 0.435 ns    the insertion limit counts from this pin; a buf_2 over the 240 um to the mux makes every sink 0.36 ns later
``phy_rd{d}_clk``  the PHY's strobe receiver         ``clkbuf_8``        0.10 ns, 0.23 ns      the slice inputs are timed against the strobe edge at the pin; a clkbuf_8 moves the tree 0.15 ns earlier, against over 6 ns of setup slack
``apb_pclk``       the APB clock tree                ``clkbuf_8``        0.14 ns, 0.35 ns      the APB ports count from the mean arrival, which follows the drive; the tree moves 0.23 ns earlier
``scan_clk``       the test clock from its pad       ``clkbuf_8``        not measured          every tree sits behind the same pin in shift mode, so the drive shifts all of them alike
================== ================================= =================== ===================== ===============================================

The core tree's insertion is the latency from the ``core_clk`` pin to the clock pin of each core register and SRAM, at ss_100C_1v60 with maximum RC on extracted parasitics, rising edge, with the pin driven by a ``clkbuf_16`` as above.
It is given early and late, the earliest and latest sink, without the OCV derates, because the top derates the whole clock path from its own root, and counting the block's 5% in the figure as well would derate this part twice.
The clock report gives the sign-off view beside it, with the buf_2 at the pin and the 5% derates (4.152 ns on the release 1.2 layout, where the insertion is 3.595 ns).
The skew limit holds in the sign-off view, which is the stricter of the two.

Resets
------

``core_rst_n`` is the controller's data path reset.
It is asserted asynchronously and released through a ``ckd_reset_sync`` in the core domain and one in each lane's strobe domain.
It clears every core and lane register, all configuration, the tag queue, the buffers, and the pointers of the log and the rebuild queue, and it starts the histogram clear.
The scheduler and the PHY write FIFO are reset with it, so no read or write is outstanding across it.

``apb_presetn`` resets the APB bus side and its half of the handshake only.
Configuration lives in the core domain and survives it.

In shift mode every internal reset is held inactive by ``scan_mode``.

What each reset alone does:

- A core reset alone: the core and the lanes restart from their reset state. The bus side learns of it through a level synchronizer. It ends a waiting access with ``pslverr``, and answers every access with ``pslverr`` while the synchronized reset is high. The core side drops its acknowledge, so the handshake is idle when the core comes out of reset.
- An APB reset alone: the bus side drops its request and waits until it sees the acknowledge low before it starts another access. An access that the core had already seen completes in the core, and its answer is discarded. The core side starts an access only on a rising request, so a request that was high when a core reset ended is not repeated, and an APB reset cannot create an access.

Minimum lengths, derived:

- ``core_rst_n`` must be low for at least 16 ``core_clk`` cycles. The slices of a read issued just before the reset can arrive up to 10 cycles after its issue and span three slices, and the lanes need three strobe cycles to see the reset through their synchronizers: 10 + 2 + 3 = 15, plus one cycle of phase. The bus side sees the reset through a two-flop synchronizer on ``apb_pclk``, which takes at most three ``apb_pclk`` cycles (120 ns, nine core cycles), well inside the 16.
- ``apb_presetn`` must be low for at least three ``apb_pclk`` cycles, two for its synchronizer and one to clear the request.

The reset ends two ``core_clk`` rising edges after ``core_rst_n`` rises, when the synchronized reset releases. The ports take their first transfer at the fourth edge, because every port's handshake comes from a register.

Read path
---------

Read pipeline, in core cycles, for one lane with its strobe in step with the core clock:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
     - unit
   * - 0
     - slice with valid high captured on the strobe edge
     - lane, strobe domain
   * - 1
     - next slice captured, the valid one moves to the holding register
     - lane, strobe domain
   * - 2
     - aligned group written into its buffer entry
     - lane, strobe domain
   * - 3 to 4
     - write pointer through a two-flop synchronizer
     - lane
   * - 5
     - occupancy flags registered
     - lane
   * - 6
     - all active lanes ready, pop, read mux, register
     - lane, align
   * - 7
     - transport to the centre, syndromes and erasure factors
     - decoder stage 1
   * - 8
     - correct
     - decoder stage 2
   * - 9
     - front-end output register
     - read return

Capture and alignment
~~~~~~~~~~~~~~~~~~~~~

Hold repair puts a delay cell ahead of the first flop of each slice input, because the strobe tree is about 1.6 ns at the slow corner and the input window gives only 1.0 ns of hold.
The lane keeps the previous slice in a holding register.
With offset k the group takes positions k to 3 of the slice that has valid high and positions 0 to k-1 of the next slice, and with offset 0 it is the valid slice alone.
Every lane writes its group in the strobe cycle after the next slice is captured, whatever its offset, so the lanes' writes lag each other exactly as their strobe edges do.
A lane whose strobe stops right after a burst therefore holds that burst's last group in its holding register until the strobe runs again.
After a reset the writer arms only in a strobe cycle with valid low, so it starts at a group boundary.

Elastic buffer
~~~~~~~~~~~~~~

Each lane has DEPTH entries of 32 bits, written in the strobe domain and read in the core domain.
The write pointer and the read pointer are log2(DEPTH)+1 bits wide, Gray coded, and each crosses through a ``ckd_sync``.
The read pointer is common: every lane's copy advances on every pop, so the lanes stay in step by entry index whatever their state.
A lane that was erased while its strobe ran keeps writing in step and can leave the mask at any burst boundary.

The read side of lane d computes its occupancy as the synchronized write pointer minus the read pointer, modulo 2 DEPTH, and registers its flags for the next cycle, for both outcomes of the current pop. The flags therefore leave the lane from flops, and the pop that crosses the die only drives a 2:1 mux in each lane. The flags are one cycle older than the pointer, which costs a cycle of latency and of occupancy:

- 0: empty.
- 1 to DEPTH: ready.
- DEPTH-3 to DEPTH: also overflow. The lane may have overwritten an unread entry. ``ERROR.lane_overflow`` is set and the lane is declared wedged.
- DEPTH+1 and more: behind. The read pointer has passed the write pointer, so the lane is late or dead. It is treated as empty.

A lane whose strobe stops while it is erased falls behind. Once the read pointer is 16 to 19 entries past its write pointer, the occupancy reads 13 to 16 (32 minus the distance), so the lane shows overflow and is declared wedged, which is its true state.

The lag of the latest lane sets both the pop's wait and the depth:

- The valid slices of one burst reach the pins within one core cycle of each other, and each is launched 1.0 to 6.0 ns after its own strobe edge. The strobe edges can therefore lie up to one core cycle plus 5 ns apart (1.375 cycles).
- Every lane writes at the same point of its slice stream, so the writes lie at most 1.375 cycles apart, whatever the offsets.
- A write reaches the first synchronizer flop at the next core edge, up to one cycle later (the phase), and the ready flag two edges after that. The latest ready edge therefore comes less than 2.375 cycles, so at most two whole cycles, after the earliest. The pop waits for it, since it is forced only in the third cycle of waiting, and the margin is 0.625 cycles (8.3 ns).

The least safe depth follows from the worst occupancy of the earliest lane:

- The registered flags lag the writes by up to four groups (two synchronizer flops, the flag register and one cycle of phase).
- The latest lane becomes ready up to two cycles after the earliest, and the pop takes one more cycle.
- In a continuous stream the earliest lane therefore holds up to seven groups, and shows up to three.
- A lane timeout holds the pop for three cycles. In a continuous stream the backlog never drains, so every timeout adds three groups. Two erased devices and a third dead lane can each cost one timeout: nine groups.

The worst occupancy is 7 + 9 = 16 groups, and the worst seen occupancy is 3 + 9 = 12, below the overflow threshold of DEPTH - 3.
DEPTH must be a power of two, because a Gray pointer of another length changes several bits at its wrap.
So the least safe depth is 16, the only power of two from 4 to 16 that covers it is 16, and DEPTH is 16.
A fourth timeout in one continuous stream is beyond the failures that the block handles. The backlog then overflows the live lanes, ``ERROR.lane_overflow`` is set, every lane is declared wedged, and no read is answered until a core reset.
An overflow is flagged from a seen occupancy of 13, because the real occupancy can be four higher. That is above every occupancy that these cases can reach, so a lane that lost nothing is not flagged in them.

Pop, timeout and missing lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane is active when it is neither wedged nor in the erasure mask in use.
The pop happens in a cycle in which every active lane is ready, or in the third consecutive cycle in which some but not all active lanes are ready.
An active lane that is not ready at such a pop is missing for that group: it has timed out and the classifier declares it wedged.
A missing symbol enters the decoder as an erasure, so a group has as erasures the mask in use plus its missing lanes.
If that makes more than two erasures, the group is uncorrectable, so a third failed device is reported instead of being corrected wrongly.
A wedged lane that is not erased is missing in every group.

Every read writes exactly two entries in every lane, so the pops come in pairs, and the first pop of each pair is the first group of a burst.
The align unit loads the erasure mask at the first group of each burst, so both groups of a burst use one mask.

Rejoin: ``LANE_REJOIN`` asks that a wedged lane return.
The core side waits until no read is outstanding and every active lane is empty, then raises a request to the lane, which crosses through a ``ckd_sync``.
The lane's writer, in a strobe cycle with valid low, loads its write pointer from its synchronized copy of the read pointer and raises an acknowledge back to the core.
The classifier then marks the device good, and the request falls.
Software asks for a rejoin only while no reads are issued, since a read issued during the request could reach the lane before its pointer is loaded. The block's own scrub reads are not held back during a rejoin, so patrol must be disabled and the rebuild queue empty while one is pending.

Read return
~~~~~~~~~~~

The tag queue keeps 16 issued-read records ``{tag, address}``, in issue order.
The operation comes from the tag: a tag ``{4'hF, id}`` is one of the block's own reads and its operation is ``id[11:10]``, and any other tag is a front-end read.
At the first pop of a pair, the head record travels down the pipeline with the group, and at the second pop it leaves the queue.
Groups of the block's own reads leave the pipeline at the output stage and go to the statistics and, for scrub reads, to the rewrite buffer.
Front-end groups enter the return buffer, which holds four groups behind the output register.

Latency
~~~~~~~

From the strobe edge that captures a group's valid slice to the front-end output register, a lane takes two strobe cycles to write, whatever its offset, up to two cycles to synchronize (one of phase and the second flop), one to register the flags, one to pop and three more through the decoder and the output register: up to nine core cycles.
The pop waits for the latest lane, whose capture edge lies up to one core cycle plus 5 ns after the earliest lane's.
The worst case is therefore 10 cycles plus 5 ns (10.4 cycles) against the limit of 12, measured from the earliest lane's capture of the group's valid slice.
The figure holds while no lane times out. A timeout holds the pop for three cycles, and in a continuous stream every later group is that much later, until the stream has a gap.

Codec
-----

The code is RS(10,8) over GF(2^8) with the primitive polynomial x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02.
Symbol i of a codeword comes from device i and has the locator alpha^i. Devices 0 to 7 carry data and devices 8 and 9 the check symbols.
The syndromes are S0, the sum of all symbols, and S1, the sum of each symbol times its locator. A codeword has S0 = S1 = 0.

The encoder chooses the two check symbols so that both syndromes are zero. Each check bit is a fixed exclusive-or of data bits.

The decoder forces erased symbols to zero before the syndromes. With E erasures:

- E = 0: S0 = S1 = 0 is clean. If S0 is not zero and S1 = S0 alpha^j for a device j, symbol j is corrected by S0. Anything else is uncorrectable.
- E = 1 at device i: S0 = S1 = 0 is clean. If S1 = S0 alpha^i, S0 is filled in at i. Anything else is uncorrectable, so one erasure and one error are detected.
- E = 2 at devices i and j: e_j = (S1 + alpha^i S0) / (alpha^i + alpha^j) and e_i = S0 + e_j are filled in.
- E > 2: uncorrectable.

The factors f = 1 / (alpha^i + alpha^j) and g = alpha^i f depend only on the erasure positions. Stage 1 looks them up from the erasure vector beside the syndromes, and stage 2 forms f S1 + g S0 with two general multipliers.
An uncorrectable beat leaves the decoder exactly as received, not zeroed, so that a scrub rewrites it as read.

Write path and ordering
-----------------------

A front-end group is registered at the input, encoded into the encoder's register, and registered in each lane's write output register, so it reaches ``phy_wr_data`` two edges after the edge that took it.
The write output register of lane d holds device d's byte of all four beats, and selects the probe pattern instead of the encoded data for a probe write.

When the scheduler takes a rewrite or a probe write, the write path lets a front-end burst whose first group has been taken finish.
Then it holds ``fe_wr_ready`` low for two cycles, and the write mux puts the inserted groups into the two empty slots.
The rewrite buffer holds the two corrected groups of the last scrub read as 320-bit codewords.
A probe write sends no data across the die: each lane makes its own pattern from the burst address.

Statistics
----------

The event unit turns each group that leaves the decoder into one event for each beat position, at most one log entry and at most one rebuild push, as the interface note gives.
Counting is frozen for every group that reaches the event unit while ``CTRL.freeze`` is 1. Events already in a bank pipeline finish within three cycles, which is less than an APB access takes, so reads after the freeze write are exact.

Histogram read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM takes its address on a rising edge and gives data after the falling edge, which leaves half a cycle for the increment.
Port 1 reads and port 0 writes.

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - t
     - event address on port 1
   * - t + 1/2
     - read data; one 2:1 mux picks forwarded data; the low byte is incremented
   * - t + 1
     - the incremented low byte, its carry and the upper 24 bits are registered beside port 1
   * - t + 1 to t + 2
     - the carry is added into the upper 24 bits and saturation is resolved, on the way to port 0
   * - t + 2
     - value and address registered on port 0; the write lands in that cycle

The whole 32-bit increment does not fit the half cycle once synthesis maps it for area, so only the low byte is incremented there and the carry into the upper bytes takes the following cycle.

A write lands two edges after its read, so an event can find the same counter in either of the two writes in flight, and the bank forwards from both.
The choice between the two in-flight values and the forwarding select are both decoded a cycle early from the addresses, so only one 2:1 mux stands between the SRAM data and the incrementer.
The incremented value's trip from port 1 to port 0, about 850 um around the macro, has a full cycle of its own.
If the loop still misses at the slow corner, the read data is registered on the next rising edge, and the bank forwards from three writes in flight.

The APB reaches a bank through the same pipeline: a read takes a cycle with no event, and a write is a read-modify-write whose new value is the written one.
After 16 cycles of waiting the access displaces one event, and ``HIST_LOSTp`` counts it.
The clear after a reset writes zero to the 256 words in 256 cycles.

Error log and rebuild queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 0 of both log SRAMs writes the entry at the write pointer, and port 1 serves APB reads.
``LOG_COUNT`` counts an entry only from the cycle after its write lands, so an APB read never meets a write to the same word.
The rebuild queue pushes through port 0 and pops through port 1, with one word prefetched for the sequencer.

Probe checker and classifier
----------------------------

Probe rows are a range of rows of one bank, set over APB, that hold raw pattern data on all ten devices.
A probe read is compared lane by lane against the pattern of its burst address, so no probe data crosses the die, and every beat whose byte differs is a probe mismatch.
Over a probe pass each lane records, for each of its eight bits, whether it has seen a 0 and a 1.

When the pass's last probe read has left the decoder, the classifier judges each device that is not wedged afresh: wedged if more than half of its probe beats mismatched, else stuck if any bit has not toggled, else good. A device found stuck by one pass is good again after a pass in which every bit toggled.
The comparison is local to each lane, so an erased lane is compared like any other, and the stuck-bit masks of every lane, wedged ones included, are latched at the end of the pass.
The stuck-bit masks read over APB are the bits that did not toggle.
A lane timeout or an overflow declares a device wedged at the next edge, which for a timeout is the edge after the pop at which the lane timed out. The automatic erasure mask takes the device one edge after that. A burst whose first group pops before then keeps the old mask and shows the device as missing (status 0x08, not 0x04). A wedged device stays wedged until it rejoins.

The erasure mask holds up to two devices that are stuck or wedged. A device keeps its place until it is good again, and a free place goes to the lowest-numbered failed device outside the mask, a device failing in that cycle included. Devices that fail in different cycles therefore enter in the order in which they fail.
``ERASE_OVERRIDE`` with enable set replaces it with its own mask.

Scrub sequencer
---------------

The sequencer works on one burst at a time, in order of priority: a probe pass once started, then a row rebuild while the queue holds rows, then a patrol scrub when enabled and the interval has passed.
A scrub reads the burst, waits until both of its groups have left the decoder, and then offers the rewrite.
The rewrite is cancelled when either group was uncorrectable with a missing lane, since the missing symbol cannot be written back.
A row rebuild scrubs the row's 128 bursts. Patrol visits every burst address in turn. Both skip the probe rows.
A probe pass offers the probe writes of the whole region, then its probe reads, which may be outstanding together.

Crossings
---------

There are twenty Gray pointer buses: ten write pointers into the core and ten read pointers into the lanes.
Each has ``set_max_delay 6.0`` ignoring clock latency, with the hold check cut, and the project's Gray-bus report gives each bus's datapath delay (limit 6.0 ns) and arrival spread across its bits (limit 1.5 ns) at both corners.
A buffer word is read only behind a synchronized pointer.
The rejoin request and acknowledge of each lane and the beat offsets are level signals, each through a ``ckd_sync`` or, for the offsets, quasi-static.
The APB crosses by a four-phase request and acknowledge with held data. The core reset state reaches the bus side through a ``ckd_sync``.

Floorplan
---------

The macros total 1.62 mm2.
The core outline is set from the first synthesis at 45% utilization (standard cells and macros over the core), at 1.5:1.

::

                 north: front-end pins in the centre third
   +--------------------------------------------------------------+
   | rebuild queue |                                  | hist 2 | hist 3 |
   | error log 1   |  read return, write path, tag    |  RMW logic for   |
   | error log 0   |  queue, decoders, encoders,      |  all four banks  |
   | log, scrub,   |  align, event select, classifier | hist 0 | hist 1 |
   | APB (channel) |                                  |                  |
   |---------------------------------------------------------------|
   | lane 0 | lane 1 | lane 2 | ... | lane 9     (220 um tall)        |
   +--------------------------------------------------------------+
     south: PHY pins, device 0 (west) to 9 (east), core_clk at the centre
     west: scheduler, APB, reset and scan pins

- The lane band runs the full width, 220 um tall at DEPTH 16, at no more than 60% density before taps. At 190 and 200 um, with the port buffers in the lane fences, the lanes overflowed global routing. Lane d sits above its own tenth of the south edge, with its strobe pin at the centre of that tenth, its slice pins beside it and its 32 write-data bits next to them.
- The 2 kbyte SRAMs stack in a column in the west wing with channels of about 65 um, beside a channel along the west edge for the log, scrub and APB logic and the west pins. Their top edges sit on a 6.9 um routing gcell line, since an edge inside a gcell row left the top-edge pins in a row with almost no vertical capacity. The channels between stacked SRAMs are kept free of logic during global placement, because logic there pulls its nets across the next SRAM.
- The 1 kbyte SRAMs form a 2 x 2 group in the east wing, oriented R0, MY, MX and R180 so that their port 1 edges face one shared channel that holds the four read-modify-write loops.
- No macro is rotated by 90 degrees, so their met4 supply bars stay vertical and the met5 straps cross them.
- The centre column holds the codec. Beat data crosses at most half the width in its own stage in both directions.

Power, clock trees and scan
---------------------------

- Grid: met1 rails, met4 vertical straps, met5 horizontal straps, and a met5 grid over each macro tied to its met4 supply pins. The met5 straps are the block's supply pins. Signals route on met1 to met4. Static IR drop stays under 3% per rail with 6 mW per SRAM.
- Core tree: built by the flow's own script in a fixed number of stages, described in the next section. The SRAM clock pins each have a leaf buffer of their own.
- Strobe trees: one stock tree per lane inside its tile, 2.2 to 2.6 ns through mux, gate and buffers. The plan's estimate was 1.6 ns. The slice inputs arrive 1.0 ns after their strobe at the pin, so the strobe tree's latency is covered by hold buffers on the capture inputs.
- Scan clock: in shift mode every tree hangs on ``scan_clk`` behind its port mux, and the trees' latencies differ by up to 2 ns. Delay buffers on each mux's ``scan_clk`` input bring the trees' mean shift arrivals within 0.35 ns of each other, so that shift paths between trees see no more skew than paths within a tree. The functional clocks are not touched.
- Clock gating: ``ckd_clock_gate`` on each buffer entry, the decoder and encoder stages and the rewrite buffer, with the test enable on ``scan_en``.
- Scan: full scan in eight chains balanced within 10%. In shift mode every register runs on ``scan_clk`` through its clock mux, so a chain that passes from one tree to another gets a lockup latch there. No chain ends on the first stage of a synchronizer.
- The layout stitches the 13,550 scan flops into chains of 1,693 and 1,694 flops, in tree order (APB, core, then lanes 9 to 0) and along a space-filling curve within each tree, with 11 dlxtn lockup latches. ``scan_en`` has its own buffer tree to every scan cell and clock gate.

Core clock tree
---------------

The insertion limit of 3.0 ns (section Clock ports and insertion) leaves room for five cell stages below the pin at the slow corner, so every core sink's latest path has five: the port mux, a root buffer in a bank beside the mux, a branch buffer, a tap or clock gate, and the leaf buffer that drives one cluster of registers.
The table carries each stage's output slew into the next, from the slow-corner Liberty, with clock wires at 0.193 fF/um (the capacitance that sign-off extracted on the release 1.2 core tree at ss) and each load at the longest wire that its limits allow.

============ ================ ============================================================== ======== ======== ============
stage        cell             load                                                           in, ns   delay    sum, ns
============ ================ ============================================================== ======== ======== ============
pin, wire                     240 um from the pin to the mux                                 0.115    0.08     0.08
mux          ``mux2_8``, two  10 roots each and 100 um of bank wire, 0.094 pF                 0.115    0.47     0.55
root         ``clkbuf_16``    one wire of at most 1.4 mm past two branches, 0.285 pF          0.27     0.60     1.16
branch       ``clkbuf_16``    up to 10 taps and gates within 900 um, 0.27 pF                  0.44     0.66     1.81
gate         ``sdlclkp_4``    up to 2 leaves within 200 um, 0.063 pF                          0.42     0.62     2.43
tap          ``clkbuf_16``    up to 8 leaves within 500 um, 0.175 pF                          0.42     0.55     2.36
leaf         ``clkbuf_16``    up to 20 registers within 250 um, 0.091 pF                      0.32     0.42     2.85
============ ================ ============================================================== ======== ======== ============

- The sum comes to 2.85 ns to a gated sink and 2.76 ns to an ungated one on placement parasitics. The first tree built to this plan read 2.977 ns at placement, 3.182 ns on the global routes and 3.355 ns routed and extracted (run ``planned-tree``), so routing added 0.38 ns, as it did to the release 1.2 tree (0.30 to 0.43 ns, most of it on clock wire routed on met1 and met2). With the trunk kept on met3 and met4 (item Routed trunk), a clean build with one mux read 3.243 ns at placement and 3.440 ns routed and extracted, 0.20 ns more (run ``trunk-route``). The budget leaves no room even for that, and the limit is not met by five stages at these loads: the plan holds only if the stages above the leaves get lighter. Release 2.0, built to this plan with a root for each far branch, reads 3.471 ns after its ECO stage (run ``clean-signoff``), release 2.1, the same design built from an empty folder, 3.478 ns (run ``empty-build``), and release 2.2, with the lane's new write point, 3.479 ns (run ``lane-change-build``). On release 2.0's routes, the root and branch on the latest path drive 0.35 and 0.37 pF, and 7,093 of the 7,514 core sinks read over 3.0 ns (run ``feed-trial``).
- Slew. The leaf's output, 0.17 ns at ss, keeps every register's clock pin under sign-off's 150 ps at tt. A gate over its registers directly would need clusters of at most nine registers in 90 um for that, and 1,109 gates.
- Reach. A root drives at most 1.4 mm and a branch, tap and leaf add up to about 0.9 mm, so the tree reaches about 2.3 mm (Manhattan) from the mux without a further stage. A branch further out stands 1.4 mm from the mux toward its taps, and its own wires take the rest, which costs less than a repeater (0.14 ns against 0.5 ns).
- Mux. One mux at the pin drives the whole root bank. A copy of it on the same three inputs, driving the east half of the bank, read 0.16 ns earlier at placement (one mux over 17 roots took 0.67 ns with a slew of 0.44 ns), but it puts a second cell on the ``core_clk`` port, and sign-off requires a buffer or pad at every port: with the copy, its electrical check failed on ``core_clk`` (run ``planned-tree``). A feed stage stands only where the roots would be more than 20 on the mux.
- Roots. Two neighbouring branches (within 700 um of each other) share a root, whose wire runs past the nearer to the other. Once routed, one shared root had 2.6 mm of wire, 1.1 ns and a slew of 0.75 ns. Sharing a root only within a 1.4 mm reach read 3.093 ns at placement and 3.670 ns on the global routes, where a single root wire of 1.4 mm to the rebuild queue's branch took 1.2 ns, so it was not kept: a root wire of 1.4 mm is too long once routed, whoever shares it. What is kept is narrower: where a pair's root wire (from the mux to the pair's middle, and across the pair) would pass 1,400 um, the pair with the longest such wire gets a root for each branch, for as long as the mux keeps at most 20 roots, since a 21st would put a feed stage ahead of every root. In the clean build of commit 32e9d0f, the root of the two west branches (1,084 um from the bank, 2,033 um of routed wire) passed 0.80 ns of slew into them at ss, over the 0.75 ns limit, and the ECO's repeater on it made the latest sink 0.2 ns later. With the split (commit 1ed6513), the mux has 20 roots, the latest sink reads 0.03 ns later at placement, and routed no root passes 0.60 ns of slew at its branches (run ``root-split``).
- Clusters are cut across the longer side of their box into the fewest parts of nearly equal size within the count and span limits above. Each buffer and gate stands at the centre of what it drives. A gated group gets a clone of its gate for each further pair of leaves, with the same enable and test enable.
- Pads. A tap or gate whose earliest sink lies more than 0.4 ns before the latest core sink gets a ``clkbuf_4`` ahead of it, one a round for three rounds, and then single leaves likewise, while the padded cell's own latest sink stays a measured pad delay and 0.25 ns ahead of the latest. The pad delay is measured after each round, never assumed. With a margin of 0.05 ns, two padded paths became the latest once routed (run ``planned-tree``), since from placement to extraction the taps moved by 0.23 to 0.40 ns, not alike; the margin is that spread. The rest of the balance is planned where it is judged: each round of the ECO stage begins by padding the early part of the tree on the routed database's own extraction at ss, to a spread of 0.52 ns in the sign-off view, without moving the latest sink, and then puts a repeater on any clock net over 0.70 ns of slew at ss. The order matters: planned after the repeaters, on their unrouted nets, the pads made a root's subtree the latest (4.159 ns, run ``planned-tree``).
- Routed trunk. The clock layers are met3 and met4, but the router keeps a clock net there only where those layers have room. The lane band's top rows and the centre column, where the trunk leaves the mux, are full on both, and in a clean build half of one root's 2.7 mm wire went to met1 (4.025 ns at the detailed route, run ``trunk-route``). The global-route stage therefore routes the trunk nets (those of the mux, roots, branches, relays, feeds, pads and taps) once more at its end, alone, with every other net set aside, and the detailed router makes room for them. Each ECO round does the same for the trunk nets that its steps left without wires, in a scratch session without any wires, since the routed signal wires fill the same tracks. The same clean build then read 3.440 ns routed and extracted, with 1% of the root and branch wire on met1 and 2% on met2 (run ``trunk-route``).
- Trunk wire. A trunk cell's delay at ss is mostly its load, and coupling to neighbouring wires is part of that load, so double spacing on met3 and met4 for the trunk's 122 nets (mux outputs, roots, branches and taps) was tried. The global route converged with it (no overflow, 1.1% more wire), but repair on the global routes then stopped with GRT-0183 (heap underflow in 3D maze routing) on a root net, after the router had dropped the rule from four trunk nets to relieve congestion (GRT-0273). Every clock net therefore keeps the default rule.
- Stage cells and lengths, tried and not kept (run ``trunk-stages``): relays every 1,000 um ahead of a far branch made the latest sink 0.34 to 0.40 ns later at placement, since a stage costs more than the long wire that it shortens; inverters at the root and branch (a ``clkinv_16`` is 0.22 ns faster than a ``clkbuf_16`` into 0.2 pF at ss) loaded the mux with five times a buffer's input and made it 0.14 to 0.35 ns later.
- Floorplan. The tag queue of the read return sits in the west channel beside the scheduler pins, 2.4 to 2.8 mm from the mux, with its 672 registers and their gates, and its sinks are among the latest. An exclusive fence in the centre column took the latest sink from 2.977 to 2.797 ns at placement, but the issue fields then crossed the west of the die, global routing no longer converged there (1,833 of overflow, run ``planned-tree``), and the fence was dropped.
- What stays far: the tag queue, the SRAM clock pins at the outer edges of the west column and of the east group (up to 2.5 mm), and the error log, rebuild queue and APB registers of the west channel (up to 2.6 mm). No orientation of the west column brings both clock pins of an SRAM toward the centre, since port 0 has its clock at the lower west corner and port 1 at the upper east corner.

Ports, wires and antennas
-------------------------

- Every data port meets a buf_4 at its pin, placed before global placement. A buffer at a south pin belongs to the fence of the lane above it.
- The SRAM address and mask pins are held to the 0.75 ns design limit. Their nets are repaired on the global routes and again by the ECO on the routed database, which puts a repeater on a routed net that still misses. Drivers placed at the macro edges crowded the channel mouths beside the histogram SRAMs, and global routing no longer converged.
- Electrical repair splits any signal wire longer than 700 um. At ss_100C_1v60 a buf_4 output slews about 4.2 ns/pF, and met1 and met2 carry about 0.17 fF/um with 0.89 ohm/um, so 700 um of wire and a few gate loads (about 0.14 pF) give 0.6 ns at the driver and under 0.1 ns more along the wire, within 90% of the 0.75 ns limit. Weaker drivers are upsized or buffered by the same repair.
- The kit's antenna rule is a side-area ratio of 400 on each metal. With a wire thickness of about 0.36 um, a 0.25 um2 gate tolerates about 140 um of one metal before a higher layer joins it, so a length limit cannot replace diodes. Antenna repair runs at global route with a 10% margin, then on the detailed routes in up to three rounds, and electrical repair runs again after the diodes, since they load the nets that they protect.

RTL freeze
----------

The RTL was frozen at commit 376ae74. An RTL change needs a reason from a report, a review finding or a failing test, written in its commit message. Commit 179f351, which changed the lane's write point, is the last commit that changed ``rtl/``.
The floorplan that 45% starting utilization gives is a die of 2,718 x 1,812 um (4.925 mm2), with a core of 2,677.2 x 1,768 um, at the freeze and after that change alike.


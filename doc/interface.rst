Aquamarine-CKD interface
========================

This note gives what is seen at the ports and registers of ``ckd_top``, in enough detail to verify the block from it.
The block sits between the DDR2 PHY (ten x8 devices), the front end, the command scheduler and the housekeeping processor.
Behaviour inside the block is in the plan.

Conventions
-----------

- A beat is 80 bits, one RS(10,8) codeword: a byte from each device 0 to 9. Devices 0 to 7 carry data and devices 8 and 9 the check symbols.
- A group is four beats, the data of one core cycle. A read or write burst (BL8) is two groups, half 0 then half 1.
- An address is 26 bits: ``{bank[2:0], row[15:0], column[6:0]}``. The column counts bursts within the row.
- A valid/ready transfer happens on a rising ``core_clk`` edge where both are high. Valid and its payload are held until the transfer.
- All functional ports except the PHY read ports and the APB ports are timed on ``core_clk``.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - core_clk
     - in
     - 1
     - core clock, 75 MHz
   * - core_rst_n
     - in
     - 1
     - data path reset, active low (see Resets)
   * - scan_clk
     - in
     - 1
     - scan clock, 25 MHz, used in shift mode only
   * - scan_mode
     - in
     - 1
     - 1 selects ``scan_clk`` for every register and holds every internal reset inactive
   * - scan_en
     - in
     - 1
     - scan shift enable
   * - scan_in
     - in
     - 8
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - scan chain outputs; low when ``scan_mode`` is 0 before scan insertion

``scan_mode`` and ``scan_en`` are 0 in functional operation.

PHY read, device d = 0 to 9
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - phy_rd{d}_clk
     - in
     - 1
     - divided strobe of device d, 75 MHz, any phase, free running
   * - phy_rd{d}_valid
     - in
     - 1
     - this slice holds the first beat of a group
   * - phy_rd{d}_data
     - in
     - 32
     - slice of four beats, beat position p in bits 8p+7:8p

Each device returns a burst as a stream of slices on its own strobe clock, sampled on the rising edge.
The device's beat offset k (0 to 3, register ``LANE_OFFSET``) says where a group begins inside a slice.
Beats 0 to 3-k of a group are in positions k to 3 of the slice that has valid high, and its beats 4-k to 3 are in positions 0 to k-1 of the next slice, whatever valid is in that slice.
So a burst has exactly two slices with valid high, and with k > 0 it spans three slices.
Valid is high only on the first slice of each group.

The first slice of a read reaches the pins 4 to 10 core cycles after the scheduler reports the read on ``sch_issue_valid``.
The valid slices of one burst reach the pins within one core cycle of each other, each 1.0 to 6.0 ns after its own strobe edge, and the strobe phases drift.
Since a group's first beat sits k beats into its slice, and the launch time varies within that window, the strobe edges of one burst can lie further apart than its slices.
Reads return in the order in which they were issued.
The PHY delivers every read on at least one lane that is neither erased nor wedged. A read that no such lane delivers is never answered, and the groups of later reads then return under earlier tags, with a clean status, until a core reset.

PHY write
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - phy_wr_en
     - out
     - 1
     - ``phy_wr_data`` holds one group
   * - phy_wr_data
     - out
     - 320
     - beat b, device d in bits 80b+8d+7:80b+8d

The PHY takes every group with ``phy_wr_en`` high, in order, with no back pressure.
A burst is two groups, half 0 first; the groups of one burst need not be in consecutive cycles.

Front end read return
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - fe_rd_valid
     - out
     - 1
     - a group of read data is offered
   * - fe_rd_ready
     - in
     - 1
     - the front end takes it
   * - fe_rd_data
     - out
     - 256
     - beat b, data byte d (device d) in bits 64b+8d+7:64b+8d
   * - fe_rd_tag
     - out
     - 16
     - tag of the read, as issued
   * - fe_rd_status
     - out
     - 8
     - see below

Every read with a tag below 0xF000 returns as two transfers with that tag, half 0 then half 1, in issue order.
Reads with tags 0xF000 to 0xFFFF are the block's own and never appear here.

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
   * - 0
     - corrected: a beat had one symbol error in a device that was not erased, now corrected
   * - 1
     - uncorrectable: a beat could not be corrected; its data is passed as received
   * - 2
     - erased: the erasure mask in use for this group was not empty
   * - 3
     - missing: an active lane was not ready at the pop of this group, or a wedged lane is outside the mask in use; its symbol was treated as an erasure
   * - 4
     - half: 0 for the first group of the burst, 1 for the second
   * - 7:5
     - 0

Back pressure: the block returns read data at up to one group per cycle and never stalls the PHY.
Behind the output register a return buffer holds four groups.
``fe_rd_ready`` may be low for at most four cycles in total while the buffer has no free entry to spare, and every cycle in which the front end takes a group and no new group arrives frees one entry.
In a continuous read stream this means ``fe_rd_ready`` may be low for four cycles, after which it must stay high until a gap in the stream.
A group that finds the buffer full is dropped, and ``ERROR.read_drop`` is set.

Front end write
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - fe_wr_valid
     - in
     - 1
     - a group of write data is offered
   * - fe_wr_ready
     - out
     - 1
     - the block takes it
   * - fe_wr_data
     - in
     - 256
     - beat b, data byte d in bits 64b+8d+7:64b+8d

A write burst is two transfers, half 0 then half 1.
The front end hands the scheduler the write command in the cycle of the burst's first data transfer.
A group taken at rising edge t leaves on ``phy_wr_en`` and ``phy_wr_data`` from edge t+2, with devices 8 and 9 carrying the check symbols.
``fe_wr_ready`` is high except in reset and during the two-cycle bubble for an inserted burst (see Scrub and probe commands).
With ``fe_wr_valid`` high in every cycle, the block takes 256 bits per cycle.

Scheduler
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - sch_issue_valid
     - in
     - 1
     - the scheduler issued a read to the memory this cycle
   * - sch_issue_tag
     - in
     - 16
     - its tag
   * - sch_issue_addr
     - in
     - 26
     - its burst address
   * - sch_scrub_valid
     - out
     - 1
     - a scrub command is offered
   * - sch_scrub_ready
     - in
     - 1
     - the scheduler takes it
   * - sch_scrub_cmd
     - out
     - 40
     - ``{op[1:0], id[11:0], address[25:0]}``

The scheduler reports every read it issues, the block's own reads included, at most one per cycle.
The block keeps the last 16 reads issued and not yet returned. The scheduler must not have more outstanding.
A report that finds 16 outstanding is dropped and sets ``ERROR.tag_overflow``.
A group that arrives when no read is outstanding is dropped and sets ``ERROR.no_record``.

Scrub commands carry an operation and an id:

.. list-table::
   :header-rows: 1

   * - op
     - name
     - what the scheduler does
   * - 0
     - scrub read
     - reads the burst, and reports it with tag ``{4'hF, id}``
   * - 1
     - rewrite
     - writes the burst with the two groups that the block inserts into the write stream; with ``id[9]`` set, it writes nothing and only ends the scrub (a cancelled rewrite)
   * - 2
     - probe write
     - writes the burst with the two groups that the block inserts
   * - 3
     - probe read
     - reads the burst, and reports it with tag ``{4'hF, id}``

The id is ``{op[1:0], flag, sequence[8:0]}``. For a scrub read the flag is 1 when it belongs to a row rebuild and 0 for a patrol; for a rewrite it marks a cancelled rewrite.
The scheduler must keep to these rules, which the block relies on:

- Write order: the scheduler issues write commands, rewrites and probe writes to the memory in the order of their data in the PHY write stream (see Scrub and probe commands).
- Scrub read and rewrite of one burst: between taking a scrub read of burst X and taking the rewrite of X, the scheduler issues no front-end write to X. It takes a scrub read of X only after every front-end write to X that it has taken has been issued. The front end, which hands a write command over in the cycle of its first data transfer, may therefore have to hold a write to X until after the edge that takes the rewrite. A write to X whose first group is taken on that same edge counts as started at or before it, so it would be issued ahead of the rewrite, which would then put the old data back. The block offers the rewrite as soon as the scrub read's data is back, and waits for no front-end write, so the two cannot block each other.

APB
~~~

APB3 slave on ``apb_pclk`` (25 MHz), reset by ``apb_presetn``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]`` in; ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out.
``apb_paddr[1:0]`` are ignored. Every access has wait states while it crosses into the core domain, usually 4 to 8 ``apb_pclk`` cycles.
An access to an address that is not in the register table ends with ``apb_pslverr``. A write to a read-only register is ignored and ends without error.

Transfers at reset
------------------

No port takes a transfer while the logic behind it is in reset:

- While the core is in reset, and until the third ``core_clk`` rising edge after ``core_rst_n`` rises, ``fe_rd_valid``, ``fe_wr_ready``, ``sch_scrub_valid`` and ``phy_wr_en`` are low, PHY slices are ignored, and APB accesses end at once with ``apb_pslverr``. The first transfer on any port can happen at the fourth rising edge after ``core_rst_n`` rises, and the scheduler reports no issued read before that edge. The scheduler and the PHY write path are reset by the same reset.
- After a core reset the lanes drop slices until they see a strobe cycle with valid low, so they always start at a group boundary.
- While ``apb_presetn`` is low, ``apb_pready`` is low.
- The bus side learns of a core reset through a synchronizer, so for up to three ``apb_pclk`` cycles after ``core_rst_n`` falls an access can still end with OKAY, and a write that ends so may be cleared by the reset. An access that ends after the reset is seen ends with ``pslverr``.
- The bus side also learns through a synchronizer that the core has left reset. An access that starts before it has seen this ends with ``pslverr`` and has no effect, which can happen up to three ``apb_pclk`` cycles after the core's reset ends.

Reset lengths and effects are in the plan, section Resets.

Registers
---------

All registers are 32 bits. Fields not listed read 0. Reset values apply at a core reset; an APB reset leaves every register unchanged.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 434B4401
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] freeze: histogram counting stops; [1] patrol_enable
   * - 0x008
     - COMMAND
     - WO
     - 0
     - write 1 to start: [0] probe pass, [1] histogram clear, [2] error log clear; reads 0
   * - 0x00C
     - ERROR
     - W1C
     - 0
     - sticky: [0] read_drop, [1] tag_overflow, [2] no_record, [3] lane_overflow (an overflow of a lane that is already wedged sets nothing)
   * - 0x010
     - LANE_OFFSET
     - RW
     - 0
     - beat offset of lane d in [2d+1:2d]
   * - 0x014
     - ERASE_OVERRIDE
     - RW
     - 0
     - [9:0] mask, [16] enable. A write with enable set and more than two mask bits ends with pslverr and changes nothing
   * - 0x018
     - ERASE_MASK
     - RO
     - 0
     - [9:0] erasure mask in use, which changes at the first group of the next burst popped from the lanes; [16] override enabled
   * - 0x01C
     - DEVICE_STATE
     - RO
     - 0
     - state of device d in [2d+1:2d]: 0 good, 1 stuck, 2 wedged
   * - 0x020
     - LANE_REJOIN
     - RW
     - 0
     - [9:0] write 1 to ask that a wedged lane rejoin, write 0 to withdraw; reads the requests still pending. A request for a lane that is not wedged is ignored and reads 0, and a request withdrawn after it has reached the lane may still complete
   * - 0x024
     - STUCK_LOW
     - RO
     - 0
     - stuck-bit masks of lanes 0 to 3, lane d in [8d+7:8d]
   * - 0x028
     - STUCK_MID
     - RO
     - 0
     - lanes 4 to 7, lane d in [8(d-4)+7:8(d-4)]
   * - 0x02C
     - STUCK_HIGH
     - RO
     - 0
     - lanes 8 and 9, lane d in [8(d-8)+7:8(d-8)]
   * - 0x030
     - PROBE_FIRST
     - RW
     - 1
     - [15:0] first probe row, [18:16] probe bank
   * - 0x034
     - PROBE_LAST
     - RW
     - 0
     - [15:0] last probe row
   * - 0x038
     - PROBE_COLUMNS
     - RW
     - 0
     - [6:0] bursts per probe row, from column 0; 0 means 128
   * - 0x03C
     - PATROL_INTERVAL
     - RW
     - 4096
     - [23:0] patrol wait, N; 0 acts as 1. The next patrol scrub read is offered N+2 edges after the edge that ends the previous patrol scrub (see Scrub and probe commands). The count runs while patrol is disabled
   * - 0x040
     - SCRUB_STATUS
     - RO
     - 0
     - [0] probe pass running, [1] probe pass done (cleared when a pass starts), [2] rebuild running, from the cycle after the sequencer takes a row off the rebuild queue, [3] scrub in flight, from the offer of a scrub read, [4] histogram clear running
   * - 0x044
     - LOG_COUNT
     - RO
     - 0
     - [9:0] entries in the error log, 0 to 512
   * - 0x048
     - LOG_LOST
     - RO
     - 0
     - entries lost while the log was full (saturates)
   * - 0x04C
     - LOG_INDEX
     - RW
     - 0
     - [8:0] entry that LOG_DATA_LOW and LOG_DATA_HIGH read
   * - 0x050
     - LOG_DATA_LOW
     - RO
     - -
     - bits 31:0 of entry LOG_INDEX; pslverr if LOG_INDEX >= LOG_COUNT
   * - 0x054
     - LOG_DATA_HIGH
     - RO
     - -
     - bits 63:32 of entry LOG_INDEX; pslverr if LOG_INDEX >= LOG_COUNT
   * - 0x058
     - REBUILD_COUNT
     - RO
     - 0
     - [9:0] rows waiting in the rebuild queue, 0 to 512
   * - 0x05C
     - REBUILD_LOST
     - RO
     - 0
     - rows lost while the queue was full (saturates)
   * - 0x060
     - HIST_INDEX
     - RW
     - 0
     - [7:0] counter word, [9:8] bank
   * - 0x064
     - HIST_DATA
     - RW
     - -
     - read: the counter HIST_INDEX names; write: sets it
   * - 0x070
     - HIST_LOST0
     - RO
     - 0
     - events of bank 0 displaced by APB accesses (saturates); bank p at 0x070 + 4p

Configuration registers keep their values over an APB reset and are cleared by a core reset.
``LANE_OFFSET``, ``PROBE_*`` and ``PATROL_INTERVAL`` are set while no reads are in flight, and a change while reads are in flight has an undefined effect on those reads.

Histogram
~~~~~~~~~

Bank p counts the events of beat positions p and p+4 of every burst.
A counter word is addressed by ``{kind[2:0], half, device[3:0]}``. Counters are 32 bits and stop at 0xFFFFFFFF.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - device field
   * - 0
     - corrected error
     - the corrected device
   * - 1
     - erasure filled
     - the lowest device in the mask in use or missing that received a nonzero value
   * - 2
     - uncorrectable
     - 15
   * - 3
     - probe mismatch
     - the lowest device whose byte differed from the probe pattern
   * - 4
     - missing lane
     - the lowest device that was missing

Each beat gives at most one event. For a front-end read and for a scrub read it is the first that applies of kinds 2, 0, 1 and 4.
A probe read gives only kind 3.
After a core reset, and after ``COMMAND`` bit 1, every bank clears its 256 words, which takes 256 core cycles. Events in that time are not counted, and ``HIST_DATA`` accesses wait until the clear ends.

Error log
~~~~~~~~~

A front-end read or scrub read group that has a corrected error (kind 0) or an uncorrectable beat writes one 64-bit entry, describing its lowest such beat.
Probe reads write no entry.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:38
     - address
     - burst address of the read
   * - 37:22
     - syndrome
     - ``{S1, S0}`` of the beat
   * - 21:18
     - device
     - corrected device, 15 when uncorrectable
   * - 17:16
     - beat
     - beat position in the group (0 to 3)
   * - 15:14
     - kind
     - 0 corrected, 1 uncorrectable
   * - 13:0
     - time
     - core cycles since reset divided by 256, modulo 2^14

The log holds 512 entries in arrival order. When it is full, further entries are lost and counted in ``LOG_LOST``.
``COMMAND`` bit 2 empties it and clears ``LOG_LOST``.

Rebuild queue
~~~~~~~~~~~~~

A front-end read group or a patrol scrub read group with a corrected error (kind 0) pushes its row, ``{bank, row}``, onto the rebuild queue.
Rebuild scrub reads, probe reads, fills of erased devices and uncorrectable beats push nothing, but a group with a corrected error pushes its row even if another of its beats is uncorrectable.
A row equal to the last row pushed is not pushed again, until a copy of that row has been taken off the queue for its rebuild. Any copy ends this filter, even while a later copy still waits, and a push in the cycle of that take is still a repeat.
A push that finds 512 rows waiting is lost and counted in ``REBUILD_LOST``. A lost push does not become the last row pushed, so the second group of the same burst is counted as lost too.
The row handed to the sequencer counts as waiting until the sequencer takes it, in the cycle before it offers the row's first scrub read.
A core reset empties the queue, with the row fetched for the sequencer and a fetch under way, so that no rebuild starts after the reset until a row is pushed, and ``REBUILD_COUNT`` reads 0.

Scrub and probe commands
~~~~~~~~~~~~~~~~~~~~~~~~

The block offers at most one scrub command at a time and has at most one scrub read outstanding.
Patrol and rebuild scrub reads are always followed by a rewrite of the same burst, or by a cancelled rewrite when the data could not be read back whole (a lane was missing and the group was uncorrectable).
The rewrite carries each beat corrected, or exactly as read where the beat was uncorrectable. A cancelled rewrite puts no groups into the write stream and makes no bubble.
Patrol starts at address 0 after a core reset and skips every burst of a probe row.
A probe pass writes every burst of the probe region with the probe pattern, then reads each back, in row and then column order.
A region whose last row is below its first is empty, which it is after reset: patrol and rebuild then skip nothing, and a probe pass ends without changing any device state, once the sequencer has finished the scrub that it is working on.

When the scheduler takes a rewrite or a probe write, the write path lets a front-end burst whose first group has been taken finish, then holds ``fe_wr_ready`` low for two cycles and puts the two inserted groups into the write stream where that bubble reaches the PHY.
The inserted burst therefore follows every front-end burst that started at or before the edge on which the command was taken, and comes before every later one.

A patrol scrub ends at the edge that puts its second inserted group on ``phy_wr_en``, or, for a cancelled rewrite, at the edge that takes it. The patrol count restarts there. It runs whether or not patrol is enabled, so the first patrol scrub after an enable comes once the wait since the last patrol scrub, or since reset, has passed.

The probe pattern of burst address A on device d is a PRBS31 sequence (x^31 + x^28 + 1).
Its 31-bit state starts as ``{1'b1, A[25:0], d[3:0]}`` (state bit 30 first). Each step outputs state bit 30 and shifts in the exclusive-or of bits 30 and 27 at bit 0.
The first 64 outputs are skipped, and the next 64 give the burst, bit 8b+i being bit i of beat b.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - event and APB access to one histogram bank
     - The APB access uses a cycle with no event in that bank. After 16 cycles of waiting it displaces one event, which is counted in HIST_LOSTp
   * - event and APB write to the same counter
     - In the order they reach the bank; an event that follows the write counts on top of the written value
   * - two events to one counter in consecutive cycles
     - Both count (forwarded)
   * - log write and APB read of the log
     - Only entries counted in LOG_COUNT can be read, and a counted entry never changes until the log is cleared
   * - rebuild push and pop in one cycle
     - Both happen; a push to a full queue is lost even if a pop happens in that cycle
   * - rewrite and front-end write
     - The inserted burst follows every front-end burst started by the edge that took the command (see above)
   * - erasure mask change and groups in flight
     - A new mask applies from the first group of the next burst popped from the lanes; both groups of a burst use one mask
   * - APB access during a core reset
     - Ends at once with pslverr; an access waiting when a core reset begins ends with pslverr
   * - APB reset in the middle of an access
     - The access may or may not take effect in the core; the core never performs it twice, and never performs an access that the bus did not start
   * - ``fe_rd_ready`` low
     - See Front end read return

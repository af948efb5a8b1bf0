Integration notes
=================

``ckd_top`` is the chipkill data path of the DDR2 controller, hardened as one flat sky130hd block with seven SRAMs inside.
These notes give the owner of the level above what is needed to place, power, clock and scan the block.
What the ports and registers do is in the interface note (Aquamarine-CKD interface), and how the block works is in the plan (Aquamarine-CKD plan).

This is release 2.2 of the block. Its layout passes sign-off's command (SIGNOFF PASS, with ``--release``). The miss that stands is the project's own, the core tree's insertion delay, listed at the end, so the design is not signed off. Figures marked ``lane-change-build`` come from that run's record (Run lane-change-build): the layout of the RTL of commit 179f351 (the lane's write point) built with the flow of commit b1a9c50, after the ECO stage's three rounds on the routed database. Release 2.1's figures (run ``empty-build``, commit dd8bcae), release 2.0's (run ``clean-signoff``, commit ff8f4da) and release 1.2's (run ``clock-balance``, commit cf68248) are in the history of this file.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,718 x 1,812 um, origin at the south-west corner
   * - core
     - 20.24 um inside the die on every side
   * - signal routing inside the block
     - met1 to met4, all blocked to the level above over the whole die
   * - supply
     - met4 straps inside, met5 straps as the supply pins
   * - met5 between the straps
     - free for the level above

Pins
----

Every signal pin sits on the die edge. The east edge has no pins.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pitch
     - pins
     - span
   * - south
     - met2
     - 2.76 um
     - 662, the PHY read and write ports and ``core_clk``
     - x = 66 to 2,655 um, in ten lane groups
   * - north
     - met2 and met4, alternating
     - 1.38 um
     - 540, the front end
     - x = 986 to 1,730 um, the centre third
   * - west
     - met3
     - 5.44 um
     - 188, the scheduler, APB, ``core_rst_n`` and scan
     - y = 1,729.6 down to 712.3 um

Pins are 0.28 x 1.6 um on met2, 0.3 x 1.6 um on met4 and 1.6 x 0.3 um on met3, with the long side into the die.

South edge
~~~~~~~~~~

Device d (0 to 9, west to east, in the PHY's lane order) owns one tenth of the core width, 267.75 um, with its strobe pin at the centre of that tenth.
Each lane group holds 66 pins in this order from west to east:

- the write data of beats 0 and 1 for device d (``phy_wr_data[80b+8d+7:80b+8d]``, b = 0 then 1, low bit first)
- ``phy_rd{d}_data[15:0]``, low bit first
- ``phy_rd{d}_clk``
- ``phy_rd{d}_valid``, then ``phy_rd{d}_data[31:16]``
- the write data of beats 2 and 3 for device d

====== =========================== ==================
device ``phy_rd{d}_clk`` at x (um) lane group (um)
====== =========================== ==================
0      154.3                       66.0 to 245.4
1      422.1                       333.7 to 513.1
2      689.8                       601.5 to 780.9
3      957.5                       869.2 to 1,048.6
4      1,225.2                     1,136.9 to 1,316.3
5      1,492.9                     1,404.6 to 1,584.0
6      1,760.7                     1,672.3 to 1,851.7
7      2,028.4                     1,940.1 to 2,119.4
8      2,296.1                     2,207.8 to 2,387.2
9      2,563.8                     2,475.5 to 2,654.9
====== =========================== ==================

``core_clk`` is at x = 1,359.1 um and ``phy_wr_en`` at 1,370.1 um, in the gap between lanes 4 and 5.

North edge
~~~~~~~~~~

From west to east: ``fe_rd_data[63:0]``, ``fe_wr_data[63:0]``, ``fe_rd_data[127:64]``, ``fe_wr_data[127:64]``, then the handshakes (``fe_rd_valid``, ``fe_rd_ready``, ``fe_rd_tag[15:0]``, ``fe_rd_status[7:0]``, ``fe_wr_valid``, ``fe_wr_ready``), then beats 2 and 3 in the same way.
Every bus runs low bit first. The first pin (``fe_rd_data[0]``) is on met2 and the layers alternate from there.

West edge
~~~~~~~~~

From y = 1,729.6 um downward: ``sch_issue_valid``, ``sch_issue_tag[15:0]``, ``sch_issue_addr[25:0]``, ``sch_scrub_valid``, ``sch_scrub_ready``, ``sch_scrub_cmd[39:0]``, ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``core_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``.
Buses run low bit first (bit 0 at the top). The scheduler's issue port is at the top of the edge, the scrub port from y = 1,495.7 um, the APB from 1,267.2 um, and the reset and scan pins from 815.7 um.

Power
-----

The supply pins are the met5 straps of the block's grid, VDD and VSS.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - straps
     - 65 VDD and 65 VSS, horizontal, 1.6 um wide, from x = 20.24 to 2,697.44 um
   * - pitch
     - 27.2 um for each net, VSS and VDD 13.6 um apart, so 12.0 um of met5 is free between neighbours
   * - first and last strap
     - VSS at y = 34.56 um, VDD at y = 1,788.96 um (lower edges)
   * - inside the block
     - met4 straps at a 27.14 um pitch and met1 rails, with vias from the met5 straps onto the met4 ring of each SRAM

Met5 is the kit's top metal and met4 is blocked, so the level above joins the straps on met5.

The specification allows 3% static IR drop per rail, shared between the levels since their drops add.
The block's share is its own drop from ideal supplies at the strap pins, and the level above has the rest.

.. list-table::
   :header-rows: 1

   * - figure, on the testbench workload at tt_025C_1v80
     - ``lane-change-build``
   * - static IR drop, VDD
     - 0.048% (0.86 mV)
   * - static IR drop, VSS
     - 0.050% (0.91 mV)
   * - drop left to the level above, to the strap pins
     - 2.95% per rail
   * - power
     - 160.7 mW
   * - of which SRAMs
     - 66.0 mW (6 mW each plus their Liberty power)
   * - of which clock
     - 27.4 mW

These figures are estimates, since the SRAM power is assumed (see Typical-only SRAM view).

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - mode
     - reaches
   * - ``core_clk``
     - 75 MHz
     - func
     - the core, the read side of every lane buffer, the seven SRAMs
   * - ``phy_rd{d}_clk``
     - 75 MHz, any phase
     - func
     - capture and buffer writes of lane d
   * - ``apb_pclk``
     - 25 MHz
     - func
     - the APB bus side
   * - ``scan_clk``
     - 25 MHz
     - shift
     - every register, through the twelve port clock muxes

The functional clocks are asynchronous to each other, so the level above needs no balancing between them.
The PHY read slices are timed against their strobe edge at the pin, so the strobe trees need no balancing at the top either.
The ports on ``core_clk`` (scheduler, front end and PHY write) and on ``apb_pclk`` meet neighbours that share their edge.
The specification limits the core tree to 3.0 ns of insertion and 0.6 ns of skew at ss.
The insertion counts from the ``core_clk`` pin driven by a ``clkbuf_16``, without derates (plan, section Clock ports and insertion). On the ``lane-change-build`` layout it is 3.479 ns, and 4.032 ns in the sign-off view (a ``buf_2`` at the pin and 5% derates), which is how the arrivals below are given. The tree meets the skew (0.522 ns) and misses the insertion.

Each clock pin must be driven as the block's figures assume:

.. list-table::
   :header-rows: 1

   * - port
     - drive at the pin
     - why
   * - ``core_clk``
     - the top's clock tree ending in a ``sky130_fd_sc_hd__clkbuf_16`` beside the pin, or any drive with a slew of at most 0.12 ns at ss_100C_1v60
     - the insertion is given for this drive; a ``buf_2`` made every core sink 0.36 ns later on release 1.2's layout
   * - ``phy_rd{d}_clk``
     - a ``clkbuf_8`` or stronger, at most 0.10 ns of slew at ss
     - the strobe trees move up to 0.15 ns earlier than in sign-off, against over 6 ns of setup slack at the slice inputs
   * - ``apb_pclk``
     - a ``clkbuf_8`` or stronger
     - the APB budgets count from the mean arrival, which follows the drive
   * - ``scan_clk``
     - a ``clkbuf_8`` or stronger
     - every tree hangs on this pin in shift mode, so the drive moves them together

Sign-off itself drives every input with a ``buf_2``, the specification's port driver, which gives the latest trees and is the harder case for hold at the strobe-timed inputs.

Every port budget counts from the mean arrival of its clock at the block's registers (the SDC picks the register nearest that mean as the reference pin at each corner).
The Liberty model of each corner folds the tree into its setup, hold and clock-to-output arcs, so the level above times the block against its clock pins.
To balance a neighbour's tree to the block's registers, use the arrivals below.

Arrival at the registers after the clock pin, as routed and extracted:

============================ ============ =================================== ================================
clock                        corner       arrival, ``lane-change-build`` (ns) skew, ``lane-change-build`` (ns)
============================ ============ =================================== ================================
``core_clk``                 ss_100C_1v60 3.175 to 4.032                      0.522
``core_clk``                 tt_025C_1v80 1.734 to 2.212                      0.295
``core_clk``                 ff_n40C_1v95 1.126 to 1.428                      0.184
``phy_rd{d}_clk``, ten trees ss_100C_1v60 2.164 to 2.833                      0.379 in the worst lane
``phy_rd{d}_clk``, ten trees tt_025C_1v80 1.186 to 1.521                      0.182 in the worst lane
``phy_rd{d}_clk``, ten trees ff_n40C_1v95 0.789 to 0.992                      0.105 in the worst lane
``apb_pclk``                 ss_100C_1v60 1.35 to 1.511                       0.016
``apb_pclk``                 tt_025C_1v80 0.737 to 0.826                      0.011
``apb_pclk``                 ff_n40C_1v95 0.489 to 0.548                      0.007
``scan_clk``, shift          ss_100C_1v60 7.327 to 9.99                       1.889
``scan_clk``, shift          tt_025C_1v80 4.062 to 5.268                      0.778
``scan_clk``, shift          ff_n40C_1v95 2.706 to 3.304                      0.312
============================ ============ =================================== ================================

These come from the project's clock report on the ``lane-change-build`` layout with sign-off's parasitics of each corner; each range runs from the earliest early arrival to the latest late arrival, and the skew is the spread of the late arrivals. The clock record (runs, Clock record) gives each of the ten strobe trees on its own.

In shift mode ``scan_clk`` passes delay buffers ahead of each port mux, which bring the mean arrivals of the twelve trees within 0.35 ns of each other.

Port budgets
------------

The budgets are the specification's and stand in ``constraints/ckd_func.sdc`` and ``constraints/ckd_shift.sdc``.
Each is the delay outside the block, and the block keeps the rest of the period less 0.4 ns of setup uncertainty.
The SDC assumes that a ``sky130_fd_sc_hd__buf_2`` drives every input and that every output sees 20 fF.
The slacks are the worst over each interface in the ``lane-change-build`` sign-off timing (the ``--release`` run), at ss for setup and at the worst corner for hold, with the port that gives each (``scripts/port_slack_table.py`` on that run's timing tables).

.. list-table::
   :header-rows: 1

   * - interface
     - clock, counted from
     - budget outside (ns)
     - setup slack, ss (ns)
     - hold slack (ns)
   * - PHY read slices, in
     - own strobe, edge at the pin
     - valid 1.0 to 6.0 after the edge
     - 1.569 (``phy_rd4_data[12]``)
     - 0.558 at ss (``phy_rd3_data[15]``)
   * - PHY write, out
     - ``core_clk``, mean arrival
     - 5.3
     - 4.288 (``phy_wr_data[16]``)
     - 0.239 at ff (``phy_wr_data[67]``)
   * - front end, in
     - ``core_clk``, mean arrival
     - 6.6
     - 0.202 (``fe_rd_ready``)
     - 0.265 at ff (``fe_wr_data[161]``)
   * - front end, out
     - ``core_clk``, mean arrival
     - 6.6
     - 3.195 (``fe_wr_ready``)
     - 0.187 at ff (``fe_rd_data[114]``)
   * - scheduler, in
     - ``core_clk``, mean arrival
     - 7.3
     - 0.311 (``sch_scrub_ready``)
     - 0.284 at ff (``sch_issue_addr[12]``)
   * - scheduler, out
     - ``core_clk``, mean arrival
     - 7.3
     - 2.432 (``sch_scrub_cmd[3]``)
     - 0.547 at ff (``sch_scrub_valid``)
   * - APB, in
     - ``apb_pclk``, mean arrival
     - 18.0
     - 18.445 (``apb_psel``)
     - 0.407 at ff (``apb_psel``)
   * - APB, out
     - ``apb_pclk``, mean arrival
     - 18.0
     - 18.947 (``apb_prdata[10]``)
     - 0.342 at ff (``apb_pready``)
   * - every port in shift mode, in
     - ``scan_clk``, mean arrival
     - 16.0
     - 14.838 (``phy_rd4_data[12]``)
     - 0.077 at ff (``fe_wr_data[161]``)
   * - every port in shift mode, out
     - ``scan_clk``, mean arrival
     - 16.0
     - 19.560 (``scan_out[4]``)
     - 0.088 at ss (``apb_prdata[11]``)

The PHY read figure comes from one slice, ``phy_rd4_data[12]``, whose route inside the block runs about 3.9 mm round the south-west with ten buffers (Run lane-change-build, section Release run); the next worst slice keeps 3.594 ns. The window at the pin is the same for every slice.

The minimum outside delay is 0 ns for every port timed on ``core_clk``, ``apb_pclk`` or ``scan_clk``.
The registers on port paths lie within 0.20 ns of the mean arrival at ss (``core_clk``, 0.172 ns from a mean of 3.501 ns, ``lane-change-build``), inside sign-off's 0.5 ns.

In functional mode the resets and the scan ports are asynchronous. The resets are bounded to 6.0 ns from the pin to every synchronizer and the scan ports to one core period, with no hold check.

Resets
------

Both resets are active low. They may be asserted and released asynchronously, since each clock domain releases them through its own synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (213 ns)
     - the core, every lane, the configuration, the tag queue, the buffers and the log and queue pointers, and starts the histogram clear
   * - ``apb_presetn``
     - 3 ``apb_pclk`` cycles (120 ns)
     - the APB bus side and its half of the handshake only

- ``core_rst_n`` must reset the scheduler and the PHY write FIFO too, so that no read or write is outstanding across it.
- The first transfer on any port can happen at the fourth ``core_clk`` rising edge after ``core_rst_n`` rises. The scheduler must report no issued read before that edge.
- An APB access during a core reset ends at once with ``apb_pslverr``.
- The configuration survives an APB reset.
- In shift mode ``scan_mode`` holds every internal reset inactive.

The derivation of the lengths and what each reset alone does are in the plan, section Resets, and the port behaviour in the interface note, section Transfers at reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``scan_clk``
     - 25 MHz shift clock
   * - ``scan_mode``
     - 1 selects ``scan_clk`` for every register and holds the internal resets inactive
   * - ``scan_en``
     - 1 shifts, through a buffer tree of its own to every scan cell and clock gate
   * - ``scan_in[7:0]``
     - chain inputs, each through a buffer beside its pin
   * - ``scan_out[7:0]``
     - chain outputs, each through a buffer beside its pin

``scan_mode`` and ``scan_en`` must be 0 in functional operation.
Shift is the only test mode that the constraints time, with ``scan_mode`` and ``scan_en`` at 1. Capture cycles (``scan_en`` low) are not timed.

Every one of the 13,630 registers is a scan flop. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the chains follow the clock trees in the order APB, core, then lanes 9 down to 0.
Where a chain passes from one tree to the next, a lockup latch (``dlxtn``, named ``scan_lockup_<n>``) on the launching flop's clock net holds the bit for the low phase of that clock, so that skew between the trees cannot cause a hold miss.
The scan stage ends no tree's segment of a chain on the first stage of a synchronizer, and the crossings check passes on the ``lane-change-build`` layout.

===== ===== ===================== ==============
chain flops trees, in shift order lockup latches
===== ===== ===================== ==============
0     1,704 APB, core             1
1     1,704 core                  0
2     1,704 core                  0
3     1,704 core                  0
4     1,704 core, lane 9, lane 8  2
5     1,704 lanes 8, 7, 6, 5      3
6     1,703 lanes 5, 4, 3, 2      3
7     1,703 lanes 2, 1, 0         2
===== ===== ===================== ==============

The scan shift simulation passes on the ``lane-change-build`` layout with these lengths.

Rules the neighbours keep
-------------------------

Scheduler
~~~~~~~~~

The interface note gives the full rules in its sections Scheduler and Scrub and probe commands, and the plan gives the sequencer in sections Write path and ordering and Scrub sequencer. In short:

- The scheduler reports every read it issues on ``sch_issue_*``, the block's own reads (tag ``{4'hF, id}``) included, at most one per cycle.
- It keeps at most 16 reads issued and not yet returned.
- It issues writes, rewrites and probe writes to the memory in the order of their data in the PHY write stream. An inserted burst follows every front-end burst that started at or before the edge that took its command.
- Between taking a scrub read of a burst and taking its rewrite, it issues no front-end write to that burst, and it takes a scrub read of a burst only after every front-end write to it that it has taken has been issued.
- A rewrite with ``id[9]`` set is cancelled and writes nothing.

The block offers one scrub command at a time and has at most one scrub read outstanding, but a probe pass offers its probe reads back to back, one per cycle, as fast as the scheduler takes them.
The scrub sequencer counts the probe read groups still to come back in a 10-bit counter (``probe_outstanding``). It adds two for each probe read one cycle after the scheduler takes it on ``sch_scrub_ready``, and subtracts one as each group leaves the decoder.
The counter holds at most 1,023, so the scheduler must not hold more than 511 probe reads that it has taken and whose two groups have not both come back.
With 512 taken and none of their groups back the count wraps to 0, so the probe pass can end, and its devices be judged, while probe reads are still out.
The limit counts from the take, not from the issue, so probe reads waiting in the scheduler's queue count, and the 16-read limit above does not bound them.
A group comes back when it leaves the decoder, within the read latency that the plan gives in section Latency.

Front end and PHY
~~~~~~~~~~~~~~~~~

- The front end keeps tags 0xF000 to 0xFFFF free for the block's own reads.
- It holds ``fe_rd_ready`` low only as the return buffer allows (interface note, section Front end read return), and hands the scheduler a write command in the cycle of the burst's first data transfer.
- The PHY delivers the first slice of a read 4 to 10 core cycles after its issue report, with the devices skewed by at most one core cycle, and takes every group on ``phy_wr_en`` with no back pressure.

Typical-only SRAM view
----------------------

The SRAMs (``sky130_sram_1kbyte_1rw1r_32x256_8`` and ``sky130_sram_2kbyte_1rw1r_32x512_8``) have a typical view only, so these figures are estimates:

- Timing at ss and ff uses the TT SRAM Liberty with a 10% derate each way on the SRAM cells. Every slack above rests on it.
- The Liberty models of every corner take the SRAMs from the same typical view, and they are written without derates.
- Power and IR drop use 6 mW for each SRAM on top of its Liberty power.
- DRC and LVS take the SRAMs as black boxes.

Hand-off views
--------------

``make handoff`` writes the views under ``build/flow/handoff/``, each corner's in an OpenROAD session of its own:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - abstract
     - ``ckd_top.lef``
   * - timing models
     - ``ckd_top_slow.lib`` (ss_100C_1v60), ``ckd_top_typical.lib`` (tt_025C_1v80), ``ckd_top_fast.lib`` (ff_n40C_1v95)
   * - parasitics
     - ``ckd_top_slow.spef``, ``ckd_top_typical.spef``, ``ckd_top_fast.spef``, with the kit's OpenRCX max, nom and min rules
   * - netlists
     - ``ckd_top.v``, and ``ckd_top_pg.v`` with supplies
   * - layout
     - ``ckd_top.gds``
   * - constraints
     - ``ckd_func.sdc`` and ``ckd_shift.sdc``, with the port budgets resolved to this layout's reference pins

The sources of the constraints are ``constraints/ckd_func.sdc`` and ``constraints/ckd_shift.sdc``.
The abstract has every signal pin on its layer at the die edge, obstructions over the whole die on li1 and met1 to met4, and the met5 straps as the VDD and VSS pins, with nothing else on met5.
The timing models leave out the SDC's input driving cells, derates and uncertainty, which the level above applies itself.

Open misses
-----------

This stands against the ``lane-change-build`` layout, whose whole sign-off run passed (SIGNOFF PASS, with ``--release``): setup, hold, slew, capacitance, fanout and clock-pin slew pass in both modes at every corner.

.. list-table::
   :header-rows: 1

   * - miss
     - figure
     - what it means at the boundary
   * - core tree insertion
     - 3.479 ns against 3.0 ns at ss from the pin driven by a ``clkbuf_16`` without derates (4.032 ns in the sign-off view)
     - the scheduler and the PHY write path must be balanced to the arrivals in Clocks (mean 3.50 ns at ss in the sign-off view), not to 3.0 ns

Not done in the ``lane-change-build`` run: density fill (the deck does not check density), and any check inside the SRAMs.
The hand-off views of the ``lane-change-build`` layout are written by ``make handoff`` with the kit's per-corner extraction rules, one corner a session.

Integration notes
=================

These notes are for the owner of the level above ``ckd_top``. What the ports and registers do is in the interface note.

Block
-----

- ``ckd_top`` is one flat hard block of about 2,718 x 1,812 um in sky130hd, with seven SRAMs inside.
- Signals use met1 to met4 inside the block. Met5 above the block belongs to the top level, except for the block's own met5 supply straps, which are its VDD and VSS pins.
- The static IR drop limit of 3% per rail is shared between the levels, since their drops add. The block's own share is measured with 6 mW per SRAM, fed over its met5 straps.

Pins
----

- South edge: the PHY. Device d has its tenth of the edge, west to east, with ``phy_rd{d}_clk`` at the centre of that tenth, its slice pins beside it and its 32 write-data bits next to them. ``core_clk`` enters at the south centre.
- North edge: the front end, in the centre third.
- West edge: the scheduler, APB, resets and scan.

Clocks and resets
-----------------

- ``core_clk`` and the ten ``phy_rd{d}_clk`` are 75 MHz, ``apb_pclk`` and ``scan_clk`` 25 MHz. The functional clocks are asynchronous to each other, and ``scan_clk`` is used only with ``scan_mode`` high.
- The core clock tree inside the block is meant to reach its registers within 3.0 ns at the slow corner, so that the scheduler and the PHY write path can match it. The current layout misses this: on the routed, extracted layout the tree reaches its registers between 2.95 and 4.22 ns at the slow corner and between 1.08 and 1.55 ns at the fast one (run ``first-route``). The port budgets count from the mean arrival, so a neighbour that matches the block must take its latency from the block's Liberty view.
- In shift mode ``scan_clk`` reaches the registers 8.2 to 10.2 ns after the port at the slow corner (2.9 to 3.5 ns at the fast one), through delay buffers that even out the twelve trees. The scan port budgets count from the mean arrival too.
- ``core_rst_n`` must be low for at least 16 core cycles and ``apb_presetn`` for at least three APB cycles. ``core_rst_n`` must reset the scheduler and the PHY write FIFO too.

Rules the neighbours keep
-------------------------

- The scheduler keeps at most 16 reads outstanding, reports every read it issues, and keeps the write-order and scrub rules of the interface note.
- The front end keeps tags 0xF000 to 0xFFFF free, and holds ``fe_rd_ready`` low only as long as the return buffer allows.
- The PHY delivers the first slice of a read 4 to 10 core cycles after the issue report, with devices skewed by at most one core cycle.

Constraints and views
---------------------

- ``constraints/ckd_func.sdc`` and ``constraints/ckd_shift.sdc`` are the block's constraints for the two modes. Port budgets count from the mean clock arrival at the block's registers, except the read slices, which count from the strobe edge at the pin.
- ``make handoff`` writes the hand-off views under ``build/flow/handoff/``: the abstract LEF, a Liberty timing model for each corner (ss_100C_1v60 and ff_n40C_1v95, each written in a session of its own so that neither takes the other's delays), the extracted SPEF of each corner, the routed netlist and the SDC of each mode. The GDS is ``build/flow/final.gds``.

Scan chains, second designed tree and repair
============================================

The stages after placement, run with ``make scan cts repair`` at eight threads on the placement of RTL commit 376ae74.
Figures are at ss_100C_1v60 on placement parasitics unless a line says otherwise, so they are estimates.

Scan
----

``flow/scan.tcl`` stitches every scan flop by clock tree and location into eight chains: the APB tree, the core tree and then the strobe trees from lane 9 down to lane 0.
A chain that passes from one tree to the next gets a dlxtn lockup latch on the launching flop's clock net.
The scan enable gets its own tree of 520 leaf buffers, since repair built one of about 300 large buffers that upset the placement of lane 2 and caused 220 global-route overflows.

::

    scan: 13550 flops in 8 chains of 1693 to 1694 (0.06% apart), 11 lockup latches
    worst slack max 1.30
    worst slack min 0.17

Core tree
---------

The second version of ``flow/cts.tcl`` takes the steps that the ``designed-tree`` record named.
The core clock mux becomes mux2_8 and drives the ten branch buffers itself, without the root buffer.
Each register branch drives its trunk wire straight to the tree builder's root, without a tap buffer before it.
The tree builder moves the driver of each net that it is given to the centre of the sinks, so the branches are put back in the bank after it.
Every clock gate becomes sdlclkp_4.

.. list-table::
   :header-rows: 1

   * - figure
     - ``designed-tree``
     - this run
   * - core clock mux output (ns)
     - 0.680, then 1.035 after the root buffer
     - 0.849
   * - branch outputs, register trees (ns)
     - 1.30, then 1.8 to 2.4 after the taps
     - 1.17
   * - core insertion (ns)
     - 3.852
     - 3.675
   * - core skew (ns)
     - 0.601
     - 0.595
   * - SRAM clock pins (ns)
     - 3.375 to 3.699
     - 3.208 to 3.457

The tree still misses the 3.0 ns limit by 0.68 ns.
The latest sink is behind the read return's stage 1 gate: 0.85 ns to the mux output, 0.83 ns in the branch wire to the southwest gates (slew 0.74 ns), 0.63 ns in the gate and three levels of the tree builder below it.
Below every gate and branch root the tree builder puts two or three levels, and at this corner each costs 0.4 to 0.9 ns over the wire lengths of these groups.
A run with clusters of 80 sinks within 200 um, in place of 40 within 100 um, gave the same depth and a 0.06 ns later centre, so it was not kept.

Scan clock
----------

In shift mode every tree hangs on ``scan_clk`` behind its port mux.
With the buffered ``scan_clk`` net and the trees' own latencies, the mean shift arrivals of the twelve trees spread over 7.2 ns, which every shift path between trees would see as skew.
Delay buffers on each mux's ``scan_clk`` input now even the arrivals out, in a coarse pass of clkdlybuf4s50_2 and a fine pass of clkbuf_2 (49 cells).

::

    scan clock balance: sky130_fd_sc_hd__clkdlybuf4s50_2, 0.967 ns a stage
    scan clock balance: sky130_fd_sc_hd__clkbuf_2, 0.170 ns a stage
      core_clk     shift arrival 7.736 -> 9.215 ns
      apb_pclk     shift arrival 1.748 -> 9.249 ns
      phy_rd0_clk  shift arrival 3.926 -> 9.103 ns
      phy_rd9_clk  shift arrival 8.991 -> 9.397 ns

The mean arrivals of the twelve trees now lie within 0.35 ns.

Repair
------

``flow/repair.tcl`` runs twice with both corners loaded: in the functional mode for slew, setup and hold, then in shift mode for hold only.

.. list-table::
   :header-rows: 1

   * - session
     - setup slack before, after (ns)
     - hold slack before, after (ns)
     - cells added
   * - functional
     - +0.40, +0.78
     - -1.37, +0.10
     - 96 buffers for slew, 949 hold buffers
   * - shift
     - +16.50, +16.50
     - -0.50, +0.10
     - 618 hold buffers

Most functional hold buffers sit on the slice inputs, which arrive 1.0 ns after their strobe at the pin, while the strobe trees take about 2.4 ns.
A few pins were still up to 10 ps over the 0.75 ns slew limit after legalization, so electrical repair now works to 90% of the limits.

Not done in this run: routing, extraction and any check on the routed layout.

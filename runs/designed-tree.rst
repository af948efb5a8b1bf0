Designed core tree
==================

The plan's core tree, built by ``flow/cts.tcl`` on the placed database of the ``placement`` run (``make cts``): the core clock mux held at the south centre, one clkbuf_16 root beside it, ten branch buffers driving trunk wires to taps for the west wing (north and south), the centre, the east wing and the two halves of the lane band, the 39 clock gates hung straight on four trunk wires, and ``clock_tree_synthesis -clk_nets`` on the tap nets and every gated net.
The SRAM clock pins are cut before the tree is built and joined afterwards to the leaf net of the nearest ungated flop.

::

    core_clk flops   7499 sinks, latency 3.222 to 3.815 ns, slowest u_read_return/stage1_erased[8]$_DFF_P_/CLK
    core_clk srams     14 sinks, latency 3.346 to 3.658 ns, slowest u_error_log/u_sram_low/u_macro/clk0
    core_clk insertion 3.815 ns (limit 3.0), skew 0.593 ns (limit 0.6)
    apb_pclk       91 sinks, latency 1.580 to 1.596 ns
    phy_rd0_clk   596 sinks, latency 2.435 to 2.668 ns
    worst slack max 0.34

.. list-table::
   :header-rows: 1

   * - figure at ss_100C_1v60, placement parasitics
     - stock trial tree
     - designed tree
   * - core insertion (ns)
     - 6.898
     - 3.815
   * - core skew (ns)
     - 2.612
     - 0.593
   * - SRAM clock pins (ns)
     - 5.304 to 6.898
     - 3.346 to 3.658
   * - strobe trees (ns)
     - 2.35 to 2.83
     - 2.28 to 2.80

Causes found along the way, each read from the per-stage delays of the tree:

- One clkbuf_16 driving six long trunk wires (0.67 pF) took 1.0 ns with 1.0 ns of slew. Each wire now has its own branch buffer.
- The kit's mux2_2 costs about 5.7 ns per pF, so it drives a single root buffer and nothing else.
- One branch over all 17 gates of the south took about 1 ns of slew. It is split in two, and the 2.5 mm wire to the west gates has a repeater (0.88 to 0.54 ns).
- The tree builder hangs some flops on branch nets a stage early (0.5 to 0.7 ns). Nine buffers move them down a level.
- The tree builder does not balance gated trees against each other, and the encoder and decoder trees were 0.7 to 1.1 ns early. Chains of buffers after those gates pad them to within 0.6 ns of the latest sink.

The tree still misses insertion by 0.8 ns. The stages cost 0.68 ns in the mux, 0.35 in the root, 0.27 to 0.75 in the branch wire, 0.3 in the tap, 0.38 in the tree builder's own root, 0.4 to 0.7 for each of one or two tree levels and 0.5 to 0.6 in the leaf, against the plan's 0.4 ns per leaf level.
The next steps are to drive the tap nets straight from the branches, removing the back-to-back tap and tree root (about 0.3 ns), a stronger cell in the clock mux wrapper, and keeping the read return's stage registers together, since its gated tree spans 1.2 mm and holds the latest sink.

Not done in this run: repair after the tree, hold repair, the fast corner, routing and extraction. The skew of 0.593 ns is the spread of late arrivals; OpenROAD's ``report_clock_latency`` pairs early and late arrivals and reads 0.91 ns. The strobe trees are stock, at 2.3 to 2.8 ns against the plan's 1.6 ns. The figures rest on placement parasitics and the typical-only SRAM model, so they are estimates.

Trial clock tree
================

A stock ``clock_tree_synthesis`` on the first placed database, with the core clock mux held at the south centre and a strong buffer beside it, shows how far a tree without the planned trunk is from the core limits.

::

    core_clk flops   7499 sinks, latency 4.286 to 6.100 ns
    core_clk srams     14 sinks, latency 5.304 to 6.898 ns, slowest u_error_log/u_sram_high/u_macro/clk0
    core_clk insertion 6.898 ns (limit 3.0), skew 2.612 ns (limit 0.6)
    phy_rd0_clk   596 sinks, latency 2.488 to 2.627 ns
    phy_rd9_clk   596 sinks, latency 2.645 to 2.833 ns

The stock tree misses insertion by 3.9 ns and skew by 2.0 ns, as the review finding R9 predicted for a tree grown from the centre of the sinks.
The nearest flops already see 4.3 ns, so the time is lost between the mux and the first level, and the far SRAMs of the west column add 1.6 ns more.
The planned tree (root at the mux, a wide met4 trunk up the centre column, branches to the wings and a matched branch for the lane band) is built by hand for the first full pass, and the macro groups move toward the centre if it still misses.
The strobe trees are 2.5 to 2.8 ns, above the 1.6 ns that the plan assumed for the read-slice hold budget, so hold repair on the slice inputs needs correspondingly more delay.

This run reports latencies from placement parasitics with a stock wire model, so the figures are estimates.

Congestion at placement
=======================

The capped global route after the ``placement`` run left 870 of overflow in 808 gcells, and an uncapped one still 37.

- 551 of the congested gcells had no vertical capacity. Logic placed in the channels between the stacked west SRAMs pulled its nets across the next SRAM, where no signal layer is free.
- 36 of the 37 left after 50 rounds were in the top-edge rows of the two error-log SRAMs. The router puts top-edge pins in the gcell row that holds the edge, and with the edge 0.8 um above a 6.9 um line that row has almost no vertical capacity. Moving the edges showed 13 overflows at 0.8 um and none at 0.0 um.

Fixes, in the flow of this commit:

- Fixed spacers hold the channels between stacked SRAMs during global placement and go before legalization. A soft blockage stopped the placer with GPL-0305, because it was counted inside every lane fence.
- SRAM top edges sit on a 6.9 um gcell line, and the channel setting is 60 um (66.5 um after snapping).

::

    channel keep-out: 2 channels, 6080 spacers
    Total          2004724        599631           29.91%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5121718 um
    wns max 0.00
    worst slack max 1.30
    core_clk insertion 3.852 ns (limit 3.0), skew 0.601 ns (limit 0.6)

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - this run
   * - global-route overflow, five rounds
     - 870
     - 0
   * - wirelength (um)
     - 5,253,887
     - 5,121,718
   * - worst setup slack at placement (ns)
     - +0.88
     - +1.30
   * - slew misses after repair
     - 173
     - 35
   * - core insertion and skew, designed tree (ns)
     - 3.815 and 0.593
     - 3.852 and 0.601

The designed tree, run again on this placement, now misses skew by 1 ps as well as insertion by 0.85 ns, since its padding was derived on the earlier placement. Detailed routing has not been tried. The 35 slew misses, worst at the clock mux inputs, are open.

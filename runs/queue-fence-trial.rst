Run queue-fence-trial: the tag queue fenced beside the mux, with the issue pins at the foot of the west edge
============================================================================================================

RTL commit 376ae74, flow of commit dd8bcae with trial changes to flow/floorplan.tcl, in two clones of their own, each built from an empty folder with ``env -i`` and an empty home. Placement and the tree stage at four threads; global route at six. Tree figures count from the ``core_clk`` pin driven by a ``clkbuf_16``, without derates, on placement parasitics at ss, as the tree stage reports them.

Why
---

Run ``feed-trial`` found that the insertion is set by the load on each trunk stage and by distance, and that the tag queue's registers, 2.7 mm from the mux, are the latest sinks. The fence of run ``planned-tree`` put the queue in the centre column at the top, and global routing then failed in the west, where the issue fields crossed the SRAM column from the scheduler pins at the top of the west edge. This trial moves the queue next to the mux instead, at the foot of the SRAM column. The issue pins go to the foot of the west edge, beside the channel under the column, which leads east to the fence. The specification lets the scheduler pins sit anywhere on the west edge.

What was changed (not committed)
--------------------------------

- West pins: the 43 issue pins (``sch_issue_valid``, ``sch_issue_tag``, ``sch_issue_addr``) in a column of their own from y = 496 um down to 267 um. The other west pins keep their order from the top, down to y = 821 um.
- Fence: an exclusive region centred at (1,030, 400) um, east of the lowest SRAM of the west column and west of the mux at (1,364, 243) um, sized for 50% density (scan flops counted at 1.6 times their plain area), as in run ``planned-tree``.
- Trial A: the queue's slots, their gates and the issue, report and queue registers (``u_read_return/g_queue*``, ``report_*``, ``queue_*``): 744 cells, 14,944 um2, a fence from (920.5, 291.0) to (1,139.0, 511.4) um.
- Trial B: as A, and also the group record, its gate and the head multiplexer. The multiplexer is the fan-in cone of the group record inside the read return, up to the first register. That is 1,073 cells, 20,910 um2, at 45% density: a fence from (893.8, 263.8) to (1,166.6, 538.6) um.

Results
-------

.. list-table::
   :header-rows: 1

   * - layout
     - placement congestion (gcells over capacity, overflow)
     - tree: branches, taps, gates, leaves
     - latest sink (ns)
     - latest path
     - global route
   * - release 2.0's flow (run ``feed-trial``, baseline)
     - 14, 16
     - 38, 63, 228, 657
     - 3.275
     - tag queue: mux 0.715, root 1.428, branch 2.200, gate clone 2.881, leaf 3.271
     - converged, no overflow, 6.69 m (run ``clean-signoff``)
   * - trial A
     - 390, 486
     - 32, 64, 161, 557
     - 2.951
     - write path input registers: mux 0.714, root 1.420, branch 2.080, the input gate's clone 2.589, leaf 2.947
     - stopped after 50 extra iterations with GRT-0116: total overflow 15,775 (met1 3,808, met2 5,873, met3 4,013, met4 2,081), 8.65 m of wire
   * - trial B
     - 339, 440
     - 36, 60, 190, 598
     - 3.031
     - read return output words: mux 0.716, root 1.433, branch 2.130, the output gate's clone 2.698, leaf 3.030
     - not run

- With the queue beside the mux, the latest sink at placement came 0.32 ns earlier in trial A and 0.24 ns earlier in trial B. The queue's registers were no longer the latest. Those were now registers under the north pins, the write path's inputs and the read return's outputs, about 1.5 mm from the mux, behind the same five stages. The root on their path drives 0.29 pF of wire in trial A and 0.30 pF in trial B (placement estimate), as heavy as the tag queue's root in release 2.0; their branches drive 0.16 and 0.18 pF.
- Routing added 0.17 to 0.20 ns from placement to extraction on release 2.0's tree. So even trial A, if it routed, would read about 3.13 to 3.15 ns. The fence alone does not reach 3.0 ns.
- Trial A's global route did not converge. Its demand was 966,026 against 759,546 for release 2.0, and its wire 8.65 m against 6.69 m. The overflow lay in the south-west: x from 400 to 1,200 um and y below 600 um, that is the lane band under the west column, the channel between the band and the lowest SRAM, and the edges of that SRAM. The issue fields and the lanes' core-side nets shared the 93 um channel under the column. The queue's read side and the centre column's logic, which the fence pushed east and north, crowded the same corner. In trial A's placement the congestion sat at the fence's west edge, where the queue's 672 record nets left for the head multiplexer outside it. In trial B, with the multiplexer inside, it moved east of the fence, into the centre column's foot.
- Trial B's global route was not run: its placement congestion was close to trial A's, in the same corner.

Result
------

A fence near the mux takes the queue off the latest path (0.24 to 0.32 ns at placement). The corner beside the mux cannot also carry the issue fields and the displaced centre logic, and the next tier of sinks, 1.5 mm out under the north pins, would still read about 3.0 ns at placement. Neither trial was kept, and the floorplan is unchanged. A design that meets 3.0 ns needs trunk stages with less load than a root or branch of about 0.3 pF, for every group 1.5 mm or more from the mux, and not only for the farthest one.

Not done
--------

No trial was routed in detail, and trial B was not globally routed. No placement was tried with the fence elsewhere, for example in the west channel's foot, or with the issue pins kept at the top of the edge. The congestion map was read as a list of gcells and was not drawn.

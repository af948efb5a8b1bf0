Leaf clusters and clock-pin slew
================================

Sign-off's clocks check failed the ``first-route`` layout on clock-pin slew at tt_025C_1v80: 419 ps against 150 ps at 2,343 of 13,561 pins.
We measured the same figure on placement parasitics, with the typical Liberty loaded alone, on trial trees built by ``flow/cts.tcl`` from the scan database of commit 0fc0c81 with three leaf cluster settings.
The first row is the tree of the ``first-route`` run, whose routed figure was 2,343 pins, so the estimate tracks sign-off closely.

.. list-table::
   :header-rows: 1

   * - core leaf clusters
     - core insertion, skew at ss (ns)
     - clock pins over 150 ps at tt
     - worst at tt (ns)
   * - 40 sinks within 100 um
     - 3.675, 0.595
     - 2,262 of 13,575
     - 0.322
   * - 20 sinks within 60 um
     - 3.680, 0.596
     - 191
     - 0.264
   * - 12 sinks within 40 um
     - 3.782, 0.584
     - 156
     - 0.264

Clusters of 20 within 60 um remove most of the misses at no cost in insertion, and smaller ones cost 0.1 ns for little more.
The pins still over the limit hang on a few tree buffers: the tree builder's upper-level buffers on the repeated west-north trunk (clkbuf_4_5__f and clkbuf_4_13__f, 39 pins), two leaves of the lane and east branches (36 pins) and the level buffers below the read return's stage gates (about 60 pins).
Those buffers need a split of their loads after the tree is built.

These are trial trees only: they were not routed, and the setting is not yet in the flow.

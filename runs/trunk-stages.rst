Trunk stages
============

The second attempt of the redesign for release 2.0: shorter trunk stages, after run ``planned-tree`` found a routed root wire of 2.6 mm (1.12 ns) on its latest path and a 1.4 mm root wire that took 1.2 ns on the global routes.
Every figure is the latest core sink's late arrival at ss_100C_1v60 from the ``core_clk`` pin driven by a ``clkbuf_16``, without derates, as the specification gives the insertion; the sign-off view (``buf_2`` at the pin, 5% derates) is given where the tree stage printed it.
Each trial is one run of the tree stage (``flow/cts.tcl`` of commit ce9cff6, whose figures a trial sets from the environment, unless the row says otherwise) on release 1.2's scan database, on placement parasitics, in a folder of its own at two or three threads.

What the routed planned tree shows, stage by stage
--------------------------------------------------

Read on run ``planned-tree``'s detailed route with the kit's maximum extraction, before the trials. Each trunk cell's delay is the arrival at its output less that at its input; its wire is the arrival at its latest load less that at its output.

.. list-table::
   :header-rows: 1

   * - level
     - cell delay, ns
     - wire, ns
     - slew at the latest load, ns
   * - mux and copy, into 9 to 10 roots each
     - 0.557 to 0.632 from the pin
     - under 0.01
     - 0.260 to 0.349
   * - 19 roots
     - 0.440 to 0.635
     - 0.009 to 0.243; 0.411 on ``core_clk_root_1`` (2.6 mm, two branches)
     - 0.188 to 0.786; 1.083 behind ``core_clk_root_1``
   * - 38 branches
     - 0.411 to 0.746
     - under 0.06 on most; 0.217, 0.342 on the two that feed the tag queue's gates
     - 0.138 to 0.798

So a stage of the trunk costs 0.45 to 0.75 ns in its cell, and the wire's own delay is small except on the longest nets: the wire's capacitance, which slows the cell driving it, and the slew it passes on, which slows the next cell, are most of the cost.
On the same layout, the latest sink behind no pad is 3.255 ns (``u_read_return/g_queue[11].record[36]``, behind a clone of its slot's gate and ``core_clk_branch_13``), against 3.355 ns behind a pad: the pads planned at placement cost 0.1 ns of insertion once routed.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - trunk cells
     - latest sink, ns (sign-off view)
     - what limited it
   * - planned tree as in run ``planned-tree`` (a root shares two branches within 700 um, branches over 900 um, stages up to 1,400 um, one mux copy)
     - 2 muxes, 19 roots, 38 branches
     - 2.977 (3.487)
     - the tag queue, 2.4 to 2.8 mm out
   * - relays every 1,000 um to a branch that keeps its place at its loads; branches over 600 um; roots shared within 300 um; two mux copies
     - 3 muxes, 29 roots, 38 relays, 50 branches
     - 3.377 (3.957)
     - the relay stage: relays 1.386 to 2.122 ns, branches up to 2.517 ns
   * - as above, branches over 900 um
     - 3 muxes, 22 roots, 27 relays, 38 branches
     - 3.314 (3.891)
     - as above
   * - no relays, stages up to 1,000 um, branches over 600 um, roots shared within 300 um, two mux copies
     - 3 muxes, 28 roots, 50 branches
     - 3.021 (3.583)
     - branch slews up to 0.581 ns into the gates; the taps at 1.717 to 2.451 ns
   * - inverting root and branch: ``clkinv_16`` for both, the tree otherwise as the first row (a trial copy of the tree stage with the two cells set per trial, not kept)
     - as the first row
     - 3.327 (3.853)
     - the mux into ten inverter inputs of 0.038 pF each: 1.473 ns in the sign-off view against 0.924 ns, slew 0.98 ns; the root gained 0.29 ns, the branch and its wire lost 0.16 ns
   * - ``clkinv_8`` roots, ``clkinv_16`` branches
     - as the first row
     - 3.115 (3.631)
     - the mux at 1.150 ns (slew 0.54 ns); the root and branch no faster than the buffers
   * - one mux, no copy (the tree stage of commit 32e9d0f, which the clean build runs)
     - 1 mux, 19 roots, 38 branches
     - 3.243 (3.726)
     - the mux over 19 roots: 1.056 ns in the sign-off view against 0.924 ns with the copy, slew 0.48 ns
   * - one mux, roots over up to three branches within 900 um
     - 1 mux, 13 roots, 38 branches
     - 3.139 (3.618)
     - the mux at 0.951 ns; not routed, and a shared root's wire was the routed tree's slowest stage (run ``planned-tree``)
   * - one mux, branches over up to 14 taps and gates within 1,200 um
     - 1 mux, 14 roots, 26 branches
     - 3.217 (3.700)
     - branch slews up to 0.62 ns
   * - planned tree, pads kept 0.25 ns below the latest instead of 0.05 ns
     - as the first row
     - 2.977 (3.487); 411 pads, spread 0.465 ns in the sign-off view after six rounds (0.399 ns with the old margin)
     - as the first row

A relay stage costs more (about 0.4 ns) than the long wire that it shortens, on placement parasitics, and shorter branches gave more branches and roots without an earlier latest sink.
An inverter is the faster cell by the Liberty (a ``clkinv_16`` takes 0.26 ns into 0.2 pF at ss, a ``clkbuf_16`` 0.48 ns), but its input is five times the load of a buffer's, and ten of them on each mux cost more at the mux than they gained below it. Inverters only below the gates' level are no help to the latest sinks, which are gated (the tag queue), and the gates must see the clock's own edge.
None of these trunks was kept, so this attempt ends at placement: the relays stay in the tree stage as an option, off by default.
The margin of the last row is kept: from placement to extraction the planned tree's taps moved by 0.23 to 0.40 ns, not alike, so a pad planned within 0.05 ns of the latest passed it once routed; with the wider margin the tree stage leaves a wider spread, and the ECO stage now pads the rest on the routed wires (``flow/eco_clock_balance.tcl``, restored from release 1.2, at ss).

Trunk wire spacing
------------------

A trunk cell's delay is mostly its load, so the trunk's 122 nets (mux outputs, roots, branches and taps) were given double spacing on met3 and met4 (``create_ndr``, ``assign_ndr``), on run ``planned-tree``'s database after timing repair, in a folder of its own at four threads (commit 4fa3b52, since reverted).

- The global route converged with the rule: no overflow, 6.77 m of wire against 6.70 m without it.
- Repair on the global routes then stopped: the router dropped the rule from four trunk nets to relieve congestion (``GRT-0273`` on ``core_clk_tap_31_net``, ``core_clk_tap_27_net``, ``core_clk_branch_6_net`` and ``core_clk_root_2_net``), and then ``[ERROR GRT-0183] Net core_clk_root_12_net: heap underflow during 3D maze routing``. The clean build of the same flow met the same ``GRT-0273`` messages and was stopped before it reached the error.

So every clock net keeps the default rule (commit 2a4bc37). The rule given to the detailed route alone, after the global route's repairs, is measured below.

The same rule given to the detailed route alone (in a trial copy of the detailed-route script), on run ``planned-tree``'s global routes, routed to 0 violations (8,921 s at three threads, beside other runs). Read with the kit's maximum extraction at ss, against the same database routed without the rule:

.. list-table::
   :header-rows: 1

   * - level
     - default rule (run ``planned-tree``)
     - double spacing on the trunk at the detailed route
   * - roots
     - 1.072 to 1.282
     - 1.063 to 1.245
   * - branches
     - 1.514 to 2.251
     - 1.494 to 2.210
   * - taps
     - 2.478 to 2.970
     - 2.411 to 2.953
   * - leaves
     - 2.706 to 3.346
     - 2.648 to 3.297
   * - latest sink
     - 3.355
     - 3.300

The rule takes 0.04 to 0.06 ns off each level, 0.055 ns in all at the latest sink: worth having, but a fraction of the 0.3 ns that the limit needs, and the ECO stage's incremental global routes would meet the same ``GRT-0183`` risk on the trunk's nets. It is not in the flow.

Next
----

- The insertion is set by five cells at 0.45 to 0.75 ns each at ss, and the distance enters mostly through the loads that it puts on them. A trunk that gains must take load off its cells, not add a stage: trunk wire at double spacing (less coupling capacitance per um), or fewer and more compact loads per branch.
- The tag queue's slots are the latest group without pads. Removing their clock gates (finding R9 of the design review) puts those 672 registers on taps and leaves, one gate delay less a tap delay; that is an RTL change, not tried.

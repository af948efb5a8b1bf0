Closure: placement and tree trials
==================================

The changes for the closure pass were first judged at global route, on RTL commit 376ae74.
Three runs of the whole front of the flow did not reach a converged global route, and two variants at four threads found the cause.
The run that went on to routing is variant AB below, whose databases are what ``make grt`` now builds.

Changes tried together
----------------------

- A buf_4 at every data port before global placement (1,357; the 651 at south pins join their lane fence).
- Electrical repair splits wires over 700 um (derived in the plan, section Ports, wires and antennas).
- A buf_4 at each SRAM address and mask pin, at the macro edge.
- The scheduler's issue pins moved from the top of the west edge to its bottom, since the read return's tag queue follows them and held the core clock's farthest sinks in the north-west corner (2.8 mm of trunk from the clock pin).
- The core tree: leaf clusters of 20 sinks within 60 um, two root buffers after the clock mux, clock gates over 160 registers cloned by placed cluster, at most a few gates or registers per branch, and the early flops of a branch net split into leaf clusters.

Core tree trials
----------------

Each trial rebuilt the tree on the same scan database (placement parasitics, ss_100C_1v60).
The stage that limits the tree is printed by ``flow/cts.tcl`` for the latest sink of each branch.

.. list-table::
   :header-rows: 1

   * - tree
     - mux output (ns)
     - insertion, skew (ns)
     - limiting stages
   * - leaf clusters 20 in 60 um, one buffer for the early flops of a net
     - 0.84
     - 4.02, 0.61
     - four builder levels of 0.38 to 0.51 ns below the read return's output gate (1,000 registers)
   * - gate clones of at most 160 registers, at most six gates a branch
     - 1.00
     - 3.65, 0.60
     - the mux, now driving 18 branches (slew 0.46 ns)
   * - and register groups of at most 300
     - 1.12
     - 3.62, 0.60
     - the mux, driving 25 branches (slew 0.63 ns)
   * - and one root buffer after the mux
     - 0.66
     - 3.55, 0.58
     - the root, 0.51 ns into 25 branches
   * - two root buffers (main run)
     - 0.71
     - 3.43, 0.59
     - four builder levels below the centre branch

Global route
------------

With all of these, global routing stopped converging.
It ran 50 extra rounds, took the non-default rule off one clock net (GRT-0273), and began again, three times over.

::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 50/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: core_clk_branch_west_north_net
    [INFO GRT-0102] Start extra iteration 1/50

A map of the overflow after three rounds, with every clock net on the default rule, showed lane and decoder nets at the mouth between the centre and the histogram SRAMs, and nets of the read return crossing the west SRAM column on met4.
The lane band was made taller (190, then 200, then 220 um), the clock nets' rules were cut back to the trunk wires, and the number of branches was cut back, without a converged route.
The two congestion estimates after placement and after scan also stopped once with GRT-0228 (an edge usage of 65,535 inside the rebuild queue SRAM), a fault of the router's estimate. The estimates now report such a stop and the stage goes on.

Two variants were then run side by side from the 220 um floorplan, at four threads.

.. list-table::
   :header-rows: 1

   * - variant
     - overflow after scan, estimate
     - global route
   * - main run (issue pins moved, SRAM pin drivers)
     - 392
     - no convergence after 55 rounds, stopped
   * - B (issue pins moved, no SRAM pin drivers)
     - estimate stopped (GRT-0229)
     - no convergence after 53 rounds, stopped
   * - AB (issue pins back at the top, no SRAM pin drivers)
     - 78
     - converged, 0 overflow

Moving the issue pins caused the congestion, and the SRAM pin drivers were dropped with it.
The west pins are back in their first order, and the core tree keeps the other changes.

Variant AB on the global routes
-------------------------------

::

    clock net rules: 7 kept, 493 dropped
    Total          2005598        746123           37.20%             0 /  0 /  0
    antenna diodes: 5476, 0 of them in a lane fence
    violations: 35 slew, 0 capacitance, 0 fanout
    worst slack max 0.07
    worst slack min 0.30
    core_clk on global routes: insertion 3.859 ns, skew 0.646 ns
        u_core_clk_mux/u_cell/X                          sky130_fd_sc_hd__mux2_8          0.727   0.103
        core_clk_root_0/X                                sky130_fd_sc_hd__clkbuf_16       1.045   0.141
        core_clk_branch_gates_west_1/X                   sky130_fd_sc_hd__clkbuf_16       1.606   0.491
        core_clk_repeat_gates_west_1/X                   sky130_fd_sc_hd__clkbuf_16       2.441   0.613
        u_read_return/g_queue[9].u_gate/u_cell/GCLK      sky130_fd_sc_hd__sdlclkp_4       3.163   0.103
        clkbuf_0_u_read_return/g_queue[9].slot_clk/X     sky130_fd_sc_hd__clkbuf_16       3.497   0.161
        clkbuf_2_2__f_u_read_return/g_queue[9].slot_clk/X sky130_fd_sc_hd__clkbuf_16       3.854   0.152

.. list-table::
   :header-rows: 1

   * - figure
     - ``first-route``
     - variant AB
   * - core insertion, skew at placement (ns)
     - 3.675, 0.595
     - 3.744, 0.583
   * - antenna diodes at global route
     - 14,684
     - 5,476
   * - slew misses on the global routes after all repair
     - 2,365
     - 35
   * - setup, hold on the global routes (ns)
     - +0.74, +0.08
     - +0.07, +0.30
   * - hold buffers after the tree, functional and shift
     - 949, 618
     - 889, 514

The latest core sink is again in the north-west corner, behind the 2.5 mm trunk to the read return's slot gates, which takes 1.4 ns in its branch and repeater.
That is the stage that limits the tree with the west pins in their first order.

Placement
=========

Synthesis and placement with the fixes of the first placement: the RTL of commit 376ae74 and the flow of commit e0a2325, which reads the constraints after scan replacement, so that the script's own report is right.

::

    outline: 41858 cells, 518270 um2 of cells, 1616466 um2 of macros, die 2718.0 x 1812.0 um
    floorplan: die 2718.0 x 1812.0 um, core 2677.2 x 1768.0 um, utilization 45.1%
    tns max 0.00
    wns max 0.00
    worst slack max 0.88
    u_scrub_sequencer/probe_row[1]$_DFF_PN0_/D   12.24   11.36    0.88 (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - this run
   * - cells after synthesis
     - 45,055
     - 41,865
   * - WNS (ns)
     - -3.61
     - 0.00, worst slack +0.88
   * - TNS (ns)
     - -802.7
     - 0.00

The worst path is now the scheduler's ``sch_scrub_ready`` input, with its 7.3 ns budget, into the sequencer's next command.
The read slices keep over 6 ns of setup slack, as the plan expected.

Open after this run:

- Global routing at the end of placement, capped at five rounds, reported congestion, with 808 congested gcells in its report. Many are gcells of zero capacity at the edges of the SRAM column and at the west channel, which point at pin access beside the macros. This must be cleared before detailed routing.
- 173 pins in lane 7 still break the 0.75 ns slew limit after repair. The legalizer left a diamond-shaped hole in that lane's fence (visible in the picture), and the cells pushed to its edges drive long wires.
- Hold is not timed until the clock trees are built.

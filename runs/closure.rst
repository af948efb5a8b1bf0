Closure: routed layout and sign-off
===================================

The layout of variant AB in the ``closure-placement`` record, routed and signed off.
The flow is that of commit 46c8cb8 on RTL commit 376ae74, with sign-off version 1.6d.
The ECO stage ran on this layout but did not finish in the session, so the sign-off run below is on the routed layout before it, finished by ``flow/final.tcl`` in a folder of its own.

Detailed route and antennas
---------------------------

The detailed route reached zero violations in 1,839 s at eight threads, against 2,177 s in ``first-route``.
The antenna check on the detailed routes then found 108 nets, and two rounds of diodes and routing cleared them.

::

    detailed route: 0 violations, 1839 s
    [INFO ANT-0002] Found 108 net violations.
    antenna diodes: 5773, 0 of them in a lane fence
    antenna round 1: 0 routing violations
    [INFO ANT-0002] Found 4 net violations.
    antenna round 2: 0 routing violations
    antenna violations after routing: 0 nets

A clean checkout of commit 46c8cb8, built with ``make signoff`` and an empty HOME, gave the same global-route and routed databases, byte for byte (the same md5), and the same detailed-route violations by iteration.
That rebuild was stopped in its ECO stage to free the machine.

ECO stage
---------

The functional session, on its own extraction at the three corners, took the slew misses at ss from 422 to 35 with 88 new cells and 525 resized ones, and kept every new or moved lane cell inside its tile.
The 35 pins left are all on clock nets, which repair does not touch: the branch wires to the clock gates (up to 0.98 ns at a cloned output gate) and one tree-builder level of the east branch (0.93 ns).

::

    func before slow: setup 0.058 ns, hold 0.303 ns, 422 slew and capacitance misses
    func repair_timing slow: setup 0.058 ns, hold 0.303 ns, 35 slew and capacitance misses
    shift before slow: setup 14.866 ns, hold -1.023 ns, 32 slew and capacitance misses
    shift repair_timing fast: setup 18.026 ns, hold 0.040 ns, 0 slew and capacitance misses

The shift session saw hold misses down to -1.02 ns at inputs held by the shift port budget, where sign-off on the same routed layout finds +0.13 ns; the two timers differ there, and the cause was not found.
Its detailed route rerouted the whole design and took 5,275 s to reach zero violations, and its first antenna round started another full route.
Every detailed route of the ECO routes the whole block again, whatever the stage does before it, so the stage costs two full routes. It was still in its antenna round when the session had to land.

Sign-off on the routed layout
-----------------------------

``signoff run`` on the routed, filled layout before the ECO stage, with the pending rows of this commit:

::

    FAIL  crossings    15 of 16 items passed, 175 s
            fail pending/*: nothing fails under the pending row ckd_top:crossings: remove the row
    OPEN  electrical   13 of 19 items passed, 460 s
            fail slew/func/ss_100C_1v60: 423 pins over; worst place22687/A 1.849 ns (at most 0.75), input489/A 1.028 ns (at most 0.75)
    OPEN  slack        41 of 42 items passed, 463 s
            fail setup/func/ss_100C_1v60: -0.12078 ns (at least 0), fe_rd_ready to u_read_return/g_buffer[2].u_gate/u_cell/GATE; 4 of 28781 endpoints miss, by 0.233 ns in all
    OPEN  clocks       41 of 43 items passed, 1009 s
            fail slew/func/tt_025C_1v80: 395.09 ps (at most 150), u_read_return/stage2_address[21]$_DFF_P_/CLK; 58 of 13561 pins over

The crossings row is removed, since the scan fix holds on the routed layout.
Every port now meets a buffer, and the port-buffer item of the electrical check passes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``first-route``
     - this run
   * - setup, worst (ns)
     - +0.536
     - -0.121 (func, ss, four clock-gate enables from ``fe_rd_ready``)
   * - hold, worst over modes and corners (ns)
     - -0.148
     - +0.028 (shift, ff)
   * - slew misses at ss
     - 3,061
     - 423
   * - ports without a buffer
     - 461
     - 0
   * - clock pins over 150 ps at tt
     - 2,343
     - 58
   * - antenna diodes
     - 15,395
     - 5,792
   * - crossings
     - one scan link from a first stage
     - pass
   * - Gray-bus spread at ss, worst (ns)
     - 1.72 (6 of 20 over 1.5)
     - 1.05 (all 20 pass, both corners)
   * - core insertion, skew at ss (ns)
     - 4.218, 0.957
     - 4.112, 0.719

Slack at each mode and corner (ns, worst setup and hold):

.. list-table::
   :header-rows: 1

   * - mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - -0.121, +0.303
     - +2.909, +0.083
     - +4.024, +0.030
   * - shift
     - +16.487, +0.129
     - +17.792, +0.068
     - +18.234, +0.028

The project's own checks on this layout, with sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Gray-bus report
     - pass at both corners: datapaths 0.95 to 1.35 ns and spread 0.46 to 1.05 ns at ss
   * - clock report, func, ss_100C_1v60
     - fail: core_clk 3.067 to 4.112 ns, skew 0.719 ns
   * - clock report, func at ff and tt, shift at every corner
     - pass
   * - scan shift simulation
     - pass, chains of 1,693 and 1,694 flops
   * - four-state simulation, floorplan check
     - pass

Core tree, stage by stage
-------------------------

The latest core sink at ss, on placement parasitics (``flow/cts.tcl``), on the global routes (``flow/grt.tcl``) and extracted (clock report):

.. list-table::
   :header-rows: 1

   * - stage
     - placed (ns)
     - global routes (ns)
     - extracted (ns)
   * - clock mux output
     - 0.71
     - 0.73
     - 0.79
   * - root buffer
     - about 1.0
     - 1.05
     - 1.12
   * - branch buffer
     - 1.67 to 1.78
     - 1.61
     - 1.81 (gates south-west, slew 0.72 ns)
   * - clock gate or repeater
     - 
     - 2.44 (repeater to the west gates)
     - 2.57 (read return stage 2 gate)
   * - tree-builder levels and sink
     - 3.74 at the latest sink
     - 3.86
     - 4.11, after three levels of 0.40 to 0.44 ns

The branch wire to ten gates and the three builder levels below a gate limit the tree.
At placement, branches of six gates had slews of 0.25 to 0.55 ns; ten were allowed in this run to cut the number of trunk wires while global routing did not converge, before the cause was found in the pin move.
Next: branches of at most six gates again, a clock buffer at the far end of each gate trunk whose slew misses, and the ECO stage split so that its detailed route and its antenna rounds are stages of their own.

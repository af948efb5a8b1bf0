First routed layout
===================

The stages from the repaired tree to the final views, run with ``make final`` at eight threads on the ``scan-and-tree`` database (RTL commit 376ae74).

Global route
------------

The first global route of the repaired design had no overflow, but the routed estimate put 6,350 pins over the 0.75 ns slew limit, where placement estimates had left 12 nets.
Placement estimates every wire with one layer's resistance, and the routed wires of this 2.7 mm die run long on met1 and met2.
Electrical and timing repair now run again on the global routes, with an incremental route of the nets that they touched.

Antenna repair at global route with a ratio margin of 30% then put in about 14,700 diodes.
With the lane fences kept, the diodes filled them, and legalization afterwards found no room for a lane flop (DPL-0017); before that, legalizing the diodes into the fences moved about 200 mm of cells, and neither an incremental nor a fresh route over them ended within 30 minutes.
The fences have done their work once the tree and its repair are legal, so the global-route stage removes them, holds every other cell in place during antenna repair, and lets repair legalize each diode beside its gate.

::

    clock net rules: 10 kept, 474 dropped
    Total          2005162        738960           36.85%             0 /  0 /  0
    [INFO RSZ-0034] Found 735 slew violations.
    [INFO RSZ-0038] Inserted 523 buffers in 538 nets.
    violations after repair: 12 slew, 0 capacitance
    antenna diodes: 14684, 0 of them in a lane fence
    [INFO ANT-0002] Found 3 net violations.
    worst slack max 0.74
    worst slack min 0.08
    violations: 2365 slew, 1 capacitance, 0 fanout

The diodes load the nets that they protect, and the slew misses rose from 12 to 2,365 after them (worst 1.42 ns at u_write_path/u_encoder3/_247_/A).
Electrical repair after antenna repair, or an ECO on the routed database, is the next step.

Detailed route
--------------

The detailed route reached zero violations in 2,177 s (violations by iteration: 49,931, 20,881, 18,811, 4,625, 1,833, 690, 262, 176, then 0 by the last).
The antenna check on the routed wires then found 121 nets, and rounds of diodes and routing follow.

::

    detailed route: 0 violations, 2177 s
    [INFO ANT-0002] Found 121 net violations.
    antenna diodes: 15328, 0 of them in a lane fence
    antenna round 1: 0 routing violations
    [INFO ANT-0002] Found 8 net violations.

A separate run of the same stages on an earlier database stopped in its first antenna round with GRT-0183 (heap underflow during 3D maze routing) next to a clock net that kept its non-default rule. This run did not meet it. The fix that is ready for the next pass removes the clock nets' rules before the antenna rounds, and saves the database after the detailed route so that an antenna round that fails costs no detailed route.

First placement
===============

The first placement of the synthesized netlist on the designed floorplan missed the period by 3.6 ns.

::

    wns max -3.61
    tns max -802.73
    u_classifier/g_device[3].device_request$_DFFE_PN0P_/D   12.57   16.18   -3.61 (VIOLATED)
    u_lane9/read_pointer[0]$_DFFE_PN0P_/D                    12.23   15.79   -3.56 (VIOLATED)
    u_hist2/lost_count[16]$_DFFE_PN0P_/D                     12.24   15.77   -3.52 (VIOLATED)

Every failing endpoint belonged to one of three paths.

- Pop. From the write-pointer synchronizer, Gray to binary conversion, subtraction and comparison took 7.4 ns inside the lane, then the align unit decided the pop, which crossed back to all ten lanes through 5 ns of buffers into the read pointer and the 32 group registers of each lane.
- Lost-event counters. The platform's adder map built each 32-bit saturating counter of the histogram banks as a ripple of 30 half adders, 15 ns.
- Rejoin idle. The idle condition of the classifier gathered the tag queue and every lane's flag in the same cycle as the pop.

Fixes in the next run:

- Each lane registers its occupancy flags for both outcomes of the current pop (commit 376ae74). The flags leave the lane from flops, and the pop only selects between them. This adds one cycle of read latency (worst bench latency 8 to 9 cycles) and one group of lag, which the plan's depth derivation and overflow threshold (now DEPTH - 3) take in.
- The classifier registers the idle condition.
- Synthesis runs without the platform's adder map, so that Yosys builds Brent-Kung carry logic, and with the speed script of ABC in place of the area script.

The flow's own report in this run also printed -2.7 ns on the APB response paths. Those paths are bounded by a ``set_max_delay`` that the placement script had lost when scan replacement swapped the flops after the constraints were read. Timing read from the placed database with the constraints read again shows them met, and the figures above are from such a session.

Run lane-change-build: the lane's new write point built from an empty folder
============================================================================

RTL commit 179f351 (every beat offset writes its group in the strobe cycle after the next slice is captured). Clean clones with an empty build folder, ``env -i`` and an empty home folder, ``make signoff`` from synthesis on. The route and ECO stages run at twelve threads from commit 2aa5918, the other stages at four.

Why
---

The lane change needs a new layout, sign-off in both modes and the project's checks. The machine had no earlier build, so every stage ran.

First build: stopped in global routing
--------------------------------------

Flow of commit 2aa5918. Synthesis gave 41,828 cells (41,858 before the change) and the same die, 2,718 x 1,812 um. The global-route stage stopped after its 50 rounds of rip-up::

    met1            501903        237089           47.24%             7 /  1 / 582
    met2            550110        314897           57.24%             2 / 12 / 1014
    met3            579392        210809           36.38%             9 /  2 / 1246
    met4            373723        134242           35.92%             2 /  5 / 963
    Total          2005128        897037           44.74%            20 / 20 / 3805
    [INFO GRT-0018] Total wirelength: 7940368 um
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,379 overflow that the congestion report lists by gcell, 2,900 lay in the 600 x 400 um from x = 1,200 um to 1,800 um at the south edge, over lanes 4 to 6 and the decoders above them, and the nets named there were mostly lane 5's and the decoders'.

Cause
-----

The placement picture showed lanes 7 and 9 packed into the corners of their fences around an empty middle, and the tree stage's database showed lane 5 the same. Counting each fence's cells in a grid of 8 x 4 bins, and comparing cell positions between the databases:

- After global placement, every lane was spread evenly. The placement stage's legalization then moved 1,114 cells of lane 7 and 1,114 of lane 9 by more than 20 um, and no cell of the other lanes. The tree stage did the same to lane 5 (1,209 cells).
- A scratch session on the global placement, running only the fence adoption and the legalizer, packed lanes 7 and 9 again. Without the adoption, both kept their global placement.
- Two of the cells that joined lanes 7 and 9 by their centres straddled the fence's west edge (``u_lane7/place20698`` at x = 1,893.0 to 1,895.8 um, against the fence's 1,894.28 um, and ``u_lane9/place24502`` at 2,428.8 to 2,430.7 um, against 2,429.72 um). With every adopted cell moved inside its fence before legalizing, both lanes kept their global placement, and the total displacement fell from 261,756 um to 153,155 um.

So the legalizer gives up on a whole fence when one of its cells straddles the edge, and packs the fence into its corners. The scan stage already moved its fenced cells inside their fences for this reason, but the placement, tree and repair stages did not. Before the lane change no cell happened to straddle a side edge at those points.

A control build of the release 2.1 RTL (commit f386c78) on this machine reproduced release 2.1's placement picture byte for byte, and its first global route converged: 6.694 m of wire, no overflow. Its placement estimate had 16 overflow and 5.165 m of wire, against 32 and 5.354 m for the first build.

Fix
---

Commit 3b1206e moves every fenced cell inside its lane fence each time cells join the fences, in all stages, and drops the scan stage's own copy of that step.

Second build
------------

Flow of commit 3b1206e, the stages from the floorplan on (synthesis reused by content).

.. list-table::
   :header-rows: 1

   * - stage
     - first build
     - second build
   * - placement estimate: overflow, wire
     - 32, 5.354 m
     - 11, 5.156 m
   * - cells moved inside their fence at placement
     - none
     - 62
   * - lanes packed into their corners
     - 7 and 9 at placement, 5 at the tree stage
     - none
   * - scan-stage estimate: overflow
     - 115
     - 41
   * - latest core sink at the tree stage, placement parasitics
     - not read
     - 3.267 ns (release 2.1's flow on its RTL: 3.275 ns)
   * - global route: overflow, wire
     - 3,805, 7.94 m (GRT-0116)
     - none, 6.58 m (control build of the earlier RTL: none, 6.69 m)
   * - worst slack at the end of the global-route stage, ss
     - not reached
     - setup +0.25 ns, hold -1.12 ns, as the stage reports them before the ECO stage
   * - detailed route
     - not reached
     - 0 violations, 3,137 s at twelve threads (release 2.1's build: about 51 minutes at eight, so the thread count gained nothing here)

The antenna rounds followed (1,059 s).

ECO stage, first attempt: stopped
---------------------------------

The second build's ECO stage (flow of commit 2ce2050) was stopped once in a session stop and run again from the routed database; the second run repeated the first figure for figure. Its first round's steps were as expected: the clock balance put 32 pads (late arrivals 3.377 to 4.008 ns, skew 0.631 ns, then 3.488 to 4.008 ns, 0.520 ns, in the balance's own view), and the functional step at ss began at setup +0.162 ns, hold -0.211 ns and 417 slew and capacitance misses (one of them ``net30959``, a ``buf_16`` driving one ``a21o_1`` in lane 2 through 12 antenna diodes, at 4.98 ns of slew; most of the rest input buffers behind hold buffers at 0.83 to 0.91 ns), and mended them with 229 buffers and 206 resized cells.

Its detailed route then stood at 38,277 violations after its first iteration (9,105 on run closure-eco's ECO route), at 573 after fifteen and at 462 after seventeen, over two hours in, mostly shorts and spacing on met1 and met2. That run was stopped once the third build below had passed its own first route.

Cause: the step's incremental global route, after routing the 622 nets whose pins had changed, found overflow in its own model, routed 1,884 more nets again, most of them in the south centre, and removed the wires of 1,826 of them (counted in a scratch copy of the step on the same input: 1,085 nets without wires before the incremental route, 2,911 after). The detailed route therefore routed some 2,900 nets anew in the busiest part of the die. The same step with ``-allow_congestion`` routed the 622 nets alone, removed no other wire and left 271 overflow in the global router's model. With every layer adjustment at zero instead, it still removed 770 more wires; that was not kept.

Fix (commit b1a9c50): every ECO step's incremental global route takes ``-allow_congestion``, and the step prints how many other nets lost their wires.

Third build: ECO stage, final views and sign-off
------------------------------------------------

A clean clone of commit b1a9c50, with the second build's stage files up to the antenna rounds copied in; ``make signoff`` (``env -i``, an empty home folder) reused them by the content of their inputs and ran the ECO stage, the final database and the hand-off views. Every step of every round printed ``nets whose wires the incremental route removed: 0``, except one step in round 2 that printed 1.

.. list-table::
   :header-rows: 1

   * - round
     - balance (own view)
     - cells added, resized (all steps)
     - detailed route
     - open nets after the route
     - check: setup at ss (ns), func; hold, worst of func and shift (ns)
     - electrical misses ss, tt, ff
   * - 1
     - 32 pads, skew 0.520 ns
     - 256 (21 delay cells), 206
     - 0 violations, 1,270 s
     - none
     - -4.959; -0.043 (shift, ss)
     - 192, 90, 52
   * - 2
     - 6 pads, skew 0.517 ns
     - 119 (54 delay cells), 46
     - 0 violations, 821 s
     - none
     - +0.203; +0.056 (shift, ss)
     - 28, 9, 6
   * - 3
     - no pad, skew 0.519 ns
     - 19 (11 delay cells), 3
     - 0 violations, 608 s
     - none
     - +0.203; +0.080 (shift, ff)
     - 0, 0, 0

The third round checked clean in every mode at every corner (clock-pin slew 124 ps at tt), so the stage ended there, about 2 h 45 min after it began, at twelve route threads. The first round's check missed setup by 4.959 ns at ss and had 192 electrical misses there, from the round's new routes, and the second round mended them (traced in section Detours of the first ECO round, below). Release 2.1's round 1 checked at +0.179 ns with 20 misses at ss.

The routed layout is ``runs/lane-change-build.png`` (core clock trunk in red) and its placement ``runs/lane-change-build-place.png``.

Detours of the first ECO round
------------------------------

The first round's setup miss, read again on that round's routed database with its slow-corner extraction (the check's own files, ``report_checks`` at ss in functional mode): the -4.959 ns path is ``phy_rd4_data[12]`` into lane 4's capture flop, through the 98 um net from ``hold29098`` to the repair buffer ``wire31337`` that the round's functional step at ss had put on it; 11.07 ns of slew reached ``wire31337/A``, the worst line of the round's 192 electrical misses at ss. The next worst is a ``set_max_delay`` path of the core reset at -1.962 ns, whose buffer ``wire31016`` drove 0.907 pF.

Counting the nets whose global-route guides run over three times their pins' half-perimeter plus 300 um (a rough sum of guide lengths, which counts layers twice, so only the comparison holds):

.. list-table::
   :header-rows: 1

   * - database
     - such nets
     - among the longest
   * - first round, after the clock steps
     - 286
     - a clock-step net of 501 um at 6,824 um
   * - first round, after the functional step at ss
     - 368
     - ``net31016`` (the reset buffer's net) 606 um at 7,480 um; ``net29098`` 99 um at 5,106 um; seven more nets of 92 to 108 um from the hold buffers on PHY read slices (``phy_rd2_data[3]``, ``[30]``, ``phy_rd3_data[16]``, ``phy_rd4_data[1]``, ``phy_rd6_data[6]``, ``[12]``, ``[16]``) at 1,911 to 7,093 um
   * - second round, before its route
     - 317
     - ``net31179`` 226 um at 6,155 um, as in the first round; the PHY read nets above now split by repeaters and repair buffers

So the detours came from the functional step's incremental global route, which routes only the nets whose pins changed and, with ``-allow_congestion``, takes them round where the routed neighbourhood leaves no room, instead of ripping up other nets. The south edge beside the lane tiles is that neighbourhood.

A trial of the same step on the same input with every layer's routing adjustment at 0 for the incremental route (a scratch copy of the flow, twelve threads, 261 s) still left 359 such nets, ``net29098`` at 4,616 um among them, and removed no other net's wire. More capacity in the global router's view does not keep the changed nets short, so that change was not kept, and the flow is unchanged. What stands: an ECO step's new nets can be routed round congestion by the incremental global route, the round's check sees it and the next round mends it by timing repair and the detour step's repeaters, which keep the detour (six nets in this build).

Sign-off
--------

In the clean clone, on the final database, two sign-off runs side by side at seven threads each (the ``make signoff`` run was stopped at its start for them):

- ``signoff run signoff/ckd_top.toml --record``: **SIGNOFF PASS**, 28 passed; record, lock, frozen, rebuilt, levels and faults not applicable; 2,985 s. It wrote ``runs/signoff.csv`` with this layout's figures: setup +0.202 ns, hold +0.077 ns, power 160.741 mW, 5,288 mm of wire, cell area 837,920 um2, 41,828 cells after synthesis, 61,412 timed and 38,784 excepted endpoints.
- ``signoff run signoff/ckd_top.toml --release``, against the record as it stood (release 2.0's figures): 28 passed, and the record failed on one figure, ``fail excepted_endpoints: 38784, recorded as 39172 (within 0.02)``; 2,914 s. A ``--release`` run against the new record has not run, for lack of session time, so no release is declared on this layout yet.

The project's checks on the same layout: scan shift simulation passes (chains of 1,704, 1,704, 1,704, 1,704, 1,704, 1,704, 1,703 and 1,703 flops), four-state simulation passes, the Gray-bus report passes at both corners (20 buses), the floorplan check passes, and the clock report fails on the insertion only:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion from the pin driven by a ``clkbuf_16``, no derate (ns)
     - sign-off view, ``buf_2`` at the pin and 5% derates (ns)
     - skew (ns)
   * - ss_100C_1v60
     - 2.982 to 3.479 (fails the 3.0 ns limit)
     - 3.175 to 4.032
     - 0.522
   * - tt_025C_1v80
     - 1.633 to 1.915
     - 1.734 to 2.212
     - 0.295
   * - ff_n40C_1v95
     - 1.066 to 1.241
     - 1.126 to 1.428
     - 0.184

Release 2.1 read 3.478 ns (4.026 ns in the sign-off view) and 0.518 ns of skew at ss. The latest path is the same: mux, ``core_clk_root_8``, ``core_clk_branch_14``, the tag queue's gate clone and ``core_clk_leaf_457``.

Not done on this layout: the record of stage times from synthesis.

Release run
-----------

In the same clone (commit 57f5b61, which carries the new record), on the same final database, on an otherwise idle machine, with an empty home folder:

- ``signoff run signoff/ckd_top.toml -j 14 --release``: **SIGNOFF PASS**, 29 passed (lock, frozen, rebuilt, levels and faults not applicable; lock passes in the main checkout, ``--only lock``); 2,949 s. The record check passed on all 19 figures.
- Figures of that run: setup +0.202 ns (func, ss, ``fe_rd_ready`` to a clock gate of the read return), hold +0.077 ns (shift, ff, ``fe_wr_data[161]``), static IR drop 0.048% on VDD and 0.050% on VSS (0.91 mV), clock-pin slew 123.6 ps at tt, no slew, capacitance or fanout miss at any corner, 160.7 mW (66.0 mW in the SRAMs, 27.4 mW in the clock), 5,288 mm of wire, 63,535 placed cells, 52.9% of the core with the macros, line and branch coverage 98.6% and 98.0%, mutants 96.7% and 90% (survivors 3, 90 and 98, as before).
- Its parasitics are those that the project's checks above read (the same files but for the date line).

So this layout is release 2.2.

The input list of every stage in that build folder, from the SRAM views and synthesis to the hand-off views, checked with ``md5sum -c`` against the files of commit a1c9e90 in a new clone: all match, so ``make`` at that commit takes every stage of this layout as built.

One reading of that run's port timing: ``phy_rd4_data[12]`` has 1.569 ns of setup slack at ss, where the next worst PHY read slice (``phy_rd6_data[6]``) has 3.594 ns and the median of the 320 slices 5.272 ns. Its path runs about 3.9 mm from cell to cell, for a pin whose input buffer stands 28 um from it. The repair stage's hold buffer on that port (``hold29098``) stands 242 um north of the pin. The first ECO round put a repair buffer on the 98 um net from it to the input buffer, and that round's route took the net through guides 4,002 um long, west and back through the south-west of the core. The second round's detour step then gave that route four repeaters along its guides, and repair added six more buffers, so the detour stayed. The same step found five more nets of 92 to 134 um routed 1,264 to 2,324 um in that round and gave them repeaters (ECO log of the second round's functional step at ss). All of them meet timing, and sign-off passes. The detour step assumes that a detour comes back at the next route, and has no way to route the net short instead. This stands as a weakness of the flow.


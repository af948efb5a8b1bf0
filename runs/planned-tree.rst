Planned tree
============

The first attempt of the redesign for release 2.0: the core clock tree built by the flow's own script in five stages below the pin (plan, section Core clock tree) instead of the tree builder, with measured pads, and the read return's tag queue in a fence in the centre column.
Every figure is the latest core sink's late arrival at ss_100C_1v60 from the ``core_clk`` pin driven by a ``clkbuf_16``, without derates, as the specification now gives the insertion, unless it says otherwise.
Release 1.2 reads 3.595 ns in this view (4.152 ns in the sign-off view), routed and extracted.

Tree stage on placement parasitics
----------------------------------

Each row is one run of the tree stage (``flow/cts.tcl``) on a scan database, without pads, in a folder of its own; the cause in each row decided the next.

.. list-table::
   :header-rows: 1

   * - placement
     - tree
     - latest sink, ns
     - what limited it
   * - release 1.2
     - gates over 16 registers, leaves over 32, one root per branch
     - 4.047
     - the mux drove 55 roots: 1.25 ns, slew 1.35 ns
   * - release 1.2
     - leaves over 24 in 300 um, 32 branches
     - 3.497
     - the mux into 32 roots, 0.90 ns and a slew of 0.80 ns
   * - release 1.2
     - as above, with four feed buffers ahead of the roots
     - 3.337
     - one stage more; the latest sinks in the west channel (APB bridge) and the tag queue, 2.4 to 2.8 mm out
   * - tag queue fenced at 1,350 um
     - gates over 12 registers, 17 roots on the mux
     - 3.040
     - 2,413 register clock pins over sign-off's 150 ps at tt (gate slews of 0.40 ns at ss)
   * - as above
     - gates over 9 registers in 90 um
     - 3.317
     - 1,070 gate clones, 33 branches and two feed buffers again
   * - as above
     - two branches a root
     - 2.906
     - 40 clock pins at 151 ps at tt
   * - as above
     - clock wires at the extracted RC of release 1.2 (0.193 fF/um)
     - 2.966
     - the mux into 17 roots, 0.67 ns
   * - as above
     - a copy of the mux for the east half of the roots
     - 2.803
     - 1,109 gates; the global route of an earlier tree of this kind stopped at 2,020 overflow (GRT-0116)
   * - as above
     - gates level with the taps over at most 4 leaves
     - 3.068
     - gate slews of 0.64 ns
   * - as above
     - gates over at most 2 leaves in 200 um
     - 3.147
     - 51 branches, feed buffers again
   * - as above
     - branches over up to 10 taps and gates
     - 2.797
     - 217 gates; worst clock pin 0.133 ns at tt
   * - release 1.2
     - the same tree
     - 2.977
     - the tag queue and its issue registers, 2.4 to 2.8 mm out
   * - release 1.2
     - roots shared only where one wire of 1.4 mm reaches both branches (after the routed run below)
     - 3.093
     - 24 roots, 0.64 ns at the mux outputs; on the global routes 3.670 ns, where one root's 1.4 mm wire to the rebuild queue's branch took 1.2 ns (slew 0.74 ns); not kept

Global route
------------

The fence's gain did not survive global routing. The issue fields and the queue's read side crossed the west of the die, where the west channel, the rebuild queue and the APB bridge already fill the tracks, and the overflow sat between the west SRAM column and the centre (x below 900 um, y 900 to 1,500 um) and, with the fence at 1,350 um, in lane 9, whose cells the placer had left unspread.

.. list-table::
   :header-rows: 1

   * - placement
     - tree
     - global route
     - wire
   * - fence at 1,350 um
     - gates over 12 registers, 595 pads
     - stopped, 2,020 overflow (GRT-0116)
     - 7.26 m
   * - fence at 1,350 um
     - gates level with the taps, 241 pads
     - stopped, 1,833 overflow (GRT-0116)
     - 7.21 m
   * - fence at 1,590 um
     - as above
     - still over capacity after 43 of 50 extra rounds, stopped by hand
     - not reached
   * - release 1.2, no fence
     - as above
     - converged, no overflow
     - 6.70 m (release 1.2: 6.57 m)

The fence was therefore dropped, and the flow keeps release 1.2's floorplan and placement, with the new tree.

Routed
------

The tree of the last row, on release 1.2's placement, went through the flow of commit 66fad9b in a folder of its own: the tree stage (410 pads), timing repair in both modes, global route with its repairs and antenna diodes, and detailed route (no violations after 18 iterations).
Each figure below was read from the ``core_clk`` pin driven by a ``clkbuf_16`` without derates at ss_100C_1v60; the extracted column uses the kit's maximum rules, as sign-off does.

.. list-table::
   :header-rows: 1

   * - level
     - placement (tree stage)
     - global routes
     - extracted (detailed route)
   * - mux outputs
     - 0.537 to 0.596
     - 0.625 on the latest path
     - 0.557 to 0.632
   * - roots
     - 1.013 to 1.219
     - 1.206 on the latest path
     - 1.072 to 1.282, slew up to 0.751
   * - branches
     - 1.378 to 1.902
     - 1.980 on the latest path
     - 1.514 to 2.251
   * - taps
     - 2.253 to 2.569
     - 2.741 on the latest path
     - 2.478 to 2.970
   * - leaves
     - 2.597 to 2.974
     - 3.176 on the latest path
     - 2.706 to 3.346
   * - latest sink
     - 2.977 (a tag queue register)
     - 3.182 (lane 9, behind a pad)
     - 3.355 (lane 1, behind a pad)
   * - sign-off view: latest, skew
     - 3.487, 0.399
     - 3.753, 0.611
     - 3.974, 0.681

Release 1.2 reads 3.595 ns on its routed, extracted layout, so the planned tree gains 0.24 ns, and misses the limit by 0.355 ns. Its skew, 0.681 ns in the sign-off view, misses the 0.6 ns that release 1.2 met, and one clock net is over the slew limit at ss (1.083 ns at ``core_clk_branch_2/A``).

What the routed tree shows:

- The latest path runs through ``core_clk_root_1``, whose wire reaches two branches in different directions: 2,555 um, 25% of it on met1 and met2. The root took 1.12 ns to its branch's output against 0.5 to 0.6 ns elsewhere, and passed a slew of 0.75 ns. Sharing a root between two branches bounded their distance apart (700 um) but not the root's whole wire.
- Both late paths after placement run through a pad. The pads were sized on placement parasitics, where those taps were early; on the routed wires their branches were no longer early, and the pad made them the latest. Pads must be planned on routed parasitics, or with the routed spread as their margin.
- The trunk above the leaves stays mostly on met3 and met4 (82% of the root and branch wire, 94% of the tap wire). The leaf nets, 127 mm in all, run 91% on met1 and met2, as in release 1.2.
- From placement to extraction the latest sink moved 0.38 ns, as on the release 1.2 tree (0.30 to 0.43 ns), so the routed margin in the budget, 0.15 ns, was too small by more than half.
- Sharing a root only within a 1.4 mm reach (the row after the last in the first table) made it worse on the global routes, 3.670 ns: a single root wire of 1.4 mm took 1.2 ns there, against about 0.6 ns on placement parasitics. The stage length of 1.4 mm that the budget allowed a ``clkbuf_16`` is too long once routed.

.. image:: planned-tree.png
   :alt: The routed planned tree of run planned-tree on release 1.2's placement: red is the core clock trunk from the two muxes through the roots and branches (and the pads ahead of taps), orange the taps, gates and leaves, grey the cell density, dark blocks the SRAMs

The picture is drawn from the detailed route (before the antenna rounds) by ``flow/route_picture.py``. The trunk fans out from the bank above the ``core_clk`` pin. ``core_clk_root_1``, on the latest path, drives two branches near the south-west corner of the west column, at (246, 321) and (411, 764) um, from the bank at (1,369, 245) um: 1.64 mm of half-perimeter, routed as 2.56 mm.

Antenna rounds, and what was not run
------------------------------------

The antenna rounds after the detailed route stopped on a pin without an access point beside the new diodes (``DRT-1231`` on ``u_lane8/read_pointer[1]``'s ``RESET_B``), in the first round's route. The error carries only its number, so the rounds now capture the router's messages and free the named pin's net (commit 4a1eaf7, then ca1f77a). Rerun, the route went on, but sat at 1,541 violations (1,403 shorts, 137 spacing) from the 5th to the 64th iteration, in two rounds, and the run was stopped in its third round.
The ECO stage then ran (one round) on the detailed route as it stood before the antenna rounds, to try its steps. Each step read the routed database on its own extraction, before and after its edits:

.. list-table::
   :header-rows: 1

   * - step
     - before: setup, hold, slew and capacitance misses
     - after
   * - clock pins at tt
     - +2.975, +0.053, 6
     - unchanged
   * - func at ss
     - +0.018, +0.297, 574
     - +0.188, +0.297, 17
   * - func at tt, ff
     - hold +0.059, +0.055
     - hold +0.138, +0.080
   * - shift at ss, tt, ff
     - hold -0.190, +0.038, +0.025; 16 misses at ss
     - hold +0.117, +0.081, +0.080; 16 misses at ss
   * - scan inputs at ss, tt, ff
     - hold +0.117, +0.095, +0.052
     - no cell needed

Its detailed route stopped on the same pin without access (``u_lane8/read_pointer[1]``'s ``RESET_B``, with no new diode beside it, so the diodes are not the cause), freed that pin's net (the lane's reset net), and was at 4,946 violations after its fifth iteration when it was stopped to land the work. So the ECO stage's route, antenna rounds and check, the final stage and sign-off did not run on this tree, and its skew miss was not mended.

The pin without access: cause and fix
-------------------------------------

The pin was never without access points. Read on the detailed route in a session of its own, ``u_lane8/read_pointer[1]``'s ``RESET_B`` holds three preferred access points, and the router's own pin access, run again there, finds every standard-cell pin reachable but the same six as in the first detailed route (and as in every detailed route of release 1.2). Its neighbours are the same cells in the same places in both databases.
What did differ: the 1,541 violations at which the rerun sat are exactly the count at which the stopped route stood when it stopped (at 70% of its first iteration), and the rerun began its first iteration with them ("Completing 10% with 1541 violations"). A detailed route that stops on ``DRT-1231`` leaves its state in the session, and a second route in the same session starts from it and never clears it.
So the retry now runs in a new session (commit e2ad2d8): the script frees the named pin's net, writes the database and exits with status 3, and ``flow/route_session.sh`` starts the next session from that database. Run on this detailed route with the flow otherwise as above:

.. list-table::
   :header-rows: 1

   * - antenna rounds after the detailed route
     - retry in the same session
     - retry in a new session
   * - first round
     - stopped on the pin, then 1,541 violations from the 5th to the 64th iteration
     - stopped on the pin; the new session converged to 0 violations
   * - second and third rounds
     - 1,541 again; stopped by hand in the third
     - 0 violations each, without a stop
   * - antenna nets left
     - not reached
     - 1, for the ECO stage's rounds

The ECO stage on the routed tree
-------------------------------

With the routes converging, the ECO stage ran on the antenna rounds' database in the same folder, with the clock balance of commit ce9cff6 at the head of each round (restored from release 1.2: pads planned on the routed database's own extraction at ss, to a spread of 0.52 ns in the sign-off view).

.. list-table::
   :header-rows: 1

   * - round
     - clock steps
     - ECO's own check after the round's route (worst setup and hold; electrical misses at ss)
   * - 1 (flow of commit ce9cff6)
     - balance: 44 pads, spread 0.689 to 0.520 ns in the sign-off view
     - setup +0.424 ns at ss; hold +0.297, +0.135, +0.078 ns (func ss, tt, ff) and +0.087, +0.062, +0.058 ns (shift); 53 misses at ss, clock-pin slew 124 ps at tt: ``core_clk_branch_1`` and ``_2`` (1.05 and 1.09 ns behind the shared root), the tag queue's gate clones (0.80 ns behind ``core_clk_branch_13``), seven antenna diodes and signal pins up to 0.85 ns on nets that the route had changed
   * - 2 (clock step at ss added ahead of the balance, commit 8a5c9da)
     - clock step: repeaters on eight root and branch nets over 0.60 ns, four of them at 0.61 to 0.65 ns; then balance: 83 pads, two of them (0.7 ns) ahead of ``core_clk_root_1``
     - setup -0.313 ns at ss, hold -0.23 to -0.50 ns at every corner in both modes; the latest core sink at 4.159 ns, behind the two pads ahead of ``core_clk_root_1``

The second round's cause: the balance read the nets that the clock step had changed without their wires, on placement estimates, which gave ``core_clk_root_1``'s subtree (its wire of 2.6 mm now cut by a repeater) as 0.7 ns early. Padded by that much, it became the latest once routed, and every hold path between it and the rest of the tree missed. The stage was stopped there. Fixes, both in the flow from commit 6c5f286: the balance runs first in each round, on the routed database, and the clock step after it; and the clock step's target at ss is 0.70 ns instead of 0.60 ns, so that a repeater, which adds a stage, goes only where the slew it cures slows the next cell (commit 8c050ec).

Sign-off on the first round's layout
------------------------------------

The first round's database went through the final stage (fill, GDS) and the sign-off command (version 1.6d) in a folder of its own, to learn what else the new flow leaves open; it is no release. The project's clock report read it with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - planned tree, first ECO round
     - release 1.2
   * - core insertion at ss, from the pin driven by a ``clkbuf_16``, no derate
     - 2.842 to 3.338 ns
     - 3.595 ns latest
   * - sign-off view at ss: latest, skew
     - 3.959 ns, 0.518 ns (0.327 ns at tt, 0.215 ns at ff)
     - 4.152 ns, 0.537 ns
   * - sign-off's checks
     - SIGNOFF FAIL: 25 passed; failed ``rtl``, ``antenna``, ``electrical``, ``record``
     - SIGNOFF PASS

.. image:: planned-tree-eco.png
   :alt: The planned tree's layout after the first ECO round, drawn by the final stage: red is the core clock trunk from the mux and its copy through the roots, branches and pads, orange the taps, gates, leaves and the balance's pads, grey the cell density, dark blocks the SRAMs, blue boxes the lane tiles

What sign-off failed, and what the flow now does about each:

- ``electrical``, slew at ss (53 pins, the worst ``core_clk_branch_2/A`` at 1.099 ns and ``core_clk_branch_1/A`` at 1.051 ns; at tt one pin at 0.752 ns): the clock step at ss now runs in each round, after the balance, with its target at 0.70 ns.
- ``electrical``, port buffers: ``core_clk`` met two cells, the mux and its copy. Sign-off requires a buffer or pad at every port, and the one mux alone at the pin passed on release 1.2, so the tree stage builds no copy by default (commit 32e9d0f). That costs the copy's gain: the same placement reads 3.243 ns at placement with one mux against 2.977 ns with two, since the one mux drives all 19 roots.
- ``antenna``: one net (``u_decoder1/stage1_symbols[7]``, ratio 464 against 400) that the round's three antenna rounds left; later rounds would take it up.
- ``record``: the count of excepted endpoints, 39,214 against the 39,202 recorded for release 1.2; a new layout records its own.
- ``rtl``: "2 of 678 outputs differ from the RTL" (``sch_scrub_cmd[36]`` and ``[39]``), "1441 of 13431 registers' next states differ", "22 of 405 macro inputs differ", with 184 registers of the RTL and 113 of the final netlist without a partner, in 3,508 s (834 s on release 1.2, where every point was proved or passed 64 random runs). On the same layout ``equiv`` (the synthesis netlist against the final one) and ``gatesim`` (the bench's 24 runs on the final netlist) passed. Run again alone with ``--only rtl`` (no other sign-off check beside it), the same final database passed, 7 of 7 items in 328 s, and so did the ECO round's databases after the clock balance, after the repair at ss, after all the round's edits and after its route (321 to 325 s each), the routed tree before the ECO stage and release 1.2's layout. The full run had shared the machine with a clean build, a trial route and the CI run, and took ten times as long. No change of the design or the flow follows from it; the failed run stands as this layout's result, and a sign-off run of a release must run on an idle machine.

Time of each step in a round, at eight threads: balance 169 s, each of the seven ECO steps 99 to 163 s, scan-input hold 80 to 92 s a corner, detailed route 1,121 s, antenna rounds 1,536 s (three rounds, one net left), checks about 40 s each.

Time of each stage, in a folder of its own at four threads (eight for the detailed route), not a clean build: tree 236 s, repair in the functional mode 146 s and in shift mode 75 s, global route with its repairs and diodes 1,603 s, detailed route 2,881 s.

The clean build, as far as it went
----------------------------------

``make signoff`` on a clean clone of commit 32e9d0f (one mux, no copy; the ECO stage as above) was started with an empty build folder and HOME. Its placement is release 1.2's, byte for byte. It read 3.243 ns at the tree stage and reached the detailed route (0 violations) before this record was written. Read there with the kit's maximum extraction at ss, its latest core sink is 4.025 ns: ``core_clk_root_1``'s output at 1.282 ns, ``core_clk_branch_2``'s at 3.001 ns. That root's wire is 2,690 um, 51% of it on met1 and 17% on met2, where run ``planned-tree`` routed the same root over 2,555 um with 25% on met1 and met2.
The global route already put it there: its guides hold 1,594 um on met1 and 621 um on met2 (517 um and 469 um in run ``planned-tree``), although the flow sets the clock layers to met3 and met4 (``set_routing_layers -clock``) and the router found 2,683 clock nets. Other root nets show the same, less: ``core_clk_root_14`` has 849 um of met1 guides. The clock layer range does not bind the trunk's nets, and that, more than the stage count, is what the routed trunk loses. It is the global route itself: in a trial copy of the global-route stage on run ``planned-tree``'s repaired database, ``core_clk_root_1``'s guides held 498 um on met1 and 452 um on met2 right after the first ``global_route``, before any incremental repair or antenna step (``core_clk_root_14``: 291 and 784 um; ``core_clk_root_5``: 218 and 439 um).

Next
----

- Find why the global route's clock layer range does not bind the trunk nets, and keep them on met3 and met4: a root wire half on met1 took 1.7 ns to its branch.
- A root shared by two branches in different directions makes the longest trunk wire: share a root only where its whole wire stays short.
- The one mux over 19 roots costs 0.27 ns at placement against the mux and its copy, which the port rule forbids; fewer roots (three branches a root read 3.139 ns) or a lighter root cell may take some of it back.
- Removing the clock gates of the far groups (the tag queue slots, 2.4 to 2.8 mm out) is an RTL change that no run has tried.

Runs
====

Each row is one run of the flow or of sign-off that decided something. The records beside this table give the tool's lines, the cause and the fix.
Timing at placement is at ss_100C_1v60 with ideal clocks, 5% derates, 10% on the SRAMs and 0.4 ns of setup uncertainty, after the constraints are read again on the placed database.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - `first-synthesis <first-synthesis.rst>`_
     - 1910a2f
     - synthesis
     - 45,055
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2.137 mm2 of cells and macros
   * - `first-placement <first-placement.rst>`_
     - 1910a2f
     - placement
     - 45,055 before repair
     - -3.61
     - -802.7
     - not timed
     - congested, not counted
     - not run
     - die 2,718 x 1,812 um
   * - `trial-tree <trial-tree.rst>`_
     - 1910a2f
     - trial clock tree
     - as above
     - not used
     - not used
     - not timed
     - not run
     - not run
     - as above
   * - `placement <placement.rst>`_
     - 376ae74, flow e0a2325
     - placement
     - 41,865 before repair
     - 0.00 (worst +0.88)
     - 0.00
     - not timed
     - 808 congested gcells
     - not run
     - die 2,718 x 1,812 um, 45.1%
   * - `designed-tree <designed-tree.rst>`_
     - 376ae74, flow of this commit
     - core clock tree
     - as placement
     - 0.00 (worst +0.34)
     - 0.00
     - not timed
     - not run
     - not run
     - as placement
   * - `congestion <congestion.rst>`_
     - 376ae74, flow of this commit
     - placement and core clock tree
     - 41,865 before repair
     - 0.00 (worst +1.30)
     - 0.00
     - not timed
     - 0
     - not run
     - die 2,718 x 1,812 um, 45.1%
   * - `scan-and-tree <scan-and-tree.rst>`_
     - 376ae74, flow of commit 3366c91
     - scan chains, core clock tree, repair after the tree
     - 41,865 before repair
     - 0.00 (worst +0.78, both corners)
     - 0.00
     - +0.10 ns in both modes after 1,567 hold buffers
     - not routed
     - not run
     - die 2,718 x 1,812 um (4,925,016 um2)
   * - `first-route <first-route.rst>`_
     - 376ae74, flow of commit 324c1ad
     - routed, filled, GDS, whole sign-off run
     - 70,017 placed (with 15,395 diodes)
     - +0.536 (setup met)
     - 0.00
     - -0.148 ns, at most four endpoints per mode and corner
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 52.6% of the core
   * - `leaf-clusters <leaf-clusters.rst>`_
     - 376ae74, scan stage of commit 0fc0c81
     - trial core trees on placement parasitics
     - as scan-and-tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - as scan-and-tree
   * - `closure-placement <closure-placement.rst>`_
     - 376ae74, flow of commit 46c8cb8
     - placement, tree and global route, in five runs
     - as first-route before routing
     - +0.07 on the global routes (variant AB)
     - 0.00
     - +0.30 ns on the global routes (variant AB)
     - 0 for variant AB; three runs did not converge
     - not run
     - die 4,925,016 um2
   * - `closure <closure.rst>`_
     - 376ae74, flow of commit 46c8cb8
     - routed, filled, GDS, whole sign-off run (before the ECO stage)
     - 62,690 placed (with 5,792 diodes)
     - -0.121 (func, ss, four clock-gate enables)
     - -0.23
     - +0.028 ns worst, met in both modes at every corner
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 52.7% of the core
   * - `closure-eco <closure-eco.rst>`_, six gates a branch
     - 376ae74, flow of commit 43acead
     - core clock tree and global route (trial, reverted)
     - as closure
     - not used
     - not used
     - not timed
     - not counted
     - not run
     - as closure
   * - `closure-eco <closure-eco.rst>`_, first ECO round
     - 376ae74, flow of commit 46a5ea7
     - ECO, routed, filled, GDS, whole sign-off run
     - 63,012 placed (with 5,827 diodes)
     - -0.053 (func, ss, two clock-gate enables)
     - -0.066
     - +0.018 ns worst, met in both modes at every corner
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 52.8% of the core
   * - `closure-eco <closure-eco.rst>`_, second ECO round (release 1.0)
     - 376ae74, flow of commit 99799f2
     - ECO twice, routed, filled, GDS, hand-off views, whole sign-off run
     - 63,050 placed (with 5,836 diodes)
     - +0.242 (setup met)
     - 0.00
     - +0.039 ns worst, met in both modes at every corner
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 52.8% of the core
   * - `electrical-eco <electrical-eco.rst>`_, first try
     - 376ae74, flow of commit 9f4e97c
     - third ECO round, routed, filled, GDS, hand-off views, whole sign-off run
     - not counted
     - -0.939 (func, ss, reset crossing)
     - -0.939
     - -0.051 ns (shift, tt)
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2
   * - `electrical-eco <electrical-eco.rst>`_, trial with clones
     - 376ae74, flow of commit 41016db with a working-tree ECO step
     - third ECO round, routed, filled, partial sign-off run
     - not counted
     - met
     - 0.00
     - -0.456 ns (shift, ss)
     - 0
     - router clean; deck not run
     - die 4,925,016 um2
   * - `electrical-eco <electrical-eco.rst>`_, third try
     - 376ae74, flow of commit b244440
     - third ECO round, routed, filled, GDS, hand-off views, whole sign-off run
     - 64,304 placed
     - +0.210 (setup met)
     - 0.00
     - -0.078 ns (shift, tt)
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 53.0% of the core
   * - `electrical-eco <electrical-eco.rst>`_, fourth round
     - 376ae74, flow of commit d648e3a
     - fourth ECO round, routed, filled, GDS, hand-off views, whole sign-off run
     - 64,343 placed
     - +0.210 (setup met)
     - 0.00
     - -0.020 ns at one endpoint (shift, ff)
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 53.1% of the core
   * - `electrical-eco <electrical-eco.rst>`_, sixth round
     - 376ae74, flow of commit e4e5ab7
     - sixth ECO round, routed, filled, GDS, whole sign-off run: SIGNOFF PASS
     - 64,363 placed
     - +0.218 (setup met)
     - 0.00
     - +0.077 ns worst, met in both modes at every corner
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 53.1% of the core
   * - `clock-balance <clock-balance.rst>`_, seventh round
     - 376ae74, flow of commit 156b56d
     - seventh ECO round (core clock balance), routed, filled; sign-off stopped after slack and electrical: electrical open (5 slew pins at ss on one net, worst 0.766 ns); core skew 0.531 ns at ss on the kit's extraction
     - not read
     - setup met in every mode and corner
     - 0.00
     - met in both modes at every corner
     - 0
     - 0 (router)
     - die 4,925,016 um2
   * - `clock-balance <clock-balance.rst>`_, eighth round
     - 376ae74, flow of commit cf68248
     - eighth ECO round, routed, filled, GDS, whole sign-off run: SIGNOFF PASS; core skew 0.537 ns at ss (met), insertion 4.152 ns (open)
     - 64,642 placed
     - +0.217 (setup met)
     - 0.00
     - +0.079 ns worst, met in both modes at every corner
     - 0
     - 0 (router and KLayout deck)
     - die 4,925,016 um2, 53.1% of the core
   * - `tree-redesign <tree-redesign.rst>`_
     - 376ae74, flow of commit cf68248 with the trial patch and script of commit b7a6a26
     - clock tree stage only, thirteen variants on the scan database of the release 1.2 rebuild, placement parasitics at ss: core insertion 3.744 ns at best (the flow's own tree), 3.747 to 5.088 ns for the twelve changes
     - not counted
     - not used (before repair)
     - not used
     - not timed
     - not run
     - not run
     - as in ``clock-balance``
   * - `planned-tree <planned-tree.rst>`_
     - 376ae74, flow of commit 66fad9b (tree stage variants up to commit b99aac1)
     - planned tree: tree stage variants on placement parasitics, global routes with and without a tag queue fence, and one tree routed (detailed route, no violations) on release 1.2's placement: core insertion 3.355 ns routed and extracted (2.977 ns at placement, 3.182 ns on the global routes), skew 0.681 ns in the sign-off view; antenna rounds in new sessions (commit e2ad2d8) converged; first ECO round with the routed balance (commit ce9cff6): 3.338 ns, skew 0.518 ns, SIGNOFF FAIL (clock slew at ss, one antenna net, the core_clk port, the endpoint record, rtl under load); second round stopped (4.159 ns)
     - not counted
     - +0.18 on the global routes
     - 0.00
     - +0.34 ns on the global routes
     - 0 without the fence, 1,833 and 2,020 with it
     - 0 (router)
     - die 4,925,016 um2
   * - `trunk-stages <trunk-stages.rst>`_
     - 376ae74, tree stage of commit ce9cff6 and a trial copy of it
     - tree stage trials on release 1.2's placement: relays every 1,000 um, shorter branches, a second mux copy, inverting roots and branches, and a wider pad margin; core insertion 2.977 ns at placement at best (the planned tree), 3.021 to 3.377 ns for the other trunks, none kept; double spacing on the trunk: GRT-0183 in repair on the global routes, and 3.300 ns against 3.355 ns when given to the detailed route alone
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - die 4,925,016 um2
   * - `trunk-route <trunk-route.rst>`_
     - 376ae74, flow of commits 08163b5 (global route on) and 63c0208 (ECO stage); earlier stages from the clean build of 32e9d0f
     - the trunk nets routed alone on met3 and met4: detailed route with 0 violations, core insertion 2.787 to 3.440 ns routed and extracted (4.025 ns before); first ECO round: setup -1.073 ns at ss, hold -0.117 ns, 36 electrical misses at ss, latest sink 4.267 ns in the sign-off view after the clock step; second round stopped with GRT-0703 in the timing repair; first round again with the hold guard of 1.5 ns (commit 9bbdc58): setup +0.123 ns at ss, hold -0.117 ns, 43 electrical misses at ss; not signed off
     - not counted
     - -1.073 after the first ECO round
     - -7.80
     - -0.117 ns after the first ECO round
     - 0
     - 0 (router)
     - die 4,925,016 um2
   * - `root-split <root-split.rst>`_
     - 376ae74, clean build from synthesis of commit 1ed6513, ECO stage of commit 481d1e1
     - a root for each branch of the one shared root over 1,400 um (20 roots); ECO steps read changed nets on raised estimates, detoured nets get repeaters along their route, lane cells outside their tile keep their repair; core insertion 2.807 to 3.440 ns routed and extracted; first ECO round: timing closed in both modes at every corner, 32 electrical misses at ss; second round: 3 at ss, 2 at tt and ff, all on one net whose repair buffer the step kept in a lane tile (fixed in commit d4dfc46); the stage stopped at its third round; a third round by hand with commit d4dfc46 on that database (a trial) checked clean in every mode at every corner; sign-off on that trial: SIGNOFF FAIL, 25 passed, routing, parasitics and lvs failed on one open net (fixed in commit 2b92db5) and record on the excepted endpoints
     - not counted
     - +0.182 at ss after the second ECO round
     - 0.00
     - +0.080 ns at ff after the second ECO round
     - 0
     - 0 (router)
     - die 4,925,016 um2
   * - `clean-signoff <clean-signoff.rst>`_
     - 376ae74, stages to the route from the clean build of commit 1ed6513 (run root-split), ECO stage, final database and hand-off views of commit cdaa0f7
     - sign-off, release 2.0: three ECO rounds, the third clean in every mode at every corner (the first two each left port nets open, found by the extraction and routed again in the next round); SIGNOFF PASS with --record (29 passed) and with --release (30 passed); project checks pass except the clock report's insertion, 2.978 to 3.471 ns from the pin driven by a ``clkbuf_16`` without derates (4.020 ns in the sign-off view, skew 0.518 ns)
     - 63,545 placed
     - +0.176 (func, ss)
     - 0.00
     - +0.082 ns (shift, ff)
     - 0
     - 0
     - die 4,925,016 um2, 52.9% with the macros
   * - `ungated-trial <ungated-trial.rst>`_
     - 376ae74, tree stage of commit ce3fbbe on copies of run root-split's scan database
     - tree stage trials with clock gates bypassed (finding R9), not functional and not routed: latest core sink 3.275 ns at placement with every gate, 3.162 ns without the tag queue's 16 gates, 3.073 ns without the read return's 24, whose latest path is then an ungated register behind mux, root, branch, tap and leaf
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - die 4,925,016 um2
   * - `feed-trial <feed-trial.rst>`_
     - 376ae74, release 2.0's final database and sign-off's parasitics; tree stage of commit dd8bcae, with a feed-group figure added in a copy, on copies of run root-split's scan database
     - readings and tree-stage trials, not routed: 7,093 of 7,514 core sinks read over 3.0 ns on release 2.0 (earliest 2.978 ns); the latest path's root and branch drive 0.35 and 0.37 pF; routed trunk wire 9 to 21% over the tree stage's estimate; two feeds under the mux: latest sink 3.265 ns at placement against 3.275 ns, not kept
     - not counted
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - die 4,925,016 um2
   * - `queue-fence-trial <queue-fence-trial.rst>`_
     - 376ae74, flow of commit dd8bcae with trial changes to the floorplan (not committed), from empty folders
     - the tag queue in an exclusive fence beside the mux and the issue pins at the foot of the west edge, to the tree stage and global route: latest core sink 2.951 ns at placement (3.031 ns with the head multiplexer in the fence) against 3.275 ns, now under the north pins; global route stopped with GRT-0116, 15,775 overflow in the south-west, 8.65 m of wire; not kept
     - not counted
     - +0.85 at placement (worst)
     - 0.00
     - not timed
     - 15,775 (GRT-0116)
     - not run
     - die 4,925,016 um2
   * - `empty-build <empty-build.rst>`_
     - 376ae74, commit dd8bcae from an empty folder in one go (``make signoff``)
     - sign-off, release 2.1: the ECO stage's three rounds with the open-net search (three nets found open after the first two routes and routed again in their rounds, the third round clean in every mode at every corner); SIGNOFF PASS (29 passed) in ``make signoff`` and with --release (29 passed; lock not applicable in the clone, LOCK PASS in the main checkout); project checks pass except the clock report's insertion, 2.984 to 3.478 ns from the pin driven by a ``clkbuf_16`` without derates (4.026 ns in the sign-off view, skew 0.518 ns); ``make signoff`` 6 h 6 min from an empty folder
     - 63,546 placed
     - +0.179 (func, ss)
     - 0.00
     - +0.078 ns (shift, ff)
     - 0
     - 0
     - die 4,925,016 um2, 52.9% with the macros
   * - `lane-change-build <lane-change-build.rst>`_
     - 179f351, flow of commits 2aa5918, 3b1206e and b1a9c50 from an empty folder
     - first build: global route stopped with GRT-0116 (3,805 overflow, 7.94 m of wire), after the legalizer packed lanes 7 and 9 (placement) and lane 5 (tree stage) into their fence corners where a cell straddled a fence edge; control build of the earlier RTL converged (6.69 m, no overflow); second build with every fenced cell moved inside its fence: every lane spread evenly, routed clean; its ECO route crawled (573 violations after fifteen iterations) after the incremental global route removed 1,826 other nets' wires; third build's ECO stage with ``-allow_congestion``: clean in its third round; SIGNOFF PASS (28 passed) with --record; --release against the old record failed only on excepted endpoints; sign-off, release 2.2: --release on the new record SIGNOFF PASS (29 passed); project checks pass except the clock report's insertion, 3.479 ns (4.032 ns in the sign-off view, skew 0.522 ns); six short nets routed 1.3 to 4.0 mm round in the first ECO round and given repeaters along those routes in the second (``phy_rd4_data[12]`` at 1.569 ns of setup slack)
     - 41,828 after synthesis; 63,535 placed
     - +0.202 (func, ss)
     - 0.00
     - +0.077 ns (shift, ff)
     - 3,805 (first build); none in the second
     - 0
     - die 4,925,016 um2, 52.9% with the macros
   * - `rebuild-reset-test <rebuild-reset-test.rst>`_
     - 179f351, testbench of commit f36aa94
     - source checks: the log run's new core-reset sweep over the rebuild queue's fetches fails on the queue without the reset of its fetch flag (steps 3 and 6) and passes on the RTL; ``make sources`` passes (bench 27 of 27, coverage 98.571% and 97.955%, mutants 96.667% and 90%); the bench's runs took 72 s in all; gate-level runs pass on the synthesis netlist (12 of 12), the final netlist not run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

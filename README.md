# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells after synthesis (64,642 placed in run `clock-balance`, eighth round, with buffers, clock tree and diodes) and seven SRAMs.

![Placed ckd_top: three 2 kbyte SRAMs in the west column, four 1 kbyte SRAMs in the east wing, the lane band along the south edge](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).
Runs and their records are in [runs/](runs/README.rst).

## Status

The current release is **release 1.2**, the layout that `make signoff` builds from commit cf68248. It passes sign-off (SIGNOFF PASS, 29 checks passed, sign-off version 1.6d), and one limit of the specification is missed: the core clock tree's insertion, 3.595 ns against 3.0 ns at ss_100C_1v60 (the specification counts it from the `core_clk` pin driven by a `clkbuf_16`, without derates; 4.152 ns in the sign-off view, with a `buf_2` at the pin and 5% derates).
The figures in the table come from run `clock-balance` (runs/clock-balance.rst), eighth ECO round, on that layout.

Release 2.0, the redesign of the core clock tree, is not done, and no layout of it has passed sign-off. From commit 66fad9b on, the flow builds a planned five-stage tree (plan, section Core clock tree) in place of the tree builder, and one ECO stage replaces the eight ECO rounds of release 1.2; release 1.2 is built from commit cf68248. What the redesign has given so far (runs `planned-tree`, `trunk-stages`, `trunk-route` and `root-split`):

- The planned tree on release 1.2's placement read 2.977 ns at placement, 3.355 ns routed and extracted, and 3.338 ns after the first ECO round with the clock balance on the routed wires (skew 0.518 ns in the sign-off view, against 0.537 ns for release 1.2). Sign-off on that layout failed (SIGNOFF FAIL, 25 checks passed): clock slew at ss (53 pins, up to 1.099 ns), one antenna net, the `core_clk` port, which met the mux and a copy of it instead of one cell, the count of excepted endpoints against release 1.2's record, and `rtl`, which then passed on the same database run alone. The flow now answers each of these (a clock step at ss in each ECO round, no mux copy), but without the copy the same placement reads 3.243 ns at placement instead of 2.977 ns; if routing adds what it added to this tree before (0.38 ns), that is about release 1.2's 3.595 ns, an estimate that the next item's routed run replaces.
- The trunk on the clock layers (run `trunk-route`, commits 08163b5 and 63c0208): the global route had put half of one root's 2.7 mm wire on met1, since met3 and met4 are full where the trunk leaves the mux. The trunk nets are now routed alone at the end of the global route, and again before each ECO round's detailed route, and a clean build read **3.440 ns** routed and extracted, with one mux as the port rule requires: the best routed figure with one mux, 0.155 ns under release 1.2, still 0.44 ns over the limit. Its ECO stage did not converge.
- A root for each far branch and an ECO stage that reads its changed nets (run `root-split`, commits 1ed6513 to 481d1e1, then d4dfc46): the one root whose wire passed 1,400 um (0.80 ns of slew at ss) now drives one branch, and its neighbour has a root of its own. The ECO steps read unrouted nets on their placement estimates, raised by 1.15 for the routes' extra load, where they had read bare pins; a detoured net gets repeaters along its route; lane cells already outside their tile keep their repair. A clean build from synthesis read 3.440 ns routed and extracted again (the same latest path), needed no clock repeater, and closed setup and hold in both modes at every corner in its first ECO round (setup +0.187 ns at ss, hold at least +0.068 ns). After the second round one net still missed slew and capacitance (2.47 ns at ss): the step had kept a repair buffer in a lane tile, 1.2 mm from its driver. Commit d4dfc46 keeps new cells where the step puts them, and a third round run by hand with it on that build's database (a trial, which `make` does not build) checked clean in every mode at every corner. Sign-off on that trial's final database gave SIGNOFF FAIL with 25 checks passed (setup +0.180 ns, hold +0.078 ns, DRC, antenna, IR drop and the rest): `routing`, `parasitics` and `lvs` failed on one net that the trial round's detailed route had left open without reporting it, and `record` on the count of excepted endpoints, which a new layout records. Commit 2b92db5 makes the ECO stage find such nets in its extraction and route them again. No layout that `make` builds from the current flow has been through its ECO stage and sign-off yet. The balance put the latest sink at 3.984 ns in the sign-off view, against 4.152 ns for release 1.2.
- Trunks with relays every 1,000 um, shorter branches, and inverting roots and branches read later at placement (3.021 to 3.377 ns). Double spacing on the trunk's wires stopped the global route's repair (GRT-0183), and given to the detailed route alone it gained 0.055 ns (3.300 ns routed). None is in the flow. A fence that moved the tag queue beside the root gained 0.18 ns at placement and stopped global routing.
- The routes after the first detailed route now converge: a route that stops on a pin without access continues in a new session (`flow/route_session.sh`), since the stopped route's state stayed in its session.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | 256 bits per cycle | 256 | sign-off bench, `closure-eco` |
| write throughput | 256 bits per cycle | 256 | sign-off bench, `closure-eco` |
| read latency, slice pins to front end | at most 12 cycles | 9 | sign-off bench, `closure-eco` |
| bench runs, on RTL and on both netlists | all pass | all pass (bench 27 of 27, gatesim 24 of 24) | `closure-eco` |
| mutants caught | 85% of 30, 70% of 20 | 96.7% of those drawn (15 set aside by the tool), 90% (18 of 20); 3, 90 and 98 survive and are proved to change no output (`make mutant-proofs`) | `closure-eco` |
| line and branch coverage | 90% | 98.6%, 98.0% | `closure-eco` |
| cells after synthesis | about 35,000 (ceiling 105,000) | 41,858 | `closure-eco` |
| die outline at 45% starting utilization, aspect | 45%, 1.5:1; die_area_um2 at most 4,925,016 | 2,718 x 1,812 um (4,925,016 um2) | `closure-eco` |
| setup at every corner, both modes | no negative slack | +0.217 ns worst (func, ss) | `clock-balance`, eighth round |
| hold at every corner, both modes | no negative slack | +0.079 ns worst (ff, both modes) | `clock-balance`, eighth round |
| core clock insertion, from the pin driven by a `clkbuf_16`, without derates | at most 3.0 ns | 3.595 ns at ss_100C_1v60 (open); 4.152 ns in the sign-off view (`buf_2` at the pin, 5% derates) | clock report, `clock-balance`, eighth round |
| core clock skew | at most 0.6 ns | 0.537 ns at ss_100C_1v60, 0.348 ns at tt, 0.232 ns at ff (1.051 ns at ss in `electrical-eco`) | clock report, `clock-balance`, eighth round |
| clock-pin slew | sign-off's 150 ps at tt_025C_1v80 | 122.5 ps worst | `clock-balance`, eighth round |
| slew, capacitance, port buffers | Liberty and the SDC's 0.75 ns | no miss at any corner (46 slew misses at ss in `closure-eco`); every port buffered | `clock-balance`, eighth round |
| Gray bus delay and spread, both corners | 6.0 ns, 1.5 ns | at most 1.33 ns and 1.03 ns at ss | Gray-bus report, `clock-balance`, eighth round |
| clock-domain crossings | every crossing listed and built to its scheme | pass | `clock-balance`, eighth round |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.05% | `clock-balance`, eighth round |
| power on the workload | reported | 161.0 mW at tt_025C_1v80 (66.0 mW in the SRAMs, an estimate on their typical-only view; 26.8 mW in the clock) | `clock-balance`, eighth round |
| DRC, LVS, routing, antennas | clean | clean | `clock-balance`, eighth round |
| utilization, wire | reported | 53.1% of the core with the macros; 5,302 mm | `clock-balance`, eighth round |
| scan | eight chains within 10%, lockup latches | 8 chains of 1,693 to 1,694 flops, 11 lockup latches, shift simulation passes | `clock-balance`, eighth round |

![Routed ckd_top, layout of run `clock-balance`, eighth round: grey shading is the cell density, dark blocks are the seven SRAMs, blue boxes are the ten lane tiles along the south edge; red is the core clock trunk, orange the rest of the core clock tree, and pale blue the other routing](runs/final.png)

Closed: specification and review tables, reference model, RTL of every unit (frozen at commit 376ae74), self-checking testbench with a test for every mutant it can reach and proofs for the ones it cannot, constraints for both modes, release 1.2's flow from synthesis to GDS and the hand-off views (commit cf68248), scan chains with lockup latches and the shift simulation, and the project's own checks (each seen to fail on a bad input under `tests/cases/`).

Open: the core tree's insertion, in `signoff/pending` with every attempt and what limits it, and a clean build of the current flow through sign-off: the last clean build (run `root-split`) closed timing in its ECO stage and stopped with one electrical miss, which the flow's next commit answers, so its ECO stage, final database and sign-off are still to run. Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst), in the integration notes and in the run records: among them, the scrub sequencer counts probe reads taken and not yet returned in ten bits (the scheduler must not hold more than 511), density fill is not checked by the deck, and the SRAMs have a typical-only view.

## Earlier releases

- Release 1.1, commit a4dd322: SIGNOFF PASS; insertion 4.176 ns and skew 1.051 ns at ss in the sign-off view (run `electrical-eco`).
- Release 1.0, commit 99799f2: declared with its misses standing (46 slew misses at ss, sign-off open); insertion 4.119 ns and skew 0.717 ns in the sign-off view (run `closure-eco`).

## Tools

The project needs these installed tools: the machine's sign-off command `signoff` (version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `signoff` judges sign-off. Its verdict SIGNOFF PASS is the only one that counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants), the four-state simulation, the project's checks on bad inputs, the mutant proofs, the flow through placement, early sign-off on the placed database, and the floorplan check |
| `make sources` | sign-off's source checks only |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make repair`, `make grt`, `make droute`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes (`droute` is the detailed route, `route` its antenna rounds, `eco` the ECO stage on the routed database: rounds of the ECO steps, one mode and one corner a step, each round with its detailed route, antenna rounds and a check of every mode and corner, up to three rounds) |
| `make handoff` | the hand-off views under `build/flow/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlists, and the SDC of each mode |
| `make fourstate`, `make scan-shift`, `make check-cases` | the project's own simulations, and its checks on bad inputs |
| `make mutant-proofs` | k-induction proofs that mutants 3, 90 and 98 change no output, each with a planted break that must fail |
| `make gray-report`, `make clock-report`, `make floorplan_check` | Gray-bus and clock-tree reports on the final layout with sign-off's parasitics, and the floorplan check on the placed design |
| `make signoff` | the flow from a clean checkout to the hand-off views, the whole sign-off run, then the project's own checks; it fails if any of them fails |

`build/` holds every result and is never committed. `.ci/run` runs `make ci` on a clean checkout.

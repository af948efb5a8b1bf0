# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells after synthesis (63,535 placed in release 2.2, with buffers, clock tree and diodes) and seven SRAMs.

![Routed ckd_top, release 2.2 (run `lane-change-build`): grey shading is the cell density, dark blocks are the seven SRAMs (three 2 kbyte in the west column, four 1 kbyte in the east wing), blue boxes are the ten lane tiles along the south edge; red is the core clock trunk from the mux through the roots, branches, pads and taps, orange the rest of the core clock tree, and pale blue the other routing](runs/lane-change-build.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings are in [doc/design_review.rst](doc/design_review.rst), and what the level above needs is in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/README.rst); the placement picture of release 2.2 is [runs/lane-change-build-place.png](runs/lane-change-build-place.png).

## Status

The current release is **release 2.2**: the layout of the RTL of commit 179f351, built with the flow of commit b1a9c50 (run `lane-change-build`, runs/lane-change-build.rst). Commit 179f351 moves the lane's write point: every beat offset now writes its group in the strobe cycle after the next slice is captured. Before it, a healthy lane could time out and be declared wedged when lanes at offset 0 and lanes at a higher offset were skewed within the interface's limits (plan, sections Capture and alignment, Elastic buffer and Latency). The testbench's lanes run covers that case, and fails on the earlier lane.
The layout was built in a clean clone: the stages up to the route from the second build of that run, reused by their inputs' content, then the ECO stage, final database and hand-off views by `make signoff` on commit b1a9c50, whose ECO steps route only the nets whose pins changed. The ECO stage checked clean in every mode at every corner in its third round.
Sign-off's command passes: `signoff run signoff/ckd_top.toml --release` on commit 57f5b61 (which carries this layout's record) gave SIGNOFF PASS, 29 checks passed (sign-off version 1.6d; lock passes in the main checkout). Of the project's own checks, all pass except the clock report, which fails on the insertion below. So **the design is not signed off**.
One limit of the specification is missed: the core clock tree's insertion, **3.479 ns** against 3.0 ns at ss_100C_1v60, counted from the `core_clk` pin driven by a `clkbuf_16`, without derates (4.032 ns in the sign-off view, with a `buf_2` at the pin and 5% derates). Release 2.1 read 3.478 ns, release 2.0 3.471 ns and release 1.2 3.595 ns. The miss stands in `signoff/pending` with every attempt and what limits it.
The testbench changed after release 2.2: commit f36aa94 ends the log run with core resets swept over the cycles in which the rebuild queue fetches a row for the sequencer, and fails if a rebuild starts after the release or `REBUILD_COUNT` does not read 0 (run `rebuild-reset-test`). The RTL is unchanged. Sign-off's source checks pass on that commit with release 2.2's coverage and mutant figures; sign-off's gate-level runs of the new bench pass on the synthesis netlist (41,835 cells with the macros, the same count as release 2.2's; every run from four starts), and have not been run on the final netlist, which only a build through the route and ECO stages (about 6 h from an empty folder) makes again.
The figures in the table come from the `--release` run and the project's checks on that layout (run `lane-change-build`), except where another run is named.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | 256 bits per cycle | 256 | sign-off bench, `lane-change-build` |
| write throughput | 256 bits per cycle | 256 | sign-off bench, `lane-change-build` |
| read latency, slice pins to front end | at most 12 cycles | 9 | sign-off bench, `lane-change-build` |
| bench runs, on RTL and on both netlists | all pass | all pass (bench 27 of 27, gatesim 24 of 24); the bench of commit f36aa94 passes 27 of 27 on RTL and 12 of 12 runs on the synthesis netlist, and is not run on the final netlist (`rebuild-reset-test`) | `lane-change-build`, `rebuild-reset-test` |
| mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30 drawn; 15 set aside and redrawn by the tool), 90% (18 of 20); 3, 90 and 98 survive and are proved to change no output (`make mutant-proofs`); the same on commit f36aa94 | `lane-change-build`, `rebuild-reset-test` |
| line and branch coverage | 90% | 98.6%, 98.0%; the same on commit f36aa94 | `lane-change-build`, `rebuild-reset-test` |
| cells after synthesis | about 35,000 (ceiling 105,000) | 41,828 | `lane-change-build` |
| die outline at 45% starting utilization, aspect | 45%, 1.5:1; die_area_um2 at most 4,925,016 | 2,718 x 1,812 um (4,925,016 um2) | `lane-change-build` |
| setup at every corner, both modes | no negative slack | +0.202 ns worst (func, ss) | `lane-change-build` |
| hold at every corner, both modes | no negative slack | +0.077 ns worst (shift, ff) | `lane-change-build` |
| core clock insertion, from the pin driven by a `clkbuf_16`, without derates | at most 3.0 ns | **3.479 ns** at ss_100C_1v60 (open); 4.032 ns in the sign-off view | clock report, `lane-change-build` |
| core clock skew | at most 0.6 ns | 0.522 ns at ss_100C_1v60, 0.295 ns at tt, 0.184 ns at ff | clock report, `lane-change-build` |
| clock-pin slew | sign-off's 150 ps at tt_025C_1v80 | 123.6 ps worst | `lane-change-build` |
| slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.75 ns | no miss at any corner; every port buffered | `lane-change-build` |
| Gray bus delay and spread, both corners | 6.0 ns, 1.5 ns | pass at both corners, 20 buses | Gray-bus report, `lane-change-build` |
| clock-domain crossings | every crossing listed and built to its scheme | pass | `lane-change-build` |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.050% | `lane-change-build` |
| power on the workload | reported | 160.7 mW at tt_025C_1v80 (66.0 mW in the SRAMs, an estimate on their typical-only view; 27.4 mW in the clock) | `lane-change-build` |
| DRC, LVS, routing, antennas | clean | clean | `lane-change-build` |
| utilization, wire | reported | 52.9% of the core with the macros; 5,288 mm | `lane-change-build` |
| scan | eight chains within 10%, lockup latches | 8 chains of 1,703 to 1,704 flops, 11 lockup latches, shift simulation passes | `lane-change-build` |

Closed: specification and review tables, reference model, RTL of every unit (last changed at commit 179f351), self-checking testbench with a test for every mutant it can reach and proofs for the ones it cannot, constraints for both modes, the flow from synthesis to GDS and the hand-off views, scan chains with lockup latches and the shift simulation, the project's own checks (each seen to fail on a bad input under `tests/cases/`), the clock record and the integration notes on release 2.2's layout, a build from an empty folder on one commit through sign-off (run `empty-build`, release 2.1), and the lane's write point, mended in the RTL and laid out again (run `lane-change-build`, release 2.2).

Open: the core tree's insertion (3.479 ns against 3.0 ns on release 2.2), so the design is not signed off. On release 2.0, 7,093 of the 7,514 core sinks read over 3.0 ns. The root and branch on the latest path drive 0.35 and 0.37 pF and cost 0.76 to 0.86 ns each (run `feed-trial`). A feed stage under the mux gained 0.010 ns at placement (the same run). The tag queue fenced beside the mux gained 0.32 ns at placement, but the latest sinks then sat under the north pins at 2.95 ns, and global routing did not converge (run `queue-fence-trial`). Removing the read return's clock gates (finding R9 of the design review) gains 0.20 ns at most at placement (run `ungated-trial`). Meeting the limit needs much lighter trunk stages for every group 1.5 mm or more from the mux, not a change to one group. Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst), in the integration notes and in the run records: among them, the detailed route can leave a net open without reporting it (the ECO stage finds such nets and routes them again), the scrub sequencer counts probe reads taken and not yet returned in ten bits (the scheduler must not hold more than 511), density fill is not checked by the deck, and the SRAMs have a typical-only view. The bench's twelve runs take 72 s together on commit f36aa94 (the probe run 33 s), over the 40 s within which sign-off asks them to stay, so its gate-level and mutant checks run slow (run `rebuild-reset-test`). The lane-skew part of the lanes run holds one skew in each of its two sweeps, steps the phase by 0.28 ns, steps over phases within 20 ps of a core edge, and covers no continuous stream. In release 2.2's ECO stage, the first round's incremental global route took nets that its steps had changed round the congested south edge (among them hold-buffer nets at the PHY read pins of about 100 um routed 1.9 to 7.1 mm of guides round; the next round gave six such nets, 92 to 134 um between pins, repeaters along routes of 1.3 to 4.0 mm), so that round's check read setup at -4.959 ns at ss (on `phy_rd4_data[12]`) with 192 electrical misses; the second round mended them, and its detour step gave those routes repeaters instead of routing them short; a trial with more global-route capacity kept the detours; they meet timing, but `phy_rd4_data[12]` keeps 1.569 ns of setup slack at ss where the other slices keep 3.594 ns or more (runs/lane-change-build.rst, section Release run).

## Earlier releases

- Release 2.1, commit dd8bcae, built by `make signoff` from an empty folder in one go: SIGNOFF PASS with `--release`; insertion 3.478 ns from the pin (4.026 ns in the sign-off view), skew 0.518 ns at ss; this RTL lets a healthy lane time out when lanes at different beat offsets are skewed (run `empty-build`).
- Release 2.0, commit ff8f4da (flow of commit cdaa0f7, stages up to the route reused from an earlier build): SIGNOFF PASS with `--release`; insertion 3.471 ns from the pin (4.020 ns in the sign-off view), skew 0.518 ns at ss (run `clean-signoff`).
- Release 1.2, commit cf68248: SIGNOFF PASS; insertion 3.595 ns from the pin (4.152 ns in the sign-off view), skew 0.537 ns at ss, after eight ECO rounds on the tree builder's tree (run `clock-balance`).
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
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make repair`, `make grt`, `make droute`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes (`droute` is the detailed route, `route` its antenna rounds, `eco` the ECO stage on the routed database: rounds of the ECO steps, one mode and one corner a step, each round with its detailed route, antenna rounds, a search for nets left open that routes them again, and a check of every mode and corner, up to three rounds) |
| `make handoff` | the hand-off views under `build/flow/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlists, and the SDC of each mode |
| `make fourstate`, `make scan-shift`, `make check-cases` | the project's own simulations, and its checks on bad inputs |
| `make mutant-proofs` | k-induction proofs that mutants 3, 90 and 98 change no output, each with a planted break that must fail |
| `make gray-report`, `make clock-report`, `make floorplan_check` | Gray-bus and clock-tree reports on the final layout with sign-off's parasitics, and the floorplan check on the placed design |
| `make signoff` | the flow from a clean checkout to the hand-off views, the whole sign-off run, then the project's own checks; it fails if any of them fails |

`build/` holds every result and is never committed. `.ci/run` runs `make ci` on a clean checkout.

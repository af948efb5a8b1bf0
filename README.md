# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells and seven SRAMs.

![Placed ckd_top: three 2 kbyte SRAMs in the west column, four 1 kbyte SRAMs in the east wing, the lane band along the south edge](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).
Runs and their records are in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The first full pass has run: scan, clock trees, repair, routing, GDS and the whole sign-off run in both modes at every corner.
Sign-off ended in SIGNOFF FAIL with 25 checks passed and four failed (crossings, slack, clocks, electrical), which stand in `signoff/pending`.
Since then the flow has gained port buffers, a wire length limit, a reworked core tree (two roots, cloned clock gates, smaller leaf clusters), antenna repair with a small margin followed by electrical repair, the detailed route saved before its antenna rounds, and an ECO stage on the routed database in both modes at three corners (`make eco`). The run that judged these changes at global route is recorded in [runs/closure-placement.rst](runs/closure-placement.rst): no overflow, 5,476 antenna diodes instead of 14,684, 35 slew misses instead of 2,365, core insertion 3.86 ns on the global routes. A whole sign-off run on that layout has not finished yet, so the table below still gives the `first-route` figures.
`make signoff` on a clean checkout of commit db56f2f rebuilt every result from synthesis to the hand-off views with the same figures as `first-route`. A clean checkout of commit 46c8cb8 rebuilt the closing layout's databases bit for bit through the antenna rounds of the detailed route (the same md5 for the global-route and routed databases as the working run); that rebuild was stopped there to free the machine.
DRC, LVS, routing, antennas, the power grid, IR drop, equivalence, gate-level simulation, coverage and mutants pass.
The RTL is frozen at commit 376ae74 (see the RTL freeze section of the specification).
Figures below come from the `first-route` run: the flow of commit 324c1ad on RTL commit 376ae74, and sign-off version 1.6d.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | 256 bits per cycle | 256 | sign-off bench, `first-route` |
| write throughput | 256 bits per cycle | 256 | sign-off bench, `first-route` |
| read latency, slice pins to front end | at most 12 cycles | 9 | sign-off bench, `first-route` |
| bench runs, on RTL and on both netlists | all pass | all pass (bench 27 of 27, gatesim 24 of 24) | `first-route` |
| mutants caught | 85% of 30, 70% of 20 | 93.3% (28 of 30), 90% (18 of 20) in `first-route`; since then a long probe pass catches 30, and k-induction proofs (`make mutant-proofs`) show that 3, 90 and 98 change no output | `first-route` |
| line and branch coverage | 90% | 98.4%, 97.7% | `first-route` |
| cells after synthesis | about 35,000 (ceiling 105,000) | 41,858 | `first-route` |
| die outline at 45% starting utilization, aspect | 45%, 1.5:1 | 2,718 x 1,812 um (4,925,016 um2) | `first-route` |
| setup at ss_100C_1v60 and every corner, both modes | no negative slack | +0.536 ns worst | `first-route` |
| hold at every corner, both modes | no negative slack | -0.148 ns, at most four endpoints per mode and corner (open) | `first-route` |
| core clock insertion | at most 3.0 ns | 4.218 ns at ss_100C_1v60 (open) | clock report, `first-route` |
| core clock skew | at most 0.6 ns | 0.957 ns at ss_100C_1v60 (open) | clock report, `first-route` |
| clock-pin slew | sign-off's 150 ps at tt_025C_1v80 | 419 ps at 2,343 of 13,561 pins (open) | `first-route` |
| slew, capacitance, port buffers | Liberty and the SDC's 0.75 ns | 3,061 slew misses at ss, 461 ports without a buffer (open) | `first-route` |
| Gray bus delay and spread, both corners | 6.0 ns, 1.5 ns | delay met; spread 1.72 ns on 6 of 20 buses at ss (open) | Gray-bus report, `first-route` |
| clock-domain crossings | every crossing listed and built to its scheme | one scan link from a synchronizer's first stage (open) | `first-route` |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.05% | `first-route` |
| power on the workload | reported | 152.7 mW at tt_025C_1v80 | `first-route` |
| DRC, LVS, routing, antennas | clean | clean | `first-route` |
| scan | eight chains within 10%, lockup latches | 8 chains of 1,693 to 1,694 flops, 11 lockup latches, shift simulation passes | `first-route` |

Closed: specification and review table, reference model, RTL of every unit (frozen), self-checking testbench, constraints for both modes, the flow from synthesis to GDS and the hand-off views, scan chains with lockup latches and the shift simulation, a routed, extracted `ckd_top` with its GDS, one whole sign-off run, the project's own checks (each seen to fail on a bad input under `tests/cases/`).

Open: hold misses at a few endpoints, slew misses from antenna diodes and the SRAM address nets, port buffers, clock-pin slew at the leaves, core insertion and skew, the spread of six Gray buses, and one scan link out of a synchronizer's first stage. Each stands in `signoff/pending` with its figure and cause, and the `first-route` record gives the next steps.
Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and in the run records.

## Tools

The project needs these installed tools: the machine's sign-off command `signoff` (version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `signoff` judges sign-off. Its verdict SIGNOFF PASS is the only one that counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants), the four-state simulation, the project's checks on bad inputs, the mutant proofs, the flow through placement, early sign-off on the placed database, and the floorplan check |
| `make sources` | sign-off's source checks only |
| `make synth`, `make floorplan`, `make place`, `make scan`, `make cts`, `make repair`, `make grt`, `make droute`, `make route`, `make eco`, `make final` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes (`droute` is the detailed route, `route` its antenna rounds, `eco` the electrical and hold repair on the routed database in each mode) |
| `make handoff` | the hand-off views under `build/flow/handoff/`: GDS, abstract LEF, Liberty and SPEF for each corner, netlists, and the SDC of each mode |
| `make fourstate`, `make scan-shift`, `make check-cases` | the project's own simulations, and its checks on bad inputs |
| `make mutant-proofs` | k-induction proofs that mutants 3, 90 and 98 change no output, each with a planted break that must fail |
| `make gray-report`, `make clock-report`, `make floorplan_check` | Gray-bus and clock-tree reports on the final layout with sign-off's parasitics, and the floorplan check on the placed design |
| `make signoff` | the flow from a clean checkout to the hand-off views, the whole sign-off run, then the project's own checks; it fails if any of them fails |

`build/` holds every result and is never committed. `.ci/run` runs `make ci` on a clean checkout.

# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells and seven SRAMs.

![Placed ckd_top: three 2 kbyte SRAMs in the west column, four 1 kbyte SRAMs in the east wing, the lane band along the south edge](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).
Runs and their records are in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The closing pass ran from placement to the routed, extracted layout and a whole sign-off run in both modes at every corner (run `closure`, flow of commit 46c8cb8 on RTL commit 376ae74, sign-off version 1.6d).
That run ended in SIGNOFF FAIL with 25 checks passed, three open under `signoff/pending` (slack, clocks, electrical) and two failed: crossings, because its pending row was no longer needed (the row is removed), and record, because the main figures moved (renewed since with `--record` on the checks that moved). The open misses: setup by 0.121 ns at four clock-gate enables at ss, 423 pins at ss and one at tt and ff over the 0.75 ns slew limit, and 58 clock pins over 150 ps at tt. Every other check passes: crossings, hold in both modes at every corner, port buffers, DRC, LVS, routing, antennas, the power grid, IR drop, equivalence, gate-level simulation, coverage and mutants.
The project's own checks pass on that layout but for the core clock tree: 4.112 ns of insertion and 0.719 ns of skew at ss against 3.0 and 0.6 ns, the fourth attempt and the first on routed wires (see `signoff/pending` for the stage that limits it). The twenty Gray buses now pass at both corners.
The ECO stage on the routed database (`make eco`) is part of the flow. On this layout its repair took the slew misses at ss from 422 to 35 clock pins, but its detailed route reroutes the whole block, and its run was still in its antenna round when the session had to land, so the sign-off figures are those of the routed layout before it.
A clean checkout of commit 46c8cb8 built with `make signoff` and an empty HOME gave the global-route and routed databases byte for byte; that rebuild was stopped in its ECO stage. The last full clean rebuild to the end of `make signoff` is that of commit db56f2f (`first-route`).
The RTL is frozen at commit 376ae74 (see the RTL freeze section of the specification).
Figures below come from the `closure` run unless the row names another.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | 256 bits per cycle | 256 | sign-off bench, `closure` |
| write throughput | 256 bits per cycle | 256 | sign-off bench, `closure` |
| read latency, slice pins to front end | at most 12 cycles | 9 | sign-off bench, `closure` |
| bench runs, on RTL and on both netlists | all pass | all pass (bench 27 of 27, gatesim 24 of 24) | `closure` |
| mutants caught | 85% of 30, 70% of 20 | 100% of those drawn (3 and 15 set aside by the tool), 90% (18 of 20); 90 and 98 survive and are proved to change no output (`make mutant-proofs`) | `closure` |
| line and branch coverage | 90% | 98.6%, 98.0% | `closure` |
| cells after synthesis | about 35,000 (ceiling 105,000) | 41,858 | `closure` |
| die outline at 45% starting utilization, aspect | 45%, 1.5:1; die_area_um2 at most 4,925,016 | 2,718 x 1,812 um (4,925,016 um2) | `closure` |
| setup at every corner, both modes | no negative slack | -0.121 ns at ss in func, four clock-gate enables (open) | `closure` |
| hold at every corner, both modes | no negative slack | +0.028 ns worst (shift, ff) | `closure` |
| core clock insertion | at most 3.0 ns | 4.112 ns at ss_100C_1v60 (open) | clock report, `closure` |
| core clock skew | at most 0.6 ns | 0.719 ns at ss_100C_1v60 (open) | clock report, `closure` |
| clock-pin slew | sign-off's 150 ps at tt_025C_1v80 | 395 ps at 58 of 13,561 pins (open) | `closure` |
| slew, capacitance, port buffers | Liberty and the SDC's 0.75 ns | 423 slew misses at ss (open); every port buffered | `closure` |
| Gray bus delay and spread, both corners | 6.0 ns, 1.5 ns | at most 1.35 ns and 1.05 ns at ss | Gray-bus report, `closure` |
| clock-domain crossings | every crossing listed and built to its scheme | pass | `closure` |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.05% | `closure` |
| power on the workload | reported | 158.2 mW at tt_025C_1v80 (66.0 mW in the SRAMs, an estimate on their typical-only view) | `closure` |
| DRC, LVS, routing, antennas | clean | clean; 5,792 antenna diodes | `closure` |
| utilization, wire | reported | 52.7% of the core with the macros; 5,254 mm | `closure` |
| scan | eight chains within 10%, lockup latches | 8 chains of 1,693 to 1,694 flops, 11 lockup latches, shift simulation passes | `closure` |

![Routed ckd_top: grey shading is the cell density, dark blocks are the seven SRAMs, blue boxes are the ten lane tiles along the south edge; red is the core clock trunk from the clock mux through the root, branch, pad and repeater buffers to the tree roots and clock gates, orange the rest of the core clock tree, and pale blue the other routing](runs/final.png)

Closed: specification and review table, reference model, RTL of every unit (frozen), self-checking testbench with a test for every mutant it can reach and proofs for the ones it cannot, constraints for both modes, the flow from synthesis to GDS and the hand-off views at three corners, scan chains with lockup latches and the shift simulation, port buffers, the Gray buses, the crossings, hold in every mode and corner, and the project's own checks (each seen to fail on a bad input under `tests/cases/`).

Open: setup at four clock-gate enables, slew at the branch wires to the clock gates and on the signal nets that the ECO stage repairs, clock-pin slew below the read return's stage 2 gate, core insertion and skew, and an ECO stage whose every detailed route reroutes the block. Each stands in `signoff/pending` with its figure and cause, and [runs/closure.rst](runs/closure.rst) gives the next steps.
Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst), in the integration notes and in the run records. Among them: the scrub sequencer counts probe reads taken and not yet returned in ten bits, so the scheduler must not hold more than 511 of them (found by the testbench, written in the integration notes); the block's own scrub reads are not held during a lane rejoin (a software precondition); density fill is not checked by the deck.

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

# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells and seven SRAMs.

![Placed ckd_top: three 2 kbyte SRAMs in the west column, four 1 kbyte SRAMs in the east wing, the lane band along the south edge](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).
Runs and their records are in [runs/](runs/README.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through placement are complete, and the placed design meets the core period at the slow corner.
Global routing after placement has no overflow. The designed core clock tree misses insertion by 0.85 ns and skew by 1 ps. Scan stitching, routing, GDS and the whole sign-off run are the next pass.
Figures below come from the source checks of `make ci` at commit b5cb921 (bench, coverage, mutants) and from the `congestion` run of RTL commit 376ae74 with the flow of the commit that records it.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | 256 bits per cycle | 256 | bench `+test=workload` |
| write throughput | 256 bits per cycle | 256 | bench `+test=workload` |
| read latency, slice pins to front end | at most 12 cycles | 9 | bench `+test=workload` |
| bench runs | all pass | 12 of 12 | `signoff --only bench` |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | `signoff --only mutants` |
| line and branch coverage | 90% | 98.4%, 97.7% | `signoff --only coverage` |
| cells after synthesis | about 35,000 (ceiling 105,000) | 41,865 | `placement` |
| utilization at the floorplan, aspect | 45%, 1.5:1 | 45.1%, 2,718 x 1,812 um | `placement` |
| setup at ss_100C_1v60, placed, ideal clocks | WNS no worse than -0.67 ns | 0.00 (worst slack +1.30 ns) | `congestion` |
| global-route overflow after placement | 0 | 0 | `congestion` |
| core clock insertion | at most 3.0 ns | 3.85 (designed tree, open; stock tree 6.9) | `congestion` |
| core clock skew | at most 0.6 ns | 0.601 (designed tree, 1 ps over; stock tree 2.6) | `congestion` |
| Gray bus delay and spread | 6.0 ns, 1.5 ns | not measured on a layout yet | |
| static IR drop | 3% per rail | not run | |
| scan | eight chains | flops replaced, chains not stitched | |
| sign-off in `func` and `shift` | SIGNOFF PASS | not run | |

Closed: specification and review table, reference model, RTL of every unit, self-checking testbench, constraints for both modes, sign-off configuration, floorplan, power grid, placement, the project's own check scripts (each seen to fail on a bad input under `tests/cases/`).

Open: 35 slew misses after placement repair, 0.85 ns of core insertion and 1 ps of skew over the limits with the designed tree, the strobe trees (2.3 to 2.8 ns against the plan's 1.6 ns), scan stitching with lockup latches, routing, extraction, GDS, power and IR drop, the Gray-bus and clock reports on a layout, the whole sign-off run, RTL freeze.
Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst) and in the run records.

## Tools

The project needs these installed tools: the machine's sign-off command `signoff` (version 1.6d), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), and the sky130A kit with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.
Only `signoff` judges sign-off. Its verdict SIGNOFF PASS is the only one that counts as signed off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's source checks (lock, design, bench, coverage, mutants), the four-state simulation, the project's checks on bad inputs, the flow through placement, early sign-off on the placed database, and the floorplan check |
| `make sources` | sign-off's source checks only |
| `make synth`, `make floorplan`, `make place`, `make cts_trial`, `make cts` | flow stages; each saves its database under `build/flow/` and reruns only when the content of its inputs changes |
| `make fourstate`, `make check-cases` | the project's own simulations and checks |
| `make gray-report`, `make clock-report` | Gray-bus and clock-tree reports on a layout with parasitics |
| `make signoff` | the whole sign-off run |

`build/` holds every result and is never committed. `.ci/run` runs `make ci` on a clean checkout.

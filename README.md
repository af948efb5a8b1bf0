# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells after synthesis (64,642 placed in run `clock-balance`, eighth round, with buffers, clock tree and diodes) and seven SRAMs.

![Placed ckd_top: three 2 kbyte SRAMs in the west column, four 1 kbyte SRAMs in the east wing, the lane band along the south edge](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), and the review findings are in [doc/design_review.rst](doc/design_review.rst).
Runs and their records are in [runs/](runs/README.rst).

## Status

The layout of commit cf68248 **passes sign-off**: a whole sign-off run (sign-off version 1.6d) ended in SIGNOFF PASS with 29 checks passed and the rest not applicable (lock, frozen, rebuilt, levels, faults). The project's own clock report still fails on the core tree's insertion delay at ss, 4.152 ns against the specification's 3.0 ns; its skew now meets the 0.6 ns (0.537 ns).
The figures below come from run `clock-balance` (runs/clock-balance.rst), eighth ECO round: the seventh round (a step that pads the early part of the core tree, then the ECO steps), the eighth (the ECO steps once more), their detailed routes and antenna rounds, the final stage, the hand-off views and that sign-off run, as `make signoff` in a folder of its own on the sixth round's database of release 1.1, with the scripts of commit cf68248. A clean checkout of commit cf68248 built with `make signoff` and an empty HOME gave the same seventh-round, eighth-round and final databases byte for byte (final md5 03877cfb). The stages up to the sixth round are those of release 1.1 (run `electrical-eco`). The RTL is frozen at commit 376ae74 (see the RTL freeze section of the specification).
Every sign-off check passes: setup and hold in both modes at every corner (+0.217 and +0.079 ns worst), slew, capacitance and fanout at every corner, clock-pin slew, every port register near the mean clock arrival, crossings, port buffers, DRC, LVS, routing, antennas, the power grid, IR drop, equivalence, gate-level simulation, coverage, mutants and the record.
The open item, in `signoff/pending` with its attempts and what limits it: the core clock tree's insertion at 4.152 ns at ss against 3.0 ns. Every core sink arrives after 3.0 ns (the earliest at 3.615 ns), so no ECO on this tree can close it. Twelve changes to the tree stage itself (run `tree-redesign`, runs/tree-redesign.rst, patch and script of commit b7a6a26) left the insertion at 3.744 ns or more on placement parasitics, where the registers next to the root already arrive at 2.611 ns, and the same tree gained 0.37 ns from placement to extraction; a tree built by hand, estimated from the measured stages, would come to about 3.8 ns routed. What is left lies outside the tree stage (core logic nearer the root, no clock gates on the far branches), and was not attempted.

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
| core clock insertion | at most 3.0 ns | 4.152 ns at ss_100C_1v60 (open; 4.176 ns in `electrical-eco`, 4.119 ns in `closure-eco`) | clock report, `clock-balance`, eighth round |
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

![Routed ckd_top, layout of run `clock-balance`, eighth round: grey shading is the cell density, dark blocks are the seven SRAMs, blue boxes are the ten lane tiles along the south edge; red is the core clock trunk from the clock mux through the root, branch, pad and repeater buffers to the tree roots and clock gates, orange the rest of the core clock tree, and pale blue the other routing](runs/final.png)

Closed: specification and review table, reference model, RTL of every unit (frozen), self-checking testbench with a test for every mutant it can reach and proofs for the ones it cannot, constraints for both modes, the flow from synthesis to GDS with eight ECO rounds on the routed database, slew, capacitance and fanout at every corner, the hand-off views at three corners, scan chains with lockup latches and the shift simulation, port buffers, the Gray buses, the crossings, setup and hold in every mode and corner, clock-pin slew, the core tree's skew, and the project's own checks (each seen to fail on a bad input under `tests/cases/`).

Open: the core tree's insertion, in `signoff/pending` with its figures, its six attempts and the stages that set it; [runs/tree-redesign.rst](runs/tree-redesign.rst) gives the last attempt, twelve variants of the tree stage, [runs/clock-balance.rst](runs/clock-balance.rst) the rounds that balanced the tree, and [runs/electrical-eco.rst](runs/electrical-eco.rst) the earlier ones that cleared the slew misses of release 1.0 and the last hold miss.
Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst), in the integration notes and in the run records. Among them: the scrub sequencer counts probe reads taken and not yet returned in ten bits, so the scheduler must not hold more than 511 of them (found by the testbench, written in the integration notes); the block's own scrub reads are not held during a lane rejoin (a software precondition); density fill is not checked by the deck; the ECO steps' own extraction reads hold differently from sign-off's: up to 0.06 ns worse at tt and ff on the release 1.0 layout (delay cells that sign-off would not need), and up to 0.09 ns better in shift on the third round's layout (misses that the steps read as met); one cause was found in the seventh round (nets whose wires an earlier step of the round removed read as bare pins until repair estimates them, runs/clock-balance.rst), but not every case was traced; the balance step pads the tree at ss only, and its effect at tt and ff was read afterwards, not planned.

## Release 1.2

Release 1.2 is the layout that `make signoff` builds from commit cf68248 (flow of that commit: the sixth ECO round of release 1.1, then the seventh round, which balances the core tree, and the eighth; constraints and RTL as in release 1.0).
`make signoff` in a clean checkout of that commit with an empty HOME rebuilt the seventh and eighth rounds from the stored sixth round and gave the same final database as the run of the Status section, byte for byte (md5 03877cfb), built the hand-off views under `build/flow/handoff/`, and its own sign-off step ended in **SIGNOFF PASS** (29 passed, the rest not applicable); of the project's checks after it, the scan shift and four-state simulations, the Gray-bus report and the floorplan check passed, and the clock report failed at ss on the core insertion alone.
On the same database, `signoff run signoff/ckd_top.toml --release` (in the folder of the Status section's run) ended in **SIGNOFF PASS** (29 passed, nothing open).
The miss that stands in this release is the project's own: the core clock tree's insertion, 4.152 ns at ss against 3.0 ns. Its skew meets the specification (0.537 ns at ss). The integration notes and the clock record (runs/clock-record.rst) give this layout's figures.

## Release 1.1

Release 1.1 is the layout that `make signoff` builds from commit a4dd322 (flow of commit e4e5ab7, the sixth ECO round; constraints and RTL as in release 1.0).
`make signoff` in a clean checkout of that commit with an empty HOME rebuilt the sixth round from the stored fifth round and gave the same final database as the sign-off runs of run `electrical-eco`, sixth round, byte for byte (md5 5a32ab44), and built the hand-off views under `build/flow/handoff/`: the GDS, the abstract LEF, Liberty for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (one session a corner), SPEF for each corner, the netlist with and without supplies, and a stand-alone SDC for `func` and for `shift`.
On that database, `signoff run signoff/ckd_top.toml --release` ended in **SIGNOFF PASS** (29 passed, nothing open), and so did the whole sign-off run (runs/electrical-eco.rst, sixth round) and the clean checkout's own sign-off step of `make signoff` (29 passed; its project checks after it had not ended when this was written).
The miss that stands in this release is the project's own: the core clock tree at 4.176 ns of insertion and 1.051 ns of skew at ss, against 3.0 and 0.6 ns.

## Release 1.0

Release 1.0 is the layout that `make signoff` builds from commit 99799f2 (flow, constraints and RTL; the commits up to 293bbbb change only the pending rows, the records and the documents). The commits after 293bbbb add the third to sixth ECO rounds (runs/electrical-eco.rst), from which release 1.1 above is declared.
A whole sign-off run with `--record` on commit 22d5ef4, on that layout, ended in **SIGNOFF OPEN** (27 checks passed, electrical open) and renewed `runs/signoff.csv`.
`signoff run signoff/ckd_top.toml --release` on the same layout and commit, started beside the recording run, ended in **SIGNOFF FAIL**: electrical, which the release bars allow no pending row for, and record, which it read before the recording run had renewed the file. Release 1.0 is therefore declared with its misses standing, not as signed off.
Views delivered, built by `make handoff` under `build/flow/handoff/` and not committed: the GDS, the abstract LEF, Liberty for ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (one session a corner), SPEF for each corner, the netlist with and without supplies, and a stand-alone SDC for `func` and for `shift`. How to use them is in [doc/integration.rst](doc/integration.rst), and the clock record of every clock at every corner is in [runs/clock-record.rst](runs/clock-record.rst).
Misses that stand in this release: 46 pins over the slew limit at ss (worst 0.984 ns against 0.75 ns, on a clock gate's clock pin), and the core tree at 4.119 ns of insertion and 0.717 ns of skew at ss (against 3.0 and 0.6 ns).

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

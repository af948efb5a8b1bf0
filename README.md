# Aquamarine-CKD

Aquamarine-CKD is the chipkill data path of a space-grade DDR2 controller, built as one flat block, `ckd_top`, in sky130hd.
It captures ten x8 devices on their own strobe clocks, aligns them into the 75 MHz core clock, and corrects four RS(10,8) codewords (256 data bits) per core cycle, with one bad symbol or up to two erased devices per codeword.
Writes pass through four encoders. Beside the codec sit four histogram banks, a probe checker and device classifier, an error log, a rebuild queue with a scrub sequencer, and APB3 registers.
The design has about 42,000 cells after synthesis (63,545 placed in release 2.0, with buffers, clock tree and diodes) and seven SRAMs.

![Routed ckd_top, release 2.0 (run `clean-signoff`): grey shading is the cell density, dark blocks are the seven SRAMs (three 2 kbyte in the west column, four 1 kbyte in the east wing), blue boxes are the ten lane tiles along the south edge; red is the core clock trunk from the mux through the roots, branches, pads and taps, orange the rest of the core clock tree, and pale blue the other routing](runs/clean-signoff.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst), the review findings are in [doc/design_review.rst](doc/design_review.rst), and what the level above needs is in [doc/integration.rst](doc/integration.rst).
Runs and their records are in [runs/](runs/README.rst); the placement picture of release 2.0 is [runs/clean-signoff-place.png](runs/clean-signoff-place.png).

## Status

The current release is **release 2.0**, the layout that `make signoff` builds from commit ff8f4da, whose flow is that of commit cdaa0f7: a planned five-stage core clock tree (plan, section Core clock tree) in place of the tree builder's, and one ECO stage on the routed database in place of release 1.2's eight ECO rounds. It passes sign-off: `signoff run signoff/ckd_top.toml --release` gave SIGNOFF PASS, 30 checks passed (sign-off version 1.6d). Of the project's own checks, all pass but the clock report, which fails on the insertion below, so `make signoff` ends with that one failure.
One limit of the specification is missed: the core clock tree's insertion, **3.471 ns** against 3.0 ns at ss_100C_1v60, counted from the `core_clk` pin driven by a `clkbuf_16`, without derates (4.020 ns in the sign-off view, with a `buf_2` at the pin and 5% derates). Release 1.2 read 3.595 ns. It stands in `signoff/pending` with every attempt and what limits it.
The figures in the table come from run `clean-signoff` (runs/clean-signoff.rst) on that layout, except where another run is named.
Later commits change the flow in two places. Each ECO round now also finds the nets that its detailed route left open, by their geometry, and routes them again before its check (`flow/open_nets.py`); that step was run on release 2.0's databases, but no `make` build has run with it to sign-off. And the stages' input lists name paths from the checkout's root, so that a build folder serves a checkout at another path (a build folder made before that reruns each stage once). The figures here are release 2.0's.

| target | limit | measured | run |
|---|---|---|---|
| read throughput | 256 bits per cycle | 256 | sign-off bench, `clean-signoff` |
| write throughput | 256 bits per cycle | 256 | sign-off bench, `clean-signoff` |
| read latency, slice pins to front end | at most 12 cycles | 9 | sign-off bench, `clean-signoff` |
| bench runs, on RTL and on both netlists | all pass | all pass (bench 27 of 27, gatesim 24 of 24) | `clean-signoff` |
| mutants caught | 85% of 30, 70% of 20 | 96.7% (29 of 30 drawn; 15 set aside and redrawn by the tool), 90% (18 of 20); 3, 90 and 98 survive and are proved to change no output (`make mutant-proofs`) | `clean-signoff` |
| line and branch coverage | 90% | 98.6%, 98.0% | `clean-signoff` |
| cells after synthesis | about 35,000 (ceiling 105,000) | 41,858 | `clean-signoff` |
| die outline at 45% starting utilization, aspect | 45%, 1.5:1; die_area_um2 at most 4,925,016 | 2,718 x 1,812 um (4,925,016 um2) | `clean-signoff` |
| setup at every corner, both modes | no negative slack | +0.176 ns worst (func, ss) | `clean-signoff` |
| hold at every corner, both modes | no negative slack | +0.082 ns worst (shift, ff) | `clean-signoff` |
| core clock insertion, from the pin driven by a `clkbuf_16`, without derates | at most 3.0 ns | **3.471 ns** at ss_100C_1v60 (open); 4.020 ns in the sign-off view | clock report, `clean-signoff` |
| core clock skew | at most 0.6 ns | 0.518 ns at ss_100C_1v60, 0.310 ns at tt, 0.190 ns at ff | clock report, `clean-signoff` |
| clock-pin slew | sign-off's 150 ps at tt_025C_1v80 | 123.7 ps worst | `clean-signoff` |
| slew, capacitance, fanout, port buffers | Liberty and the SDC's 0.75 ns | no miss at any corner; every port buffered | `clean-signoff` |
| Gray bus delay and spread, both corners | 6.0 ns, 1.5 ns | pass at both corners, 20 buses | Gray-bus report, `clean-signoff` |
| clock-domain crossings | every crossing listed and built to its scheme | pass | `clean-signoff` |
| static IR drop, 6 mW per SRAM | 3% per rail | 0.050% | `clean-signoff` |
| power on the workload | reported | 161.0 mW at tt_025C_1v80 (66.0 mW in the SRAMs, an estimate on their typical-only view; 27.6 mW in the clock) | `clean-signoff` |
| DRC, LVS, routing, antennas | clean | clean | `clean-signoff` |
| utilization, wire | reported | 52.9% of the core with the macros; 5,320 mm | `clean-signoff` |
| scan | eight chains within 10%, lockup latches | 8 chains of 1,693 to 1,694 flops, 11 lockup latches, shift simulation passes | `clean-signoff` |

Closed: specification and review tables, reference model, RTL of every unit (frozen at commit 376ae74), self-checking testbench with a test for every mutant it can reach and proofs for the ones it cannot, constraints for both modes, the flow from synthesis to GDS and the hand-off views, scan chains with lockup latches and the shift simulation, the project's own checks (each seen to fail on a bad input under `tests/cases/`), the clock record and the integration notes on release 2.0's layout.

Open: the core tree's insertion (3.471 ns against 3.0 ns). The levers left are no clock gate on the read return's registers (an RTL change, finding R9 of the design review), which a tree-stage trial with those gates bypassed puts at 0.20 ns at most on placement parasitics (run `ungated-trial`), and lighter or shorter stages above the taps, which the limit needs as well. Known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst), in the integration notes and in the run records: among them, the detailed route can leave a net open without reporting it (the ECO stage finds such nets and routes them again), the scrub sequencer counts probe reads taken and not yet returned in ten bits (the scheduler must not hold more than 511), density fill is not checked by the deck, and the SRAMs have a typical-only view.

## Earlier releases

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

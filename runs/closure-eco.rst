Closure: ECO stage on the routed layout
======================================

The routed layout of the ``closure`` record (flow of commit 46c8cb8 on RTL commit 376ae74; every stage up to the antenna rounds is unchanged since), taken through the ECO stage in steps of one mode and one corner, then finished, handed off and signed off.
The trials below ran on that routed database in folders of their own, with the ECO script of the commit named in each.

Six gates a branch, judged at global route
------------------------------------------

The ``closure`` record named branches of at most six clock gates as the next step for the core tree (commit 43acead).
Global routing of that tree gave a worse tree than ten gates a branch, so the change was reverted (commit c266f67) and no detailed route was spent on it.

.. list-table::
   :header-rows: 1

   * - figure at ss, global routes
     - ten gates a branch (``closure``)
     - six gates a branch (trial)
   * - core insertion (ns)
     - 3.859
     - 4.270
   * - core skew (ns)
     - 0.646
     - 1.010

With six gates a branch, four trunks ran into the north-west corner instead of two, and the wire from a branch buffer to its repeater there took 1.27 ns.

Detailed route of a changed database
------------------------------------

The ``closure`` record found that every detailed route of the ECO rerouted the whole block.
The cause is the size of the change, not the router: the router keeps the existing wires and starts from them.

.. list-table::
   :header-rows: 1

   * - input to ``detailed_route``
     - violations after the first iteration
     - time
   * - the routed layout, unchanged
     - 13 to 24
     - about 1.5 minutes at four threads
   * - an ECO of about 1,000 cells
     - 2,947, down to about 43 at the end
     - over 30 minutes at four threads
   * - the ``closure`` ECO (622 changed cells, 1,386 nets rewired)
     - 9,817 at 30% of the first iteration
     - stopped

So the ECO must stay small: the steps below each touch only what their own mode and corner need.

Findings on the steps
---------------------

- **Slew at ss.** Of 139 nets over the slew limit at ss, 82 are driven by hold delay cells (``dlygate4sd3_1``). ``repair_design`` swapped those delay cells for buffers and gave back hold (-0.489 ns at ss), so the steps hold the delay cells fixed during electrical repair.
- **A port wire.** ``phy_rd5_data[18]`` runs 240 um from its pin to a hold delay cell with four diodes on it (0.76 ns). The step puts a buffer beside the input pin of any port wire that misses slew.
- **Clock nets at ss.** A step that cloned or buffered the branch wires to the clock gates at ss took the mean core arrival from 3.508 to 3.068 ns and a port register from 0.342 to 0.616 ns off it, where sign-off allows 0.5 ns, and left hold misses at 300 to 440 endpoints a mode (about 1,000 new cells). That step (``clock_slow``) is left out of the make target.
- **Clock pins at tt.** The step at tt alone (15 clones, 8 leaf drivers moved halfway along their nets) left the mean core arrival at 3.506 ns, the port register 0.344 ns off it, and hold unchanged.
- **Constraints read after the parasitics.** The SDC hangs each port budget on the register nearest the mean clock arrival, measured when the SDC is read. Read before the extracted parasitics, it took a register 0.24 ns early: the ECO then read +0.113 ns of setup on the routed layout where sign-off read -0.121 ns. The steps now read the SDC after the parasitics, as sign-off does. The same cause likely gave the -1.02 ns hold in shift that the ``closure`` record could not explain.
- **Setup against hold.** Steps at tt and ff cannot see setup at ss, so the step at ss writes the nets of paths within 0.2 ns of missing setup there (of at most eight loads) to a list, and the later steps keep hold buffers off them.
- **Setup at the read-return gates.** The path from ``fe_rd_ready`` to the read return's clock-gate enables carries a hold delay cell of 1.37 ns at the port, and the gates are clocked about 2.4 ns before the registers.

First round, with a whole sign-off run
--------------------------------------

``make signoff`` on a clean checkout of commit 46a5ea7 with an empty HOME: every stage from synthesis, the ECO's first round, the final views and a whole sign-off run.
The routed database before the ECO had the same md5 as in the ``closure`` run (389bf0c1...).
The steps, each with its own extraction of its corner (setup and hold in ns, then slew and capacitance misses):

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
     - cells added, resized
   * - clock_typical
     - +2.910, +0.086, 1
     - unchanged
     - 15 clones, 8 drivers moved
   * - func_slow
     - -0.070, +0.145, 419
     - +0.080, +0.145, 35 (all on clock nets)
     - 151, 106
   * - func_typical
     - +2.964, -0.011
     - +2.964, +0.054
     - 2 delay cells
   * - func_fast
     - +4.030, -0.011
     - +4.030, +0.042
     - 30 delay cells
   * - shift_slow
     - +15.770, +0.001
     - +15.770, +0.062
     - 2 delay cells
   * - shift_typical
     - +17.498, -0.120
     - +17.498, +0.045
     - 45 delay cells
   * - shift_fast
     - +18.161, -0.063
     - +18.161, +0.042
     - 42 delay cells

The detailed route of the changes started from 9,105 violations after its first iteration and reached zero in 773 s at eight threads; one antenna round added 35 diodes (5,827 in all) and routed clean in 501 s.

::

    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 101 pins over; worst ANTENNA_5795/DIODE 2.25 ns (at most 0.75), u_lane7/wire31285/A 2.249 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_write_path/_1649_/Y 208.6 fF (at most 138.3)
            fail slew/func/tt_025C_1v80: 3 pins over; worst ANTENNA_5795/DIODE 1.325 ns (at most 0.75)
    OPEN  slack        41 of 42 items passed
            fail setup/func/ss_100C_1v60: -0.052929 ns (at least 0), fe_rd_ready to u_read_return/g_buffer[2].u_gate/u_cell/GATE; 2 of 28781 endpoints miss, by 0.06586 ns in all
    OPEN  clocks       41 of 43 items passed
            fail slew/func/tt_025C_1v80: 219.88 ps (at most 150), u_read_return/stage2_address[21]$_DFF_P_/CLK; 19 of 13561 pins over
    SIGNOFF OPEN ckd_top (not signed off): 26 passed; open: slack, clocks, electrical

Against the ``closure`` layout: setup from -0.121 to -0.053 ns, slew misses at ss from 423 to 101, clock pins over 150 ps at tt from 58 to 19; hold met everywhere (worst +0.018 ns, shift at ff).
The slew misses that are not on clock nets were not misses in the step's own figures. They sit on nets that its detailed route rerouted (a ``buf_4`` across lanes 2 and 3 at 0.91 ns, lane nets at 0.75 to 0.96 ns) and on a write-path net to lane 7, where a repair buffer named into the lane was held in the lane's tile, far from its driver, and a new diode loaded the wire (2.25 ns, and the one capacitance miss).
The setup repair at the gate enables lost 0.13 ns to the new routes.
The project's own checks on this layout: the Gray-bus report, the scan shift simulation, the four-state simulation and the floorplan check passed; the clock report failed at ss in func only (core_clk 3.071 to 4.116 ns, skew 0.717 ns).
This run decided a second round of the same steps on the routed result, with a setup margin of 0.15 ns in place of 0.05 (commit 99799f2).

Second round: the release run
-----------------------------

``make signoff`` on a clean checkout of commit 99799f2 with an empty HOME.
The first round repeated byte for byte (``eco.odb``, md5 7589f256...), and the second round ran the same steps on its routed database:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
     - cells added, resized
   * - clock_typical
     - +2.945, +0.149, 3
     - unchanged
     - 4 (7 cells changed)
   * - func_slow
     - -0.027, +0.302, 102
     - +0.243, +0.302, 35 (all on clock nets)
     - 17, 22
   * - func_typical
     - +2.948, +0.044
     - unchanged
     - none
   * - func_fast
     - +4.020, +0.001
     - +4.020, +0.045
     - 3 delay cells
   * - shift_slow
     - +16.191, +0.157
     - unchanged
     - none
   * - shift_typical
     - +17.716, -0.014
     - +17.716, +0.044
     - none (the hold repair read +0.044 ns after its first timing update, with no change)
   * - shift_fast
     - +18.345, -0.050
     - +18.345, +0.046
     - 5 delay cells

The step at ss saw 102 misses where sign-off had counted 101 pins and one capacitance miss on the same layout, and -0.027 ns of setup after the tt clock step, against sign-off's -0.053 ns before it.
The detailed route started from 2,821 violations after its first iteration and reached zero in 625 s; two antenna rounds added 9 diodes (5,836 in all) in 985 s.
The same second round run in a scratch folder at seven threads gave the same ``eco2.odb`` (md5 30460379...).

Sign-off (``signoff run`` as ``make signoff`` calls it, at commit 99799f2):

::

    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 46 pins over; worst u_read_return/u_output_gate/u_cell_clone_1/CLK 0.9843 ns (at most 0.75), u_write_path/u_input_gate/u_cell_clone_1/CLK 0.9803 ns (at most 0.75)
            fail slew/shift/ss_100C_1v60: 46 pins over (the same pins)
    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row ckd_top:slack: remove the row
    FAIL  clocks       43 of 44 items passed
            fail pending/*: nothing fails under the pending row ckd_top:clocks: remove the row
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.24165, recorded as -0.12078 (within 0.267)
    SIGNOFF FAIL ckd_top (not signed off): 25 passed; failed: slack, clocks, record; open: electrical

Slack and clock-pin slew now pass in both modes at every corner, so their pending rows were removed (commit 22d5ef4), and the figures were recorded again by a whole run with ``--record`` on that commit (below).
Of the 46 slew pins, 35 are clock pins and diodes on the branch wires to the clock gates and on the east branch's tree-builder level; 11 are on five buffer nets of lanes 0 and 4 (``u_lane4/place20245`` to ``place20252``, ``u_lane0/place20180`` to ``place20190``), whose cells stand 250 to 430 um outside their lane tiles, toward the classifier. The step at ss upsizes their drivers, and then gives every lane cell outside its tile its old master again, since a resized cell may move and must not move further from its tile; so these nets keep their slew.
Next for them: a repeater with a name outside the lanes on each such net, after the old masters are restored.

.. list-table::
   :header-rows: 1

   * - figure
     - ``closure``
     - first round
     - second round (release)
   * - setup, worst (ns)
     - -0.121 (func, ss)
     - -0.053 (func, ss)
     - +0.242 (func, ss)
   * - hold, worst (ns)
     - +0.028 (shift, ff)
     - +0.018 (shift, ff)
     - +0.039 (shift, ff)
   * - slew misses at ss
     - 423
     - 101, and one capacitance miss
     - 46
   * - slew misses at tt and ff
     - 1 and 1
     - 3 and 3
     - 0 and 0
   * - clock pins over 150 ps at tt
     - 58
     - 19
     - 0 (worst 122.6 ps)
   * - antenna diodes
     - 5,792
     - 5,827
     - 5,836
   * - placed cells
     - 62,690
     - 63,012
     - 63,050
   * - core insertion, skew at ss (ns)
     - 4.112, 0.719
     - 4.116, 0.717
     - 4.119, 0.717

Slack at each mode and corner on the release layout (ns, worst setup and hold):

.. list-table::
   :header-rows: 1

   * - mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - func
     - +0.242, +0.302
     - +2.944, +0.141
     - +4.018, +0.051
   * - shift
     - +16.395, +0.252
     - +17.747, +0.094
     - +18.203, +0.039

The project's own checks on the release layout, with sign-off's parasitics: the Gray-bus report passes at both corners, the scan shift simulation passes (chains of 1,694 and 1,693 flops), the four-state simulation and the floorplan check pass, and the clock report fails at ss in func only (core_clk 3.074 to 4.119 ns, skew 0.717 ns; every other clock, mode and corner passes; see the clock record).

Recording and release runs
--------------------------

On commit 22d5ef4 (the pending rows renewed; no input of the flow changed), on the release layout, two whole sign-off runs side by side, each in its own output folder:

::

    signoff run signoff/ckd_top.toml -j 8 --record
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 46 pins over; worst u_read_return/u_output_gate/u_cell_clone_1/CLK 0.9843 ns (at most 0.75)
    SIGNOFF OPEN ckd_top (not signed off): 27 passed; open: electrical

    signoff run signoff/ckd_top.toml -j 6 --release
    FAIL  electrical   17 of 19 items passed
    FAIL  record       18 of 19 items passed
            fail setup_slack_ns: 0.24165, recorded as -0.12078 (within 0.267)
    SIGNOFF FAIL ckd_top (not signed off): 27 passed; failed: electrical, record

The recording run renewed ``runs/signoff.csv``. The release run read that file before the recording run had written it, so its record item compared against the ``closure`` figures; its electrical item fails since a release allows no pending row.

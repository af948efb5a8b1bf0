Core tree redesign trials
=========================

The core tree's insertion is the one target still missed (4.152 ns at ss_100C_1v60 against 3.0 ns in ``clock-balance``, eighth round), and every core sink arrives after 3.0 ns, so the tree stage itself was tried again with the changes that the earlier records name as the next steps.
Each variant rebuilds the core tree from the flow's scan database with ``flow/cts.tcl`` as changed by ``flow/trials/cts_redesign.patch``; ``scripts/tree_trials.sh`` applies the patch to a copy, runs the thirteen variants three at a time at four threads each, and prints the table below.
The patch and the script are those of commit b7a6a26, and ``make tree-trials`` runs them. The flow itself is unchanged: no other target reads the patch.

The scan database is the one that the release 1.2 rebuild made from a clean checkout of commit cf68248, and the figures are the tree stage's own, on placement parasitics at ss_100C_1v60 (the same figures as the ``placed`` column of the ``closure`` record's stage table).
The variant ``base`` applies no change and gives the flow's tree again, 3.744 ns and 0.583 ns, as ``build/flow/cts.log`` of that rebuild does.

Variants
--------

.. list-table::
   :header-rows: 1

   * - variant
     - change against the flow's tree
     - mux output (ns)
     - insertion, skew (ns)
   * - base
     - none
     - 0.730
     - 3.744, 0.583
   * - leaves_all
     - every gated net of at most 160 registers gets leaf buffers (at most 20 sinks each) driven straight by its gate, in place of the tree builder's root and levels: 284 leaves
     - 0.730
     - 5.088, 1.508
   * - leaves_300
     - the same, only for gates whose registers lie within 300 um (half perimeter): 12 leaves
     - 0.730
     - 3.744, 0.748
   * - leaves_500
     - the same within 500 um: 120 leaves
     - 0.730
     - 3.744, 0.965
   * - branches
     - leaves_300, at most 4 gates and 300 registers a branch (28 branches on the two roots), a repeater every 1,100 um of trunk
     - 0.730
     - 4.055, 0.687
   * - branches_direct
     - branches, and the five branches with over 1,800 um of trunk on the mux itself
     - 0.905
     - 4.272, 0.688
   * - gate_taps
     - leaves_500, and a clkbuf_16 at the centre of each gate group at the end of its trunk
     - 0.730
     - 4.029, 0.971
   * - gate_taps_direct
     - gate_taps, and the two branches with over 2,300 um of trunk on the mux
     - 0.814
     - 4.134, 0.971
   * - gate_taps_six
     - gate_taps_direct with at most 6 gates a branch
     - 0.860
     - 4.217, 0.870
   * - roots4_clone80
     - four root buffers on the mux, clock gate clones of at most 80 registers (32 clones)
     - 0.779
     - 3.833, 0.578
   * - roots4_small
     - roots4_clone80, at most 4 gates and 300 registers a branch
     - 0.779
     - 3.747, 0.611
   * - roots4_small_repeat
     - roots4_small, a repeater every 1,100 um of trunk
     - 0.779
     - 3.959, 0.595
   * - roots4_small_repeat_leaves
     - roots4_small_repeat with the gate-driven leaves of leaves_300
     - 0.779
     - 3.958, 0.702

No variant moves the insertion below the flow's 3.744 ns. In the first nine variants, leaves_all apart, the latest sink is the same register, u_write_path/input_data[6], behind the first clone of the write path's input gate; the four-root variants move that group earlier and the north-west corner's read return queue slots, or a histogram bank's registers, become the latest.

Causes, read from the per-stage arrivals that the tree stage prints
-------------------------------------------------------------------

- Gate-driven leaves save a stage only where the gate's registers sit together. With all gated nets, the read return's first stage gate (its registers spread over about 1.2 mm) drove its leaves over long wires: 1.84 ns across the gate and 1.56 ns across a leaf, 5.088 ns in all. Limited to compact gates, the subtrees that changed arrive up to 0.4 ns earlier (the earliest sink moves from 3.160 to 2.779 ns), but the latest sink's gate has its 160 registers spread over more than 500 um and stays with the tree builder.
- The padding step of the tree stage assumes 0.2 ns a pad. After a gate that drives leaves straight, a pad takes the load off the gate, and the subtree arrives earlier instead of later (u_decoder3 stage 2: 2.955 ns measured, one pad, 2.779 ns after). That is why skew rises to 0.748 and 0.965 ns in leaves_300 and leaves_500; a tree of that shape would need a padding step that measures each pad.
- More, smaller branches put 28 branch buffers on the two roots, and the branch outputs move from 1.29 ns to between 1.45 and 1.78 ns (1.69 to 2.00 ns with the far branches on the mux as well), so every sink pays more than the narrower branches save.
- Each branch moved onto the mux loads its output: 0.730 ns with two roots, 0.814 with two more loads, 0.860 with four and 0.905 with five, and every core sink pays it.
- Four roots with smaller gate clones and branches take the write path's input registers from 3.744 to at most 3.43 ns (roots4_small), but the mux pays 0.779 ns for four loads and each root 0.41 ns (0.31 ns with two), so the north-west corner's queue slots become the latest at 3.726 ns: root 1.187, branch 1.765, repeater 2.501, gate 3.051, then the tree builder's root and leaf.
- Repeaters closer together make the long trunks slower. On the 2.4 mm trunk to the north-west gates, three clkbuf_16 stages from the root's output took 1.61 ns in roots4_small_repeat, against 1.23 ns for two in base: each stage on 0.9 to 1.2 mm of wire takes 0.5 to 0.7 ns at ss, of which about 0.2 ns is the cell's own delay.
- A buffer at the centre of a gate group is one more stage: on the trunk to the write path's input gates the branch output moved from 1.813 to 1.556 ns, but the new buffer's output came at 2.275 ns, and the gate at 2.754 against 2.467 ns.

What limits the insertion
-------------------------

The latest sink of the flow's tree, stage by stage (``base``, late arrivals at ss on placement parasitics):

::

    u_core_clk_mux/u_cell                      mux2_8      0.730
    core_clk_root_1                            clkbuf_16   1.049
    core_clk_branch_gates_north_2              clkbuf_16   1.813   (slew 0.772 ns, six gates)
    u_write_path/u_input_gate/u_cell_clone_1   sdlclkp_4   2.467
    clkbuf_0_..._clone_1_gclk                  clkbuf_16   2.899
    clkbuf_2_2_0_..._clone_1_gclk              clkbuf_16   3.339
    clkbuf_4_10__f_..._clone_1_gclk            clkbuf_16   3.724
    u_write_path/input_data[6]$_DFF_P_/CLK                 3.744

Every stage below the mux costs 0.21 ns with a neighbour as its only load (a pad stage) and 0.4 to 0.6 ns with a spread load, and the furthest registers sit five or six stages below the mux.
The registers nearest the root, the centre register group beside the lane band, arrive at 2.611 ns before padding (mux, root, branch, the tree builder's root, one level and a leaf), and the same tree gained 0.37 ns from placement to extraction in the ``closure`` run (3.744 to 4.112 ns).
So even the registers next to the root come out near 3.0 ns on the routed layout, and the gated and far groups need 0.5 to 1.1 ns more for their distance and their gate.
What could still move it is outside the tree stage: core logic nearer the root (moving the scheduler's issue pins congested global routing in the ``closure-placement`` trials), no clock gate on the far branches (finding R9 of the design review asks for none on the longest branch; the read return's queue slots and the write path's input registers are gated in the RTL), or a tree built by hand in place of the tree builder's levels. None of these was attempted.
A tree built by hand was estimated only, from the stages measured in these trials: the mux (0.73 ns), a root (0.31 ns), the 2.4 mm trunk to the north-west corner in two stages (1.23 ns), the clock gate (about 0.5 ns) and two leaf levels (about 0.65 ns) give about 3.4 ns on placement parasitics, or about 3.8 ns routed with the 0.37 ns gain seen in ``closure``: short of 3.0 ns as well, on this floorplan.

Not done in these trials: repair after the tree, global or detailed routing, extraction, hold, and the fast and typical corners. The figures are the tree stage's estimates on placement parasitics; a variant that was already worse there was not taken further.

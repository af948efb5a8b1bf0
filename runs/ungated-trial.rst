Run ungated-trial: the tree stage with the read return's clock gates bypassed
==============================================================================

RTL commit 376ae74. Trials of the tree stage (flow/cts.tcl of commit ce3fbbe, which the tree stage shares with commit 1ed6513) on copies of the scan database of run ``root-split``'s clean build, the database that release 2.0 grew from. Four threads; figures on placement parasitics at ss, from the pin driven by a ``clkbuf_16`` without derates, as the tree stage reports them.

Why
---

Release 2.0 misses the insertion limit on the tag queue's path (run ``clean-signoff``): mux, root, branch, the queue slot's gate clone, leaf. The lever named in the pending row and in finding R9 of the design review is no clock gate on the longest branches, an RTL change. These trials measure what that change could give before any RTL is touched.

What was done
-------------

A script bypassed the gates on a copy of the scan database: every register behind a gate whose name matches the pattern was moved onto the gate's input clock net, and the gate was removed. The tree stage then ran on that copy unchanged. The layouts are not functional (the registers lose their enables), so the trials measure the clock tree alone: the RTL change would hold each register's value with a multiplexer on its data input instead, and would add about one ``mux2`` cell a register.

.. list-table::
   :header-rows: 1

   * - gates bypassed
     - registers moved
     - roots, branches, taps, gates (with clones), leaves
     - latest sink (ns)
     - latest path
   * - none (the tree stage of release 2.0; the same as the clean build's)
     - 0
     - 20, 38, 63, 228, 657
     - 3.275
     - mux 0.715, root 1.428, branch 2.200, ``g_queue[13]`` gate clone 2.881, leaf 3.271
   * - the tag queue's 16 (``u_read_return/g_queue*``)
     - 672
     - 20, 36, 63, 196, 646
     - 3.162
     - mux 0.715, root 1.405, branch 2.161, the read return's group gate 2.831, leaf 3.161
   * - all 24 of the read return (``u_read_return/*``)
     - 2,225
     - 20, 29, 72, 85, 524
     - 3.073
     - mux 0.715, root 1.380, branch 2.100, tap 2.703, leaf 3.069 (an ungated register of the read return)

Result
------

Without the tag queue's gates the latest sink comes 0.113 ns earlier, and the next latest is the read return's group gate; without any gate in the read return, 0.202 ns earlier, and the latest sink is then an ungated register behind a tap. On the routes of the clean build the insertion grew 0.17 ns from placement to extraction (3.275 to 3.440 ns) and 0.03 ns more in the ECO stage, so even the second trial would read about 3.27 ns routed: the gates alone do not close the limit. The latest path of the second trial has no gate, and still spends 2.1 ns in the mux, a root and a branch before its tap, so the trunk above the taps is what must get lighter or shorter as well.

Not done
--------

No RTL was changed, and no trial was routed. The trials left the scan chains and the enable nets as they were. The power of the change (registers clocked every cycle, a multiplexer on each) was not estimated.

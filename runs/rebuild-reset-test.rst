Run rebuild-reset-test: a core reset in the cycle after the rebuild queue fetches a row
=======================================================================================

RTL commit 179f351, unchanged; testbench of commit f36aa94. Sign-off's source checks in the main checkout at eight threads, a bench run of sign-off on a clone with one line of the RTL changed, and Verilator builds of the bench outside sign-off for the timing of the queue's fetches.

Why
---

On commit 0b29b11, the rebuild queue with line 105 replaced by an empty statement passed every bench run::

    old: fetch_pending <= 1'b0;
    new: ;

That line clears the queue's fetch flag at a core reset. Without it the flag stays set over the reset when the reset lands in the cycle after a fetch, and at the first edge after the release the queue sets its head valid with the memory's output. The sequencer takes that row (the queue is empty, so the count goes from 0 to 1023) and starts a rebuild of a row that was never pushed. So no run reset the core in the cycle after a fetch, or none that did showed it at the ports.

Where the fetches fall
----------------------

A copy of the bench with a monitor on the queue's push, fetch flag and take, and on the scrub command port, was built with Verilator outside sign-off and not committed, since the bench may not reach inside the design. For two corrected reads of different rows in bank 3, issued in successive cycles at the log run's read latency, counting core cycles from the issue of the first:

- the rows are pushed in cycles 13 and 16;
- the first row's fetch sets the flag for cycle 16;
- the sequencer takes the first row at the edge ending cycle 17, before the second row is stored;
- the second row's fetch sets the flag for cycle 19, the cycle in which the first row's first scrub read is offered.

Seeds 1 to 8 gave the same cycles.

The test
--------

The log run ends with eleven steps. In each, two such reads are issued, and the core reset lands in cycle 13 + step after the first issue, at a fraction of the cycle that changes from step to step (0.15 to 0.85). The reset is held for 16 cycles. After the release the bench waits for the bus side and 60 cycles, fails if a rebuild scrub read was taken in that time, and reads ``REBUILD_COUNT``, which must be 0. Steps 3 and 6 reset the queue with a fetch under way. The bench notes, at ports alone, the first step whose reset came after the first rebuild scrub read was taken, and fails unless it is step 4 or later: with the fetches at four and one cycles before that step, an earlier one would leave the first fetch out of the sweep.

Seen failing
------------

- The RTL with line 105 changed as above, in a clone of commit f36aa94: ``signoff run signoff/ckd_top.toml -j 4 --only bench`` gave FAIL bench, 26 of 27 items passed, on the run ``test=log``::

      BENCH FAIL rebuild of row 117bd that was never queued (cycle 5879, 78395.5 ns)
      BENCH FAIL core reset as the rebuild queue fetches, step 3: a rebuild started after the reset, with no row queued (cycle 5887, 78488.9 ns)
      BENCH FAIL core reset as the rebuild queue fetches, step 3: REBUILD_COUNT: register 058 reads 000003ff, expected 00000000 (cycle 5905, 78734.4 ns)
      BENCH FAIL rebuild of row 117bd that was never queued (cycle 6260, 83475.7 ns)
      BENCH FAIL core reset as the rebuild queue fetches, step 6: a rebuild started after the reset, with no row queued (cycle 6268, 83569.2 ns)
      BENCH FAIL core reset as the rebuild queue fetches, step 6: REBUILD_COUNT: register 058 reads 000003ff, expected 00000000 (cycle 6286, 83814.4 ns)

  In the Verilator build outside sign-off, the same change failed the log run at steps 3 and 6 at seeds 1 to 8.
- The sweep started four cycles later (first step in cycle 17), in the Verilator build outside sign-off with the unchanged RTL: the log run failed at seeds 1 to 8 with "core reset sweep of the rebuild queue: the first rebuild was offered before the reset in step 3, not in step 4 to 10".
- The unchanged RTL with the bench of commit f36aa94 passed the log run at seeds 1 to 8 in that build.

Source checks
-------------

``make sources`` in the main checkout at commit f36aa94 (``env -i``, an empty home folder, eight threads): lock, design, bench, coverage and mutants pass.

- bench: 27 of 27 items, the twelve runs BENCH PASS. The runs took 72 s in all, and sign-off notes that over 40 s makes its gate-level and mutant checks slow. The probe run took 33.0 s of it and the log run 6.3 s (6,838 cycles).
- coverage: lines 98.571% (1,035 of 1,050), branches 97.955% (431 of 440).
- mutants: 96.667% (29 of 30), control 90% (18 of 20), 15 set aside by rule and redrawn; survivors 3, 90 and 98, the three that ``make mutant-proofs`` proves change no output. These are the same figures as release 2.2's.

Gate-level runs
---------------

In a clean clone of commit f36aa94 whose folder ``.ci/run`` had filled through placement (passed, 1,835 s), ``signoff run signoff/ckd_top.toml -j 8 --only gatesim`` ran every bench run on the synthesis netlist (41,835 cells with the macros, the count of release 2.2's synthesis) from seeds 1 to 3 and from all ones: 12 of 12 pass, the log run among them. The check ends in ERROR, since the final netlist's part needs ``build/flow/final.odb``, which that folder does not have.

Not run
-------

Sign-off's gate-level runs of this bench on the final netlist. They need release 2.2's final database, which only a build through the route and ECO stages makes again (about 6 h from an empty folder). The RTL and the layout are unchanged.

Run empty-build: commit dd8bcae built from an empty folder in one go
====================================================================

RTL commit 376ae74, flow of commit dd8bcae. A clean clone of that commit, with an empty build folder, ``env -i`` and an empty home folder: ``make signoff`` from synthesis on, eight threads for the route and ECO stages and four for the others, as the flow pins them. The flow differs from release 2.0's (commit cdaa0f7) in two places. Each ECO round searches for the nets that its detailed route left open and routes them again before its check (commit ce3fbbe). The stage input lists name paths from the checkout's root (commit bbe56f7).

Why
---

Release 2.0's stages up to the route were reused by content from an earlier build (run ``clean-signoff``), and its ECO stage had no open-net search. This run builds the current flow from nothing, on one commit, through its ECO stage and sign-off.

Time by stage
-------------

From the ``/usr/bin/time`` line of each stage's run in the make log. The tree-stage and floorplan trials of runs ``feed-trial`` and ``queue-fence-trial`` and a CI run shared the machine until 01:04. Their load slowed the route and the ECO stage's first round, but did not change them, since the thread count is pinned.

=======================================.. list-table::
   :header-rows: 1

   * - round
     - balance (sign-off view)
     - cells added, resized
     - detailed route
     - open nets after the route
     - setup at ss (ns), func
     - hold at ss, tt, ff (ns), func; shift
     - electrical misses ss, tt, ff
   * - 1
     - 3.467 to 3.986 ns after 46 pads (skew 0.519 ns)
     - 213 (18 delay cells), 227
     - 0 violations, 1,361 s
     - ``phy_rd3_data[3]``, routed again (385 s), none left
     - +0.179
     - +0.140, +0.134, +0.057; +0.338, +0.119, +0.057
     - 20, 0, 0
   * - 2
     - 3.495 to 4.015 ns after 6 pads (skew 0.519 ns)
     - 15 (6 delay cells), 24
     - 0 violations, 1,365 s
     - ``phy_rd3_data[28]`` and ``phy_rd4_data[0]``, routed again (555 s), none left
     - +0.181
     - +0.142, +0.155, +0.095; +0.326, +0.118, +0.075
     - 10, 0, 0
   * - 3
     - 3.505 to 4.021 ns, no pad (skew 0.516 ns)
     - 7 (2 delay cells), 8
     - 0 violations, 823 s
     - none
     - +0.182
     - +0.142, +0.155, +0.095; +0.334, +0.117, +0.078
     - 0, 0, 0

Round 1 matched release 2.0's first round figure for figure: the same database, the same edits and the same route. Release 2.0 then carried ``phy_rd3_data[3]`` open into its second round. This build found that net by its geometry and routed it again within the round (phy_rd3_data[3]: the pin's part of the wire gone, the loads' part kept). The second rounds therefore began from different routes and differ. This build's second route left two of the three nets that release 2.0's had left open. Its check had 10 electrical misses at ss on two nets, where release 2.0's had 3.

The third round checked clean in every mode at every corner (clock-pin slew 124 ps at tt), so the stage ended there. Round 1 ran from 00:23 to 01:35, round 2 to 02:56 and round 3 to 03:41. No round needed a clock repeater, and no round left a net open at its check. Release 2.0's stage took 1 h 54 min. This one routed five nets again (385 and 555 s), its second round's detailed route took 1,365 s against 796 s, and its first round shared the machine.

Sign-off
--------

``make signoff`` went on to sign-off at eight threads at 03:47. It was still running at this record's first landing.

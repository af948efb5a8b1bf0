Run lane-change-build: the lane's new write point built from an empty folder
============================================================================

RTL commit 179f351 (every beat offset writes its group in the strobe cycle after the next slice is captured). Clean clones with an empty build folder, ``env -i`` and an empty home folder, ``make signoff`` from synthesis on. The route and ECO stages run at twelve threads from commit 2aa5918, the other stages at four.

Why
---

The lane change needs a new layout, sign-off in both modes and the project's checks. The machine had no earlier build, so every stage ran.

First build: stopped in global routing
--------------------------------------

Flow of commit 2aa5918. Synthesis gave 41,828 cells (41,858 before the change) and the same die, 2,718 x 1,812 um. The global-route stage stopped after its 50 rounds of rip-up::

    met1            501903        237089           47.24%             7 /  1 / 582
    met2            550110        314897           57.24%             2 / 12 / 1014
    met3            579392        210809           36.38%             9 /  2 / 1246
    met4            373723        134242           35.92%             2 /  5 / 963
    Total          2005128        897037           44.74%            20 / 20 / 3805
    [INFO GRT-0018] Total wirelength: 7940368 um
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,379 overflow that the congestion report lists by gcell, 2,900 lay in the 600 x 400 um from x = 1,200 um to 1,800 um at the south edge, over lanes 4 to 6 and the decoders above them, and the nets named there were mostly lane 5's and the decoders'.

Cause
-----

The placement picture showed lanes 7 and 9 packed into the corners of their fences around an empty middle, and the tree stage's database showed lane 5 the same. Counting each fence's cells in a grid of 8 x 4 bins, and comparing cell positions between the databases:

- After global placement, every lane was spread evenly. The placement stage's legalization then moved 1,114 cells of lane 7 and 1,114 of lane 9 by more than 20 um, and no cell of the other lanes. The tree stage did the same to lane 5 (1,209 cells).
- A scratch session on the global placement, running only the fence adoption and the legalizer, packed lanes 7 and 9 again. Without the adoption, both kept their global placement.
- Two of the cells that joined lanes 7 and 9 by their centres straddled the fence's west edge (``u_lane7/place20698`` at x = 1,893.0 to 1,895.8 um, against the fence's 1,894.28 um, and ``u_lane9/place24502`` at 2,428.8 to 2,430.7 um, against 2,429.72 um). With every adopted cell moved inside its fence before legalizing, both lanes kept their global placement, and the total displacement fell from 261,756 um to 153,155 um.

So the legalizer gives up on a whole fence when one of its cells straddles the edge, and packs the fence into its corners. The scan stage already moved its fenced cells inside their fences for this reason, but the placement, tree and repair stages did not. Before the lane change no cell happened to straddle a side edge at those points.

A control build of the release 2.1 RTL (commit f386c78) on this machine reproduced release 2.1's placement picture byte for byte, and its first global route converged: 6.694 m of wire, no overflow. Its placement estimate had 16 overflow and 5.165 m of wire, against 32 and 5.354 m for the first build.

Fix
---

Commit 3b1206e moves every fenced cell inside its lane fence each time cells join the fences, in all stages, and drops the scan stage's own copy of that step.

Second build
------------

Flow of commit 3b1206e, the stages from the floorplan on (synthesis reused by content).

.. list-table::
   :header-rows: 1

   * - stage
     - first build
     - second build
   * - placement estimate: overflow, wire
     - 32, 5.354 m
     - 11, 5.156 m
   * - cells moved inside their fence at placement
     - none
     - 62
   * - lanes packed into their corners
     - 7 and 9 at placement, 5 at the tree stage
     - none
   * - scan-stage estimate: overflow
     - 115
     - 41
   * - latest core sink at the tree stage, placement parasitics
     - not read
     - 3.267 ns (release 2.1's flow on its RTL: 3.275 ns)
   * - global route: overflow, wire
     - 3,805, 7.94 m (GRT-0116)
     - none, 6.58 m (control build of the earlier RTL: none, 6.69 m)
   * - worst slack at the end of the global-route stage, ss
     - not reached
     - setup +0.25 ns, hold -1.12 ns, as the stage reports them before the ECO stage
   * - detailed route
     - not reached
     - 0 violations, 3,137 s at twelve threads (release 2.1's build: about 51 minutes at eight, so the thread count gained nothing here)

The antenna rounds followed, and the ECO stage's first round was in its detailed route when this record was last written. The ECO stage, the final views, sign-off and the project's checks on this layout have not run, so no timing, power or clock figure of the new RTL's layout is given here. The build folder is kept for reuse by content; the stages up to the route need not run again on the same commits.

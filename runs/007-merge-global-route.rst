Merge unit global route
=======================

We took the merge unit through the clock tree and global routing to see
whether its floorplan routes (review finding R9). The RTL was the version under
rework, at 50,541 cells after synthesis, so the core came out at 118 x 190 um for
46%. The router's own lines are in ``tools/excerpts/sce_merge_global_route.rst``.

Bank pins off the track grid
----------------------------

The first run stopped in pin access, with all 600 bank pins unreachable. The
banks stood on the row grid (0.27 um), but their pins are M4 shapes 0.06 um above
the bank origin, and these meet the M4 tracks (0.012 + n x 0.048 um) only when
the origin is on the 0.048 um pitch. Both partitions now place their banks on a
2.16 um grid, where rows and M4 tracks coincide.

Port budgets before the tree
----------------------------

With the pins reachable, the first global route ended 70 tracks over. The
repair after it then inserted 4,636 hold buffers at the west-edge port
registers (worst hold slack -310 ps), and the reroute ended 3,460 tracks over,
which stopped the stage. The port delays count from the mean clock arrival,
which the SDC finds only once the tree is built, so until then every input
seemed to arrive a whole insertion delay early. The clock tree stage now skips
its own repair, and a hook reads the SDC again with the tree built and repairs
against it (``flow/post_cts.tcl``).

The tree stage then inserted 2,812 hold buffers for 1,510 endpoints (worst
-48 ps), the cost of input budgets with a -min of 0, and global routing ended
72 tracks over on 72 gcell edges. Every one of those edges still had free
tracks, so the overflow is against the 25% derate of the platform.

Congestion
----------

The overflow sat in two places: the band 10 to 30 um behind the west edge,
where the 2,155 ports, their registers and their hold buffers are placed, and in
front of the west bank column between 100 and 120 um. We tried placement and
floorplan changes first, then the layer adjustments. Each row below is one run
from the floorplan on, with the SDC read after the tree.

.. list-table::
   :header-rows: 1

   * - change
     - overflow after the first route (tracks)
     - after repair (tracks)
   * - none, all layers derated 25%
     - 87
     - 72
   * - PLACE_DENSITY 0.48
     - 99
     - 58
   * - blockage at 50% density, 12 um along the west edge
     - 1,223
     - 1,657
   * - 6 sites of padding beside each input port register
     - 103
     - 59
   * - all layers 20%
     - 30
     - 22
   * - M2 25%, M3 to M5 15%
     - 15
     - 23
   * - M2 25%, M3 15%, M4 and M5 10%
     - 2
     - 2
   * - the same, with the port register padding
     - 6
     - 6
   * - M2 20%, M3 15%, M4 and M5 10%
     - 1
     - 1
   * - M2 and M3 15%, M4 and M5 10%
     - 0
     - 0

The blockage pushed the port logic into the crossbar in front of the banks, and
the padding and the lower density only moved the hot spots. The partitions now
derate M2 and M3 by 15% and M4 and M5 by 10% (``flow/fastroute.tcl``). In the
flow, the merge unit then ends global routing with no overflow on any layer,
and the highest usage is 44% on M4. The map (``doc/figures/sce_merge_congestion.png``)
shows usage in 2 um squares: blue up to 50%, green to 70%, yellow to 85%,
orange to 100%, red above, purple where a gcell overflows. The banks show as
full because they block M1 to M4.

.. list-table::
   :header-rows: 1

   * - merge unit
     - before
     - after
   * - pin access
     - 600 bank pins unreachable
     - all reached
   * - hold buffers at the tree
     - 4,636 (in the grt repair)
     - 2,812
   * - overflow after the first route
     - 70
     - 0
   * - overflow at the end of global routing
     - 3,460, stage stopped
     - 0

The slice with the same settings ends global routing 13 tracks over, at the
mouths of the bank channels just below the bank row. Side pins beside the bank
row were first stuck in the 1.08 um margin beside the outer banks (14 tracks
over at the north-west corner), so the slice's side pins now stay below the
bank row.

What was not checked
--------------------

- Detailed routing was not run, so the lower derates are not yet shown to leave
  the router enough room. It is the next check.
- The merge RTL is being reduced to its cell ceiling, and these figures are for
  the larger netlist. The floorplan scripts size the core from the netlist, so
  the run repeats by itself.
- The picture's map comes from openroad's own global route of the same DEF, not
  from the flow's router.
- Timing after the tree was not judged. The input budgets with a -min of 0 cost
  about two hold buffers for each input port register.

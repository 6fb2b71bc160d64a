Merge unit power grid against its 0.5% IR share
===============================================

Runs: the early IR analysis of ``flow/ir/ir.tcl`` on each floorplan, TT corner at
0.7 V, with the power estimate of run record 005 unchanged (3 mW for each bank,
68 mW of logic spread evenly over the tap cells, 92 mW in all), and the merge
unit through global routing with each grid.

Record 005 gave 0.71% and 0.75%. Those figures came from an earlier floorplan.
On the committed floorplan the merge unit drops 0.58% on VDD and 0.77% on VSS.

Cause
-----

Every tap cell carries the same share of the logic current, and the platform's
end caps are tap cells too, at both ends of every row. So 2,720 of the 3,820
current sinks stand at row ends, and the drop is worst where a row ends far from
a strap. All points over 0.5% are end caps: the west ends of the rows in the
channel between the bank columns (VSS, 648 points at x = 104.2 um), and the east
ends of the rows at the core's east edge (VDD). The nearest VSS strap to the
channel rows stood 2.6 um in, because the one before it falls in the banks' halo,
where there is no rail to reach. Tap cells in the open rows drop at most 0.25%.
The rails are 0.018 um wide, so a few microns of rail outweigh the rest of the
path from the M5 pins.

What we tried
-------------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - overflow at global route
   * - 2.7 um pitch, offset 0.3 um (committed)
     - 0.58%
     - 0.77%
     - 0
   * - 1.8 um pitch everywhere
     - 0.56%
     - 0.36%
     - not run
   * - 1.35 um pitch everywhere
     - 0.45%
     - 0.47%
     - 4
   * - 2.7 um pitch, halfway pairs from one pitch west of the banks to the east
       edge, and a pair at the east edge
     - 0.45%
     - 0.45%
     - 0

Wider straps do not help here, since the M5 straps are the supply pins and the
analysis feeds them whole. The platform allows M5 straps of 0.12, 0.216 or
0.312 um and so on, so 0.24 um was refused. M3 or M4 straps would run along or
across the same short rows and take the tracks that the bank columns' wires need,
so we did not add them.

Fix
---

``flow/pdn.tcl`` keeps the 2.7 um pitch over the logic. In the merge unit a second
set of pairs stands halfway between the first from one pitch west of the bank
columns to the core's east edge, and one more pair stands at the east edge, which
has no pins. The offset is chosen on that 1.35 um lattice to stay clear of the
banks' pin edges (0.43 um). The west port band keeps its 2.7 um pitch, so the
4 tracks of overflow that a uniform 1.35 um pitch left there do not appear::

    ir: sce_merge VDD worst drop 3.18 mV (0.45% of 0.70 V) at PHY_EDGE_ROW_9_1_Left_2024 at 1.1340 3.5100
    ir: sce_merge VSS worst drop 3.15 mV (0.45% of 0.70 V) at PHY_EDGE_ROW_9_1_Right_336 at 93.6360 3.7800

.. list-table::
   :header-rows: 1

   * - merge unit
     - before
     - after
   * - early IR, VDD
     - 0.58%
     - 0.45%
   * - early IR, VSS
     - 0.77%
     - 0.45%
   * - M5 routing resources
     - 581,952
     - 550,704
   * - overflow at the end of global routing
     - 0
     - 0
   * - setup at global route
     - +18.9 ps
     - +22.9 ps
   * - hold buffers (tree + global route)
     - 2,584 + 511
     - 2,495 + 534

Both columns are without scan stitching. With the chains stitched, as the flow
now stands (``make -f flow/flow.mk sce_merge-grt``), the merge unit again ends
global routing with no overflow, at +13.9 ps setup and +8.7 ps hold, with
2,303 + 508 hold buffers, and ``make build/ir/sce_merge/ir.txt`` gives the same
0.45% on both rails.

The slice keeps a single set at 2.7 um and drops 0.44% (VDD) and 0.46% (VSS).

Not checked
-----------

- The margin is small (0.45% against 0.5%), and the worst points are still end
  caps at row ends, which the even spread loads as heavily as a tap in an open
  row. An estimate that spread the logic power by row length instead loaded the
  few taps of the long rows and read higher (0.93% on the old grid), so neither
  spread is a good stand-in for the placed cells. The sign-off analysis on the
  routed layout, with the workload's power, is the real test.
- Current density in the rails and vias.
- The top's early IR was not rerun. It counts each partition by its power, which
  is unchanged.

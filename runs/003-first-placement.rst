First placement of the partitions
=================================

Run: ``make sce_slice-place sce_merge-place`` with ideal clocks, SS corner,
func mode, 5% OCV and 30 ps setup uncertainty, slice at commit 13997e5 and merge
from its working copy of 23:06. Reports in ``build/<level>/reports/place.txt``.

.. list-table::
   :header-rows: 1

   * - level
     - cells placed
     - WNS
     - TNS
     - hold (no tree)
     - worst path
   * - sce_slice
     - 15,029
     - +66.0 ps
     - 0
     - +18.5 ps
     - control[6] to g_lane[1].u_lane.alu_x[15]
   * - sce_merge
     - 57,312
     - +24.9 ps
     - 0
     - +15.5 ps
     - mask_in_active[27] to g_slice[1].u_compactor.cur_lane[47][2]

Both partitions meet the placement goal of -50 ps. The slice's worst paths are
the ALU's first stage in every lane. The merge unit's margin is thin, and all its
worst paths are in the compactor's rank and lane selection, so that is where any
RTL change for timing goes first.

The floorplans are derived by the scripts from the scan netlist:

- sce_slice: 2,395.5 um2 of cells after the scan swap plus 2,809.0 um2 of banks,
  at 54%, give a core of 9,637.8 um2, 98.28 x 98.28 um. Each quarter of the width
  holds one facing pair of banks around a 7.85 um channel, flush with the top of
  the core, which leaves a lane band 56.7 um high.
- sce_merge: 7,548.6 um2 of cells plus the banks at 46% give 22,516.4 um2. Four
  banks in a column with 5.4 um gaps set the height (190.08 um), and the area the
  width (118.58 um).

Not checked here: hold with a clock tree, port skew, routing.

First placement of the top
==========================

Run: ``make sce_top-place`` with the floorplan constraint check left out
(``POST_FLOORPLAN_TCL=``), at 00:07 on placed-stage views of the partitions
(LEF and one Liberty a corner, each written in its own session from an SDC
without set_driving_cell). SS corner, func mode, ideal clocks.

The die is derived from the partition outlines: a 10 um ingest strip, two slice
columns with a 9.94 um channel, a 30 um spine for the selection macros and the
mask reader, and the merge unit against the east edge, south of the 30 x 30 um
keep-out. The merge column sets the height. Core 376.06 x 243.54 um, die
378.22 x 245.70 um (0.093 mm2), against the first estimate of 335 x 220 um,
because the merge unit is 121 um wide rather than 65.

.. list-table::
   :header-rows: 1

   * - cells (synthesis)
     - cells (placed)
     - WNS
     - TNS
     - hold (no tree)
   * - 10,676
     - 20,080
     - +31.9 ps
     - 0
     - +39.2 ps

The placed count includes 9,411 buffers that timing repair put on the long wires
between partitions. The worst paths run from the single core reset register
(u_reset.core_rst_n) to the drain's data registers across the die, a fan-out that
the clock tree step must replicate.

Two findings:

- The floorplan constraint check stops the flow, because the partitions' views
  give scan_out no timing arc while their chains are not stitched, so the top's
  scan_out[19:0] have no path. It clears once the partitions stitch their
  chains. Until then this run bypasses the check.
- The placer puts the program table in the west strip beside ingest and the
  sequencer between the slice rows, not in the spine. Holding them in the spine
  with a region gave -443 ps and 28,966 overflowed global-route edges, because
  the config write into the 912-flop table and the sequencer's start are single
  cycle paths from the west. We left them where the placer puts them and record
  it in the plan.

A trial global route (not a flow stage) showed 7 overflowed edges at the pin side
of selection macro sel0.

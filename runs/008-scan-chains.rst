Scan chains stitched by location
================================

Run: ``make sce_top-place scan-shift scan-shift-selftest`` from an empty build
folder, at commit d5e942e (3 min 38 s for all three levels through placement).

After global placement each level's scan flops are split into four vertical
bands of equal count. Each band is walked in an even number of strips, so every
chain starts and ends at the south edge, near the scan pins. SI takes the
previous flop's QN, so a chain inverts when its length is odd, and a BUFx2 beside
the last flop drives scan_out. scan_en gets a buffer tree from the design repair
(204 buffers in the slice, 495 in the merge unit, 252 at the top). The design has
no synchronizer, so no chain can end on one.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - flops a chain
     - inverted
   * - sce_slice
     - scan_in[3:0] to scan_out[3:0]
     - 927, 928, 928, 928
     - chain 0
   * - sce_merge
     - scan_in[3:0] to scan_out[3:0]
     - 2,146 each
     - none
   * - sce_top, own logic
     - scan_in[23:20] to scan_out[23:20]
     - 760, 760, 760, 761
     - chain 23

The stitching cost little at placement, with ideal clocks:

.. list-table::
   :header-rows: 1

   * - level
     - setup without / with
     - hold without / with (no tree)
   * - sce_slice
     - +104.3 / +105.0 ps
     - +18.6 / +1.1 ps
   * - sce_merge
     - +17.8 / +13.1 ps
     - +19.2 / -8.1 ps
   * - sce_top
     - +31.9 / +32.6 ps
     - +39.2 / +1.6 ps

The merge unit's -8.1 ps runs from scan_in[0] straight into the first flop's SI
with a 0 ps minimum input delay; after the clock tree and its repair hold is met
in both modes (slice +9.4 ps, merge +8.9 ps, placement parasitics).

With the chains stitched the partitions' views carry scan_out arcs, so the top's
floorplan constraint check passes and run 006's bypass is gone.

The shift test (``tests/scan/``) runs each placed netlist in four states, so
every flop starts unknown. Each chain must stay unknown until exactly its
recorded length and then return its own pseudo-random stream with the expected
polarity for 64 more cycles. All chains of all levels pass, the top's 24 through
its own ports. A slice netlist with the SI sources of two flops of chain 1
swapped fails with "chain 1 mismatch after 908 shifts". The stitched slice
netlist still proves equal to the RTL.

Not checked: shift-mode timing behind the clock gates (only the sign-off run
times it), a cut chain (only a swapped link is tested).

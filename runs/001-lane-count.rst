Lane count from the cycle model
===============================

Run: ``python3 model/cycle_model.py`` at commit 71935c6, before any RTL.

The cycle model runs one pass through the compactors, the copies of the slice
bank queues and the write-slot arbiter for LANES 6, 7 and 8 under A0 and B0. Its
pipeline latencies are assumptions (mask read 3, credit return 2, compaction 1,
issue to port 1, SLICE_LATENCY 9, projection write 2, filter write 3), so its
pass times are estimates that move cycle for cycle with them.

.. list-table:: Fully active batch, cycles from pass start to last write
   :header-rows: 1

   * - pass
     - bound
     - LANES 6
     - LANES 7
     - LANES 8
   * - filter, one column against an immediate
     - 512/LANES + 24
     - 107 (109.3)
     - 99 (97.1), over
     - 83 (88)
   * - filter, two columns
     - 152
     - 147
     - 147
     - 146
   * - projection, A0
     - 280
     - 287, over
     - 282, over
     - 271
   * - projection, B0
     - 280
     - 272
     - 272
     - 271

Under A0 slice 0 wins every bank it asks for, so at six or seven lanes the last
slice finishes alone at fewer than eight writes a cycle. At seven lanes the
filter also misses, since a 64-row word takes ceil(64/7) = 10 cycles. Only
LANES 8 meets every bound, so LANES is 8 whatever the cell count. No bank queue
held more than two reads and no lane took more than two reads in a cycle.

The skewed case (slices 0 to 2 fully active, slice 3 one word) shows the
starvation that B0 removes: at eight lanes slice 3 finishes at cycle 215 under
A0 and at cycle 48 under B0.

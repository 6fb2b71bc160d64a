Cycle model against the RTL
===========================

Run: ``model/cycle_model.py`` against the RTL through the top's ports, with a
driver bench that streams one-entry batches (in the build folder, not kept), at
about 01:10 on the RTL of commit b162a07.

The model was rewritten to predict the cycles that the testbench measures for a
one-entry batch, from the plan's rules and sizes (lane queue depth 3, MASK_DEPTH
4, three result words in assembly a slice) and a few named latencies chosen to
meet the fully active figures. It then matched the RTL exactly on 213 of 217
batches: fully active passes, act 1 and 2 over stored vectors (every eighth row,
one row a word, rows 1 to 7 and 11 inactive, random densities of 3% to 97%), for
filters of 0, 1 and 2 reads and projections of 1 and 2 reads and SEL.

It found one departure from the plan. A fully active two-read projection took
274 cycles only while the mask reader still stood where reset left it, and 272
after any earlier pass, because the reader's round-robin turn carried over from
pass to pass. The plan says a pass has a fixed latency, so the RTL now starts
every pass's round at slice 0 (``sce_top_mask``). Projections then take
256 + 16 = 272 cycles whatever ran before, PROJECT_PASS_LATENCY is 16, and all
twelve bench runs pass.

.. list-table::
   :header-rows: 1

   * - fully active pass
     - before
     - after
   * - one-column filter
     - 85
     - 85
   * - two-column filter
     - 148
     - 148
   * - projection, one read
     - 272
     - 272
   * - projection, two reads
     - 274 (first after reset), 272 (later)
     - 272

Three points the plan left open were settled as the RTL has them, and the plan
now states them: the compactor takes no rows while any lane queue of its slice is
full, a mask credit returns when a word leaves the FIFO, and finished result words
go to the store lowest slice first.

Open: four sparse filter batches differ by one cycle between model and RTL, all
with many result words waiting for the store port; the cause is not found, so
the bench holds only fully active passes to an exact time.

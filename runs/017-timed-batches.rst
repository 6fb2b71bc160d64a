Sparse pass times held to the cycle model
=========================================

Runs: ``make model-check BUILD_DIR=<folder>``, then ``signoff run
signoff/<level>.toml -j 4 --only lock,design,bench,coverage,mutants --out
<folder>/<level>`` for sce_slice, sce_merge and sce_top, one at a time, on the
RTL of commit c32d7bc with the bench and cases of this change.

The survivors of run 014 at the merge unit and the top were issue-order terms
of the compactor. They change only the cycle in which a row issues, and results
still land at their row addresses, so only the time of a sparse pass shows
them. The bench held fully active passes alone to an exact time.

We now append timed one-entry batches to the sparse case. ``gen_cases.py``
writes their pass times under A0 and B0 into ``sparse.pass`` from the cycle
model, carrying B0's pointer over every earlier projection of the stream. The
bench fails a timed batch whose time differs from the model in the revision
that ``+revision`` names (A0 by default), and fails when a timed batch sends no
egress beat. The first 30 batches run a filter and a projection over each of
the ten sparse masks. They left mutant 106 at the merge unit alive, which puts
lane 4 ahead of lane 3 of slice 1's compactor when both are in the same round
(``difference <= 0`` read as ``difference < 0``). A change of order inside one
slice moves the pass time only when that slice's rows are the last to issue, so
12 more batches put rows in the last word of one slice alone, each slice in
turn, with lanes 3 and 4 on one bank in their first round and lane 3's next row
last. Mutant 106's own run (``mutants/runs/106.log.cmd``) then fails:

::

    ERROR cycle 71481: batch 54 pass: 49 cycles, the cycle model gives 48 under A0
    ERROR cycle 72562: batch 55 pass: 51 cycles, the cycle model gives 50 under A0
    BENCH FAIL (2 errors)

All 42 timed batches meet the model exactly on the RTL, and all twelve bench
runs pass at every level. None of the four one-cycle departures of run 009
appears. Those were filters with many result words waiting for the store, and
no timed batch is of that kind. On a copy of the RTL with the B0 write-slot
arbiter (the patch in ``eco/b0``, built by hand outside make), the sparse run
passes with ``+revision=B0``. With A0 times it fails 8 of the first 10 timed
projections (``batch 25 pass: 215 cycles, the cycle model gives 238 under
A0``), and the A0 RTL fails the same 8 with ``+revision=B0``. A ``sparse.pass``
line changed by one cycle fails both ``gen_cases.py --check`` and the bench.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - run 014
     - this run
   * - sce_slice
     - mutants, all / control
     - bars met
     - 29 of 30 / 17 of 20
   * - sce_slice
     - lines / branches
     - -
     - 99.2% / 97.3%
   * - sce_merge
     - mutants, all / control
     - 25 of 30 / bar met
     - 27 of 30 / 17 of 20 (first 30 batches); mutant 106 then caught
   * - sce_merge
     - lines / branches
     - -
     - 100% / 100%
   * - sce_top
     - mutants, all / control
     - 25 of 30 / bar met
     - 26 of 30 / 19 of 20
   * - sce_top
     - lines / branches
     - -
     - 99.6% / 99.3%

The survivors, and whether a test at the top's ports can reach them:

- Merge 15, 94 and 102: the reset value of the compactor's copy of the bank
  queues, inverted, stuck or lost. The copy drains to zero within three cycles
  of reset, while the first pass after a reset needs a config packet and 1,024
  load beats. No test at the top's ports can show them. A bench at the merge
  unit's own ports could, by starting a pass right after reset.
- Merge 16 and 19: lane 3's head_valid stuck at 1 in the rival term of lane 6
  (slice 2) and of lane 0 (slice 3). Lanes fill in dense order, so an empty
  lane has issued every row older than any other lane's head, and the age term
  already masks it. We believe no input shows them, but this rests on that
  argument and not on a proof.
- Slice 0: bit 5 of lane 2's second pick in bank 6 stuck at 1, which ORs lane
  2's row bit 8 into the second row entering that bank. It shows only in a
  one-read pass where two other lanes enter bank 6 below row 256 in the cycle in
  which lane 2 issues at row 256 or above. The cycle model finds 956 cycles
  with two rows entering bank 6 over all cases and none of that kind. A mask
  that holds lanes back on bank 6 while lane 2 runs ahead could reach it. It
  was not written in this run.
- Slice 90 and 103: ``nreads != 0`` stuck at 1 in enter_one of banks 7 and 2.
  A no-read pass then reads the bank into the lane's operand slot, which a PRED
  or NPRED result does not use, and the next row writes the slot before it
  reads it. The timed no-read filters keep their times.
- Slice 96: slot_b written in every cycle, the crossbar case of run 014, with
  the same argument.
- Top 3: the same crossbar term in slice 2, lane 6.
- Top 20: lane 3's term lost from the two-row test of bank 6 in slice 1's
  compactor, so a one-read filter enters one read where two could go. Top 25:
  in slice 3, a cycle in which lane 1 issues alone updates the age of lanes 0
  and 1 as if neither had. Both move only pass times. A crowded last word on
  those lanes, as for mutant 106, could reach them. Neither was written in
  this run.
- Top 31: a constant of the merge unit's write_valid memory write, also a
  survivor of run 014, not looked at further.
- Top 92: slice_clk_en high after reset, which changes power only.

Not checked: the bench ran on RTL only, with no netlist run. The slice and
merge levels ran before the last 12 batches were added and were not run again,
so the merge unit's figure with them rests on mutant 106's own run. The four
sparse filters of run 009 are still one cycle off in the model, so batches of
that kind are not timed.

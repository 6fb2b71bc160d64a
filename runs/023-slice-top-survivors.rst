Survivors at the slice and the top
==================================

Runs, each with its own output folder, on 6e96b52 (before) and a08d496 (after),
two cores each:

- ``signoff run signoff/sce_slice.toml --only design,bench,coverage,mutants -j 2``
- ``signoff run signoff/sce_top.toml --only design,bench,coverage,mutants -j 2``
- ``signoff run signoff/sce_merge.toml --only design,bench -j 2`` (after only)
- single survivors from the mutants folder of the first two runs, with the
  ``+case=issue`` run added by hand
- ``python3 tests/mutants/prove.py NAME --mode bmc --depth 24 --timeout 900``
  for the survivors that no test reached and for the self-test, and ``--mode
  prove --timeout 1500`` for slice 96, one to three at a time

The draw is the command's default, so the numbers below are those of run
record 017.

Issue-order case
----------------

Three survivors were issue-loop cases that no case reached. We added the case
``issue`` (``model/gen_cases.py``, seed 1111, four batches) and run it as an
``[[extra_bench]]`` entry of the slice and the top (``+test=sparse +case=issue
+seed=21``, about 0.3 s), because the design's bench already has twelve runs.
No RTL and no testbench file changed.

- Slice 0 (bit 5 of lane 2's second pick in bank 6 stuck at 1). A pass over
  every row leaves row 448 (word 7, no position bit) in lane 2's queue head,
  because its last pop loads the compactor's idle value. A one-read filter then
  sends rows 6 and 14 of every slice, which take lanes 0 and 1 and enter bank
  6 together while lane 2 has no row. Column 0 holds bit 8 of each row, so a
  read from row 270 in place of row 14 clears that row's bit. A lane 2 that
  runs ahead of its neighbours, as run 017 proposed, is not needed.
- Top 20 (lane 3's term lost from the two-row test of bank 6 in slice 1). The
  term only feeds the compactor's copy of the bank queue, so when lanes 2 and 3
  alone enter bank 6 the copy counts one read for two. Run 017 expected a pass
  time to move, but the copy then lets lanes 0 and 1 in together on the next
  cycle, the slice's queue overflows and lane 1's read of row 30 is lost. Row
  30 is the only row whose value passes the filter, so the lost read shows as a
  missing selection bit.
- Top 25 (slice 3, lane 1 issuing alone ages lanes 0 and 1 as if neither had).
  The wrong age lasts one cycle, and only a tie between lanes 0 and 1 for one
  bank in that cycle shows it. In the last word of slice 3, lanes 0 and 1 share
  bank 3 for two rounds, so lane 1 falls one row behind and then catches up
  alone, and lane 0's row 34 ends the pass. We found the pattern with the cycle
  model, changed in a scratch copy to apply the RTL's issue rule with the
  mutated age (51 against 52 cycles), and confirmed it on the RTL. The pass is a timed batch (51
  cycles under A0 and B0).

Each new check failed once on its mutant, run by hand on the command's mutant
build of the level:

::

    mutant 0:  ERROR cycle 1181: egress beat 0 (batch beat 0) tdata: got ...0040 expected ...4040
               BENCH FAIL (4 errors)
    mutant 20: ERROR cycle 2348: egress beat 266 (batch beat 2) tdata: got ...0000 expected ...40000000
               BENCH FAIL (1 errors)
    mutant 25: ERROR cycle 4540: batch 3 pass: 52 cycles, the cycle model gives 51 under A0
               BENCH FAIL (1 errors)

The sign-off runs confirm it (``mutants.csv``: 0, 20 and 25 caught by
``sce_tb.test=sparse,case=issue,seed=21``).

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - before
     - after
   * - sce_slice
     - mutants, all / control
     - 29 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - sce_slice
     - lines / branches
     - 99.2% / 97.4%
     - 99.2% / 97.4%
   * - sce_slice
     - mutants check
     - 183 s
     - 227 s
   * - sce_top
     - mutants, all / control
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - sce_top
     - lines / branches
     - 99.6% / 99.3%
     - 99.6% / 99.3%
   * - sce_top
     - mutants check
     - 1,272 s
     - 1,063 s

Every bench run passes at the slice, the merge unit and the top (15 of 15
items each). The command counts an extra bench for coverage and mutants but not
at a release, and it reports the design's own runs alone as well: 29 of 30 and
17 of 20 at the slice, 26 of 30 and 19 of 20 at the top, which still meet the
bars.

Survivors that no test reaches
------------------------------

- Slice 90 and 103 (``nreads != 0`` stuck at 1 in enter_one of banks 7 and 2).
  A PRED or NPRED pass then reads the bank into operand a. The decision bit of
  these operations does not use operand a, and the merge unit takes res_data
  only from projections (``slice_pass_proj && res_valid_q`` in the scatter
  crossbar), so only res_data of filter rows changes.
- Slice 96 (slot_b of lane 4 written in every cycle) and top 3 (bank 7's term
  stuck in lane 6's waited_operand, slice 2). Operand b always waits exactly
  one cycle behind operand a and is read in the next cycle, and a waited read
  of operand a comes only in a one-read pass, in which no channel carries
  operand b. Only res_data of cycles without a result changes.
- Top 92 (slice_clk_en high in reset). The slice's gate is forced open while
  its reset stage is low, so the mutant adds one gated edge, in the third
  cycle after rst_n rises at the slice. No input is valid then. The edge flips slot_phase and moves data
  registers that every row writes before it reads them, so the difference
  stays in res_data and res_row of cycles without a result, which the merge
  unit does not read. The top's outputs do not depend on them.

None of these can be shown at the top's ports, and the command's own proof is
on the slice alone, where res_data counts in every cycle, so it cannot replace
them. We check them with ``tests/mutants/prove.py`` instead. It builds the
slice twice, as it is and with the survivor, under the merge unit's rules at
the slice's ports (one pass at a time, ten quiet cycles before a descriptor or
a load, the read count that the sequencer gives each operation, and the
merge unit's copy of the bank queues at most two reads). It compares what the
merge unit reads: res_valid in every cycle, res_row and res_bit of a valid
result, and res_data of a valid projection result. The SRAMs give free data
to the unchanged copy and the same data to the mutant copy when it reads the
same address in the same cycle. Only top 92 models the reset and the root
clock gate. The others start both copies from zeros, which is what a reset
leaves, with the gate open. ``slice0`` is the self-test: its mutant is caught
by the issue case, and the check finds a difference at cycle 11.

Nothing was proved. The bounded checks ran out of time before their depth of
24 cycles and each stopped with no verdict. The table gives the last cycle that
the solver had finished without a difference. Results leave the slice nine
cycles after their row, so a check to cycle 16 covers rows of the first six
cycles of a pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cycles without a difference
     - rows compared
   * - slice0, self-test
     - difference in res_bit at cycle 11
     - -
     - -
   * - slice 90
     - timed out after 900 s
     - 0 to 16
     - on idx in cycles 2 to 7
   * - slice 103
     - timed out after 900 s
     - 0 to 15
     - on idx in cycles 2 to 6
   * - slice 96
     - timed out after 900 s
     - 0 to 16
     - on idx in cycles 2 to 7
   * - top 3
     - timed out after 900 s
     - 0 to 16
     - on idx in cycles 2 to 7
   * - top 92, with reset and gate
     - timed out after 900 s
     - 0 to 20 (41 half cycles)
     - on idx in cycles 8 to 11, after the extra gated edge of cycle 6
   * - slice 96, unbounded (abc pdr)
     - timed out after 1,500 s
     - -
     - -

Two earlier versions of the environment gave counterexamples that the merge
unit cannot produce: a 4-bit count of entering reads that wrapped at eight
two-read rows, and a compare pass with no column read. Both were fixed in the
environment before the bounded runs above. The unbounded run of slice 96 still
had the wrapped count fixed but not the read count of a compare, and started
from a reset. ``make mutant-proofs`` runs the same checks
to 17 cycles with a 30-minute limit each, a depth that three of the runs above
finished within 900 s. It has not been run as a whole.

The argument above stands for these five, and the bounded checks support it
only for short passes. A pass that follows another one, or a row that waits
behind a full queue late in a pass, lies beyond the depth that finished.

Not checked:

- The gated model of top 92 has no self-test, so a fault in it that stops rows
  from reaching the results would pass unseen.
- The environment has one reset at the start. A reset in the middle of a pass
  was not modelled.
- The B0 benches were not run, since no testbench file changed and the issue
  case is not part of them.
- Top 31 is the merge unit's and was not looked at.

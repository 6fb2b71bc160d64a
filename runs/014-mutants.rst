Mutants at the merge unit and the top
=====================================

Runs: ``signoff run signoff/<level>.toml --only mutants`` at commits 4a4dfb6
(merge, first), b162a07 (top, first) and, in CI, commit 01e519f with the
stronger cases of commit 4b2d47f.

The slice passes both bars. The merge unit and the top each catch 25 of the 30
mutants drawn over all modules, one short of the 26 needed; both pass the bar
on control logic.

The stronger cases (long programs with mirrored tables, aliasing slots, skips
at every position, sparse two-read passes) caught every functional survivor of
the first top run: a program-table bit that is not rewritten, a wrong entry
beat, a stuck address bit of a selection macro, the OR skip's all-ones
tracking and a chain end that stops the skip one entry early. The survivors
that remain are:

- In the merge unit (15, 16, 19, 21, 22 at the merge level; 20, 23, 25, 31, 95
  at the top): the reset value of a bank-queue copy, the rival and age terms of
  the issue order, and one write-valid constant. Each changes only the cycle in
  which a row issues, and results still land in row order, so only sparse pass
  times move. The bench holds fully active passes to an exact time; the cycle
  model differs from the RTL by one cycle on 4 of 217 sparse batches (run
  record 009), so sparse passes are not held to it yet.
- In the slice (3): a crossbar term for a waited operand a while the channel
  carries operand b. A counter in a copy of the slice saw no such cycle in all
  twelve runs, and we believe the case cannot arise, since in a two-read pass a
  row enters only an empty queue. This rests on that argument, not a proof.
- At the top (92, control): slice_clk_en high after reset, which changes power
  only.

In the CI run the equivalence proofs that would replace provably inert mutants
were killed for lack of memory, because a whole sign-off run of the merge unit
ran beside it; those survivors were not tried for equivalence there.

The shortfall stands in signoff/pending. The next step is to hold sparse passes
to the cycle model's exact time once its last one-cycle difference is found.

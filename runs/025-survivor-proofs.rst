Proofs of the slice and top survivors
=====================================

Run record 023 left five survivors at the slice and the top with bounded checks
that timed out between 15 and 20 cycles. We kept its pair of slices under the
merge unit's protocol and turned each check into a proof by k-induction. All
five are now proved for one reset at the start, and the self-tests of both
models find the difference of slice 0.

Each proof has two parts, run side by side by ``tests/mutants/prove.py``. The
base case is a bounded check from the zero state for twelve cycles (``abc
bmc3``). The induction step (``smtbmc --induction yices``) shows that twelve
cycles in which every assertion holds, from any state, are followed by a
thirteenth. Together they cover every cycle. A self-test must fail in the base
case.

Runs, with ``ulimit -v`` at 8 GB and at most four solver processes at a time:

- ``prove.py NAME --mode prove --depth 12`` for each survivor while the facts
  below were worked out, one or two at a time. Until 376f32a both parts ran in
  one sby job, with yices for the base case too.
- ``make -j1 mutant-proofs`` with the Makefile's limits (twelve cycles, 1,800 s
  a job), started on 730f47f. Under make, sby queued its processes on make's
  job server, so each base case and step ran one after the other. The merge
  proofs, slice0, slice0_gated, slice 90 and slice 103 finished. We stopped the
  run in slice 96, whose base case had sat at cycle 9 for 17 minutes. A second
  try on 376f32a sat there too until we stopped it, while its step passed in
  under five minutes, and ``abc bmc3`` cleared the same twelve cycles in 37 s. That is why
  the base case now uses ``abc bmc3`` and prove.py keeps sby off the job
  server.
- on 376f32a, in the one-job form: ``make mutant-proof-slice0
  mutant-proof-slice0_gated``, and prove.py for top 92 (``--timeout 2100``) and
  top 3
- on 33a6002, in the two-part form: ``make -j2 mutant-proof-slice0
  mutant-proof-slice96``, then ``make -j2 mutant-proof-top3
  mutant-proof-slice0_gated``

Facts for the induction
-----------------------

A bounded check from reset has to reach every state that matters, and a pass
can be as long as the merge unit likes. An induction starts from any state
instead, so it must be told which states no input reaches. Without that, it
fails on states such as these:

- a bank queue that holds more reads than the merge unit's copy, so the copy
  lets in a read that the queue then drops, and a row reads a stale operand
- descriptor registers (pass_nreads_q and the rest) that differ between the
  copies, or from the merge unit's record of the pass
- slot_phase different in the two copies, which swaps every row's slot

We wrote these down as assertions in ``tests/mutants/slice_pair.sv``. Each one
is proved along with the property, so none of them is taken on trust:

- the descriptor registers of both copies equal the merge unit's record, and
  the read count is 0 exactly for PRED and NPRED filters
- each bank of the unchanged copy holds as many reads as the merge unit's copy
  of its queue, and the two copies agree on every bank's valid bits, except the
  survivor's own bank in a pass that reads no column
- with no row in the last ten cycles, no bank or lane holds a valid entry and
  no bank holds a col_b read, and in a pass of fewer than two reads no bank
  holds one either
- slot_phase is equal in both copies, and inverted for top 92
- in a pass that reads a column, a lane's operand a is equal in both copies
  whenever its operand stage is valid, and so is operand b in a two-read pass

The last fact is stronger than what the merge unit reads, and it is what lets
the induction close in twelve cycles. A row's own read lands in its slot before
the slot is read, well inside the window, so the slots themselves need no fact
and may hold any stale data. The column banks' stored data is still free, and
the two copies read equal data only when they read the same address in the
same cycle.

For top 92 the gated model adds that both copies have left reset, that their
enable and gate registers agree with each other and with slice_clk_en of the
last two cycles, and that the gate is open while rows are in flight. The decode
register is compared only then, because the extra edge loads the mutant's copy
alone.

Changes to the model
--------------------

- A descriptor, a load or the fall of slice_clk_en may now come in the cycle
  after the last result leaves, ten cycles after its row. That is what the
  interface note allows (the next pass_valid only after the last result of the
  pass). Run record 023 waited one cycle more, which left out legal inputs.
- Run record 023's gated model took half cycles from a clock that the front
  end left free, because it drops the gclk attribute. The solver could stall
  that clock. A bounded check still covers the regular clock, but an induction
  over a stalled clock spans too few cycles, and our first induction of top 92
  failed on such a trace. The gated model now takes one step a cycle. The clock
  gate stand-in has no latch, and ``formalff -declockgate`` turns the root gate
  into an enable of every flop behind it. This is exact at the cycle level,
  because gate_enable is a register on the ungated clock.
- The gated model leaves out the slice's own assertions. They compare rows with
  ``$past`` on the ungated clock, which an induction from an arbitrary gate
  state cannot relate to the gated flops. The ungated proofs keep them and
  prove them too.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - model
     - run
     - result
     - time
   * - slice0, self-test
     - open gate
     - make, two parts
     - difference at cycle 9 (operand a), as expected
     - 21 s
   * - slice0_gated, self-test
     - reset and gate
     - make, two parts
     - difference at cycle 15 (operand a), as expected
     - 21 s
   * - slice 90
     - open gate
     - make, 730f47f
     - proved
     - 627 s
   * - slice 103
     - open gate
     - make, 376f32a
     - proved
     - 634 s
   * - slice 96
     - open gate
     - make, two parts
     - proved
     - 300 s (base case 32 s)
   * - top 3
     - open gate
     - make, two parts
     - proved
     - 511 s (base case 37 s)
   * - top 92
     - reset and gate
     - prove.py, 376f32a
     - proved
     - 1,027 s
   * - merge unit queued_hold_1, 3 and 4
     - compactor pair
     - make, 730f47f
     - proved equivalent
     - seconds
   * - merge unit credit_hold, self-test
     - compactor pair
     - make, 730f47f
     - difference in frame 2, as expected
     - seconds

The times are wall clock, mostly with another proof running beside. Under the job
server of the first make run, a base case and its step took turns, so those
times are the sum of both. The 376f32a entries ran in one sby job per proof,
with the base case under yices. The first make run took each file as it stood
when a job began, so slice 103 ran on what was then committed as 376f32a. The
ungated model is the same on 730f47f and on 376f32a, and 33a6002 changes only
how the two parts are run.

Both self-tests fail first on the operand fact. The open-gate one fails two
cycles before the old pair of run record 023 showed slice 0 in res_bit, and the
gated one six cycles later, after the reset and the enable's lead.

What the proofs rest on
-----------------------

- The merge unit's rules at the slice's ports, as the interface note states
  them: one pass at a time, the read count that the sequencer gives each
  operation, at most two reads in a bank's queue, a descriptor before the first
  row and after the last result, loads apart from passes, and slice_clk_en high
  two cycles before any input and until the last result. The environment is
  written from the note, not from the merge unit's RTL. The merge unit's own
  bench checks the queue rule at its ports (run record 022).
- For top 92, the enable of the mutant top: the clock enable register shows its
  reset value of 1 in every cycle after one in which rst_n was low, where the
  unchanged top shows 0.
- The stand-ins for the clock gate (the enable of the cycle that ends at the
  edge) and the SRAMs (one port, registered read data, any stored data).

Still open
----------

- The proofs hold for one reset at the start. A reset in the middle of a pass is
  not modelled. For top 92 every later reset gives the mutant one more extra
  edge, which flips slot_phase back, and this was not checked.
- Top 92 has not been run in the two-part form, and ``make mutant-proofs``
  has not yet finished as a whole. Its proof on 376f32a used the same model.
- The sign-off command still counts the five as survivors, because its own
  proof compares res_data in every cycle. They stay within the bars.

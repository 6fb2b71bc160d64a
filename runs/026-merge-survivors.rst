Proofs for merge survivors 16 and 19 and top survivor 31
========================================================

Runs:

- ``signoff run signoff/sce_top.toml --only design,bench,mutants -j 3`` on
  0e4fb1b, to find which constant top mutant 31 changes. It took 13 minutes.
- ``tests/mutants/order.py``, which proves the row order of the merge unit's
  compactor in three steps, and the same script on merge mutant 106's change
  (in the compactor module, so in every slice), where it must fail.
- ``tests/mutants/prove.sh write_reset`` and ``write_reset_hit``, a pair of
  whole merge units for top mutant 31 and a change that must fail.
- The top bench's sparse run (``+test=sparse +seed=10``) and issue case on a
  copy of the RTL with merge mutant 106's change in every slice, built with
  Verilator by hand and without assertions, as the mutant runs are.

Each proof ran on one core with a limit of 30 minutes. ``make
merge-mutant-proofs`` then ran the whole set on 2c149d1 and passed in 25
minutes.

Top 31
------

The top run catches 28 of 30 mutants of the whole draw and 19 of 20 in control,
as in run record 023. The survivors are 3 and 31, and 92 in control. The
mutated netlist shows that 31 changes the reset value of
``write_valid[6]`` in the merge unit's scatter crossbar from 0 to 1. Bank 6 is
then written in every cycle that follows an edge that sampled rst_n low, with
the write address and data registered in that edge's cycle. Any partial output
written before the reset at that address is lost.

The top can read a partial output only in a drain, and the interface note
gives no other readback. A drain sends the rows of one batch, and a row that no
projection pass of that batch wrote has an unspecified partial output. A reset
ends the batch in progress, so the first drain after a reset belongs to a batch
whose config packet and load came after the reset. Each row that its drain
specifies was written by that batch's own projection, after the reset. So no
test at the top's ports that keeps the interface can show mutant 31, and we
wrote none. The merge unit's own ports can, which is why the merge-port bench
catches the same fault there (run record 022).

``prove.sh write_reset`` supports the first step of this argument. It pairs
two merge units on the same inputs, the second with the reset value of every
bank's write enable left free at every reset edge, which covers mutant 31 and
the other seven banks. The bank SRAMs are cut out, and their read data is free
in each copy. The pair compares every output except pout_data, the write data
of each bank in every cycle, and each bank's enable, write and address pins in
every cycle except the one after a reset edge. Signal correspondence reduces
the miter to a constant, so the change shows nowhere else. ``write_reset_hit``
adds top mutant 0's change (bank 5 written on filter results), which the top
bench catches, and the same script finds a difference in frame 3. Each run
took 9 minutes, most of it in building the pair.

Mutants 16 and 19
-----------------

The miter of run record 022 stayed undecided because the proof needs the row
order of the lanes, which neither signal correspondence nor property-directed
reachability found on its own. We now state that order as invariants of the
compactor in the contract harness of that record, in
``tests/mutants/compactor_order.sv``:

- The rows pushed to lane l in a pass (its round plus its queue count) equal
  those of lane 7, plus one for the lanes below the next lane to be pushed.
  The next lane is the current word's rotation while a word is loaded, and the
  rotation plus the word's count otherwise.
- Each active row of the current word has the rotation plus its rank among the
  word's remaining rows as its lane. The count of remaining rows matches, its
  low bits match the word's count, and the word's last lane is the rotation
  less one.
- The rows of loaded words equal the rows pushed plus those left in the word,
  the rows issued equal the results arrived plus those on the way back, and at
  most eight words of at most 64 rows are loaded in a pass.
- Each age bit equals the comparison of the two rounds.
- No empty lane is older than a lane that holds a row.

The last invariant settles both mutants, and every other lane pair as well. A
rival term for lane M in lane L's issue matters only while lane L holds a row,
and it then differs from the original only when lane M is empty and older than
lane L. The invariant rules that out in every state that a reset reaches, so
the changed compactor takes the same step as the original in every cycle.

The proof runs in three steps. The byte tree that gives each row its lane is
hard for the solvers inside an induction, so the first step proves the
compactor equal to a copy that computes the lanes as the rotation plus a chain
of ranks, by signal correspondence with a raised conflict limit and with every
input free but the grant. The second
proves the word invariant on that copy by induction, and the third proves the
rest with the word invariant assumed. The copy in the last two steps also lets
every lane issue at will, since the invariants hold for any issue order. Both
use k-induction at depth 1 with SymbiYosys and yices.

Our first attempts kept the byte tree. With all invariants in one property,
ABC's property-directed reachability was still in frame 2 after 800 s, and
k-induction in yices had not finished after 8 minutes. With the lanes issuing
at will, neither engine finished the word invariant alone within 4 minutes. With
the rank chain the word invariant took about two minutes, but all invariants in
one induction had still not finished after 8 minutes, which is why the third
step assumes the word invariant.

.. list-table::
   :header-rows: 1

   * - step
     - engine
     - compactor
     - mutant 106's change
   * - lanes equal to the rank chain
     - ABC fraig and scorr, 100,000 conflicts
     - proved, 10 s
     - proved
   * - word invariant
     - k-induction, depth 1
     - proved, 107 s
     - proved
   * - order invariants
     - k-induction, depth 1
     - proved, 42 s
     - induction fails, and a run from reset breaks the age of lanes 3 and 4
       in cycle 2
   * - top bench, sparse run
     - simulation
     - passes in the top run above
     - fails, ``batch 51 pass: 48 cycles, the cycle model gives 47 under A0``

The issue case alone passes on mutant 106's change, and the compactor's own
assertion on the age bits fails at once when assertions are on.
``make merge-mutant-proofs`` runs all of these proofs and requires both changes
to fail.

.. list-table::
   :header-rows: 1

   * - survivor
     - run record 022
     - this run
   * - merge 16, 19
     - miter undecided after 900 s
     - proved equivalent within the slices' contract
   * - top 31
     - not looked at
     - shown by no test at the top's ports, and bounded by the merge pair to
       the cycle after a reset edge
   * - top 3, 92
     - argued in run record 023
     - unchanged

Not checked
-----------

- The proofs hold only within the contract harness of run record 022. The
  sign-off command's own proof leaves the inputs free, so it still counts 16
  and 19 as survivors.
- The top run's other survivors (3 and 92) were not looked at.
- The merge pair proves what mutant 31 changes at the merge unit's pins, not
  the drain's order of reads and writes at the top, which rests on the
  interface note and the bench.

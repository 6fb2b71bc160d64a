Bench at the merge unit's own ports
===================================

Runs:

- ``signoff run signoff/sce_merge.toml --only design,bench,coverage,mutants -j 2
  --out <folder>`` at commit 5f1a101, which adds ``tb/sce_merge_tb.sv`` as an
  extra bench of the merge unit. The run took 14 minutes.
- The new bench alone, as the command built it for that run, on each of the 50
  drawn mutants that were not proved equivalent, with seeds 1 to 3 until one
  run fails.
- ``signoff run signoff/sce_merge_b0.toml --only design,coverage -j 2`` on the
  B0 copy of ``make eco-b0-rtl``, which runs every bench of the B0
  configuration.
- ``tests/mutants/prove.sh`` for the surviving mutants, and ``make
  merge-mutant-proofs``.
- Four faults put into a copy of the RTL by hand, outside the repository, to
  see the bench fail.

The bench
---------

The merge unit stands alone, and the bench plays the top and the four slices at
its ports. The top's side sends a pass descriptor and then each slice's eight
mask words against credits, one word a cycle with random gaps. Each slice's side
computes a row's result from the descriptor that reached its own ports and
returns it on the same lane exactly ``SLICE_LATENCY`` cycles after the row.
Masks mix full, empty, random, sparse and one-bank words. A run has 200 passes.
A reset of ``RESET_MIN_CYCLES`` cuts about one pass in five and also comes
between passes, and the first cycle after every reset starts either a pass or a
read of all 256 partial-output addresses. It needs no vector files.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - descriptor at the slice ports
     - one pulse in all four slices, equal to the one sent, before the first
       row
   * - rows
     - each lane sends its slice's active rows in dense order (position k on
       lane k mod LANES), each once, with its predicate bit
   * - bank queues
     - per slice and bank, the reads queued less the one issued plus the reads
       entering are at most two
   * - write slots
     - in a projection, no two rows of any slices meet on one partial-output
       bank in a cycle
   * - result words
     - each of the 32 words once, before pass_done, with the fill bit on
       inactive rows
   * - credits
     - one for each word, all back at pass_done
   * - partial outputs
     - every address read back after each projection and after resets, with
       pout_valid exactly ``POUT_LATENCY`` cycles after the request; rows of a
       pass cut by a reset are not checked
   * - reset
     - no control output unknown after the first reset, and all low in every
       cycle after an edge that sampled rst_n low

No check depends on the order of the write-slot arbiter, so the bench runs
unchanged on B0. All three runs pass there in the B0 coverage run, with every
other bench of that configuration, at 100% of lines and branches. The bench
holds no pass to an exact time.

Results
-------

The survivors are the same five as in run 017, and the new bench catches none
of them:

::

    PASS  mutants      2 of 2 items passed, 858 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 15 (all): rtl/sce_merge_compactor.sv:438: 'queued[b] <= 2'd0' inverted, in the logic of g_slice[2].u_compactor.queued
            note: survivor 16 (all): rtl/sce_merge_compactor.sv:372: g_slice[2].u_compactor.g_lane[3].u_lane.head_valid stuck at 1 in ...
            note: survivor 19 (all): rtl/sce_merge_compactor.sv:372: g_slice[3].u_compactor.g_lane[3].u_lane.head_valid stuck at 1 in ...
            note: survivor 94 (control): rtl/sce_merge_compactor.sv:438: 'queued[b] <= 2'd0' stuck at 0, in the logic of g_slice[2].u_compactor.queued
            note: survivor 102 (control): rtl/sce_merge_compactor.sv:438: g_slice[0].u_compactor.g_lane[0].u_lane.rst_n stuck at 1 in 'queued[b] <= 2'd0', ...

.. list-table::
   :header-rows: 1

   * - figure
     - run 017
     - this run
   * - mutants caught, all
     - 27 of 30
     - 27 of 30
   * - mutants caught, control
     - 17 of 20, then 106 caught in its own run
     - 18 of 20
   * - lines / branches
     - 100% / 100%
     - 100% / 100%
   * - new bench alone, all / control
     - -
     - 25 of 30 / 16 of 20

On its own the new bench misses 21, 22, 101 and 106 as well. Each changes only
the issue order inside a slice and is caught by the timed sparse batches of the
top bench. It catches mutant 7 (``!queued[b][1]`` stuck at 1 in room_two of
slice 0), which lets a third read into a bank queue:

::

    ERROR cycle 13463: slice 0 bank 3: 3 reads queued
    ERROR cycle 13464: slice 0 bank 3: 3 reads queued
    BENCH FAIL (10 errors, stopped at the limit)

The faults put in by hand all fail the bench:

.. list-table::
   :header-rows: 1

   * - fault
     - first error, seed 1
   * - write_valid of every bank reset to 1
     - cycle 445: partial output of row 2 read back as 0 after a reset
   * - write_valid of bank 5 alone reset to 1
     - cycle 9049: partial output of row 5 read back as 0 after a reset
   * - write_valid of bank 1 kept through a reset
     - cycle 28065: partial output of row 1 read back as 0 after a reset
   * - copy of bank 5's queue blind to room
     - cycle 12: slice 0 bank 5: 3 reads queued, in the pass that starts in the
       first cycle after the first reset

Mutants 15, 94 and 102
----------------------

We had taken these for changed reset values. The mutated netlist shows that
each one turns off the reset of one bank's copy of the slice queue (banks 1, 3
and 4 of slice 2), and during a reset the copy then keeps its count, since its
normal update is off as well. After rst_n rises, a row needs three cycles to
reach the issue logic (pass start register, word load, lane push). By then the
copy has drained to zero from the two reads that it can hold, and even from a
power-up count of three it is down to one, which gives the same room and the
same next count as zero. So no input shows these mutants, a pass started in
the first cycle out of reset included.

``tests/mutants/prove.sh queued_hold_N`` proves this for N = 1, 3 and 4. It puts
the compactor and a copy with bank N's copy held through reset side by side,
from a start of zeros as the command's own proofs do, with every input free
except that a grant needs a request, which both arbiters keep. Signal
correspondence reduces the miter to a constant in about a minute each. The
command's own proof works on the whole merge unit and gives up after about a
minute, so they stay survivors in its count. ``make merge-mutant-proofs`` runs the
three proofs and then a change that must not prove (credit kept through a
reset), which the script reports as differing in frame 2.

Mutants 16 and 19
-----------------

Lane 3's head_valid taken as 1 in the rival term of lane 6 (slice 2) or lane 0
(slice 3) matters only while lane 3 is empty and lane 6 or 0 holds a row that
lane 3 is not older than. Rows go to the lanes in dense order, so when lane 3 is
empty it has already taken and issued every row that comes before the other
lane's head, and its round is the larger. This needs the slices to keep their
contract. A result pulse for a row that was never sent ends a pass early, with
rows still in the lanes and the rounds back at zero, and the mutant then holds
lane 6 back. Outside the contract the interface note gives no outcome, so no
bench can test it.

``prove.sh rival_3_6`` and ``rival_3_0`` put the pair inside the merge unit's
pass control, with slices that return every row after the fixed latency and a
top that sends eight words a pass against credits. Signal correspondence left
2,719 flops, and property-directed reachability found neither a proof nor a
difference in 900 s on either. We also stated the dense order as invariants on
one compactor (rows pushed to each lane, the lanes of the current word, the
rotation and the count of rows in flight) and tried them by k-induction and by
property-directed reachability. The base case passed, but neither engine
finished the induction in 15 minutes, and that harness was not kept. So there
is no proof, and the argument above stands without one.

Top 31
------

Yosys reads the merge unit's write_valid registers as a memory, and the
constants of its writes are the reset value and the bank indices. We did not
run the top's mutants, so which constant 31 is was not seen here. Either kind
of change can write a word of zeros at address 0 of a bank while rst_n is low,
and the new bench fails on both (the first three faults above). At the top,
every reset in the bench replays the whole case, which writes every partial
output again, so the top bench cannot see it. A top run that reads partial outputs
written before a reset would, and the extra bench does not count at the top.

Not checked
-----------

- The new bench ran on RTL only. The command's bench and gatesim checks run
  the design's own bench alone, so the new one runs only under coverage and
  mutants.
- It does not time passes, so issue-order mutants pass it.
- The B0 configuration's mutants were not run.

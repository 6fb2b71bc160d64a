B0 merge mutant 21
==================

The command's mutant check of the B0 merge unit left mutant 21 alive. The
mutant changes the label ``2'b10`` of the age update in the compactor to
``2'b11``, for lanes 3 and 5 of slice 0 only
(``g_slice[0].u_compactor.g_older_row[3].g_older[5]``). The age register of
the pair is then wrong for one cycle in two cases:

- after both lanes issue from equal rounds, lane 5 is taken as the older one,
- after lane 3 issues alone from equal rounds, lane 3 is still taken as the
  older one.

The age only decides which lane goes first when both heads want one bank, so
the mutant can move a pass time and never a result. The RTL's own age
assertion would see it, but the mutant runs read the RTL without assertions.

Runs, on 589926a, each under an 8 GB limit and two cores:

- a scratch copy of the cycle model (not committed) that issues by the RTL's
  age registers, with the mutated update for the pair, over the timed batches
  of every case and over random words,
- the bench binary of the command's earlier B0 mutant build, with
  ``+signoff_mutant=21`` and with ``150`` (no mutant), on the new case. That
  build was made from the same B0 RTL and bench as this branch,
- ``signoff run signoff/sce_merge_b0.toml --only design,bench -j 2`` and the
  same for ``signoff/sce_top_b0.toml``, and the new case on each of their bench
  binaries by hand, since the bench check does not run an extra bench,
- ``signoff run signoff/sce_merge_b0.toml --only design,coverage -j 2``, which
  runs every extra bench on the B0 RTL (2 min 36 s, 0.5 GB).

Why B0 missed it
----------------

Without the mutant, the scratch model gives the same issue cycles as the
cycle model on 60 random passes. With the mutant, only one timed batch of the
cases moves: the projection over slot 8 after the 0.3 density mask in the
sparse case (batch 40). Under A0 it takes 249 cycles against 248, because
slice 0 takes every bank that it asks for, and its extra cycle is passed on
to slices 1 to 3 and to the end of the pass. Under B0 the slices share the
banks, slice 0 writes its last row at cycle 232 with or without the mutant,
and slices 2 and 3 end the pass at 240.

The test
--------

The new case ``age`` (``eco/b0/age_case.py``, seed 1212) puts 20 rows in the
last word of slice 0 and nothing elsewhere, then runs a one-read projection
over them. Both batches are timed. Rows 0 to 7 take lanes 0 to 7 and issue in
one cycle, and in the next cycle lanes 3 and 5 both want bank 3 (rows 11 and
19). Lane 3's next row, 28, is the last of the pass. The cycle model gives 47
cycles under A0 and B0. The pointer does not move, since only slice 0 asks for
a bank. We looked at the pattern in the way that run record "Survivors at the
slice and the top" describes in its section "Issue-order case".

``make build/eco/b0/copy.done`` writes the case beside the skew case. Both B0
configurations run it as an extra bench, ``+test=sparse +case=age +seed=21``
with the copy's cases folder and ``+revision=B0``.

From the bench:

::

    mutant 21:  ERROR cycle 2209: batch 1 pass: 48 cycles, the cycle model gives 47 under B0
                BENCH FAIL (1 errors)
    no mutant:  batch 1: 58 cycles from the last load beat to the first egress beat
                BENCH PASS
    B0 RTL, merge bench build:  BENCH PASS
    B0 RTL, top bench build:    BENCH PASS
    B0 RTL, coverage run:       batch 1: 58 cycles from the last load beat to the first egress beat
                                BENCH PASS

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - mutant 21, single run by hand
     - survived
     - caught by the age run
   * - sce_merge_b0 design and bench
     - not run here
     - pass, 15 of 15 items
   * - sce_top_b0 design and bench
     - not run here
     - pass, 15 of 15 items
   * - sce_merge_b0 coverage
     - not run here
     - pass, 3 of 3 items, lines and branches 100.0% by the design's own runs

Not run
-------

- The command's whole mutant check. The earlier run's read of the merge unit
  peaked at 7.6 GB, which leaves no room under the 8 GB limit, so the new
  count of the draw is not known. Only mutant 21 was run, by hand.
- The mutant check and the coverage check at the top, and any A0 run. The A0
  configurations and cases did not change.
- The new case on the simulator.

Preparation for release 1.0
===========================

New locked limits
-----------------

The locked limits now hold the cell ceilings at twice the corrected planned
sizes (slice 26,400, merge unit 102,000, top 18,000) and each level's outline
at RTL freeze as a die-area goal. Our own duplicate die goals were dropped and
the core goals kept. Each configuration ran its lock, size, placement and goals
checks (and bench at the top, frozen in B0, which give the goals' figures), each
with its own ``--out``, at commit 50364cb:

.. list-table::
   :header-rows: 1

   * - configuration
     - result
     - cells (ceiling)
     - goals
   * - sce_slice
     - PARTIAL, 4 passed
     - 13,174 (26,400)
     - die 10,088, core 9,659
   * - sce_merge
     - PARTIAL, 4 passed
     - 50,368 (102,000)
     - die 23,170, core 22,499
   * - sce_top
     - PARTIAL, 5 passed
     - 10,814 (18,000)
     - latencies 21 and 16 cycles, die 92,768, core 91,427
   * - sce_merge_b0
     - PARTIAL, 5 passed
     - 51,290 (102,000)
     - die 23,170, ECO cells 141
   * - sce_top_b0
     - PARTIAL, 5 passed
     - 10,814 (18,000)
     - as A0

The merge unit is no longer over its ceiling.

Cell counts
-----------

``make cell-counts`` (commit 0d04a62) counts every level without taps, fill and
decaps, and the chip as four slices, one merge unit and the top's own cells:

.. list-table::
   :header-rows: 1

   * - level
     - synthesis
     - placed
     - routed
   * - sce_slice
     - 13,179
     - 15,027
     - 16,349
   * - sce_merge
     - 50,594
     - 56,608
     - 61,189
   * - sce_top, own cells
     - 10,819
     - 17,568
     - 27,101
   * - chip, A0
     - 114,129
     - 134,284
     - 153,686
   * - chip, B0
     - -
     - -
     - 153,773

The specification speaks of about 113,000 placed cells. The synthesized chip
matches that, and placement adds 16,011 buffers of timing repair.

A sign-off from a clean checkout
--------------------------------

``make signoff-clean`` at commit 4e67dbe cloned the commit into a new folder
with a new empty build folder and ran ``make signoff`` there. The hand-made
swap file of earlier runs was switched off first, so that the machine was as a
new one of its kind. The make rule added 15 GB of swap itself (46 GB free,
60 GB needed).

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - result
   * - ``make layout``, every level from RTL
     - 10:44
     - done in 6 min
   * - whole run, sce_slice
     - 10:50
     - SIGNOFF PASS, 7 min
   * - whole run, sce_merge
     - 10:57
     - refused at its start: 48 GB free, 60 GB needed
   * - whole run, sce_top
     - 10:57
     - SIGNOFF FAIL on levels alone (no merge verdict), 27 passed, 30 min
   * - own checks and self-tests
     - 11:27
     - every one passed, 2 min
   * - B0 ECO, its scan and reset checks
     - 11:29
     - ECO and checks passed but the ECO's sign-off check (goals, see below), 4 min

The merge unit's run was refused because CI (``.ci/run``, which passed in
15 min 12 s at bee10d1) and a hand-off build ran beside it. The guard did what
it is for, but the rehearsal gave no time or memory figure for the merge unit
in a clean build. The memory logged beside the runs is the whole machine's, with CI and the
hand-off build in it: 15.6 GB at most during the slice's run, and 49.1 GB
(2.5 GB of it swap) during the top's. The top's figures (wire length 563,011 um, slack and power)
equal the earlier runs', so the rebuilt layout is the same.

The B0 ECO's check failed on goals, because the locked die goal needs the
placement check's figure and the ECO's check ran only frozen, equiv and goals.
It now runs placement too (commit 97159a5). This was not run again.

Time of the whole sign-off
--------------------------

From this rehearsal and run records 027 and 029 (whole runs of the same
layout):

.. list-table::
   :header-rows: 1

   * - part
     - time
     - source
   * - layout of every level from RTL
     - 6 min
     - this rehearsal
   * - slice, whole run
     - 7 min
     - this rehearsal, run record 027
   * - merge unit, whole run, three cores
     - 1 h 21 min
     - run record 027
   * - top, whole run
     - 27 to 30 min
     - run record 027, this rehearsal
   * - own checks, self-tests, B0 ECO
     - about 6 min
     - this rehearsal
   * - hand-off views, both revisions
     - about 4 min
     - the hand-off build
   * - B0 merge unit, whole run, three cores
     - 1 h 15 to 1 h 17 min
     - run record 029
   * - B0 top, whole run
     - 26 to 29 min
     - run record 029
   * - B0 scan, reset, flat timing
     - about 5 min
     - run record 029

In series this is about 4 h 10 min. The two merge runs cannot share the
machine, because each needs 42 GB for its rtl check. We keep the runs in
series, so ``make signoff-clean`` (about 2 h 20 min) and
``make signoff-b0-clean`` (about 1 h 50 min, in the first's folder) fit one
session together only if it starts with them. Nothing else should run beside
the merge units' runs, or their guard stops them.

Not run
-------

- The release itself (``--release`` on all five configurations from one
  commit) was not run in this session.
- The top's whole runs with the committed views under ``[[rebuilt]]`` were not
  run. The rebuilt check alone passed on both revisions (5 of 5 items) on the
  hand-off build.

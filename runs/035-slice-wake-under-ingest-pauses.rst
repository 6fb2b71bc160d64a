Slice wake-up under ingest pauses
=================================

A wake-up fault in the top's ingest unit passed every test: slice_wake
comparing ``load_beat_next[7:5]`` with the slice number in place of
``load_beat_next[7:6]``. The fault drops the wake-up of slice s while the next
load beat is the last one of its 64-beat group (beat n with n % 64 equal to 63,
except beat 1,023, which the end-of-load term covers). Without a pause the
enable's 16-cycle hold bridges that cycle, so nothing changes. When the ingest
source pauses for longer than the hold just before that beat, the slice's clock
gate closes, and the beat is lost when it comes.

The testbench never paused the ingest stream for more than three cycles, so no
run showed it. The RTL is unchanged.

Testbench
---------

The testbench now marks, once per case, the load beats on each side of a slice
change (n % 64 equal to 0 or 63 within each batch's 1,024 load beats, rejected
batches included), and waits 40 idle cycles (SLICE_GAP) before each of them.
The random pauses are drawn as before, so every other beat sees the same
stream. The rule is on in the case, reject, nested, overlap and reset runs, and
off in workload and twocol (which time the passes), backpressure, sparse and
skip (which keeps short pauses at the slice changes). ``+slice_gaps=0`` or
``1`` overrides it.

.. list-table::
   :header-rows: 1

   * - RTL
     - testbench of 620f382
     - testbench of dba0bfe
   * - with the fault
     - every run passes
     - 7 of 12 runs fail, each on a lost load beat, for example ``ERROR cycle
       3194: egress beat 1 (batch beat 1) tdata: got 00e4a9e9...  expected
       d3e4a9e9...`` in the case run
   * - as built
     - every run passes
     - every run passes at every level; coverage unchanged (top 99.63% of
       lines and 99.27% of branches); pass figures 85, 272 and 148 cycles

The twelve runs took 6.7 s of simulation in place of 5.7 s. The B0 testbench
patch was refreshed to the new context and makes the same change as before.

``make fault-tests`` applies the fault, kept as a patch in ``tests/faults/``,
to a copy of the checkout and passes only if the sign-off command's design
check passes there and its bench check fails. ``make fault-tests-selftest``
gives it a patch that adds only a comment and passes only if the check then
reports the fault as not caught. Both run in ``make test``. On the testbench
of 620f382 the fault check failed (not caught), as it must.

Weaknesses
----------

- SLICE_GAP is sized from the 16-cycle hold of the top's clock-enable unit,
  which the testbench cannot read, since the hold is a local parameter there
  and not in the package. A hold above about 35 cycles would let the fault pass
  again. ``make fault-tests`` would then fail in CI.
- After a reset the case restarts without a pause before beat 0. Every case
  starts with a header, so no slice change is at that beat.

A0 whole runs
-------------

Since the same testbench runs at every level, every level was signed off
again at 4a21647. ``make signoff-clean`` cloned 4a21647 into a new folder with
an empty build folder, with the specification's lock folder linked beside it
by hand, built the layout (4 min 24 s) and passed the slice's whole run. CI ran
beside it, so the merge unit's run found only 34 GB of memory and swap free
against the 60 GB it needs and did not start. That start was stopped, and
``make signoff`` ran again in the same clone and build folder, alone on the
machine, with nothing rebuilt. Log make-20261226-115923.log in the clone's
folder, 118 min in all.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
     - memory peak
   * - sce_slice
     - 11:59:25
     - 3 min 50 s
     - SIGNOFF PASS, 28 passed
     - 10.9 GB
   * - sce_merge, three cores
     - 12:03:15
     - 84 min 43 s
     - SIGNOFF PASS, 28 passed
     - 51.0 GB (46.9 GB memory, 4.1 GB swap)
   * - ``make handoff-a0``, then sce_top
     - 13:27:58
     - 23 min 12 s
     - SIGNOFF PASS, 30 passed, rebuilt 5 of 5, levels 2 of 2 (113,787 cells)
     - 22.4 GB
   * - own checks and self-tests
     - 13:51:10
     - 2 min 20 s
     - every one passed, every self-test failed as it must
     - -
   * - B0 ECO with its scan shift and reset checks
     - 13:53:30
     - 4 min 40 s
     - 152 cells added, none moved, no routing violation
     - -

Every figure is that of run record 034, and the record check wrote the same
values to runs/signoff.csv: setup +83.0, +48.0 and +73.0 ps and hold +12.0,
+16.3 and +22.3 ps at the slice, the merge unit and the top; IR 0.077%, 0.131%
and 1.01% (estimates); flat timing +38.2 ps at SS and +14.1 ps at FF. By the
design's own twelve runs, which bind at a release, the mutant figures are also
those of run record 034: slice 29 of 30 and 17 of 20, merge unit 27 and 18, top
26 and 19. With the extra issue-order run the slice catches 30 of 30 and the
top 28 of 30, as in run record 034. The pauses did not change how many of the
command's mutants the twelve runs catch. Coverage is unchanged (slice 99.2% and 97.4%, merge
unit 100% and 100%, top 99.6% and 99.3%).

B0 whole runs
-------------

``make signoff-b0-clean`` then ran in the A0 part's clone and build folder at
4a21647, alone on the machine, with nothing rebuilt. Log
make-20261226-140234.log in the clone's folder, 108 min in all.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
     - memory peak
   * - sce_merge_b0, three cores
     - 14:02:35
     - 81 min 55 s
     - SIGNOFF PASS, 29 passed; frozen, equiv and goals among them
     - 54.3 GB (47.2 GB memory, 7.1 GB swap)
   * - ``make handoff-b0``, then sce_top_b0
     - 15:24:30
     - 25 min 29 s
     - SIGNOFF PASS, 30 passed, rebuilt 5 of 5, levels 2 of 2 (114,709 cells)
     - 23.1 GB
   * - B0 scan shift, reset, flat timing and model against flat
     - 15:49:59
     - 44 s
     - all 4 chains shift, all 43 control outputs known; flat timing passed;
       every corner and mode within 0.86 ps
     - -

Again every figure is that of run record 034: B0 merge unit +24.8 ps of setup
and +16.2 ps of hold, B0 top +73.0 and +22.3 ps, flat timing +9.1 ps at SS and
+14.1 ps at FF, IR 0.131% and 1.01% (estimates). By the twelve runs alone the
B0 merge unit catches 26 of 30 and 18 of 20 mutants, and the B0 top 26 of 30
and 18 of 20; coverage is 100% and 100% at the B0 merge unit and 99.6% and
99.3% at the B0 top. The hand-off views that this run built are the same byte
for byte as the committed ones, and runs/signoff.csv is unchanged.

The B0 merge unit's whole run peaked 3.7 GB higher than in run record 034, and
still within the 62 GB of memory and swap.

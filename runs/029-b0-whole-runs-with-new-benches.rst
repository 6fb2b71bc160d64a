B0 whole runs with the extra benches
====================================

The B0 whole runs of run record 024 came before the merge unit's own bench and
the issue-order run joined the B0 configurations. We ran ``make signoff-b0``
twice on the build of run record 027, without rebuilding the layout:

- at commit 20163f6, with the merge unit's bench and the issue-order run as
  extra benches. The B0 ECO ran again, because the stamps of the B0 stages had
  changed since that build was made, and gave the same 141 cells and the same
  figures. The B0 merge unit then left mutant 21 alive, which led to the age
  run of run record 028.
- at commit 5693155, with the age run added to both B0 configurations. Only the
  bench copy was written again, and the ECO, the GDS and the DEFs stayed as
  they were in the first run.

Each ran the B0 merge unit on three cores, then the B0 top, then the B0 scan
shift, the reset check and flat timing. The top's levels check read the
slice's run of run record 027 and the B0 merge unit's run just before it.

Results
-------

Both runs gave the same verdicts and figures, except the mutant count of the B0
merge unit.

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup, SS func (ps)
     - hold, FF (ps)
     - mutants, all / control
     - run time
   * - sce_merge_b0
     - 20163f6
     - SIGNOFF PASS, 29 passed
     - +23.2
     - +0.16
     - 26 of 30 / 18 of 20
     - 1 h 17 min
   * - sce_top_b0
     - 20163f6
     - SIGNOFF PASS, 29 passed
     - +80.0
     - +10.8
     - 28 of 30 / 19 of 20
     - 29 min
   * - sce_merge_b0
     - 5693155
     - SIGNOFF PASS, 29 passed
     - +23.2
     - +0.16
     - 27 of 30 / 18 of 20
     - 1 h 15 min
   * - sce_top_b0
     - 5693155
     - SIGNOFF PASS, 29 passed
     - +80.0
     - +10.8
     - 28 of 30 / 19 of 20
     - 26 min

The counts include the extra benches. By the designs' own benches alone, which
is what binds at a release, both levels catch 26 of 30, and 18 of 20 of the
control draw.

From the second run:

::

    PASS  mutants      2 of 2 items passed, 3177 s
            note: survivor 15 (all): ... 'queued[b] <= 2'd0' inverted, in the logic of g_slice[2].u_compactor.queued
            note: survivor 16 (all): ... g_slice[2].u_compactor.g_lane[3].u_lane.head_valid stuck at 1 ...
            note: survivor 19 (all): ... g_slice[3].u_compactor.g_lane[3].u_lane.head_valid stuck at 1 ...
            note: survivor 94 (control): ... 'queued[b] <= 2'd0' stuck at 0, in the logic of g_slice[2].u_compactor.queued
            note: survivor 102 (control): ... g_slice[0].u_compactor.g_lane[0].u_lane.rst_n stuck at 1 in 'queued[b] <= 2'd0' ...
    SIGNOFF PASS sce_merge_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The B0 merge unit's survivors are now A0's five. The B0 patch changes only the
write-slot arbiter, so the compactor under them is A0's, and the proofs of run
records 022 and 026, which are made on the compactor, hold for it as well. The
B0 top's survivors are A0's 3, 31 and 92. The proofs of 3 and 92 are made on
the slice, which B0 does not change. That of 31 pairs two merge units with
their arbiter, so ``make b0-mutant-proofs`` (commit 4ec4e6f) runs it and
its failing twin on the B0 copy, 19 minutes in all:

::

    write_reset: proved equal at every output but pout_data, and at the bank pins but in the cycle after a reset edge
    write_reset_hit: differs (Output 0 of miter ".../write_reset_hit_b0/reduced" was asserted in frame 3.  Time =     0.04 sec)

The other proofs were not run again on the B0 copy.

Own checks
----------

In both runs all four B0 chains shifted through 2,146 to 2,148 flops, all 43
control outputs of the B0 merge unit were known after reset, and flat timing
passed in every session with the figures of run record 024 (SS func setup
+9.7 ps, FF hold +5.3 ps, 32.7 ps of skew at SS and 28.2 ps at FF over 26,471
registers).

Not run
-------

- Commit a3ab19a changed only how the B0 case generators write their files.
  The eight case files came out byte for byte the same, and no whole run was
  made on it.
- The A0 whole runs were not repeated. No A0 file changed since run record 027.
- The rtl check of the B0 merge unit again leaves 32 of 26,970 compare points
  (``cur_left`` bits of slice 0's compactor) to 20,000 random cycles, as in A0.
  The command passes this with a note.

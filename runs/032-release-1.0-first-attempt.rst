Release 1.0, first attempt
==========================

This attempt at release 1.0 was from commit 75669ef. Its A0 part passed; its B0
part was cut off when the machine was shut down, and its clone was lost with
the machine, so the release was run again from a later commit (run record
033). We cloned 75669ef into a new folder with an empty build folder and ran ``make signoff-clean SIGNOFF_FLAGS=--release``, which
rebuilds every level from its RTL, runs the sign-off command on each A0 level
with its release bars, and then runs the project's own checks, their self-tests
and the B0 ECO. ``make signoff-b0-clean`` then continued in the same clone and
build folder with the B0 merge unit and the B0 top.

A start at b4c3070, before this attempt, stopped in its first second on each level with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a
run of your own``. The command refuses ``--record`` beside ``--release``, since a
release is judged against the committed runs/signoff.csv. From 75669ef on, a
release run leaves ``--record`` out. The record that the release compared with
was written by the whole runs of run records 027 (A0, 4b26dd1) and 029 (B0,
5693155). Every recorded figure was measured again and lies within its band
(the record check passed on all five configurations), and the figures equal the
record up to its rounding, so runs/signoff.csv was not written again.

A0
--

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
     - memory peak
   * - ``make layout``, every level from RTL
     - 15:22:59
     - 5 min 49 s
     - routed, the partitions' and the top's netlists and SPEF byte for byte
       those of the earlier builds
     - -
   * - sce_slice
     - 15:28:48
     - 5 min 50 s
     - SIGNOFF PASS, 28 passed
     - 12.5 GB
   * - sce_merge, three cores
     - 15:34:38
     - 88 min 24 s
     - SIGNOFF PASS, 28 passed
     - 50.3 GB (46.7 GB memory, 3.6 GB swap)
   * - ``make handoff-a0``, then sce_top
     - 17:03:02
     - 29 min 20 s
     - SIGNOFF PASS, 30 passed, rebuilt 5 of 5, levels 2 of 2
     - 22.1 GB
   * - own checks and self-tests
     - 17:32:22
     - 3 min
     - every one passed, every self-test failed as it must
     - -
   * - B0 ECO with its frozen, equiv, placement and goals checks
     - 17:35:21
     - 5 min
     - 141 cells added, none moved, 0 routing violations; B0 scan shift and
       reset check passed
     - -

The A0 part ended with ``make signoff: SIGNOFF PASS at every level, and every
own check passed`` after 137 min.

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - mutants, all / control
     - lines / branches
     - IR drop
   * - sce_slice
     - +81.8 ps
     - +3.8 ps
     - 29 of 30 / 17 of 20
     - 99.2% / 97.4%
     - 0.077%
   * - sce_merge
     - +45.1 ps
     - +0.33 ps
     - 27 of 30 / 18 of 20
     - 100% / 100%
     - 0.131%
   * - sce_top
     - +80.1 ps
     - +10.8 ps
     - 26 of 30 / 19 of 20
     - 99.6% / 99.3%
     - 1.01%

The release bars count only the benches that the configurations name, so the
three extra benches of run records 023 and 028 do not count here. Slice
mutant 0 and top mutants 20 and 25, which those benches catch, are survivors in
this run, and the bars (85% of all, 70% of control) still hold. The top's
levels check counts 113,878 cells over all levels.

The own checks gave the same figures as before. Flat timing has +37.4 ps of
setup at SS in func and +5.3 ps of hold at FF. All 24 chains shift in the
routed netlists, every control output is known after reset at every level, the
routed partitions are equal to their RTL, and the top's models match flat
timing at every port within 0.93 ps (SS) and 0.62 ps (FF).

The lock check was not applicable in the clone, since the specification's lock
folder lies beside the working checkout only. ``signoff run --only lock`` of all
five configurations passed in the working checkout on the same signoff/ files
(with its own ``--out`` for each).

B0
--

The B0 part started at 17:40:42 in the same clone. At 19:15 the B0 merge
unit's whole run was still going, after about 94 min. The machine was then
shut down, which ended the run, and the clone and its build folder went with
the machine. No B0 verdict, figure or log survives from this attempt.

Work after the attempt
----------------------

Three commits followed before the release was run again:

- df5c7ed writes the hand-off SDC one file a mode and corner, naming the
  reference register that the model's session chose, so that the files read
  without the sign-off command's helper. The comparison of the models with
  flat timing reads them, and now also compares the typical models (within
  0.68 ps, A0 and B0). The committed views did not change.
- bc94b62 adds ``make scan-en-timing``, which times scan_en's own paths flat
  at the shift clock with the case analysis taken off, from the lead build
  (whose netlists and SPEF equal this attempt's byte for byte). Setup at SS
  is +3,375.6 ps; hold at FF misses by 17.4 ps and 16.5 ps at two slice 1
  flops (g_lane[2].u_lane.alu_y[19] and alu_x[20]). The target fails on
  purpose and is not part of ``make signoff``; the miss is an open item of
  the integration notes.
- b5dd790 updates the README's open list to match.

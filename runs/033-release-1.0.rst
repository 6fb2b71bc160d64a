Release 1.0
===========

Release 1.0 is commit b5dd790. The first attempt (run record 032, at 75669ef)
lost its B0 part with its machine, and the commits since then changed the
hand-off SDC, added ``make scan-en-timing`` and updated the README, so the
release was run again from the newest commit.

On a new machine ``make signoff-clean SIGNOFF_FLAGS=--release`` cloned
b5dd790 into a new folder with an empty build folder. It
rebuilds every level from its RTL, runs the sign-off command on each A0 level
with its release bars, and then runs the project's own checks, their
self-tests and the B0 ECO. A release run leaves ``--record`` out, since the
command refuses it beside ``--release`` and judges a release against the
committed runs/signoff.csv (run record 032).

The sign-off command's lock check compares a project with the specification's
lock folder beside its checkout. The fresh clone has none, so in run record
032 the check was not applicable. This time a link to that folder was made by
hand beside the clone (outside the repository) while the layout was building,
so the lock check ran and passed at every level.

This machine is slower than the last one: the layout took 8 min 30 s against
5 min 49 s, and the merge unit's run 141 min 36 s against 88 min 24 s, most of
it in the timing checks of the two modes at SS, which run one after the other
on one core (58 min for func).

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
     - 19:24:19
     - 8 min 30 s
     - routed
     - -
   * - sce_slice
     - 19:32:49
     - 8 min 0 s
     - SIGNOFF PASS, 29 passed
     - 10.9 GB
   * - sce_merge, three cores
     - 19:40:49
     - 141 min 36 s
     - SIGNOFF PASS, 29 passed
     - 56.5 GB (46.6 GB memory, 9.9 GB swap)
   * - ``make handoff-a0``, then sce_top
     - 22:02:25
     - 50 min 50 s
     - SIGNOFF PASS, 31 passed, rebuilt 5 of 5, levels 2 of 2, record 20 of 20
     - 22.7 GB
   * - own checks and self-tests
     - 22:53:15
     - 4 min 27 s
     - every one passed, every self-test failed as it must
     - -
   * - B0 ECO with its scan shift and reset checks
     - 22:57:42
     - 7 min 9 s
     - 141 cells added, none moved, 0 routing violations; B0 scan shift and
       reset check passed
     - -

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

The A0 part ended with ``make signoff: SIGNOFF PASS at every level, and every
own check passed`` after 220 min. Every level's lock check passed, and so did
every record check, against the figures of run records 027 and 029.

The figures equal those of run record 032. The release bars count only the
benches that the configurations name, so the three extra benches of run records
023 and 028 do not count. Slice survivors: 0 (all), 90, 96 and 103 (control).
Merge unit survivors: 15, 16 and 19 (all), 94 and 102 (control).
Top survivors: 3, 20, 25 and 31 (all), 92 (control). The top's levels check
counts 113,878 cells over all levels, and its rebuilt check found the committed
hand-off views equal to the ones that ``make handoff-a0`` had just built.

The own checks gave the figures of run record 032. Flat timing has +37.4 ps of
setup at SS in func and +5.3 ps of hold at FF. All 24 chains shift in the
routed netlists, every control output is known after reset at every level, the
routed partitions are equal to their RTL, and the top's models match flat
timing at every port within 0.93 ps (slow), 0.62 ps (fast) and 0.68 ps
(typical), in both modes.

B0
--

The B0 part ran after the A0 part, alone on the same machine, from a checkout at
b5dd790 (the clone's own source folder) with ``make signoff-b0-clean
CLEAN_RUN=/var/cache/sce-runs/b5dd790.w6pj2i SIGNOFF_FLAGS=--release``. It
continued in the A0 part's clone and build folder, where the A0 layout, the
slice's verdict and the B0 ECO's layout were already built, and the lock folder
was still linked beside the clone. Log make-20261224-233846.log in that folder.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
     - memory peak
   * - sce_merge_b0, three cores
     - 23:38:46
     - 164 min 24 s
     - SIGNOFF PASS, 30 passed
     - 61.2 GB (47.1 GB memory, 14.1 GB swap)
   * - sce_top_b0
     - 02:23:10
     - 53 min 2 s
     - SIGNOFF PASS, 31 passed, rebuilt 5 of 5, levels 2 of 2, record 20 of 20
     - 23.3 GB
   * - B0 scan shift, reset, flat timing and model-against-flat checks
     - 03:16:12
     - 16 s
     - every one passed
     - -

.. list-table::
   :header-rows: 1

   * - level
     - setup SS
     - hold FF
     - mutants, all / control
     - lines / branches
     - IR drop
   * - sce_merge_b0
     - +23.2 ps
     - +0.16 ps
     - 26 of 30 / 18 of 20
     - 100% / 100%
     - 0.131%
   * - sce_top_b0
     - +80.0 ps
     - +10.8 ps
     - 26 of 30 / 18 of 20
     - 99.6% / 99.3%
     - 1.01%

The B0 part ended with ``make signoff-b0: SIGNOFF PASS on the B0 merge unit
and top, and its scan, reset and flat timing checks passed`` after 217 min.
With the A0 part, release 1.0 passed the command's release bars at every level
of both revisions.

The slack, IR and coverage figures equal those of run record 029, and so do
the mutant counts of the benches that the configurations name. Run record 029
also ran the three extra benches, which the command does not count at a
release, so its excerpts list fewer survivors (there, B0 merge 21 and B0 top
20, 25 and 95 were caught). The B0 merge unit's frozen check passed against the
A0 layout (two clock tree and 54 placement changes allowed, as in run record
029), and its record check passed 19 of 19. B0 merge unit survivors: 15, 16, 19
and 21 (all), 94 and 102 (control). B0 top survivors: 3, 20, 25 and 31 (all),
92 and 95 (control). The B0 top's levels check read the slice's A0 verdict and
the B0 merge unit's, both PASS, and counts 114,800 cells over all levels. Its rebuilt check found the committed B0 hand-off views
equal to the ones built in this clone.

The B0 merge unit's peak came within a gigabyte of all the memory and swap
the machine had: 47.1 GB of memory and 14.1 GB of swap, against 47.2 GB and
the 15 GB swap file that ``make signoff`` adds. Its 60 GB guard passed at the
start with 61 GB free, so the margin is thin on a machine of this size (the
merge unit's memory is on the README's open list).

The B0 scan shift and reset checks ran again on the B0 merge unit's routed
netlist: all 4 chains shift, and all 43 control outputs are known after reset.
The B0 hand-off views, flat timing and model-against-flat comparison were not
built again: make found them up to date, since they had been built in this
clone from the same commit and the same inputs after the A0 part (below), and
printed their reports again. Flat timing has +9.7 ps of setup at SS in func and
+5.3 ps of hold at FF, and the models match flat timing within 0.93 ps (slow),
0.62 ps (fast) and 0.68 ps (typical) in both modes.

Before the B0 part, three of its lighter steps had been run in the A0 part's
clone after the A0 part ended, with make's ``-o`` on the four routed A0
databases:

- ``make handoff-b0`` built the B0 top's views in 3 min 56 s from the B0
  layout that the A0 part's ECO had made, and ``signoff run
  signoff/sce_top_b0.toml --only rebuilt`` (with its own ``--out``) passed 5 of
  5.
- ``make handoff-compare-b0`` passed, with the figures above.
- ``make flat-timing-b0`` passed, with the figures above, as in run record 029.

After the A0 part, ``make scan-en-timing`` ran in the release clone's build
(with make's ``-o`` on the four routed databases, so that nothing was rebuilt).
It failed as it must, with the figures of run record 032: setup +3,375.6 ps at
SS, and hold at FF missing by 17.4 ps and 16.5 ps at the two slice 1 flops.

Ingest ready after the last load beat, and the hold margin in ps
================================================================

Two changes needed a new layout of every level: a fix of the top's ingest
ready, which A0 and B0 share, and a hold repair margin that had been given in
the wrong unit. Both went into one layout, at commit 7555dff.

Ingest ready
------------

The ready register was computed from the beat in the ingest register, one beat
behind the port. In the cycle after an accepted batch's 1,024th load beat was
taken, ready was therefore still high, and the next header was taken before the
batch's drain had started. It then waited in the ingest register until the
drain started, and a rejected header's sb_irq came 90 cycles late, or 2,149
cycles behind a drain stalled by egress_tready. The interface note allows
neither.

The ready register now also looks at the beat being taken at the port, and
falls in the next cycle when that beat is an accepted batch's last load beat.
The loaded and busy terms keep it low until the drain starts. No beat can wait
in the ingest register any more, so its stall path went, and an assertion
holds that no beat reaches it while the loaded batch has not started its
drain. The top's synthesized netlist lost 108 cells.

The top testbench now checks in every run that no ingest beat is taken within
a lower bound of the drain's start after an accepted batch's last load beat,
and that each rejected batch's sb_irq comes within two cycles of its ending
beat (a new file for each case lists those beats). The backpressure case grew
from two to seven batches, with count-0 headers right after an accepted batch,
behind the stalled drain and alone, a 16-entry program and a one-entry
projection right after it.

.. list-table::
   :header-rows: 1

   * - RTL
     - top bench, 12 runs
   * - before the fix (a200e6d)
     - 8 runs fail, for example ``ingest beat 2052 taken 1 cycles after the last
       load beat of batch 1, before its drain can have started`` and ``no sb_irq
       within 2 cycles of ingest beat 2052, which ends rejected batch 2 (code 2)``
   * - after the fix (5eaa967)
     - every run passes; coverage 99.6% of lines and 99.3% of branches

The bound on the drain's start is loose: START_DELAY cycles, or START_DELAY plus
SLICE_ROWS / LANES (66 cycles) when entry 0 covers every row. The mended RTL
takes the next header 91 cycles or more after the last load beat. An RTL that
waited for only part of the pass would still pass this check.

Hold margin
-----------

HOLD_SLACK_MARGIN reaches the repair unchanged, in the Liberty's time unit, and
the ASAP7 Liberty counts in ps. The value 0.025 was therefore a margin of
0.025 ps, not the 25 ps that the comment beside it stated. It is now 25 at the
slice, the merge unit and the top.

Trial layouts from the fixed RTL, each level judged by the sign-off command's
slack check alone (``--only slack,electrical``, own ``--out``):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (run record 033), setup / hold
     - margin 25 ps, setup / hold
     - hold buffers, release / margin 25
   * - sce_slice
     - +81.8 / +3.8 ps
     - +83.0 / +12.0 ps
     - 1,350 / 3,524
   * - sce_merge
     - +45.1 / +0.33 ps
     - +48.0 / +16.3 ps
     - 4,376 / 9,098
   * - sce_top
     - +80.1 / +10.8 ps
     - +70.4 / +14.2 ps
     - 2,619 / 3,973
   * - flat, SS setup / FF hold
     - +37.4 / +5.3 ps
     - +38.2 / +13.0 ps
     - -

Routing stayed clean at every level. The repair reaches 25 ps on its own
estimates, but after detailed routing the flow reads +14 ps at the slice and
the merge unit, and sign-off's extraction about the same. The slice's worst
hold is now into its bank inputs (``load_data_q`` to the SRAM data pins).

A margin of 40 ps was tried on the slice and the merge unit. It left the slice's
hold into its bank inputs at +21.2 ps at sign-off, cost the slice 9 ps of setup
(+73.8 ps) and the merge unit 11 ps at the flow's last report, and put 7,488 and
17,914 hold buffers into them. The margin stays at 25 ps, and the README lists
the guard band that is left after routing.

B0 ECO
------

On the new A0 merge unit the ECO's last setup repair, on the extracted wires,
also resized two cells to keep hold, whose pins then moved, and extraction
stopped on an open net. The threshold swaps now run in an
incremental global-route session, and the nets that lose their wires there are
routed again: 112 nets in this layout. The ECO then added 152 cells and moved
none, with no routing violation, and the command's frozen, equiv, placement and
goals checks passed on it (52 placement changes allowed).

The top's timing model
----------------------

With the new margin the worst setup path from egress_tready ran through two of
the top's full adders, from one adder's CON output to its SN output. The timing
model writer leaves that output-to-output arc out, so the A0 and B0 models gave
egress_tready 17.23 ps of setup where flat timing reads 27.84 ps, and ``make
handoff-compare`` failed (10.61 ps against 2 ps). Disabling the arc in a flat
session gave exactly the model's figure. The top's own logic is now built
without FAx1 cells. Its model then matched flat timing within 0.86 ps at every
corner and mode of A0 and B0, and the slack check read +73.0 ps of setup and
+22.3 ps of hold at the A0 and the B0 top.

A new build folder also showed that ``make handoff`` asked for the sign-off GDS
files by name with no rule for them. They are now targets of their own.

A0 whole runs
-------------

``make signoff-clean`` cloned 7555dff into a new folder with an empty build
folder, with the specification's lock folder linked beside the clone by hand
(outside the repository), and ran the layout, the command's whole run of each
A0 level with ``--record``, the project's own checks with their self-tests and
the B0 ECO. An earlier start at bed394c was stopped during the slice's run,
when the model-against-flat failure above was found, and nothing of it is used.
Log make-20261225-135501.log in the clone's folder.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
     - memory peak
   * - ``make layout``, every level from RTL
     - 13:55:01
     - 5 min 28 s
     - routed, no routing violation
     - -
   * - sce_slice
     - 14:00:29
     - 5 min 30 s
     - SIGNOFF PASS, 28 passed
     - 10.8 GB
   * - sce_merge, three cores
     - 14:05:59
     - 111 min 4 s
     - SIGNOFF PASS, 28 passed
     - 51.4 GB (46.5 GB memory, 4.9 GB swap)
   * - ``make handoff-a0``, then sce_top
     - 15:57:03
     - 40 min 21 s
     - SIGNOFF PASS, 30 passed, rebuilt 5 of 5, levels 2 of 2 (113,787 cells)
     - -
   * - own checks and self-tests
     - 16:37:24
     - 3 min 29 s
     - every one passed, every self-test failed as it must
     - -
   * - B0 ECO with its scan shift and reset checks
     - 16:40:53
     - 7 min 9 s
     - 152 cells added, none moved, no routing violation; frozen, equiv,
       placement and goals passed; B0 scan shift and reset checks passed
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
     - +83.0 ps
     - +12.0 ps
     - 29 of 30 / 17 of 20
     - 99.2% / 97.4%
     - 0.077%
   * - sce_merge
     - +48.0 ps
     - +16.3 ps
     - 27 of 30 / 18 of 20
     - 100% / 100%
     - 0.131%
   * - sce_top
     - +73.0 ps
     - +22.3 ps
     - 26 of 30 / 19 of 20
     - 99.6% / 99.3%
     - 1.01%

The survivors are those of release 1.0: slice 0 (all), 90, 96 and 103
(control); merge unit 15, 16 and 19 (all), 94 and 102 (control); top 3, 20, 25
and 31 (all), 92 (control). The record check wrote the figures to
runs/signoff.csv and compared none, as it does with ``--record``.

Flat timing has +38.2 ps of setup at SS in func and +14.1 ps of hold at FF. All
24 chains shift in the routed netlists, every control output is known after
reset at every level, the routed partitions are equal to their RTL, and the
top's models match flat timing at every port within 0.86 ps (slow), 0.60 ps
(fast) and 0.67 ps (typical), in both modes.

B0
--

On the build folder of the trials, which held the same layout (the routed
netlists of every level, the B0 merge unit's included, are the same byte for
byte as the clean run's), the B0 checks that do not need a whole run were run
first, and gave the figures that the whole runs below gave again: B0 merge
unit +24.8 / +16.2 ps, B0 top +73.0 / +22.3 ps, flat timing +9.1 ps at SS and
+14.1 ps at FF.

B0 whole runs
-------------

``make signoff-b0-clean`` then ran in the A0 part's clone and build folder at
7555dff, alone on the machine: the command's whole run of the B0 merge unit
and of the B0 top with ``--record``, and B0's scan shift, reset, flat timing
and model-against-flat checks. Nothing was rebuilt before the runs. Log
make-20261225-172727.log in the clone's folder, 144 min in all.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - time
     - result
     - memory peak
   * - sce_merge_b0, three cores
     - 17:27:27
     - 112 min 5 s
     - SIGNOFF PASS, 29 passed; frozen, equiv and goals among them
     - 50.6 GB (46.6 GB memory, 4.0 GB swap)
   * - ``make handoff-b0``, then sce_top_b0
     - 19:19:32
     - 31 min 7 s
     - SIGNOFF PASS, 30 passed, rebuilt 5 of 5, levels 2 of 2 (114,709 cells)
     - 22.5 GB
   * - B0 scan shift, reset, flat timing and model against flat
     - 19:50:39
     - 1 min 6 s
     - all 4 chains shift, all 43 control outputs known; flat timing passed;
       every corner and mode within 0.86 ps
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
     - +24.8 ps
     - +16.2 ps
     - 26 of 30 / 18 of 20
     - 100% / 100%
     - 0.131%
   * - sce_top_b0
     - +73.0 ps
     - +22.3 ps
     - 26 of 30 / 18 of 20
     - 99.6% / 99.3%
     - 1.01%

The survivors are merge unit 15, 16, 19 and 21 (all), 94 and 102 (control),
and top 3, 20, 25 and 31 (all), 92 and 95 (control). The record check wrote the
B0 figures to runs/signoff.csv and compared none. Flat timing read +9.1 ps of
setup at SS in func and +14.1 ps of hold at FF. The hand-off views that this
run built are the same byte for byte as the committed ones.

Mutant proofs
-------------

``make -j2 mutant-proofs b0-mutant-proofs`` ran in the same clone at 7555dff
after the B0 whole runs and passed in 63 min. Every proof that stands for a
survivor closed, and every change that must be found was found. The result
lines of the log, with the two that ran on B0's copy of the RTL marked:

::

    queued_hold_1: proved equivalent
    queued_hold_3: proved equivalent
    queued_hold_4: proved equivalent
    write_reset: proved equal at every output but pout_data, and at the bank pins but in the cycle after a reset edge
    credit_hold: differs (Output 0 of miter "build/mutants/credit_hold/reduced" was asserted in frame 2.  Time =     0.02 sec)
    write_reset_hit: differs (Output 0 of miter "build/mutants/write_reset_hit/reduced" was asserted in frame 3.  Time =     0.05 sec)
    compactor: no empty lane is older than a lane with a head
    order_3_4: order fails
    slice0 prove: counterexample, expected a counterexample
    slice0_gated prove: counterexample, expected a counterexample
    slice90 prove: proved, expected none
    slice103 prove: proved, expected none
    slice96 prove: proved, expected none
    top3 prove: proved, expected none
    top92 prove: proved, expected none
    write_reset (B0 copy): proved equal at every output but pout_data, and at the bank pins but in the cycle after a reset edge
    write_reset_hit (B0 copy): differs (Output 0 of miter "build/mutants/write_reset_hit_b0/reduced" was asserted in frame 3.  Time =     0.05 sec)

``make scan-en-timing`` still fails as it must: setup +2,905.1 ps at SS, and
hold misses by 14.7 ps and 14.1 ps at two slice 1 scan enables at FF.

No ECO script or metal change of the release layout became unneeded: the B0
ECO script runs on both layouts, and no other patch stands in the tree.

Post-route slew repair, the arbiter's ports kept, and the B0 ECO closed
=======================================================================

Runs:

- ``signoff run signoff/sce_merge.toml --only rtl``, on the merge unit of commit
  e4fef6c, started alone on the machine.
- Trials of ``flow/route_slew.tcl`` by hand on a copy of the routed merge unit,
  then ``make layout`` at commits dbafbbc and 55ba4f9.
- ``make eco-b0-merge eco-b0-scan-shift eco-b0-reset-check`` on a copy of the
  routed A0 merge unit of dbafbbc, in a build folder of its own.
- ``make signoff`` from a clean checkout of commit e89e5d7, and ``.ci/run``
  from a fresh clone of the same commit with an empty HOME.

Slew on the scan_en leaves
--------------------------

Last time the merge unit (10 pins, 0.328 ns) and the top (12 pins, 0.324 ns)
failed the 0.32 ns limit at SS on scan_en leaves, and a wider repair margin had
moved the merge unit's worst pin only from 0.337 to 0.328 ns. The cause is
that each mode of the level SDCs holds scan_en by case analysis, so the router's
timer gives the enable tree no slew at all, and repair before routing never
looks at it. Read with the case analysis taken off and the routed wires
extracted, the worst pin shows 0.336 ns in the flow, against 0.328 ns from the
sign-off command's own extraction:

::

    flow extraction      g_slice[0].u_compactor.cur_total[0]$_DFFE_PP_/SE ^ 304.69:335.80
    sign-off extraction  g_slice[0].u_compactor.cur_total[0]$_DFFE_PP_/SE ^ 297.03:328.24

So the flow's own extraction is on the safe side. ``flow/route_slew.tcl`` now runs after
detailed routing at every level. It takes the case analysis off, extracts,
and sizes up the driver of every net with a pin within 10% of its Liberty
limit, one drive strength a round. It then legalises the grown cells with all
other cells held, routes their nets again and extracts once more. The merge
unit's repair margin went back from 35% to 20%.

The first layout with the hook left the merge unit's cell pins clean, but the
top then read 0.357 ns at a repeater behind ``u_merge/pout_data[123]``. That
port's output buffer stands at y = 150 um, and its port is on the south edge at
y = 0. The hook now holds output ports to the same limit, since a partition's
output slew is what the top's cells receive:

.. list-table::
   :header-rows: 1

   * - level
     - pins within 10% after routing
     - cells resized
     - nets routed again
     - pins within 10% at the end
     - pins over 0.32 ns at the end
   * - sce_slice
     - 0
     - 0
     - 0
     - 0
     - 0
   * - sce_merge
     - 66
     - 20
     - 40
     - 5 (output ports, 0.292 to 0.312 ns)
     - 0
   * - sce_top
     - 0
     - 0
     - 0
     - 0
     - 0

Eight output buffers of the merge unit were taken up to BUFx16f or BUFx24, so
the long wires behind them are served by sizing alone. A buffer near each pout
port would be the better cure. That change moves the merge floorplan and
is left open. The routing check after the hook found no violation at any
level. Flow report after ``make layout`` at 55ba4f9: slice setup +75.8 ps and
hold +3.3 ps, merge +25.5 and +4.1 ps, top +78.1 and +4.6 ps.

The merge unit's rtl check alone
--------------------------------

The check was started with nothing else on the machine, as asked for every
``tool:`` row. This time it finished and passed:

::

    PASS  rtl          7 of 7 items passed, 2912 s
            8560 of 8592 registers' next states proved equal to the RTL
    Maximum resident set size (kbytes): 41761208

It took 41.7 GB of the 47 GB, and 50 minutes. Other jobs were started beside it
once its RTL reader had finished, and the merge unit's netlist was rebuilt
while the comparison ran, so which of the two netlists it compared is not
certain. Inside a whole run the other checks run beside it, and the reader was
killed at 16 and 19.3 GB in both earlier whole runs. The row stays pending as a
fault of the command on this machine, with this run as its best figure.

The write-slot arbiter's ports in A0
------------------------------------

A0 synthesis now keeps the ports of a kept module as written, and nothing
crosses them. All 32 grants stand on the arbiter's port, where slice 0's had
been folded into its requests. The merge unit has 50,602 cells after synthesis,
61 more than before. It routed clean with setup +27.0 ps and hold +4.1 ps, and
the arbiter's 56 cells lie in two groups near the south edge, each beside the
request and grant logic of two slices.

The B0 ECO on that A0
---------------------

On this A0 the draft script left 1,773 routing violations. It had started all
new cells at the centre of the old arbiter's cells, which lies between the two
groups where nothing had room. Each new cell now starts at the weighted mean
of the pins on its nets. Setup then missed by up to 113 ps on the global-route
estimate, because in B0 every grant depends on every slice's request, and the
late requests of slices 2 and 3 now reach slices 0 and 1's issue logic. The
ECO now places an arbiter that was synthesized alone under the 50 ps that the
A0 layout leaves between request and grant (``eco/b0/write_arbiter.sdc``, 2 to
3 levels, 128 cells). Its last threshold-voltage swaps are made on extracted
wires after routing, with both corners loaded.

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0 draft script
     - B0
   * - setup, flow report
     - +27.0 ps
     - -113 ps (global route)
     - +2.2 ps
   * - hold, flow report
     - +4.1 ps
     - -
     - +3.9 ps
   * - routing violations
     - 0
     - 1,773
     - 0
   * - cells added / moved (limit 250)
     - -
     - 146 / 0
     - 145 / 0
   * - cells resized (threshold voltage only)
     - -
     - 296
     - 618
   * - SLVT share
     - 4.9%
     - -
     - 5.7%

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  goals        1 of 1 items passed
    figures: eco_cells=145

All four chains shift through the B0 netlist (chain 1 holds the two new pointer
flops, 2,148 flops), and all 43 control outputs are known after reset. The
setup margin of 2.2 ps is thin. It comes from A0, whose issue logic was timed
against a one- or two-level arbiter. A path budget on the arbiter in A0 would
leave more room, but it was not tried. Not run on B0: the whole sign-off, its
timing at both corners in both modes, DRC and LVS.

make signoff from a clean checkout of e89e5d7
---------------------------------------------

The layout step rebuilt every level to GDS. The slice's run passed, and its
DEF is the same, byte for byte, as that of the working build:

::

    SIGNOFF PASS sce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run found no slew miss any more, so its own pending row failed the
check. It failed a new fault too:

::

    FAIL  electrical   13 of 14 items passed, 178 s
            fail pending/slew/*/SS: nothing fails under the pending row sce_top:electrical:slew/*/SS: remove the row
    FAIL  goals        2 of 4 items passed, 0 s
            fail die_area_um2: 92822 (at most 92768)
            fail core_area_um2: 91479 (at most 91427)
    SIGNOFF FAIL sce_top (not signed off): 26 passed; failed: electrical, goals; open: levels

The 61 cells that the kept arbiter ports added had taken the merge unit's core
past one more column of sites at 46% (118.584 um for 118.368). The top's die,
which the floorplan builds around the partitions' outlines, grew with it. The
merge floorplan now keeps the freeze width (commit d7d0030), with utilization
about 0.1% higher, and the top is back at 377.568 x 245.70 um. Setup was
+79.2 ps and hold +5.5 ps at sign-off, and DRC (63 minutes) and LVS passed.

Every own check on the routed levels passed in that run, and every self-test
was refused as it should be:

- flat timing: SS func setup +25.5 ps, FF hold +4.1 ps, no failing endpoint
  in any of the four sessions
- clock report over 26,469 registers: 46.6 ps of skew at SS (late), 34.7 ps
  at FF
- all 24 chains shift from the top's ports, and each partition's 4
- every control output known after reset at every level (8, 43 and 6)
- routed equivalence of both partitions: ``EQUIVALENT (exit 0)``
- floorplan checks: every level as planned

The B0 ECO on that A0 added 150 cells and moved none. It left no routing
violation and setup at +5.5 ps in the flow's report. The command's frozen
(7 of 7), equiv (6 of 6) and goals checks passed, all four chains shifted, and
all 43 control outputs were known after reset. The merge unit's whole run,
last in the order, was stopped before it began, because its outline goal
would fail on that layout. It was run instead on the layout of d7d0030, below.

CI (``.ci/run`` from a fresh clone of e89e5d7 with an empty HOME) passed in
16 min 21 s, with this ``make signoff`` beside it on the machine.

Layout of d7d0030
-----------------

With the merge unit back at its freeze width the post-route repair resized 19
cells of the merge unit (five output buffers up to BUFx24) and none at the
top. Two pout ports still read 0.332 and 0.384 ns into the merge unit's own
10 fF load, which no limit covers, and every cell pin is within 0.32 ns. Flow
report: merge setup +37.4 ps and hold +2.5 ps, top +72.5 and +10.8 ps. The
slice's DEF equals that of e89e5d7.

On this layout every own check passed again: flat timing (SS func setup
+37.4 ps, FF hold +5.3 ps), the clock report (32.7 ps of skew at SS, 28.2 ps
at FF, late), all 24 chains, the reset check at every level, the floorplan
checks and the routed equivalence of both partitions. The B0 ECO added 141
cells, moved none, left no routing violation, and reached setup +9.7 ps and
hold +2.4 ps in the flow's report. The command's frozen, equiv and goals
checks passed (``eco_cells=141``), all four chains shifted, and all 43 control
outputs were known after reset.

The top on this layout was checked with ``--only goals,electrical,slack,levels``
beside the merge unit's whole run. Electrical passed (13 of 13) and slack
passed (36 of 36, setup +80.1 ps at SS, hold +10.8 ps at FF). The goals check
could not run without the checks that give its figures, and levels failed
because neither partition has had a run of its own in that build folder. The
top's die is back at 377.568 x 245.70 um, the outline at freeze. No whole run
of the top was made on this layout.

The merge unit's whole run on the layout of d7d0030, the only whole run on the
machine, ended open on the rtl row alone:

::

    OPEN  rtl          0 of 1 items passed, 443 s
    PASS  electrical   13 of 13 items passed, 544 s
    PASS  slack        36 of 36 items passed, 551 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN sce_merge (not signed off): 27 passed; open: rtl

Setup slack is +45.1 ps and hold +0.3 ps at sign-off. That hold passes with no
room, against +2.5 ps in the flow's report, and is a weakness to mend before
hand-off. The whole run took 81 minutes.

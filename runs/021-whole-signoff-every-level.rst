Whole sign-off at every level from a clean checkout
===================================================

Runs:

- ``make signoff`` from a clean checkout of commit 95234c6, which runs the
  partitions before the top and gives the merge unit's run three cores.
- ``signoff run signoff/sce_merge_b0.toml --only
  slack,electrical,corners,parasitics,routing,drc,lvs`` on the B0 ECO of the
  working build (the layout of d7d0030, the same as that of 95234c6).
- ``make eco-b0-top-check`` (commit 7616488) on the clean checkout's build,
  after ``make signoff``.
- ``.ci/run`` from a fresh clone of commit 7616488 with an empty HOME.

The merge unit's rtl check
--------------------------

The merge unit's whole runs had ended on the rtl check, whose RTL reader was
killed for memory at 16 and 19.3 GB while the other checks ran beside it
(run record 020). Alone it had needed 41.7 GB of the machine's 47 GB. Two
things changed for this run. ``make signoff`` now gives the merge unit's run
three cores (``-j 3``), so fewer checks share the memory with the reader, and
the machine got a 24 GB swap file, which is set up by hand and is not part of
the project. The reader reached 32 GB about seven minutes in. Up to 4 GB of
swap was in use when it was sampled, and the check passed:

::

    PASS  rtl          7 of 7 items passed, 3198 s
            note: not a full proof: 32 of 26964 compare points rest on 20000 random cycles (g_slice[0].u_compactor.cur_left[2], ...)
    SIGNOFF PASS sce_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With three cores the constraint audit ran its sessions one at a time (about an
hour each for func and shift at SS), so the run took 2 h 48 min, against
81 minutes before. Both pending rows (the rtl tool row and the top's levels row
that waited on it) were taken out before the run.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS func (ps)
     - hold, FF (ps)
     - run time
   * - sce_slice
     - SIGNOFF PASS, 28 passed
     - +81.8
     - +3.8
     - 13 min
   * - sce_merge
     - SIGNOFF PASS, 28 passed
     - +45.1
     - +0.3
     - 2 h 48 min
   * - sce_top
     - SIGNOFF PASS, 29 passed
     - +80.1
     - +10.8
     - 55 min

Both partitions' worst hold path runs from a scan_in port to the first flop of
a chain (merge: ``scan_in[1]`` to ``g_slice[2].u_compactor.idx_row[65]/SI``,
+0.33 ps; slice: ``scan_in[3]`` to ``g_lane[1].u_lane.res_data[20]/SI``,
+3.8 ps). The flow's report reads +2.5 ps on the merge path, since the SDC
takes the scan inputs' minimum delay as 0 against a register's clock, where
the command applies the partition's own port budget. At the top these pins are
driven by the top's scan wiring, and flat hold at FF is +5.3 ps
(``make flat-timing``). So the margin is thin but not negative, and it was
left as it is.

The top's levels check passed on both partitions' runs, and its goals (die
and core at freeze) held:

::

    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The routed DEFs of all three levels are the same, byte for byte, as those of
the working build of d7d0030, so the pictures in the figures folder still show
this layout.

Own checks in the same ``make signoff``, all passed:

- flat timing: SS func setup +37.4 ps, FF hold +5.3 ps, no failing endpoint in
  any of the four sessions
- clock report over 26,469 registers: 32.7 ps of skew at SS, 28.2 ps at FF
  (late)
- all 24 chains shift from the top's ports, and each partition's 4
- every control output known after reset at every level (8, 43 and 6)
- routed equivalence of both partitions: ``EQUIVALENT (exit 0)``
- floorplan checks: every level as planned (merge utilization 45.77%, SLVT
  share 0.9%, 6.6% and 4.9%, widest plain channel at the top 9.72 um)
- every self-test refused its broken input

The B0 ECO added 141 cells and moved none, with no routing violation, and the
command's frozen (7 of 7), equiv (6 of 6) and goals checks passed. All four
chains shift through the B0 netlist and all 43 control outputs are known after
reset. The whole ``make signoff`` took 4 h 17 min, with a peak of 41.6 GB in
one process.

B0
--

The B0 ECO's layout was judged by the command's layout and timing checks,
without a whole run:

::

    PASS  slack        36 of 36 items passed, 939 s
    PASS  drc          3 of 3 items passed, 2030 s
    figures: wire_length_um=4.9114e+05 period_ns=1 setup_slack_ns=0.023203 hold_slack_ns=0.000159
    SIGNOFF PARTIAL sce_merge_b0 (not signed off): 7 passed; ...

lvs, electrical, parasitics, corners and routing passed as well. Setup is
+23.2 ps at SS and hold +0.16 ps at FF, on the same scan_in path as in A0.

``make eco-b0-top`` (commit 7616488) assembles the B0 top: the B0 merge unit's
LEF and Liberty at three corners from the ECO's routed database and SPEF, one
corner a session, the A0 top's netlist and DEF, and the open flow's GDS merge
with the B0 merge unit's GDS. The B0 LEF equals the A0 one from the MACRO line
to the obstructions (120.528 x 192.24 um, 2,434 pins), and the rule fails
where it does not. On the clean checkout's build its timing checks pass:

::

    PASS  slack        36 of 36 items passed, 228 s
    FAIL  levels       1 of 2 items passed, 0 s
            fail sce_merge: no run of its own has judged this GDS; see 'signoff help levels'
    figures: period_ns=1 setup_slack_ns=0.079968 hold_slack_ns=0.010793

electrical and corners passed as well. The levels check fails only because the
B0 merge unit has had no whole run. Setup is 0.1 ps below A0's top, and hold is
the same.

Not run on B0: the whole sign-off of the merge unit and the top (the bench,
mutants, gatesim, rtl, the constraint audit and the top's DRC and LVS among
them).

CI
--

``.ci/run`` from a fresh clone of 7616488, with an empty HOME, passed in
16 min 13 s.

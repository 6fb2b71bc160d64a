First whole sign-off at every level, flat timing and the own checks
===================================================================

Runs, all on one build folder rebuilt from the flow of commit 01bb04b (the
slice and the top as in 504afa0, the merge unit with the wider slew margin):

- ``make signoff-sce_slice``, ``make signoff-sce_merge``, ``make
  signoff-sce_top``: the sign-off command on each level, both modes, one whole
  run at a time. The merge unit's rtl check was also run alone (``--only rtl``).
- ``make flat-timing clock-report`` on the routed levels.
- ``make routed-check-floorplan routed-scan-shift routed-reset-check
  sce_slice-equivalence-routed sce_merge-equivalence-routed`` and every
  self-test (``check-floorplan-selftest scan-shift-selftest
  reset-check-selftest flat-timing-selftest equivalence-routed-selftest``).

Merge unit
----------

The first whole run on this layout (slew margin 20%) failed on five counts, of
which three were of the run and not of the design: the bench's cases were being
written by another job while gate-level simulation read them, the pending list
still held a mutant row under which nothing failed any more, and the constraint
audit, which times each of the 2,430 ports in turn, was cut off at 60 minutes.
With twice the patience the audit took 69 minutes and passed. Two misses stand:

::

    ERROR rtl          read_slang: yosys exited with -9: no output
    FAIL  electrical   slew/func/SS: 10 pins over; worst g_slice[0].u_compactor.cur_total[0]$_DFFE_PP_/SE 0.3284 ns (at most 0.32)
    SIGNOFF FAIL sce_merge (not signed off): 26 passed; failed: rtl, electrical

- rtl: the command's RTL reader was killed by the kernel for memory, at 16 GB
  and 19.3 GB inside the two whole runs, and at 39.5 GB in a run of that check
  alone with nothing else on the 47 GB machine. It never reached a comparison.
  This is listed as a fault of the command on this machine. The project's own
  equivalence check stands in: the routed merge netlist against the RTL, scan_en
  at 0, registers unpaired, proved equal (``EQUIVALENT (exit 0)``). Its script
  used to stop on any x that the reference names, and the merge unit's
  reference names one (``x Index in sce_merge``). The job leaves such an x free,
  so the netlist must agree whatever value it takes, and the script now only
  shows the finding. The self-test turns one AND2x2 of the routed netlist into
  an OR2x2 and is refused (``NOT-EQUIVALENT (exit 1)``).
- electrical: all ten pins are on one scan_en leaf, which an INVx1 left by
  setup repair drives over 47 um. The flow's own extraction puts its slew at
  0.27 ns, and the command's at 0.336 ns at a 20% margin and 0.328 ns at 35%.
  The margin is not the cure; the driver must be sized on the routed database.
  A trial by hand on a copy of the routed merge unit (INVx1 to INVx3 in place,
  fill taken out and put back, detailed routing of what changed: 6 s and no DRC
  marker) cleared the check: ``signoff run --only electrical`` on its DEF
  passed every slew item, and failed only because the pending row then had
  nothing under it. The trial is not in the flow yet; DRC, LVS and timing were
  not run on it.

Top
---

The first whole run of the top failed gate-level simulation of its synthesized
netlist in 12 of 24 runs, all from the second random start:

::

    fail synth/test=workload: fails from seed2: %Error: sce_slice.sv:373: Assertion failed in sce_tb.dut.u_u_slice0: load beat during a pass

The top's reset register powered up low, the slice took the one-cycle pulse for
its first reset, and its checks judged state that no reset had cleared. The
slice's checks now arm after RESET_MIN_CYCLES cycles of reset in a row (commit
a9dd492, assertion code only, the slice's netlist unchanged byte for byte), and
the top's gate-level runs then passed 24 of 24. The merge unit's checks have the
same form and were left as they are, because any edit of its RTL moves its
synthesized netlist (594,865 diff lines for an assertion-only edit); that is a
weakness, not yet seen to fail. The top's electrical check found 12 pins at up
to 0.3238 ns against 0.32, on scan_en leaves and one repair buffer's input.

The first whole run of the top was stopped at 28 minutes, before its DRC and
LVS checks ended, so that the whole run of ``make signoff`` below would be the
only one on the machine.

make signoff from a clean checkout
----------------------------------

A clean checkout of commit 0dd5c17 with an empty build folder built every level
to GDS in 10 minutes; the three DEFs equal those of the working build byte for
byte. Its sign-off runs, excerpts of which are in ``signoff/reports/``:

::

    SIGNOFF PASS sce_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   slew/func/SS: 12 pins over; worst load_slew11584/A 0.3238 ns (at most 0.32)
    FAIL  levels       fail sce_merge: no run of its own has judged this GDS
    SIGNOFF FAIL sce_top (not signed off): 27 passed; failed: levels; open: electrical

The top's run took about an hour: its DRC check (190 windows) ended 58 minutes
in, and LVS 43. Setup slack is +81.2 ps and hold +2.8 ps at sign-off, and both
outline goals pass at every level. The top's levels check wants a passing whole
run of the merge unit on the same GDS, which ``make signoff`` runs last; the
merge unit's own misses keep it open either way. Every own check and self-test
then passed again. The merge unit's run, started last, was stopped in its
constraint audit at the end of the session. Every other check of it had passed
or stood open on its pending row (rtl, electrical), and this ``make signoff``
did not finish.

Flat timing and clocks
----------------------

Every session passed, with no driver unannotated:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS func
     - +30.5
     - +18.5
   * - SS shift
     - +5,493.5
     - +18.5
   * - FF func
     - +262.2
     - +5.4
   * - FF shift
     - +5,720.3
     - +5.4

The clock report over all 26,469 registers of the chip at SS (late): the top's
own 426.7 to 450.6 ps, slice 0's 441.4 to 453.6 ps, the merge unit's 442.6 to
464.4 ps, 37.6 ps of skew in all. At FF the skew is 29.3 ps. The worst flat hold,
+5.4 ps at FF, is an ingest input into its register at the top.

Own checks
----------

On the routed netlists every chain shifts (4 in each partition, 24 from the
top's ports), every listed control output is known after reset at every level
(8 at the slice, 43 at the merge unit, 6 at the top), and the floorplan checks
pass (SLVT share 0.9%, 4.9% and 6.4%; widest plain channel 9.72 um). Every
self-test was refused as it should be.

CI (``.ci/run`` from a fresh clone with an empty HOME) passed at commit 7943620
in 13 min 28 s, and at commit 4e47f97 in 22 min 31 s with the top's sign-off
run beside it.

Not run here: the B0 ECO on this merge unit, and a finished whole run of the
merge unit on the slice's assertion change, which does not touch the merge
unit's RTL or layout.

Whole sign-off of B0
====================

Runs:

- ``make layout`` on a new machine, from an empty build folder, at commit
  6e96b52 (about 10 minutes), then ``make signoff-sce_slice``.
- The B0 ECO on the routed A0 merge unit, and the B0 top's views and GDS
  (``make eco-b0-top``).
- ``make signoff-sce_merge_b0`` twice, the second time at commit 4ee1a65.
- ``signoff run signoff/sce_top_b0.toml --record`` at commit 4ee1a65, once the
  B0 merge unit had passed. A trial run of the same configuration had been
  started earlier beside the merge unit's run, and was stopped after its
  gatesim check once the merge unit had passed. Every check that it had
  finished had passed.
- The commands of ``make eco-b0-scan-shift`` and ``make eco-b0-reset-check`` on
  the B0 database that both runs judged.

The slice's whole run gave the same figures as in run record 021 (setup
+81.8 ps, hold +3.8 ps, 134,500 um of wire), and the ECO again added 141 cells
and moved none, with no routing violation. The earlier build is gone, so the
DEFs were not compared byte for byte.

The RTL reader's time-out
-------------------------

The first B0 merge run stopped on the rtl check:

::

    ERROR rtl          0 of 1 items passed, 1144 s
            error run: read_slang: yosys had not finished after 15 minutes (patience = 3 triples every time-out)

The B0 configuration had no ``patience`` line, where the A0 one has 6. The
reader also shared the machine with a mutant proof of 13.5 GB from another run,
and up to 14 GB of swap was in use. We gave the B0 merge unit a patience of 8
and the B0 top 6, as in A0, and ran it again with less beside the
reader. It finished in about 18 minutes, and the check passed at 2,120 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, SS func (ps)
     - hold, FF (ps)
     - mutants, all / control
     - run time
   * - sce_merge_b0
     - SIGNOFF PASS, 29 passed
     - +23.2
     - +0.16
     - 26 of 30 / 18 of 20
     - 1 h 26 min
   * - sce_top_b0
     - SIGNOFF PASS, 29 passed
     - +80.0
     - +10.8
     - 26 of 30 / 19 of 20
     - 24 min

::

    PASS  frozen       7 of 7 items passed, 209 s
    PASS  rtl          7 of 7 items passed, 2120 s
    PASS  mutants      2 of 2 items passed, 3145 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sce_merge_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 1418 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS sce_top_b0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's levels check read the slice's run of this build and the B0 merge
unit's. The B0 merge unit's worst hold path is the A0 one, from ``scan_in[1]``
to the first flop of a chain. All four B0 chains shift through 2,146 to 2,148
flops, and all 43 control outputs of the B0 merge unit are known after reset.

The B0 netlist has 51,550 cells in synthesis by the command's count, 956 more
than A0's, and is over the ceiling of 48,000, as A0 is.

Survivors
---------

The B0 merge unit's survivors are A0's five and mutant 21, the age term of
``difference < 0``. The top bench's timed sparse batches catch 21 in A0. The B0
bench times its passes against the B0 cycle model, and we have not looked at
why it misses 21 there. The B0 top's survivors are A0's (3, 20, 25, 31 and 92).
With the issue-order run added, ``signoff run signoff/sce_top_b0.toml --only
design,coverage,mutants`` with the configuration of commit 9e3c037 left 3, 31
and 92, as in A0 (28 of 30 all, 19 of 20 control).

Flat timing
-----------

``make flat-timing-b0`` runs the A0 flat timing and clock report with the B0
merge unit's routed netlist and parasitics. Every session passed:

.. list-table::
   :header-rows: 1

   * - session
     - setup WNS (ps)
     - hold WNS (ps)
   * - SS func
     - +9.7
     - +14.9
   * - SS shift
     - +5,499.4
     - +14.9
   * - FF func
     - +259.4
     - +5.3
   * - FF shift
     - +5,711.0
     - +5.3

The clock reaches the 26,471 registers (A0's and the arbiter's two pointer
flops) with 32.7 ps of skew at SS and 28.2 ps at FF, as in A0. Setup in the SS
func session is 27.7 ps below A0's flat figure, and 13.5 ps below the B0 merge
unit's own run. Its worst path stays inside the merge unit, from a compactor's
lane head through the B0 arbiter's grant to another compactor's lane head.

Not run
-------

- Both whole runs were made before the merge unit's own bench (run record 022)
  and the issue-order run (run record 023) joined the configurations. The
  merge unit's bench was added to the B0 merge configuration as well, and its
  runs pass there (run record 022). The issue-order run joined the B0 top's
  configuration at commit 9e3c037, and passes there with the B0 pass times
  (``--only design,coverage``).

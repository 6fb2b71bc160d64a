A0 whole runs with the new benches
==================================

Runs, on the layout that ``make layout`` rebuilt for run record 024:

- ``make signoff-sce_slice``, ``make signoff-sce_merge`` and ``make
  signoff-sce_top``, one after the other, at commit 4b26dd1. The merge unit's
  own bench (run record 022) and the issue-order run (run record 023) are extra
  benches of these configurations.
- ``make -j2 mutant-proofs``, which runs every proof that stands for a
  surviving mutant (run records 022, 025 and 026).

The A0 sign-off of run record 021 was made before the extra benches joined the
configurations. These runs repeat it with them.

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
   * - sce_slice
     - SIGNOFF PASS, 28 passed
     - +81.8
     - +3.8
     - 30 of 30 / 17 of 20
     - 7 min
   * - sce_merge
     - SIGNOFF PASS, 28 passed
     - +45.1
     - +0.33
     - 27 of 30 / 18 of 20
     - 1 h 21 min
   * - sce_top
     - SIGNOFF PASS, 29 passed (levels included)
     - +80.1
     - +10.8
     - 28 of 30 / 19 of 20
     - 27 min

Slack, cell counts and wire length equal run record 021's, so
``runs/signoff.csv`` did not change. The merge unit's rtl check passed at
2,184 s with less beside it than in record 024, and its run took 1 h 21 min on
three cores, against 2 h 48 min in record 021.

Mutant proofs
-------------

``make -j2 mutant-proofs`` at commit a688b15 passed as a whole for the first
time, in 51 minutes. Every proof that stands for a survivor closed, and every
change that must be found was found:

::

    queued_hold_1: proved equivalent
    write_reset: proved equal at every output but pout_data, and at the bank pins but in the cycle after a reset edge
    slice0_gated prove: counterexample, expected a counterexample
    slice96 prove: proved, expected none
    order_3_4: order fails
    top92 prove: proved, expected none

Top 92 ran here in the final form of its proof for the first time (about
17 minutes). The proofs still model one reset at the start, so a reset in the
middle of a pass is not covered (run record 025).

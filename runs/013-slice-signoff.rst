Slice routed and signed off
===========================

Runs: ``make BUILD_DIR=<folder> sce_slice-route`` in a build folder of its own (synthesis to GDS in
under two minutes on four to six threads), then ``signoff run
signoff/sce_slice.toml -D build=<folder>``, twice.

The first whole run, on the flow of commit 23b5faf with the slow corner alone,
passed 25 checks and failed three:

- slack: hold at FF missed by 16.9 ps on 93 of 7,767 endpoints, all into the
  SRAM write data from the load registers (``load_data_q[25]`` to
  ``g_bank[0].u_bank.u_sram.u_ram/wd_in[25]``). The flow repaired hold only at
  the slow corner.
- gatesim: from an all-ones start the top's drain assertions fired on the first
  edges, before the reset had reached the core reset register, in every run.
- record: runs/signoff.csv had no row yet.

Fixes: the partitions now repair at the slow and fast corners with a 10 ps hold
margin (``CORNERS = slow fast``), and every assertion waits for the first reset
(commit 0860aca). The second whole run, on commit 01e519f, passed:

::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sce_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - second run
   * - setup slack
     - +148 ps
     - +80 ps
   * - hold slack
     - -16.9 ps (FF)
     - +8.2 ps
   * - cell area
     - 2,644 um2
     - 2,687 um2
   * - power (bench workload)
     - 34.7 mW
     - 34.8 mW
   * - die
     - 10,088 um2
     - 10,088 um2

Timing and power that touch the SRAMs rest on their typical-only views and are
estimates. The DRC deck ran on 36 of the die's 121 windows, and 16,991 markers
in the eight rules that stock blocks also break were not judged. The figures
are recorded in runs/signoff.csv.

Not done: the partition's timing views from this routed database, and the top's
routing on them.

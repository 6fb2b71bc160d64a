Merge unit routed, first whole sign-off run
===========================================

Runs: ``make BUILD_DIR=<folder> sce_merge-route`` (synthesis to GDS in about six
minutes on four threads, slow and fast corners repaired), then ``signoff run
signoff/sce_merge.toml -D build=<folder>`` on commit 01e519f's flow, alone on
the machine after an earlier attempt beside CI ran out of memory.

The flow's own report after routing: no DRC marker, setup +25 ps, one hold
endpoint flagged. The sign-off run gave:

::

    PASS  lvs, routing, drc, gatesim (24 of 24), bench, coverage, equiv, crossings, power, ir
    ERROR rtl          read_slang: yosys exited with -9: no output
    FAIL  electrical   slew/func/SS: 44 pins over; worst load_slew12405/A 0.3685 ns (at most 0.32)
    FAIL  slack        hold/func/FF: -0.008935 ns, scan_in[2] to res_data_q[1][26]$_DFF_P_/SI; 1 of 17512 endpoints
    OPEN  mutants      25 of 30 caught (pending)

Diagnosis:

- rtl: the front end that reads the RTL for the comparison was killed by the
  kernel for memory (13.9 GB resident), with the run's other checks alive
  beside it. This is the check's own memory, not the design's; it must be run
  again with less beside it before it can be judged.
- electrical: 44 buffers that repair placed on long nets reach 0.37 ns of slew
  against the library's 0.32 ns at SS. The repair runs at the slow corner with
  no slew margin; a slew margin in the design repair is the next change.
- slack: one hold miss of 9 ps from the scan_in[2] port straight into a scan
  input, which has a minimum input delay of 0 (the scan inputs are not driven by
  a partition register). The fast-corner hold repair left it at 1 ps above its
  margin at its own extraction.

Not finished when this record was written: the constraint audits (sdc,
constrained, exceptions, clocks), which passed at the early checks. The merge
unit is not signed off.

First bench runs on the whole RTL
=================================

Run: the twelve bench runs in the RTL simulator and in Verilator, against the
RTL of about 23:43 before commit c4d414f.

Ten runs passed. reset_load and reset_egress failed in the first cycle of the
reset::

  ERROR cycle 1395: ingest_tready is 1 while rst_n is low
  ERROR cycle 2265: ingest_tready is 1 while rst_n is low

The interface note then said the four control outputs are low while rst_n is
low. From the first cycle that needs a path from the rst_n pin to the output
pins, with 450 ps of input budget and 500 ps of output budget in a 1,000 ps
period, which leaves 20 ps after the uncertainty. We kept every port registered
and changed the specification instead: the outputs fall from the cycle after
rst_n is first sampled low. The bench now judges them from the second edge that
samples rst_n low, and all twelve runs pass (``signoff run signoff/sce_top.toml
--only lock,design,bench``, commit 97a4471).

The same runs measured DRAIN_DELAY at 9 cycles rather than the 4 first planned,
which made filter_cycles read 90 against the bound of 88. With the package value
set to the measured 9 the figures are filter_cycles 85, project_cycles 274 and
twocol_cycles 148, against 88, 280 and 152.

First synthesis and cell counts
===============================

Run: ``make sce_slice-synth sce_merge-synth`` (SS corner, LVT, RVT and SLVT
libraries, registers kept), slice at commit 13997e5 and merge from its working
copy of 23:06, which commit 4a4dfb6 grew by about 1,000 cells. Counts exclude
taps and SRAMs (``runs/cell_counts.csv``).

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - cells
     - flops
     - SLVT
   * - sce_slice
     - 20,000
     - 13,179
     - 3,711
     - 4.1%
   * - sce_merge
     - 24,000
     - 50,960
     - 8,439
     - 5.8%

The slice is under its estimate. Its operand register files need only two slots
a lane, because operand a lands four or five cycles after the port and is read at
six, and operand b always follows a in the same bank queue, so one register holds
it. That is 768 flops against the 2,048 of a four-slot file. LANES stays 8, set
by pass time (run 001), not by count.

The merge unit is more than twice its estimate and over the 48,000 that the
limits file names as its ceiling (the sign-off size check allows 1.5 times that).
A run that kept module boundaries split it as follows: each compactor's
compaction, issue loop, queue copies and age registers about 5,800 cells, its
mask FIFO 1,400 and its word buffer 2,600, so about 10,800 for each of the four,
and the partition's own logic 11,300, of which the 32-to-8 scatter crossbar is
about 6,000. No part can be cut without changing the function, and nothing was
padded. The merge floorplan is sized from this count, which makes the unit about
120 um wide against the 65 um first planned.

Open: the merge unit's size against its estimate.

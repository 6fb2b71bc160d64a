Top routed to GDS
=================

Runs: ``make sce_top-grt`` and ``make sce_top-route`` on partitions rebuilt
from the committed flow (slice and merge unit on four threads, the top on
eight), three times to global route and once to GDS.

Pin access
----------

The first global route of the top stopped before routing:

::

    [ERROR DRT-0073] No access point for u_merge/pass_done (sce_merge). 5397 pins have none

Every signal pin of the partitions and of the selection SRAMs sits on an M4 or
M5 track of its own outline (0.012 um + n x 0.048 um). The top placed these
macros on the site and row grids from the core origin, which is 1.08 um from
the die, so no pin met a track of the top. Macros are now placed on a grid of
0.432 um by 2.16 um from the die origin, which holds the track, site and row
grids together. The channels stay under 10 um (9.72 um) and the selection SRAMs
clear of the slices' pins. All pins then had access.

Port budgets after the tree
---------------------------

The flow's report after clock tree synthesis gave -504 ps on
``scan_out[21]``. Each stage loads the SDC that the stage before wrote, and in
that SDC an output's budget no longer counts from the reference pin's clock
arrival (0 ps of clock network delay under the output delay). Read again from
the level's own SDC, the same path had +125 ps. Global routing repaired against
the written SDC too. The top now reads its own SDC again before global routing
and before the final report. The sign-off command always reads the level's own
SDC, so it was never affected.

Clock tree
----------

With the default skew limit the tree met the slices' clock pins at 150 to
175 ps and the top's registers at 550 to 625 ps (SS, placement parasitics). The
slices' views add 240 ps (min) to 330 ps (max) behind the pin, so the slices'
own registers were clocked 100 to 150 ps ahead of the top's, and hold repair put
2,431 buffers on the top's paths, most of them on the paths out of the slices.
The tightest global-route cell, in the 13 um channel between the selection SRAM
``u_sel0`` and the merge unit, was two tracks over. A skew limit of 60 ps on
the tree (``TOP_CTS_ARGS`` in the tool layer) moved the top's registers to 450
to 525 ps.

.. list-table::
   :header-rows: 1

   * - figure (global route unless named)
     - default tree
     - skew limit 60 ps
   * - latency of the top's registers (SS)
     - 550 to 625 ps
     - 450 to 525 ps
   * - hold buffers at the tree
     - 963
     - 774
   * - hold buffers after global route
     - 2,431
     - 2,062
   * - overflow
     - 2 (M2, M3)
     - 0
   * - worst setup (flow report)
     - +6.4 ps
     - +15.3 ps

Routing
-------

The final report stopped on the first routed run:

::

    [WARNING PSM-0020] M8 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

The platform gives M8 and M9, which carry the top's power mesh, no resistance.
The top's final-report hook now sets 8.4e-3 and 8.9e-3 (the extraction rules'
figures). The second routed run ended with no DRC marker after four passes of
detailed routing (125, 2, 2, 0) and a worst setup slack of +10.1 ps in the
flow's own report.

Not judged here: the sign-off run of the top, flat timing and the clock report,
which follow in their own records.

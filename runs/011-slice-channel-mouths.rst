Slice overflow at the bank channel mouths
=========================================

Runs: the slice from synthesis through global routing, with the 10 ps input
minimum in all of them.

The slice ended global routing 13 tracks over, on gcell edges just below the
bank row. The router's congestion report put all of them in two gcell columns,
x = 33.63 to 34.20 um (horizontal, y = 47.3 to 55.3 um, and one vertical edge at
55.3 um) and x = 57.57 to 58.14 um (horizontal, y = 53.0 to 55.3 um). Its lines
are in ``tools/excerpts/partition_budgets_and_grid.rst``.

Cause
-----

The two columns are the west mouths of channels 1 and 2, where the mirrored
banks 2 and 4 have their pins (x = 34.01 and 58.58 um). The nets through them are
the read data of every bank on its way from the channel registers to the
crossbar (banks 0, 1 and 4 to 7 included), lane 2's operands and the load data.
The whole top of the lane band carries this traffic at 70 to 100% in a map of the
same route.

The M5 strap pairs were placed from the core edge at a 2.7 um pitch, and a
quarter of the slice (24.57 um) is not a multiple of it, so each channel sees the
straps at another phase. A VDD and VSS pair stood on the pin edge at 34.01 um
(33.91 to 34.22 um) and at 66.42 um, and within 0.07 um of it at 58.58 and
90.99 um. Each pair brings a stack of vias from M2 to M5 at every rail, and
their M3 and M4 pads take tracks where the bank's wires turn from the channel
into the band. The overflow came where such a pair met the heaviest traffic,
at the west mouths of the two middle channels, which face the crossbar.

Fix
---

- ``flow/pdn.tcl`` finds each bank's pin edge (the side its signal pins are
  nearer to) and chooses the strap offset, in steps of the M5 track pitch, that
  keeps every pair furthest from every pin edge. In the slice this is 1.632 um,
  0.62 um clear of all eight edges.
- ``flow/sce_slice/macros.tcl`` puts a soft placement blockage over the 6.48 um
  below each channel, widened by 2.16 um under each bank's inner edge, so global
  placement leaves the mouths to the wires. The legalizer and the repairs may
  still place cells there.

.. list-table::
   :header-rows: 1

   * - run
     - strap offset
     - mouth blockage
     - overflow at the end of global routing
   * - before
     - 0.3 um (pair on the pin edge)
     - none
     - 17 (13 with an input minimum of 0)
   * - offset alone
     - 1.632 um
     - none
     - 2
   * - blockage alone
     - 0.3 um
     - channel width
     - 1
   * - both
     - 1.632 um
     - channel width
     - 0
   * - both, scan chains stitched
     - 1.632 um
     - channel width
     - 1, at (56.4, 51.3) um, 2 um west of bank 4's pin edge
   * - both, scan chains stitched
     - 1.632 um
     - channel width and 2.16 um each side
     - 0

The last row is the flow as it now stands (``make -f flow/flow.mk
sce_slice-grt``). No gcell edge overflows on any layer at any point of the
stage, and the tightest area, at 106% of what detailed routing can fill, lies in
the lane band (40, 26 um), away from the mouths.

Setup at global route is +103.6 ps and hold +16.5 ps, with 494 hold buffers at
the tree and 53 at global routing. A run that also put the stacks' pads on the
track grid (``-ongrid``) ended 3 tracks over and was dropped.

The new offset moves the straps away from the ends of the channel rows as well,
and the slice's early IR drop rises from 0.37% to 0.44% (VDD) and from 0.39% to
0.46% (VSS), still within its 0.5%.

Not checked
-----------

- Detailed routing of the mouths.
- The blockage's depth and width follow the congested gcells (47 to 56 um below
  a bank row that starts at 56.16 um, up to 2.2 um beyond the channel), and were
  not varied further.

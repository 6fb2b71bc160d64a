Early static IR drop on the first floorplans
============================================

Run: ``make early-ir`` (``flow/ir/ir.tcl``), at 00:07 on the partitions' placed
databases of 23:37 and the top's first floorplan, TT corner at 0.7 V.

The specification's 3% is shared out as 2.5% for the top and 0.5% for each
partition, because the drops of the levels add (design review R10).

Method:

- SRAM power is the specification's figure, 3 mW for each 256x32 and 5 mW for
  each 256x64.
- Logic power is an estimate: the timer's vectorless figure at a toggle rate of
  0.2, doubled for the clock tree and wires that the floorplan lacks. This gives
  20 mW a slice, 68 mW for the merge unit and 14 mW for the top's own logic,
  spread evenly over the tap cells, since nothing is placed yet.
- A partition is fed over all its M5 supply pins.
- The top counts each slice at 44 mW and the merge unit at 92 mW, 292 mW in all,
  and is fed at 16 um pads on M9, 50 um apart on each rail, VSS offset by half a
  pitch.

All figures rest on the typical-only SRAM views and the estimated logic power, so
they are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - result
   * - sce_top
     - 2.5%
     - 0.93% (6.5 mV)
     - 0.78%
     - met
   * - sce_slice
     - 0.5%
     - 0.37%
     - 0.39%
     - met
   * - sce_merge
     - 0.5%
     - 0.71%
     - 0.75%
     - missed

The top's worst point lies at the die's north edge between pad rows, not over the
banks: a 16 um M8 and M9 mesh dropped 1.91% with or without extra straps over
the bank bands, and the 8 um mesh now used drops 0.93%. A 60 um bump pitch gave
1.82% and 40 um 1.09% on an earlier stand-in power set.

The merge unit misses broadly: 704 (VDD) and 1,334 (VSS) of its 3,828 taps are
over 0.5%. With the logic power not doubled (34 mW) it drops 0.40%, so the result
turns on the estimate, and the unit is more than twice its planned size. Its grid
(M5 straps at a 2.7 um pitch) must be made stronger.

Not checked: drop at real activity, current density.

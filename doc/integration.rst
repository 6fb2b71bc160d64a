Ecossaise-SCE chip integration
==============================

``sce_top`` goes into the chip as one hard block on ASAP7 at 1.0 GHz. Its GDS
holds the routed top with the four ``sce_slice`` and the one ``sce_merge``
partitions merged in. The block has one clock, one synchronous reset, two
256-bit AXI4-Stream ports, a two-bit sideband and 24 scan chains, and it is fed
on M9. Revision B0 changes only the write-slot arbiter inside the merge unit,
so the chip sees the same outline, pins and grid in both revisions. Behaviour
at the ports is specified in the interface note (*Ecossaise-SCE interface*) and
the design behind it in the implementation plan.

Positions and layers below hold for the routed layout of commit 7555dff, whose
levels of A0 and B0 passed their whole sign-off runs in run record 034. Outline, pins and
grid are the same as in release 1.0 (commit b5dd790, run record 033). Timing
figures name their run. The port margins below were measured on the release
layout (run record 027) and have not been measured again on the current one,
whose top has +73.0 ps of setup and +22.3 ps of hold at sign-off against the
release's +80.1 ps and +10.8 ps.

Outline
-------

The die is 377.568 x 245.70 um (92,768.5 um2) with its origin at the lower left
corner, and the LEF and GDS share that origin. The core is inset 1.08 um on
every side (375.408 x 243.54 um). These are the outlines at RTL freeze, which
the sign-off configurations hold as goals (implementation plan, RTL freeze).

The partitions and the two selection SRAMs stand as follows, from the macro
placement step's log:

============  ==============  ===========  ====================  ================
instance      cell            orientation  origin (um)           size (um)
============  ==============  ===========  ====================  ================
u_slice0      sce_slice       R0           11.232, 30.240        100.44 x 100.44
u_slice1      sce_slice       R0           121.392, 30.240       100.44 x 100.44
u_slice2      sce_slice       R0           11.232, 140.400       100.44 x 100.44
u_slice3      sce_slice       R0           121.392, 140.400      100.44 x 100.44
u_merge       sce_merge       R0           255.744, 21.600       120.528 x 192.24
u_sel0        fakeram_256x64  MY           225.936, 95.040       as its LEF
u_sel1        fakeram_256x64  MY           225.936, 194.400      as its LEF
============  ==============  ===========  ====================  ================

The merge unit stands against the east edge between the egress band and the
monitor keep-out, and the slices fill the west half with 9.72 um channels.

Pins
----

Ingest pins are on the west edge between y = 58.77 and 188.43 um, and egress
pins on the east edge inside the egress band, between y = 2.12 and 19.60 um.
Everything else is on the south edge. West and east pins are on M4 and M6, and
south pins on M5 and M7. The north edge has no pin.

The ingest inputs below are ingest_tdata[255:0], ingest_tuser, ingest_tlast and
ingest_tvalid, and the egress outputs are egress_tdata[255:0], egress_tuser,
egress_tlast and egress_tvalid. Each budget is the maximum delay outside the
block, counted from the mean clock arrival at the top's own registers (see
`Clock`_), with a minimum of 0. The ready signals take their partner's budget,
and rst_n the query controller's. Every input is driven by BUFx4_ASAP7_75t_R,
the clock included, and every output drives 10 fF, except the egress outputs in
func, which drive 5 fF because the DMA engine sits beside them. The top's SDC
and the port entries of its sign-off limits give the same figures.

===============  ===  =====  ==================  ============  ======  =====
ports            dir  edge   layers (pins)       func budget   shift   load
===============  ===  =====  ==================  ============  ======  =====
ingest inputs    in   west   M4 (152), M6 (107)  500 ps (50%)  4.0 ns  none
ingest_tready    out  west   M6                  500 ps (50%)  4.0 ns  10 fF
egress outputs   out  east   M4 (150), M6 (109)  400 ps (40%)  4.0 ns  5 fF
egress_tready    in   east   M6                  400 ps (40%)  4.0 ns  none
sb_done, sb_irq  out  south  M5                  450 ps (45%)  4.0 ns  10 fF
rst_n            in   south  M7                  450 ps (45%)  4.0 ns  none
clk              in   south  M5                  none          none    none
scan_en          in   south  M7                  held          held    none
scan_in[23:0]    in   south  M5 (16), M7 (8)     500 ps (50%)  4.0 ns  none
scan_out[23:0]   out  south  M5 (13), M7 (11)    500 ps (50%)  4.0 ns  10 fF
===============  ===  =====  ==================  ============  ======  =====

The shift budgets are 40% of the 10 ns period, and in shift every output drives
10 fF, the egress outputs included. scan_en is held by case analysis in both
modes (see `Scan`_).

Every functional port is registered in the top's own logic, so no port path
enters a partition. Only scan_in and scan_out run straight to and from the
partitions' chains.

The margins left at the ports in func, worst over each group, from the top's
whole run at commit 4b26dd1 (run record 027). Setup is at SS and hold at FF,
which are the worse corners for every group:

===============  =====================  ====================
ports            setup (ps)             hold (ps)
===============  =====================  ====================
ingest inputs    +144.9 (ingest_tdata)  +15.9 (ingest_tdata)
ingest_tready    +250.0                 +94.8
egress outputs   +296.1 (egress_tlast)  +73.2 (egress_tdata)
egress_tready    +89.9                  +52.3
sb_done, sb_irq  +202.8 (sb_irq)        +81.2 (sb_done)
rst_n            +91.1                  +48.9
scan_in          +118.7                 +24.8
scan_out         +132.8                 +75.5
===============  =====================  ====================

These include the SDC's 30 ps setup and 8 ps hold uncertainty and its 5%
derates.

Clock
-----

clk enters on M5 at x = 169.36 um on the south edge. One tree balances the top's
own registers and SRAMs against the partitions' clock pins, counting the
insertion delay that each partition's view gives behind its pin. There is no
divider and no second clock. Shift uses the same pin at 10 ns.

Insertion delay from the clk pin, from the clock report of ``make
flat-timing-b0`` on the layout of commit 7555dff (run record 034), over all
26,471 registers of the chip:

======  =========================  =========================  ==========
corner  early, min to max (mean)   late, min to max (mean)    skew, late
======  =========================  =========================  ==========
SS      368.2 to 409.9 ps (382.5)  430.1 to 469.2 ps (446.3)  39.2 ps
FF      207.4 to 233.2 ps (216.6)  238.6 to 271.0 ps (251.1)  32.4 ps
======  =========================  =========================  ==========

A0 has the same tree less the two pointer flops of B0, and its clock report
gives the same skew over its 26,469 registers.

The port budgets count from the mean arrival at the top's own 3,041 registers,
taken midway between early and late. The top's whole runs (run records 027 and
029, the same in A0 and B0) gave 464.3 ps at SS, 337.8 ps at TT and 264.7 ps at
FF. In the current layout the top's A0 whole run (run record 034) gives 425.2 ps
at SS, 305.2 ps at TT and 237.2 ps at FF. The 533 port registers lie within 8.0 ps (SS), 13.8 ps (TT) and 20.0 ps (FF)
of that mean, and the clock slew at the register pins is 30.6 ps at TT.

The chip's tree must therefore clock its own registers that face the block at
the block's mean arrival, which is one insertion delay after the edge at the clk
pin. The timing abstract is written with the tree propagated, as the
partitions' views are, and those carry the built tree on the clock pin as a
minimum and maximum clock tree path. A chip tree that balances against such
arcs meets this. Any error comes out of the port margins above. With the chip's
logic exactly at the budgets, a register of the chip may be clocked at most
15.9 ps before the block's mean arrival (ingest_tdata hold at FF) and at most
73.2 ps after it (egress_tdata output hold at FF).

The flow's own skew report at the top (``report_clock_skew``) reads about
350 ps, because it takes a partition's clock pin as a sink and leaves out the
tree behind it. The figures above are the ones that hold.

Reset
-----

rst_n is active low and synchronous to clk, and it is timed as an input with a
450 ps budget on both edges. The design has no synchronizer, so the chip must
drive rst_n from logic on clk, in practice a register of the query controller.

- rst_n is registered twice at the top. The second stage resets the top's logic
  and drives each partition's rst_n port. The slice registers its rst_n port
  once more, and the merge unit uses its port directly. Every flop resets
  synchronously.
- The flops behind ingest_tready, egress_tvalid, egress_tuser, egress_tlast,
  sb_done and sb_irq also take rst_n straight from the port, so these outputs
  are low from the first cycle after the edge that samples rst_n low.
  egress_tdata is not reset.
- rst_n must stay low for at least 4 cycles (``RESET_MIN_CYCLES``). The
  derivation is in the implementation plan (Clocks, resets and modes), and the
  slice's root clock gate sets it.
- After rst_n rises, the core reset follows two cycles later and a counter
  waits two more cycles for the partitions' input and clock-enable registers.
  ingest_tready and egress_tvalid stay low until then.
- A reset ends the batch in progress and clears every pipeline, queue, tag and
  handshake, but no SRAM content. The host starts again with a config packet
  (interface note, Reset).

The four-state reset check passed on the routed netlists of every level, with
all 6 control outputs of the top known after reset (run record 021), and on
the B0 merge unit (run record 029).

Scan
----

The block has full scan through scan_en, scan_in[23:0] and scan_out[23:0].
scan_en is also the test enable of every clock gate, so a shift opens them all.
A shift leaves every flop and SRAM content unspecified, and a reset must follow
before the next batch.
Each partition has four chains and the top four of its own, each brought to a
pair of top ports: slice s on bits 4s to 4s+3, the merge unit on 16 to 19 and
the top's own logic on 20 to 23.

The scan flops have only an inverted output, so a chain of odd length inverts.
Chain lengths from the stitch step's chain records of the layout:

==================================  ========================  ======================  =======
chains                              level                     flops                   inverts
==================================  ========================  ======================  =======
0, 4, 8, 12                         sce_slice, chain 0        927                     yes
1 to 3, 5 to 7, 9 to 11, 13 to 15   sce_slice, chains 1 to 3  928                     no
16 to 18                            sce_merge, chains 0 to 2  2,146                   no
19                                  sce_merge, chain 3        2,146 (A0), 2,148 (B0)  no
20, 21, 23                          sce_top                   760                     no
22                                  sce_top                   761                     yes
==================================  ========================  ======================  =======

The longest chain sets the load time, 2,148 cycles or 21.5 us at the 100 MHz
shift clock. All 24 chains shift from the top's ports in the routed netlists
(run record 021), and the four B0 merge chains shift as well (run record 029).

In shift the clock period is 10 ns and scan_en is held at 1. scan_in and
scan_out have 4.0 ns outside, with the driver and 10 fF load of the other
ports. The top's whole run at 4b26dd1 (run record 027) leaves +5,618.7 ps of
setup on scan_in and +5,632.8 ps on scan_out at SS, and +24.8 ps and +75.5 ps
of hold at FF.

scan_en is held by case analysis in both modes (0 in func, 1 in shift). It is
the only timing exception, and sign-off holds the slew of its tree to the limit
in both modes, but sign-off times no path from scan_en. ``make scan-en-timing``
times them flat in the A0 top with the shift mode's hand-off SDC and scan_en
left free, against the 10 ns shift clock and the test ports' budget (4.0 ns
outside, 0 ps minimum). In the layout of commit 7555dff (run record 034)
setup has +2,905.1 ps at SS, worst at a bank clock gate of slice 0. Hold fails
at FF by 14.7 ps and 14.1 ps on two scan enables in slice 1
(``g_lane[2].u_lane.alu_y[19]`` and ``alu_x[20]``), which
the flow never repaired because the enable was held during repair. The chip
must therefore change scan_en at least 20 ps after the clock edge at the
block's port reference, and only in a shift cycle (10 ns), with the clock
running at the shift period. Capture at speed with scan_en switching between
1 GHz edges is not supported.

Supplies and grid
-----------------

The block has one supply domain, VDD and VSS, with no power switch, retention or
level shifter. Its timing views are at 0.63 V (slow), 0.70 V (typical) and
0.77 V (fast). The supply pins are the M9 straps alone, 47 for each net.

=====  ==========  =====  =======  =====  ======  =========================
layer  direction   width  spacing  pitch  offset  carries
=====  ==========  =====  =======  =====  ======  =========================
M1/M2  horizontal  0.018  none     0.54   0       row rails
M5     vertical    0.12   0.072    5.4    0.3     the top's own cells
M6     horizontal  0.288  0.096    5.4    0.5     drop to partition M5 pins
M7     vertical    0.544  0.128    10.8   1.0     M6 to M8
M8     horizontal  1.6    1.0      8.0    1.0     mesh
M9     vertical    1.6    1.0      8.0    1.0     mesh and supply pins
=====  ==========  =====  =======  =====  ======  =========================

Sizes are in um. Offsets are those of the top's grid script, counted from the
core. Inside the partitions the grid is M1 and M2 rails with M5 straps at a
2.7 um pitch, and the merge unit has a second set of straps over its bank
columns (implementation plan, Power grid).

In the routed layout the M9 straps are centred at x = 2.08 + 8k um for VSS and
x = 4.68 + 8k um for VDD, with k from 0 to 46, and run from y = 1.071 to
244.629 um. The M8 straps below are centred at y = 2.08 + 8k um for VSS (k from
0 to 30) and y = 4.68 + 8k um for VDD (k from 0 to 29). The M9 straps stop short
of the north and south edges, so no chip strap can join them by abutment, and
the chip's feed must land on them from the layer above.

The sign-off IR run feeds each net over all 47 of its M9 straps as ideal
supplies. The early IR run instead fed 16 um pads on M9, 50 um apart on each
rail with VSS offset by half a pitch, and the top dropped 0.93% on VDD on its
first floorplan (run record 005). A 60 um pitch had given 1.82% on an earlier
power set. The chip's feed must be at least as dense as the early run's for its
figure to stand.

The specification's static IR limit is 3% on each rail. Because the drops of
the levels add, it is shared as 2.5% for the top's grid and 0.5% for each
partition (design review, R10), counted from the M9 straps down. The block
uses the whole 3% and leaves none of it to the chip, so the chip's own drop
down to the M9 straps must be budgeted apart from it.

=====================  =====  =========  ================  =====================
level                  share  at 0.70 V  early, VDD / VSS  sign-off, VDD / VSS
=====================  =====  =========  ================  =====================
sce_top grid           2.5%   17.5 mV    0.93% / 0.78%     1.01% / 1.00%
sce_slice              0.5%   3.5 mV     0.44% / 0.46%     0.072% / 0.077%
sce_merge              0.5%   3.5 mV     0.45% / 0.45%     0.125% / 0.131%
block, M9 to any cell  3%     21 mV      none              1.14% / 1.13%
=====================  =====  =========  ================  =====================

The early figures are static drops on the first floorplans at TT, the top's from
run record 005 and the partitions' from run record 012. The sign-off figures
are the ir checks of the A0 whole runs (run record 034), at each run's
estimated power, and the block's row adds the top's drop to the merge unit's.
In B0's whole runs (run record 034) the B0 merge unit gave 0.125% / 0.131% and
the B0 top the same as A0.

The top's whole run estimates 207.8 mW for the whole block, counting each
slice at 34.89 mW and the merge unit at 46.59 mW from their own runs (run
record 034). Its activity comes from a simulation without
cell delays and the SRAMs count at the specification's 3 mW and 5 mW, so this
is an estimate.

Monitor keep-out
----------------

The keep-out for the chip's process and thermal monitor is 30 x 30 um at the
die's north-east corner, counted from the die edge, so it spans x = 347.568 to
377.568 um and y = 215.7 to 245.7 um. It has no rows, cells or macros, and
routing obstructions on M1 to M5. The merge unit's north edge is at
y = 213.84 um, just below it.

In the routed layout no supply shape on M1 to M5 and no signal wire on any layer
lies inside the keep-out. Above it run the top's M6 straps (horizontal, 5.4 um
pitch), its M7 straps (vertical, 10.8 um pitch) and the M8 and M9 mesh, so VDD
and VSS can be reached there from M6 up. The whole of M1 to M5 is free for the
monitor, and so are the M6 and M7 tracks between the straps. The abstract LEF
blocks every layer over the whole die but leaves the keep-out open up to M5
(front-end layers included), once ``make handoff`` has checked that no shape of
the top lies there. The north edge and
the east edge above the egress band carry no pin, so the monitor's wires can
leave across either edge of the keep-out.

Views and corners
-----------------

``make handoff`` writes one folder for each revision, ``build/handoff/a0`` and
``build/handoff/b0``. The LEF and the slow and fast Liberty of each are
committed under ``views/a0`` and ``views/b0``.

===========================  ================================================================
file                         contents
===========================  ================================================================
sce_top.gds                  the routed top with the partitions' GDS merged in
sce_top.lef                  outline, pins by layer, obstructions, supply pins on M9
sce_top_<mode>_<corner>.lib  timing abstract, mode func or shift, corner slow, typical or fast
netlists and SPEF            routed netlist and extracted parasitics of every level
sdc/sce_top_<mode>_<corner>  the top's constraints, one file for each mode and corner
===========================  ================================================================

Each Liberty is written in a session of its own for one corner, flat from every
level's routed netlist and SPEF, with that mode's SDC less its
``set_driving_cell`` line, because the model would otherwise count the clock
port's driver into every arc.

The port budgets count from the clock's arrival at one register of the routed
top, the one nearest the tree's mean arrival. In the project's runs the sign-off
command's SDC helper chooses that register anew in each session, and each
corner chooses a different one (slow: a merge unit word buffer flop, fast: a
slice 2 lane flop, typical: a slice 3 lane flop). The hand-off SDC therefore
comes in one file for each mode and corner. Each file names, with
``-reference_pin``, the register that the model's session chose, so it can be
read without the helper. Flat timing in the comparison below reads these files.

=======  =====  =======  ===========
corner   cells  voltage  temperature
=======  =====  =======  ===========
slow     SS     0.63 V   100 C
typical  TT     0.70 V   25 C
fast     FF     0.77 V   0 C
=======  =====  =======  ===========

The modes are func (clk at 1,000 ps, scan_en 0) and shift (10,000 ps, scan_en
1), both with 30 ps setup and 8 ps hold uncertainty and 5% derates on cells and
wires. ASAP7 has one set of extraction rules, so the slow and fast views differ
in their cells alone.

Both SRAMs (fakeram7_256x32 in the partitions, fakeram_256x64 at the top) have
only a typical view, which the SDC derates by 10% at every corner. Every figure
that rests on them, including arcs through the SRAMs, power and IR drop, is
therefore an estimate.

Abstract against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make handoff-compare holds each port figure of the top's timing model to flat
timing of the same routed netlists and parasitics, read with the hand-off SDC of
that mode and corner less its driving cell (propagated clocks, no source
latency). At each top port it
compares setup and hold for data rising and falling, and the late and early
clock-to-output times for both edges. A figure may differ by max(1% of the flat
figure, 0.5 ps) + 1.5 ps.

The setup and hold constraints come out of the same timing graph as flat timing,
with the OCV derates in them. The model's tables are read at zero clock and data
slew, which is what the flat session sees with no driving cell, so only the
writer's rounding to 0.01 ps is left, measured at most 0.006 ps over 2,284
figures a session, in A0 and B0, func and shift, at SS and FF.

The clock-to-output arcs carry no OCV derate in the model, because the timer
derates them at the top as cell arcs. They are compared after multiplying by the
SDC's cell derate (1.05 late, 0.95 early). The model also tabulates the last
stage over a lumped output load at 0.22, 5.76, 46.08 and 92.16 fF, and the timer
interpolates linearly between these points. The interpolation part was checked on
the RVT BUFx2, the most common output buffer of the top. Between 5.76 and 46.08
fF its SS delay differs from the chord by about 0.1 ps at the 10 fF of the
tester and the sideband, and by about the same at the 5 fF of the DMA engine.
Flat timing reduces the extracted wire of the port net behind its driver at the
exact load, and that part was not separated further. The measured difference
is at most +0.93 ps late and -0.63 ps early at SS, and +0.62 and -0.33 ps at FF.
The typical models, compared the same way, differ by at most +0.68 ps.
In every case the model is the more pessimistic of the two (later for late,
earlier for early). The 1.5 ps term covers these figures with about 60% margin
for other drivers after a layout change.

The committed views pass the sign-off command's rebuilt check while a rebuild
stays within 1% or 0.5 ps of them. A model that this check accepts as equal must
also pass the comparison, so the tolerance includes max(1%, 0.5 ps) on top of
the residual. That is about 7 ps at SS for a 700 ps clock-to-output time, and 2
ps for a setup or hold figure near zero.

A model that is written without parasitics (make handoff-compare-selftest) is up
to 263 ps early at the outputs and fails on every one of its 2,284 figures.

The model's output arcs carry no OCV derate, so a chip that times with the
model must apply the SDC's 5% cell derate to them, as the comparison does.

A0 and B0
---------

The B0 top is the A0 top's netlist and layout around the B0 merge unit, which
is an ECO on the routed A0 merge unit (152 cells added, none moved, run record
034). The make rule of the B0 top stops if the B0 merge unit's LEF differs from
A0's between its MACRO line and its obstructions.

===============================  ========================  ======================================
item                             A0                        B0
===============================  ========================  ======================================
outline, pins, grid, keep-out    as above                  the same
sce_top.lef                      from the A0 top's layout  from the same layout
sce_top.gds                      A0 merge unit             differs inside the merge unit alone
chain 19                         2,146 flops               2,148 flops
top's run, setup SS / hold FF    +73.0 / +22.3 ps (034)    +73.0 / +22.3 ps (034)            
mean clock arrival at SS         425.2 ps (034)            the same
flat, setup SS / hold FF         +38.2 / +14.1 ps (034)    +9.1 / +14.1 ps (034)
===============================  ========================  ======================================

Numbers in parentheses are run records. The two extra flops of chain 19 are the
arbiter's pointer.

On the release layout the merge unit's own views changed at its ports in B0.
Most arcs moved by less than
1 ps, a few idx outputs toward slices 2 and 3 by up to 42 ps at the edge of
their tables, and the minimum period on its clock pin grew from 962.6 to
990.4 ps at SS. These arcs end inside the top, so at the chip's boundary they
can show only on the scan ports of chains 16 to 19 and in the minimum period
of the top's clock pin, where the abstract carries one.

Open items
----------

- B0's setup margin is about half of A0's: +24.8 ps in the merge unit's own run
  against +48.0 ps, and +9.1 ps in flat timing at SS against +38.2 ps (run
  record 034). The worst path stays inside the merge unit, through the B0
  arbiter's grant.
- Hold is repaired to 25 ps at every level, but after routing sign-off reads
  +12.0 ps at the slice (into a bank's write data), +16.3 ps at the merge unit
  (+16.2 ps in B0, at a scan input inside it and at its scan_in[1] chain head)
  and +22.3 ps at the top, and flat timing at FF +14.1 ps at the slices' bank
  inputs (run record 034).
- Some of the merge unit's pout output buffers stand about 150 um from their
  ports. Two pout ports read 0.332 and 0.384 ns of slew into the unit's own
  10 fF port load, which no limit covers (run record 020). At the top every
  pin is within its limit, so nothing reaches the chip's ports.
- sign-off times no path from scan_en. The project's own flat run (``make
  scan-en-timing``) misses hold by 14.7 ps at two slice 1 flops against a 0 ps
  minimum budget, so the chip must change scan_en at least 20 ps after the
  clock (see `Scan`_).
- The sign-off IR figures assume an ideal supply on every M9 strap (see
  `Supplies and grid`_).
- The merge unit's RTL assertions arm on any reset pulse, where the slice's
  wait for a first reset of full length. This has not been seen to fail, but a
  chip simulation of the RTL that starts from a random state can report a
  false assertion failure before its first reset.

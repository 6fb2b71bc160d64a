Ecossaise-SCE implementation plan
=================================

Ecossaise-SCE is the selection-compaction evaluator of an analytics query
accelerator. It runs compiled filter and projection programs over batches of
2,048 rows of four 32-bit columns, on ASAP7 at 1.0 GHz. It is hardened in three
levels: ``sce_top`` holds four copies of ``sce_slice`` and one ``sce_merge``.
What the host sees at the ports is in the interface note (*Ecossaise-SCE
interface*). This plan gives the design behind it, its sizes and its layout.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - level
     - copies
     - macros
     - units
   * - sce_top
     - 1
     - 2 x fakeram_256x64
     - ingest and config decoder, program table (16 entries), sequencer,
       selection store with constant tags, mask reader, egress, reset pipeline,
       slice clock enables
   * - sce_slice
     - 4
     - 8 x fakeram7_256x32
     - load port, issue loop and bank read queues, eight column banks,
       bank-to-lane crossbar, LANES row lanes with two-write-port operand
       register files and two-stage ALUs, result port
   * - sce_merge
     - 1
     - 8 x fakeram7_256x32
     - four compactors with lane queues and copies of the slice bank queues,
       write-slot arbiter, scatter crossbar, eight partial-output banks, filter
       result word assembly, egress read port

``LANES``, the row lanes of a slice, is set in ``sce_pkg``. It is 8 (see
`Lane count`_).

Data layout
-----------

- Row r (11 bits) is held in slice r[10:9], bank r[2:0], at bank address
  {column, r[8:3]}. Each column bank holds 64 rows of all four columns.
- A selection vector is 32 words of 64 bits, word w covering rows 64w to 64w+63.
  Slice s owns words 8s to 8s+7. A 256x64 macro holds eight vectors, vector v at
  addresses 32v to 32v+31.
- The partial output of row r is in merge bank r[2:0] at address r[10:3].

Pipeline and the gather bound
-----------------------------

A pass flows through the units in a fixed order, and every step after the
compactor has a fixed latency.

1. The top's mask reader reads each slice's active-row word (and predicate word,
   for PRED, NPRED and SEL) from the pass's input macro, or takes a constant
   (all rows active, or a tagged slot), and sends it to that slice's compactor
   against a credit.
2. The compactor takes up to LANES active rows of its current word each cycle,
   lowest rows first, and gives them consecutive dense positions k. Position k
   goes into the in-order queue of lane k mod LANES, with its predicate bit.
3. Issue. In each cycle every lane offers its oldest row. A row is issued when
   its bank's read queue has room for its reads and, in a projection pass, it
   wins the write slot of its partial-output bank. The compactor's copy of each
   slice bank queue decides room: the reads queued, less the one the bank issues
   this cycle, plus the new reads, may not exceed two. Among lanes of one slice
   that want one bank, the oldest rows take the room first. The write-slot
   arbiter then grants each partial-output bank to one row: slice 0 first, then
   1, 2 and 3 (A0), and within a slice the oldest row. A lane that loses keeps
   its row and offers it again next cycle, and no other lane waits for it.
4. The slice registers the rows at its port. Its issue loop puts each row's reads
   into the queue of bank r[2:0], and each bank issues its oldest read every
   cycle.
5. The read data crosses the channel between the macros to a register at the
   lane band, and the crossbar writes it into the lane's operand register file,
   in the row's slot. A lane can receive one read that waited and one that did
   not in the same cycle, so each register file has two write ports, one for
   each, and the crossbar has 2 x LANES outputs.
6. Six cycles after the port register, the lane reads the slot and computes in
   two stages. The result leaves on the result port.
7. The merge unit registers the results. A projection result goes through the
   scatter crossbar into partial-output bank r[2:0]. A filter bit goes into the
   result word of its slice, which is sent to the top when every active row of
   the word has returned.

The gather takes at most six cycles from the slice's input port to the lane: port
register, issue, at most one cycle of wait, SRAM, channel register, crossbar and
register-file write. The wait bound holds because a bank queue never holds more
than two reads. The result reaches the slice's result port exactly
``SLICE_LATENCY`` (9) cycles after the row was on its index port, and the
partial-output write follows in the merge unit two cycles later. Because the
compactor reserves a write slot for the cycle in which the result will arrive,
and at most one row a bank is issued a cycle, no bank takes two writes in a
cycle. Assertions in the RTL check the queue bound, the wait bound, the
register-file write ports and the write slots in every simulation.

Nothing runs back from the slice to the merge unit: the copy of the queues and
the fixed latency replace any handshake.

Pass times
~~~~~~~~~~

For a fully active batch:

.. list-table::
   :header-rows: 1

   * - pass
     - bound
     - cycles
   * - filter, one column against an immediate
     - LANES rows a cycle in each slice
     - 512 / LANES (64)
   * - filter or projection reading two columns
     - 1,024 reads from eight single-port banks a slice
     - 128
   * - projection
     - eight partial-output write ports
     - 256

Each adds the pipeline latency, which the specification bounds at 24 cycles.
Inside the merge unit each lane queue holds three rows, each compactor's mask
FIFO holds MASK_DEPTH (4) words with one more in compaction, and each slice has
three filter result words in assembly at a time. A credit goes back to the top
when a word leaves the FIFO for compaction. The compactor takes no rows in a
cycle in which any lane queue of its slice is full. Finished result words go to
the selection store one a cycle, the lowest slice first. The top reads mask
words round-robin over the slices, one macro read a cycle, and every pass starts
its round at slice 0.

The latency is fixed by the design: 21 cycles for a one-column filter, 20 for a
two-column filter and 16 for a projection, with one column or two, from the pass
start to its last write
(``FILTER_PASS_LATENCY``, ``TWOCOL_PASS_LATENCY`` and ``PROJECT_PASS_LATENCY``
in ``sce_pkg``). The testbench holds the fully active passes to these figures
exactly, so a change that costs a cycle anywhere in the pass shows.

Lane count
~~~~~~~~~~

Under A0, slice 0 wins every bank it asks for. With LANES at 6 a fully active
projection runs slice 0 at six writes a cycle for 86 cycles, slices 1 and 2 take
the two banks left and then their share, and slice 3 finishes alone at six writes
a cycle, so the pass takes about 272 cycles plus the latency, over the bound of
280. LANES at 7 leaves no margin. The cycle model gives the figures for every
LANES, and LANES is 8.

Clocks, resets and modes
------------------------

- One clock, ``clk``: 1.0 ns in mode ``func`` and 10 ns in mode ``shift``.
- ``rst_n`` is registered twice at the top, and the second stage resets the top's
  logic and drives each partition's rst_n port. The slice registers its rst_n
  port once more, and the merge unit uses its port directly. Every flop resets
  synchronously. A reset of four cycles reaches every flop:
  the slice's clock gate is opened by its enable register one cycle after the
  slice's reset stage is low, so the gated flops see the reset on the second and
  later cycles, and two more cycles are margin.
- ingest_tready and egress_tvalid stay low until a counter at the top has seen
  the reset leave every partition.
- The reset clears every pipeline, queue, tag and handshake, but no SRAM.

Clock gates
~~~~~~~~~~~

Every SRAM has a clock gate (ASAP7 ICG), enabled in the cycle of its access. Each
slice has a gate on its root clock. Its enable is registered on the slice's
ungated clock and forced on while the slice's reset stage is low, so a reset
always reaches every slice flop. The top raises slice_clk_en for slice s while a
load beat for that slice or a pass is in flight, and holds it for 16 cycles after
the last one, which covers the load pipeline and the result path. A pass is in
flight from its start until pass_done, which follows its last result. The test
enable of every gate is scan_en.

Scan
~~~~

Every level has scan_en, scan_in and scan_out in its RTL, with the outputs tied
low there. Flops are swapped for scan flops after the floorplan, and after global
placement each level's scan flops are stitched into four chains by location
(four bands of equal count, walked in strips that start and end at the south
edge). Each partition has four chains, and the top four of its own. At the top,
slice s takes scan_in[4s+3:4s], the merge unit scan_in[19:16], and the top's
own chains scan_in[23:20]; scan_out follows the same order. The scan flops have
only an inverted output, so a chain of odd length inverts. A slice chain holds
about 928 flops, a merge chain 2,146 and a top chain 760 (run record 008).

Reset check
~~~~~~~~~~~

``make reset-check`` simulates each level's placed netlist in four states, the
top together with its partitions' own netlists, so that every flop and SRAM
output starts unknown. After three cycles with rst_n high, rst_n is held low for
exactly ``RESET_MIN_CYCLES`` and the run goes on for 128 cycles after release,
with scan_en and every valid and request input low and every data input unknown.
A second copy of the level is offered one transfer right after release, with its
data unknown: a beat in the header position with tuser low at the top (the start
of a rejected batch, whatever tdata holds), a load beat in the slice and a pass
start in the merge unit. The check fails if a control output listed in the
interface note's Reset section is unknown in any cycle from the one given there,
and it names the output and the cycle. ``make reset-check-selftest`` takes the
reset away from the flop behind the slice's res_valid[0] and passes only if the
check then fails on that output alone. Setting ``<level>_RESET_NETLISTS`` runs
the check on the routed netlists.

Flat timing
~~~~~~~~~~~

The sign-off command times each level on its own, with the partitions as their
views at the top. ``make flat-timing`` times the chip as one design: the top's
routed netlist and parasitics, with each partition's routed netlist read under
its instance and its parasitics annotated there (``read_spef -path``). Each
corner (SS, FF) and mode (func, shift) is a session of its own, and a session
fails if any net of a partition is left without parasitics. It reports setup
and hold on every path, on the paths that cross a partition boundary apart, and
``make clock-report`` gives the insertion delay and skew of clk over every
register and SRAM clock pin of the chip, which no level's own report can. The
top's port budgets are counted from the mean clock arrival over all the chip's
registers, which is an approximation of the reference pin that the top's SDC
names. ``make flat-timing-selftest`` leaves out one slice's parasitics and the
merge unit's netlist, and passes only if both sessions are refused.

Synchronizers
~~~~~~~~~~~~~

Every input is synchronous to clk, so the design has no synchronizer.

Constraints
-----------

Each level has one SDC for both modes, which takes the mode from the sign-off
run (func when none is given).

- func: clk at 1,000 ps, shift: 10,000 ps; setup uncertainty 30 ps and hold
  uncertainty 8 ps in both.
- 5% derates, early and late, on cells and nets, and 10% on the SRAMs, whose
  views are typical only.
- scan_en is held by case analysis, 0 in func and 1 in shift. It is the only
  exception. Repair before routing leaves the enable tree alone for that
  reason, while sign-off holds its slew to the limit in both modes, so after
  detailed routing every level takes the case analysis off, extracts, and sizes
  up the drivers of nets within 10% of the slew limit (output ports included).
- Ports are driven by BUFx4_ASAP7_75t_R and load 10 fF. At the top the budgets
  are the specification's (ingest 500 ps, egress 400 ps with 5 fF, sideband and
  rst_n 450 ps, the rest 500 ps; 4 ns in shift), counted from the mean clock
  arrival. A partition port gets half the period outside, 500 ps.
- The layout repairs hold to 25 ps at every level, after the clock tree and at
  global route, because routing, sign-off's extraction and flat timing all read
  hold lower than the repair's estimates. About half of it is left after
  routing (12 to 22 ps at sign-off, run record 034).
- Partition inputs other than scan_in have a 10 ps minimum delay. Every such
  input is driven by a flop in the top or in the other partition, and the
  fastest one (SDFHx1_ASAP7_75t_SL at FF) takes 21.8 ps from its clock after the
  early derate, which leaves 11.8 ps for that flop to be clocked before the
  receiving partition's mean arrival (run record 010). The top's clock tree must
  keep to this, and flat timing is what proves it.

Cell counts
-----------

First synthesis (SS corner, registers kept, counts without taps and SRAMs; run
records 002 and 006):

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - flops
     - planned size
     - ceiling
   * - sce_slice
     - 20,000
     - 13,179
     - 3,711
     - 13,200
     - 26,400
   * - sce_merge
     - 24,000
     - about 52,000
     - about 8,600
     - 51,000
     - 102,000
   * - sce_top (own logic)
     - 9,000
     - 10,676
     - 3,041
     - 9,000
     - 18,000

The planned sizes of the two partitions were corrected to these counts at first
synthesis (run record 002). The slice is under its estimate because two operand
slots a lane are enough (768 flops against the 2,048 of a four-slot file). The
merge unit is more than twice its estimate: each of the four compactors (lane
queues, age registers, bank-queue copies, mask FIFO and word buffer) takes
about 10,800 cells, and the scatter crossbar about 6,000. Nothing was added to
reach the corrected sizes and nothing removed to stay under them, and the
floorplan is sized from the real count. LANES is 8 from pass time, not from
count (see `Lane count`_).

The sign-off limits hold each ceiling at twice the planned size, and each
level's outline at RTL freeze as a goal on the die area (slice 10,088.2, merge
unit 23,170.4, top 92,768.5 um2), which the B0 configurations inherit.

Floorplan
---------

Every outline is derived by the floorplan scripts from the synthesized netlist
after the scan swap, counted as standard cells plus macros over the core.

sce_slice
~~~~~~~~~

- 2,395.5 um2 of cells and 2,809.0 um2 of banks at 54% give a core of
  9,637.8 um2, square at 98.28 x 98.28 um (die 100.44 um).
- The eight banks stand upright along the north edge in four pairs, the west bank
  mirrored (MY) and the east one R0, so each pair's pins face a 7.85 um channel.
  The read buses run down the channels into the 56.7 um lane band below. Each
  channel carries 150 bank pins and has room for five hold buffers on each of the
  pair's 84 inputs.
- Load pins are on the west edge, idx, pass and res pins on the east edge, and
  the clock, reset, enable and scan pins on the south edge.
- Back-to-back banks of neighbouring pairs stand 0.1 um apart, and soft placement
  blockages keep the 6.48 um below each channel's mouth free at global placement,
  where the read data turns toward the crossbar (run record 011).

sce_merge
~~~~~~~~~

- 7,531.9 um2 of cells plus the banks at 46% give 22,480.2 um2. A column of four
  banks with 5.4 um gaps sets the height at 190.08 um, and the area sets the width
  at 118.368 um (die 120.528 x 192.24 um).
- The eight banks stand in two R0 columns against the east edge, so every bank's
  pins face west toward the scatter crossbar, and the second column faces an
  8 um channel. The gaps between stacked banks carry east-west wires.
- Result, index, mask, selw and pass pins are on the west edge, which needs every
  M4 track there, and pout, clock, reset and scan pins on the south edge.
- The write-slot arbiter keeps its module boundary, and its cells are padded at
  every legalization, which leaves about 234 um2 free around it for the B0
  change.

sce_top
~~~~~~~

- From west to east: a 10 um ingest strip, two slice columns with a 9.72 um
  channel (9.72 um between the rows), a 30 um spine, and the merge unit against
  the east edge. The spine holds the two selection macros upright (MY, pins facing
  east) with the mask reader and store, and a 4 um gap lets the east pins of
  slices 1 and 3 pass the macros' backs. The merge column, a 20 um egress band
  below it and the 30 x 30 um keep-out above it set the height.
- Core 375.408 x 243.54 um, die 377.568 x 245.70 um. The first estimate was
  335 x 220 um with a 65 um merge unit.
- Every macro's origin is on a 0.432 x 2.16 um grid from the die origin, where
  the M4 and M5 tracks of its own outline meet the top's tracks and the site and
  row grids (run record 016).
- The keep-out at the north-east corner has no rows, cells or macros, and
  routing obstructions on M1 to M5.
- Ingest pins are on the west edge, egress pins on the east edge in the egress
  band, and the sideband, clock, reset and scan pins on the south edge.
- The program table and the sequencer are placed by the placer near the ingest
  strip and between the slice rows, not in the spine: the config write into the
  table and the sequencer's start are single-cycle paths from ingest, and holding
  them in the spine cost 443 ps (run record 006).

RTL freeze
----------

The RTL is frozen at commit a9dd492, the last commit that changed ``rtl/``. The
first whole sign-off runs at every level called for one RTL change, in
assertion code only: the slice's checks arm after a first reset of
``RESET_MIN_CYCLES`` cycles, not on the pulse of a reset register that powers up
low (run record 019). Every other miss was of the layout or of the tools. From
here on an RTL change needs a reason from a report, a review or a failing test,
and the B0 change stays a patch in ``eco/``.

The outlines at freeze, which the sign-off configurations hold as goals (the
core and the die may shrink, never grow). The merge unit's floorplan script
holds its core at the freeze width, since keeping the arbiter's ports in A0
synthesis later added 61 cells, which at 46% would have asked for one more
column of sites:

.. list-table::
   :header-rows: 1

   * - level
     - sized from
     - core (um)
     - die (um)
   * - sce_slice
     - 54% utilization
     - 98.28 x 98.28
     - 100.44 x 100.44
   * - sce_merge
     - 46% utilization
     - 118.368 x 190.08
     - 120.528 x 192.24
   * - sce_top
     - the floorplan around the partitions
     - 375.408 x 243.54
     - 377.568 x 245.70

Power grid
----------

- Partitions route signals on M1 to M5 and carry their supply pins on M5. Their
  grid has M1 and M2 rails and M5 straps at a 2.7 um pitch that cross the banks
  and join their M4 supply pins. The straps' offset is computed to keep strap
  pairs at least 0.62 um from every bank's pin edge, and the merge unit has a
  second strap set halfway between from its bank columns to the east edge
  (run records 011 and 012).
- The top routes signals on M1 to M7. M8 and M9 carry power only, in an 8 um
  mesh, and M6 and M7 straps drop to the partitions' M5 pins.
- The 3% static IR limit is shared as 2.5% for the top and 0.5% for each
  partition. The top is fed at 16 um pads on M9, 50 um apart on each rail. Early
  figures are in run record 005.

The B0 change
-------------

In B0 the write-slot arbiter gives rotating priority from a two-bit pointer
shared by the eight banks, which advances after every cycle in which any bank had
more than one requesting slice. It is a change to ``sce_merge_write_arbiter``
alone, about 100 gates and two flops. The merge floorplan keeps placement room
around the arbiter, the new flops join the existing clock leaves and scan chains,
and macros, pins, grid and clock tree stay as in A0. The change is an ECO on the
routed A0 merge database, with the RTL change as a patch in eco/.

Synthesis keeps the arbiter's ports as written in A0, so that every grant has
its own net for B0 to drive (in A0 slice 0's grant equals its request). The ECO
places an arbiter synthesized alone, because the A0 layout leaves about 50 ps
between the latest request and the earliest grant that the issue logic needs.

Sign-off
--------

``make signoff`` builds every level from its RTL to GDS, runs the sign-off
command on each level in turn (both modes in every run, the partitions before
the top, whose levels check reads their verdicts), and then the project's own
checks on the routed levels: the floorplan check, the scan shift test, the
reset check, flat timing with the clock report, the equivalence of each
partition's routed netlist to its RTL, and the self-test of each of these.
It also runs the B0 ECO on the routed merge unit, with the command's frozen,
equiv and goals checks and the scan shift and reset checks on the B0 netlist.
A failed step does not stop the others, and the last line names every step
that failed. It runs outside CI. The merge unit's run gets three cores,
because its RTL equivalence check alone takes about 42 GB and was killed when
more checks ran beside it.

``make signoff-b0`` then makes whole runs of the B0 merge unit and the B0 top.
The B0 top is the A0 top's netlist and layout around the B0 merge unit's views
and GDS, which is sound only while the ECO keeps the merge unit's outline and
pins, and the make rule compares both LEFs to check that. The top's levels
check reads the slice's run and the B0 merge unit's, so ``make
signoff-sce_slice`` goes first. Both B0 configurations set a higher patience
than the default, since the merge unit's RTL reader needs about 18 minutes on
its own.

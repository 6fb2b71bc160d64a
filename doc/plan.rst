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
  logic and drives each partition's rst_n port, where one more register takes
  it. Every flop resets synchronously. A reset of four cycles reaches every flop:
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
low until the chains are stitched. Each partition has four chains, and the top
four of its own. At the top, slice s takes scan_in[4s+3:4s], the merge unit
scan_in[19:16], and the top's own chains scan_in[23:20]; scan_out follows the
same order.

Synchronizers
~~~~~~~~~~~~~

Every input is synchronous to clk, so the design has no synchronizer.

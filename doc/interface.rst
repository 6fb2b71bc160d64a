Ecossaise-SCE interface
=======================

Ecossaise-SCE receives a program and a batch of 2,048 rows on one AXI4-Stream
port, evaluates the program and returns the selection vector and one output
column on a second AXI4-Stream port. Everything at the ports is synchronous to
``clk``. This note gives what a host sees at the top ports and what each
partition sees at its own ports, with the outcome wherever two requests can meet
on one resource.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - clk
     - in
     - 1
     - south
     - core clock, 1.0 GHz in func, 100 MHz in shift
   * - rst_n
     - in
     - 1
     - south
     - reset, active low, synchronous to clk
   * - ingest_tdata
     - in
     - 256
     - west
     - config packet beat or load beat
   * - ingest_tuser
     - in
     - 1
     - west
     - 1 on config packet beats, 0 on load beats
   * - ingest_tlast
     - in
     - 1
     - west
     - last beat of a config packet, or the 1,024th load beat
   * - ingest_tvalid
     - in
     - 1
     - west
     - beat valid
   * - ingest_tready
     - out
     - 1
     - west
     - beat accepted when tvalid and tready are both high
   * - egress_tdata
     - out
     - 256
     - east
     - selection beat or partial-output beat
   * - egress_tuser
     - out
     - 1
     - east
     - 1 on the eight selection beats
   * - egress_tlast
     - out
     - 1
     - east
     - last beat of a batch (beat 263)
   * - egress_tvalid
     - out
     - 1
     - east
     - beat valid
   * - egress_tready
     - in
     - 1
     - east
     - beat taken when tvalid and tready are both high
   * - sb_done
     - out
     - 1
     - south
     - one-cycle pulse, one or two cycles after the last egress beat of a batch
       is taken
   * - sb_irq
     - out
     - 1
     - south
     - one-cycle pulse, one or two cycles after the beat that ends a rejected
       batch's config packet or load is taken
   * - scan_en
     - in
     - 1
     - south
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 24
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 24
     - south
     - scan chain outputs

Both streams follow AXI4-Stream. Once egress_tvalid is high, egress_tdata,
egress_tuser and egress_tlast hold until the beat is taken. The block never waits
for ingest_tvalid before raising ingest_tready. Once a batch's first beat is
taken, ingest_tready stays high until its 1,024th load beat, unless a reset
comes. After an accepted batch's 1,024th load beat, ingest_tready is low from
the next cycle until the batch's drain has started.

A batch
-------

A batch is one config packet followed by exactly 1,024 load beats on ingest, and
264 beats on egress. The block runs one batch at a time through four phases:

1. Config. The packet writes the program table and the batch header.
2. Load. The load beats fill the column banks.
3. Passes. The sequencer runs the program, one pass an entry.
4. Drain. The final selection vector (8 beats) and then the partial outputs
   (256 beats) go out on egress, and sb_done pulses after the last beat is
   taken.

The next batch's config packet is accepted once the drain has started (see
`Where requests meet`_), so the next load overlaps the drain. The next batch's
first pass waits until the drain has issued its last read.

Config packet
~~~~~~~~~~~~~

Every beat of a config packet has ingest_tuser = 1. The first beat is the
header, and the entries follow, four to a beat.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - value
   * - 7:0
     - type
     - 8'hC5 (program)
   * - 12:8
     - count
     - number of program entries, 1 to 16
   * - 15:13
     - reserved
     - ignored
   * - 19:16
     - final
     - selection slot that the drain sends
   * - 255:20
     - reserved
     - ignored

Entry j (0 to count-1) stands in beat 1 + j/4, bits 64*(j%4)+63 to 64*(j%4). The
packet has exactly 1 + ceil(count/4) beats, and ingest_tlast is high on its last
beat and on no other. Unused entry positions in the last beat are ignored. The
decoder sizes the packet from the count field alone, whatever its value (a count
of 0 is a header alone, a count of 17 takes six beats), and only checks
ingest_tlast and ingest_tuser on the way: a beat inside the packet with either
wrong is still taken as a packet beat, and the batch is rejected.

Program entry
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:32
     - imm
     - immediate operand
   * - 31:28
     - op
     - operation, see below
   * - 27
     - proj
     - 0 filter pass, 1 projection pass
   * - 26
     - branch
     - projection only: second branch of a CASE, continues the previous
       projection entry
   * - 25:24
     - act
     - active rows: 0 all rows, 1 rows set in slot ``sel``, 2 rows clear in slot
       ``sel``, 3 reserved
   * - 23:20
     - sel
     - selection slot read for the active rows
   * - 19:16
     - pred
     - selection slot that gives each row's predicate bit
   * - 15:12
     - out
     - filter only: selection slot written with the result
   * - 11
     - chain_end
     - filter only: last pass of a chain
   * - 10
     - use_imm
     - operand b is imm, not column ``col_b``
   * - 9:8
     - reserved
     - ignored
   * - 7:6
     - col_a
     - column of operand a
   * - 5:4
     - col_b
     - column of operand b
   * - 3:0
     - reserved
     - ignored

.. list-table:: Filter operations (proj = 0); the row's bit
   :header-rows: 1

   * - op
     - name
     - bit
   * - 0
     - EQ
     - a == b
   * - 1
     - NE
     - a != b
   * - 2
     - LT
     - a < b, signed
   * - 3
     - LE
     - a <= b, signed
   * - 4
     - GT
     - a > b, signed
   * - 5
     - GE
     - a >= b, signed
   * - 6
     - LTU
     - a < b, unsigned
   * - 7
     - LEU
     - a <= b, unsigned
   * - 8
     - GTU
     - a > b, unsigned
   * - 9
     - GEU
     - a >= b, unsigned
   * - 10
     - PRED
     - the row's bit of slot ``pred``; reads no column
   * - 11
     - NPRED
     - the inverse of the row's bit of slot ``pred``; reads no column

.. list-table:: Projection operations (proj = 1); the row's value
   :header-rows: 1

   * - op
     - name
     - value
   * - 0
     - ADD
     - a + b, modulo 2^32
   * - 1
     - SUB
     - a - b, modulo 2^32
   * - 2
     - MIN
     - smaller of a and b, signed
   * - 3
     - MAX
     - larger of a and b, signed
   * - 4
     - MINU
     - smaller of a and b, unsigned
   * - 5
     - MAXU
     - larger of a and b, unsigned
   * - 6
     - SEL
     - a if the row's bit of slot ``pred`` is 1, else b (CASE select)

Every other op code is reserved. A filter pass with PRED or NPRED reads no column,
one with use_imm = 1 reads one column a row (col_a), and any other pass reads two
(col_a, then col_b).

Selection slots
~~~~~~~~~~~~~~~

The selection store has 16 slots of 2,048 bits, eight in each of two macros:
slot[3] picks the macro and slot[2:0] the vector. Bit r of a slot belongs to row
r. Each slot also has a constant tag, cleared by reset. A pass that writes a slot
clears its tag, and a skipped chain sets its output slot's tag to all zeros or all
ones (see `Passes`_). Reading a tagged slot returns the constant, whatever the
macro holds. Reading a slot that nothing has written since the last reset gives
an unspecified vector.

Registers
~~~~~~~~~

The host reaches the block's registers only through config packets, and none
can be read back.

.. list-table::
   :header-rows: 1

   * - register
     - size
     - written by
     - cleared by reset
   * - program table
     - 16 entries of 64 bits
     - each accepted config packet, entries 0 to count-1
     - yes (the program is dropped)
   * - batch header
     - count (5 bits), final slot (4 bits)
     - each accepted config packet
     - yes
   * - constant tags
     - 16 slots, a valid bit and a value each
     - skipped chains (set), filter passes (cleared)
     - yes
   * - drain registers
     - final slot, its tag and value
     - the drain's start
     - yes

Config checks
~~~~~~~~~~~~~

The config decoder rejects the batch when any of these holds:

.. list-table::
   :header-rows: 1

   * - code
     - condition
   * - 1
     - the type is not 8'hC5
   * - 2
     - count is 0 or more than 16
   * - 3
     - ingest_tlast is high before the last beat, or low on it, or a beat of the
       packet has ingest_tuser = 0
   * - 4
     - an entry uses a reserved op or act = 3
   * - 5
     - the program has a second output expression: more than one projection entry
       with branch = 0, a projection entry with branch = 1 that has no earlier
       projection entry, or whose previous projection entry (not necessarily the
       entry before it) does not have branch = 0, or more than one with
       branch = 1
   * - 6
     - a pass would read and write one macro: a filter entry whose out[3] equals
       sel[3] (act not 0) or pred[3] (PRED, NPRED); or any entry whose sel and
       pred slots, both read, lie in different macros
   * - 7
     - a load beat of the batch has ingest_tuser = 1, or ingest_tlast differs from
       (beat == 1023); load beats are counted by position all the same

A projection entry reads ``pred`` only for SEL; a filter entry reads ``pred`` only
for PRED and NPRED; every entry reads ``sel`` when act is 1 or 2.

A rejected batch runs no pass and no drain, and sends nothing on egress. sb_irq
pulses once, when the packet's last beat or the load's last beat is taken. Its
1,024 load beats are still accepted and discarded, so the next config packet in
the stream then starts a batch normally. A load beat that arrives when a config
packet is expected (ingest_tuser = 0 in the header position) is discarded and
counts as the start of a rejected batch of 1,024 beats (code 1), and sb_irq
pulses when its 1,024th beat is taken.

The block gives no error code at its ports; the table above is for the host's
own checks.

Load
~~~~

Load beat n (0 to 1,023) carries eight consecutive rows of one column: column
n[9:8], rows 8g to 8g+7 with g = n[7:0]. Row 8g+k is in bits 32k+31 to 32k.

Passes
~~~~~~

Entries run in order from 0. The active rows of a pass are all rows (act 0), the
rows set in ``sel`` (act 1) or the rows clear in ``sel`` (act 2). Only active rows
are evaluated.

A filter pass writes slot ``out``: an active row gets its operation's bit, an
inactive row gets 0 when act is 0 or 1 and 1 when act is 2. Act 1 is therefore an
AND with ``sel`` and act 2 an OR with it. The pass clears the tag of ``out``.

Short-circuit. After a filter pass whose entry has chain_end = 0, the sequencer
looks at the next entry. If that entry has act 1 and the vector just written is
all zeros, or act 2 and the vector is all ones, the rest of the chain is skipped:
every entry up to and including the next one with chain_end = 1 is passed over
without running, and that entry's ``out`` slot is tagged constant with the
vector's value. A program whose chain has no entry with chain_end = 1 ends its
chain at the last entry. A projection entry inside the skipped range is passed
over as well, and if the range ends on a projection entry no slot is tagged; a
compiler never emits either, and the bench does not test them. In a chain,
every entry after the first has the same act, 1 or 2, and reads the previous
entry's out as sel. A compiler ends a chain where the operator changes.

A projection pass writes the value of each active row into the partial outputs
and leaves the selection store as it is. The two branches of a CASE are two
projection entries with complementary active rows (branch 0, then branch 1).

Drain and egress beats
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - beat
     - tuser
     - tlast
     - tdata
   * - 0 to 7
     - 1
     - 0
     - words 4i to 4i+3 of slot ``final``; word 4i+m in bits 64m+63 to 64m, word w
       covering rows 64w to 64w+63 (row 64w+b in bit b)
   * - 8 + a, a = 0 to 255
     - 0
     - 1 on a = 255
     - partial outputs of rows 8a to 8a+7; row 8a+k in bits 32k+31 to 32k

A row that no projection pass of the batch wrote keeps the bank's previous
contents.

With egress_tready held high the drain sends the eight selection beats one every
four cycles and the partial-output beats three in every seven cycles, so a batch
leaves in 628 cycles, within the 1,024 cycles of the next batch's load.

Reset
~~~~~

rst_n must be held low for at least 4 cycles (the derivation is in the
plan). From the first cycle after rst_n is sampled low, and until every
partition has left reset, ingest_tready, egress_tvalid, sb_done and sb_irq are
low. In the cycle in which rst_n first goes low they still show the state
before the reset, because rst_n is registered at the port like every other
input. ingest_tready is high from the fourth clock edge after the first edge
that samples rst_n high. A reset ends the batch in progress,
whatever its phase: the program table, the constant tags, every queue and the
egress and ingest handshakes are cleared. A beat that was offered but not taken is
lost, and the host starts again with a config packet. The contents of the column
banks, the selection macros and the partial-output banks are kept. A row that
the interrupted pass was writing holds its old or its new value.

Each partition takes the reset at its own rst_n port. The control outputs below
are 0 or 1 in every cycle from the one given, whatever state the flops and SRAMs
start in and whatever the data inputs carry while no transfer is offered.
Cycles are counted from the first clock edge that samples rst_n low at the level's
port, so cycle 1 follows that edge. The slice is two cycles later because its
gated flops see the reset only once its root clock gate has opened.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - known from cycle
   * - sce_top
     - ingest_tready, egress_tvalid, egress_tuser, egress_tlast, sb_done, sb_irq
     - 1
   * - sce_merge
     - pass_done, mask_credit, selw_valid, sN_pass_valid, sN_idx_valid, pout_valid
     - 1
   * - sce_slice
     - res_valid
     - 3

The data outputs (egress_tdata, res_row, res_data, res_bit, selw_index,
selw_data, the sN_pass fields other than sN_pass_valid, sN_idx_row, sN_idx_pred
and pout_data) can stay unknown after a reset until a transfer writes them. So
can scan_out, which shows the last flop of each chain.

Timing of the figures
~~~~~~~~~~~~~~~~~~~~~

A pass starts when the sequencer sends its descriptor to the merge unit. With no
drain pending, the first pass starts ``START_DELAY`` cycles after the last load
beat is taken, and after the last pass of a batch the first egress beat is valid
``DRAIN_DELAY`` cycles after its last write. START_DELAY is 2 cycles and
DRAIN_DELAY 9 (``sce_pkg``). The bench takes
a pass's cycles, from its start to its last write, as the time from the last load
beat to the first egress beat less these two constants, for a one-entry program.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - partial-output bank write port (A0)
     - rows of several slices and lanes for one bank in one cycle
     - fixed priority: slice 0, then 1, 2 and 3; within a slice the lane holding
       the oldest row (lowest row number) wins. The losers issue in a later cycle.
   * - partial-output bank write port (B0)
     - the same
     - rotating priority from a two-bit pointer shared by the eight banks: the
       pointer's slice first, then the following ones in order; within a slice the
       oldest row. The pointer advances by one after every cycle in which any bank
       had more than one requesting slice.
   * - column bank read queue
     - reads of several lanes of one slice for one bank in one cycle
     - the oldest rows enter first, up to a queue of two reads; the rest wait in
       their lanes
   * - selection macros
     - reads of a pass, writes of a pass, reads of the drain
     - a pass reads one macro and writes the other (config check 6). The drain's
       reads and the next batch's passes never overlap: the first pass waits for
       the drain's last read.
   * - column banks
     - load beats and pass reads
     - never together: the next batch's config is accepted only after the
       previous batch's passes are over, so its load cannot meet them
   * - partial-output banks
     - the drain's reads and the next batch's projection writes
     - never together, as for the selection macros
   * - program table and batch header
     - the next batch's config and the current drain
     - the drain copies the final slot, its tag and its value into drain
       registers when it starts; the next config is accepted only after that copy
   * - egress
     - backpressure (tready low) while the next batch loads
     - the drain waits; the next batch's load goes on; its first pass waits for the
       drain's last read, so no row is overwritten before it is sent
   * - reset
     - any transfer in flight
     - see `Reset`_
   * - a row's two operands
     - the crossbar writes them in one cycle or two
     - each register file has two write ports, so both land in the row's slot

Partition ports
---------------

Every partition port is driven by a register and captured by a register. A
cycle count below is from a signal on a port to a signal on a port.

sce_slice
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n
     - in
     - 1
     - ungated clock; reset from the top's reset pipeline
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - slice_clk_en
     - in
     - 1
     - enable of the slice's root clock gate
   * - load_valid, load_addr, load_data
     - in
     - 1, 8, 256
     - one word a bank: word k (bits 32k+31 to 32k) into bank k at load_addr
   * - pass_valid
     - in
     - 1
     - one-cycle pulse: the pass fields are new
   * - pass_proj, pass_op, pass_nreads, pass_col_a, pass_col_b, pass_imm
     - in
     - 1, 4, 2, 2, 2, 32
     - the pass descriptor; nreads is 0, 1 or 2 reads a row
   * - idx_valid, idx_row, idx_pred
     - in
     - LANES, 9 x LANES, LANES
     - one row a lane: row number within the slice, and its predicate bit
   * - res_valid, res_row, res_data, res_bit
     - out
     - LANES, 9 x LANES, 32 x LANES, LANES
     - one result a lane: the row, its value (projection) or bit (filter)

The bank address of row r (9 bits) and column c is {c, r[8:3]}, in bank r[2:0].
A row on idx in cycle t comes out on res of the same lane in cycle t +
SLICE_LATENCY, exactly. The merge unit keeps the slice's bank queues full to at
most two reads: in any cycle the reads already queued, less the one the bank
issues, plus the reads of the rows entering, are at most two for each bank. The
first pass_valid of a pass comes at least one cycle before its first row, and the
next one only after the last result of the pass.

The slice's root clock gate takes its enable through two registers, so
slice_clk_en must be high at the port at least two cycles before any
load_valid, pass_valid or idx_valid, and stay high until the last result of the
slice has left res. After rst_n rises at the port, the slice takes inputs from
the second cycle on, and for two cycles after rst_n falls res may still carry
results, which the merge unit ignores because its own reset has cleared the
pass.

sce_merge
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk, rst_n, scan_en, scan_in, scan_out
     - in, in, in, in, out
     - 1, 1, 1, 4, 4
     - clock, reset, four scan chains
   * - pass_valid, pass_proj, pass_op, pass_nreads, pass_col_a, pass_col_b,
       pass_imm, pass_fill
     - in
     - 1, 1, 4, 2, 2, 2, 32, 1
     - a pass starts; fill is the bit of inactive rows in a filter result
   * - pass_done
     - out
     - 1
     - one-cycle pulse after the last result word (filter) or last
       partial-output write (projection) of the pass
   * - mask_valid, mask_slice, mask_active, mask_pred
     - in
     - 1, 2, 64, 64
     - the next active-row word and predicate word of one slice
   * - mask_credit
     - out
     - 4
     - one-cycle pulse: the compactor of that slice has freed a word slot
   * - selw_valid, selw_index, selw_data
     - out
     - 1, 5, 64
     - a finished filter result word, word index 0 to 31
   * - sN_pass_* (N = 0 to 3)
     - out
     - as the slice
     - the pass descriptor to slice N
   * - sN_idx_valid, sN_idx_row, sN_idx_pred
     - out
     - as the slice
     - rows to slice N
   * - sN_res_valid, sN_res_row, sN_res_data, sN_res_bit
     - in
     - as the slice
     - results from slice N
   * - pout_req, pout_addr
     - in
     - 1, 8
     - read of partial-output address a in all eight banks
   * - pout_valid, pout_data
     - out
     - 1, 256
     - POUT_LATENCY cycles after the request; bank k in bits 32k+31 to 32k

Each compactor's FIFO holds MASK_DEPTH words, and a credit pulse means a word
has left it. The top starts a pass with MASK_DEPTH credits for each slice and sends slice s its eight words in order (word 8s to
8s+7), each only against a credit. A pass has exactly eight words for each slice.

Partial outputs of row r (11 bits) stand in bank r[2:0] at address r[10:3].

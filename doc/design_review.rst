Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later by the same rule. Each row
below is a fault that was shown with a concrete case, the fix that is now in the
plan or the interface note, and the test or run that covers it. No requirement
was eased. Runs named in the last column are listed in runs/; bench runs are the
``+test=`` names of the top testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A fully active filter col0 < col1 at eight lanes needs 1,024 reads from
       eight single-port banks a slice, about 128 + 16 cycles, against the
       64 + 24 first claimed.
     - Pass times are stated by port: one column against an immediate
       512/LANES, any two-column pass 128, a projection 256. filter_cycles is
       measured on a one-column filter.
     - bench ``workload`` (FIGURE filter_cycles), bench ``twocol`` (FIGURE
       twocol_cycles), cycle model
   * - R2
     - high
     - Fixed A0 priority with issue groups cut at the first lost write slot, at
       six lanes: slices 1 to 3 lose bank 0, banks 6 and 7 idle, a projection
       takes 290 to 315 cycles against 280.
     - Each lane issues its own rows in order and lanes issue independently, so
       a lost slot holds only its lane.
     - cycle model at LANES 6 to 8, bench ``workload`` (FIGURE project_cycles)
   * - R3
     - medium
     - CASE WHEN p THEN a ELSE b: the predicate word reaches the compactor, but
       no slice port carries a row's predicate bit to its lane.
     - idx_pred from the merge unit to each slice, kept with the row in its slot.
     - bench ``case``
   * - R4
     - high
     - A projection and a CASE in one batch both write bank r[2:0] at address
       r[10:3], and the first result is lost without an error.
     - One output expression a batch; the decoder rejects a second one and
       raises sb_irq.
     - bench ``reject``
   * - R5
     - medium
     - With egress_tready low for about 740 cycles, the next batch's load ends
       and its first projection overwrites rows not yet sent.
     - The next batch's first pass waits for the drain's last read. Load may
       still overlap the drain.
     - bench ``backpressure``
   * - R6
     - high
     - An AND chain whose first result is empty is skipped, and its output slot
       keeps an old vector (SRAM survives reset), which the drain sends.
     - A skipped chain tags its output slot constant, and reads of a tagged
       slot return the constant.
     - bench ``skip`` (gate simulation starts from random SRAM contents)
   * - R7
     - high
     - A slice clock gate enabled by a register behind the gate swallows the
       reset, or never opens from a random start, and the merge unit's queue
       copy then disagrees with the slice.
     - The enable register is on the ungated clock and forced on during the
       slice's reset stage.
     - bench ``reset_pass``, ``reset_load``, ``reset_egress``; four-state reset
       simulation
   * - R8
     - medium
     - Rows 1 to 7 and 11 inactive: row 8 waits behind row 0 in bank 0 while
       row 17 of the same lane reads bank 1, so the lane gets two operands in one
       cycle.
     - Two write ports a register file, 2 x LANES crossbar outputs.
     - bench ``sparse``, register-file port assertion in the slice
   * - R9
     - high
     - A wide merge band with the banks across its east half leaves 291 M4
       tracks for 316 signals, before the results of slices 1 and 3 land.
     - The merge unit is a tall partition east of the spine, banks in two R0
       columns along its east side with pins facing west.
     - merge global route with zero overflow and its congestion map (runs/)
   * - R10
     - medium
     - A 2% top share of the IR limit: SRAM power alone is about 1.7 W/mm2, and
       point feeds on ASAP7 dropped 2.7% at 1.6 W/mm2.
     - 2.5% for the top and 0.5% for each partition, feeds modelled as
       pad-sized patches at a stated bump pitch.
     - IR analysis on the first floorplan of each level (runs/)
   * - R11
     - high
     - (a<1 AND b<2) OR (c<3 AND d<4): two chains leave two stored vectors, but
       every pass combines one vector with one compare, so the final OR cannot
       be formed.
     - Filter operations PRED and NPRED give the row's bit of a stored vector
       (or its inverse). With act 1 or 2 a pass ANDs or ORs two stored vectors,
       and a vector can be copied into the other macro.
     - bench ``nested``
   * - R12
     - high
     - The slice clock was to stop when the merge unit's queue copy showed the
       slice idle, but the copy empties six cycles before a sparse row's lane
       computes, and it says nothing of load beats.
     - The top holds slice_clk_en while a load beat for the slice or a pass is in
       flight, a pass until pass_done (after its last result), and for 16 more
       cycles.
     - bench ``sparse`` and ``workload`` (a lost result shows as a wrong or
       missing output)
   * - R13
     - high
     - The next batch's config arrives during the drain and changes the final
       slot, so the rest of the drain sends the new batch's vector.
     - The drain copies its settings into drain registers when it starts, and
       the next config is accepted only after the copy.
     - bench ``overlap``
   * - R14
     - medium
     - A rejected config packet is followed by its 1,024 load beats; the plan
       did not say whether the block waits (and hangs ingest), runs on an old
       program, or drops them.
     - A rejected batch's load beats are accepted and discarded, no pass or
       drain runs, and sb_irq alone ends the batch.
     - bench ``reject``
   * - R15
     - high
     - Under A0 at six lanes a fully active projection takes about 272 + 16
       cycles against 280, and seven lanes leave no margin, so choosing LANES by
       cell count could pick a failing design.
     - LANES is 8. The cycle model gives the pass time at each lane count.
     - cycle model, bench ``workload`` (FIGURE project_cycles)

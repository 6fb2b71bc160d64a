// Pass sequencer with short-circuit skips, constant tags and the start of the drain.
module sce_top_sequencer
  import sce_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic              checks_on,           // assertions only

  // BATCH
  input  logic               batch_loaded,
  input  logic [4:0]         header_count,
  input  logic [3:0]         header_final,
  output logic               batch_busy,            // from the load's end until the drain starts
  output logic               pass_busy,             // a pass is issued or in flight
  output logic               pass_running,          // from pass_valid to pass_done

  // PROGRAM TABLE
  output logic [3:0]         read_index,
  input  logic [31:0]        read_imm,
  input  logic [3:0]         read_op,
  input  logic               read_proj,
  input  logic [1:0]         read_act,
  input  logic [3:0]         read_sel,
  input  logic [3:0]         read_pred,
  input  logic [3:0]         read_out,
  input  logic               read_chain_end,
  input  logic               read_use_imm,
  input  logic [1:0]         read_col_a,
  input  logic [1:0]         read_col_b,
  output logic [3:0]         next_index,
  input  logic [1:0]         next_act,
  output logic [3:0]         target_index,
  input  logic [3:0]         target_out,
  input  logic               target_filter,
  input  logic [ENTRIES-1:0] chain_ends,

  // PASS TO THE MERGE UNIT
  output logic               pass_valid,
  output logic               pass_proj,
  output logic [3:0]         pass_op,
  output logic [1:0]         pass_nreads,
  output logic [1:0]         pass_col_a,
  output logic [1:0]         pass_col_b,
  output logic [31:0]        pass_imm,
  output logic               pass_fill,
  input  logic               pass_done,

  // MASK READER SETUP
  output logic               mask_start,
  output logic [1:0]         mask_act,
  output logic [3:0]         mask_sel,
  output logic [3:0]         mask_pred,
  output logic               mask_pred_used,
  output logic               mask_sel_tagged,
  output logic               mask_sel_value,
  output logic               mask_pred_tagged,
  output logic               mask_pred_value,

  // SELECTION STORE WRITES
  output logic [3:0]         write_slot,
  input  logic               store_write,
  input  logic               store_word_zero,
  input  logic               store_word_ones,

  // DRAIN
  input  logic               drain_idle,            // the previous drain has issued its last read
  output logic               drain_start,
  output logic [3:0]         drain_final,
  output logic               drain_tagged,
  output logic               drain_value
);

  // STATE
  logic               pass_done_seen;
  logic [3:0]         entry;
  logic               running;
  logic               launch_wait;           // entry moved on, descriptor loads
  logic               launch;
  logic               waiting;               // loaded, first pass not started
  logic               drain_hold;            // filter case, one cycle before the drain
  logic               issue;

  logic               cur_proj;
  logic               cur_chain_end;

  logic [SLOTS-1:0]   tag_valid;
  logic [SLOTS-1:0]   tag_value;

  logic               result_zero;
  logic               result_ones;
  logic [5:0]         result_words;

  // PASS DONE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done_seen <= 1'b0;
    end else begin
      pass_done_seen <= pass_done;
    end
  end

  // DESCRIPTOR STAGE
  // Loaded every cycle from the current entry, so that a pass issues from
  // registers. The entry changes at least one cycle before the issue that
  // uses it.
  logic [31:0] desc_imm;
  logic [3:0]  desc_op;
  logic        desc_proj;
  logic [1:0]  desc_act;
  logic [3:0]  desc_sel;
  logic [3:0]  desc_pred;
  logic [3:0]  desc_out;
  logic        desc_chain_end;
  logic [1:0]  desc_col_a;
  logic [1:0]  desc_col_b;
  logic [1:0]  desc_nreads;
  logic        desc_reads_pred;

  assign read_index = entry;

  always_ff @(posedge clk) begin
    desc_imm <= read_imm;
    desc_op <= read_op;
    desc_proj <= read_proj;
    desc_act <= read_act;
    desc_sel <= read_sel;
    desc_pred <= read_pred;
    desc_out <= read_out;
    desc_chain_end <= read_chain_end && !read_proj;
    desc_col_a <= read_col_a;
    desc_col_b <= read_col_b;
    if (!read_proj && (read_op == OP_PRED || read_op == OP_NPRED)) begin
      desc_nreads <= 2'd0;
    end else if (read_use_imm) begin
      desc_nreads <= 2'd1;
    end else begin
      desc_nreads <= 2'd2;
    end
    desc_reads_pred <= read_proj ? read_op == OP_SEL : (read_op == OP_PRED || read_op == OP_NPRED);
  end

  // PASS ISSUE
  // The first pass of a batch goes out in the cycle after the last load beat
  // leaves the ingest register, which gives START_DELAY from the port.
  assign issue = launch || ((batch_loaded || waiting) && drain_idle && !running);
  assign pass_busy = running || issue;
  assign pass_running = running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else begin
      pass_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pass_proj <= desc_proj;
      pass_op <= desc_op;
      pass_nreads <= desc_nreads;
      pass_col_a <= desc_col_a;
      pass_col_b <= desc_col_b;
      pass_imm <= desc_imm;
      pass_fill <= !desc_proj && desc_act == ACT_CLEAR;
      cur_proj <= desc_proj;
      cur_chain_end <= desc_chain_end;
      write_slot <= desc_out;
    end
  end

  assign mask_start = issue;
  assign mask_act = desc_act;
  assign mask_sel = desc_sel;
  assign mask_pred = desc_pred;
  assign mask_pred_used = desc_reads_pred;
  assign mask_sel_tagged = tag_valid[desc_sel];
  assign mask_sel_value = tag_value[desc_sel];
  assign mask_pred_tagged = tag_valid[desc_pred];
  assign mask_pred_value = tag_value[desc_pred];

  // RESULT FLAGS
  always_ff @(posedge clk) begin
    if (issue) begin
      result_zero <= 1'b1;
      result_ones <= 1'b1;
      result_words <= '0;
    end else if (store_write) begin
      result_zero <= result_zero && store_word_zero;
      result_ones <= result_ones && store_word_ones;
      result_words <= result_words + 6'd1;
    end
  end

  // NEXT ENTRY LOOKAHEAD
  // Three register stages, loaded every cycle from the current entry. They
  // settle two cycles after a pass issues, long before its pass_done.
  logic               end_plain;
  logic               end_skip;
  logic [1:0]         ahead_act;
  logic [ENTRIES-1:0] chain_candidates;
  logic [ENTRIES-1:0] first_candidate;
  logic [3:0]         first_index;
  logic [3:0]         skip_to;
  logic [3:0]         skip_out;
  logic               skip_filter;

  assign next_index = entry + 4'd1;
  assign target_index = skip_to;

  // filter entries with chain_end after the current one, within the program
  always_ff @(posedge clk) begin
    end_plain <= 5'(entry) + 5'd1 == header_count;
    ahead_act <= next_act;
    for (int k = 0; k < ENTRIES; k++) begin
      chain_candidates[k] <= chain_ends[k] && 4'(k) > entry && 5'(k) < header_count;
    end
  end

  assign first_candidate = chain_candidates & (~chain_candidates + ENTRIES'(1));

  always_comb begin
    first_index = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      if (first_candidate[k]) begin
        first_index = first_index | 4'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chain_candidates == '0) begin
      skip_to <= 4'(header_count - 5'd1);
    end else begin
      skip_to <= first_index;
    end
    end_skip <= 5'(skip_to) + 5'd1 == header_count;
    skip_out <= target_out;
    skip_filter <= target_filter;
  end

  // PASS END
  logic finish;
  logic skip;
  logic batch_over;

  assign finish = pass_done_seen && running;
  assign skip = !cur_proj && !cur_chain_end && !end_plain
             && ((ahead_act == ACT_SET && result_zero) || (ahead_act == ACT_CLEAR && result_ones));
  assign batch_over = skip ? end_skip : end_plain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      running <= 1'b0;
      launch_wait <= 1'b0;
      launch <= 1'b0;
      waiting <= 1'b0;
      batch_busy <= 1'b0;
      drain_hold <= 1'b0;
    end else begin
      launch_wait <= 1'b0;
      launch <= launch_wait;
      drain_hold <= 1'b0;
      if (batch_loaded) begin
        batch_busy <= 1'b1;
      end
      if (issue) begin
        running <= 1'b1;
        waiting <= 1'b0;
      end else if (batch_loaded) begin
        waiting <= 1'b1;
      end
      if (finish) begin
        running <= 1'b0;
        if (batch_over) begin
          entry <= '0;
          drain_hold <= !cur_proj;
        end else begin
          entry <= skip ? skip_to + 4'd1 : entry + 4'd1;
          launch_wait <= 1'b1;
        end
      end
      if (drain_start) begin
        batch_busy <= 1'b0;
      end
    end
  end

  // CONSTANT TAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_value <= '0;
    end else begin
      if (issue && !desc_proj) begin
        tag_valid[desc_out] <= 1'b0;
      end
      if (finish && skip && skip_filter) begin
        tag_valid[skip_out] <= 1'b1;
        tag_value[skip_out] <= ahead_act == ACT_CLEAR;
      end
    end
  end

  // DRAIN START
  // The drain starts two cycles after the last write of the last pass. For a
  // projection that write is in the merge unit, in the cycle before pass_done
  // on its port, which is two cycles before finish here. For a filter it is
  // the last selection-store write here, which lands in the cycle that the
  // merge unit raises pass_done, so the drain waits one more cycle
  // (drain_hold). The skip's tag update is then also in place.
  assign drain_start = (finish && batch_over && cur_proj) || drain_hold;
  assign drain_final = header_final;
  assign drain_tagged = tag_valid[header_final];
  assign drain_value = tag_value[header_final];

  // ASSERTIONS
  a_done_in_pass: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !pass_done_seen || running)
    else $error("pass_done without a pass in flight");
  a_lookahead_ready: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !finish || !($past(issue) || $past(issue, 2) || $past(issue, 3) || $past(issue, 4)))
    else $error("pass_done before the lookahead registers were loaded");
  a_filter_words: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(finish && !cur_proj) || (result_words == 6'(WORDS)))
    else $error("filter pass ended with %0d result words", result_words);
  a_filter_last_write: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(finish && !cur_proj) || $past(store_write))
    else $error("pass_done not in the cycle after the last result word, so DRAIN_DELAY does not hold");
  a_no_write_after_pass: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !store_write || running)
    else $error("selection-store write outside a filter pass");

endmodule

// Ecossaise-SCE top level with four evaluation slices, the merge unit and the selection store.
module sce_top
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // INGEST
  input  logic [255:0] ingest_tdata,
  input  logic         ingest_tuser,
  input  logic         ingest_tlast,
  input  logic         ingest_tvalid,
  output logic         ingest_tready,

  // EGRESS
  output logic [255:0] egress_tdata,
  output logic         egress_tuser,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,

  // SIDEBAND
  output logic         sb_done,
  output logic         sb_irq,

  // SCAN
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // RESET
  logic core_rst_n;
  logic ports_ready;

  sce_top_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .ports_ready(ports_ready)
  );

  // INGEST
  logic [4:0]               header_count;
  logic [3:0]               header_final;
  logic                     entries_write;
  logic [1:0]               entries_beat;
  logic [255:0]             entries_data;
  logic [SLICES-1:0]        load_valid;
  logic [7:0]               load_addr;
  logic [255:0]             load_data;
  logic [SLICES-1:0]        slice_wake;
  logic                     batch_loaded;
  logic                     batch_busy;

  // Assertions start once rst_n has reached the core: from a random start the
  // core reset register can read high for the first two edges.
  logic checks_on;
  assign checks_on = rst_n && core_rst_n;

  sce_top_ingest u_ingest (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .checks_on    (checks_on),
    .port_rst_n   (rst_n),
    .ports_ready  (ports_ready),
    .batch_busy   (batch_busy),
    .ingest_tdata (ingest_tdata),
    .ingest_tuser (ingest_tuser),
    .ingest_tlast (ingest_tlast),
    .ingest_tvalid(ingest_tvalid),
    .ingest_tready(ingest_tready),
    .header_count (header_count),
    .header_final (header_final),
    .entries_write(entries_write),
    .entries_beat (entries_beat),
    .entries_data (entries_data),
    .load_valid   (load_valid),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .slice_wake   (slice_wake),
    .batch_loaded (batch_loaded),
    .sb_irq       (sb_irq)
  );

  // PROGRAM TABLE
  logic [3:0]         read_index;
  logic [31:0]        read_imm;
  logic [3:0]         read_op;
  logic               read_proj;
  logic [1:0]         read_act;
  logic [3:0]         read_sel;
  logic [3:0]         read_pred;
  logic [3:0]         read_out;
  logic               read_chain_end;
  logic               read_use_imm;
  logic [1:0]         read_col_a;
  logic [1:0]         read_col_b;
  logic [3:0]         next_index;
  logic [1:0]         next_act;
  logic [3:0]         target_index;
  logic [3:0]         target_out;
  logic               target_filter;
  logic [ENTRIES-1:0] chain_ends;

  sce_top_program u_program (
    .clk           (clk),
    .entries_write (entries_write),
    .entries_beat  (entries_beat),
    .entries_data  (entries_data),
    .read_index    (read_index),
    .read_imm      (read_imm),
    .read_op       (read_op),
    .read_proj     (read_proj),
    .read_act      (read_act),
    .read_sel      (read_sel),
    .read_pred     (read_pred),
    .read_out      (read_out),
    .read_chain_end(read_chain_end),
    .read_use_imm  (read_use_imm),
    .read_col_a    (read_col_a),
    .read_col_b    (read_col_b),
    .next_index    (next_index),
    .next_act      (next_act),
    .target_index  (target_index),
    .target_out    (target_out),
    .target_filter (target_filter),
    .chain_ends    (chain_ends)
  );

  // SEQUENCER
  logic        pass_busy;
  logic        pass_running;
  logic        pass_valid;
  logic        pass_proj;
  logic [3:0]  pass_op;
  logic [1:0]  pass_nreads;
  logic [1:0]  pass_col_a;
  logic [1:0]  pass_col_b;
  logic [31:0] pass_imm;
  logic        pass_fill;
  logic        pass_done;
  logic        mask_start;
  logic [1:0]  mask_act;
  logic [3:0]  mask_sel;
  logic [3:0]  mask_pred_slot;
  logic        mask_pred_used;
  logic        mask_sel_tagged;
  logic        mask_sel_value;
  logic        mask_pred_tagged;
  logic        mask_pred_value;
  logic [3:0]  write_slot;
  logic        store_write;
  logic        store_word_zero;
  logic        store_word_ones;
  logic        drain_idle;
  logic        drain_start;
  logic [3:0]  drain_final;
  logic        drain_tagged;
  logic        drain_value;

  sce_top_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .checks_on    (checks_on),
    .batch_loaded    (batch_loaded),
    .header_count    (header_count),
    .header_final    (header_final),
    .batch_busy      (batch_busy),
    .pass_busy       (pass_busy),
    .pass_running    (pass_running),
    .read_index      (read_index),
    .read_imm        (read_imm),
    .read_op         (read_op),
    .read_proj       (read_proj),
    .read_act        (read_act),
    .read_sel        (read_sel),
    .read_pred       (read_pred),
    .read_out        (read_out),
    .read_chain_end  (read_chain_end),
    .read_use_imm    (read_use_imm),
    .read_col_a      (read_col_a),
    .read_col_b      (read_col_b),
    .next_index      (next_index),
    .next_act        (next_act),
    .target_index    (target_index),
    .target_out      (target_out),
    .target_filter   (target_filter),
    .chain_ends      (chain_ends),
    .pass_valid      (pass_valid),
    .pass_proj       (pass_proj),
    .pass_op         (pass_op),
    .pass_nreads     (pass_nreads),
    .pass_col_a      (pass_col_a),
    .pass_col_b      (pass_col_b),
    .pass_imm        (pass_imm),
    .pass_fill       (pass_fill),
    .pass_done       (pass_done),
    .mask_start      (mask_start),
    .mask_act        (mask_act),
    .mask_sel        (mask_sel),
    .mask_pred       (mask_pred_slot),
    .mask_pred_used  (mask_pred_used),
    .mask_sel_tagged (mask_sel_tagged),
    .mask_sel_value  (mask_sel_value),
    .mask_pred_tagged(mask_pred_tagged),
    .mask_pred_value (mask_pred_value),
    .write_slot      (write_slot),
    .store_write     (store_write),
    .store_word_zero (store_word_zero),
    .store_word_ones (store_word_ones),
    .drain_idle      (drain_idle),
    .drain_start     (drain_start),
    .drain_final     (drain_final),
    .drain_tagged    (drain_tagged),
    .drain_value     (drain_value)
  );

  // MASK READER
  logic              mask_read;
  logic              mask_read_macro;
  logic [7:0]        mask_read_addr;
  logic [1:0][63:0]  sel_rdata;
  logic              mask_valid;
  logic [1:0]        mask_slice;
  logic [63:0]       mask_active;
  logic [63:0]       mask_pred;
  logic [SLICES-1:0] mask_credit;

  sce_top_mask u_mask (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .checks_on    (checks_on),
    .start      (mask_start),
    .act        (mask_act),
    .sel_slot   (mask_sel),
    .pred_slot  (mask_pred_slot),
    .pred_used  (mask_pred_used),
    .sel_tagged (mask_sel_tagged),
    .sel_value  (mask_sel_value),
    .pred_tagged(mask_pred_tagged),
    .pred_value (mask_pred_value),
    .read       (mask_read),
    .read_macro (mask_read_macro),
    .read_addr  (mask_read_addr),
    .read_data0 (sel_rdata[0]),
    .read_data1 (sel_rdata[1]),
    .mask_valid (mask_valid),
    .mask_slice (mask_slice),
    .mask_active(mask_active),
    .mask_pred  (mask_pred),
    .mask_credit(mask_credit)
  );

  // SELECTION STORE
  logic            selw_valid;
  logic [4:0]      selw_index;
  logic [63:0]     selw_data;
  logic            drain_read;
  logic            drain_read_macro;
  logic [7:0]      drain_read_addr;
  logic [1:0]      sel_ce;
  logic [1:0]      sel_we;
  logic [1:0][7:0] sel_addr;
  logic [63:0]     sel_wdata;

  sce_top_store u_store (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .checks_on    (checks_on),
    .selw_valid      (selw_valid),
    .selw_index      (selw_index),
    .selw_data       (selw_data),
    .write_slot      (write_slot),
    .store_write     (store_write),
    .store_word_zero (store_word_zero),
    .store_word_ones (store_word_ones),
    .mask_read       (mask_read),
    .mask_read_macro (mask_read_macro),
    .mask_read_addr  (mask_read_addr),
    .drain_read      (drain_read),
    .drain_read_macro(drain_read_macro),
    .drain_read_addr (drain_read_addr),
    .sel_ce          (sel_ce),
    .sel_we          (sel_we),
    .sel_addr        (sel_addr),
    .sel_wdata       (sel_wdata)
  );

  sce_sram_256x64 u_sel0 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sel_ce[0]),
    .we     (sel_we[0]),
    .addr   (sel_addr[0]),
    .wdata  (sel_wdata),
    .rdata  (sel_rdata[0])
  );

  sce_sram_256x64 u_sel1 (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sel_ce[1]),
    .we     (sel_we[1]),
    .addr   (sel_addr[1]),
    .wdata  (sel_wdata),
    .rdata  (sel_rdata[1])
  );

  // DRAIN AND EGRESS
  logic         egress_quiet;
  logic         pout_req;
  logic [7:0]   pout_addr;
  logic         pout_valid;
  logic [255:0] pout_data;

  sce_top_drain u_drain (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .checks_on    (checks_on),
    .port_rst_n   (rst_n),
    .start        (drain_start),
    .final_slot   (drain_final),
    .final_tagged (drain_tagged),
    .final_value  (drain_value),
    .idle         (drain_idle),
    .quiet        (egress_quiet),
    .read         (drain_read),
    .read_macro   (drain_read_macro),
    .read_addr    (drain_read_addr),
    .read_data0   (sel_rdata[0]),
    .read_data1   (sel_rdata[1]),
    .pout_req     (pout_req),
    .pout_addr    (pout_addr),
    .pout_valid   (pout_valid),
    .pout_data    (pout_data),
    .egress_tdata (egress_tdata),
    .egress_tuser (egress_tuser),
    .egress_tlast (egress_tlast),
    .egress_tvalid(egress_tvalid),
    .egress_tready(egress_tready),
    .sb_done      (sb_done)
  );

  // SLICE CLOCK ENABLES
  logic [SLICES-1:0] slice_clk_en;

  sce_top_clock_enable u_clock_enable (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .slice_wake  (slice_wake),
    .pass_busy   (pass_busy),
    .slice_clk_en(slice_clk_en)
  );

  // SLICES
  logic [SLICES-1:0]               slice_pass_valid;
  logic [SLICES-1:0]               slice_pass_proj;
  logic [SLICES-1:0][3:0]          slice_pass_op;
  logic [SLICES-1:0][1:0]          slice_pass_nreads;
  logic [SLICES-1:0][1:0]          slice_pass_col_a;
  logic [SLICES-1:0][1:0]          slice_pass_col_b;
  logic [SLICES-1:0][31:0]         slice_pass_imm;
  logic [SLICES-1:0][LANES-1:0]    slice_idx_valid;
  logic [SLICES-1:0][9*LANES-1:0]  slice_idx_row;
  logic [SLICES-1:0][LANES-1:0]    slice_idx_pred;
  logic [SLICES-1:0][LANES-1:0]    slice_res_valid;
  logic [SLICES-1:0][9*LANES-1:0]  slice_res_row;
  logic [SLICES-1:0][32*LANES-1:0] slice_res_data;
  logic [SLICES-1:0][LANES-1:0]    slice_res_bit;

  sce_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .slice_clk_en(slice_clk_en[0]),
    .load_valid  (load_valid[0]),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .pass_valid  (slice_pass_valid[0]),
    .pass_proj   (slice_pass_proj[0]),
    .pass_op     (slice_pass_op[0]),
    .pass_nreads (slice_pass_nreads[0]),
    .pass_col_a  (slice_pass_col_a[0]),
    .pass_col_b  (slice_pass_col_b[0]),
    .pass_imm    (slice_pass_imm[0]),
    .idx_valid   (slice_idx_valid[0]),
    .idx_row     (slice_idx_row[0]),
    .idx_pred    (slice_idx_pred[0]),
    .res_valid   (slice_res_valid[0]),
    .res_row     (slice_res_row[0]),
    .res_data    (slice_res_data[0]),
    .res_bit     (slice_res_bit[0])
  );

  sce_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .slice_clk_en(slice_clk_en[1]),
    .load_valid  (load_valid[1]),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .pass_valid  (slice_pass_valid[1]),
    .pass_proj   (slice_pass_proj[1]),
    .pass_op     (slice_pass_op[1]),
    .pass_nreads (slice_pass_nreads[1]),
    .pass_col_a  (slice_pass_col_a[1]),
    .pass_col_b  (slice_pass_col_b[1]),
    .pass_imm    (slice_pass_imm[1]),
    .idx_valid   (slice_idx_valid[1]),
    .idx_row     (slice_idx_row[1]),
    .idx_pred    (slice_idx_pred[1]),
    .res_valid   (slice_res_valid[1]),
    .res_row     (slice_res_row[1]),
    .res_data    (slice_res_data[1]),
    .res_bit     (slice_res_bit[1])
  );

  sce_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .slice_clk_en(slice_clk_en[2]),
    .load_valid  (load_valid[2]),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .pass_valid  (slice_pass_valid[2]),
    .pass_proj   (slice_pass_proj[2]),
    .pass_op     (slice_pass_op[2]),
    .pass_nreads (slice_pass_nreads[2]),
    .pass_col_a  (slice_pass_col_a[2]),
    .pass_col_b  (slice_pass_col_b[2]),
    .pass_imm    (slice_pass_imm[2]),
    .idx_valid   (slice_idx_valid[2]),
    .idx_row     (slice_idx_row[2]),
    .idx_pred    (slice_idx_pred[2]),
    .res_valid   (slice_res_valid[2]),
    .res_row     (slice_res_row[2]),
    .res_data    (slice_res_data[2]),
    .res_bit     (slice_res_bit[2])
  );

  sce_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .slice_clk_en(slice_clk_en[3]),
    .load_valid  (load_valid[3]),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .pass_valid  (slice_pass_valid[3]),
    .pass_proj   (slice_pass_proj[3]),
    .pass_op     (slice_pass_op[3]),
    .pass_nreads (slice_pass_nreads[3]),
    .pass_col_a  (slice_pass_col_a[3]),
    .pass_col_b  (slice_pass_col_b[3]),
    .pass_imm    (slice_pass_imm[3]),
    .idx_valid   (slice_idx_valid[3]),
    .idx_row     (slice_idx_row[3]),
    .idx_pred    (slice_idx_pred[3]),
    .res_valid   (slice_res_valid[3]),
    .res_row     (slice_res_row[3]),
    .res_data    (slice_res_data[3]),
    .res_bit     (slice_res_bit[3])
  );

  // MERGE UNIT
  sce_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .pass_valid    (pass_valid),
    .pass_proj     (pass_proj),
    .pass_op       (pass_op),
    .pass_nreads   (pass_nreads),
    .pass_col_a    (pass_col_a),
    .pass_col_b    (pass_col_b),
    .pass_imm      (pass_imm),
    .pass_fill     (pass_fill),
    .pass_done     (pass_done),
    .mask_valid    (mask_valid),
    .mask_slice    (mask_slice),
    .mask_active   (mask_active),
    .mask_pred     (mask_pred),
    .mask_credit   (mask_credit),
    .selw_valid    (selw_valid),
    .selw_index    (selw_index),
    .selw_data     (selw_data),
    .s0_pass_valid (slice_pass_valid[0]),
    .s0_pass_proj  (slice_pass_proj[0]),
    .s0_pass_op    (slice_pass_op[0]),
    .s0_pass_nreads(slice_pass_nreads[0]),
    .s0_pass_col_a (slice_pass_col_a[0]),
    .s0_pass_col_b (slice_pass_col_b[0]),
    .s0_pass_imm   (slice_pass_imm[0]),
    .s1_pass_valid (slice_pass_valid[1]),
    .s1_pass_proj  (slice_pass_proj[1]),
    .s1_pass_op    (slice_pass_op[1]),
    .s1_pass_nreads(slice_pass_nreads[1]),
    .s1_pass_col_a (slice_pass_col_a[1]),
    .s1_pass_col_b (slice_pass_col_b[1]),
    .s1_pass_imm   (slice_pass_imm[1]),
    .s2_pass_valid (slice_pass_valid[2]),
    .s2_pass_proj  (slice_pass_proj[2]),
    .s2_pass_op    (slice_pass_op[2]),
    .s2_pass_nreads(slice_pass_nreads[2]),
    .s2_pass_col_a (slice_pass_col_a[2]),
    .s2_pass_col_b (slice_pass_col_b[2]),
    .s2_pass_imm   (slice_pass_imm[2]),
    .s3_pass_valid (slice_pass_valid[3]),
    .s3_pass_proj  (slice_pass_proj[3]),
    .s3_pass_op    (slice_pass_op[3]),
    .s3_pass_nreads(slice_pass_nreads[3]),
    .s3_pass_col_a (slice_pass_col_a[3]),
    .s3_pass_col_b (slice_pass_col_b[3]),
    .s3_pass_imm   (slice_pass_imm[3]),
    .s0_idx_valid  (slice_idx_valid[0]),
    .s0_idx_row    (slice_idx_row[0]),
    .s0_idx_pred   (slice_idx_pred[0]),
    .s1_idx_valid  (slice_idx_valid[1]),
    .s1_idx_row    (slice_idx_row[1]),
    .s1_idx_pred   (slice_idx_pred[1]),
    .s2_idx_valid  (slice_idx_valid[2]),
    .s2_idx_row    (slice_idx_row[2]),
    .s2_idx_pred   (slice_idx_pred[2]),
    .s3_idx_valid  (slice_idx_valid[3]),
    .s3_idx_row    (slice_idx_row[3]),
    .s3_idx_pred   (slice_idx_pred[3]),
    .s0_res_valid  (slice_res_valid[0]),
    .s0_res_row    (slice_res_row[0]),
    .s0_res_data   (slice_res_data[0]),
    .s0_res_bit    (slice_res_bit[0]),
    .s1_res_valid  (slice_res_valid[1]),
    .s1_res_row    (slice_res_row[1]),
    .s1_res_data   (slice_res_data[1]),
    .s1_res_bit    (slice_res_bit[1]),
    .s2_res_valid  (slice_res_valid[2]),
    .s2_res_row    (slice_res_row[2]),
    .s2_res_data   (slice_res_data[2]),
    .s2_res_bit    (slice_res_bit[2]),
    .s3_res_valid  (slice_res_valid[3]),
    .s3_res_row    (slice_res_row[3]),
    .s3_res_data   (slice_res_data[3]),
    .s3_res_bit    (slice_res_bit[3]),
    .pout_req      (pout_req),
    .pout_addr     (pout_addr),
    .pout_valid    (pout_valid),
    .pout_data     (pout_data)
  );

  // SCAN
  // The top's own four chains are stitched after synthesis.
  logic unused_scan_in;

  assign scan_out[23:20] = '0;
  assign unused_scan_in = ^scan_in[23:20];

  // ASSERTIONS
  // The fixed delays are checked only over windows without a reset.
  logic [DRAIN_DELAY-1:0] reset_seen;

  always_ff @(posedge clk) begin
    reset_seen <= {reset_seen[DRAIN_DELAY-2:0], !(rst_n && core_rst_n)};
  end

  a_no_drain_in_pass: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(pass_running && (drain_read || pout_req)))
    else $error("drain read during a pass");
  a_start_delay: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || reset_seen !== '0) !$past(batch_loaded && drain_idle, START_DELAY - 1) || pass_valid)
    else $error("first pass not START_DELAY cycles after the last load beat");
  a_drain_delay: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || core_rst_n !== 1'b1 || reset_seen !== '0) !$past(drain_start && egress_quiet, DRAIN_DELAY - 2) || (egress_tvalid && egress_tuser))
    else $error("first egress beat not DRAIN_DELAY cycles after the last write");
  a_quiet_until_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ports_ready || !(ingest_tready || egress_tvalid || sb_done || sb_irq))
    else $error("port active before every partition left reset");

endmodule

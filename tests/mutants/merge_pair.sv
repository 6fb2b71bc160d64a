// Two merge units on the same inputs, compared at their outputs and at the pins of their partial-output banks.
module sce_merge_pair
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  input  logic                  pass_valid,
  input  logic                  pass_proj,
  input  logic [3:0]            pass_op,
  input  logic [1:0]            pass_nreads,
  input  logic [1:0]            pass_col_a,
  input  logic [1:0]            pass_col_b,
  input  logic [31:0]           pass_imm,
  input  logic                  pass_fill,
  input  logic                  mask_valid,
  input  logic [1:0]            mask_slice,
  input  logic [63:0]           mask_active,
  input  logic [63:0]           mask_pred,
  input  logic [LANES-1:0]      s0_res_valid,
  input  logic [9*LANES-1:0]    s0_res_row,
  input  logic [32*LANES-1:0]   s0_res_data,
  input  logic [LANES-1:0]      s0_res_bit,
  input  logic [LANES-1:0]      s1_res_valid,
  input  logic [9*LANES-1:0]    s1_res_row,
  input  logic [32*LANES-1:0]   s1_res_data,
  input  logic [LANES-1:0]      s1_res_bit,
  input  logic [LANES-1:0]      s2_res_valid,
  input  logic [9*LANES-1:0]    s2_res_row,
  input  logic [32*LANES-1:0]   s2_res_data,
  input  logic [LANES-1:0]      s2_res_bit,
  input  logic [LANES-1:0]      s3_res_valid,
  input  logic [9*LANES-1:0]    s3_res_row,
  input  logic [32*LANES-1:0]   s3_res_data,
  input  logic [LANES-1:0]      s3_res_bit,
  input  logic                  pout_req,
  input  logic [7:0]            pout_addr,
  output logic                  differ
);

  // OUTPUTS
  typedef struct packed {
    logic [3:0]            scan_out;
    logic                  pass_done;
    logic [3:0]            mask_credit;
    logic                  selw_valid;
    logic [4:0]            selw_index;
    logic [63:0]           selw_data;
    logic                  s0_pass_valid;
    logic                  s0_pass_proj;
    logic [3:0]            s0_pass_op;
    logic [1:0]            s0_pass_nreads;
    logic [1:0]            s0_pass_col_a;
    logic [1:0]            s0_pass_col_b;
    logic [31:0]           s0_pass_imm;
    logic [LANES-1:0]      s0_idx_valid;
    logic [9*LANES-1:0]    s0_idx_row;
    logic [LANES-1:0]      s0_idx_pred;
    logic                  s1_pass_valid;
    logic                  s1_pass_proj;
    logic [3:0]            s1_pass_op;
    logic [1:0]            s1_pass_nreads;
    logic [1:0]            s1_pass_col_a;
    logic [1:0]            s1_pass_col_b;
    logic [31:0]           s1_pass_imm;
    logic [LANES-1:0]      s1_idx_valid;
    logic [9*LANES-1:0]    s1_idx_row;
    logic [LANES-1:0]      s1_idx_pred;
    logic                  s2_pass_valid;
    logic                  s2_pass_proj;
    logic [3:0]            s2_pass_op;
    logic [1:0]            s2_pass_nreads;
    logic [1:0]            s2_pass_col_a;
    logic [1:0]            s2_pass_col_b;
    logic [31:0]           s2_pass_imm;
    logic [LANES-1:0]      s2_idx_valid;
    logic [9*LANES-1:0]    s2_idx_row;
    logic [LANES-1:0]      s2_idx_pred;
    logic                  s3_pass_valid;
    logic                  s3_pass_proj;
    logic [3:0]            s3_pass_op;
    logic [1:0]            s3_pass_nreads;
    logic [1:0]            s3_pass_col_a;
    logic [1:0]            s3_pass_col_b;
    logic [31:0]           s3_pass_imm;
    logic [LANES-1:0]      s3_idx_valid;
    logic [9*LANES-1:0]    s3_idx_row;
    logic [LANES-1:0]      s3_idx_pred;
    logic                  pout_valid;
  } outputs_t;

  outputs_t original;
  outputs_t changed;
  logic [255:0] original_pout_data;
  logic [255:0] changed_pout_data;

  sce_merge u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (original.scan_out),
    .pass_valid     (pass_valid),
    .pass_proj      (pass_proj),
    .pass_op        (pass_op),
    .pass_nreads    (pass_nreads),
    .pass_col_a     (pass_col_a),
    .pass_col_b     (pass_col_b),
    .pass_imm       (pass_imm),
    .pass_fill      (pass_fill),
    .pass_done      (original.pass_done),
    .mask_valid     (mask_valid),
    .mask_slice     (mask_slice),
    .mask_active    (mask_active),
    .mask_pred      (mask_pred),
    .mask_credit    (original.mask_credit),
    .selw_valid     (original.selw_valid),
    .selw_index     (original.selw_index),
    .selw_data      (original.selw_data),
    .s0_pass_valid  (original.s0_pass_valid),
    .s0_pass_proj   (original.s0_pass_proj),
    .s0_pass_op     (original.s0_pass_op),
    .s0_pass_nreads (original.s0_pass_nreads),
    .s0_pass_col_a  (original.s0_pass_col_a),
    .s0_pass_col_b  (original.s0_pass_col_b),
    .s0_pass_imm    (original.s0_pass_imm),
    .s0_idx_valid   (original.s0_idx_valid),
    .s0_idx_row     (original.s0_idx_row),
    .s0_idx_pred    (original.s0_idx_pred),
    .s0_res_valid   (s0_res_valid),
    .s0_res_row     (s0_res_row),
    .s0_res_data    (s0_res_data),
    .s0_res_bit     (s0_res_bit),
    .s1_pass_valid  (original.s1_pass_valid),
    .s1_pass_proj   (original.s1_pass_proj),
    .s1_pass_op     (original.s1_pass_op),
    .s1_pass_nreads (original.s1_pass_nreads),
    .s1_pass_col_a  (original.s1_pass_col_a),
    .s1_pass_col_b  (original.s1_pass_col_b),
    .s1_pass_imm    (original.s1_pass_imm),
    .s1_idx_valid   (original.s1_idx_valid),
    .s1_idx_row     (original.s1_idx_row),
    .s1_idx_pred    (original.s1_idx_pred),
    .s1_res_valid   (s1_res_valid),
    .s1_res_row     (s1_res_row),
    .s1_res_data    (s1_res_data),
    .s1_res_bit     (s1_res_bit),
    .s2_pass_valid  (original.s2_pass_valid),
    .s2_pass_proj   (original.s2_pass_proj),
    .s2_pass_op     (original.s2_pass_op),
    .s2_pass_nreads (original.s2_pass_nreads),
    .s2_pass_col_a  (original.s2_pass_col_a),
    .s2_pass_col_b  (original.s2_pass_col_b),
    .s2_pass_imm    (original.s2_pass_imm),
    .s2_idx_valid   (original.s2_idx_valid),
    .s2_idx_row     (original.s2_idx_row),
    .s2_idx_pred    (original.s2_idx_pred),
    .s2_res_valid   (s2_res_valid),
    .s2_res_row     (s2_res_row),
    .s2_res_data    (s2_res_data),
    .s2_res_bit     (s2_res_bit),
    .s3_pass_valid  (original.s3_pass_valid),
    .s3_pass_proj   (original.s3_pass_proj),
    .s3_pass_op     (original.s3_pass_op),
    .s3_pass_nreads (original.s3_pass_nreads),
    .s3_pass_col_a  (original.s3_pass_col_a),
    .s3_pass_col_b  (original.s3_pass_col_b),
    .s3_pass_imm    (original.s3_pass_imm),
    .s3_idx_valid   (original.s3_idx_valid),
    .s3_idx_row     (original.s3_idx_row),
    .s3_idx_pred    (original.s3_idx_pred),
    .s3_res_valid   (s3_res_valid),
    .s3_res_row     (s3_res_row),
    .s3_res_data    (s3_res_data),
    .s3_res_bit     (s3_res_bit),
    .pout_req       (pout_req),
    .pout_addr      (pout_addr),
    .pout_valid     (original.pout_valid),
    .pout_data      (original_pout_data)
  );

  sce_merge_changed u_changed (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (changed.scan_out),
    .pass_valid     (pass_valid),
    .pass_proj      (pass_proj),
    .pass_op        (pass_op),
    .pass_nreads    (pass_nreads),
    .pass_col_a     (pass_col_a),
    .pass_col_b     (pass_col_b),
    .pass_imm       (pass_imm),
    .pass_fill      (pass_fill),
    .pass_done      (changed.pass_done),
    .mask_valid     (mask_valid),
    .mask_slice     (mask_slice),
    .mask_active    (mask_active),
    .mask_pred      (mask_pred),
    .mask_credit    (changed.mask_credit),
    .selw_valid     (changed.selw_valid),
    .selw_index     (changed.selw_index),
    .selw_data      (changed.selw_data),
    .s0_pass_valid  (changed.s0_pass_valid),
    .s0_pass_proj   (changed.s0_pass_proj),
    .s0_pass_op     (changed.s0_pass_op),
    .s0_pass_nreads (changed.s0_pass_nreads),
    .s0_pass_col_a  (changed.s0_pass_col_a),
    .s0_pass_col_b  (changed.s0_pass_col_b),
    .s0_pass_imm    (changed.s0_pass_imm),
    .s0_idx_valid   (changed.s0_idx_valid),
    .s0_idx_row     (changed.s0_idx_row),
    .s0_idx_pred    (changed.s0_idx_pred),
    .s0_res_valid   (s0_res_valid),
    .s0_res_row     (s0_res_row),
    .s0_res_data    (s0_res_data),
    .s0_res_bit     (s0_res_bit),
    .s1_pass_valid  (changed.s1_pass_valid),
    .s1_pass_proj   (changed.s1_pass_proj),
    .s1_pass_op     (changed.s1_pass_op),
    .s1_pass_nreads (changed.s1_pass_nreads),
    .s1_pass_col_a  (changed.s1_pass_col_a),
    .s1_pass_col_b  (changed.s1_pass_col_b),
    .s1_pass_imm    (changed.s1_pass_imm),
    .s1_idx_valid   (changed.s1_idx_valid),
    .s1_idx_row     (changed.s1_idx_row),
    .s1_idx_pred    (changed.s1_idx_pred),
    .s1_res_valid   (s1_res_valid),
    .s1_res_row     (s1_res_row),
    .s1_res_data    (s1_res_data),
    .s1_res_bit     (s1_res_bit),
    .s2_pass_valid  (changed.s2_pass_valid),
    .s2_pass_proj   (changed.s2_pass_proj),
    .s2_pass_op     (changed.s2_pass_op),
    .s2_pass_nreads (changed.s2_pass_nreads),
    .s2_pass_col_a  (changed.s2_pass_col_a),
    .s2_pass_col_b  (changed.s2_pass_col_b),
    .s2_pass_imm    (changed.s2_pass_imm),
    .s2_idx_valid   (changed.s2_idx_valid),
    .s2_idx_row     (changed.s2_idx_row),
    .s2_idx_pred    (changed.s2_idx_pred),
    .s2_res_valid   (s2_res_valid),
    .s2_res_row     (s2_res_row),
    .s2_res_data    (s2_res_data),
    .s2_res_bit     (s2_res_bit),
    .s3_pass_valid  (changed.s3_pass_valid),
    .s3_pass_proj   (changed.s3_pass_proj),
    .s3_pass_op     (changed.s3_pass_op),
    .s3_pass_nreads (changed.s3_pass_nreads),
    .s3_pass_col_a  (changed.s3_pass_col_a),
    .s3_pass_col_b  (changed.s3_pass_col_b),
    .s3_pass_imm    (changed.s3_pass_imm),
    .s3_idx_valid   (changed.s3_idx_valid),
    .s3_idx_row     (changed.s3_idx_row),
    .s3_idx_pred    (changed.s3_idx_pred),
    .s3_res_valid   (s3_res_valid),
    .s3_res_row     (s3_res_row),
    .s3_res_data    (s3_res_data),
    .s3_res_bit     (s3_res_bit),
    .pout_req       (pout_req),
    .pout_addr      (pout_addr),
    .pout_valid     (changed.pout_valid),
    .pout_data      (changed_pout_data)
  );

  // BANK PINS
  // A reset edge may leave a write enable set in the changed copy, so the
  // bank's enable and address may differ in the cycle after such an edge.
  logic reset_last = 1'b0;             // the last edge sampled rst_n low

  always_ff @(posedge clk) begin
    reset_last <= !rst_n;
  end

  logic [BANKS-1:0] pins_differ;
  logic [BANKS-1:0] data_differ;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign pins_differ[b] = (u_original.g_bank[b].u_bank.ce != u_changed.g_bank[b].u_bank.ce)
                         || (u_original.g_bank[b].u_bank.we != u_changed.g_bank[b].u_bank.we)
                         || (u_original.g_bank[b].u_bank.addr != u_changed.g_bank[b].u_bank.addr);
    assign data_differ[b] = u_original.g_bank[b].u_bank.wdata != u_changed.g_bank[b].u_bank.wdata;
  end

  assign differ = (original != changed) || (data_differ != '0) || (!reset_last && (pins_differ != '0));

endmodule

// Bank pins only. The read data is free, and only pout_data, which the pair does not compare, reads it.
module sce_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

endmodule

// Evaluation slice: eight column banks, the bank-to-lane crossbar and the row lanes.
module sce_slice
  import sce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]            scan_in,         // chains are stitched in layout
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out,
  input  logic                  slice_clk_en,
  input  logic                  load_valid,
  input  logic [7:0]            load_addr,
  input  logic [255:0]          load_data,
  input  logic                  pass_valid,
  input  logic                  pass_proj,
  input  logic [3:0]            pass_op,
  input  logic [1:0]            pass_nreads,
  input  logic [1:0]            pass_col_a,
  input  logic [1:0]            pass_col_b,
  input  logic [31:0]           pass_imm,
  input  logic [LANES-1:0]      idx_valid,
  input  logic [9*LANES-1:0]    idx_row,
  input  logic [LANES-1:0]      idx_pred,
  output logic [LANES-1:0]      res_valid,
  output logic [9*LANES-1:0]    res_row,
  output logic [32*LANES-1:0]   res_data,
  output logic [LANES-1:0]      res_bit
);

  // Checks wait for the first reset of the shortest length, because from a
  // random start the state means nothing, and a reset register that powers up
  // low gives a pulse of a cycle or two. Only assertions read these.
  bit reset_seen = 1'b0;
  int unsigned reset_run = 0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 0 : reset_run + 1;
    if (!rst_n && reset_run + 1 >= sce_pkg::RESET_MIN_CYCLES) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int LANE_BITS = $clog2(LANES);

  assign scan_out = '0;

  // ROOT CLOCK GATE
  logic rst_n_q;
  logic clk_en_q;
  logic gate_enable;
  logic gclk;

  // These three run on the ungated clock. The gate is forced open while the reset stage is low,
  // so a reset always reaches the gated flops.
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    clk_en_q <= slice_clk_en;
    gate_enable <= clk_en_q || !rst_n_q;
  end

  sce_clock_gate u_root_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  // LOAD PORT
  logic         load_valid_q;
  logic [7:0]   load_addr_q;
  logic [255:0] load_data_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge gclk) begin
    load_addr_q <= load_addr;
    load_data_q <= load_data;
  end

  // PASS DESCRIPTOR
  logic        pass_proj_q;
  logic [3:0]  pass_op_q;
  logic [1:0]  pass_nreads_q;
  logic [1:0]  pass_col_a_q;
  logic [1:0]  pass_col_b_q;
  logic [31:0] pass_imm_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      pass_proj_q <= 1'b0;
      pass_op_q <= '0;
      pass_nreads_q <= '0;
      pass_col_a_q <= '0;
      pass_col_b_q <= '0;
    end else if (pass_valid) begin
      pass_proj_q <= pass_proj;
      pass_op_q <= pass_op;
      pass_nreads_q <= pass_nreads;
      pass_col_a_q <= pass_col_a;
      pass_col_b_q <= pass_col_b;
    end
  end

  always_ff @(posedge gclk) begin
    if (pass_valid) begin
      pass_imm_q <= pass_imm;
    end
  end

  logic two_reads;

  assign two_reads = pass_nreads_q[1];

  // OPERATION DECODE
  // The decode is registered once more to keep the descriptor off the adder path. Rows reach the
  // ALU no sooner than seven cycles after pass_valid.
  typedef struct packed {
    logic subtract;
    logic keep_sum;
    logic signed_compare;
    logic use_lt;
    logic use_eq;
    logic use_pred;
    logic invert;
  } control_t;

  control_t decode;
  control_t control;

  always_comb begin
    decode = '0;
    decode.subtract = 1'b1;
    if (pass_proj_q) begin
      case (pass_op_q)
        OP_ADD: begin
          decode.subtract = 1'b0;
          decode.keep_sum = 1'b1;
          decode.invert = 1'b1;
        end
        OP_SUB: begin
          decode.keep_sum = 1'b1;
          decode.invert = 1'b1;
        end
        OP_MIN: begin
          decode.signed_compare = 1'b1;
          decode.use_lt = 1'b1;
        end
        OP_MAX: begin
          decode.signed_compare = 1'b1;
          decode.use_lt = 1'b1;
          decode.invert = 1'b1;
        end
        OP_MINU: begin
          decode.use_lt = 1'b1;
        end
        OP_MAXU: begin
          decode.use_lt = 1'b1;
          decode.invert = 1'b1;
        end
        OP_SEL: begin
          decode.use_pred = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      case (pass_op_q)
        OP_EQ: begin
          decode.use_eq = 1'b1;
        end
        OP_NE: begin
          decode.use_eq = 1'b1;
          decode.invert = 1'b1;
        end
        OP_LT: begin
          decode.signed_compare = 1'b1;
          decode.use_lt = 1'b1;
        end
        OP_LE: begin
          decode.signed_compare = 1'b1;
          decode.use_lt = 1'b1;
          decode.use_eq = 1'b1;
        end
        OP_GT: begin
          decode.signed_compare = 1'b1;
          decode.use_lt = 1'b1;
          decode.use_eq = 1'b1;
          decode.invert = 1'b1;
        end
        OP_GE: begin
          decode.signed_compare = 1'b1;
          decode.use_lt = 1'b1;
          decode.invert = 1'b1;
        end
        OP_LTU: begin
          decode.use_lt = 1'b1;
        end
        OP_LEU: begin
          decode.use_lt = 1'b1;
          decode.use_eq = 1'b1;
        end
        OP_GTU: begin
          decode.use_lt = 1'b1;
          decode.use_eq = 1'b1;
          decode.invert = 1'b1;
        end
        OP_GEU: begin
          decode.use_lt = 1'b1;
          decode.invert = 1'b1;
        end
        OP_PRED: begin
          decode.use_pred = 1'b1;
        end
        OP_NPRED: begin
          decode.use_pred = 1'b1;
          decode.invert = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      control <= '0;
    end else begin
      control <= decode;
    end
  end

  // IDX PORT
  logic [LANES-1:0]   idx_valid_q;
  logic [9*LANES-1:0] idx_row_q;
  logic [LANES-1:0]   idx_pred_q;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      idx_valid_q <= '0;
    end else begin
      idx_valid_q <= idx_valid;
    end
  end

  always_ff @(posedge gclk) begin
    idx_row_q <= idx_row;
    idx_pred_q <= idx_pred;
  end

  // ISSUE
  logic [LANES-1:0]   request [BANKS];
  logic [6*LANES-1:0] row_high;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_row_high
    assign row_high[6*lane +: 6] = idx_row_q[9*lane+3 +: 6];
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_request
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign request[bank][lane] = idx_valid_q[lane] && idx_row_q[9*lane +: 3] == 3'(bank);
    end
  end

  // COLUMN BANKS
  logic [BANKS-1:0]     channel_valid;
  logic [LANE_BITS-1:0] channel_lane [BANKS];
  logic [BANKS-1:0]     channel_operand;
  logic [BANKS-1:0]     channel_waited;
  logic [31:0]          channel_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sce_slice_bank u_bank (
      .clk            (gclk),
      .rst_n          (rst_n_q),
      .scan_en        (scan_en),
      .load_valid     (load_valid_q),
      .load_addr      (load_addr_q),
      .load_word      (load_data_q[32*bank +: 32]),
      .nreads         (pass_nreads_q),
      .col_a          (pass_col_a_q),
      .col_b          (pass_col_b_q),
      .request        (request[bank]),
      .row_high       (row_high),
      .channel_valid  (channel_valid[bank]),
      .channel_lane   (channel_lane[bank]),
      .channel_operand(channel_operand[bank]),
      .channel_waited (channel_waited[bank]),
      .channel_data   (channel_data[bank])
    );
  end

  // CROSSBAR
  logic [LANES-1:0] direct_valid;
  logic [31:0]      direct_data [LANES];
  logic [LANES-1:0] waited_valid;
  logic [LANES-1:0] waited_operand;
  logic [31:0]      waited_data [LANES];
  logic [BANKS-1:0] direct_hit [LANES];
  logic [BANKS-1:0] waited_hit [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossbar
    always_comb begin
      direct_data[lane] = '0;
      waited_data[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        direct_hit[lane][bank] = channel_valid[bank] && !channel_waited[bank] && channel_lane[bank] == LANE_BITS'(lane);
        waited_hit[lane][bank] = channel_valid[bank] && channel_waited[bank] && channel_lane[bank] == LANE_BITS'(lane);
        direct_data[lane] = direct_data[lane] | ({32{direct_hit[lane][bank]}} & channel_data[bank]);
        waited_data[lane] = waited_data[lane] | ({32{waited_hit[lane][bank]}} & channel_data[bank]);
      end
    end

    assign direct_valid[lane] = |direct_hit[lane];
    assign waited_valid[lane] = |waited_hit[lane];
    assign waited_operand[lane] = |(waited_hit[lane] & channel_operand);
  end

  // ROW LANES
  logic slot_phase;
  logic [LANES-1:0] lane_busy;

  always_ff @(posedge gclk) begin
    if (!rst_n_q) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sce_slice_lane u_lane (
      .clk           (gclk),
      .rst_n         (rst_n_q),
      .slot_phase    (slot_phase),
      .row_valid     (idx_valid_q[lane]),
      .row           (idx_row_q[9*lane +: 9]),
      .row_pred      (idx_pred_q[lane]),
      .two_reads     (two_reads),
      .imm           (pass_imm_q),
      .subtract      (control.subtract),
      .keep_sum      (control.keep_sum),
      .signed_compare(control.signed_compare),
      .use_lt        (control.use_lt),
      .use_eq        (control.use_eq),
      .use_pred      (control.use_pred),
      .invert        (control.invert),
      .direct_valid  (direct_valid[lane]),
      .direct_data   (direct_data[lane]),
      .waited_valid  (waited_valid[lane]),
      .waited_operand(waited_operand[lane]),
      .waited_data   (waited_data[lane]),
      .busy          (lane_busy[lane]),
      .res_valid     (res_valid[lane]),
      .res_row       (res_row[9*lane +: 9]),
      .res_data      (res_data[32*lane +: 32]),
      .res_bit       (res_bit[lane])
    );
  end

  // CHECKS
  logic rows_in_flight;

  assign rows_in_flight = |idx_valid_q || |lane_busy;

  always_ff @(posedge gclk) begin
    if (reset_seen && rst_n_q && $past(rst_n_q)) begin
      assert (!(load_valid_q && rows_in_flight))
        else $error("load beat during a pass");
      assert (!(pass_valid && (rows_in_flight || |idx_valid)))
        else $error("new pass descriptor while rows are in the slice");
      for (int lane = 0; lane < LANES; lane++) begin
        assert ($countones(direct_hit[lane]) <= 1)
          else $error("two direct writes into lane %0d", lane);
        assert ($countones(waited_hit[lane]) <= 1)
          else $error("two waited writes into lane %0d", lane);
        assert ((direct_hit[lane] & channel_operand) == '0)
          else $error("col_b read without a wait for lane %0d", lane);
      end
    end
  end

  // A row on idx leaves on res of its lane exactly SLICE_LATENCY cycles later. A reset lasts at
  // least RESET_MIN_CYCLES, so reset-stage samples three cycles apart find any reset that could
  // have dropped a row in flight.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n_q && $past(rst_n_q)) begin
      assert ((res_valid & ~$past(idx_valid, SLICE_LATENCY)) == '0)
        else $error("a result for no row");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!res_valid[lane] || 9'((res_row ^ $past(idx_row, SLICE_LATENCY)) >> 9*lane) == '0)
          else $error("lane %0d returned the wrong row", lane);
      end
      if (reset_seen && $past(rst_n_q, 3) && $past(rst_n_q, 6) && $past(rst_n_q, SLICE_LATENCY)) begin
        assert (($past(idx_valid, SLICE_LATENCY) & ~res_valid) == '0)
          else $error("a row did not return after %0d cycles", SLICE_LATENCY);
      end
    end
  end

endmodule

// Four-state reset check of a placed or routed netlist of one level.
module reset_tb;
  import sce_pkg::*;

  localparam int PRE_CYCLES = 3;         // rst_n high before the pulse, state unknown
  localparam int IDLE_CYCLES = 128;      // checked after release
  localparam int LAST_CYCLE = RESET_MIN_CYCLES + IDLE_CYCLES;

  // Copy 0 stays idle. Copy 1 is offered one transfer as soon as its level allows one after release.
  localparam int CASES = 2;
  localparam string CASE_NAME [CASES] = '{"idle", "transfer"};

  // CONTROL OUTPUTS
  // A cycle is counted in clock edges from the first edge that samples rst_n low, so cycle 1 follows
  // that edge. FIRST_KNOWN is the cycle from which the interface note (Reset section) has the level's
  // control outputs at 0 or 1. Data outputs are not checked and may stay unknown.
`ifdef RESET_sce_top
  localparam string LEVEL = "sce_top";
  localparam int CONTROLS = 6;
  localparam int FIRST_KNOWN = 1;
`elsif RESET_sce_slice
  localparam string LEVEL = "sce_slice";
  localparam int CONTROLS = LANES;
  localparam int FIRST_KNOWN = 3;
`elsif RESET_sce_merge
  localparam string LEVEL = "sce_merge";
  localparam int CONTROLS = 3 + 2 * SLICES + SLICES * LANES;
  localparam int FIRST_KNOWN = 1;
`else
  $error("reset: no level given (RESET_sce_top, RESET_sce_slice or RESET_sce_merge)");
`endif

  string               control_name [CONTROLS];
  logic [CONTROLS-1:0] control [CASES];

  initial begin
`ifdef RESET_sce_top
    control_name = '{"ingest_tready", "egress_tvalid", "egress_tuser", "egress_tlast", "sb_done", "sb_irq"};
`elsif RESET_sce_slice
    for (int lane = 0; lane < LANES; lane++) begin
      control_name[lane] = $sformatf("res_valid[%0d]", lane);
    end
`elsif RESET_sce_merge
    control_name[0] = "pass_done";
    control_name[1] = "selw_valid";
    control_name[2] = "pout_valid";
    for (int slice = 0; slice < SLICES; slice++) begin
      control_name[3 + slice] = $sformatf("mask_credit[%0d]", slice);
      control_name[3 + SLICES + slice] = $sformatf("s%0d_pass_valid", slice);
      for (int lane = 0; lane < LANES; lane++) begin
        control_name[3 + 2 * SLICES + LANES * slice + lane] = $sformatf("s%0d_idx_valid[%0d]", slice, lane);
      end
    end
`endif
  end

  // CLOCK AND RESET
  // The netlist runs without delays, so the period is nominal.
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  int   cycle = -PRE_CYCLES;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Set once the level has taken the transfer of its case
  bit [CASES-1:0] taken;

  // LEVELS
`ifdef RESET_sce_top
  for (genvar copy = 0; copy < CASES; copy++) begin : g_case
    logic         ingest_tvalid = 1'b0;
    logic [255:0] ingest_tdata = 'x;
    logic         ingest_tuser = 1'bx;
    logic         ingest_tlast = 1'bx;
    logic         ingest_tready;
    logic [255:0] egress_tdata;
    logic         egress_tuser;
    logic         egress_tlast;
    logic         egress_tvalid;
    logic         sb_done;
    logic         sb_irq;
    logic [23:0]  scan_out;

    sce_top dut (
      .clk          (clk),
      .rst_n        (rst_n),
      .ingest_tdata (ingest_tdata),
      .ingest_tuser (ingest_tuser),
      .ingest_tlast (ingest_tlast),
      .ingest_tvalid(ingest_tvalid),
      .ingest_tready(ingest_tready),
      .egress_tdata (egress_tdata),
      .egress_tuser (egress_tuser),
      .egress_tlast (egress_tlast),
      .egress_tvalid(egress_tvalid),
      .egress_tready(1'b1),
      .sb_done      (sb_done),
      .sb_irq       (sb_irq),
      .scan_en      (1'b0),
      .scan_in      (24'bx),
      .scan_out     (scan_out)
    );

    assign control[copy] = {sb_irq, sb_done, egress_tlast, egress_tuser, egress_tvalid, ingest_tready};

    // One beat in the header position with tuser low, offered with the release and held until it is
    // taken. Its outcome, the start of a rejected batch, does not depend on tdata, whereas an unknown
    // header would make sb_irq unknown by design. The handshake is read between edges.
    if (copy == 1) begin : g_transfer
      bit take = 1'b0;

      always @(negedge clk) begin
        if (take) begin
          taken[copy] = 1'b1;
          ingest_tvalid = 1'b0;
          ingest_tuser = 1'bx;
          ingest_tlast = 1'bx;
        end else if (cycle == RESET_MIN_CYCLES) begin
          ingest_tvalid = 1'b1;
          ingest_tuser = 1'b0;
          ingest_tlast = 1'b0;
        end
        take = ingest_tvalid && ingest_tready === 1'b1;
      end
    end
  end
`elsif RESET_sce_slice
  for (genvar copy = 0; copy < CASES; copy++) begin : g_case
    logic                slice_clk_en = 1'b0;
    logic                load_valid = 1'b0;
    logic [7:0]          load_addr = 'x;
    logic [255:0]        load_data = 'x;
    logic                pass_valid = 1'b0;
    logic                pass_proj = 1'bx;
    logic [3:0]          pass_op = 'x;
    logic [1:0]          pass_nreads = 'x;
    logic [1:0]          pass_col_a = 'x;
    logic [1:0]          pass_col_b = 'x;
    logic [31:0]         pass_imm = 'x;
    logic [LANES-1:0]    idx_valid = '0;
    logic [9*LANES-1:0]  idx_row = 'x;
    logic [LANES-1:0]    idx_pred = 'x;
    logic [LANES-1:0]    res_valid;
    logic [9*LANES-1:0]  res_row;
    logic [32*LANES-1:0] res_data;
    logic [LANES-1:0]    res_bit;
    logic [3:0]          scan_out;

    sce_slice dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .scan_in     (4'bx),
      .scan_out    (scan_out),
      .slice_clk_en(slice_clk_en),
      .load_valid  (load_valid),
      .load_addr   (load_addr),
      .load_data   (load_data),
      .pass_valid  (pass_valid),
      .pass_proj   (pass_proj),
      .pass_op     (pass_op),
      .pass_nreads (pass_nreads),
      .pass_col_a  (pass_col_a),
      .pass_col_b  (pass_col_b),
      .pass_imm    (pass_imm),
      .idx_valid   (idx_valid),
      .idx_row     (idx_row),
      .idx_pred    (idx_pred),
      .res_valid   (res_valid),
      .res_row     (res_row),
      .res_data    (res_data),
      .res_bit     (res_bit)
    );

    assign control[copy] = res_valid;

    // One load beat. The enable goes high with the release and the beat follows two cycles later, which
    // meets both the slice's enable lead and its first cycle for inputs. The enable drops 16 cycles
    // after the beat, as the top's enable would.
    if (copy == 1) begin : g_transfer
      always @(negedge clk) begin
        slice_clk_en = (cycle >= RESET_MIN_CYCLES && cycle <= RESET_MIN_CYCLES + 18);
        load_valid = (cycle == RESET_MIN_CYCLES + 2);
        if (load_valid) begin
          taken[copy] = 1'b1;
        end
      end
    end
  end
`elsif RESET_sce_merge
  for (genvar copy = 0; copy < CASES; copy++) begin : g_case
    logic                pass_valid = 1'b0;
    logic                pass_proj = 1'bx;
    logic [3:0]          pass_op = 'x;
    logic [1:0]          pass_nreads = 'x;
    logic [1:0]          pass_col_a = 'x;
    logic [1:0]          pass_col_b = 'x;
    logic [31:0]         pass_imm = 'x;
    logic                pass_fill = 1'bx;
    logic                pass_done;
    logic [3:0]          mask_credit;
    logic                selw_valid;
    logic [4:0]          selw_index;
    logic [63:0]         selw_data;
    logic [SLICES-1:0]   slice_pass_valid;
    logic [LANES-1:0]    idx_valid [SLICES];
    logic                pout_valid;
    logic [255:0]        pout_data;
    logic [3:0]          scan_out;

    sce_merge dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (1'b0),
      .scan_in       (4'bx),
      .scan_out      (scan_out),
      .pass_valid    (pass_valid),
      .pass_proj     (pass_proj),
      .pass_op       (pass_op),
      .pass_nreads   (pass_nreads),
      .pass_col_a    (pass_col_a),
      .pass_col_b    (pass_col_b),
      .pass_imm      (pass_imm),
      .pass_fill     (pass_fill),
      .pass_done     (pass_done),
      .mask_valid    (1'b0),
      .mask_slice    (2'bx),
      .mask_active   (64'bx),
      .mask_pred     (64'bx),
      .mask_credit   (mask_credit),
      .selw_valid    (selw_valid),
      .selw_index    (selw_index),
      .selw_data     (selw_data),
      .s0_pass_valid (slice_pass_valid[0]),
      .s0_pass_proj  (),
      .s0_pass_op    (),
      .s0_pass_nreads(),
      .s0_pass_col_a (),
      .s0_pass_col_b (),
      .s0_pass_imm   (),
      .s0_idx_valid  (idx_valid[0]),
      .s0_idx_row    (),
      .s0_idx_pred   (),
      .s0_res_valid  ('0),
      .s0_res_row    ('x),
      .s0_res_data   ('x),
      .s0_res_bit    ('x),
      .s1_pass_valid (slice_pass_valid[1]),
      .s1_pass_proj  (),
      .s1_pass_op    (),
      .s1_pass_nreads(),
      .s1_pass_col_a (),
      .s1_pass_col_b (),
      .s1_pass_imm   (),
      .s1_idx_valid  (idx_valid[1]),
      .s1_idx_row    (),
      .s1_idx_pred   (),
      .s1_res_valid  ('0),
      .s1_res_row    ('x),
      .s1_res_data   ('x),
      .s1_res_bit    ('x),
      .s2_pass_valid (slice_pass_valid[2]),
      .s2_pass_proj  (),
      .s2_pass_op    (),
      .s2_pass_nreads(),
      .s2_pass_col_a (),
      .s2_pass_col_b (),
      .s2_pass_imm   (),
      .s2_idx_valid  (idx_valid[2]),
      .s2_idx_row    (),
      .s2_idx_pred   (),
      .s2_res_valid  ('0),
      .s2_res_row    ('x),
      .s2_res_data   ('x),
      .s2_res_bit    ('x),
      .s3_pass_valid (slice_pass_valid[3]),
      .s3_pass_proj  (),
      .s3_pass_op    (),
      .s3_pass_nreads(),
      .s3_pass_col_a (),
      .s3_pass_col_b (),
      .s3_pass_imm   (),
      .s3_idx_valid  (idx_valid[3]),
      .s3_idx_row    (),
      .s3_idx_pred   (),
      .s3_res_valid  ('0),
      .s3_res_row    ('x),
      .s3_res_data   ('x),
      .s3_res_bit    ('x),
      .pout_req      (1'b0),
      .pout_addr     (8'bx),
      .pout_valid    (pout_valid),
      .pout_data     (pout_data)
    );

    assign control[copy] = {idx_valid[3], idx_valid[2], idx_valid[1], idx_valid[0], slice_pass_valid, mask_credit,
                            pout_valid, selw_valid, pass_done};

    // One pass start with the descriptor unknown, in the first cycle after release. No mask word
    // follows, so the pass stays open to the end of the run, as it would while the top waits.
    if (copy == 1) begin : g_transfer
      always @(negedge clk) begin
        pass_valid = (cycle == RESET_MIN_CYCLES);
        if (pass_valid) begin
          taken[copy] = 1'b1;
        end
      end
    end
  end
`endif

  // RESET PULSE
  initial begin
    repeat (PRE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_MIN_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  // CHECK
  // Outputs are read just after each edge, once the netlist has settled and before the inputs move.
  int first_unknown [CASES][CONTROLS];   // 0 while the output has stayed known
  int failures;

  always @(posedge clk) begin
    #1;
    if (cycle >= FIRST_KNOWN) begin
      for (int copy = 0; copy < CASES; copy++) begin
        for (int index = 0; index < CONTROLS; index++) begin
          if ($isunknown(control[copy][index]) && first_unknown[copy][index] == 0) begin
            first_unknown[copy][index] = cycle;
            $display("reset: %s %s unknown in cycle %0d (%s)", LEVEL, control_name[index], cycle,
                     CASE_NAME[copy]);
          end
        end
      end
    end
    if (cycle == LAST_CYCLE) begin
      report();
    end
  end

  // RESULT
  task automatic report();
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      bit unknown = 1'b0;
      for (int copy = 0; copy < CASES; copy++) begin
        unknown = unknown || first_unknown[copy][index] != 0;
      end
      failures += unknown;
    end
    for (int copy = 1; copy < CASES; copy++) begin
      if (!taken[copy]) begin
        $display("reset: %s transfer not taken by cycle %0d (%s)", LEVEL, LAST_CYCLE, CASE_NAME[copy]);
      end
    end
    if (failures != 0) begin
      $error("reset: %s %0d of %0d control outputs unknown after reset", LEVEL, failures, CONTROLS);
    end else if (taken != {{(CASES - 1){1'b1}}, 1'b0}) begin
      $error("reset: %s the transfer case was not run", LEVEL);
    end else begin
      $display("reset: %s all %0d control outputs known after reset, cycles %0d to %0d, cases idle and transfer",
               LEVEL, CONTROLS, FIRST_KNOWN, LAST_CYCLE);
    end
    $finish;
  endtask

endmodule

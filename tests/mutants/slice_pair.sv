// Two copies of the slice, as built and with one survivor applied, under the merge unit's protocol.
module slice_pair
  import sce_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                slice_clk_en,
  input  logic                load_valid,
  input  logic [7:0]          load_addr,
  input  logic [255:0]        load_data,
  input  logic                pass_valid,
  input  logic                pass_proj,
  input  logic [3:0]          pass_op,
  input  logic [1:0]          pass_nreads,
  input  logic [1:0]          pass_col_a,
  input  logic [1:0]          pass_col_b,
  input  logic [31:0]         pass_imm,
  input  logic [LANES-1:0]    idx_valid,
  input  logic [9*LANES-1:0]  idx_row,
  input  logic [LANES-1:0]    idx_pred
);

  // The reset and the root clock gate are modelled only in the gated runs, and a survivor that only
  // stretches the enable after a reset gets its own enable there. Elsewhere both copies start from
  // zeros, which is the state that a reset leaves in every register that has one, and the gate stays
  // open, which holds both copies alike.
  parameter bit GATED = 1'b0;
  parameter bit MUTANT_ENABLE_IN_RESET = 1'b0;
  parameter int DIFFERING_BANK = -1;   // the bank that the survivor changes, if any

  localparam int RESET_CYCLES = GATED ? RESET_MIN_CYCLES : 0;

  // RESET AND ENABLE
  logic [3:0] age = '0;
  logic       core_rst_n;
  logic       mutant_clk_en;
  logic       top_enable_reset = 1'b1;

  always_ff @(posedge clk) begin
    if (age != 4'hF) begin
      age <= age + 4'd1;
    end
    top_enable_reset <= !rst_n;
  end

  assign core_rst_n = rst_n;
  assign mutant_clk_en = (MUTANT_ENABLE_IN_RESET && top_enable_reset) || slice_clk_en;

  // COPIES
  logic [LANES-1:0]      good_res_valid;
  logic [9*LANES-1:0]    good_res_row;
  logic [32*LANES-1:0]   good_res_data;
  logic [LANES-1:0]      good_res_bit;
  logic [3:0]            good_scan_out;
  logic [LANES-1:0]      mutant_res_valid;
  logic [9*LANES-1:0]    mutant_res_row;
  logic [32*LANES-1:0]   mutant_res_data;
  logic [LANES-1:0]      mutant_res_bit;
  logic [3:0]            mutant_scan_out;

  sce_slice u_good (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .scan_in(4'b0), .scan_out(good_scan_out),
    .slice_clk_en(slice_clk_en),
    .load_valid(load_valid), .load_addr(load_addr), .load_data(load_data),
    .pass_valid(pass_valid), .pass_proj(pass_proj), .pass_op(pass_op), .pass_nreads(pass_nreads),
    .pass_col_a(pass_col_a), .pass_col_b(pass_col_b), .pass_imm(pass_imm),
    .idx_valid(idx_valid), .idx_row(idx_row), .idx_pred(idx_pred),
    .res_valid(good_res_valid), .res_row(good_res_row), .res_data(good_res_data), .res_bit(good_res_bit)
  );

  sce_slice_mutant u_mutant (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0), .scan_in(4'b0), .scan_out(mutant_scan_out),
    .slice_clk_en(mutant_clk_en),
    .load_valid(load_valid), .load_addr(load_addr), .load_data(load_data),
    .pass_valid(pass_valid), .pass_proj(pass_proj), .pass_op(pass_op), .pass_nreads(pass_nreads),
    .pass_col_a(pass_col_a), .pass_col_b(pass_col_b), .pass_imm(pass_imm),
    .idx_valid(idx_valid), .idx_row(idx_row), .idx_pred(idx_pred),
    .res_valid(mutant_res_valid), .res_row(mutant_res_row), .res_data(mutant_res_data),
    .res_bit(mutant_res_bit)
  );

  // PROTOCOL STATE
  // What the merge unit knows: the pass descriptor, recent rows, and its copy of the bank queues.
  logic       passed = 1'b0;        // a descriptor since reset
  logic       proj_q = 1'b0;
  logic [1:0] nreads_q = '0;
  logic [9:0] recent_rows = '0;     // rows on idx in each of the last ten cycles
  logic [2:0] recent_loads = '0;
  logic [LANES-1:0] entering = '0;  // rows at the slice's port register
  logic [9*LANES-1:0] entering_row = '0;
  logic [1:0] queued [BANKS];
  logic [4:0] reads [BANKS];
  logic [4:0] queued_next [BANKS];
  logic [3:0] enable_for = '0;      // cycles that slice_clk_en has been high
  logic [1:0] enable_history = '0;  // slice_clk_en of the last two cycles

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      reads[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (entering[lane] && entering_row[9*lane +: 3] == 3'(bank)) begin
          reads[bank] = reads[bank] + 5'(nreads_q);
        end
      end
      queued_next[bank] = 5'(queued[bank]) - 5'(queued[bank] != 2'd0) + reads[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed <= 1'b0;
      proj_q <= 1'b0;
      nreads_q <= '0;
      recent_rows <= '0;
      recent_loads <= '0;
      entering <= '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        queued[bank] <= '0;
      end
    end else begin
      if (pass_valid) begin
        passed <= 1'b1;
        proj_q <= pass_proj;
        nreads_q <= pass_nreads;
      end
      recent_rows <= {recent_rows[8:0], |idx_valid};
      recent_loads <= {recent_loads[1:0], load_valid};
      entering <= idx_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        queued[bank] <= queued_next[bank][1:0];
      end
    end
    entering_row <= idx_row;
    enable_for <= !slice_clk_en ? '0 : (enable_for == 4'hF ? enable_for : enable_for + 4'd1);
    enable_history <= {enable_history[0], slice_clk_en};
  end

  // ENVIRONMENT
  // The reset at the start, then the merge unit's rules at the slice's ports.
  // They bind in the cycle that they name, so they are combinational. The slice's own reset stage
  // lags rst_n by a cycle, and the merge unit sends nothing in that cycle either.
  always_comb begin
    assume (rst_n == (age >= 4'(RESET_CYCLES)));
    assume (!(top_enable_reset && slice_clk_en));
    if (!rst_n || top_enable_reset) begin
      assume (!(pass_valid || load_valid || |idx_valid));
    end else begin
      assume (!(pass_valid && (|idx_valid || |recent_rows[8:0])));
      assume (!(pass_valid && pass_nreads == 2'd3));
      assume (!(pass_valid && (pass_nreads == 2'd0) != (!pass_proj && (pass_op == OP_PRED || pass_op == OP_NPRED))));
      assume (!(load_valid && (|idx_valid || |recent_rows[8:0])));
      assume (!(|idx_valid && !passed));
      if (GATED) begin
        assume (!((|idx_valid || load_valid || pass_valid) && enable_for < 4'd2));
        assume (!(!slice_clk_en && (|idx_valid || |recent_rows[8:0] || |recent_loads)));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        assume (queued_next[bank] <= 5'd2);
      end
    end
  end

  // FACTS FOR THE INDUCTION
  // Every reachable state of the pair meets these, and an induction from an arbitrary state needs
  // them to rule out queues that disagree with the merge unit's copy and registers that are only
  // loaded by a descriptor. In the gated runs they hold from the first cycle after the extra edge of
  // a stretched enable, which comes three cycles after rst_n rises.
  `define GOOD_BANK u_good.g_bank[bank].u_bank
  `define MUTANT_BANK u_mutant.g_bank[bank].u_bank
  `define GOOD_LANE u_good.g_lane[lane].u_lane
  `define MUTANT_LANE u_mutant.g_lane[lane].u_lane

  logic settled;

  assign settled = age >= 4'(GATED ? RESET_CYCLES + 4 : 1);

  // descriptor and ports
  always_comb begin
    if (settled) begin
      assert (u_good.pass_nreads_q == nreads_q && u_mutant.pass_nreads_q == nreads_q);
      assert (u_good.pass_proj_q == proj_q && u_mutant.pass_proj_q == proj_q);
      assert (u_good.pass_op_q == u_mutant.pass_op_q);
      assert (u_good.pass_col_a_q == u_mutant.pass_col_a_q && u_good.pass_col_b_q == u_mutant.pass_col_b_q);
      assert (u_good.pass_imm_q == u_mutant.pass_imm_q);
      // The extra edge of a stretched enable loads the mutant's decode register alone, and the gate
      // opens for both copies at least once more before a row arrives.
      if (!GATED || recent_rows != '0) begin
        assert (u_good.control == u_mutant.control);
      end
      assert (u_good.idx_valid_q == entering && u_mutant.idx_valid_q == entering);
      assert (recent_rows[0] == |entering);
      assert (!nreads_q[1] || !nreads_q[0]);
      if (passed) begin
        assert ((nreads_q == 2'd0) == (!proj_q && (u_good.pass_op_q == OP_PRED || u_good.pass_op_q == OP_NPRED)));
      end else begin
        assert (recent_rows == '0);
      end
      assert ((u_good.slot_phase ^ MUTANT_ENABLE_IN_RESET) == u_mutant.slot_phase);
      if (GATED) begin
        assert (u_good.rst_n_q && u_mutant.rst_n_q);
        assert (u_good.clk_en_q == u_mutant.clk_en_q && u_good.gate_enable == u_mutant.gate_enable);
        assert (u_good.clk_en_q == enable_history[0] && u_good.gate_enable == enable_history[1]);
        if (recent_rows != '0) begin
          assert (u_good.gate_enable && u_good.clk_en_q);
        end
      end
    end
  end

  // bank queues
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_facts
    logic [3:0] good_valid;
    logic [3:0] mutant_valid;

    assign good_valid = {`GOOD_BANK.head_valid, `GOOD_BANK.tail_valid, `GOOD_BANK.read_valid,
                         `GOOD_BANK.channel_valid};
    assign mutant_valid = {`MUTANT_BANK.head_valid, `MUTANT_BANK.tail_valid, `MUTANT_BANK.read_valid,
                           `MUTANT_BANK.channel_valid};

    always_comb begin
      if (settled) begin
        assert (queued[bank] == 2'(`GOOD_BANK.head_valid) + 2'(`GOOD_BANK.tail_valid));
        assert (!`GOOD_BANK.tail_valid || `GOOD_BANK.head_valid);
        if (nreads_q == 2'd0) begin
          assert (good_valid == '0);
        end
        if (bank != DIFFERING_BANK || nreads_q != 2'd0) begin
          assert (mutant_valid == good_valid);
        end else begin
          assert (!`MUTANT_BANK.tail_valid);
        end
        if (!nreads_q[1]) begin
          assert (!`GOOD_BANK.head.operand && !`GOOD_BANK.read_operand && !`GOOD_BANK.channel_operand);
        end
        if (recent_rows == '0) begin
          assert (good_valid == '0 && mutant_valid == '0);
          assert (!`GOOD_BANK.head.operand && !`GOOD_BANK.read_operand && !`GOOD_BANK.channel_operand);
        end
      end
    end
  end

  // operands of the lanes
  // A row reads operand a in every pass that reads a column, and operand b in a two-read pass.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_facts
    always_comb begin
      if (settled) begin
        if (entering[lane]) begin
          assert (u_good.idx_row_q[9*lane +: 9] == entering_row[9*lane +: 9]);
          assert (u_mutant.idx_row_q[9*lane +: 9] == entering_row[9*lane +: 9]);
          assert (u_good.idx_pred_q[lane] == u_mutant.idx_pred_q[lane]);
        end
        if (recent_rows == '0) begin
          assert (!`GOOD_LANE.busy && !`MUTANT_LANE.busy);
        end
        if (`GOOD_LANE.operand_valid && nreads_q != 2'd0) begin
          assert (`GOOD_LANE.operand_a == `MUTANT_LANE.operand_a);
        end
        if (`GOOD_LANE.operand_valid && nreads_q[1]) begin
          assert (`GOOD_LANE.operand_b == `MUTANT_LANE.operand_b);
        end
      end
    end
  end

  `undef GOOD_BANK
  `undef MUTANT_BANK
  `undef GOOD_LANE
  `undef MUTANT_LANE

  // WHAT THE MERGE UNIT USES
  // res_valid in every cycle, row and bit of a valid result, and its value in a projection.
  always_comb begin
    if (age >= 4'(RESET_CYCLES + 3)) begin
      assert (good_res_valid == mutant_res_valid);
      for (int lane = 0; lane < LANES; lane++) begin
        if (good_res_valid[lane]) begin
          assert (good_res_row[9*lane +: 9] == mutant_res_row[9*lane +: 9]);
          assert (good_res_bit[lane] == mutant_res_bit[lane]);
          if (proj_q) begin
            assert (good_res_data[32*lane +: 32] == mutant_res_data[32*lane +: 32]);
          end
        end
      end
    end
  end

endmodule

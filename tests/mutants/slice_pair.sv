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

  // A survivor that only stretches the enable after a reset gets its own enable, and only then are the
  // reset and the root clock gate modelled. Elsewhere both copies start from zeros, which is the state
  // that a reset leaves in every register that has one, and the gate stays open, which holds both
  // copies alike.
  parameter bit MUTANT_ENABLE_IN_RESET = 1'b0;

  localparam int RESET_CYCLES = MUTANT_ENABLE_IN_RESET ? RESET_MIN_CYCLES : 0;

  // CLOCK OF THE GATED RUN
  // With the root gate modelled, the model takes half cycles, and clk must toggle in each.
  (* gclk *) logic formal_clock;
  logic clock_phase = 1'b0;

  always_ff @(posedge formal_clock) begin
    clock_phase <= !clock_phase;
  end

  always_comb begin
    if (MUTANT_ENABLE_IN_RESET) begin
      assume (clk == clock_phase);
    end
  end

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
  logic [9:0] recent_rows = '0;     // rows on idx in the last ten cycles
  logic [2:0] recent_loads = '0;
  logic [LANES-1:0] entering = '0;  // rows at the slice's port register
  logic [9*LANES-1:0] entering_row = '0;
  logic [1:0] queued [BANKS];
  logic [4:0] reads [BANKS];
  logic [4:0] queued_next [BANKS];
  logic [3:0] enable_for = '0;      // cycles that slice_clk_en has been high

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
      assume (!(pass_valid && (|idx_valid || |recent_rows)));
      assume (!(pass_valid && pass_nreads == 2'd3));
      assume (!(pass_valid && (pass_nreads == 2'd0) != (!pass_proj && (pass_op == OP_PRED || pass_op == OP_NPRED))));
      assume (!(load_valid && (|idx_valid || |recent_rows || |entering)));
      assume (!(|idx_valid && !passed));
      if (MUTANT_ENABLE_IN_RESET) begin
        assume (!((|idx_valid || load_valid || pass_valid) && enable_for < 4'd2));
        assume (!(!slice_clk_en && (|idx_valid || |recent_rows || |recent_loads)));
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        assume (queued_next[bank] <= 5'd2);
      end
    end
  end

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

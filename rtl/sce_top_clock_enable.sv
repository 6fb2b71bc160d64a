// Clock enables of the four slices.
module sce_top_clock_enable
  import sce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [SLICES-1:0] slice_wake,
  input  logic              pass_busy,
  output logic [SLICES-1:0] slice_clk_en
);

  // The hold keeps the clock running while the last load beat and the last
  // pass drain out of the slice's pipeline.
  localparam int HOLD_CYCLES = 16;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       busy;
    logic [4:0] hold;

    assign busy = slice_wake[s] || pass_busy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= '0;
        slice_clk_en[s] <= 1'b0;
      end else begin
        if (busy) begin
          hold <= 5'(HOLD_CYCLES);
        end else if (hold != 5'd0) begin
          hold <= hold - 5'd1;
        end
        slice_clk_en[s] <= busy || hold != 5'd0;
      end
    end
  end

endmodule

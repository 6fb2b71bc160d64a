// Reset pipeline of the top and the wait for the partitions to leave reset.
module sce_top_reset (
  input  logic clk,
  input  logic rst_n,
  output logic core_rst_n,             // resets the top and drives every partition
  output logic ports_ready             // every partition has left reset
);

  // Two cycles after core_rst_n rises, the partitions' own input registers and
  // the slices' clock-enable registers have released as well.
  localparam int SETTLE_CYCLES = 2;

  logic       rst_first;
  logic [1:0] settle_count;

  // RESET PIPELINE
  always_ff @(posedge clk) begin
    rst_first <= rst_n;
    core_rst_n <= rst_first;
  end

  // SETTLE COUNTER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      settle_count <= '0;
      ports_ready <= 1'b0;
    end else if (!ports_ready) begin
      settle_count <= settle_count + 2'd1;
      ports_ready <= (settle_count == 2'(SETTLE_CYCLES - 1));
    end
  end

endmodule

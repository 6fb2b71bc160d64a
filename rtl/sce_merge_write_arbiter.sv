// Write-slot arbiter of the partial-output banks, fixed priority to slice 0.
module sce_merge_write_arbiter
  import sce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [SLICES*BANKS-1:0]  request,  // bit BANKS*slice + bank
  output logic [SLICES*BANKS-1:0]  grant
);

  // Checks wait for the first reset, because from a random start the state
  // means nothing. Only assertions read this.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // FIXED PRIORITY
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SLICES-1:0] taken;  // a lower slice already holds the bank
    logic [SLICES-1:0] bank_grant;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      if (s == 0) begin : g_first
        assign taken[s] = 1'b0;
      end else begin : g_next
        assign taken[s] = taken[s-1] | request[BANKS*(s-1) + b];
      end

      assign bank_grant[s] = request[BANKS*s + b] & ~taken[s];
      assign grant[BANKS*s + b] = bank_grant[s];
    end

    // CHECKS
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert ($countones(bank_grant) <= 1)
          else $error("sce_merge_write_arbiter: bank %0d granted twice", b);
      end
    end
  end

endmodule

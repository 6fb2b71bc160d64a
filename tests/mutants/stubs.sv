// Clock gate and SRAM stand-ins for the paired slices.
module sce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // The library's gate takes the enable while the clock is low. The enable's register runs on the
  // ungated clock and is steady for the whole cycle, so the model needs no latch, and the script turns
  // the and gate into an enable of every flop behind it.
  logic enable_low;

  assign enable_low = enable || test_enable;

`ifdef GATE_OPEN
  assign gclk = clk;
`else
  assign gclk = clk & enable_low;
`endif

endmodule

// The good copy reads free data. The mutant copy reads the same data when it reads the same
// address in the same cycle, and free data otherwise. Both copies take the same writes.
module sce_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  (* keep *) logic [31:0] read_value;
  (* keep *) logic        reading;

  assign reading = ce && !we;

  always_ff @(posedge clk) begin
    if (reading) begin
      rdata <= read_value;
    end
  end

endmodule

module sce_sram_256x32_mutant (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  (* keep *) logic [31:0] own_value;
  (* keep *) logic [31:0] good_value;
  (* keep *) logic        good_reading;
  (* keep *) logic [7:0]  good_addr;

  always_ff @(posedge clk) begin
    if (ce && !we) begin
      rdata <= (good_reading && good_addr == addr) ? good_value : own_value;
    end
  end

endmodule

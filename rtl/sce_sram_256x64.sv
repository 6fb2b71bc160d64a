// One 256x64 single-port SRAM behind its own clock gate.
module sce_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,              // read or write in this cycle
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata            // valid in the cycle after a read
);

  logic gclk;

  sce_clock_gate u_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(scan_en),
    .gclk       (gclk)
  );

  fakeram_256x64 u_ram (
    .clk    (gclk),
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule

// Simulation model of the ASAP7 clock gate used by sce_clock_gate.
module ICGx2_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  always @(*) begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule

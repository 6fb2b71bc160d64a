// Port control of the two selection macros and the register stage of the result words.
module sce_top_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic              checks_on,           // assertions only

  // RESULT WORDS FROM THE MERGE UNIT
  input  logic            selw_valid,
  input  logic [4:0]      selw_index,
  input  logic [63:0]     selw_data,
  input  logic [3:0]      write_slot,
  output logic            store_write,
  output logic            store_word_zero,
  output logic            store_word_ones,

  // READS
  input  logic            mask_read,
  input  logic            mask_read_macro,
  input  logic [7:0]      mask_read_addr,
  input  logic            drain_read,
  input  logic            drain_read_macro,
  input  logic [7:0]      drain_read_addr,

  // MACRO PINS
  output logic [1:0]      sel_ce,
  output logic [1:0]      sel_we,
  output logic [1:0][7:0] sel_addr,
  output logic [63:0]     sel_wdata
);

  // RESULT WORD REGISTER
  logic        word_valid;
  logic [4:0]  word_index;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= selw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (selw_valid) begin
      word_index <= selw_index;
      word_data <= selw_data;
    end
  end

  assign store_write = word_valid;
  assign store_word_zero = word_data == '0;
  assign store_word_ones = &word_data;
  assign sel_wdata = word_data;

  // MACRO PORTS
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic write_here;
    logic mask_here;
    logic drain_here;

    assign write_here = word_valid && write_slot[3] == 1'(m);
    assign mask_here = mask_read && mask_read_macro == 1'(m);
    assign drain_here = drain_read && drain_read_macro == 1'(m);

    assign sel_ce[m] = write_here || mask_here || drain_here;
    assign sel_we[m] = write_here;

    always_comb begin
      if (write_here) begin
        sel_addr[m] = {write_slot[2:0], word_index};
      end else if (mask_here) begin
        sel_addr[m] = mask_read_addr;
      end else begin
        sel_addr[m] = drain_read_addr;
      end
    end

    a_one_access: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(write_here && (mask_here || drain_here)))
      else $error("selection macro %0d read and written in one cycle", m);
  end

  a_one_reader: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(mask_read && drain_read))
    else $error("mask and drain reads in one cycle");

endmodule

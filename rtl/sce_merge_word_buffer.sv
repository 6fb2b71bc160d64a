// Filter result words of one slice, gathered until every active row has returned.
module sce_merge_word_buffer
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fill,

  // WORD START
  input  logic                 load,
  input  logic [2:0]           load_word,
  input  logic [63:0]          loaded_active, // of the word started in the last cycle
  input  logic [6:0]           loaded_count,

  // RESULTS
  input  logic [LANES-1:0]     result_valid,
  input  logic [9*LANES-1:0]   result_row,
  input  logic [LANES-1:0]     result_bit,

  // FINISHED WORDS
  input  logic [2:0]           send,
  output logic [2:0]           busy,
  output logic [2:0]           complete,
  output logic [8:0]           slot_word,
  output logic [191:0]         slot_bits
);

  // Checks wait for the first reset, because from a random start the state
  // means nothing. Only assertions read this.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Word w of the slice uses slot w mod 3. Three words in flight keep a fully
  // active pass from waiting for a slot.
  localparam int SLOTS_HELD = 3;

  function automatic logic [1:0] slot_of(logic [2:0] word);
    return 2'(word % 3);
  endfunction

  // RESULT DECODE
  logic [63:0]      row_hit [LANES];     // one-hot bit position of a set result bit
  logic [LANES-1:0] slot_hit [SLOTS_HELD];

  for (genvar l = 0; l < LANES; l++) begin : g_decode
    logic [8:0] row;

    assign row = result_row[9*l +: 9];

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign row_hit[l][i] = result_bit[l] && (row[5:0] == 6'(i));
    end

    for (genvar t = 0; t < SLOTS_HELD; t++) begin : g_slot
      assign slot_hit[t][l] = result_valid[l] && (slot_of(row[8:6]) == 2'(t));
    end
  end

  // SLOTS
  for (genvar t = 0; t < SLOTS_HELD; t++) begin : g_slot
    logic        start;
    logic        counting;     // the word is set up in this cycle
    logic [63:0] set_bits;
    logic [6:0]  expected;
    logic [6:0]  arrived;
    logic [6:0]  arrived_next;
    logic [2:0]  word;
    logic [63:0] bits;

    assign start = load && (slot_of(load_word) == 2'(t));

    always_comb begin
      set_bits = '0;
      for (int l = 0; l < LANES; l++) begin
        set_bits = set_bits | (slot_hit[t][l] ? row_hit[l] : 64'd0);
      end
    end

    assign arrived_next = arrived + 7'($countones(slot_hit[t]));

    // The word is set up in the cycle after its start, which keeps the late
    // start signal off the slot's wide registers. The first result returns
    // many cycles later.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counting <= 1'b0;
      end else begin
        counting <= start;
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        word <= load_word;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy[t] <= 1'b0;
        complete[t] <= 1'b0;
        arrived <= '0;
      end else if (counting) begin
        busy[t] <= 1'b1;
        complete[t] <= 1'b0;
        arrived <= '0;
      end else if (send[t]) begin
        busy[t] <= 1'b0;
        complete[t] <= 1'b0;
      end else if (busy[t]) begin
        complete[t] <= complete[t] || (arrived_next == expected);
        arrived <= arrived_next;
      end
    end

    // Inactive rows take the pass's fill bit and active rows collect their
    // result bits.
    always_ff @(posedge clk) begin
      if (counting) begin
        bits <= ~loaded_active & {64{fill}};
        expected <= loaded_count;
      end else begin
        bits <= bits | set_bits;
      end
    end

    assign slot_word[3*t +: 3] = word;
    assign slot_bits[64*t +: 64] = bits;

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (!(start && (busy[t] || counting)))
          else $error("sce_merge_word_buffer: slot %0d started while busy", t);
      end
    end
  end

  // CHECKS
  // A result must find its own word in its slot, or a slot was reused too early.
  for (genvar l = 0; l < LANES; l++) begin : g_check
    logic [8:0] row;

    assign row = result_row[9*l +: 9];

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && result_valid[l]) begin
        assert (busy[slot_of(row[8:6])] && (slot_word[3*slot_of(row[8:6]) +: 3] == row[8:6]))
          else $error("sce_merge_word_buffer: result of row %0d has no slot", row);
      end
    end
  end

endmodule

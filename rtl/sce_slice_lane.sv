// One row lane: operand register file, two ALU stages and the result register.
module sce_slice_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_phase,
  input  logic        row_valid,       // from the idx port register
  input  logic [8:0]  row,
  input  logic        row_pred,
  input  logic        two_reads,
  input  logic [31:0] imm,
  input  logic        subtract,
  input  logic        keep_sum,
  input  logic        signed_compare,
  input  logic        use_lt,
  input  logic        use_eq,
  input  logic        use_pred,
  input  logic        invert,
  input  logic        direct_valid,    // a read that did not wait in its queue
  input  logic [31:0] direct_data,
  input  logic        waited_valid,    // a read that waited one cycle
  input  logic        waited_operand,
  input  logic [31:0] waited_data,
  output logic        busy,
  output logic        res_valid,
  output logic [8:0]  res_row,
  output logic [31:0] res_data,
  output logic        res_bit
);

  // ROW PIPELINE
  localparam int GATHER = 5;

  logic [GATHER:1] gather_valid;
  logic [8:0]      gather_row [1:GATHER];
  logic [GATHER:1] gather_pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= '0;
    end else begin
      gather_valid <= {gather_valid[GATHER-1:1], row_valid};
    end
  end

  always_ff @(posedge clk) begin
    gather_row[1] <= row;
    gather_pred[1] <= row_pred;
    for (int stage = 2; stage <= GATHER; stage++) begin
      gather_row[stage] <= gather_row[stage-1];
      gather_pred[stage] <= gather_pred[stage-1];
    end
  end

  // OPERAND REGISTER FILE
  // The slot of a row is the parity of its arrival cycle. Operand a lands four or five cycles after
  // the port and is read six cycles after it, so two slots are enough. Operand b always waits
  // behind col_a in the same bank queue, lands five cycles after the port and needs one register.
  logic [31:0] slot_a [2];
  logic [31:0] slot_b;

  always_ff @(posedge clk) begin
    if (direct_valid) begin
      slot_a[slot_phase] <= direct_data;
    end
    if (waited_valid && !waited_operand) begin
      slot_a[!slot_phase] <= waited_data;
    end
    if (waited_valid && waited_operand) begin
      slot_b <= waited_data;
    end
  end

  // OPERAND READ
  logic        operand_valid;
  logic [8:0]  operand_row;
  logic        operand_pred;
  logic [31:0] operand_a;
  logic [31:0] operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= gather_valid[GATHER];
    end
  end

  always_ff @(posedge clk) begin
    operand_row <= gather_row[GATHER];
    operand_pred <= gather_pred[GATHER];
    operand_a <= slot_a[slot_phase];
    operand_b <= (two_reads ? slot_b : imm) ^ {32{subtract}};
  end

  // ALU STAGE 1
  // One adder serves ADD, SUB and every compare. Operand b is stored inverted for a subtract, and
  // the extra low bit carries the +1 in, so the adder sums only two rows. a - b carries out of bit
  // 32 when a >= b unsigned.
  logic [32:0] sum;
  logic [31:0] b_value;
  logic        less_unsigned;
  logic        less_signed;

  assign sum = 33'(({1'b0, operand_a, 1'b1} + {1'b0, operand_b, subtract}) >> 1);
  assign b_value = operand_b ^ {32{subtract}};
  assign less_unsigned = !sum[32];
  assign less_signed = less_unsigned ^ operand_a[31] ^ b_value[31];

  logic        alu_valid;
  logic [8:0]  alu_row;
  logic        alu_pred;
  logic [31:0] alu_x;
  logic [31:0] alu_y;
  logic        alu_eq;
  logic        alu_lt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_valid <= 1'b0;
    end else begin
      alu_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    alu_row <= operand_row;
    alu_pred <= operand_pred;
    alu_x <= keep_sum ? sum[31:0] : operand_a;
    alu_y <= b_value;
    alu_eq <= operand_a == b_value;
    alu_lt <= signed_compare ? less_signed : less_unsigned;
  end

  // ALU STAGE 2
  // One decision bit is the result of a filter and picks x or y for a projection.
  logic decision;

  assign decision = invert ^ ((use_lt && alu_lt) || (use_eq && alu_eq) || (use_pred && alu_pred));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= alu_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_row <= alu_row;
    res_data <= decision ? alu_x : alu_y;
    res_bit <= decision;
  end

  assign busy = |gather_valid || operand_valid || alu_valid;

endmodule

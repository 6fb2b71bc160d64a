// One column bank with its two-entry read queue and its channel register.
module sce_slice_bank
  import sce_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       load_valid,
  input  logic [7:0]                 load_addr,
  input  logic [31:0]                load_word,
  input  logic [1:0]                 nreads,
  input  logic [1:0]                 col_a,
  input  logic [1:0]                 col_b,
  input  logic [LANES-1:0]           request,          // lanes whose row lies in this bank
  input  logic [6*LANES-1:0]         row_high,         // row[8:3] of every lane
  output logic                       channel_valid,
  output logic [$clog2(LANES)-1:0]   channel_lane,
  output logic                       channel_operand,  // 0 for col_a, 1 for col_b
  output logic                       channel_waited,
  output logic [31:0]                channel_data
);

  // Checks wait for the first reset of the shortest length, because from a
  // random start the state means nothing, and a reset register that powers up
  // low gives a pulse of a cycle or two. Only assertions read these.
  bit reset_seen = 1'b0;
  int unsigned reset_run = 0;

  always_ff @(posedge clk) begin
    reset_run <= rst_n ? 0 : reset_run + 1;
    if (!rst_n && reset_run + 1 >= sce_pkg::RESET_MIN_CYCLES) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic [5:0]           row;
    logic [LANE_BITS-1:0] lane;
    logic                 operand;
  } read_t;

  // ENTERING READS
  // The lowest and highest requesting lanes are picked one-hot to keep the selects below to and-or
  // trees, because the issue loop must close in one cycle. The queue bound allows two requesting
  // lanes at most, so the highest one is the second.
  logic [LANES-1:0]     first_pick;
  logic [LANES-1:0]     second_pick;
  logic [5:0]           first_row;
  logic [5:0]           second_row;
  logic [LANE_BITS-1:0] first_lane;
  logic [LANE_BITS-1:0] second_lane;

  always_comb begin
    logic lower;
    logic higher;
    for (int lane = 0; lane < LANES; lane++) begin
      lower = 1'b0;
      higher = 1'b0;
      for (int other = 0; other < LANES; other++) begin
        lower = lower || (other < lane && request[other]);
        higher = higher || (other > lane && request[other]);
      end
      first_pick[lane] = request[lane] && !lower;
      second_pick[lane] = request[lane] && lower && !higher;
    end
  end

  always_comb begin
    first_row = '0;
    second_row = '0;
    first_lane = '0;
    second_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_row = first_row | ({6{first_pick[lane]}} & row_high[6*lane +: 6]);
      second_row = second_row | ({6{second_pick[lane]}} & row_high[6*lane +: 6]);
      first_lane = first_lane | ({LANE_BITS{first_pick[lane]}} & LANE_BITS'(lane));
      second_lane = second_lane | ({LANE_BITS{second_pick[lane]}} & LANE_BITS'(lane));
    end
  end

  read_t enter_first;
  read_t enter_second;
  logic  enter_one;
  logic  enter_two;

  // Both reads of a two-read row go in together, col_a ahead of col_b.
  assign enter_first = '{row: first_row, lane: first_lane, operand: 1'b0};
  assign enter_second = nreads[1] ? '{row: first_row, lane: first_lane, operand: 1'b1}
                                  : '{row: second_row, lane: second_lane, operand: 1'b0};
  assign enter_one = |request && nreads != 2'd0;
  assign enter_two = |request && (nreads[1] || (nreads[0] && |second_pick));

  // READ QUEUE
  read_t head;
  read_t tail;
  logic  head_valid;
  logic  head_waited;
  logic  tail_valid;

  // The head issues every cycle, so the tail always moves up and waits at most one cycle.
  always_ff @(posedge clk) begin
    if (tail_valid) begin
      head <= tail;
      head_waited <= 1'b1;
      tail <= enter_first;
    end else begin
      head <= enter_first;
      head_waited <= 1'b0;
      tail <= enter_second;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (tail_valid) begin
      head_valid <= 1'b1;
      tail_valid <= enter_one;
    end else begin
      head_valid <= enter_one;
      tail_valid <= enter_two;
    end
  end

  // SRAM
  logic        sram_enable;
  logic [7:0]  sram_addr;
  logic [31:0] sram_data;

  assign sram_enable = load_valid || head_valid;
  assign sram_addr = load_valid ? load_addr : {head.operand ? col_b : col_a, head.row};

  sce_sram_256x32 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (sram_enable),
    .we     (load_valid),
    .addr   (sram_addr),
    .wdata  (load_word),
    .rdata  (sram_data)
  );

  // READ PIPELINE
  logic                 read_valid;
  logic [LANE_BITS-1:0] read_lane;
  logic                 read_operand;
  logic                 read_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      channel_valid <= 1'b0;
    end else begin
      read_valid <= head_valid;
      channel_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= head.lane;
    read_operand <= head.operand;
    read_waited <= head_waited;
    channel_lane <= read_lane;
    channel_operand <= read_operand;
    channel_waited <= read_waited;
    channel_data <= sram_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && $past(rst_n)) begin
      assert (int'(tail_valid) + $countones(request) * int'(nreads) <= 2)
        else $error("bank read queue over two reads");
      assert (!(load_valid && head_valid))
        else $error("load beat holds back a queued read");
    end
  end

endmodule

// The contract harness with the dense row order of its original compactor stated as invariants.
module sce_merge_compactor_order
  import sce_pkg::*;
#(
  parameter bit SHAPE_PROVED = 1'b0   // the lanes of the current word are taken as given
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_offer,
  input  logic             start_proj,
  input  logic [1:0]       start_nreads,
  input  logic             word_offer,
  input  logic [63:0]      word_active,
  input  logic [63:0]      word_pred,
  input  logic [2:0]       slot_busy,
  input  logic             words_idle,
  input  logic [BANKS-1:0] grant_offer
);

  localparam int RESULT_DELAY = SLICE_LATENCY + 1;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  typedef logic [2:0] lane_t;

  sce_merge_compactor_contract u_contract (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_offer (start_offer),
    .start_proj  (start_proj),
    .start_nreads(start_nreads),
    .word_offer  (word_offer),
    .word_active (word_active),
    .word_pred   (word_pred),
    .slot_busy   (slot_busy),
    .words_idle  (words_idle),
    .grant_offer (grant_offer),
    .differ      ()
  );

  // The flops start at zero, not in their reset state, so the checks wait for the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // STATE OF THE ORIGINAL
  logic [1:0]  count [LANES];          // rows held by each lane queue
  logic [6:0]  round [LANES];
  logic [PAIRS-1:0] older;
  logic [LANES-1:0] head_valid;
  logic        cur_valid;
  logic [63:0] cur_rest;
  lane_t       cur_lane [64];
  lane_t       cur_last;
  lane_t       cur_rotation;
  lane_t       cur_count;
  logic [6:0]  cur_total;
  logic [6:0]  cur_left;
  logic [3:0]  words_loaded;
  logic        counted;
  logic [9:0]  expected;
  logic [9:0]  arrived;
  logic [LANES-1:0] idx_valid;
  logic [LANES-1:0] result_line [RESULT_DELAY];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign count[l] = u_contract.u_pair.u_original.g_lane[l].u_lane.count;
    assign round[l] = u_contract.u_pair.u_original.round[l];
  end

  assign older = u_contract.u_pair.u_original.older;
  assign head_valid = u_contract.u_pair.u_original.head_valid;
  assign cur_valid = u_contract.u_pair.u_original.cur_valid;
  assign cur_rest = u_contract.u_pair.u_original.cur_rest;
  assign cur_lane = u_contract.u_pair.u_original.cur_lane;
  assign cur_last = u_contract.u_pair.u_original.cur_last;
  assign cur_rotation = u_contract.u_pair.u_original.cur_rotation;
  assign cur_count = u_contract.u_pair.u_original.cur_count;
  assign cur_total = u_contract.u_pair.u_original.cur_total;
  assign cur_left = u_contract.u_pair.u_original.cur_left;
  assign words_loaded = u_contract.u_pair.u_original.words_loaded;
  assign counted = u_contract.u_pair.u_original.counted;
  assign expected = u_contract.u_pair.u_original.expected;
  assign arrived = u_contract.u_pair.u_original.arrived;
  assign idx_valid = u_contract.u_pair.u_original.idx_valid;
  assign result_line = u_contract.result_line;

  // ROWS PUSHED TO EACH LANE
  // Lane l has been given the rows of dense position 8k + l below the count
  // of rows pushed in this pass, so the lanes from the next one to be pushed
  // onwards have one row less than the lanes before it.
  lane_t      next_lane;
  logic [7:0] pushed [LANES];
  logic [11:0] pushed_total;
  logic [11:0] issued_total;
  logic [11:0] loaded_total;
  logic [11:0] in_flight;

  assign next_lane = cur_valid ? cur_rotation : lane_t'(cur_rotation + cur_count);

  always_comb begin
    pushed_total = '0;
    issued_total = '0;
    for (int l = 0; l < LANES; l++) begin
      pushed[l] = {1'b0, round[l]} + {6'b0, count[l]};
      pushed_total = pushed_total + {4'b0, pushed[l]};
      issued_total = issued_total + {5'b0, round[l]};
    end
    in_flight = 12'($countones(idx_valid));
    for (int stage = 0; stage < RESULT_DELAY; stage++) begin
      in_flight = in_flight + 12'($countones(result_line[stage]));
    end
    loaded_total = {2'b0, expected} + (counted ? {5'b0, cur_total} : 12'd0);
  end

  // RANKS IN THE CURRENT WORD
  lane_t rank [64];                    // active rows below, modulo 8

  always_comb begin
    rank[0] = '0;
    for (int i = 1; i < 64; i++) begin
      rank[i] = rank[i - 1] + lane_t'(cur_rest[i - 1]);
    end
  end

  // INVARIANTS
  logic [LANES-1:0] fill_broken;
  logic [63:0]      word_broken;
  logic [PAIRS-1:0] age_broken;
  logic [LANES-1:0] mask_broken;       // an empty lane is taken as older than a waiting one
  logic [3:0]       count_broken;

  for (genvar l = 0; l < LANES; l++) begin : g_fill
    assign fill_broken[l] = pushed[l] != pushed[LANES - 1] + 8'(l < next_lane);
  end

  for (genvar i = 0; i < 64; i++) begin : g_word
    assign word_broken[i] = cur_valid && cur_rest[i] && (cur_lane[i] != lane_t'(cur_rotation + rank[i]));
  end

  for (genvar low = 0; low < LANES; low++) begin : g_age_row
    for (genvar high = low + 1; high < LANES; high++) begin : g_age
      localparam int PAIR = low * LANES - (low * (low + 1)) / 2 + (high - low - 1);
      assign age_broken[PAIR] = older[PAIR] != (round[low] <= round[high]);
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_mask
    logic [LANES-1:0] masked;

    for (genvar m = 0; m < LANES; m++) begin : g_other
      if (m < l) begin : g_low
        assign masked[m] = !head_valid[m] && older[m * LANES - (m * (m + 1)) / 2 + (l - m - 1)];
      end else if (m > l) begin : g_high
        assign masked[m] = !head_valid[m] && !older[l * LANES - (l * (l + 1)) / 2 + (m - l - 1)];
      end else begin : g_self
        assign masked[m] = 1'b0;
      end
    end

    assign mask_broken[l] = head_valid[l] && (masked != '0);
  end

  assign count_broken[0] = cur_valid && ((cur_left != 7'($countones(cur_rest))) || (cur_left[2:0] != cur_count)
                                          || (cur_last != lane_t'(cur_rotation + 3'd7)));
  assign count_broken[1] = loaded_total != pushed_total + (cur_valid ? {5'b0, cur_left} : 12'd0);
  assign count_broken[2] = issued_total != {2'b0, arrived} + in_flight;
  assign count_broken[3] = (words_loaded > 4'd8) || (loaded_total > {words_loaded, 6'b0}) || (counted && cur_total > 7'd64);

  // CHECKS
  // The lanes of the current word are proved first, and then taken as given
  // for the rest.
  always_comb begin
    if (reset_seen) begin
      if (SHAPE_PROVED) begin
        assume (word_broken == '0);
        assume (!count_broken[0]);
        assert (fill_broken == '0);
        assert (age_broken == '0);
        assert (mask_broken == '0);
        assert (count_broken[3:1] == '0);
      end else begin
        assert (word_broken == '0);
        assert (!count_broken[0]);
      end
    end
  end

endmodule

// Compactor, lane queues and row issue of one slice.
module sce_merge_compactor
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // PASS
  input  logic                 live,          // pass running or starting in this cycle
  input  logic                 pass_end,
  input  logic                 proj,          // from the cycle after the start
  input  logic [1:0]           nreads,

  // MASK WORDS
  input  logic                 word_valid,
  input  logic [63:0]          word_active,
  input  logic [63:0]          word_pred,
  output logic                 credit,

  // RESULT WORD SLOTS
  input  logic [2:0]           slot_busy,
  output logic                 load,
  output logic [2:0]           load_word,
  output logic [63:0]          loaded_active, // of the word loaded in the last cycle
  output logic [6:0]           loaded_count,

  // WRITE SLOTS
  output logic [BANKS-1:0]     request,
  input  logic [BANKS-1:0]     grant,

  // ROWS AND RESULTS
  output logic [LANES-1:0]     idx_valid,
  output logic [9*LANES-1:0]   idx_row,
  output logic [LANES-1:0]     idx_pred,
  input  logic [LANES-1:0]     result_valid,
  output logic                 drained
);

  // Checks wait for the first reset, because from a random start the state
  // means nothing. Only assertions read this.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PAIRS = LANES * (LANES - 1) / 2;
  localparam int LANE_DEPTH = 3;
  localparam int SLICE_WORDS = SLICE_ROWS / 64;
  localparam int ROUND_BITS = $clog2((SLICE_ROWS + LANES - 1) / LANES + 1);
  localparam int SPREAD_BITS = 4;   // lane rounds differ by less than 8

  typedef logic [LANE_BITS-1:0] lane_t;

  // ARITHMETIC MODULO LANES
  function automatic lane_t add_lane(lane_t a, lane_t b);
    logic [LANE_BITS:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= (LANE_BITS + 1)'(LANES)) begin
      sum = sum - (LANE_BITS + 1)'(LANES);
    end
    return sum[LANE_BITS-1:0];
  endfunction

  function automatic lane_t count_lane(logic [7:0] bits);
    return lane_t'($countones(bits) % LANES);
  endfunction

  // At least two bits set, as a tree of (any, two) pairs.
  function automatic logic two_or_more(logic [LANES-1:0] vector);
    logic [LANES-1:0] any;
    logic [LANES-1:0] two;
    any = vector;
    two = '0;
    for (int step = 1; step < LANES; step = step * 2) begin
      for (int i = 0; i + step < LANES; i = i + 2 * step) begin
        two[i] = two[i] | two[i + step] | (any[i] & any[i + step]);
        any[i] = any[i] | any[i + step];
      end
    end
    return two[0];
  endfunction

  function automatic int pair(int low, int high);
    return low * LANES - (low * (low + 1)) / 2 + (high - low - 1);
  endfunction

  function automatic logic [63:0] position_mask(int bit_index);
    logic [63:0] mask;
    for (int i = 0; i < 64; i++) begin
      mask[i] = ((i >> bit_index) & 1) != 0;
    end
    return mask;
  endfunction

  function automatic logic [1:0] slot_of(logic [3:0] word);
    return 2'(word % 3);
  endfunction

  // MASK WORD QUEUE
  // A word that finds the queue empty is loaded straight from the input
  // register, which saves a cycle at the start of every pass.
  logic         fifo_valid;
  logic [127:0] fifo_head;
  logic         fifo_full;
  logic         bypass;
  logic         next_valid;
  logic [63:0]  head_active;
  logic [63:0]  head_pred;

  assign bypass = !fifo_valid;
  assign next_valid = fifo_valid || word_valid;

  sce_merge_queue #(
    .WIDTH(128),
    .DEPTH(MASK_DEPTH)
  ) u_words (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (word_valid && !(load && bypass)),
    .push_data ({word_pred, word_active}),
    .pop       (load && !bypass),
    .head_valid(fifo_valid),
    .head_data (fifo_head),
    .full      (fifo_full)
  );

  assign {head_pred, head_active} = bypass ? {word_pred, word_active} : fifo_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= load;
    end
  end

  // CURRENT WORD
  logic        cur_valid;
  logic [63:0] cur_rest;          // active rows not yet pushed
  logic [63:0] cur_pred;
  lane_t       cur_lane [64];     // lane of each active row
  lane_t       cur_last;          // lane that ends a group
  logic [2:0]  cur_word;
  lane_t       cur_rotation;      // lane of the word's first row
  lane_t       cur_count;         // active rows of the word, modulo LANES
  logic [6:0]  cur_total;
  logic [6:0]  cur_left;          // active rows not yet pushed, counted
  logic [3:0]  words_loaded;
  lane_t       rotation;

  assign rotation = add_lane(cur_rotation, cur_count);

  // LANES OF THE NEXT WORD
  // Row lanes follow from the rotation plus the rank modulo LANES. Ranks are
  // counted per byte and summed over a tree of byte counts that takes the
  // rotation in at its first level, to keep the load path short.
  logic [3:0] byte_total [8];
  lane_t      byte_count [8];
  lane_t      byte_base [8];
  lane_t      head_lane [64];
  lane_t      head_count_lane;
  logic [6:0] head_total;
  lane_t      pair01;
  lane_t      pair12;
  lane_t      pair23;
  lane_t      pair45;
  lane_t      pair67;
  lane_t      quad03;

  for (genvar k = 0; k < 8; k++) begin : g_byte
    logic [7:0] bits;

    assign bits = head_active[8*k +: 8];
    assign byte_total[k] = 4'($countones(bits));
    assign byte_count[k] = count_lane(bits);

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign head_lane[8*k + i] = add_lane(byte_base[k], count_lane(bits & 8'((1 << i) - 1)));
    end
  end

  assign pair01 = add_lane(byte_count[0], byte_count[1]);
  assign pair12 = add_lane(byte_count[1], byte_count[2]);
  assign pair23 = add_lane(byte_count[2], byte_count[3]);
  assign pair45 = add_lane(byte_count[4], byte_count[5]);
  assign pair67 = add_lane(byte_count[6], byte_count[7]);
  assign quad03 = add_lane(pair01, pair23);

  assign byte_base[0] = rotation;
  assign byte_base[1] = add_lane(rotation, byte_count[0]);
  assign byte_base[2] = add_lane(rotation, pair01);
  assign byte_base[3] = add_lane(add_lane(rotation, byte_count[0]), pair12);
  assign byte_base[4] = add_lane(rotation, quad03);
  assign byte_base[5] = add_lane(add_lane(rotation, byte_count[4]), quad03);
  assign byte_base[6] = add_lane(add_lane(rotation, pair45), quad03);
  assign byte_base[7] = add_lane(add_lane(rotation, quad03), add_lane(pair45, byte_count[6]));
  assign head_count_lane = add_lane(quad03, add_lane(pair45, pair67));

  assign head_total = 7'(({3'b0, byte_total[0]} + {3'b0, byte_total[1]}) + ({3'b0, byte_total[2]} + {3'b0, byte_total[3]}))
                    + 7'(({3'b0, byte_total[4]} + {3'b0, byte_total[5]}) + ({3'b0, byte_total[6]} + {3'b0, byte_total[7]}));

  // GROUP OF THE NEXT LANES ROWS
  // The group ends at the first remaining row in the word's last lane.
  logic [62:0] marks;             // a row at bit 63 ends the word in any case
  logic [63:0] spread [7];
  logic [63:0] group;
  logic [63:0] rest_next;
  logic        last_group;
  logic        push_enable;
  logic        finish;
  logic [LANES-1:0] lane_full;

  for (genvar i = 0; i < 63; i++) begin : g_mark
    assign marks[i] = cur_rest[i] && (cur_lane[i] == cur_last);
  end

  assign spread[0] = {marks, 1'b0};
  for (genvar level = 0; level < 6; level++) begin : g_spread
    assign spread[level+1] = spread[level] | (spread[level] << (1 << level));
  end

  // Every group but the last takes exactly LANES rows, so the count of rows
  // left tells the last group early, which keeps the load decision short.
  assign group = cur_rest & ~spread[6];
  assign rest_next = cur_rest & spread[6];
  assign last_group = (cur_left <= 7'(LANES));
  assign push_enable = cur_valid && (lane_full == '0);
  assign finish = push_enable && last_group;

  // LOAD
  assign load = live
             && next_valid
             && (words_loaded != 4'(SLICE_WORDS))
             && !slot_busy[slot_of(words_loaded)]
             && (!cur_valid || finish);

  assign load_word = words_loaded[2:0];
  assign loaded_active = cur_rest;
  assign loaded_count = cur_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_rest <= '0;
      cur_left <= '0;
      cur_rotation <= '0;
      cur_count <= '0;
      words_loaded <= '0;
    end else if (pass_end) begin
      cur_rotation <= '0;
      cur_count <= '0;
      words_loaded <= '0;
    end else if (load) begin
      cur_valid <= 1'b1;
      cur_rest <= head_active;
      cur_left <= head_total;
      cur_rotation <= rotation;
      cur_count <= head_count_lane;
      words_loaded <= words_loaded + 4'd1;
    end else if (push_enable) begin
      cur_valid <= !last_group;
      cur_rest <= rest_next;
      cur_left <= cur_left - 7'(LANES);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      cur_pred <= head_pred;
      cur_lane <= head_lane;
      cur_last <= add_lane(rotation, lane_t'(LANES - 1));
      cur_word <= words_loaded[2:0];
      cur_total <= head_total;
    end
  end

  // LANE QUEUES
  logic [LANES-1:0] push;
  logic [LANES-1:0] issue;
  logic [LANES-1:0] head_valid;
  logic [LANES-1:0] head_pred_bit;
  logic [8:0]       head_row [LANES];
  logic [2:0]       head_bank [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] pick;
    logic [5:0]  position;
    logic [9:0]  lane_head;

    for (genvar i = 0; i < 64; i++) begin : g_pick
      assign pick[i] = group[i] && (cur_lane[i] == lane_t'(l));
    end

    for (genvar n = 0; n < 6; n++) begin : g_encode
      assign position[n] = |(pick & position_mask(n));
    end

    assign push[l] = push_enable && (pick != '0);

    sce_merge_queue #(
      .WIDTH(10),
      .DEPTH(LANE_DEPTH)
    ) u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (push[l]),
      .push_data ({|(pick & cur_pred), cur_word, position}),
      .pop       (issue[l]),
      .head_valid(head_valid[l]),
      .head_data (lane_head),
      .full      (lane_full[l])
    );

    assign head_pred_bit[l] = lane_head[9];
    assign head_row[l] = lane_head[8:0];
    assign head_bank[l] = lane_head[2:0];
  end

  // BANK DEMAND
  logic [BANKS-1:0] bank_want [LANES];
  logic [BANKS-1:0] want;
  logic [BANKS-1:0] want_two;

  for (genvar l = 0; l < LANES; l++) begin : g_demand
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_want[l][b] = head_valid[l] && (head_bank[l] == 3'(b));
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_want
    logic [LANES-1:0] lanes_for_bank;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign lanes_for_bank[l] = bank_want[l][b];
    end

    assign want[b] = |lanes_for_bank;
    assign want_two[b] = two_or_more(lanes_for_bank);
  end

  // AGE OF THE LANE HEADS
  // A lane's head is the row of dense position LANES * round + lane, where the
  // round counts the rows that the lane has issued in this pass. The age order
  // is kept in registers so that the issue loop only reads it.
  logic [ROUND_BITS-1:0] round [LANES];
  logic [PAIRS-1:0]      older;         // lane low's head is older than lane high's
  logic [LANES-1:0]      ahead [LANES]; // ahead[m][l]: lane m's head is older than lane l's

  for (genvar m = 0; m < LANES; m++) begin : g_ahead_row
    for (genvar l = 0; l < LANES; l++) begin : g_ahead
      if (m < l) begin : g_low
        assign ahead[m][l] = older[pair(m, l)];
      end else if (m > l) begin : g_high
        assign ahead[m][l] = !older[pair(l, m)];
      end else begin : g_self
        assign ahead[m][l] = 1'b0;
      end
    end
  end

  logic [LANES-1:0] older_any;
  logic [LANES-1:0] older_two;

  for (genvar l = 0; l < LANES; l++) begin : g_rank
    logic [LANES-1:0] rivals;        // older heads that want the same bank

    for (genvar m = 0; m < LANES; m++) begin : g_rival
      assign rivals[m] = head_valid[m] && (head_bank[m] == head_bank[l]) && ahead[m][l];
    end

    assign older_any[l] = |rivals;
    assign older_two[l] = two_or_more(rivals);
  end

  // ROOM IN THE BANK QUEUES
  logic [1:0]       queued [BANKS];   // copy of the slice's bank read queues
  logic             all_rows;
  logic             two_reads;
  logic             one_read;
  logic [BANKS-1:0] room_one;         // one more row may enter
  logic [BANKS-1:0] room_two;         // two more rows may enter

  assign all_rows = (nreads == 2'd0);
  assign two_reads = nreads[1];
  assign one_read = (nreads == 2'd1);

  for (genvar b = 0; b < BANKS; b++) begin : g_room
    assign room_one[b] = all_rows || one_read || !queued[b][1];
    assign room_two[b] = all_rows || (one_read && !queued[b][1]);
  end

  // ISSUE
  for (genvar l = 0; l < LANES; l++) begin : g_issue
    logic read_ok;
    logic write_ok;

    assign read_ok = all_rows
                  || (!older_any[l] && room_one[head_bank[l]])
                  || (!older_two[l] && room_two[head_bank[l]]);
    assign write_ok = !older_any[l] && grant[head_bank[l]];
    assign issue[l] = head_valid[l] && (proj ? write_ok : read_ok);
  end

  assign request = proj ? (want & room_one) : '0;

  // BANK QUEUE COPY
  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [2:0] reads;
    logic [2:0] queued_next;

    always_comb begin
      reads = 3'd0;
      if (proj) begin
        if (grant[b]) begin
          reads = {1'b0, nreads[1], nreads[0] & !nreads[1]};
        end
      end else if (two_reads) begin
        if (want[b] && room_one[b]) begin
          reads = 3'd2;
        end
      end else if (one_read) begin
        if (want_two[b] && room_two[b]) begin
          reads = 3'd2;
        end else if (want[b]) begin
          reads = 3'd1;
        end
      end
    end

    assign queued_next = {1'b0, queued[b]} - 3'(queued[b] != 2'd0) + reads;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[b] <= 2'd0;
      end else begin
        queued[b] <= queued_next[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert (queued_next <= 3'd2)
          else $error("sce_merge_compactor: bank %0d copy holds %0d reads", b, queued_next);
      end
    end
  end

  // AGE UPDATE
  // Rounds are compared by their difference in SPREAD_BITS bits. The lane
  // queues and the compactor stall bound the difference well inside that.
  for (genvar l = 0; l < LANES; l++) begin : g_round
    always_ff @(posedge clk) begin
      if (!rst_n || pass_end) begin
        round[l] <= '0;
      end else if (issue[l]) begin
        round[l] <= round[l] + 1'b1;
      end
    end
  end

  for (genvar low = 0; low < LANES; low++) begin : g_older_row
    for (genvar high = low + 1; high < LANES; high++) begin : g_older
      logic signed [SPREAD_BITS-1:0] difference;   // round of low less round of high
      logic                          older_next;

      assign difference = SPREAD_BITS'(round[low]) - SPREAD_BITS'(round[high]);

      always_comb begin
        case ({issue[low], issue[high]})
          2'b10:   older_next = (difference < 0);
          2'b01:   older_next = (difference <= 1);
          default: older_next = (difference <= 0);
        endcase
      end

      always_ff @(posedge clk) begin
        if (!rst_n || pass_end) begin
          older[pair(low, high)] <= 1'b1;
        end else begin
          older[pair(low, high)] <= older_next;
        end
      end

      always_ff @(posedge clk) begin
        if (reset_seen && rst_n) begin
          assert ((round[low] + ROUND_BITS'(7) >= round[high]) && (round[high] + ROUND_BITS'(7) >= round[low]))
            else $error("sce_merge_compactor: lanes %0d and %0d drifted apart", low, high);
          assert (older[pair(low, high)] == (round[low] <= round[high]))
            else $error("sce_merge_compactor: age of lanes %0d and %0d is wrong", low, high);
        end
      end
    end
  end

  // ROWS TO THE SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idx_valid <= '0;
    end else begin
      idx_valid <= issue;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_index
    always_ff @(posedge clk) begin
      idx_row[9*l +: 9] <= head_row[l];
      idx_pred[l] <= head_pred_bit[l];
    end
  end

  // PASS PROGRESS
  // The count of a word is added one cycle after its load, which is still
  // before the word can be seen as finished.
  logic       counted;
  logic [9:0] expected;
  logic [9:0] arrived;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pass_end) begin
      expected <= '0;
      arrived <= '0;
    end else begin
      expected <= expected + (counted ? {3'b0, cur_total} : 10'd0);
      arrived <= arrived + 10'($countones(result_valid));
    end
  end

  assign drained = (words_loaded == 4'(SLICE_WORDS)) && !cur_valid && !counted && (arrived == expected);

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && cur_valid) begin
      assert (last_group == (rest_next == '0))
        else $error("sce_merge_compactor: row count of the word is wrong");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(word_valid && fifo_full && !(load && !bypass)))
        else $error("sce_merge_compactor: mask word without a credit");
    end
  end

endmodule

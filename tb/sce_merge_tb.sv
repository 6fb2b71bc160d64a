// Self-checking testbench of the merge unit alone, with the top and the four slices modelled at its ports.
module sce_merge_tb;

  import sce_pkg::*;

  // BENCH LIMITS
  localparam int PASS_LIMIT = 4000;      // cycles from a pass start to pass_done
  localparam int ERROR_LIMIT = 10;
  localparam int DELAY_SLOTS = 16;       // result schedule, longer than SLICE_LATENCY
  localparam int RESULT_HOLD = 2;        // cycles a slice still drives res after rst_n falls

  // PORTS
  logic                clk = 1'b1;
  logic                rst_n = 1'b0;
  logic                scan_en = 1'b0;
  logic [3:0]          scan_in = '0;
  logic [3:0]          scan_out;

  logic                pass_valid = 1'b0;
  logic                pass_proj = 1'b0;
  logic [3:0]          pass_op = '0;
  logic [1:0]          pass_nreads = '0;
  logic [1:0]          pass_col_a = '0;
  logic [1:0]          pass_col_b = '0;
  logic [31:0]         pass_imm = '0;
  logic                pass_fill = 1'b0;
  logic                pass_done;

  logic                mask_valid = 1'b0;
  logic [1:0]          mask_slice = '0;
  logic [63:0]         mask_active = '0;
  logic [63:0]         mask_pred = '0;
  logic [3:0]          mask_credit;

  logic                selw_valid;
  logic [4:0]          selw_index;
  logic [63:0]         selw_data;

  logic                slice_pass_valid [SLICES];
  logic                slice_pass_proj [SLICES];
  logic [3:0]          slice_pass_op [SLICES];
  logic [1:0]          slice_pass_nreads [SLICES];
  logic [1:0]          slice_pass_col_a [SLICES];
  logic [1:0]          slice_pass_col_b [SLICES];
  logic [31:0]         slice_pass_imm [SLICES];
  logic [LANES-1:0]    idx_valid [SLICES];
  logic [9*LANES-1:0]  idx_row [SLICES];
  logic [LANES-1:0]    idx_pred [SLICES];
  logic [LANES-1:0]    res_valid [SLICES];
  logic [9*LANES-1:0]  res_row [SLICES];
  logic [32*LANES-1:0] res_data [SLICES];
  logic [LANES-1:0]    res_bit [SLICES];

  logic                pout_req = 1'b0;
  logic [7:0]          pout_addr = '0;
  logic                pout_valid;
  logic [255:0]        pout_data;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      res_valid[s] = '0;
      res_row[s] = '0;
      res_data[s] = '0;
      res_bit[s] = '0;
    end
  end

  sce_merge dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pass_valid    (pass_valid),
    .pass_proj     (pass_proj),
    .pass_op       (pass_op),
    .pass_nreads   (pass_nreads),
    .pass_col_a    (pass_col_a),
    .pass_col_b    (pass_col_b),
    .pass_imm      (pass_imm),
    .pass_fill     (pass_fill),
    .pass_done     (pass_done),
    .mask_valid    (mask_valid),
    .mask_slice    (mask_slice),
    .mask_active   (mask_active),
    .mask_pred     (mask_pred),
    .mask_credit   (mask_credit),
    .selw_valid    (selw_valid),
    .selw_index    (selw_index),
    .selw_data     (selw_data),
    .s0_pass_valid (slice_pass_valid[0]),
    .s0_pass_proj  (slice_pass_proj[0]),
    .s0_pass_op    (slice_pass_op[0]),
    .s0_pass_nreads(slice_pass_nreads[0]),
    .s0_pass_col_a (slice_pass_col_a[0]),
    .s0_pass_col_b (slice_pass_col_b[0]),
    .s0_pass_imm   (slice_pass_imm[0]),
    .s0_idx_valid  (idx_valid[0]),
    .s0_idx_row    (idx_row[0]),
    .s0_idx_pred   (idx_pred[0]),
    .s0_res_valid  (res_valid[0]),
    .s0_res_row    (res_row[0]),
    .s0_res_data   (res_data[0]),
    .s0_res_bit    (res_bit[0]),
    .s1_pass_valid (slice_pass_valid[1]),
    .s1_pass_proj  (slice_pass_proj[1]),
    .s1_pass_op    (slice_pass_op[1]),
    .s1_pass_nreads(slice_pass_nreads[1]),
    .s1_pass_col_a (slice_pass_col_a[1]),
    .s1_pass_col_b (slice_pass_col_b[1]),
    .s1_pass_imm   (slice_pass_imm[1]),
    .s1_idx_valid  (idx_valid[1]),
    .s1_idx_row    (idx_row[1]),
    .s1_idx_pred   (idx_pred[1]),
    .s1_res_valid  (res_valid[1]),
    .s1_res_row    (res_row[1]),
    .s1_res_data   (res_data[1]),
    .s1_res_bit    (res_bit[1]),
    .s2_pass_valid (slice_pass_valid[2]),
    .s2_pass_proj  (slice_pass_proj[2]),
    .s2_pass_op    (slice_pass_op[2]),
    .s2_pass_nreads(slice_pass_nreads[2]),
    .s2_pass_col_a (slice_pass_col_a[2]),
    .s2_pass_col_b (slice_pass_col_b[2]),
    .s2_pass_imm   (slice_pass_imm[2]),
    .s2_idx_valid  (idx_valid[2]),
    .s2_idx_row    (idx_row[2]),
    .s2_idx_pred   (idx_pred[2]),
    .s2_res_valid  (res_valid[2]),
    .s2_res_row    (res_row[2]),
    .s2_res_data   (res_data[2]),
    .s2_res_bit    (res_bit[2]),
    .s3_pass_valid (slice_pass_valid[3]),
    .s3_pass_proj  (slice_pass_proj[3]),
    .s3_pass_op    (slice_pass_op[3]),
    .s3_pass_nreads(slice_pass_nreads[3]),
    .s3_pass_col_a (slice_pass_col_a[3]),
    .s3_pass_col_b (slice_pass_col_b[3]),
    .s3_pass_imm   (slice_pass_imm[3]),
    .s3_idx_valid  (idx_valid[3]),
    .s3_idx_row    (idx_row[3]),
    .s3_idx_pred   (idx_pred[3]),
    .s3_res_valid  (res_valid[3]),
    .s3_res_row    (res_row[3]),
    .s3_res_data   (res_data[3]),
    .s3_res_bit    (res_bit[3]),
    .pout_req      (pout_req),
    .pout_addr     (pout_addr),
    .pout_valid    (pout_valid),
    .pout_data     (pout_data)
  );

  // RUN SETTINGS
  int  seed = 1;
  int  passes = 200;
  int  reset_percent = 20;               // chance that a pass is cut by a reset
  int  gap_percent = 30;                 // chance of an idle cycle before a mask word
  real period_ns = 1.0;

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic int unsigned draw(int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  function automatic logic [63:0] draw_word();
    return {32'(draw(32'hFFFF_FFFF)), 32'(draw(32'hFFFF_FFFF))};
  endfunction

  // ERRORS AND COUNTS
  int cycle = 0;
  int errors = 0;
  int rows_checked = 0;
  int words_checked = 0;
  int reads_checked = 0;
  int resets = 0;
  int early_passes = 0;                  // passes started in the first cycle out of reset

  task automatic stop();
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL (%0d errors, stopped at the limit)", errors);
      stop();
    end
  endtask

  // COLUMN CONTENTS
  // Each slice row holds a fixed value in each column. Small values in column 3
  // make the comparisons come out both ways.
  logic [31:0] salt;

  function automatic logic [31:0] column_value(int slice, logic [1:0] column, logic [8:0] row);
    logic [31:0] value;
    value = 32'((slice * 4 + int'(column)) * SLICE_ROWS + int'(row)) * 32'h9E37_79B1 ^ salt;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    value = value ^ (value >> 13);
    if (column == 2'd3) begin
      value = 32'($signed(value) >>> 28);
    end
    return value;
  endfunction

  // OPERATIONS
  function automatic logic filter_bit(logic [3:0] op, logic [31:0] a, logic [31:0] b, logic pred);
    case (op)
      OP_EQ:    return a == b;
      OP_NE:    return a != b;
      OP_LT:    return $signed(a) < $signed(b);
      OP_LE:    return $signed(a) <= $signed(b);
      OP_GT:    return $signed(a) > $signed(b);
      OP_GE:    return $signed(a) >= $signed(b);
      OP_LTU:   return a < b;
      OP_LEU:   return a <= b;
      OP_GTU:   return a > b;
      OP_GEU:   return a >= b;
      OP_PRED:  return pred;
      OP_NPRED: return !pred;
      default:  return 1'bx;
    endcase
  endfunction

  function automatic logic [31:0] project_value(logic [3:0] op, logic [31:0] a, logic [31:0] b, logic pred);
    case (op)
      OP_ADD:  return a + b;
      OP_SUB:  return a - b;
      OP_MIN:  return $signed(a) < $signed(b) ? a : b;
      OP_MAX:  return $signed(a) > $signed(b) ? a : b;
      OP_MINU: return a < b ? a : b;
      OP_MAXU: return a > b ? a : b;
      OP_SEL:  return pred ? a : b;
      default: return 'x;
    endcase
  endfunction

  typedef struct {
    logic        proj;
    logic [3:0]  op;
    logic [1:0]  nreads;
    logic [1:0]  col_a;
    logic [1:0]  col_b;
    logic [31:0] imm;
    logic        fill;
  } pass_t;

  // The value or bit that a slice computes for one of its rows.
  function automatic logic [32:0] row_result(pass_t pass, int slice, logic [8:0] row, logic pred);
    logic [31:0] a;
    logic [31:0] b;
    a = column_value(slice, pass.col_a, row);
    b = pass.nreads == 2'd2 ? column_value(slice, pass.col_b, row) : pass.imm;
    if (pass.proj) begin
      return {1'b0, project_value(pass.op, a, b, pred)};
    end
    return {filter_bit(pass.op, a, b, pred), 32'd0};
  endfunction

  // PASS UNDER TEST
  pass_t       pass;
  bit          in_pass = 1'b0;
  bit          pass_sent = 1'b0;          // descriptor seen at the slice ports
  int          pass_number = 0;
  int          pass_start = 0;
  logic [63:0] active [WORDS];
  logic [63:0] pred [WORDS];
  logic [63:0] expected_word [WORDS];
  bit          word_seen [WORDS];
  int          words_sent [SLICES];
  int          credits [SLICES];
  int          rows_left;
  int          last_result = 0;
  int          gap_left = 0;
  int          reset_at = -1;             // cycle in which rst_n falls

  // rows each lane must issue, in order: {pred, row}
  logic [9:0]  lane_rows [SLICES][LANES][$];
  int          queued_reads [SLICES][BANKS];

  // SLICE RESULTS IN FLIGHT
  bit          due_valid [DELAY_SLOTS][SLICES][LANES];
  logic [8:0]  due_row [DELAY_SLOTS][SLICES][LANES];
  logic [32:0] due_result [DELAY_SLOTS][SLICES][LANES];
  pass_t       slice_pass [SLICES];

  // PARTIAL OUTPUTS
  logic [31:0] partial [ROWS];
  bit          partial_known [ROWS];
  int          read_due [$];              // {cycle, address} of each read in flight
  int          reads_left = 0;
  int          read_next = 0;

  // RESET STATE
  int          reset_left = 0;
  logic        reset_sampled = 1'b1;      // rst_n at the last rising edge
  bit          start_now = 1'b0;          // start a pass in the first cycle out of reset

  // PASS CHOICE
  task automatic choose_pass();
    int shape;

    pass.proj = draw(100) < 45;
    if (pass.proj) begin
      pass.op = 4'(draw(7));
      pass.nreads = draw(2) ? 2'd2 : 2'd1;
      pass.fill = 1'b0;
    end else begin
      pass.op = 4'(draw(12));
      pass.nreads = pass.op inside {OP_PRED, OP_NPRED} ? 2'd0 : (draw(2) ? 2'd2 : 2'd1);
      pass.fill = draw(2) != 0;
    end
    pass.col_a = 2'(draw(4));
    pass.col_b = 2'(draw(4));
    pass.imm = draw(4) == 0 ? 32'(draw(32'hFFFF_FFFF)) : 32'($signed(4'(draw(16))));

    // Shapes that crowd one bank or one lane as well as plain densities.
    shape = draw(8);
    for (int w = 0; w < WORDS; w++) begin
      case (draw(4) == 0 ? draw(8) : shape)
        0: active[w] = '1;
        1: active[w] = draw_word();
        2: active[w] = draw_word() & draw_word() & draw_word();
        3: active[w] = 64'h0101_0101_0101_0101 << draw(8);
        4: active[w] = draw_word() & {8{8'h11 << draw(4)}};
        5: active[w] = draw(3) == 0 ? '0 : draw_word() | draw_word();
        6: active[w] = 64'(1) << draw(64);
        default: active[w] = draw_word() & {8{8'(draw(256))}};
      endcase
      pred[w] = draw_word();
    end
  endtask

  // PASS START
  // The first mask word may go out in the cycle of the descriptor itself.
  task automatic start_pass();
    logic [32:0] result;
    logic [8:0]  row;
    int          slice;
    int          dense [SLICES];

    choose_pass();
    pass_number++;
    pass_start = cycle;
    in_pass = 1'b1;
    pass_sent = 1'b0;
    rows_left = 0;
    last_result = cycle;
    gap_left = draw(3);
    if (draw(100) < reset_percent) begin
      reset_at = cycle + 1 + draw(pass.proj ? 300 : 120);
    end

    for (int s = 0; s < SLICES; s++) begin
      words_sent[s] = 0;
      credits[s] = MASK_DEPTH;
      dense[s] = 0;
      for (int l = 0; l < LANES; l++) begin
        lane_rows[s][l].delete();
      end
    end

    for (int w = 0; w < WORDS; w++) begin
      slice = w / (SLICE_ROWS / 64);
      word_seen[w] = 1'b0;
      expected_word[w] = {64{pass.fill}} & ~active[w];
      for (int i = 0; i < 64; i++) begin
        if (active[w][i]) begin
          row = 9'((w % (SLICE_ROWS / 64)) * 64 + i);
          lane_rows[slice][dense[slice] % LANES].push_back({pred[w][i], row});
          dense[slice]++;
          rows_left++;
          result = row_result(pass, slice, row, pred[w][i]);
          expected_word[w][i] = result[32];
          if (pass.proj) begin
            partial[w * 64 + i] = result[31:0];
            partial_known[w * 64 + i] = 1'b1;
          end
        end
      end
    end

    pass_valid = 1'b1;
    pass_proj = pass.proj;
    pass_op = pass.op;
    pass_nreads = pass.nreads;
    pass_col_a = pass.col_a;
    pass_col_b = pass.col_b;
    pass_imm = pass.imm;
    pass_fill = pass.fill;
  endtask

  // A pass cut by a reset may have written any of its rows.
  task automatic abandon_pass();
    if (in_pass && pass.proj) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int i = 0; i < 64; i++) begin
          if (active[w][i]) begin
            partial_known[w * 64 + i] = 1'b0;
          end
        end
      end
    end
    in_pass = 1'b0;
    reset_at = -1;
  endtask

  // MASK WORDS
  // Words go to the slices in turn, each word only against a credit.
  int mask_turn = 0;

  task automatic send_mask();
    int slice;
    int word;

    mask_valid = 1'b0;
    mask_active = draw_word();
    mask_pred = draw_word();
    mask_slice = 2'(draw(4));
    if (!in_pass) begin
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    for (int step = 0; step < SLICES; step++) begin
      slice = (mask_turn + step) % SLICES;
      if (words_sent[slice] < SLICE_ROWS / 64 && credits[slice] > 0) begin
        word = slice * (SLICE_ROWS / 64) + words_sent[slice];
        mask_valid = 1'b1;
        mask_slice = 2'(slice);
        mask_active = active[word];
        mask_pred = pred[word];
        words_sent[slice]++;
        credits[slice]--;
        mask_turn = slice + 1;
        gap_left = draw(100) < gap_percent ? 1 + draw(2) : 0;
        return;
      end
    end
  endtask

  // SLICE RESULT PORTS
  task automatic drive_results();
    int slot;

    slot = cycle % DELAY_SLOTS;
    for (int s = 0; s < SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        res_valid[s][l] = due_valid[slot][s][l];
        res_row[s][9*l +: 9] = due_valid[slot][s][l] ? due_row[slot][s][l] : 9'(draw(512));
        res_data[s][32*l +: 32] = due_valid[slot][s][l] ? due_result[slot][s][l][31:0] : 32'(draw(32'hFFFF_FFFF));
        res_bit[s][l] = due_valid[slot][s][l] ? due_result[slot][s][l][32] : 1'(draw(2));
        due_valid[slot][s][l] = 1'b0;
      end
    end
  endtask

  task automatic drop_results();
    for (int slot = 0; slot < DELAY_SLOTS; slot++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          due_valid[slot][s][l] = 1'b0;
        end
      end
    end
  endtask

  // PARTIAL-OUTPUT READS
  task automatic drive_reads();
    pout_req = 1'b0;
    pout_addr = 8'(draw(256));
    if (reads_left > 0) begin
      pout_req = 1'b1;
      pout_addr = 8'(read_next);
      read_due.push_back(((cycle + POUT_LATENCY) << 8) | read_next);
      read_next = (read_next + 1) % POUT_BEATS;
      reads_left--;
    end
  endtask

  // DRIVE AT THE FALLING EDGE
  task automatic drive();
    cycle++;
    pass_valid = 1'b0;
    pass_proj = 1'(draw(2));
    pass_op = 4'(draw(16));
    pass_imm = 32'(draw(32'hFFFF_FFFF));

    if (reset_at == cycle) begin
      reset_left = RESET_MIN_CYCLES;
    end
    if (reset_left > 0) begin
      if (reset_left == RESET_MIN_CYCLES) begin
        resets++;
        abandon_pass();
        read_due.delete();
        reads_left = 0;
        start_now = 1'b1;
      end
      if (reset_left == RESET_MIN_CYCLES - RESULT_HOLD) begin
        drop_results();
      end
      rst_n = 1'b0;
      reset_left--;
      drive_results();
      mask_valid = 1'b0;
      pout_req = 1'b0;
      return;
    end
    rst_n = 1'b1;

    // The first cycle out of reset starts a pass or a read of every bank, which
    // must find the rows written before the reset.
    if (start_now) begin
      start_now = 1'b0;
      if (draw(3) == 0) begin
        reads_left = POUT_BEATS;
        read_next = 0;
      end else if (pass_number < passes) begin
        start_pass();
        early_passes++;
      end
    end else if (!in_pass && reads_left == 0 && read_due.size() == 0) begin
      if (pass_number >= passes) begin
        finish_run();
      end else if (draw(4) == 0) begin
        reads_left = 8;
        read_next = draw(POUT_BEATS);
      end else if (draw(3) == 0) begin
        reset_at = cycle + 1;
      end else begin
        start_pass();
      end
    end

    send_mask();
    drive_results();
    drive_reads();
  endtask

  // CHECK BEFORE THE RISING EDGE
  task automatic observe();
    logic [3:0] banks_taken [BANKS];
    bit         bank_used [BANKS];

    // Outputs follow the edge that sampled rst_n, so a reset shows one cycle
    // after rst_n falls.
    if (cycle > 1 && $isunknown({pass_done, mask_credit, selw_valid, pout_valid})) begin
      fail("unknown control output");
    end
    if (!reset_sampled) begin
      if (pass_done !== 1'b0 || mask_credit !== '0 || selw_valid !== 1'b0 || pout_valid !== 1'b0) begin
        fail("a control output is high in reset");
      end
      for (int s = 0; s < SLICES; s++) begin
        if (slice_pass_valid[s] !== 1'b0 || idx_valid[s] !== '0) begin
          fail($sformatf("slice %0d: pass or row valid in reset", s));
        end
        for (int b = 0; b < BANKS; b++) begin
          queued_reads[s][b] = 0;
        end
      end
    end
    reset_sampled = rst_n;
    if (!rst_n) begin
      return;
    end

    // pass descriptor at the slice ports
    for (int s = 0; s < SLICES; s++) begin
      if (slice_pass_valid[s] === 1'b1) begin
        if (!in_pass || pass_sent && s == 0) begin
          fail($sformatf("slice %0d: pass_valid outside a pass, or twice", s));
        end
        slice_pass[s].proj = slice_pass_proj[s];
        slice_pass[s].op = slice_pass_op[s];
        slice_pass[s].nreads = slice_pass_nreads[s];
        slice_pass[s].col_a = slice_pass_col_a[s];
        slice_pass[s].col_b = slice_pass_col_b[s];
        slice_pass[s].imm = slice_pass_imm[s];
        if ({slice_pass_proj[s], slice_pass_op[s], slice_pass_nreads[s], slice_pass_col_a[s], slice_pass_col_b[s],
             slice_pass_imm[s]} !== {pass.proj, pass.op, pass.nreads, pass.col_a, pass.col_b, pass.imm}) begin
          fail($sformatf("slice %0d: pass descriptor differs from the one sent", s));
        end
      end
    end
    if (slice_pass_valid[0] === 1'b1) begin
      pass_sent = 1'b1;
    end
    for (int s = 1; s < SLICES; s++) begin
      if (slice_pass_valid[s] !== slice_pass_valid[0]) begin
        fail($sformatf("slice %0d: pass_valid differs from slice 0", s));
      end
    end

    // rows to the slices
    for (int b = 0; b < BANKS; b++) begin
      bank_used[b] = 1'b0;
    end
    for (int s = 0; s < SLICES; s++) begin
      if ($isunknown(idx_valid[s])) begin
        fail($sformatf("slice %0d: idx_valid unknown", s));
        continue;
      end
      for (int b = 0; b < BANKS; b++) begin
        banks_taken[b] = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (idx_valid[s][l]) begin
          take_row(s, l, banks_taken, bank_used);
        end
      end

      // A bank queue holds at most two reads after the one it issues.
      for (int b = 0; b < BANKS; b++) begin
        if (queued_reads[s][b] > 0) begin
          queued_reads[s][b]--;
        end
        queued_reads[s][b] += int'(banks_taken[b]) * int'(slice_pass[s].nreads);
        if (queued_reads[s][b] > 2) begin
          fail($sformatf("slice %0d bank %0d: %0d reads queued", s, b, queued_reads[s][b]));
        end
      end
    end

    // credits and result words
    for (int s = 0; s < SLICES; s++) begin
      if (mask_credit[s]) begin
        credits[s]++;
        if (!in_pass || credits[s] > MASK_DEPTH) begin
          fail($sformatf("slice %0d: credit with no word taken", s));
        end
      end
    end
    // pass_done comes after the last result word, never with it
    if (pass_done) begin
      end_pass();
    end
    if (selw_valid) begin
      take_word();
    end
    if (pout_valid || read_due.size() != 0) begin
      take_read();
    end

    // watchdog
    if (cycle > passes * PASS_LIMIT) begin
      fail($sformatf("%0d passes of %0d after %0d cycles", pass_number, passes, cycle));
      $display("BENCH FAIL (%0d errors)", errors);
      stop();
    end
    if (in_pass && cycle - pass_start > PASS_LIMIT) begin
      $display("pass %0d: %0d rows not issued, words sent %0d %0d %0d %0d", pass_number, rows_left,
               words_sent[0], words_sent[1], words_sent[2], words_sent[3]);
      fail($sformatf("pass %0d: no pass_done after %0d cycles", pass_number, PASS_LIMIT));
      $display("BENCH FAIL (%0d errors)", errors);
      stop();
    end
  endtask

  // A row must be the oldest one left in its lane, and in a projection no two
  // rows of any slices may meet on one partial-output bank.
  task automatic take_row(int slice, int lane, ref logic [3:0] banks_taken [BANKS], ref bit bank_used [BANKS]);
    logic [8:0]  row;
    logic [9:0]  expected;
    logic [32:0] result;
    int          slot;

    row = idx_row[slice][9*lane +: 9];
    if (!in_pass || !pass_sent) begin
      fail($sformatf("slice %0d lane %0d: row %0d before the pass descriptor or outside a pass", slice, lane, row));
      return;
    end
    if (lane_rows[slice][lane].size() == 0) begin
      fail($sformatf("slice %0d lane %0d: row %0d is not expected", slice, lane, row));
      return;
    end
    expected = lane_rows[slice][lane].pop_front();
    rows_left--;
    rows_checked++;
    if ({idx_pred[slice][lane], row} !== expected) begin
      fail($sformatf("slice %0d lane %0d: row %0d pred %b, expected row %0d pred %b", slice, lane, row,
                     idx_pred[slice][lane], expected[8:0], expected[9]));
    end
    banks_taken[row[2:0]]++;
    if (pass.proj) begin
      if (bank_used[row[2:0]]) begin
        fail($sformatf("slice %0d lane %0d: row %0d meets another row on partial-output bank %0d", slice, lane, row,
                       row[2:0]));
      end
      bank_used[row[2:0]] = 1'b1;
    end

    result = row_result(slice_pass[slice], slice, row, idx_pred[slice][lane]);
    slot = (cycle + SLICE_LATENCY) % DELAY_SLOTS;
    due_valid[slot][slice][lane] = 1'b1;
    due_row[slot][slice][lane] = row;
    due_result[slot][slice][lane] = result;
    last_result = cycle + SLICE_LATENCY;
  endtask

  task automatic take_word();
    int index;

    index = int'(selw_index);
    if (!in_pass || pass.proj) begin
      fail($sformatf("result word %0d outside a filter pass", index));
      return;
    end
    if (word_seen[index]) begin
      fail($sformatf("result word %0d sent twice", index));
      return;
    end
    word_seen[index] = 1'b1;
    words_checked++;
    if (selw_data !== expected_word[index]) begin
      fail($sformatf("result word %0d: got %016h expected %016h", index, selw_data, expected_word[index]));
    end
  endtask

  task automatic take_read();
    int          due;
    int          address;
    int          row;
    logic [31:0] value;

    due = read_due.size() != 0 ? read_due[0] >> 8 : -1;
    if (pout_valid !== (due == cycle)) begin
      fail($sformatf("pout_valid is %b, a read is due in cycle %0d", pout_valid, due));
    end
    if (due != cycle) begin
      return;
    end
    address = read_due.pop_front() & 8'hFF;
    for (int bank = 0; bank < BANKS; bank++) begin
      row = address * BANKS + bank;
      value = pout_data[32*bank +: 32];
      reads_checked += int'(partial_known[row]);
      if (partial_known[row] && value !== partial[row]) begin
        fail($sformatf("partial output of row %0d: got %08h expected %08h", row, value, partial[row]));
      end
    end
  endtask

  task automatic end_pass();
    if (!in_pass) begin
      fail("pass_done outside a pass");
      return;
    end
    if (rows_left != 0) begin
      fail($sformatf("pass %0d: pass_done with %0d rows not issued", pass_number, rows_left));
    end
    if (cycle <= last_result) begin
      fail($sformatf("pass %0d: pass_done before the last result", pass_number));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (words_sent[s] != SLICE_ROWS / 64 || credits[s] != MASK_DEPTH) begin
        fail($sformatf("pass %0d: slice %0d has %0d credits back after %0d words", pass_number, s, credits[s],
                       words_sent[s]));
      end
    end
    if (!pass.proj) begin
      foreach (word_seen[index]) begin
        if (!word_seen[index]) begin
          fail($sformatf("pass %0d: result word %0d never sent", pass_number, index));
        end
      end
    end
    in_pass = 1'b0;
    reset_at = -1;

    // Every partial output is read back after a projection.
    if (pass.proj) begin
      reads_left = POUT_BEATS;
      read_next = 0;
    end
  endtask

  // VERDICT
  task automatic finish_run();
    $display("%0d passes in %0d cycles, %0d after a reset of %0d; %0d rows, %0d result words, %0d partial outputs checked",
             pass_number, cycle, early_passes, resets, rows_checked, words_checked, reads_checked);
    if (errors > 0) begin
      $display("BENCH FAIL (%0d errors)", errors);
    end else begin
      $display("BENCH PASS");
    end
    stop();
  endtask

  // CLOCK
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  // MAIN LOOP
  // Inputs change at the falling edge and outputs are sampled a quarter period
  // before the rising edge.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("passes=%d", passes));
    void'($value$plusargs("resets=%d", reset_percent));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    salt = 32'(draw(32'hFFFF_FFFF));
    for (int row = 0; row < ROWS; row++) begin
      partial_known[row] = 1'b0;
    end
    drop_results();
    reset_left = RESET_MIN_CYCLES;
    forever begin
      @(negedge clk);
      drive();
      #(period_ns * 0.25 * 1ns);
      observe();
    end
  end

endmodule

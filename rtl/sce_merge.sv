// Compaction and merge unit with its eight partial-output banks.
module sce_merge
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]           scan_in,       // joined when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]           scan_out,

  input  logic                 pass_valid,
  input  logic                 pass_proj,
  input  logic [3:0]           pass_op,
  input  logic [1:0]           pass_nreads,
  input  logic [1:0]           pass_col_a,
  input  logic [1:0]           pass_col_b,
  input  logic [31:0]          pass_imm,
  input  logic                 pass_fill,
  output logic                 pass_done,

  input  logic                 mask_valid,
  input  logic [1:0]           mask_slice,
  input  logic [63:0]          mask_active,
  input  logic [63:0]          mask_pred,
  output logic [3:0]           mask_credit,

  output logic                 selw_valid,
  output logic [4:0]           selw_index,
  output logic [63:0]          selw_data,

  output logic                 s0_pass_valid,
  output logic                 s0_pass_proj,
  output logic [3:0]           s0_pass_op,
  output logic [1:0]           s0_pass_nreads,
  output logic [1:0]           s0_pass_col_a,
  output logic [1:0]           s0_pass_col_b,
  output logic [31:0]          s0_pass_imm,
  output logic [LANES-1:0]     s0_idx_valid,
  output logic [9*LANES-1:0]   s0_idx_row,
  output logic [LANES-1:0]     s0_idx_pred,
  input  logic [LANES-1:0]     s0_res_valid,
  input  logic [9*LANES-1:0]   s0_res_row,
  input  logic [32*LANES-1:0]  s0_res_data,
  input  logic [LANES-1:0]     s0_res_bit,

  output logic                 s1_pass_valid,
  output logic                 s1_pass_proj,
  output logic [3:0]           s1_pass_op,
  output logic [1:0]           s1_pass_nreads,
  output logic [1:0]           s1_pass_col_a,
  output logic [1:0]           s1_pass_col_b,
  output logic [31:0]          s1_pass_imm,
  output logic [LANES-1:0]     s1_idx_valid,
  output logic [9*LANES-1:0]   s1_idx_row,
  output logic [LANES-1:0]     s1_idx_pred,
  input  logic [LANES-1:0]     s1_res_valid,
  input  logic [9*LANES-1:0]   s1_res_row,
  input  logic [32*LANES-1:0]  s1_res_data,
  input  logic [LANES-1:0]     s1_res_bit,

  output logic                 s2_pass_valid,
  output logic                 s2_pass_proj,
  output logic [3:0]           s2_pass_op,
  output logic [1:0]           s2_pass_nreads,
  output logic [1:0]           s2_pass_col_a,
  output logic [1:0]           s2_pass_col_b,
  output logic [31:0]          s2_pass_imm,
  output logic [LANES-1:0]     s2_idx_valid,
  output logic [9*LANES-1:0]   s2_idx_row,
  output logic [LANES-1:0]     s2_idx_pred,
  input  logic [LANES-1:0]     s2_res_valid,
  input  logic [9*LANES-1:0]   s2_res_row,
  input  logic [32*LANES-1:0]  s2_res_data,
  input  logic [LANES-1:0]     s2_res_bit,

  output logic                 s3_pass_valid,
  output logic                 s3_pass_proj,
  output logic [3:0]           s3_pass_op,
  output logic [1:0]           s3_pass_nreads,
  output logic [1:0]           s3_pass_col_a,
  output logic [1:0]           s3_pass_col_b,
  output logic [31:0]          s3_pass_imm,
  output logic [LANES-1:0]     s3_idx_valid,
  output logic [9*LANES-1:0]   s3_idx_row,
  output logic [LANES-1:0]     s3_idx_pred,
  input  logic [LANES-1:0]     s3_res_valid,
  input  logic [9*LANES-1:0]   s3_res_row,
  input  logic [32*LANES-1:0]  s3_res_data,
  input  logic [LANES-1:0]     s3_res_bit,
  input  logic                 pout_req,
  input  logic [7:0]           pout_addr,
  output logic                 pout_valid,
  output logic [255:0]         pout_data
);

  // Checks wait for the first reset, because from a random start the state
  // means nothing. Only assertions read this.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int WORD_SLOTS = 3;   // filter words in flight in each slice

  assign scan_out = '0;

  // PASS DESCRIPTOR IN
  logic        pass_start;
  logic        start_proj;
  logic [3:0]  start_op;
  logic [1:0]  start_nreads;
  logic [1:0]  start_col_a;
  logic [1:0]  start_col_b;
  logic [31:0] start_imm;
  logic        start_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
    end else begin
      pass_start <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    start_proj <= pass_proj;
    start_op <= pass_op;
    start_nreads <= pass_nreads;
    start_col_a <= pass_col_a;
    start_col_b <= pass_col_b;
    start_imm <= pass_imm;
    start_fill <= pass_fill;
  end

  // PASS STATE
  // The pass fields that the merge itself needs are read from the registers
  // that drive the slice ports.
  logic        pass_active;
  logic        pass_end;
  logic        fill;
  logic        live;
  logic        mode_proj;
  logic        slice_pass_valid;
  logic        slice_pass_proj;
  logic [3:0]  slice_pass_op;
  logic [1:0]  slice_pass_nreads;
  logic [1:0]  slice_pass_col_a;
  logic [1:0]  slice_pass_col_b;
  logic [31:0] slice_pass_imm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      fill <= 1'b0;
      slice_pass_valid <= 1'b0;
      slice_pass_proj <= 1'b0;
      slice_pass_op <= 4'd0;
      slice_pass_nreads <= 2'd0;
      slice_pass_col_a <= 2'd0;
      slice_pass_col_b <= 2'd0;
    end else begin
      slice_pass_valid <= pass_start;
      if (pass_start) begin
        pass_active <= 1'b1;
        fill <= start_fill;
        slice_pass_proj <= start_proj;
        slice_pass_op <= start_op;
        slice_pass_nreads <= start_nreads;
        slice_pass_col_a <= start_col_a;
        slice_pass_col_b <= start_col_b;
      end else if (pass_end) begin
        pass_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      slice_pass_imm <= start_imm;
    end
  end

  // The compactors may take their first word in the start cycle itself. Rows
  // issue two cycles later at the earliest, so issue reads the registered pass.
  assign live = pass_active || pass_start;
  assign mode_proj = pass_start ? start_proj : slice_pass_proj;

  // MASK WORDS IN
  logic        mask_in_valid;
  logic [1:0]  mask_in_slice;
  logic [63:0] mask_in_active;
  logic [63:0] mask_in_pred;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_in_valid <= 1'b0;
    end else begin
      mask_in_valid <= mask_valid;
    end
  end

  always_ff @(posedge clk) begin
    mask_in_slice <= mask_slice;
    mask_in_active <= mask_active;
    mask_in_pred <= mask_pred;
  end

  // RESULTS IN
  logic [LANES-1:0]    res_valid_in [SLICES];
  logic [9*LANES-1:0]  res_row_in [SLICES];
  logic [32*LANES-1:0] res_data_in [SLICES];
  logic [LANES-1:0]    res_bit_in [SLICES];
  logic [LANES-1:0]    res_valid_q [SLICES];
  logic [9*LANES-1:0]  res_row_q [SLICES];
  logic [32*LANES-1:0] res_data_q [SLICES];
  logic [LANES-1:0]    res_bit_q [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_result_in
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        res_valid_q[s] <= '0;
      end else begin
        res_valid_q[s] <= res_valid_in[s];
      end
    end

    always_ff @(posedge clk) begin
      res_row_q[s] <= res_row_in[s];
      res_data_q[s] <= res_data_in[s];
      res_bit_q[s] <= res_bit_in[s];
    end
  end

  // COMPACTORS
  logic [SLICES*BANKS-1:0] request;
  logic [SLICES*BANKS-1:0] grant;
  logic [LANES-1:0]        idx_valid [SLICES];
  logic [9*LANES-1:0]      idx_row [SLICES];
  logic [LANES-1:0]        idx_pred [SLICES];
  logic [SLICES-1:0]       drained;
  logic [SLICES-1:0]       load;
  logic [2:0]              load_word [SLICES];
  logic [63:0]             loaded_active [SLICES];
  logic [6:0]              loaded_count [SLICES];
  logic [WORD_SLOTS-1:0]   slot_busy [SLICES];
  logic [WORD_SLOTS-1:0]   slot_complete [SLICES];
  logic [3*WORD_SLOTS-1:0] slot_word [SLICES];
  logic [64*WORD_SLOTS-1:0] slot_bits [SLICES];
  logic [WORD_SLOTS-1:0]   slot_send [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    sce_merge_compactor u_compactor (
      .clk         (clk),
      .rst_n       (rst_n),
      .live        (live),
      .pass_end    (pass_end),
      .proj        (slice_pass_proj),
      .nreads      (slice_pass_nreads),
      .word_valid  (mask_in_valid && (mask_in_slice == 2'(s))),
      .word_active (mask_in_active),
      .word_pred   (mask_in_pred),
      .credit      (mask_credit[s]),
      .slot_busy   (slot_busy[s]),
      .load        (load[s]),
      .load_word   (load_word[s]),
      .loaded_active(loaded_active[s]),
      .loaded_count(loaded_count[s]),
      .request     (request[BANKS*s +: BANKS]),
      .grant       (grant[BANKS*s +: BANKS]),
      .idx_valid   (idx_valid[s]),
      .idx_row     (idx_row[s]),
      .idx_pred    (idx_pred[s]),
      .result_valid(res_valid_q[s]),
      .drained     (drained[s])
    );

    sce_merge_word_buffer u_words (
      .clk         (clk),
      .rst_n       (rst_n),
      .fill        (fill),
      .load        (load[s] && !mode_proj),
      .load_word   (load_word[s]),
      .loaded_active(loaded_active[s]),
      .loaded_count(loaded_count[s]),
      .result_valid(slice_pass_proj ? '0 : res_valid_q[s]),
      .result_row  (res_row_q[s]),
      .result_bit  (res_bit_q[s]),
      .send        (slot_send[s]),
      .busy        (slot_busy[s]),
      .complete    (slot_complete[s]),
      .slot_word   (slot_word[s]),
      .slot_bits   (slot_bits[s])
    );
  end

  // SLICE PORTS
  assign s0_pass_valid = slice_pass_valid;
  assign s0_pass_proj = slice_pass_proj;
  assign s0_pass_op = slice_pass_op;
  assign s0_pass_nreads = slice_pass_nreads;
  assign s0_pass_col_a = slice_pass_col_a;
  assign s0_pass_col_b = slice_pass_col_b;
  assign s0_pass_imm = slice_pass_imm;
  assign s0_idx_valid = idx_valid[0];
  assign s0_idx_row = idx_row[0];
  assign s0_idx_pred = idx_pred[0];
  assign res_valid_in[0] = s0_res_valid;
  assign res_row_in[0] = s0_res_row;
  assign res_data_in[0] = s0_res_data;
  assign res_bit_in[0] = s0_res_bit;

  assign s1_pass_valid = slice_pass_valid;
  assign s1_pass_proj = slice_pass_proj;
  assign s1_pass_op = slice_pass_op;
  assign s1_pass_nreads = slice_pass_nreads;
  assign s1_pass_col_a = slice_pass_col_a;
  assign s1_pass_col_b = slice_pass_col_b;
  assign s1_pass_imm = slice_pass_imm;
  assign s1_idx_valid = idx_valid[1];
  assign s1_idx_row = idx_row[1];
  assign s1_idx_pred = idx_pred[1];
  assign res_valid_in[1] = s1_res_valid;
  assign res_row_in[1] = s1_res_row;
  assign res_data_in[1] = s1_res_data;
  assign res_bit_in[1] = s1_res_bit;

  assign s2_pass_valid = slice_pass_valid;
  assign s2_pass_proj = slice_pass_proj;
  assign s2_pass_op = slice_pass_op;
  assign s2_pass_nreads = slice_pass_nreads;
  assign s2_pass_col_a = slice_pass_col_a;
  assign s2_pass_col_b = slice_pass_col_b;
  assign s2_pass_imm = slice_pass_imm;
  assign s2_idx_valid = idx_valid[2];
  assign s2_idx_row = idx_row[2];
  assign s2_idx_pred = idx_pred[2];
  assign res_valid_in[2] = s2_res_valid;
  assign res_row_in[2] = s2_res_row;
  assign res_data_in[2] = s2_res_data;
  assign res_bit_in[2] = s2_res_bit;

  assign s3_pass_valid = slice_pass_valid;
  assign s3_pass_proj = slice_pass_proj;
  assign s3_pass_op = slice_pass_op;
  assign s3_pass_nreads = slice_pass_nreads;
  assign s3_pass_col_a = slice_pass_col_a;
  assign s3_pass_col_b = slice_pass_col_b;
  assign s3_pass_imm = slice_pass_imm;
  assign s3_idx_valid = idx_valid[3];
  assign s3_idx_row = idx_row[3];
  assign s3_idx_pred = idx_pred[3];
  assign res_valid_in[3] = s3_res_valid;
  assign res_row_in[3] = s3_res_row;
  assign res_data_in[3] = s3_res_data;
  assign res_bit_in[3] = s3_res_bit;

  // WRITE SLOTS
  sce_merge_write_arbiter u_write_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request),
    .grant  (grant)
  );

  // RESULT WORDS OUT
  // Finished words leave one a cycle, lowest slice and slot first.
  logic [SLICES*WORD_SLOTS-1:0] ready;
  logic [SLICES*WORD_SLOTS-1:0] choice;
  logic [4:0]                   choice_index;
  logic [63:0]                  choice_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_ready
    assign ready[WORD_SLOTS*s +: WORD_SLOTS] = slot_complete[s];
    assign slot_send[s] = choice[WORD_SLOTS*s +: WORD_SLOTS];
  end

  assign choice = ready & (~ready + 1'b1);

  always_comb begin
    choice_index = '0;
    choice_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < WORD_SLOTS; t++) begin
        if (choice[WORD_SLOTS*s + t]) begin
          choice_index = choice_index | {2'(s), slot_word[s][3*t +: 3]};
          choice_data = choice_data | slot_bits[s][64*t +: 64];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selw_valid <= 1'b0;
    end else begin
      selw_valid <= (ready != '0);
    end
  end

  always_ff @(posedge clk) begin
    selw_index <= choice_index;
    selw_data <= choice_data;
  end

  // PASS DONE
  logic words_idle;

  always_comb begin
    words_idle = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      words_idle = words_idle && (slot_busy[s] == '0);
    end
  end

  assign pass_end = pass_active && (drained == '1) && words_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_done <= 1'b0;
    end else begin
      pass_done <= pass_end;
    end
  end

  // SCATTER CROSSBAR
  logic             write_valid [BANKS];
  logic [7:0]       write_addr [BANKS];
  logic [31:0]      write_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_scatter
    logic [SLICES*LANES-1:0] hit;
    logic [7:0]              addr;
    logic [31:0]             data;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        assign hit[LANES*s + l] = slice_pass_proj && res_valid_q[s][l] && (res_row_q[s][9*l +: 3] == 3'(b));
      end
    end

    always_comb begin
      addr = '0;
      data = '0;
      for (int s = 0; s < SLICES; s++) begin
        for (int l = 0; l < LANES; l++) begin
          if (hit[LANES*s + l]) begin
            addr = addr | {2'(s), res_row_q[s][9*l + 3 +: 6]};
            data = data | res_data_q[s][32*l +: 32];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_valid[b] <= 1'b0;
      end else begin
        write_valid[b] <= (hit != '0);
      end
    end

    always_ff @(posedge clk) begin
      write_addr[b] <= addr;
      write_data[b] <= data;
    end

    always_ff @(posedge clk) begin
      if (reset_seen && rst_n) begin
        assert ($countones(hit) <= 1)
          else $error("sce_merge: partial-output bank %0d written twice in one cycle", b);
      end
    end
  end

  // EGRESS READ PORT
  // Request register, SRAM and data register give the read latency.
  if (POUT_LATENCY != 3) begin : g_read_latency
    $error("sce_merge: the read port is built for a POUT_LATENCY of 3");
  end

  logic        read_valid;
  logic [7:0]  read_addr;
  logic        read_pending;
  logic [31:0] bank_rdata [BANKS];
  logic [255:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_pending <= 1'b0;
      pout_valid <= 1'b0;
    end else begin
      read_valid <= pout_req;
      read_pending <= read_valid;
      pout_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= pout_addr;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_read_data
    assign read_data[32*b +: 32] = bank_rdata[b];
  end

  always_ff @(posedge clk) begin
    pout_data <= read_data;
  end

  // PARTIAL-OUTPUT BANKS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sce_sram_256x32 u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (write_valid[b] || read_valid),
      .we     (write_valid[b]),
      .addr   (write_valid[b] ? write_addr[b] : read_addr),
      .wdata  (write_data[b]),
      .rdata  (bank_rdata[b])
    );
  end

  // CHECKS
  logic writing;

  always_comb begin
    writing = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      writing = writing || write_valid[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(read_valid && (live || writing)))
        else $error("sce_merge: partial-output read during a pass");
      assert (!(pass_start && pass_active))
        else $error("sce_merge: pass started before the previous one was done");
    end
  end

endmodule

// Ingest register, config packet decoder and checks, and the load fan-out to the slices.
module sce_top_ingest
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic              checks_on,           // assertions only
  input  logic                 port_rst_n,
  input  logic                 ports_ready,
  input  logic                 batch_busy,         // the loaded batch has not started its drain

  // INGEST PORT
  input  logic [255:0]         ingest_tdata,
  input  logic                 ingest_tuser,
  input  logic                 ingest_tlast,
  input  logic                 ingest_tvalid,
  output logic                 ingest_tready,

  // BATCH HEADER AND PROGRAM WRITES
  output logic [4:0]           header_count,
  output logic [3:0]           header_final,
  output logic                 entries_write,
  output logic [1:0]           entries_beat,
  output logic [255:0]         entries_data,

  // LOAD
  output logic [SLICES-1:0]    load_valid,
  output logic [7:0]           load_addr,
  output logic [255:0]         load_data,
  output logic [SLICES-1:0]    slice_wake,         // a load beat may soon reach this slice

  // BATCH EVENTS
  output logic                 batch_loaded,       // last load beat of an accepted batch
  output logic                 sb_irq
);

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_ENTRIES,
    EXPECT_LOAD
  } phase_t;

  phase_t phase;
  phase_t phase_next;

  // INGEST REGISTER
  // The data register loads on ready alone, so that ingest_tvalid drives only
  // the valid register and not the 256 enables.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_user;
  logic         beat_last;
  logic         beat_taken;

  assign beat_taken = ingest_tvalid && ingest_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (ingest_tready) begin
      beat_data <= ingest_tdata;
      beat_user <= ingest_tuser;
      beat_last <= ingest_tlast;
    end
  end

  // HEADER CHECKS
  logic [4:0] count_field;
  logic [5:0] body_beats;
  logic       header_error;

  assign count_field = beat_data[12:8];
  assign body_beats = (6'(count_field) + 6'd3) >> 2;
  assign header_error = !beat_user
                     || beat_data[7:0] != PACKET_PROGRAM
                     || count_field == 5'd0
                     || count_field > 5'(ENTRIES)
                     || beat_last != (count_field == 5'd0);

  // ENTRY CHECKS
  logic [2:0] entry_beat;                // body beat of the packet, from 0
  logic [2:0] entry_last;                // last body beat
  logic [4:0] entries_left;              // entries from this body beat on
  logic [3:0] entry_used;                // entries of this beat within the program
  logic       seen_branch0;
  logic       seen_branch1;
  logic       body_error;
  logic       branch0_next;
  logic       branch1_next;

  always_comb begin
    logic       proj;
    logic       branch;
    logic [3:0] op;
    logic [1:0] act;
    logic       sel_macro;
    logic       pred_macro;
    logic       out_macro;
    logic       reads_sel;
    logic       reads_pred;

    body_error = !beat_user || beat_last != (entry_beat == entry_last);
    branch0_next = seen_branch0;
    branch1_next = seen_branch1;
    for (int m = 0; m < 4; m++) begin
      op = beat_data[64*m+28 +: 4];
      proj = beat_data[64*m+27];
      branch = beat_data[64*m+26];
      act = beat_data[64*m+24 +: 2];
      sel_macro = beat_data[64*m+23];
      pred_macro = beat_data[64*m+19];
      out_macro = beat_data[64*m+15];
      reads_sel = act != ACT_ALL;
      reads_pred = proj ? op == OP_SEL : (op == OP_PRED || op == OP_NPRED);
      if (entry_used[m]) begin
        // code 4
        if (act == 2'd3 || op > (proj ? OP_SEL : OP_NPRED)) begin
          body_error = 1'b1;
        end

        // code 5
        if (proj && !branch) begin
          if (branch0_next) begin
            body_error = 1'b1;
          end
          branch0_next = 1'b1;
        end
        if (proj && branch) begin
          if (!branch0_next || branch1_next) begin
            body_error = 1'b1;
          end
          branch1_next = 1'b1;
        end

        // code 6
        if (!proj && reads_sel && out_macro == sel_macro) begin
          body_error = 1'b1;
        end
        if (!proj && reads_pred && out_macro == pred_macro) begin
          body_error = 1'b1;
        end
        if (reads_sel && reads_pred && sel_macro != pred_macro) begin
          body_error = 1'b1;
        end
      end
    end
  end

  // LOAD CHECK
  logic config_error;                    // the packet failed a check
  logic load_error;                      // a load beat failed code 7
  logic check_error;                     // this beat's check, folded in next cycle
  logic rejected;
  logic load_last;
  logic load_beat_error;
  logic load_write;
  logic [9:0] load_beat;

  assign rejected = config_error || check_error || load_error;
  assign load_last = load_beat == 10'(LOAD_BEATS - 1);
  assign load_beat_error = beat_user || beat_last != load_last;
  assign load_write = beat_valid && phase == EXPECT_LOAD && !rejected && !load_beat_error;

  // TRACKER NEXT STATE
  logic [2:0] entry_beat_next;
  logic [9:0] load_beat_next;
  logic       check_error_next;
  logic       check_end_next;
  logic       load_error_next;
  logic       load_irq;
  logic       packet_irq;
  logic       config_reported;           // sb_irq already given at the packet's end
  logic       loaded_next;

  always_comb begin
    phase_next = phase;
    entry_beat_next = entry_beat;
    load_beat_next = load_beat;
    check_error_next = 1'b0;
    check_end_next = 1'b0;
    load_error_next = load_error;
    load_irq = 1'b0;
    loaded_next = 1'b0;
    if (beat_valid) begin
      unique case (phase)
        EXPECT_HEADER: begin
          entry_beat_next = '0;
          load_beat_next = '0;
          load_error_next = 1'b0;
          check_error_next = header_error;
          if (!beat_user) begin
            // code 1: a load beat in the header position starts a rejected
            // batch, which has no packet end, so sb_irq waits for the load's end
            phase_next = EXPECT_LOAD;
            load_beat_next = 10'd1;
          end else if (body_beats == 6'd0) begin
            check_end_next = 1'b1;
            phase_next = EXPECT_LOAD;
          end else begin
            phase_next = EXPECT_ENTRIES;
          end
        end

        EXPECT_ENTRIES: begin
          check_error_next = body_error;
          entry_beat_next = entry_beat + 3'd1;
          if (entry_beat == entry_last) begin
            check_end_next = 1'b1;
            phase_next = EXPECT_LOAD;
          end
        end

        EXPECT_LOAD: begin
          load_error_next = load_error || load_beat_error;
          load_beat_next = load_beat + 10'd1;
          if (load_last) begin
            load_irq = !config_reported && (config_error || check_error || load_error_next);
            loaded_next = !config_error && !check_error && !load_error_next;
            phase_next = EXPECT_HEADER;
          end
        end

        default: begin
          phase_next = EXPECT_HEADER;
        end
      endcase
    end
  end

  assign packet_irq = check_end_next && (config_error || check_error || check_error_next);

  // TRACKER
  // A beat's check result is folded into config_error one cycle later. The
  // load beat after the packet's last beat is discarded through check_error,
  // and sb_irq takes the result of the last beat directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= EXPECT_HEADER;
      entry_beat <= '0;
      load_beat <= '0;
      config_error <= 1'b0;
      config_reported <= 1'b0;
      check_error <= 1'b0;
      load_error <= 1'b0;
    end else begin
      phase <= phase_next;
      entry_beat <= entry_beat_next;
      load_beat <= load_beat_next;
      check_error <= check_error_next;
      load_error <= load_error_next;
      if (beat_valid && phase == EXPECT_HEADER) begin
        config_error <= 1'b0;
      end else if (check_error) begin
        config_error <= 1'b1;
      end
      if (beat_valid && phase == EXPECT_HEADER) begin
        config_reported <= packet_irq;
      end else if (packet_irq) begin
        config_reported <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      sb_irq <= 1'b0;
    end else begin
      sb_irq <= packet_irq || load_irq;
    end
  end

  assign batch_loaded = loaded_next;

  // BATCH HEADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
      seen_branch0 <= 1'b0;
      seen_branch1 <= 1'b0;
    end else if (beat_valid && phase == EXPECT_HEADER) begin
      header_count <= count_field;
      seen_branch0 <= 1'b0;
      seen_branch1 <= 1'b0;
    end else if (beat_valid && phase == EXPECT_ENTRIES) begin
      seen_branch0 <= branch0_next;
      seen_branch1 <= branch1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && phase == EXPECT_HEADER) begin
      header_final <= beat_data[19:16];
      entry_last <= 3'(body_beats - 6'd1);
      entries_left <= count_field;
    end else if (beat_valid && phase == EXPECT_ENTRIES) begin
      entries_left <= entries_left - 5'd4;
    end
  end

  // Entries of the next body beat that lie within the program, kept in a
  // register to keep the count compare off the check path.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (beat_valid && phase == EXPECT_HEADER) begin
        entry_used[m] <= count_field > 5'(m);
      end else if (beat_valid && phase == EXPECT_ENTRIES) begin
        entry_used[m] <= entries_left > 5'(m + 4);
      end
    end
  end

  // PROGRAM WRITES
  assign entries_write = beat_valid && phase == EXPECT_ENTRIES && !entry_beat[2];
  assign entries_beat = entry_beat[1:0];
  assign entries_data = beat_data;

  // LOAD FAN-OUT
  // One data and address register feeds all four slices, and each slice has
  // its own valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        load_valid[s] <= load_write && load_beat[7:6] == 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      load_addr <= {load_beat[9:8], load_beat[5:0]};
      load_data <= beat_data;
    end
  end

  // A slice must see its clock enable two cycles before a load beat reaches
  // its port, so the wake-up looks one beat ahead of the next one, and slice 0
  // wakes during the config packet. All four wake for the last beats of the
  // load, ahead of the first pass.
  logic [1:0] group_after;
  logic       load_phase_next;
  logic       load_ending;

  assign group_after = load_beat_next[7:6] + 2'(&load_beat_next[5:0]);
  assign load_phase_next = phase_next == EXPECT_LOAD;
  assign load_ending = load_phase_next && &load_beat_next[9:2];

  for (genvar s = 0; s < SLICES; s++) begin : g_wake
    assign slice_wake[s] = (load_phase_next && (load_beat_next[7:6] == 2'(s) || group_after == 2'(s)))
                         || load_ending
                         || (s == 0 && phase_next == EXPECT_ENTRIES);
  end

  // READY
  // The ready register looks at the beat being taken at the port as well as
  // the one in the ingest register, so that it is low from the cycle after an
  // accepted batch's last load beat is taken until its drain starts, and no
  // header waits here. It and sb_irq are cleared by rst_n at the port, two
  // cycles ahead of the logic behind them, so that they are low from the cycle
  // after rst_n falls.
  logic load_end_taken;                  // an accepted batch's last load beat is taken now

  assign load_end_taken = beat_taken
                       && phase_next == EXPECT_LOAD
                       && load_beat_next == 10'(LOAD_BEATS - 1)
                       && !(config_error || check_error || load_error_next);

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      ingest_tready <= 1'b0;
    end else begin
      ingest_tready <= ports_ready
                    && !load_end_taken
                    && !(phase_next == EXPECT_HEADER && (batch_busy || loaded_next));
    end
  end

  // ASSERTIONS
  a_header_waits: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(beat_valid && phase == EXPECT_HEADER && batch_busy))
    else $error("a beat was taken before the loaded batch's drain started");

endmodule

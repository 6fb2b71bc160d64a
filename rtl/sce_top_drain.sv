// Drain of a batch: selection and partial-output reads, issued against egress space, and the egress port.
module sce_top_drain
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic              checks_on,           // assertions only
  input  logic         port_rst_n,

  // START
  input  logic         start,
  input  logic [3:0]   final_slot,
  input  logic         final_tagged,
  input  logic         final_value,
  output logic         idle,                   // every read of the drain has been issued
  output logic         quiet,                  // no beat reserved or waiting

  // SELECTION STORE READS
  output logic         read,
  output logic         read_macro,
  output logic [7:0]   read_addr,
  input  logic [63:0]  read_data0,
  input  logic [63:0]  read_data1,

  // PARTIAL OUTPUTS
  output logic         pout_req,
  output logic [7:0]   pout_addr,
  input  logic         pout_valid,
  input  logic [255:0] pout_data,

  // EGRESS PORT
  output logic [255:0] egress_tdata,
  output logic         egress_tuser,
  output logic         egress_tlast,
  output logic         egress_tvalid,
  input  logic         egress_tready,
  output logic         sb_done
);

  // A read is issued only when its beat has a place in the output register or
  // the FIFO. A place comes back seven cycles after its read, so three places
  // send three beats in seven cycles. The eight selection beats come one every
  // four cycles, since each is four reads of the selection macro. A drain then
  // takes 628 cycles from the first beat valid to the last, which the next
  // batch's config packet and 1,024 load beats cover.
  localparam int CAPACITY = 3;
  localparam int FIFO_DEPTH = CAPACITY - 1;

  // DRAIN REGISTERS
  logic       active;
  logic       sel_phase;
  logic [4:0] word;
  logic [7:0] row_group;
  logic       constant;
  logic       constant_value;
  logic       macro;
  logic [2:0] vector;
  logic [1:0] outstanding;

  logic       space;
  logic       issue_word;
  logic       issue_row_group;
  logic       reserve;
  logic       take;

  assign take = egress_tvalid && egress_tready;
  assign space = outstanding != 2'(CAPACITY);
  assign issue_word = active && sel_phase && (word[1:0] != 2'd0 || space);
  assign issue_row_group = active && !sel_phase && space;
  assign reserve = (issue_word && word[1:0] == 2'd0) || issue_row_group;
  assign idle = !active;
  assign quiet = outstanding == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      sel_phase <= 1'b0;
      word <= '0;
      row_group <= '0;
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 2'(reserve) - 2'(take);
      if (start) begin
        active <= 1'b1;
        sel_phase <= 1'b1;
        word <= '0;
        row_group <= '0;
      end else begin
        if (issue_word) begin
          word <= word + 5'd1;
          if (word == 5'(WORDS - 1)) begin
            sel_phase <= 1'b0;
          end
        end
        if (issue_row_group) begin
          row_group <= row_group + 8'd1;
          if (row_group == 8'(POUT_BEATS - 1)) begin
            active <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      constant <= final_tagged;
      constant_value <= final_value;
      macro <= final_slot[3];
      vector <= final_slot[2:0];
    end
  end

  // READ REQUESTS
  assign read = issue_word && !constant;
  assign read_macro = macro;
  assign read_addr = {vector, word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pout_req <= 1'b0;
    end else begin
      pout_req <= issue_row_group;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_row_group) begin
      pout_addr <= row_group;
    end
  end

  // BEAT ASSEMBLY
  // The staging register also captures pout_data at the partition boundary.
  logic         word_back;
  logic [1:0]   word_lane;
  logic [7:0]   pout_count;
  logic         stage_valid;
  logic [255:0] stage_data;
  logic         stage_user;
  logic         stage_last;
  logic [63:0]  word_data;

  assign word_data = constant ? {64{constant_value}} : (macro ? read_data1 : read_data0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_back <= 1'b0;
      stage_valid <= 1'b0;
      pout_count <= '0;
    end else begin
      word_back <= issue_word;
      stage_valid <= (word_back && word_lane == 2'd3) || pout_valid;
      if (start) begin
        pout_count <= '0;
      end else if (pout_valid) begin
        pout_count <= pout_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_word) begin
      word_lane <= word[1:0];
    end
    // One constant slice a lane: a write at a variable offset came out wrong in
    // a netlist written back from this RTL, which leaves it zero above bit 63.
    for (int lane = 0; lane < 4; lane++) begin
      if (word_back && word_lane == 2'(lane)) begin
        stage_data[64*lane +: 64] <= word_data;
      end
    end
    if (word_back) begin
      stage_user <= 1'b1;
      stage_last <= 1'b0;
    end
    if (pout_valid) begin
      stage_data <= pout_data;
      stage_user <= 1'b0;
      stage_last <= pout_count == 8'(POUT_BEATS - 1);
    end
  end

  // EGRESS FIFO
  logic [FIFO_DEPTH-1:0][255:0] fifo_data;
  logic [FIFO_DEPTH-1:0]        fifo_user;
  logic [FIFO_DEPTH-1:0]        fifo_last;
  logic                         fifo_head;
  logic                         fifo_tail;
  logic [1:0]                   fifo_count;
  logic                         fifo_ready;
  logic                         out_free;
  logic                         direct;
  logic                         pop;
  logic                         push;
  logic [255:0]                 next_data;
  logic                         next_user;
  logic                         next_last;

  // A beat goes straight to the output register only when that register and
  // the FIFO are empty. egress_tready then reaches only the output register's
  // enable and the FIFO head, and never a data select or a FIFO write.
  assign fifo_ready = fifo_count != 2'd0;
  assign out_free = !egress_tvalid || take;
  assign direct = stage_valid && !egress_tvalid && !fifo_ready;
  assign pop = out_free && fifo_ready;
  assign push = stage_valid && !direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= 1'b0;
      fifo_tail <= 1'b0;
      fifo_count <= '0;
    end else begin
      if (pop) begin
        fifo_head <= !fifo_head;
      end
      if (push) begin
        fifo_tail <= !fifo_tail;
      end
      fifo_count <= fifo_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo_data[fifo_tail] <= stage_data;
      fifo_user[fifo_tail] <= stage_user;
      fifo_last[fifo_tail] <= stage_last;
    end
  end

  assign next_data = fifo_ready ? fifo_data[fifo_head] : stage_data;
  assign next_user = fifo_ready ? fifo_user[fifo_head] : stage_user;
  assign next_last = fifo_ready ? fifo_last[fifo_head] : stage_last;

  // EGRESS REGISTER
  // rst_n at the port clears these two cycles ahead of the drain logic.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      egress_tvalid <= 1'b0;
      egress_tuser <= 1'b0;
      egress_tlast <= 1'b0;
      sb_done <= 1'b0;
    end else begin
      sb_done <= take && egress_tlast;
      if (out_free) begin
        egress_tvalid <= pop || direct;
      end
      if (pop || direct) begin
        egress_tuser <= next_user;
        egress_tlast <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop || direct) begin
      egress_tdata <= next_data;
    end
  end

  // ASSERTIONS
  a_start_idle: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !start || !active)
    else $error("drain started while the previous drain still reads");
  a_fifo_bound: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(push && !pop && fifo_count == 2'(FIFO_DEPTH)))
    else $error("egress FIFO overflow");
  a_one_source: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !(word_back && pout_valid))
    else $error("selection word and partial output returned in one cycle");
  a_pout_latency: assert property (@(posedge clk) disable iff (checks_on !== 1'b1) !pout_valid || $past(pout_req, POUT_LATENCY))
    else $error("pout_valid not POUT_LATENCY cycles after pout_req");

endmodule

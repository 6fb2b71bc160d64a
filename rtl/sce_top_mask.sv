// Mask reader: the active-row and predicate words of each slice, sent against the compactor credits.
module sce_top_mask
  import sce_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              checks_on,           // assertions only

  // PASS SETUP
  input  logic              start,
  input  logic [1:0]        act,
  input  logic [3:0]        sel_slot,
  input  logic [3:0]        pred_slot,
  input  logic              pred_used,
  input  logic              sel_tagged,
  input  logic              sel_value,
  input  logic              pred_tagged,
  input  logic              pred_value,

  // SELECTION STORE READS
  output logic              read,
  output logic              read_macro,
  output logic [7:0]        read_addr,
  input  logic [63:0]       read_data0,
  input  logic [63:0]       read_data1,

  // MERGE UNIT
  output logic              mask_valid,
  output logic [1:0]        mask_slice,
  output logic [63:0]       mask_active,
  output logic [63:0]       mask_pred,
  input  logic [SLICES-1:0] mask_credit
);

  // PASS SETTINGS
  logic       read_sel;                  // active word comes from the macro
  logic       read_pred;                 // predicate word comes from the macro
  logic       two_reads;
  logic       invert;
  logic       active_fill;
  logic       pred_fill;
  logic       macro;
  logic [2:0] first_vector;
  logic [2:0] second_vector;

  always_ff @(posedge clk) begin
    if (start) begin
      read_sel <= act != ACT_ALL && !sel_tagged;
      read_pred <= pred_used && !pred_tagged;
      two_reads <= act != ACT_ALL && !sel_tagged && pred_used && !pred_tagged;
      invert <= act == ACT_CLEAR;
      active_fill <= act == ACT_ALL || (sel_value ^ (act == ACT_CLEAR));
      pred_fill <= pred_used && pred_value;
      if (act != ACT_ALL && !sel_tagged) begin
        macro <= sel_slot[3];
        first_vector <= sel_slot[2:0];
      end else begin
        macro <= pred_slot[3];
        first_vector <= pred_slot[2:0];
      end
      second_vector <= pred_slot[2:0];
    end
  end

  // CREDITS AND WORD COUNTS
  logic [SLICES-1:0][3:0] sent;          // words sent this pass, 8 when done
  logic [SLICES-1:0][2:0] credit;
  logic [SLICES-1:0]      credit_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= '0;
    end else begin
      credit_seen <= mask_credit;
    end
  end

  // ROUND-ROBIN GRANT
  // eligible is a register loaded with the next cycle's value, which keeps the
  // counter compares off the grant path.
  logic [1:0]        last_grant;
  logic [SLICES-1:0] eligible;
  logic              found;
  logic [1:0]        grant_slice;
  logic              second_read;
  logic              grant;

  always_comb begin
    found = 1'b0;
    grant_slice = last_grant;
    for (int i = 1; i <= SLICES; i++) begin
      if (!found && eligible[last_grant + 2'(i)]) begin
        found = 1'b1;
        grant_slice = last_grant + 2'(i);
      end
    end
  end

  // With two reads a word, the second read of one word takes the port in the
  // cycle after the first, so no word is granted then.
  assign grant = found && !second_read;

  // Every pass starts its round at slice 0, so a pass takes the same time
  // whatever ran before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'(SLICES - 1);
    end else if (start) begin
      last_grant <= 2'(SLICES - 1);
    end else if (grant) begin
      last_grant <= grant_slice;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic       granted;
    logic [3:0] sent_next;
    logic [2:0] credit_next;

    assign granted = grant && grant_slice == 2'(s);
    assign sent_next = sent[s] + 4'(granted);
    assign credit_next = credit[s] - 3'(granted) + 3'(credit_seen[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent[s] <= '0;
        credit[s] <= '0;
        eligible[s] <= 1'b0;
      end else if (start) begin
        sent[s] <= '0;
        credit[s] <= 3'(MASK_DEPTH);
        eligible[s] <= 1'b1;
      end else begin
        sent[s] <= sent_next;
        credit[s] <= credit_next;
        eligible[s] <= !sent_next[3] && credit_next != 3'd0;
      end
    end

    a_credit_bound: assert property (@(posedge clk) disable iff (checks_on !== 1'b1)
        !(credit_seen[s] && !granted && credit[s] == 3'(MASK_DEPTH)))
      else $error("mask credit above MASK_DEPTH for slice %0d", s);
  end

  // READ PIPELINE
  logic       word_valid;                // stage after the grant
  logic [1:0] word_slice;
  logic [4:0] word_index;
  logic       pred_valid;                // stage after the second read
  logic [1:0] pred_slice;
  logic [4:0] grant_word;
  logic [63:0] read_data;

  assign grant_word = {grant_slice, sent[grant_slice][2:0]};
  assign second_read = word_valid && two_reads;

  always_comb begin
    read = 1'b0;
    read_macro = macro;
    read_addr = {first_vector, grant_word};
    if (second_read) begin
      read = 1'b1;
      read_addr = {second_vector, word_index};
    end else if (grant && (read_sel || read_pred)) begin
      read = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      pred_valid <= 1'b0;
    end else begin
      word_valid <= grant;
      pred_valid <= second_read;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      word_slice <= grant_slice;
      word_index <= grant_word;
    end
    if (second_read) begin
      pred_slice <= word_slice;
    end
  end

  assign read_data = macro ? read_data1 : read_data0;

  // MASK PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= (word_valid && !two_reads) || pred_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      mask_active <= read_sel ? read_data ^ {64{invert}} : {64{active_fill}};
      if (!two_reads) begin
        mask_slice <= word_slice;
        mask_pred <= read_pred ? read_data : {64{pred_fill}};
      end
    end
    if (pred_valid) begin
      mask_slice <= pred_slice;
      mask_pred <= read_data;
    end
  end

endmodule

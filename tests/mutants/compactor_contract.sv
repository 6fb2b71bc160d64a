// The compactor pair inside the merge unit's own pass control, fed by slices and a top that keep their contracts.
module sce_merge_compactor_contract
  import sce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_offer,   // the top offers a pass
  input  logic             start_proj,
  input  logic [1:0]       start_nreads,
  input  logic             word_offer,    // the top offers a mask word
  input  logic [63:0]      word_active,
  input  logic [63:0]      word_pred,
  input  logic [2:0]       slot_busy,
  input  logic             words_idle,
  input  logic [BANKS-1:0] grant_offer,
  output logic             differ
);

  localparam int RESULT_DELAY = SLICE_LATENCY + 1;   // idx register to the result register

  // PASS CONTROL
  // A pass starts only after the last one is done, as the sequencer waits for pass_done.
  logic       pass_start;
  logic       pass_active;
  logic       pass_end;
  logic       proj;
  logic [1:0] nreads;
  logic       drained;

  assign pass_start = start_offer && !pass_active;
  assign pass_end = pass_active && drained && words_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      proj <= 1'b0;
      nreads <= 2'd0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      proj <= start_proj;
      nreads <= start_nreads;
    end else if (pass_end) begin
      pass_active <= 1'b0;
    end
  end

  // MASK WORDS
  // Eight words a pass, each against a credit.
  logic       word_valid;
  logic       credit;
  logic [2:0] credits;
  logic [3:0] words_sent;

  assign word_valid = word_offer && (pass_active || pass_start) && (credits != 3'd0) && (words_sent != 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(MASK_DEPTH);
      words_sent <= '0;
    end else if (pass_start) begin
      credits <= 3'(MASK_DEPTH) - 3'(word_valid);
      words_sent <= 4'(word_valid);
    end else begin
      credits <= credits - 3'(word_valid) + 3'(credit);
      words_sent <= words_sent + 4'(word_valid);
    end
  end

  // SLICE RESULTS
  // Every row sent to the slice comes back on its lane a fixed time later.
  logic [LANES-1:0] idx_valid;
  logic [LANES-1:0] result_line [RESULT_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RESULT_DELAY; stage++) begin
        result_line[stage] <= '0;
      end
    end else begin
      result_line[0] <= idx_valid;
      for (int stage = 1; stage < RESULT_DELAY; stage++) begin
        result_line[stage] <= result_line[stage - 1];
      end
    end
  end

  sce_merge_compactor_pair u_pair (
    .clk         (clk),
    .rst_n       (rst_n),
    .live        (pass_active || pass_start),
    .pass_end    (pass_end),
    .proj        (proj),
    .nreads      (nreads),
    .word_valid  (word_valid),
    .word_active (word_active),
    .word_pred   (word_pred),
    .slot_busy   (slot_busy),
    .grant_offer (grant_offer),
    .result_valid(result_line[RESULT_DELAY - 1]),
    .idx_valid   (idx_valid),
    .credit      (credit),
    .drained     (drained),
    .differ      (differ)
  );

endmodule

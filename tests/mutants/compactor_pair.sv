// The compactor and a changed copy on the same inputs, with any arbiter that grants only what is requested.
module sce_merge_compactor_pair
  import sce_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             live,
  input  logic             pass_end,
  input  logic             proj,
  input  logic [1:0]       nreads,
  input  logic             word_valid,
  input  logic [63:0]      word_active,
  input  logic [63:0]      word_pred,
  input  logic [2:0]       slot_busy,
  input  logic [BANKS-1:0] grant_offer,
  input  logic [LANES-1:0] result_valid,
  output logic [LANES-1:0] idx_valid,     // of the original
  output logic             credit,
  output logic             drained,
  output logic             differ
);

  typedef struct packed {
    logic               credit;
    logic               load;
    logic [2:0]         load_word;
    logic [63:0]        loaded_active;
    logic [6:0]         loaded_count;
    logic [BANKS-1:0]   request;
    logic [LANES-1:0]   idx_valid;
    logic [9*LANES-1:0] idx_row;
    logic [LANES-1:0]   idx_pred;
    logic               drained;
  } outputs_t;

  outputs_t original;
  outputs_t changed;

  sce_merge_compactor u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .live         (live),
    .pass_end     (pass_end),
    .proj         (proj),
    .nreads       (nreads),
    .word_valid   (word_valid),
    .word_active  (word_active),
    .word_pred    (word_pred),
    .credit       (original.credit),
    .slot_busy    (slot_busy),
    .load         (original.load),
    .load_word    (original.load_word),
    .loaded_active(original.loaded_active),
    .loaded_count (original.loaded_count),
    .request      (original.request),
    .grant        (grant_offer & original.request),
    .idx_valid    (original.idx_valid),
    .idx_row      (original.idx_row),
    .idx_pred     (original.idx_pred),
    .result_valid (result_valid),
    .drained      (original.drained)
  );

  sce_merge_compactor_changed u_changed (
    .clk          (clk),
    .rst_n        (rst_n),
    .live         (live),
    .pass_end     (pass_end),
    .proj         (proj),
    .nreads       (nreads),
    .word_valid   (word_valid),
    .word_active  (word_active),
    .word_pred    (word_pred),
    .credit       (changed.credit),
    .slot_busy    (slot_busy),
    .load         (changed.load),
    .load_word    (changed.load_word),
    .loaded_active(changed.loaded_active),
    .loaded_count (changed.loaded_count),
    .request      (changed.request),
    .grant        (grant_offer & changed.request),
    .idx_valid    (changed.idx_valid),
    .idx_row      (changed.idx_row),
    .idx_pred     (changed.idx_pred),
    .result_valid (result_valid),
    .drained      (changed.drained)
  );

  assign idx_valid = original.idx_valid;
  assign credit = original.credit;
  assign drained = original.drained;
  assign differ = (original != changed);

endmodule

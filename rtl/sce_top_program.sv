// Program table of sixteen entries with the read ports of the sequencer.
module sce_top_program
  import sce_pkg::*;
(
  input  logic                clk,

  // WRITE, FOUR ENTRIES A BEAT
  input  logic                entries_write,
  input  logic [1:0]          entries_beat,
  input  logic [255:0]        entries_data,

  // CURRENT ENTRY
  input  logic [3:0]          read_index,
  output logic [31:0]         read_imm,
  output logic [3:0]          read_op,
  output logic                read_proj,
  output logic [1:0]          read_act,
  output logic [3:0]          read_sel,
  output logic [3:0]          read_pred,
  output logic [3:0]          read_out,
  output logic                read_chain_end,
  output logic                read_use_imm,
  output logic [1:0]          read_col_a,
  output logic [1:0]          read_col_b,

  // SHORT-CIRCUIT LOOKUPS
  input  logic [3:0]          next_index,
  output logic [1:0]          next_act,
  input  logic [3:0]          target_index,
  output logic [3:0]          target_out,
  output logic                target_filter,
  output logic [ENTRIES-1:0]  chain_ends            // filter entries with chain_end set
);

  // Only the fields that a pass uses are stored. The branch bit matters only to
  // the decoder's checks, and the reserved bits are ignored.
  logic [ENTRIES-1:0][31:0] imm;
  logic [ENTRIES-1:0][3:0]  op;
  logic [ENTRIES-1:0]       proj;
  logic [ENTRIES-1:0][1:0]  act;
  logic [ENTRIES-1:0][3:0]  sel;
  logic [ENTRIES-1:0][3:0]  pred;
  logic [ENTRIES-1:0][3:0]  out;
  logic [ENTRIES-1:0]       chain_end;
  logic [ENTRIES-1:0]       use_imm;
  logic [ENTRIES-1:0][1:0]  col_a;
  logic [ENTRIES-1:0][1:0]  col_b;

  logic unused_entry_bits;

  // TABLE
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    localparam int LANE = 64 * (j % 4);

    always_ff @(posedge clk) begin
      if (entries_write && entries_beat == 2'(j / 4)) begin
        imm[j] <= entries_data[LANE+32 +: 32];
        op[j] <= entries_data[LANE+28 +: 4];
        proj[j] <= entries_data[LANE+27];
        act[j] <= entries_data[LANE+24 +: 2];
        sel[j] <= entries_data[LANE+20 +: 4];
        pred[j] <= entries_data[LANE+16 +: 4];
        out[j] <= entries_data[LANE+12 +: 4];
        chain_end[j] <= entries_data[LANE+11];
        use_imm[j] <= entries_data[LANE+10];
        col_a[j] <= entries_data[LANE+6 +: 2];
        col_b[j] <= entries_data[LANE+4 +: 2];
      end
    end

    assign chain_ends[j] = chain_end[j] && !proj[j];
  end

  always_comb begin
    unused_entry_bits = 1'b0;
    for (int m = 0; m < 4; m++) begin
      unused_entry_bits = unused_entry_bits ^ entries_data[64*m+26] ^ (^entries_data[64*m+8 +: 2]) ^ (^entries_data[64*m +: 4]);
    end
  end

  // READ PORTS
  assign read_imm = imm[read_index];
  assign read_op = op[read_index];
  assign read_proj = proj[read_index];
  assign read_act = act[read_index];
  assign read_sel = sel[read_index];
  assign read_pred = pred[read_index];
  assign read_out = out[read_index];
  assign read_chain_end = chain_end[read_index];
  assign read_use_imm = use_imm[read_index];
  assign read_col_a = col_a[read_index];
  assign read_col_b = col_b[read_index];

  assign next_act = act[next_index];
  assign target_out = out[target_index];
  assign target_filter = !proj[target_index];

endmodule

// Queue with its oldest entry in a head register and the rest in a small ring.
module sce_merge_queue #(
  parameter int WIDTH = 10,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // Checks wait for the first reset, because from a random start the state
  // means nothing. Only assertions read this.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int BODY = DEPTH - 1;
  localparam int POINTER_BITS = (BODY > 1) ? $clog2(BODY) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t next_pointer(pointer_t pointer);
    return (pointer == pointer_t'(BODY - 1)) ? '0 : pointer + 1'b1;
  endfunction

  logic [COUNT_BITS-1:0] count;       // head included
  logic [WIDTH-1:0]      head;
  logic [WIDTH-1:0]      body [BODY];
  pointer_t              read_pointer;
  pointer_t              write_pointer;
  logic                  body_empty;
  logic                  body_push;
  logic                  body_pop;

  assign head_valid = (count != '0);
  assign head_data = head;
  assign full = (count == COUNT_BITS'(DEPTH));
  assign body_empty = (count <= COUNT_BITS'(1));

  // HEAD
  // Pop ends the issue loop, so it only selects between two values that are
  // ready before it.
  logic [WIDTH-1:0] head_held;
  logic [WIDTH-1:0] head_moved;
  logic [WIDTH-1:0] body_oldest;

  always_comb begin
    body_oldest = body[0];
    for (int e = 1; e < BODY; e++) begin
      if (read_pointer == pointer_t'(e)) begin
        body_oldest = body[e];
      end
    end
  end

  assign head_held = (!head_valid && push) ? push_data : head;
  assign head_moved = body_empty ? push_data : body_oldest;

  always_ff @(posedge clk) begin
    head <= pop ? head_moved : head_held;
  end

  // BODY
  // A push behind a valid head is written even when the head pops in the same
  // cycle and takes the word itself. The entry is then not counted.
  always_ff @(posedge clk) begin
    if (push && head_valid) begin
      body[write_pointer] <= push_data;
    end
  end

  // OCCUPANCY
  assign body_push = push && head_valid && !(pop && body_empty);
  assign body_pop = pop && !body_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      if (body_push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (body_pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!(pop && count == '0))
        else $error("sce_merge_queue: pop from an empty queue");
      assert (!(push && !pop && full))
        else $error("sce_merge_queue: push into a full queue");
    end
  end

endmodule

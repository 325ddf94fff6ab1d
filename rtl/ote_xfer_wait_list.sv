module ote_xfer_wait_list (
  input  logic        clock,
  input  logic        reset,

  // nodes taken from the fence pool in order, and the head given back
  input  logic        append,
  input  logic [7:0]  append_node,
  input  logic        pop,

  // the pool's next pointer at the head, and a link still on its way into the pool
  input  logic [7:0]  read_next,
  input  logic        pending_link_valid,
  input  logic [7:0]  pending_link_node,
  input  logic [7:0]  pending_link_next,

  output logic        listed,
  output logic        listed_next,
  output logic        fresh,
  output logic [7:0]  head,
  output logic [7:0]  head_next,
  output logic        head_load,
  output logic [15:0] head_high,
  output logic [15:0] head_low,
  output logic [7:0]  tail
);

  logic       last;
  logic [7:0] next;

  assign last = head == tail;
  assign next = (pending_link_valid & (pending_link_node == head)) ? pending_link_next : read_next;

  assign head_next   = (pop & ~(append & last)) ? next : append_node;
  assign head_load   = pop | (append & ~listed);
  assign listed_next = append | (listed & ~(pop & last));

  // a node's payload lands in the pool a cycle after its append, so a new head waits a cycle
  always_ff @(posedge clock) begin
    if (reset) begin
      listed <= 1'b0;
      fresh  <= 1'b0;
    end else begin
      listed <= listed_next;
      fresh  <= append & (~listed | (pop & last));
    end
  end

  always_ff @(posedge clock) begin
    if (head_load) begin
      head      <= head_next;
      head_high <= 16'(1) << head_next[7:4];
      head_low  <= 16'(1) << head_next[3:0];
    end
    if (append) begin
      tail <= append_node;
    end
  end

endmodule

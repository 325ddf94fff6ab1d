module ote_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  function automatic int bits_for(input int value);
    int result;
    result = 1;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

  localparam int POINTER_BITS = bits_for(DEPTH);
  localparam int COUNT_BITS   = bits_for(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST  = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL  = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    push;
  logic                    pop;

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 1'b1;
    end
    if (pop & ~push) begin
      count_next = count - 1'b1;
    end
  end

  // pointers and flags
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count     <= count_next;
      in_ready  <= count_next != FULL;
      out_valid <= count_next != '0;
    end
  end

  // storage
  // The free place at the write pointer takes the input in every cycle that the queue is not full,
  // pushed or not, so that its load enables come from registers and never wait for in_valid.
  always_ff @(posedge clock) begin
    if (in_ready) begin
      storage[write_pointer] <= in_data;
    end
  end

  assign out_data = storage[read_pointer];

endmodule

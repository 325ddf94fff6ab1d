module ote_skid_buffer #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] CLEAR = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             out_load;
  logic             skid_next;

  localparam logic CLEARS = CLEAR != '0;

  assign push      = in_valid & in_ready;
  assign out_load  = out_ready | ~out_valid;
  assign skid_next = ~out_load & (skid_valid | push);

  // flags
  always_ff @(posedge clock) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (out_load) begin
        out_valid <= skid_valid | push;
      end
      skid_valid <= skid_next;
      in_ready   <= enable & ~skid_next;
    end
  end

  // data
  // The bits of CLEAR are reset and fall to zero whenever nothing is offered, so that an output
  // port's control fields can leave straight from the register.
  always_ff @(posedge clock) begin
    if (reset & CLEARS) begin
      out_data <= out_data & ~CLEAR;
    end else if (out_load & skid_valid) begin
      out_data <= skid_data;
    end else if (out_load & push) begin
      out_data <= in_data;
    end else if (out_load) begin
      out_data <= out_data & ~CLEAR;
    end
    if (~out_load & push) begin
      skid_data <= in_data;
    end
  end

endmodule

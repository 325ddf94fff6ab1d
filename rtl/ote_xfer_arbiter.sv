module ote_xfer_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // round robin across groups of 8 and within each group, so that every search spans 8 or 16 bits
  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int PADDED = 8 * GROUPS;
  localparam int SPAN   = (GROUPS < 2) ? 2 : GROUPS;

  // lowest request above the last grant, else the lowest request, over a few bits in log depth
  function automatic logic [7:0] pick_member(input logic [7:0] value, input logic [7:0] last);
    logic [7:0] above_last;
    logic [7:0] upper;
    logic [7:0] upper_below;
    logic [7:0] value_below;
    above_last  = last << 1;
    above_last  = above_last | (above_last << 1);
    above_last  = above_last | (above_last << 2);
    above_last  = above_last | (above_last << 4);
    upper       = value & above_last;
    upper_below = upper << 1;
    upper_below = upper_below | (upper_below << 1);
    upper_below = upper_below | (upper_below << 2);
    upper_below = upper_below | (upper_below << 4);
    value_below = value << 1;
    value_below = value_below | (value_below << 1);
    value_below = value_below | (value_below << 2);
    value_below = value_below | (value_below << 4);
    return (|upper) ? upper & ~upper_below : value & ~value_below;
  endfunction

  function automatic logic [SPAN-1:0] pick_group(input logic [SPAN-1:0] value, input logic [SPAN-1:0] last);
    logic [SPAN-1:0] above_last;
    logic [SPAN-1:0] upper;
    logic [SPAN-1:0] upper_below;
    logic [SPAN-1:0] value_below;
    above_last  = last << 1;
    upper_below = '0;
    value_below = value << 1;
    for (int span = 1; span < SPAN; span = span * 2) begin
      above_last  = above_last | (above_last << span);
      value_below = value_below | (value_below << span);
    end
    upper       = value & above_last;
    upper_below = upper << 1;
    for (int span = 1; span < SPAN; span = span * 2) begin
      upper_below = upper_below | (upper_below << span);
    end
    return (|upper) ? upper & ~upper_below : value & ~value_below;
  endfunction

  logic [PADDED-1:0] padded;
  logic [SPAN-1:0]   group_any;
  logic [SPAN-1:0]   group_grant;
  logic [SPAN-1:0]   group_last;
  logic [7:0]        member_grant [GROUPS];
  logic [7:0]        member_last [GROUPS];

  assign padded = PADDED'(request);

  always_comb begin
    group_any = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]    = |padded[8*g +: 8];
      member_grant[g] = pick_member(padded[8*g +: 8], member_last[g]);
    end
  end

  assign group_grant = pick_group(group_any, group_last);

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      grant[i] = group_grant[i / 8] & member_grant[i / 8][i % 8];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      group_last <= '0;
      for (int g = 0; g < GROUPS; g++) begin
        member_last[g] <= '0;
      end
    end else if (advance && request != '0) begin
      group_last <= group_grant;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_grant[g]) begin
          member_last[g] <= member_grant[g];
        end
      end
    end
  end

endmodule

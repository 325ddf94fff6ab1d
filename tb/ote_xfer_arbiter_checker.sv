`timescale 1ns/1ps
module ote_xfer_arbiter_checker #(
  parameter int WIDTH = 8
) (
  input logic             clock,
  input logic             reset,
  input logic [WIDTH-1:0] request,
  input logic             advance,
  input logic [WIDTH-1:0] grant
);
  import ote_tb_pkg::*;

  localparam int GROUPS = (WIDTH + 7) / 8;

  // last grant taken, -1 for none since reset
  int last_group;
  int last_member [GROUPS];
  bit started = 1'b0;

  logic [63:0]      asked;
  logic [63:0]      groups_asked;
  logic [WIDTH-1:0] expected;
  int               group;
  int               member;
  int               seen;

  longint grants_checked = 0;
  longint turns_checked = 0;

  // first one above last, else the first, else -1
  function automatic int next_after(logic [63:0] candidates, int count, int last);
    for (int i = last + 1; i < count; i++) begin
      if (candidates[i]) return i;
    end
    for (int i = 0; i < count; i++) begin
      if (candidates[i]) return i;
    end
    return -1;
  endfunction

  always @(posedge clock) begin
    if (reset) begin
      started    = 1'b1;
      last_group = -1;
      for (int g = 0; g < GROUPS; g++) begin
        last_member[g] = -1;
      end
    end else if (started) begin
      asked        = 64'(request);
      groups_asked = '0;
      for (int g = 0; g < GROUPS; g++) begin
        groups_asked[g] = |asked[8*g +: 8];
      end
      group    = next_after(groups_asked, GROUPS, last_group);
      member   = -1;
      expected = '0;
      if (group >= 0) begin
        member = next_after(64'(asked[8*group +: 8]), 8, last_member[group]);
        expected[8*group + member] = 1'b1;
      end

      if (request != '0) begin
        note("arbiter_order");
        grants_checked++;
        if (expected != (request & -request)) turns_checked++;
      end
      if (grant !== expected) begin
        fail_check("arbiter_order", $sformatf("%m granted %0h for requests %0h, expected %0h (last group %0d, last member of group %0d: %0d)",
                                              grant, request, expected, last_group, group,
                                              (group >= 0) ? last_member[group] : -1));
      end

      // the next grant follows the one seen, so a wrong grant is reported once
      if (advance && request != '0) begin
        if ($onehot(grant)) begin
          for (int i = 0; i < WIDTH; i++) begin
            if (grant[i]) seen = i;
          end
          last_group            = seen / 8;
          last_member[seen / 8] = seen % 8;
        end else begin
          last_group         = group;
          last_member[group] = member;
        end
      end
    end
  end

  // read by the own check after the bench's last line
  final $display("arbiter order %m: %0d grants checked, %0d of them past the lowest request", grants_checked,
                 turns_checked);

endmodule

bind ote_xfer_arbiter ote_xfer_arbiter_checker #(
  .WIDTH (WIDTH)
) u_order_checker (
  .clock   (clock),
  .reset   (reset),
  .request (request),
  .advance (advance),
  .grant   (grant)
);

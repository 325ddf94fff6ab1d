module ote_sync (
  input  logic clock,
  input  logic async_in,
  output logic sync_out
);

  logic stage_first;
  logic stage_last;

  // no reset on either stage, because the input may itself be a reset
  always_ff @(posedge clock) begin
    stage_first <= async_in;
    stage_last  <= stage_first;
  end

  assign sync_out = stage_last;

endmodule

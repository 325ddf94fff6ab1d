module ote_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule

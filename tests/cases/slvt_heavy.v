module slvt_heavy (input a, input b, input c, input clock, output y);
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  TAPCELL_ASAP7_75t_L tap_0 ();
  TAPCELL_ASAP7_75t_L tap_1 ();
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inverter (.A(n1), .Y(n2));
  NOR2x1_ASAP7_75t_R u_nor (.A(n2), .B(c), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(a), .Y(n4));
  BUFx2_ASAP7_75t_R u_buffer (.A(n4), .Y(n5));
  XOR2x2_ASAP7_75t_R u_xor (.A(n5), .B(b), .Y(n6));
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clock), .D(n6), .QN(y));
endmodule

// Yosys 0.69 write_verilog (without -sv) starts every always @* with a read of a register that is
// set to 0 in its declaration, so that the block runs once at time zero. Icarus 13.0 prints
// "enable = 1" with -g2005 and "enable = x" with -g2012, because in SystemVerilog mode the
// declaration's value is set before any process starts (IEEE 1800-2017, section 6.8), and a block
// with no other input then never runs.
//   iverilog -g2012 -o build/always_star_start.vvp tests/cases/always_star_start.v
//   vvp -n build/always_star_start.vvp
module always_star_start;
  reg start = 0;
  reg enable;

  always @* begin
    if (start) begin end
    enable = 1'b1;
  end

  initial #1 $display("enable = %b", enable);
endmodule

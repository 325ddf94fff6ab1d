// Liberty describes the clock gate as a state table that read_liberty cannot convert
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule

// every other size and threshold of the gate, which the clock tree sizes and clones
`define ICG_SIZE(name) \
  module name (input CLK, input ENA, input SE, output GCLK); \
    ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK)); \
  endmodule

`ICG_SIZE(ICGx1_ASAP7_75t_L)
`ICG_SIZE(ICGx1_ASAP7_75t_SL)
`ICG_SIZE(ICGx2_ASAP7_75t_L)
`ICG_SIZE(ICGx2_ASAP7_75t_R)
`ICG_SIZE(ICGx2_ASAP7_75t_SL)
`ICG_SIZE(ICGx2p67DC_ASAP7_75t_L)
`ICG_SIZE(ICGx2p67DC_ASAP7_75t_R)
`ICG_SIZE(ICGx2p67DC_ASAP7_75t_SL)
`ICG_SIZE(ICGx3_ASAP7_75t_L)
`ICG_SIZE(ICGx3_ASAP7_75t_R)
`ICG_SIZE(ICGx3_ASAP7_75t_SL)
`ICG_SIZE(ICGx4DC_ASAP7_75t_L)
`ICG_SIZE(ICGx4DC_ASAP7_75t_R)
`ICG_SIZE(ICGx4DC_ASAP7_75t_SL)
`ICG_SIZE(ICGx4_ASAP7_75t_L)
`ICG_SIZE(ICGx4_ASAP7_75t_R)
`ICG_SIZE(ICGx4_ASAP7_75t_SL)
`ICG_SIZE(ICGx5_ASAP7_75t_L)
`ICG_SIZE(ICGx5_ASAP7_75t_R)
`ICG_SIZE(ICGx5_ASAP7_75t_SL)
`ICG_SIZE(ICGx5p33DC_ASAP7_75t_L)
`ICG_SIZE(ICGx5p33DC_ASAP7_75t_R)
`ICG_SIZE(ICGx5p33DC_ASAP7_75t_SL)
`ICG_SIZE(ICGx6p67DC_ASAP7_75t_L)
`ICG_SIZE(ICGx6p67DC_ASAP7_75t_R)
`ICG_SIZE(ICGx6p67DC_ASAP7_75t_SL)
`ICG_SIZE(ICGx8DC_ASAP7_75t_L)
`ICG_SIZE(ICGx8DC_ASAP7_75t_R)
`ICG_SIZE(ICGx8DC_ASAP7_75t_SL)

`undef ICG_SIZE

// the kit's clock gates have no Liberty function, so they get a latch model here
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule

// the other sizes and flavours on the approved list, which repair and the tree may choose
`define ixia_icg_size(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`ixia_icg_size(ICGx1_ASAP7_75t_L)
`ixia_icg_size(ICGx2_ASAP7_75t_L)
`ixia_icg_size(ICGx2_ASAP7_75t_R)
`ixia_icg_size(ICGx2p67DC_ASAP7_75t_L)
`ixia_icg_size(ICGx2p67DC_ASAP7_75t_R)
`ixia_icg_size(ICGx3_ASAP7_75t_L)
`ixia_icg_size(ICGx3_ASAP7_75t_R)
`ixia_icg_size(ICGx4_ASAP7_75t_L)
`ixia_icg_size(ICGx4_ASAP7_75t_R)
`ixia_icg_size(ICGx4DC_ASAP7_75t_L)
`ixia_icg_size(ICGx4DC_ASAP7_75t_R)
`ixia_icg_size(ICGx5_ASAP7_75t_L)
`ixia_icg_size(ICGx5_ASAP7_75t_R)
`ixia_icg_size(ICGx5p33DC_ASAP7_75t_L)
`ixia_icg_size(ICGx5p33DC_ASAP7_75t_R)
`ixia_icg_size(ICGx6p67DC_ASAP7_75t_L)
`ixia_icg_size(ICGx6p67DC_ASAP7_75t_R)
`ixia_icg_size(ICGx8DC_ASAP7_75t_L)
`ixia_icg_size(ICGx8DC_ASAP7_75t_R)

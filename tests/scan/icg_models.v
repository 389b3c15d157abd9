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

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;

  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open_phase;

  always_latch begin
    if (!CLK) begin
      open_phase = ENA | SE;
    end
  end

  assign GCLK = CLK & open_phase;

endmodule

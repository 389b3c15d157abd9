module rse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  // the pin is sampled like data, so the internal reset asserts and releases
  // on clock edges only
  logic first;
  logic second;

  always_ff @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
  end

  assign rst = test_mode ? ~rst_n : second;

endmodule

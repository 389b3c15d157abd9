module rse_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic bank_clk;

  rse_clock_gate u_clock_gate (
    .clk(clk),
    .enable(ce_in),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  fakeram7_64x256 u_macro (
    .clk(bank_clk),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  pattern [0:8191];
  int           cycles;
  string        pattern_file;

  // functional inputs held quiet, both resets released, both shift clocks in phase
  ixia_rse dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .dma_in_valid(1'b0),
    .dma_in_data('0),
    .dma_in_keep('0),
    .dma_in_last(1'b0),
    .dma_in_ready(),
    .dma_out_valid(),
    .dma_out_data(),
    .dma_out_keep(),
    .dma_out_last(),
    .dma_out_error(),
    .dma_out_ready(1'b0),
    .tx_valid(),
    .tx_data(),
    .tx_keep(),
    .tx_last(),
    .tx_step(),
    .tx_error(),
    .tx_link_up(),
    .tx_credit(1'b0),
    .rx_valid(1'b0),
    .rx_data('0),
    .rx_keep('0),
    .rx_last(1'b0),
    .rx_step('0),
    .rx_error(1'b0),
    .rx_link_up(1'b0),
    .rx_credit(),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(),
    .ring_out_frame(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // one scan_in word per cycle, scan_out read after each rising edge
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT ERROR missing +pattern or +cycles");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    for (int t = 0; t < cycles; t++) begin
      scan_in = pattern[t];
      #5 clk = 1'b1;
      #1 $display("OUT %0d %04h", t, scan_out);
      #4 clk = 1'b0;
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule

module reset_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [255:0] data_out;
  logic [3:0] keep_out;
  logic [3:0] step_out;
  logic [7:0] ring_out;
  logic [15:0] scan_out;
  logic dma_in_ready;
  logic dma_out_valid;
  logic dma_out_last;
  logic dma_out_error;
  logic tx_valid;
  logic tx_last;
  logic tx_error;
  logic tx_link_up;
  logic rx_credit;
  logic ring_out_frame;
  logic [255:0] tx_data;
  logic [3:0] tx_keep;

  always #0.5555 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

  ixia_rse dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(rst_n),
    .dma_in_valid(1'b1),
    .dma_in_data('0),
    .dma_in_keep(4'b1111),
    .dma_in_last(1'b0),
    .dma_in_ready(dma_in_ready),
    .dma_out_valid(dma_out_valid),
    .dma_out_data(data_out),
    .dma_out_keep(keep_out),
    .dma_out_last(dma_out_last),
    .dma_out_error(dma_out_error),
    .dma_out_ready(1'b1),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_keep(tx_keep),
    .tx_last(tx_last),
    .tx_step(step_out),
    .tx_error(tx_error),
    .tx_link_up(tx_link_up),
    .tx_credit(1'b0),
    .rx_valid(1'b0),
    .rx_data('0),
    .rx_keep('0),
    .rx_last(1'b0),
    .rx_step('0),
    .rx_error(1'b0),
    .rx_link_up(1'b1),
    .rx_credit(rx_credit),
    .ring_in_data('0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // dma valid held high through a reset
  initial begin
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    $display("reset_tb done");
    $finish;
  end

endmodule

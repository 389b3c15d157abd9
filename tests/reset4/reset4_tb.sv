`timescale 1ps/1ps

module reset4_tb;

  localparam int CLK_PS = 1111;
  localparam int RING_PS = 5000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic         dma_in_ready;
  logic         dma_out_valid;
  logic [255:0] dma_out_data;
  logic [3:0]   dma_out_keep;
  logic         dma_out_last;
  logic         dma_out_error;
  logic         tx_valid;
  logic [255:0] tx_data;
  logic [3:0]   tx_keep;
  logic         tx_last;
  logic [3:0]   tx_step;
  logic         tx_error;
  logic         tx_link_up;
  logic         rx_credit;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

  // every flop and bank word starts unknown; the inputs are quiet and known
  ixia_rse dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .dma_in_valid(1'b0),
    .dma_in_data({256{1'b0}}),
    .dma_in_keep(4'b0),
    .dma_in_last(1'b0),
    .dma_in_ready(dma_in_ready),
    .dma_out_valid(dma_out_valid),
    .dma_out_data(dma_out_data),
    .dma_out_keep(dma_out_keep),
    .dma_out_last(dma_out_last),
    .dma_out_error(dma_out_error),
    .dma_out_ready(1'b1),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_keep(tx_keep),
    .tx_last(tx_last),
    .tx_step(tx_step),
    .tx_error(tx_error),
    .tx_link_up(tx_link_up),
    .tx_credit(1'b0),
    .rx_valid(1'b0),
    .rx_data({256{1'b0}}),
    .rx_keep(4'b0),
    .rx_last(1'b0),
    .rx_step(4'b0),
    .rx_error(1'b0),
    .rx_link_up(1'b1),
    .rx_credit(rx_credit),
    .ring_in_data(8'b0),
    .ring_in_frame(1'b0),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  always #(CLK_PS / 2) clk = ~clk;

  initial begin
    #1234;
    forever #(RING_PS / 2) ring_clk = ~ring_clk;
  end

  // both resets for the minimum length, 32 clk cycles and at least 4 ring_clk cycles
  int reset_ps;
  int run_cycles;
  int cycle = 0;
  int misses = 0;
  logic released = 1'b0;
  logic [13:0] seen = '0;

  task automatic check(input int bit_index, input string name, input logic [7:0] value);
    if (^value === 1'bx && !seen[bit_index]) begin
      seen[bit_index] = 1'b1;
      misses++;
      $display("RESET4 X %s = %b at %0t ps, clk cycle %0d after release", name, value, $time, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      cycle++;
      check(0, "dma_in_ready", {7'b0, dma_in_ready});
      check(1, "dma_out_valid", {7'b0, dma_out_valid});
      check(2, "dma_out_last", {7'b0, dma_out_last});
      check(3, "dma_out_error", {7'b0, dma_out_error});
      check(4, "dma_out_keep", {4'b0, dma_out_keep});
      check(5, "tx_valid", {7'b0, tx_valid});
      check(6, "tx_last", {7'b0, tx_last});
      check(7, "tx_step", {4'b0, tx_step});
      check(8, "tx_error", {7'b0, tx_error});
      check(9, "tx_keep", {4'b0, tx_keep});
      check(10, "tx_link_up", {7'b0, tx_link_up});
      check(11, "rx_credit", {7'b0, rx_credit});
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      check(12, "ring_out_frame", {7'b0, ring_out_frame});
      check(13, "ring_out_data", ring_out_data);
    end
  end

  initial begin
    if (!$value$plusargs("reset_ps=%d", reset_ps)) begin
      reset_ps = 32 * CLK_PS;
      if (reset_ps < 4 * RING_PS) begin
        reset_ps = 4 * RING_PS;
      end
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 200;
    end
    #(reset_ps);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    $display("RESET4 released both resets at %0t ps", $time);
    repeat (run_cycles) @(posedge clk);
    if (misses == 0) begin
      $display("RESET4 PASS: no control output unknown in %0d clk cycles after reset", run_cycles);
    end else begin
      $display("RESET4 FAIL: %0d control outputs unknown after reset", misses);
    end
    $finish;
  end

endmodule

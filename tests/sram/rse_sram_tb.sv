`timescale 1ns / 1ps

module rse_sram_tb;

  logic         clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         ce_in = 1'b0;
  logic         we_in = 1'b0;
  logic [5:0]   addr_in = '0;
  logic [255:0] wd_in = '0;
  logic [255:0] rd_out;

  rse_sram dut (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(ce_in),
    .we_in(we_in),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

  always #0.5555 clk = ~clk;

  logic [255:0] shadow [64];
  logic [255:0] expected;
  logic         expect_read = 1'b0;
  int           errors = 0;
  int           reads = 0;
  int           writes = 0;
  int           gated_edges = 0;

  always @(posedge dut.bank_clk) gated_edges++;

  function automatic logic [255:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic step(input logic ce, input logic we, input logic [5:0] address, input logic [255:0] data);
    @(negedge clk);
    if (expect_read && rd_out !== expected) begin
      errors++;
      $display("FAIL read: got %h expected %h", rd_out, expected);
    end
    ce_in = ce;
    we_in = we;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #0.1;
    // a write reads the old word
    expect_read = ce;
    if (ce) begin
      expected = shadow[address];
      reads++;
    end
    if (ce && we) begin
      shadow[address] = data;
      writes++;
    end
  endtask

  initial begin
    // fill every word, then mix reads, writes and idle cycles
    for (int i = 0; i < 64; i++) begin
      step(1'b1, 1'b1, i[5:0], random_word());
      if (i == 0) begin
        expect_read = 1'b0;
      end
    end
    for (int i = 0; i < 64; i++) begin
      step(1'b1, 1'b0, i[5:0], '0);
    end
    for (int i = 0; i < 4000; i++) begin
      logic [2:0] kind;
      kind = $urandom;
      step(kind != 0, kind[0], $urandom, random_word());
    end

    // an idle bank keeps its output and gets no clock edge
    begin
      logic [255:0] held;
      int edges;
      step(1'b0, 1'b0, 6'd0, '0);
      held = rd_out;
      edges = gated_edges;
      repeat (10) step(1'b0, 1'b1, $urandom, random_word());
      if (rd_out !== held || gated_edges != edges) begin
        errors++;
        $display("FAIL idle bank: output changed or clock ran (%0d edges)", gated_edges - edges);
      end
      scan_en = 1'b1;
      repeat (4) step(1'b0, 1'b0, 6'd0, '0);
      if (gated_edges == edges) begin
        errors++;
        $display("FAIL scan_en did not open the bank clock gate");
      end
      scan_en = 1'b0;
    end

    $display("%0d reads, %0d writes, %0d errors", reads, writes, errors);
    if (errors == 0) begin
      $display("SRAM PASS");
    end else begin
      $display("SRAM FAIL");
    end
    $finish;
  end

endmodule

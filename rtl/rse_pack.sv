module rse_pack (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [63:0]  in_pair,
  input  logic         in_high,
  input  logic         in_end,
  input  logic [31:0]  sentinel,
  output logic         in_ready,

  output logic         word_valid,
  output logic [255:0] word_data,
  output logic         word_low,
  output logic         word_high,
  output logic         word_end,
  output logic [2:0]   word_pairs,
  input  logic         word_ready
);

  logic [2:0][63:0] slot;
  logic [1:0]       count;
  logic             any_low;
  logic             any_high;
  logic             take;

  // a word leaves with the pair that completes it, straight into the target's write register
  assign word_valid = in_valid & (in_end | (count == 2'd3));
  assign in_ready = word_ready | (~in_end & (count != 2'd3));
  assign take = in_valid & in_ready;

  // absent slots are marked out of range
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      word_data[64*p +: 32] = '0;
      word_data[64*p+32 +: 32] = sentinel;
      if (p < 3 && p < int'(count)) begin
        word_data[64*p +: 64] = slot[p];
      end else if (p == int'(count) && !in_end) begin
        word_data[64*p +: 64] = in_pair;
      end
    end
  end

  assign word_pairs = {1'b0, count} + {2'd0, ~in_end};
  assign word_low = any_low | (~in_end & ~in_high);
  assign word_high = any_high | (~in_end & in_high);
  assign word_end = in_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      count <= '0;
      any_low <= 1'b0;
      any_high <= 1'b0;
    end else if (take) begin
      if (word_valid) begin
        count <= '0;
        any_low <= 1'b0;
        any_high <= 1'b0;
      end else begin
        slot[count] <= in_pair;
        count <= count + 2'd1;
        any_low <= any_low | ~in_high;
        any_high <= any_high | in_high;
      end
    end
  end

endmodule

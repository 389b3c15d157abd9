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
  logic             build_valid;
  logic [255:0]     build_data;

  // a word loads only into an empty register, so the target's ready never reaches the adder's enable
  assign build_valid = in_valid & (in_end | (count == 2'd3));
  assign in_ready = ~word_valid | (~in_end & (count != 2'd3));
  assign take = in_valid & in_ready;

  // absent slots are marked out of range
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      build_data[64*p +: 32] = '0;
      build_data[64*p+32 +: 32] = sentinel;
      if (p < 3 && p < int'(count)) begin
        build_data[64*p +: 64] = slot[p];
      end else if (p == int'(count) && !in_end) begin
        build_data[64*p +: 64] = in_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      count <= '0;
      any_low <= 1'b0;
      any_high <= 1'b0;
    end else if (take) begin
      if (build_valid) begin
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

  // word register
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (~word_valid) begin
      word_valid <= build_valid;
    end else if (word_ready) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_data <= '0;
      word_low <= 1'b0;
      word_high <= 1'b0;
      word_end <= 1'b0;
      word_pairs <= '0;
    end else if (~word_valid) begin
      word_data <= build_data;
      word_low <= any_low | (~in_end & ~in_high);
      word_high <= any_high | (~in_end & in_high);
      word_end <= in_end;
      word_pairs <= {1'b0, count} + {2'd0, ~in_end};
    end
  end

endmodule

module rse_fadd #(
  parameter int TAG_WIDTH = 32
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 enable,
  input  logic                 in_valid,
  input  logic [31:0]          in_a,
  input  logic [31:0]          in_b,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [31:0]          out_sum,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // stage 1: classify, order by magnitude, align the smaller operand

  logic [7:0]  exp_a;
  logic [7:0]  exp_b;
  logic [22:0] frac_a;
  logic [22:0] frac_b;
  logic        a_exp_max;
  logic        b_exp_max;
  logic        a_frac_zero;
  logic        b_frac_zero;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        effective_sub;
  logic        result_nan;
  logic        result_inf;

  assign exp_a = in_a[30:23];
  assign exp_b = in_b[30:23];
  assign frac_a = in_a[22:0];
  assign frac_b = in_b[22:0];
  assign a_exp_max = &exp_a;
  assign b_exp_max = &exp_b;
  assign a_frac_zero = ~|frac_a;
  assign b_frac_zero = ~|frac_b;
  assign a_nan = a_exp_max & ~a_frac_zero;
  assign b_nan = b_exp_max & ~b_frac_zero;
  assign a_inf = a_exp_max & a_frac_zero;
  assign b_inf = b_exp_max & b_frac_zero;
  assign effective_sub = in_a[31] ^ in_b[31];
  assign result_nan = a_nan | b_nan | (a_inf & b_inf & effective_sub);
  assign result_inf = (a_inf | b_inf) & ~result_nan;

  // a subnormal has exponent 1 and no hidden bit
  logic [7:0]  scale_a;
  logic [7:0]  scale_b;
  logic [23:0] mant_a;
  logic [23:0] mant_b;

  assign scale_a = {exp_a[7:1], exp_a[0] | ~|exp_a[7:1]};
  assign scale_b = {exp_b[7:1], exp_b[0] | ~|exp_b[7:1]};
  assign mant_a = {|exp_a, frac_a};
  assign mant_b = {|exp_b, frac_b};

  // the larger magnitude goes first, so the difference is never negative
  logic       a_first;
  logic [7:0] diff_ab;
  logic [7:0] diff_ba;
  logic [7:0] exp_diff;

  assign a_first = in_a[30:0] >= in_b[30:0];
  assign diff_ab = scale_a - scale_b;
  assign diff_ba = scale_b - scale_a;
  assign exp_diff = a_first ? diff_ab : diff_ba;

  logic [23:0] large_mant;
  logic [23:0] small_mant;
  logic [7:0]  large_scale;
  logic        large_sign;

  assign large_mant = a_first ? mant_a : mant_b;
  assign small_mant = a_first ? mant_b : mant_a;
  assign large_scale = a_first ? scale_a : scale_b;
  assign large_sign = a_first ? in_a[31] : in_b[31];

  // right shift with guard, round and sticky, saturated at 31
  logic [4:0]  shift;
  logic [26:0] align_in;
  logic [26:0] align_16;
  logic [26:0] align_8;
  logic [26:0] align_4;
  logic [26:0] align_2;
  logic [26:0] align_1;
  logic        sticky_16;
  logic        sticky_8;
  logic        sticky_4;
  logic        sticky_2;
  logic        sticky_1;
  logic [26:0] aligned;

  assign shift = (|exp_diff[7:5]) ? 5'd31 : exp_diff[4:0];
  assign align_in = {small_mant, 3'b000};
  assign align_16 = shift[4] ? {16'd0, align_in[26:16]} : align_in;
  assign sticky_16 = shift[4] & (|align_in[15:0]);
  assign align_8 = shift[3] ? {8'd0, align_16[26:8]} : align_16;
  assign sticky_8 = shift[3] & (|align_16[7:0]);
  assign align_4 = shift[2] ? {4'd0, align_8[26:4]} : align_8;
  assign sticky_4 = shift[2] & (|align_8[3:0]);
  assign align_2 = shift[1] ? {2'd0, align_4[26:2]} : align_4;
  assign sticky_2 = shift[1] & (|align_4[1:0]);
  assign align_1 = shift[0] ? {1'd0, align_2[26:1]} : align_2;
  assign sticky_1 = shift[0] & align_2[0];
  assign aligned = {align_1[26:1], align_1[0] | sticky_16 | sticky_8 | sticky_4 | sticky_2 | sticky_1};

  logic [27:0] addend;

  assign addend = effective_sub ? ~{1'b0, aligned} : {1'b0, aligned};

  logic                 s1_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [23:0]          s1_large_mant;
  logic [27:0]          s1_addend;
  logic [7:0]           s1_scale;
  logic                 s1_sign;
  logic                 s1_sub;
  logic                 s1_nan;
  logic                 s1_inf;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_tag <= '0;
      s1_large_mant <= '0;
      s1_addend <= '0;
      s1_scale <= '0;
      s1_sign <= 1'b0;
      s1_sub <= 1'b0;
      s1_nan <= 1'b0;
      s1_inf <= 1'b0;
    end else if (enable) begin
      s1_valid <= in_valid;
      s1_tag <= in_tag;
      s1_large_mant <= large_mant;
      s1_addend <= addend;
      s1_scale <= large_scale;
      s1_sign <= large_sign;
      s1_sub <= effective_sub;
      s1_nan <= result_nan;
      s1_inf <= result_inf;
    end
  end

  // stage 2: add or subtract, count leading zeros

  logic [27:0] sum;

  assign sum = {1'b0, s1_large_mant, 3'b000} + s1_addend + {27'd0, s1_sub};

  // a marker bit at the smallest normal exponent stops the count there, so the
  // normalization shift never takes the exponent below 1
  logic [27:0] limit;
  logic [27:0] limited_sum;

  always_comb begin
    limit = '0;
    if (s1_scale < 8'd28) begin
      limit[5'd27 - s1_scale[4:0]] = 1'b1;
    end
  end

  assign limited_sum = sum | limit;

  // leading zero count tree, padded with ones below bit 0
  logic [31:0] count_source;
  logic [15:0] zero_1;
  logic [0:0]  count_1 [16];
  logic [7:0]  zero_2;
  logic [1:0]  count_2 [8];
  logic [3:0]  zero_3;
  logic [2:0]  count_3 [4];
  logic        upper_zero;
  logic [3:0]  count_4 [2];
  logic [4:0]  leading_zeros;

  assign count_source = {limited_sum, 4'b1111};

  for (genvar i = 0; i < 16; i++) begin : g_count_1
    assign zero_1[i] = ~(count_source[2*i+1] | count_source[2*i]);
    assign count_1[i] = ~count_source[2*i+1];
  end

  for (genvar i = 0; i < 8; i++) begin : g_count_2
    assign zero_2[i] = zero_1[2*i+1] & zero_1[2*i];
    assign count_2[i] = zero_1[2*i+1] ? {1'b1, count_1[2*i]} : {1'b0, count_1[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_count_3
    assign zero_3[i] = zero_2[2*i+1] & zero_2[2*i];
    assign count_3[i] = zero_2[2*i+1] ? {1'b1, count_2[2*i]} : {1'b0, count_2[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_count_4
    assign count_4[i] = zero_3[2*i+1] ? {1'b1, count_3[2*i]} : {1'b0, count_3[2*i+1]};
  end

  assign upper_zero = zero_3[3] & zero_3[2];
  assign leading_zeros = upper_zero ? {1'b1, count_4[0]} : {1'b0, count_4[1]};

  logic                 s2_valid;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [27:0]          s2_sum;
  logic [4:0]           s2_shift;
  logic                 s2_zero;
  logic [7:0]           s2_scale;
  logic                 s2_sign;
  logic                 s2_sub;
  logic                 s2_nan;
  logic                 s2_inf;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_tag <= '0;
      s2_sum <= '0;
      s2_shift <= '0;
      s2_zero <= 1'b0;
      s2_scale <= '0;
      s2_sign <= 1'b0;
      s2_sub <= 1'b0;
      s2_nan <= 1'b0;
      s2_inf <= 1'b0;
    end else if (enable) begin
      s2_valid <= s1_valid;
      s2_tag <= s1_tag;
      s2_sum <= sum;
      s2_shift <= leading_zeros;
      s2_zero <= ~|sum;
      s2_scale <= s1_scale;
      s2_sign <= s1_sign;
      s2_sub <= s1_sub;
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
    end
  end

  // stage 3: normalize, round to nearest even, pack

  // Rounding is only needed for shifts of 0 to 2. A longer shift follows a
  // cancellation between exponents at most 1 apart, which leaves the bits
  // below the rounding point at zero, so the far path skips the increment.
  logic        near;
  logic [27:0] near_1;
  logic [27:0] near_normalized;

  assign near = ~|s2_shift[4:2];
  assign near_1 = s2_shift[0] ? {s2_sum[26:0], 1'd0} : s2_sum;
  assign near_normalized = s2_shift[1] ? {near_1[25:0], 2'd0} : near_1;

  logic [27:0] far_16;
  logic [27:0] far_8;
  logic [27:0] far_4;
  logic [27:0] far_2;
  logic [27:0] far_normalized;

  assign far_16 = s2_shift[4] ? {s2_sum[11:0], 16'd0} : s2_sum;
  assign far_8 = s2_shift[3] ? {far_16[19:0], 8'd0} : far_16;
  assign far_4 = s2_shift[2] ? {far_8[23:0], 4'd0} : far_8;
  assign far_2 = s2_shift[1] ? {far_4[25:0], 2'd0} : far_4;
  assign far_normalized = s2_shift[0] ? {far_2[26:0], 1'd0} : far_2;

  // exponent after normalization, 255 means the sum overflowed before rounding
  logic [7:0]  exponent;
  logic        near_top;
  logic        round_up;
  logic [30:0] near_unrounded;
  logic [30:0] near_rounded;
  logic [30:0] far_result;
  logic [30:0] magnitude;
  logic        overflow;

  assign exponent = s2_scale + 8'd1 - {3'd0, s2_shift};
  assign near_top = near_normalized[27];
  assign overflow = near & near_top & (&exponent);
  assign round_up = near_normalized[3] & (near_normalized[4] | (|near_normalized[2:0]));
  assign near_unrounded = {near_top ? exponent : 8'd0, near_normalized[26:4]};
  assign near_rounded = near_unrounded + {30'd0, round_up};
  assign far_result = {far_normalized[27] ? exponent : 8'd0, far_normalized[26:4]};
  assign magnitude = near ? near_rounded : far_result;

  logic [31:0] result;

  always_comb begin
    if (s2_nan) begin
      result = 32'h7FC0_0000;
    end else if (s2_inf | overflow) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else if (s2_zero) begin
      result = {s2_sign & ~s2_sub, 31'd0};
    end else begin
      result = {s2_sign, magnitude};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_sum <= '0;
    end else if (enable) begin
      out_valid <= s2_valid;
      out_tag <= s2_tag;
      out_sum <= result;
    end
  end

endmodule

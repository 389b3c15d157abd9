// binary32 add, round to nearest even, subnormals kept, one NaN result
function automatic bit [31:0] float_add(bit [31:0] a, bit [31:0] b);
  bit sign_a;
  bit sign_b;
  bit sign_r;
  int exp_a;
  int exp_b;
  int exp_r;
  int shift;
  longint unsigned mant_a;
  longint unsigned mant_b;
  longint unsigned sum;
  longint unsigned lost;
  bit [31:0] swap;

  if ((a[30:23] == 8'hff && a[22:0] != 0) || (b[30:23] == 8'hff && b[22:0] != 0))
    return 32'h7fc0_0000;
  if (a[30:23] == 8'hff && b[30:23] == 8'hff)
    return (a[31] == b[31]) ? a : 32'h7fc0_0000;
  if (a[30:23] == 8'hff)
    return a;
  if (b[30:23] == 8'hff)
    return b;

  // larger magnitude first
  if (b[30:0] > a[30:0]) begin
    swap = a;
    a = b;
    b = swap;
  end
  sign_a = a[31];
  sign_b = b[31];
  exp_a = (a[30:23] == 0) ? 1 : int'(a[30:23]);
  exp_b = (b[30:23] == 0) ? 1 : int'(b[30:23]);
  mant_a = {40'd0, (a[30:23] != 0), a[22:0]} << 3;
  mant_b = {40'd0, (b[30:23] != 0), b[22:0]} << 3;

  // align, keeping a sticky bit
  shift = exp_a - exp_b;
  if (shift > 40) begin
    mant_b = (mant_b != 0) ? 1 : 0;
  end else if (shift > 0) begin
    lost = mant_b & ((64'd1 << shift) - 1);
    mant_b = (mant_b >> shift) | ((lost != 0) ? 1 : 0);
  end

  if (sign_a == sign_b)
    sum = mant_a + mant_b;
  else
    sum = mant_a - mant_b;
  if (sum == 0)
    return (sign_a == sign_b) ? {sign_a, 31'd0} : 32'd0;
  sign_r = sign_a;
  exp_r = exp_a;

  // normalize
  if (sum >= (64'd1 << 27)) begin
    sum = (sum >> 1) | (sum & 1);
    exp_r = exp_r + 1;
  end
  while (sum < (64'd1 << 26) && exp_r > 1) begin
    sum = sum << 1;
    exp_r = exp_r - 1;
  end

  // round to nearest even
  lost = sum & 7;
  sum = sum >> 3;
  if (lost > 4 || (lost == 4 && (sum & 1) != 0))
    sum = sum + 1;
  if (sum >= (64'd1 << 24)) begin
    sum = sum >> 1;
    exp_r = exp_r + 1;
  end
  if (exp_r >= 255)
    return {sign_r, 8'hff, 23'd0};
  if (sum < (64'd1 << 23))
    return {sign_r, 8'd0, sum[22:0]};
  return {sign_r, exp_r[7:0], sum[22:0]};
endfunction

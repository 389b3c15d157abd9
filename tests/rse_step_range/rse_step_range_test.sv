module rse_step_range_test;

  localparam int LANES = `LANES;
  localparam logic [LANES:0] ALL = {1'b0, {(LANES-1){1'b1}}, 1'b0};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic load = 1'b0;
  logic advance = 1'b0;
  logic [31:0] first_base;
  logic [4:0] first_log;
  logic [15:0] rank_bits;
  logic [31:0] base;
  logic [31:0] high_mask;
  logic [31:0] next_base;
  logic [31:0] next_high_mask;
  logic next_upper;
  logic [LANES:0][31:0] bound;
  logic [LANES:0][31:0] next_bound;
  int failures = 0;

  always #5 clk = ~clk;

  rse_step_range #(
    .LANES(LANES),
    .BOUND_MASK(ALL),
    .NEXT_MASK(ALL)
  ) u_range (
    .clk(clk),
    .rst(rst),
    .load(load),
    .advance(advance),
    .first_base(first_base),
    .first_log(first_log),
    .rank_bits(rank_bits),
    .base(base),
    .high_mask(high_mask),
    .next_base(next_base),
    .next_high_mask(next_high_mask),
    .next_upper(next_upper),
    .bound(bound),
    .next_bound(next_bound)
  );

  // kept range of step s, as the interface specification defines it
  function automatic longint unsigned kept_low(longint unsigned range_base, int span, int steps, int rank, int step);
    longint unsigned low = range_base;
    longint unsigned width = 64'd1 << span;
    for (int t = 0; t <= step; t++) begin
      width = width >> 1;
      if ((rank >> (steps - 1 - t)) & 1)
        low = low + width;
    end
    return low;
  endfunction

  task automatic check_step(longint unsigned range_base, int span, int steps, int rank, int step);
    longint unsigned low;
    longint unsigned width;
    longint unsigned next_low;
    longint unsigned wanted;
    low = kept_low(range_base, span, steps, rank, step);
    width = 64'd1 << (span - 1 - step);
    if (base != 32'(low) || high_mask != ~32'(width - 1)) begin
      $display("FAIL span %0d steps %0d rank %0h step %0d: base %h mask %h, expected %h", span, steps, rank, step, base, high_mask, low);
      failures++;
    end
    for (int j = 1; j < LANES; j++) begin
      wanted = low + (longint'(j) * width) / LANES;
      if (bound[j] != 32'(wanted)) begin
        $display("FAIL step %0d bound %0d: %h, expected %h", step, j, bound[j], wanted);
        failures++;
      end
    end
    if (step + 1 < steps) begin
      next_low = kept_low(range_base, span, steps, rank, step + 1);
      if (next_base != 32'(next_low) || next_upper != ((rank >> (steps - 2 - step)) & 1)) begin
        $display("FAIL step %0d next base %h, expected %h", step, next_base, next_low);
        failures++;
      end
      for (int j = 1; j < LANES; j++) begin
        wanted = next_low + (longint'(j) * (width >> 1)) / LANES;
        if (next_bound[j] != 32'(wanted)) begin
          $display("FAIL step %0d next bound %0d: %h, expected %h", step, j, next_bound[j], wanted);
          failures++;
        end
      end
    end
  endtask

  initial begin
    int span;
    int steps;
    int rank;
    longint unsigned range_base;
    longint unsigned rank_wide;
    repeat (2) @(posedge clk);
    rst <= 1'b0;
    for (int trial = 0; trial < 400; trial++) begin
      steps = 1 + ($urandom % 16);
      span = steps + 3 + ($urandom % (30 - steps));
      if (trial % 7 == 0)
        span = 32;
      if (span > 32)
        span = 32;
      rank = $urandom & ((1 << steps) - 1);
      range_base = (span == 32) ? 0 : ((longint'($urandom) << span) & 64'hffff_ffff);
      rank_wide = longint'(rank) << (17 - steps);
      first_base <= 32'(kept_low(range_base, span, steps, rank, 0));
      first_log <= 5'(span - 1);
      rank_bits <= rank_wide[15:0];
      load <= 1'b1;
      @(posedge clk);
      load <= 1'b0;
      for (int step = 0; step < steps; step++) begin
        #1;
        check_step(range_base, span, steps, rank, step);
        advance <= 1'b1;
        @(posedge clk);
        advance <= 1'b0;
      end
    end
    if (failures == 0)
      $display("PASS rse_step_range at %0d lanes", LANES);
    else
      $display("FAIL rse_step_range at %0d lanes: %0d mismatches", LANES, failures);
    $finish;
  end

endmodule

module rse_compare #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less,
  output logic             equal
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  // prefix tree of (a below b, a equal to b) over bit groups, high group first
  logic [LEVELS:0][SPAN-1:0] below;
  logic [LEVELS:0][SPAN-1:0] same;

  for (genvar i = 0; i < SPAN; i++) begin : g_bit
    if (i < WIDTH) begin : g_used
      assign below[0][i] = ~a[i] & b[i];
      assign same[0][i] = ~(a[i] ^ b[i]);
    end else begin : g_pad
      assign below[0][i] = 1'b0;
      assign same[0][i] = 1'b1;
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar i = 0; i < (SPAN >> level); i++) begin : g_group
      assign below[level][i] = below[level-1][2*i+1] | (same[level-1][2*i+1] & below[level-1][2*i]);
      assign same[level][i] = same[level-1][2*i+1] & same[level-1][2*i];
    end
    for (genvar i = (SPAN >> level); i < SPAN; i++) begin : g_idle
      assign below[level][i] = 1'b0;
      assign same[level][i] = 1'b1;
    end
  end

  assign less = below[LEVELS][0];
  assign equal = same[LEVELS][0];

endmodule

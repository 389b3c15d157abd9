module rse_partition #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  in_valid,
  input  logic [255:0]          in_data,
  input  logic [3:0]            in_keep,
  input  logic                  in_last,
  output logic                  in_ready,

  input  logic [31:0]           first_base,
  input  logic [31:0]           first_high_mask,
  input  logic [LANES:0][31:0]  first_bound,

  output logic                  dfar_valid,
  output logic [255:0]          dfar_data,
  output logic [3:0]            dfar_mask,
  output logic                  dfar_last,
  input  logic                  dfar_ready,

  output logic                  kept_valid,
  output logic [255:0]          kept_data,
  output logic [LANES-1:0]      kept_hit,
  output logic                  kept_last,
  input  logic                  kept_ready
);

  logic                          split_valid;
  logic [255:0]                  split_data;
  logic                          far_sent;
  logic                          kept_sent;
  logic                          split_free;
  logic [31:0]                   sentinel;
  logic [3:0]                    in_kept;
  logic [255:0]                  clean_data;
  logic [LANES-1:0]              hit;
  logic [3:0][LANES-1:0]         in_lane;
  logic [31:0]                   lane_mask;

  localparam int LOG_LANES = $clog2(LANES);
  localparam bit ALIGNED = (1 << LOG_LANES) == LANES;

  // with a power-of-two lane count every lane is an aligned block of the step's range
  assign lane_mask = ~(~first_high_mask >> LOG_LANES);

  // split at the step-0 midpoint; the beat in the input unit's output stage already has its segment's bounds
  assign sentinel = first_base ^ (first_high_mask & ~(first_high_mask << 1));

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic [31:0] index;

    assign index = in_data[64*p+32 +: 32];
    assign in_kept[p] = (index & first_high_mask) == first_base;
    assign clean_data[64*p +: 32] = in_data[64*p +: 32];
    assign clean_data[64*p+32 +: 32] = in_keep[p] ? index : sentinel;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic above_low;
      logic below_high;

      if (ALIGNED) begin : g_aligned
        assign above_low = 1'b1;
        assign below_high = (index & lane_mask) == ((j == 0) ? first_base : first_bound[j]);
      end else begin : g_bounded
        if (j == 0) begin : g_first
          assign above_low = 1'b1;
        end else begin : g_above
          logic low_less;
          logic low_equal;

          rse_compare #(
            .WIDTH(32)
          ) u_low (
            .a(index),
            .b(first_bound[j]),
            .less(low_less),
            .equal(low_equal)
          );

          assign above_low = ~low_less;
        end

        if (j == LANES - 1) begin : g_last
          assign below_high = 1'b1;
        end else begin : g_below
          logic high_equal;

          rse_compare #(
            .WIDTH(32)
          ) u_high (
            .a(index),
            .b(first_bound[j+1]),
            .less(below_high),
            .equal(high_equal)
          );
        end
      end

      assign in_lane[p][j] = in_keep[p] & in_kept[p] & above_low & below_high;
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_hit
    assign hit[j] = in_lane[0][j] | in_lane[1][j] | in_lane[2][j] | in_lane[3][j];
  end

  assign split_free = ~split_valid | ((far_sent | dfar_ready) & (kept_sent | kept_ready));
  assign in_ready = split_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      far_sent <= 1'b0;
      kept_sent <= 1'b0;
      split_data <= '0;
      dfar_mask <= '0;
      dfar_last <= 1'b0;
      kept_hit <= '0;
    end else if (split_free) begin
      split_valid <= in_valid;
      far_sent <= 1'b0;
      kept_sent <= 1'b0;
      if (in_valid) begin
        split_data <= clean_data;
        dfar_mask <= in_keep & ~in_kept;
        dfar_last <= in_last;
        kept_hit <= hit;
      end
    end else begin
      far_sent <= far_sent | dfar_ready;
      kept_sent <= kept_sent | kept_ready;
    end
  end

  // absent pairs carry the marker index, which the far side ignores by its mask
  assign dfar_valid = split_valid & ~far_sent;
  assign dfar_data = split_data;
  assign kept_valid = split_valid & ~kept_sent;
  assign kept_data = split_data;
  assign kept_last = dfar_last;

endmodule

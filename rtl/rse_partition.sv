module rse_partition (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_keep,
  input  logic         in_last,
  output logic         in_ready,

  input  logic [31:0]  first_base,
  input  logic [31:0]  first_high_mask,

  output logic         dfar_valid,
  output logic [255:0] dfar_data,
  output logic [3:0]   dfar_mask,
  output logic         dfar_last,
  input  logic         dfar_ready,

  output logic         kept_valid,
  output logic [255:0] kept_data,
  output logic [3:0]   kept_mask,
  output logic         kept_last,
  input  logic         kept_ready
);

  logic         hold_valid;
  logic [255:0] hold_data;
  logic [3:0]   hold_keep;
  logic         hold_last;
  logic         hold_ready;

  logic         split_valid;
  logic         far_sent;
  logic         kept_sent;
  logic         split_free;
  logic [31:0]  sentinel;
  logic [3:0]   in_kept;
  logic [255:0] clean_data;

  // input register, so the segment's configuration is captured before the split
  assign hold_ready = ~hold_valid | split_free;
  assign in_ready = hold_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
      hold_data <= '0;
      hold_keep <= '0;
      hold_last <= 1'b0;
    end else if (hold_ready) begin
      hold_valid <= in_valid;
      hold_data <= in_data;
      hold_keep <= in_keep;
      hold_last <= in_last;
    end
  end

  // split at the step-0 midpoint
  assign sentinel = first_base ^ (first_high_mask & ~(first_high_mask << 1));

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign in_kept[p] = (hold_data[64*p+32 +: 32] & first_high_mask) == first_base;
    assign clean_data[64*p +: 32] = hold_data[64*p +: 32];
    assign clean_data[64*p+32 +: 32] = hold_keep[p] ? hold_data[64*p+32 +: 32] : sentinel;
  end

  assign split_free = ~split_valid | ((far_sent | dfar_ready) & (kept_sent | kept_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      split_valid <= 1'b0;
      far_sent <= 1'b0;
      kept_sent <= 1'b0;
      dfar_data <= '0;
      dfar_mask <= '0;
      dfar_last <= 1'b0;
      kept_data <= '0;
      kept_mask <= '0;
      kept_last <= 1'b0;
    end else if (split_free) begin
      split_valid <= hold_valid;
      far_sent <= 1'b0;
      kept_sent <= 1'b0;
      if (hold_valid) begin
        dfar_data <= hold_data;
        dfar_mask <= hold_keep & ~in_kept;
        dfar_last <= hold_last;
        kept_data <= clean_data;
        kept_mask <= hold_keep & in_kept;
        kept_last <= hold_last;
      end
    end else begin
      far_sent <= far_sent | dfar_ready;
      kept_sent <= kept_sent | kept_ready;
    end
  end

  assign dfar_valid = split_valid & ~far_sent;
  assign kept_valid = split_valid & ~kept_sent;

endmodule

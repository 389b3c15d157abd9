module rse_step_range #(
  parameter int LANES = 4,
  parameter logic [LANES:0] BOUND_MASK = '0,
  parameter logic [LANES:0] NEXT_MASK = '0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   load,
  input  logic                   advance,
  input  logic [31:0]            first_base,
  input  logic [4:0]             first_log,
  input  logic [15:0]            rank_bits,
  output logic [31:0]            base,
  output logic [31:0]            high_mask,
  output logic [31:0]            next_base,
  output logic [31:0]            next_high_mask,
  output logic                   next_upper,
  output logic [LANES:0][31:0]   bound,
  output logic [LANES:0][31:0]   next_bound
);

  logic [4:0]  width_log;
  logic [15:0] rank_shift;
  logic [31:0] base_new;
  logic [4:0]  log_new;
  logic [15:0] rank_new;
  logic [31:0] next_base_new;
  logic [4:0]  next_log_new;

  // state after this edge
  always_comb begin
    base_new = base;
    log_new = width_log;
    rank_new = rank_shift;
    if (load) begin
      base_new = first_base;
      log_new = first_log;
      rank_new = rank_bits;
    end else if (advance) begin
      base_new = next_base;
      log_new = width_log - 5'd1;
      rank_new = {rank_shift[14:0], 1'b0};
    end
  end

  assign next_log_new = log_new - 5'd1;
  assign next_base_new = base_new | ({31'd0, rank_new[15]} << next_log_new);

  // the masks and the next base are registered, so a comparison never waits for a shifter
  always_ff @(posedge clk) begin
    if (rst) begin
      base <= '0;
      width_log <= '0;
      rank_shift <= '0;
      high_mask <= '0;
      next_high_mask <= '0;
      next_base <= '0;
    end else begin
      base <= base_new;
      width_log <= log_new;
      rank_shift <= rank_new;
      high_mask <= 32'hffff_ffff << log_new;
      next_high_mask <= 32'hffff_ffff << next_log_new;
      next_base <= next_base_new;
    end
  end

  assign next_upper = rank_shift[15];

  // lane boundaries, floor(j * 2^log / LANES), from the binary fraction j / LANES
  for (genvar j = 0; j <= LANES; j++) begin : g_bound
    localparam logic [63:0] FRACTION = (64'(j) << 32) / 64'(LANES);
    logic [63:0] offset_new;
    logic [63:0] next_offset_new;

    assign offset_new = FRACTION >> (6'd32 - {1'b0, log_new});
    assign next_offset_new = FRACTION >> (6'd32 - {1'b0, next_log_new});

    if (BOUND_MASK[j]) begin : g_current
      always_ff @(posedge clk) begin
        if (rst) begin
          bound[j] <= '0;
        end else begin
          bound[j] <= base_new | offset_new[31:0];
        end
      end
    end else begin : g_no_current
      assign bound[j] = '0;
    end

    if (NEXT_MASK[j]) begin : g_next
      always_ff @(posedge clk) begin
        if (rst) begin
          next_bound[j] <= '0;
        end else begin
          next_bound[j] <= next_base_new | next_offset_new[31:0];
        end
      end
    end else begin : g_no_next
      assign next_bound[j] = '0;
    end
  end

endmodule

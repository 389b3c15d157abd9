module rse_steer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               seg_begin,
  input  logic [4:0]         seg_steps,
  input  logic [31:0]        first_base,
  input  logic [4:0]         first_log,
  input  logic [15:0]        rank_bits,
  input  logic               aborting,

  input  logic               head_valid,
  input  logic [255:0]       head_data,
  input  logic [3:0]         head_keep,
  input  logic               head_last,
  input  logic [3:0]         head_step,
  input  logic               head_error,
  output logic               head_pop,
  output logic               steer_valid,

  input  logic               kept_valid,
  input  logic [255:0]       kept_data,
  input  logic [LANES-1:0]   kept_hit,
  input  logic               kept_last,
  output logic               kept_ready,

  input  logic [LANES-1:0]   recv_free,
  input  logic [LANES-1:0]   kept_free,

  output logic [LANES-1:0]   recv_write,
  output logic               recv_end,
  output logic [255:0]       recv_data,
  output logic [LANES-1:0]   kept_write,
  output logic               kept_end,
  output logic [255:0]       kept_word,

  output logic               err_rx_step,
  output logic               err_rx_data,
  output logic               err_partner,
  output logic               rx_open
);

  localparam logic [LANES:0] INNER = {1'b0, {(LANES-1){1'b1}}, 1'b0};
  localparam int LOG_LANES = $clog2(LANES);
  localparam bit ALIGNED = (1 << LOG_LANES) == LANES;

  // rx head to steering register
  logic         open;
  logic [3:0]   expect_head;
  logic [255:0] steer_data;
  logic [3:0]   steer_keep;
  logic         steer_last;
  logic [3:0]   steer_step;
  logic         steer_error;
  logic [3:0]   steer_expect;

  // the lanes flip their receive set one edge after a last beat leaves, so pops pause for that cycle
  assign head_pop = head_valid & open & (&recv_free) & ~(steer_valid & steer_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      expect_head <= '0;
    end else if (seg_begin) begin
      open <= 1'b1;
      expect_head <= '0;
    end else if (head_pop & head_last) begin
      expect_head <= expect_head + 4'd1;
      if ({1'b0, expect_head} == seg_steps - 5'd1) begin
        open <= 1'b0;
      end
    end
  end

  assign rx_open = open;

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
      steer_data <= '0;
      steer_keep <= '0;
      steer_last <= 1'b0;
      steer_step <= '0;
      steer_error <= 1'b0;
      steer_expect <= '0;
    end else begin
      steer_valid <= head_pop;
      if (head_pop) begin
        steer_data <= head_data;
        steer_keep <= head_keep;
        steer_last <= head_last;
        steer_step <= head_step;
        steer_error <= head_error;
        steer_expect <= expect_head;
      end
    end
  end

  // bounds of the step in the steering register
  logic [31:0]             rx_base;
  logic [31:0]             rx_high_mask;
  logic [LANES:0][31:0]    rx_bound;
  logic [31:0]             unused_rx_next_base;
  logic [31:0]             unused_rx_next_mask;
  logic                    unused_rx_next_upper;
  logic [LANES:0][31:0]    unused_rx_next_bound;

  rse_step_range #(
    .LANES(LANES),
    .BOUND_MASK(INNER),
    .NEXT_MASK('0)
  ) u_rx_range (
    .clk(clk),
    .rst(rst),
    .load(seg_begin),
    .advance(steer_valid & steer_last),
    .first_base(first_base),
    .first_log(first_log),
    .rank_bits(rank_bits),
    .base(rx_base),
    .high_mask(rx_high_mask),
    .next_base(unused_rx_next_base),
    .next_high_mask(unused_rx_next_mask),
    .next_upper(unused_rx_next_upper),
    .bound(rx_bound),
    .next_bound(unused_rx_next_bound)
  );

  // rx checks
  // Every check that compares indices is made on the FIFO head beat, beside the steering register, and
  // registered with the beat when it is popped. The write decision in the steering register then needs
  // only those registered results, so what crosses the die to the lanes starts a few gates after a
  // register. The step range does not move between a pop and the next cycle, since no beat is popped
  // while a last beat is in the steering register. A lane's last stored index may move: the head is
  // compared against the index that the lane's last stored index takes at this edge, which is the
  // steering beat's top index for that lane when the beat writes it.
  logic                        keep_ok;
  logic                        step_ok;
  logic [3:0]                  present;
  logic [3:0][31:0]            index;
  logic [3:0]                  in_kept;
  logic [3:0][LANES-1:0]       in_lane;
  logic [3:0][LANES-1:0]       above_last;
  logic [3:0]                  ordered;
  logic [3:0]                  pair_ok;
  logic                        data_ok;
  logic [LANES-1:0][31:0]      last_index;
  logic [LANES-1:0][31:0]      top_index;
  logic [LANES-1:0][31:0]      next_last_index;
  logic [LANES-1:0]            seen;
  logic [LANES-1:0]            lane_hit;
  logic [31:0]                 sentinel;

  logic [3:0][31:0]            head_index;
  logic [3:0]                  head_in_kept;
  logic [3:0][LANES-1:0]       head_in_lane;
  logic [3:0]                  head_ordered;
  logic [3:0][LANES-1:0]       head_last_less;
  logic [3:0][LANES-1:0]       last_less;

  assign keep_ok = (steer_keep == 4'b0000) | (steer_keep == 4'b0001) | (steer_keep == 4'b0011) | (steer_keep == 4'b0111) | (steer_keep == 4'b1111);
  assign step_ok = steer_step == steer_expect;
  assign present = steer_keep;
  assign sentinel = rx_base ^ (rx_high_mask & ~(rx_high_mask << 1));

  // with a power-of-two lane count every lane is an aligned block of the step's range
  logic [31:0] lane_mask;

  assign lane_mask = ~(~rx_high_mask >> LOG_LANES);

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign head_index[p] = head_data[64*p+32 +: 32];
    assign index[p] = steer_data[64*p+32 +: 32];
    assign head_in_kept[p] = (head_index[p] & rx_high_mask) == rx_base;

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      logic above_low;
      logic below_high;

      logic last_equal;

      if (ALIGNED) begin : g_aligned
        assign above_low = 1'b1;
        assign below_high = (head_index[p] & lane_mask) == ((j == 0) ? rx_base : rx_bound[j]);
      end else begin : g_bounded
        if (j == 0) begin : g_first
          assign above_low = 1'b1;
        end else begin : g_above
          logic low_less;
          logic low_equal;

          rse_compare #(
            .WIDTH(32)
          ) u_low (
            .a(head_index[p]),
            .b(rx_bound[j]),
            .less(low_less),
            .equal(low_equal)
          );

          assign above_low = ~low_less;
        end

        if (j == LANES - 1) begin : g_final
          assign below_high = 1'b1;
        end else begin : g_below
          logic high_equal;

          rse_compare #(
            .WIDTH(32)
          ) u_high (
            .a(head_index[p]),
            .b(rx_bound[j+1]),
            .less(below_high),
            .equal(high_equal)
          );
        end
      end

      rse_compare #(
        .WIDTH(32)
      ) u_last (
        .a(next_last_index[j]),
        .b(head_index[p]),
        .less(head_last_less[p][j]),
        .equal(last_equal)
      );

      assign head_in_lane[p][j] = head_in_kept[p] & above_low & below_high;
      assign above_last[p][j] = ~seen[j] | last_less[p][j];
    end

    if (p == 0) begin : g_first_pair
      assign head_ordered[p] = 1'b1;
    end else begin : g_later_pair
      logic order_equal;

      rse_compare #(
        .WIDTH(32)
      ) u_order (
        .a(head_index[p-1]),
        .b(head_index[p]),
        .less(head_ordered[p]),
        .equal(order_equal)
      );
    end

    assign pair_ok[p] = ~present[p] | (in_kept[p] & ordered[p] & (|(in_lane[p] & above_last[p])));
    assign recv_data[64*p +: 32] = steer_data[64*p +: 32];
    assign recv_data[64*p+32 +: 32] = present[p] ? index[p] : sentinel;
  end

  // check results of the beat in the steering register
  always_ff @(posedge clk) begin
    if (rst) begin
      in_kept <= '0;
      in_lane <= '0;
      ordered <= '0;
      last_less <= '0;
    end else if (head_pop) begin
      in_kept <= head_in_kept;
      in_lane <= head_in_lane;
      ordered <= head_ordered;
      last_less <= head_last_less;
    end
  end

  assign data_ok = keep_ok & (&pair_ok);

  for (genvar j = 0; j < LANES; j++) begin : g_write
    logic [3:0] hit;

    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit[p] = present[p] & in_lane[p][j];
    end

    assign lane_hit[j] = |hit;

    always_comb begin
      top_index[j] = index[0];
      for (int p = 1; p < 4; p++) begin
        if (hit[p]) begin
          top_index[j] = index[p];
        end
      end
    end

    assign recv_write[j] = steer_valid & step_ok & data_ok & lane_hit[j] & ~aborting;
    assign next_last_index[j] = recv_write[j] ? top_index[j] : last_index[j];

    always_ff @(posedge clk) begin
      if (rst) begin
        seen[j] <= 1'b0;
        last_index[j] <= '0;
      end else if (steer_valid & steer_last) begin
        seen[j] <= 1'b0;
      end else if (recv_write[j]) begin
        seen[j] <= 1'b1;
        last_index[j] <= top_index[j];
      end
    end
  end

  assign recv_end = steer_valid & steer_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_rx_step <= 1'b0;
      err_rx_data <= 1'b0;
      err_partner <= 1'b0;
    end else begin
      err_rx_step <= steer_valid & ~step_ok;
      err_rx_data <= steer_valid & step_ok & ~data_ok;
      err_partner <= steer_valid & steer_last & steer_error;
    end
  end

  // dma kept beats of step 0, with their lanes found by the partitioner
  assign kept_ready = &kept_free;

  for (genvar j = 0; j < LANES; j++) begin : g_kept
    assign kept_write[j] = kept_valid & kept_ready & kept_hit[j] & ~aborting;
  end

  assign kept_end = kept_valid & kept_ready & kept_last;
  assign kept_word = kept_data;

endmodule

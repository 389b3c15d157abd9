module rse_tx #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  output logic                   tx_valid,
  output logic [255:0]           tx_data,
  output logic [3:0]             tx_keep,
  output logic                   tx_last,
  output logic [3:0]             tx_step,
  output logic                   tx_error,
  output logic                   tx_link_up,
  input  logic                   tx_credit,
  input  logic                   rx_link_up,

  input  logic                   seg_start,
  input  logic [4:0]             seg_steps,

  input  logic                   dfar_valid,
  input  logic [255:0]           dfar_data,
  input  logic [3:0]             dfar_mask,
  input  logic                   dfar_last,
  output logic                   dfar_ready,

  input  logic [LANES-1:0]       far_valid,
  input  logic [LANES-1:0]       far_end,
  input  logic [LANES-1:0][63:0] far_pair,
  output logic [LANES-1:0]       far_ready,

  input  logic                   seg_error,
  input  logic                   aborting,
  output logic                   seg_held,
  output logic                   local_up,
  output logic                   tx_step_done,
  output logic                   tx_seg_done
);

  // link levels and credit counter
  logic       link_q;
  logic       local_q;
  logic       remote_up;
  logic       credit_pin;
  logic       link_ok;
  logic [3:0] credits;
  logic       have_credit;
  logic       send;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_q <= 1'b0;
      local_q <= 1'b0;
      remote_up <= 1'b0;
      credit_pin <= 1'b0;
    end else begin
      link_q <= 1'b1;
      local_q <= 1'b1;
      remote_up <= rx_link_up;
      credit_pin <= tx_credit;
    end
  end

  assign tx_link_up = link_q;
  assign local_up = local_q;
  assign link_ok = link_q & remote_up;

  // A credit pulse from the pin register is usable in the cycle it arrives, which keeps the
  // credit loop one cycle shorter.
  assign have_credit = link_ok & ((credits != 4'd0) | credit_pin);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 4'd0;
    end else if (!link_ok) begin
      credits <= 4'd0;
    end else if (credit_pin & ~send & (credits != 4'd15)) begin
      credits <= credits + 4'd1;
    end else if (~credit_pin & send) begin
      credits <= credits - 4'd1;
    end
  end

  // segment and step state
  logic       active;
  logic       pending;
  logic [4:0] steps;
  logic [4:0] pending_steps;
  logic [3:0] step;
  logic       step_end;
  logic       seg_end;
  logic       lanes_on;

  assign lanes_on = active & (step != 4'd0);

  // abort of the segment on the link
  // While a newer segment waits behind the one on the link, or starts in this cycle, an abort
  // belongs to the newer one.
  logic cur_aborted;
  logic pend_aborted;
  logic abort_now;

  assign abort_now = cur_aborted | (aborting & active & ~pending & ~seg_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_aborted <= 1'b0;
      pend_aborted <= 1'b0;
    end else if (seg_end) begin
      if (pending) begin
        cur_aborted <= pend_aborted | aborting;
      end else begin
        cur_aborted <= seg_start & aborting;
      end
      pend_aborted <= 1'b0;
    end else begin
      if (aborting & active & ~pending & ~seg_start) begin
        cur_aborted <= 1'b1;
      end
      if (aborting & (pending | (seg_start & active))) begin
        pend_aborted <= 1'b1;
      end
    end
  end

  // error of the segment on the link
  // The sequencer's error follows the newest segment from its start on, so the error of an older
  // segment on the link is held from the cycle before the newer one started.
  logic newest;
  logic held_error;
  logic link_error;

  assign newest = ~pending & ~seg_start;
  assign link_error = newest ? seg_error : held_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_error <= 1'b0;
    end else if (newest) begin
      held_error <= seg_error;
    end
  end

  // dma source at step 0
  logic [63:0] dma_res [3];
  logic [1:0]  dma_rc;
  logic [1:0]  dma_held;
  logic        dma_flush;
  logic        dma_ended;
  logic        dma_take;
  logic [2:0]  dma_count;
  logic [1:0]  dma_first;
  logic [1:0]  dma_shift;
  logic [2:0]  dma_total;
  logic [63:0] dma_in [4];
  logic [63:0] dma_rot [4];
  logic [63:0] dma_pair [4];
  logic        dma_emit;
  logic        dma_emit_last;
  logic [3:0]  dma_keep;

  assign dfar_ready = active & (step == 4'd0) & ~dma_flush & ~dma_ended & have_credit;
  assign dma_take = dfar_valid & dfar_ready;

  always_comb begin
    dma_count = {2'd0, dfar_mask[0]} + {2'd0, dfar_mask[1]} + {2'd0, dfar_mask[2]} + {2'd0, dfar_mask[3]};
    dma_first = 2'd0;
    if (dfar_mask[0]) begin
      dma_first = 2'd0;
    end else if (dfar_mask[1]) begin
      dma_first = 2'd1;
    end else if (dfar_mask[2]) begin
      dma_first = 2'd2;
    end else begin
      dma_first = 2'd3;
    end
  end

  // an aborted step 0 keeps no pair, so only its empty last beat goes out
  assign dma_held = abort_now ? 2'd0 : dma_rc;
  assign dma_shift = dma_first - dma_rc;
  assign dma_total = abort_now ? 3'd0 : ({1'b0, dma_rc} + dma_count);

  for (genvar p = 0; p < 4; p++) begin : g_dma_pair
    assign dma_in[p] = dfar_data[64*p+63:64*p];
    assign dma_rot[p] = dma_in[(p + dma_shift) % 4];
    if (p < 3) begin : g_res
      assign dma_pair[p] = (p < dma_rc) ? dma_res[p] : dma_rot[p];
    end else begin : g_top
      assign dma_pair[p] = dma_rot[p];
    end
  end

  // A take with four or more pairs sends a full beat. The last take sends everything left when
  // it fits in one beat, otherwise the remainder follows as a flush beat.
  always_comb begin
    dma_emit = 1'b0;
    dma_emit_last = 1'b0;
    dma_keep = 4'b1111;
    if (dma_flush) begin
      dma_emit = have_credit;
      dma_emit_last = 1'b1;
      dma_keep = {1'b0, dma_held == 2'd3, dma_held >= 2'd2, dma_held != 2'd0};
    end else if (dma_take) begin
      if (dma_total >= 3'd4) begin
        dma_emit = 1'b1;
        dma_emit_last = dfar_last & (dma_total == 3'd4);
      end else if (dfar_last) begin
        dma_emit = 1'b1;
        dma_emit_last = 1'b1;
        dma_keep = {1'b0, dma_total == 3'd3, dma_total >= 3'd2, dma_total != 3'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | seg_end) begin
      dma_rc <= 2'd0;
      dma_flush <= 1'b0;
      dma_ended <= 1'b0;
    end else if (dma_flush) begin
      if (dma_emit) begin
        dma_rc <= 2'd0;
        dma_flush <= 1'b0;
      end
    end else if (dma_take) begin
      dma_rc <= (dfar_last & (dma_total <= 3'd4)) ? 2'd0 : dma_total[1:0];
      dma_ended <= dfar_last;
      dma_flush <= dfar_last & (dma_total > 3'd4);
    end
  end

  for (genvar q = 0; q < 3; q++) begin : g_dma_res
    always_ff @(posedge clk) begin
      if (rst) begin
        dma_res[q] <= 64'd0;
      end else if (dma_take) begin
        dma_res[q] <= (dma_total >= 3'd4) ? dma_rot[q] : dma_pair[q];
      end
    end
  end

  // lane packers
  logic [LANES-1:0]       lane_req;
  logic [LANES-1:0]       lane_grant;
  logic [LANES-1:0]       lane_done;
  logic [LANES-1:0]       lane_ended;
  logic [LANES-1:0]       lane_last;
  logic [2:0]             lane_count [LANES];
  logic [63:0]            lane_slot [LANES][4];
  logic [LANES-1:0][3:0]  lane_keep;
  logic                   all_done;
  logic                   empty_last;
  logic                   clear_ended;

  assign clear_ended = step_end & (step != 4'd0);

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic       take;
    logic [2:0] base;

    assign far_ready[j] = ~lane_ended[j] & ((lane_count[j] != 3'd4) | lane_grant[j]);
    assign take = far_valid[j] & far_ready[j];
    assign base = lane_grant[j] ? 3'd0 : lane_count[j];

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_count[j] <= 3'd0;
        lane_ended[j] <= 1'b0;
      end else begin
        lane_count[j] <= abort_now ? 3'd0 : (base + {2'd0, take & ~far_end[j]});
        if (clear_ended) begin
          lane_ended[j] <= 1'b0;
        end else if (take & far_end[j]) begin
          lane_ended[j] <= 1'b1;
        end
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      logic write;

      assign write = ~rst & take & ~far_end[j] & ~abort_now & (base == k);

      always_ff @(posedge clk) begin
        lane_slot[j][k] <= ({64{write}} & far_pair[j])
                         | ({64{~rst & ~write}} & lane_slot[j][k]);
      end
    end

    assign lane_req[j] = lanes_on & ~abort_now & ((lane_count[j] == 3'd4) | (lane_ended[j] & (lane_count[j] != 3'd0)));
    assign lane_done[j] = lane_ended[j] & ((lane_count[j] == 3'd0) | abort_now);
    assign lane_keep[j] = {lane_count[j] == 3'd4, lane_count[j] >= 3'd3, lane_count[j] >= 3'd2, lane_count[j] != 3'd0};
  end

  // A lane beat ends the step when its lane has ended and every other lane is drained.
  for (genvar j = 0; j < LANES; j++) begin : g_lane_last
    logic [LANES-1:0] others;

    for (genvar k = 0; k < LANES; k++) begin : g_other
      assign others[k] = (k == j) ? 1'b1 : lane_done[k];
    end

    assign lane_last[j] = lane_ended[j] & (&others);
  end

  assign all_done = &lane_done;
  assign empty_last = lanes_on & all_done & have_credit;

  // round-robin arbiter
  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LW-1:0] rr_last;
  logic [LW-1:0] rr_pick;
  logic          rr_any;

  always_comb begin
    rr_pick = rr_last;
    rr_any = 1'b0;
    for (int n = LANES; n >= 1; n--) begin
      logic [LW:0] cand;
      cand = {1'b0, rr_last} + (LW+1)'(n);
      if (cand >= (LW+1)'(LANES)) begin
        cand = cand - (LW+1)'(LANES);
      end
      if (lane_req[cand[LW-1:0]]) begin
        rr_pick = cand[LW-1:0];
        rr_any = 1'b1;
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_grant
    assign lane_grant[j] = have_credit & rr_any & (rr_pick == j);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_last <= '0;
    end else if (rr_any & have_credit) begin
      rr_last <= rr_pick;
    end
  end

  // output beat
  logic [255:0] beat_data;
  logic [3:0]   beat_keep;
  logic         beat_last;

  always_comb begin
    beat_data = '0;
    beat_keep = 4'b0000;
    beat_last = 1'b0;
    if (step == 4'd0) begin
      beat_data = {dma_pair[3], dma_pair[2], dma_pair[1], dma_pair[0]};
      beat_keep = dma_keep;
      beat_last = dma_emit_last;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (lane_grant[j]) begin
          beat_data = {lane_slot[j][3], lane_slot[j][2], lane_slot[j][1], lane_slot[j][0]};
          beat_keep = lane_keep[j];
          beat_last = lane_last[j];
        end
      end
      if (!rr_any) begin
        beat_last = 1'b1;
      end
    end
  end

  assign send = (step == 4'd0) ? dma_emit : ((|lane_grant) | empty_last);
  assign step_end = send & beat_last;
  assign seg_end = step_end & ({1'b0, step} == steps - 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_data <= '0;
      tx_keep <= 4'd0;
      tx_last <= 1'b0;
      tx_step <= 4'd0;
      tx_error <= 1'b0;
      tx_step_done <= 1'b0;
      tx_seg_done <= 1'b0;
    end else begin
      tx_valid <= send;
      tx_step_done <= step_end;
      tx_seg_done <= seg_end;
      if (send) begin
        tx_data <= beat_data;
        tx_keep <= beat_keep;
        tx_last <= beat_last;
        tx_step <= step;
        tx_error <= beat_last & (link_error | abort_now);
      end
    end
  end

  // step sequencing
  // The sequencer starts no segment while one is pending.
  assign seg_held = pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      pending <= 1'b0;
      steps <= 5'd1;
      pending_steps <= 5'd1;
      step <= 4'd0;
    end else begin
      if (seg_end) begin
        step <= 4'd0;
        if (pending) begin
          steps <= pending_steps;
          pending <= seg_start;
          pending_steps <= seg_steps;
        end else if (seg_start) begin
          steps <= seg_steps;
        end else begin
          active <= 1'b0;
        end
      end else begin
        if (step_end) begin
          step <= step + 4'd1;
        end
        if (seg_start) begin
          if (active) begin
            pending <= 1'b1;
            pending_steps <= seg_steps;
          end else begin
            active <= 1'b1;
            steps <= seg_steps;
            step <= 4'd0;
          end
        end
      end
    end
  end

endmodule

module rse_cfg_sync (
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [15:0] cfg_rank,
  output logic [4:0]  cfg_steps,
  output logic [31:0] cfg_base,
  output logic [5:0]  cfg_span,
  output logic        cfg_load,
  output logic        config_take,
  output logic        abort_req,
  output logic        ring_in_reset,
  input  logic        core_busy,
  input  logic [7:0]  err_event,
  input  logic        seg_done,

  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        request,
  input  logic        request_commit,
  input  logic        request_abort,
  input  logic        request_valid,
  input  logic        request_enable,
  input  logic [15:0] request_rank,
  input  logic [4:0]  request_steps,
  input  logic [31:0] request_base,
  input  logic [5:0]  request_span,
  output logic        request_pending,
  output logic        status_busy,
  output logic        status_config_valid,
  output logic        status_core_reset,
  output logic        event_valid,
  output logic [6:0]  event_errors,
  output logic [5:0]  event_segments
);

  // synchronizers

  logic config_request;
  logic config_ack;
  logic config_request_sync;
  logic config_ack_sync;
  logic event_request;
  logic event_ack;
  logic event_request_sync;
  logic event_ack_sync;
  logic core_usable;
  logic core_busy_held;

  rse_sync u_config_request_sync (
    .clk(clk),
    .rst(rst),
    .d(config_request),
    .q(config_request_sync)
  );

  rse_sync u_ring_reset_sync (
    .clk(clk),
    .rst(rst),
    .d(ring_rst),
    .q(ring_in_reset)
  );

  rse_sync u_event_ack_sync (
    .clk(clk),
    .rst(rst),
    .d(event_ack),
    .q(event_ack_sync)
  );

  rse_sync u_config_ack_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(config_ack),
    .q(config_ack_sync)
  );

  rse_sync u_event_request_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(event_request),
    .q(event_request_sync)
  );

  rse_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(rst),
    .q(status_core_reset)
  );

  rse_sync u_busy_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(core_busy_held),
    .q(status_busy)
  );

  rse_sync u_usable_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d(core_usable),
    .q(status_config_valid)
  );

  // configuration request, ring side
  //
  // A four-phase handshake: only a rising request starts a transfer, so a reset
  // of either side, which lowers its half, never starts one. A ring reset clears
  // the held set one cycle after the request falls. The core takes a request
  // within 4 clk cycles of its rise, well inside the 2 ring_clk cycles that the
  // set is then still held.
  logic        start;
  logic        held_commit;
  logic        held_abort;
  logic        held_valid;
  logic        held_enable;
  logic [15:0] held_rank;
  logic [4:0]  held_steps;
  logic [31:0] held_base;
  logic [5:0]  held_span;

  assign start = request & ~request_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | status_core_reset) begin
      request_pending <= 1'b0;
    end else if (start) begin
      request_pending <= 1'b1;
    end else if (config_request & config_ack_sync) begin
      request_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | status_core_reset) begin
      config_request <= 1'b0;
    end else if (config_request) begin
      config_request <= ~config_ack_sync;
    end else begin
      config_request <= (start | request_pending) & ~config_ack_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      if (~config_request) begin
        held_commit <= 1'b0;
        held_abort <= 1'b0;
        held_valid <= 1'b0;
        held_enable <= 1'b0;
        held_rank <= '0;
        held_steps <= '0;
        held_base <= '0;
        held_span <= '0;
      end
    end else if (start) begin
      held_commit <= request_commit;
      held_abort <= request_abort;
      held_valid <= request_valid;
      held_enable <= request_enable;
      held_rank <= request_rank;
      held_steps <= request_steps;
      held_base <= request_base;
      held_span <= request_span;
    end
  end

  // configuration request, core side

  logic take;

  assign take = config_request_sync & ~config_ack;
  assign config_take = take;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_ack <= 1'b0;
    end else begin
      config_ack <= config_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_rank <= '0;
      cfg_steps <= '0;
      cfg_base <= '0;
      cfg_span <= '0;
      core_usable <= 1'b0;
    end else if (take & held_commit) begin
      cfg_valid <= held_valid;
      cfg_enable <= held_enable;
      cfg_rank <= held_rank;
      cfg_steps <= held_steps;
      cfg_base <= held_base;
      cfg_span <= held_span;
      core_usable <= held_valid & held_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load <= 1'b0;
      abort_req <= 1'b0;
      core_busy_held <= 1'b0;
    end else begin
      cfg_load <= take & held_commit;
      abort_req <= take & held_abort;
      core_busy_held <= core_busy;
    end
  end

  // events, core side
  //
  // A two-phase handshake keeps the event latency within the status bound.
  // Events are gathered while a transfer is in flight and sent together with
  // the next one. A reset of either side can toggle the request or the
  // acknowledge and so cause one extra transfer. The held word is cleared
  // while either side is in reset, so that transfer carries nothing.
  logic       event_idle;
  logic [6:0] pending_errors;
  logic [5:0] pending_segments;
  logic [6:0] gathered_errors;
  logic [5:0] gathered_segments;
  logic       launch;

  assign event_idle = event_request == event_ack_sync;
  assign gathered_errors = pending_errors | err_event[6:0];
  assign gathered_segments = pending_segments + {5'd0, seg_done};
  assign launch = event_idle & ((|gathered_errors) | (|gathered_segments));

  always_ff @(posedge clk) begin
    if (rst) begin
      event_request <= 1'b0;
      pending_errors <= '0;
      pending_segments <= '0;
      event_errors <= '0;
      event_segments <= '0;
    end else if (ring_in_reset) begin
      pending_errors <= '0;
      pending_segments <= '0;
      event_errors <= '0;
      event_segments <= '0;
    end else if (launch) begin
      event_request <= ~event_request;
      pending_errors <= '0;
      pending_segments <= '0;
      event_errors <= gathered_errors;
      event_segments <= gathered_segments;
    end else begin
      pending_errors <= gathered_errors;
      pending_segments <= gathered_segments;
    end
  end

  // events, ring side

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      event_ack <= 1'b0;
    end else begin
      event_ack <= event_request_sync;
    end
  end

  assign event_valid = event_request_sync != event_ack;

endmodule

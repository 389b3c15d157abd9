module ixia_rse #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         dma_in_valid,
  input  logic [255:0] dma_in_data,
  input  logic [3:0]   dma_in_keep,
  input  logic         dma_in_last,
  output logic         dma_in_ready,

  output logic         dma_out_valid,
  output logic [255:0] dma_out_data,
  output logic [3:0]   dma_out_keep,
  output logic         dma_out_last,
  output logic         dma_out_error,
  input  logic         dma_out_ready,

  output logic         tx_valid,
  output logic [255:0] tx_data,
  output logic [3:0]   tx_keep,
  output logic         tx_last,
  output logic [3:0]   tx_step,
  output logic         tx_error,
  output logic         tx_link_up,
  input  logic         tx_credit,

  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [3:0]   rx_keep,
  input  logic         rx_last,
  input  logic [3:0]   rx_step,
  input  logic         rx_error,
  input  logic         rx_link_up,
  output logic         rx_credit,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic ring_rst;
  logic rst;
  logic [LANES-1:0] lane_rst;

  rse_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(core_reset)
  );

  rse_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

  // one reset pipe stage for the central units and one for each lane, all at the same depth
  // Each stage is a flop of its own and kept so in synthesis, which would otherwise merge the equal
  // flops into one that drives every synchronous reset of the block.
  (* keep *) always_ff @(posedge clk) rst <= core_reset;

  for (genvar j = 0; j < LANES; j++) begin : g_lane_rst
    (* keep *) always_ff @(posedge clk) lane_rst[j] <= core_reset;
  end

  // register ring and its crossing
  logic        request;
  logic        request_commit;
  logic        request_abort;
  logic        request_valid;
  logic        request_enable;
  logic [15:0] request_rank;
  logic [4:0]  request_steps;
  logic [31:0] request_base;
  logic [5:0]  request_span;
  logic        request_pending;
  logic        status_busy;
  logic        status_config_valid;
  logic        status_core_reset;
  logic        event_valid;
  logic [6:0]  event_errors;
  logic [5:0]  event_segments;

  rse_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .request(request),
    .request_commit(request_commit),
    .request_abort(request_abort),
    .request_valid(request_valid),
    .request_enable(request_enable),
    .request_rank(request_rank),
    .request_steps(request_steps),
    .request_base(request_base),
    .request_span(request_span),
    .request_pending(request_pending),
    .status_busy(status_busy),
    .status_config_valid(status_config_valid),
    .status_core_reset(status_core_reset),
    .event_valid(event_valid),
    .event_errors(event_errors),
    .event_segments(event_segments)
  );

  logic        cfg_valid;
  logic        cfg_enable;
  logic [15:0] cfg_rank;
  logic [4:0]  cfg_steps;
  logic [31:0] cfg_base;
  logic [5:0]  cfg_span;
  logic        cfg_load;
  logic        config_take;
  logic        abort_req;
  logic        ring_in_reset;
  logic        core_busy;
  logic [7:0]  err_event;
  logic        seg_done;

  rse_cfg_sync u_cfg_sync (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_rank(cfg_rank),
    .cfg_steps(cfg_steps),
    .cfg_base(cfg_base),
    .cfg_span(cfg_span),
    .cfg_load(cfg_load),
    .config_take(config_take),
    .abort_req(abort_req),
    .ring_in_reset(ring_in_reset),
    .core_busy(core_busy),
    .err_event(err_event),
    .seg_done(seg_done),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .request(request),
    .request_commit(request_commit),
    .request_abort(request_abort),
    .request_valid(request_valid),
    .request_enable(request_enable),
    .request_rank(request_rank),
    .request_steps(request_steps),
    .request_base(request_base),
    .request_span(request_span),
    .request_pending(request_pending),
    .status_busy(status_busy),
    .status_config_valid(status_config_valid),
    .status_core_reset(status_core_reset),
    .event_valid(event_valid),
    .event_errors(event_errors),
    .event_segments(event_segments)
  );

  // sequencer
  logic             seg_start;
  logic             start_ok;
  logic             drop;
  logic             seg_begin;
  logic [4:0]       seg_steps;
  logic [31:0]      first_base;
  logic [4:0]       first_log;
  logic [31:0]      first_high_mask;
  logic [15:0]      rank_bits;
  logic [LANES:0][31:0] first_bound;
  logic             aborting;
  logic             aborting_next;
  logic             seg_error;
  logic [LANES-1:0] lane_final;
  logic             results_open;
  logic             out_error;
  logic             out_aborted;
  logic             out_take;
  logic             out_done;
  logic             tx_held;
  logic [LANES-1:0] lane_overflow;
  logic             err_dma;
  logic             err_rx_step;
  logic             err_rx_data;
  logic             err_credit;
  logic             err_partner;

  // configuration of the next segment
  // Taken in the same cycles as the DMA input's range, so a commit between the first beat's
  // acceptance and seg_start cannot give the sequencer another copy than the input checks.
  logic        cfg_take;
  logic [15:0] start_rank;
  logic [4:0]  start_steps;
  logic [31:0] start_base;
  logic [5:0]  start_span;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_rank <= 16'd0;
      start_steps <= 5'd0;
      start_base <= 32'd0;
      start_span <= 6'd0;
    end else if (cfg_take) begin
      start_rank <= cfg_rank;
      start_steps <= cfg_steps;
      start_base <= cfg_base;
      start_span <= cfg_span;
    end
  end

  rse_seq #(
    .LANES(LANES)
  ) u_seq (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_rank(start_rank),
    .cfg_steps(start_steps),
    .cfg_base(start_base),
    .cfg_span(start_span),
    .abort_req(abort_req),
    .core_busy(core_busy),
    .err_event(err_event),
    .seg_done(seg_done),
    .seg_start(seg_start),
    .tx_held(tx_held),
    .start_ok(start_ok),
    .drop(drop),
    .seg_begin(seg_begin),
    .seg_steps(seg_steps),
    .first_base(first_base),
    .first_log(first_log),
    .first_high_mask(first_high_mask),
    .rank_bits(rank_bits),
    .first_bound(first_bound),
    .aborting(aborting),
    .aborting_next(aborting_next),
    .seg_error(seg_error),
    .lane_final(lane_final),
    .results_open(results_open),
    .out_error(out_error),
    .out_aborted(out_aborted),
    .out_take(out_take),
    .out_done(out_done),
    .err_overflow(|lane_overflow),
    .err_dma(err_dma),
    .err_rx_step(err_rx_step),
    .err_rx_data(err_rx_data),
    .err_credit(err_credit),
    .err_partner(err_partner)
  );

  // dma input and step-0 split
  // A first beat is never made ready for the cycle after the core takes a ring request, in which its
  // copy may change, so every segment is judged valid and enabled on the copy that it takes.
  logic         start_allowed;
  logic         dma_ready_unit;
  logic         load_valid;
  logic [255:0] load_data;
  logic [3:0]   load_keep;
  logic         load_last;
  logic         load_ready;

  assign start_allowed = start_ok & ~config_take;

  rse_dma_in u_dma_in (
    .clk(clk),
    .rst(rst),
    .dma_in_valid(dma_in_valid),
    .dma_in_data(dma_in_data),
    .dma_in_keep(dma_in_keep),
    .dma_in_last(dma_in_last),
    .dma_in_ready(dma_ready_unit),
    .start_ok(start_allowed),
    .cfg_base(cfg_base),
    .cfg_span(cfg_span),
    .seg_start(seg_start),
    .cfg_take(cfg_take),
    .drop(drop),
    .out_valid(load_valid),
    .out_data(load_data),
    .out_keep(load_keep),
    .out_last(load_last),
    .out_ready(load_ready),
    .err_dma(err_dma)
  );

  logic         dfar_valid;
  logic [255:0] dfar_data;
  logic [3:0]   dfar_mask;
  logic         dfar_last;
  logic         dfar_ready;
  logic         split_kept_valid;
  logic [255:0] split_kept_data;
  logic [LANES-1:0] split_kept_hit;
  logic         split_kept_last;
  logic         split_kept_ready;

  rse_partition #(
    .LANES(LANES)
  ) u_partition (
    .clk(clk),
    .rst(rst),
    .in_valid(load_valid),
    .in_data(load_data),
    .in_keep(load_keep),
    .in_last(load_last),
    .in_ready(load_ready),
    .first_base(first_base),
    .first_high_mask(first_high_mask),
    .first_bound(first_bound),
    .dfar_valid(dfar_valid),
    .dfar_data(dfar_data),
    .dfar_mask(dfar_mask),
    .dfar_last(dfar_last),
    .dfar_ready(dfar_ready),
    .kept_valid(split_kept_valid),
    .kept_data(split_kept_data),
    .kept_hit(split_kept_hit),
    .kept_last(split_kept_last),
    .kept_ready(split_kept_ready)
  );

  // tx link
  logic                   tx_valid_unit;
  logic                   tx_link_up_unit;
  logic                   local_up;
  logic                   tx_step_done;
  logic                   tx_seg_done;
  logic [LANES-1:0]       far_valid;
  logic [LANES-1:0]       far_end;
  logic [LANES-1:0][63:0] far_pair;
  logic [LANES-1:0]       far_ready;

  rse_tx #(
    .LANES(LANES)
  ) u_tx (
    .clk(clk),
    .rst(rst),
    .tx_valid(tx_valid_unit),
    .tx_data(tx_data),
    .tx_keep(tx_keep),
    .tx_last(tx_last),
    .tx_step(tx_step),
    .tx_error(tx_error),
    .tx_link_up(tx_link_up_unit),
    .tx_credit(tx_credit),
    .rx_link_up(rx_link_up),
    .seg_start(seg_begin),
    .seg_steps(seg_steps),
    .dfar_valid(dfar_valid),
    .dfar_data(dfar_data),
    .dfar_mask(dfar_mask),
    .dfar_last(dfar_last),
    .dfar_ready(dfar_ready),
    .far_valid(far_valid),
    .far_end(far_end),
    .far_pair(far_pair),
    .far_ready(far_ready),
    .seg_error(seg_error),
    .aborting(aborting),
    .seg_held(tx_held),
    .local_up(local_up),
    .tx_step_done(tx_step_done),
    .tx_seg_done(tx_seg_done)
  );

  // rx link and steering
  logic         rx_credit_unit;
  logic         head_valid;
  logic [255:0] head_data;
  logic [3:0]   head_keep;
  logic         head_last;
  logic [3:0]   head_step;
  logic         head_error;
  logic         head_pop;

  rse_rx u_rx (
    .clk(clk),
    .rst(rst),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_keep(rx_keep),
    .rx_last(rx_last),
    .rx_step(rx_step),
    .rx_error(rx_error),
    .rx_link_up(rx_link_up),
    .rx_credit(rx_credit_unit),
    .local_up(local_up),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_step(head_step),
    .head_error(head_error),
    .head_pop(head_pop),
    .err_credit(err_credit)
  );

  logic [LANES-1:0] recv_free;
  logic [LANES-1:0] kept_free;
  logic [LANES-1:0][3:0] kept_step;
  logic [LANES-1:0] dma_kept_free;
  logic [LANES-1:0] recv_write;
  logic             recv_end;
  logic [255:0]     recv_data;
  logic [LANES-1:0] steer_kept_write;
  logic             steer_kept_end;
  logic [255:0]     steer_kept_word;
  logic             rx_open;
  logic             steer_valid;
  logic             recv_pending;

  for (genvar j = 0; j < LANES; j++) begin : g_dma_free
    assign dma_kept_free[j] = kept_free[j] & (kept_step[j] == 4'd0);
  end

  rse_steer #(
    .LANES(LANES)
  ) u_steer (
    .clk(clk),
    .rst(rst),
    .seg_begin(seg_begin),
    .seg_steps(seg_steps),
    .first_base(first_base),
    .first_log(first_log),
    .rank_bits(rank_bits),
    .aborting(aborting),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_keep(head_keep),
    .head_last(head_last),
    .head_step(head_step),
    .head_error(head_error),
    .head_pop(head_pop),
    .steer_valid(steer_valid),
    .kept_valid(split_kept_valid),
    .kept_data(split_kept_data),
    .kept_hit(split_kept_hit),
    .kept_last(split_kept_last),
    .kept_ready(split_kept_ready),
    .recv_free(recv_free),
    .kept_free(dma_kept_free),
    .recv_write(recv_write),
    .recv_end(recv_end),
    .recv_data(recv_data),
    .kept_write(steer_kept_write),
    .kept_end(steer_kept_end),
    .kept_word(steer_kept_word),
    .err_rx_step(err_rx_step),
    .err_rx_data(err_rx_data),
    .err_partner(err_partner),
    .rx_open(rx_open)
  );

  // An RX beat at the FIFO head or held in the steering register can reach every lane. The head's
  // valid stands in for the pop, because the pop is the steering's decision over every lane's
  // readiness and would carry that path into each lane's clock enable.
  assign recv_pending = head_valid | steer_valid;

  // kept words from each parent lane to its two child lanes
  logic [LANES-1:0]        pack_pending;
  logic [LANES-1:0]        pack_valid;
  logic [LANES-1:0][255:0] pack_data;
  logic [LANES-1:0]        pack_low;
  logic [LANES-1:0]        pack_high;
  logic [LANES-1:0]        pack_end;
  logic [LANES-1:0]        pack_upper;
  logic [LANES-1:0][3:0]   pack_step;
  logic [LANES-1:0]        pack_ready;
  logic [LANES-1:0]        pack_move;
  logic [LANES-1:0]        lane_kept_write;
  logic [LANES-1:0]        lane_kept_end;
  logic [LANES-1:0][255:0] lane_kept_data;
  logic [LANES-1:0]        lane_kept_pending;

  for (genvar p = 0; p < LANES; p++) begin : g_parent
    logic lower_ready;
    logic upper_ready;

    if (2 * p + 1 < LANES) begin : g_lower_two
      assign lower_ready = kept_free[2*p] & (kept_step[2*p] == pack_step[p]) & kept_free[2*p+1] & (kept_step[2*p+1] == pack_step[p]);
    end else if (2 * p < LANES) begin : g_lower_one
      assign lower_ready = kept_free[2*p] & (kept_step[2*p] == pack_step[p]);
    end else begin : g_lower_none
      assign lower_ready = 1'b1;
    end

    if (2 * p >= LANES) begin : g_upper_two
      assign upper_ready = kept_free[2*p-LANES] & (kept_step[2*p-LANES] == pack_step[p]) & kept_free[2*p+1-LANES] & (kept_step[2*p+1-LANES] == pack_step[p]);
    end else if (2 * p + 1 >= LANES) begin : g_upper_one
      assign upper_ready = kept_free[2*p+1-LANES] & (kept_step[2*p+1-LANES] == pack_step[p]);
    end else begin : g_upper_none
      assign upper_ready = 1'b1;
    end

    // a child stays free for its step until this parent's end word reaches it, and a parent's first word
    // of a step comes at least five cycles after its step changes, so the readiness can be a cycle old
    always_ff @(posedge clk) begin
      if (rst) begin
        pack_ready[p] <= 1'b0;
      end else begin
        pack_ready[p] <= pack_upper[p] ? upper_ready : lower_ready;
      end
    end

    assign pack_move[p] = pack_valid[p] & pack_ready[p];

    assert property (@(posedge clk) disable iff (rst) pack_move[p] |-> (pack_upper[p] ? upper_ready : lower_ready));
  end

  for (genvar c = 0; c < LANES; c++) begin : g_child
    localparam int LOWER_PARENT = c / 2;
    localparam int UPPER_PARENT = (c + LANES) / 2;
    logic from_lower;
    logic from_upper;
    logic end_lower;
    logic end_upper;
    logic pending_upper;
    logic move_lower;
    logic move_upper;

    assign move_lower = pack_move[LOWER_PARENT] & ~pack_upper[LOWER_PARENT];
    assign end_lower = pack_move[LOWER_PARENT] & ~pack_upper[LOWER_PARENT] & pack_end[LOWER_PARENT];
    assign from_lower = pack_move[LOWER_PARENT] & ~pack_upper[LOWER_PARENT] & ((c % 2 == 1) ? pack_high[LOWER_PARENT] : pack_low[LOWER_PARENT]);

    if (UPPER_PARENT < LANES) begin : g_upper
      assign end_upper = pack_move[UPPER_PARENT] & pack_upper[UPPER_PARENT] & pack_end[UPPER_PARENT];
      assign from_upper = pack_move[UPPER_PARENT] & pack_upper[UPPER_PARENT] & (((c + LANES) % 2 == 1) ? pack_high[UPPER_PARENT] : pack_low[UPPER_PARENT]);
      assign pending_upper = pack_pending[UPPER_PARENT];
      assign move_upper = pack_move[UPPER_PARENT] & pack_upper[UPPER_PARENT];
    end else begin : g_no_upper
      assign move_upper = 1'b0;
      assign end_upper = 1'b0;
      assign from_upper = 1'b0;
      assign pending_upper = 1'b0;
    end

    assign lane_kept_write[c] = steer_kept_write[c] | from_lower | from_upper;
    assign lane_kept_end[c] = steer_kept_end | end_lower | end_upper;

    // The word select takes the parents' moves, which come from registers, and not the steering's
    // write, whose readiness is an AND of every lane's free flag. The steering writes a lane only at
    // step 0 and a parent moves words only at step 1 or later, so no parent moves to this lane's pair
    // while the steering writes it or ends its step, and the lane takes the word only on a write.
    assign lane_kept_data[c] = move_lower ? pack_data[LOWER_PARENT] : move_upper ? pack_data[UPPER_PARENT % LANES] : steer_kept_word;

    kept_source: assert property (@(posedge clk) disable iff (rst)
      (steer_kept_write[c] | steer_kept_end) |-> !(move_lower | move_upper));

    // a kept beat in or entering the split register, or a word in or entering a parent's word register
    assign lane_kept_pending[c] = split_kept_valid | load_valid | pack_pending[LOWER_PARENT] | pending_upper;
  end

  // merge lanes
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][9:0]   res_pairs;
  logic [LANES-1:0]        res_rd;
  logic [LANES-1:0][6:0]   res_addr;
  logic [LANES-1:0][255:0] res_data;
  logic [LANES-1:0]        res_release;
  logic [LANES-1:0]        repack_ready;

  for (genvar j = 0; j < LANES; j++) begin : u_lane
    rse_lane #(
      .LANES(LANES),
      .INDEX(j)
    ) u_lane (
      .clk(clk),
      .rst(lane_rst[j]),
      .rst_next(core_reset),
      .scan_en(scan_en),
      .seg_start(seg_start),
      .seg_begin(seg_begin),
      .seg_steps(seg_steps),
      .first_base(first_base),
      .first_log(first_log),
      .rank_bits(rank_bits),
      .aborting(aborting),
      .aborting_next(aborting_next),
      .recv_pending(recv_pending),
      .recv_write(recv_write[j]),
      .recv_end(recv_end),
      .recv_data(recv_data),
      .recv_free(recv_free[j]),
      .kept_pending(lane_kept_pending[j]),
      .kept_write(lane_kept_write[j]),
      .kept_end(lane_kept_end[j]),
      .kept_data(lane_kept_data[j]),
      .kept_free(kept_free[j]),
      .kept_step(kept_step[j]),
      .pack_pending(pack_pending[j]),
      .pack_valid(pack_valid[j]),
      .pack_data(pack_data[j]),
      .pack_low(pack_low[j]),
      .pack_high(pack_high[j]),
      .pack_end(pack_end[j]),
      .pack_upper(pack_upper[j]),
      .pack_step(pack_step[j]),
      .pack_ready(pack_ready[j]),
      .far_valid(far_valid[j]),
      .far_end(far_end[j]),
      .far_pair(far_pair[j]),
      .far_ready(far_ready[j]),
      .res_ready(res_ready[j]),
      .res_pairs(res_pairs[j]),
      .res_rd(res_rd[j]),
      .res_addr(res_addr[j]),
      .res_data(res_data[j]),
      .res_release(res_release[j]),
      .final_done(lane_final[j]),
      .err_overflow(lane_overflow[j])
    );

  end

  // A segment's unload opens at lane 0 once its last merge has ended. The other lanes then hold
  // results of the same segment, since a lane's next result waits for the release of its last one.
  for (genvar j = 0; j < LANES; j++) begin : g_repack_ready
    if (j == 0) begin : g_open
      assign repack_ready[j] = res_ready[j] & results_open;
    end else begin : g_held
      assign repack_ready[j] = res_ready[j];
    end
  end

  // output
  logic dma_out_valid_unit;

  rse_repack #(
    .LANES(LANES)
  ) u_repack (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .dma_out_valid(dma_out_valid_unit),
    .dma_out_data(dma_out_data),
    .dma_out_keep(dma_out_keep),
    .dma_out_last(dma_out_last),
    .dma_out_error(dma_out_error),
    .dma_out_ready(dma_out_ready),
    .res_ready(repack_ready),
    .res_pairs(res_pairs),
    .res_rd(res_rd),
    .res_addr(res_addr),
    .res_data(res_data),
    .res_release(res_release),
    .seg_aborted(out_aborted),
    .seg_error(out_error),
    .seg_take(out_take),
    .seg_done(out_done)
  );

  // handshakes are closed from the first cycle of the internal reset, before the units' own registers clear
  assign dma_in_ready = dma_ready_unit & ~rst;
  assign dma_out_valid = dma_out_valid_unit & ~rst;
  assign tx_valid = tx_valid_unit & ~rst;
  assign tx_link_up = tx_link_up_unit & ~rst;
  assign rx_credit = rx_credit_unit & ~rst;

  // no port handshake completes while the core is in reset
  assert property (@(posedge clk) rst |-> !(dma_in_valid && dma_in_ready));
  assert property (@(posedge clk) rst |-> !(dma_out_valid && dma_out_ready));
  assert property (@(posedge clk) rst |-> !tx_valid);
  assert property (@(posedge clk) rst |-> !rx_credit);

  // rx beat to bank write in four edges: pin register, steering register, lane write register, bank
  assert property (@(posedge clk) disable iff (rst)
    ($past(rx_valid && !head_valid) && head_valid && rx_open && (&recv_free)) |-> head_pop);

  for (genvar j = 0; j < LANES; j++) begin : g_rx_latency
    assert property (@(posedge clk) disable iff (rst)
      recv_write[j] |=> (u_lane[j].u_lane.recv_bank_write || lane_overflow[j]));
  end

endmodule

  // commit against the first DMA beat of a segment
  localparam bit [31:0] COLLISION_BASE = 32'h0005_0000;
  localparam int COLLISION_SPAN = 16;
  localparam int COLLISION_POINTS = 36;

  bit collision_watch;
  int collision_point;
  string collision_copy;

  // the copy committed before each point has one step, so any other tag comes from the new copy
  task automatic collision_monitor();
    wait (collision_watch && tx_valid && tx_step != 0);
    fail($sformatf("commit collision, point %0d: TX beat tagged step %0d, which the one-step copy in use before the commit does not have, so a segment started on the %s copy",
                   collision_point, tx_step, collision_copy));
  endtask

  task automatic collision_end(rse_segment segment, string role);
    longint stop;

    stop = cycle + 20000;
    while (!segment.ended) begin
      @(posedge clk);
      if (cycle > stop)
        fail($sformatf("commit collision, point %0d: the %s segment (first beat at cycle %0d) did not end, tx step %0d, rx beat %0d of %0d, %0d output pairs",
                       collision_point, role, segment.start_cycle, segment.tx_step, segment.rx_next,
                       segment.rx.size(), segment.out_next));
    end
  endtask

  // new copy invalid (STEPS 0, enable 1) or disabled (STEPS 2, enable 0)
  task automatic commit_collision(bit enable);
    rse_segment segment;
    ring_frame_t response;
    int late;
    int old_copy;
    int waited;

    collision_copy = enable ? "invalid" : "disabled";
    late = int'(6.0 * RING_PERIOD / period_ns) + 2;
    old_copy = 0;
    waited = 0;
    collision_watch = 1;
    fork
      collision_monitor();
    join_none
    for (int point = 0; point < COLLISION_POINTS; point++) begin
      collision_point = point;
      configure(16'h0000, 1, COLLISION_BASE, COLLISION_SPAN);
      ring_write(STEPS, enable ? 32'd0 : 32'd2);
      segment = build_segment(16'h0000, 1, COLLISION_BASE, COLLISION_SPAN, 40, random_range(8, 40), 2, 0, 1);
      require_capacity(segment);
      launch(segment, 0, 0, RX_IN_STEP);
      segment.dma_go_cycle = NEVER;

      // first beat offered point cycles after the edge that takes the commit's byte 6
      ring_mark_time = -1.0;
      fork
        ring_frame(8'h00, 8'h01, CONTROL, {30'd1, enable}, 7, response);
        begin
          while (ring_mark_time < 0.0)
            #(0.5);
          #(ring_mark_time - $realtime);
          segment.dma_go_cycle = cycle + point;
        end
      join
      wait_commit(0);
      repeat (400)
        @(posedge clk);

      // old copy: the segment completes, and a later segment waits
      if (segment.started) begin
        old_copy++;
        if (point >= late)
          fail($sformatf("commit collision, point %0d: a first beat offered after the core must have taken the %s copy started a segment",
                         point, collision_copy));
        collision_end(segment, "started");
        segment = build_segment(16'h0000, 1, COLLISION_BASE, COLLISION_SPAN, 40, random_range(8, 40), 2, 0, 1);
        require_capacity(segment);
        launch(segment, 0, 0, RX_IN_STEP);
        repeat (300)
          @(posedge clk);
        if (segment.started)
          fail($sformatf("commit collision, point %0d: a segment started on the %s copy", point,
                         collision_copy));
      end else begin
        waited++;
        if (!dma_in_valid)
          fail($sformatf("commit collision, point %0d: bench did not offer the first beat", point));
      end

      // a valid, enabled commit releases the waiting segment
      configure(16'h0000, 1, COLLISION_BASE, COLLISION_SPAN);
      collision_end(segment, "waiting");
      check_credits();
      check_status(enable ? 8'h80 : 8'h00, 4'b0010);
    end
    collision_watch = 0;
    $display("commit collision, %s copy: %0d points on the old copy, %0d waited", collision_copy, old_copy,
             waited);
    if (old_copy == 0 || waited == 0)
      fail($sformatf("bench stimulus: the %s copy's sweep did not cross the commit's arrival", collision_copy));
  endtask

  // ring reset from byte 2 of a read of an unmapped address, released while its tail of five
  // writes of RANK still arrives
  task automatic ring_reset_in_frame();
    bit [7:0] frame[$];
    bit [31:0] value;
    ring_frame_t response;
    real release_time;

    for (int extra = 1; extra <= 7; extra++) begin
      frame = '{8'h00, 8'h00, 8'h07, 8'(random_next()), 8'(random_next()), 8'(random_next()),
                8'(random_next())};
      repeat (5)
        frame = {frame, 8'h00, 8'h01, RANK, 8'h00, 8'h00, 8'h12, 8'h34};

      // the monitor would take the tail as a frame of its own
      checking = 0;
      ring_mark_time = -1.0;
      foreach (frame[i])
        ring_send.push_back({(i == 2) ? 1'b1 : 1'b0, 1'b1, frame[i]});
      ring_send.push_back(10'd0);
      while (ring_mark_time < 0.0)
        #(0.5);
      #(ring_mark_time - 0.3 - $realtime);
      ring_rst_n = 0;
      segments_ended = 0;
      segments_uncertain = (cycle - last_end_cycle < 200) ? 1 : 0;
      #(33.0 * period_ns + real'(extra) * RING_PERIOD);
      ring_rst_n = 1;
      if (ring_send.size() < 8)
        fail("bench stimulus: the ring reset ended after the frame");
      while (ring_send.size() > 0)
        @(posedge ring_clk);
      repeat (4)
        @(posedge ring_clk);
      checking = 1;
      ring_responses.delete();
      ring_read(RANK, value);
      if (value != 0)
        fail($sformatf("RANK %08h after a ring reset released %0d ring cycles past 33 clk cycles in mid-frame, expected 0: the tail of the lost frame ran as a frame",
                       value, extra));
    end

    // a write cut by the reset, then a write whose byte 0 comes in the first ring cycle after the
    // internal reset ends, two edges after the pin rises
    for (int phase = 0; phase < 3; phase++) begin
      frame = '{8'h00, 8'h01, RANK, 8'h00, 8'h00, 8'h43, 8'h21};
      repeat (5)
        frame.push_back(8'(random_next()));
      checking = 0;
      ring_mark_time = -1.0;
      foreach (frame[i])
        ring_send.push_back({(i == 2) ? 1'b1 : 1'b0, 1'b1, frame[i]});
      ring_send.push_back(10'd0);
      ring_send.push_back({2'b01, 8'h00});
      ring_send.push_back({2'b01, 8'h01});
      ring_send.push_back({2'b01, RANK});
      ring_send.push_back({2'b01, 8'h00});
      ring_send.push_back({2'b01, 8'h00});
      ring_send.push_back({2'b01, 8'h5a});
      ring_send.push_back({2'b01, 8'(8'h5a + phase)});
      ring_send.push_back(10'd0);
      while (ring_mark_time < 0.0)
        #(0.5);
      release_time = ring_mark_time + RING_PERIOD * (9.0 - 0.1 - 0.4 * real'(phase));
      #(ring_mark_time - 0.3 - $realtime);
      ring_rst_n = 0;
      segments_ended = 0;
      segments_uncertain = (cycle - last_end_cycle < 200) ? 1 : 0;
      #(release_time - $realtime);
      ring_rst_n = 1;
      while (ring_send.size() > 0)
        @(posedge ring_clk);
      repeat (4)
        @(posedge ring_clk);
      checking = 1;
      if (ring_responses.size() != 1)
        fail($sformatf("%0d frames came back after a frame cut by a ring reset and a write in the first ring cycle out of reset, expected 1",
                       ring_responses.size()));
      response = ring_responses.pop_front();
      if (response.length != 7 || response.bytes[0] != 8'h80)
        fail($sformatf("write in the first ring cycle out of reset came back with %0d bytes, byte 0 = %02h",
                       response.length, response.bytes[0]));
      ring_read(RANK, value);
      if (value != {16'd0, 8'h5a, 8'(8'h5a + phase)})
        fail($sformatf("RANK %08h after a write in the first ring cycle out of a reset that cut a frame, expected %04h",
                       value, {8'h5a, 8'(8'h5a + phase)}));
    end
    check_segments();
  endtask

  // segments that overlap at the ports, each with its own error, abort and TX state

  // each case draws its stimulus from its own name, so that it is the same when the case runs alone
  function automatic void case_seed(string name, int iteration);
    longint seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int i = 0; i < name.len(); i++)
      random_state = random_state * 31 + longint'(name[i]);
    random_state = random_state * 31 + longint'(iteration);
    void'(random_next());
  endfunction

  task automatic mark_aborted(rse_segment segment);
    segment.abort_cycle = cycle + 60;
    segment.add_event(99, -1, -1, 120);
    segment.events[segment.events.size() - 1].cycle = cycle;
    segment.out_expected.delete();
    segment.error_expected = 1;
  endtask

  // the packet engine advertises its entries again
  task automatic restart_link();
    rx_link_up <= 0;
    repeat (40)
      @(posedge clk);
    rx_link_up <= 1;
    repeat (60)
      @(posedge clk);
  endtask

  task automatic release_output_after(rse_segment segment, int delay);
    while (!segment.started)
      @(posedge clk);
    repeat (delay)
      @(posedge clk);
    out_ready_percent = 100;
  endtask

  // a malformed first beat in one of two segments while the first result waits at the DMA port
  task automatic order_error_held_output();
    rse_segment first;
    rse_segment second;
    int releases[3];

    releases = '{0, 120, 300};
    configure(16'h0001, 2, 32'h0500_0000, 24);
    for (int errored = 0; errored < 2; errored++) begin
      foreach (releases[k]) begin
        case_seed("error_held_output", 3 * errored + k);
        first = build_segment(16'h0001, 2, 32'h0500_0000, 24, 400, 100, 1, 0, 1);
        second = build_segment(16'h0001, 2, 32'h0500_0000, 24, 100, 40, 1, 0, 1);
        if (errored == 0) begin
          first.dma[0].keep = 4'b0101;
          first.predict();
        end else begin
          second.dma[0].keep = 4'b0101;
          second.predict();
        end
        expect_errors(first, (errored == 0) ? 8'h02 : 8'h00);
        expect_errors(second, (errored == 1) ? 8'h02 : 8'h00);
        require_capacity(first);
        require_capacity(second);
        out_ready_percent = 0;
        launch(first, 0, 0, RX_EAGER);
        launch(second, 0, 0, RX_EAGER);
        release_output_after(second, releases[k]);
        wait_ended(first, 20000);
        wait_ended(second, 20000);
        check_credits();
        check_status(8'h02, 4'b0010);
      end
    end
    check_segments();
  endtask

  // an abort of the first segment while its output is held leaves the next segment whole
  task automatic order_abort_held_output();
    rse_segment first;
    rse_segment second;
    bit [31:0] status;
    int releases[3];
    int pause;

    releases = '{0, 300, 420};
    configure(16'h0015, 5, 32'h0b00_0000, 24);
    foreach (releases[k]) begin
      case_seed("abort_held_output", k);
      first = build_segment(16'h0015, 5, 32'h0b00_0000, 24, 200, 80, 1, 0, 1);
      second = build_segment(16'h0015, 5, 32'h0b00_0000, 24, 100, 40, 1, 0, 1);
      require_capacity(first);
      require_capacity(second);

      // the partner holds step 2 until the abort is written, so the abort finds the segment merging
      first.layout();
      pause = -1;
      foreach (first.rx_stream_step[i])
        if (pause < 0 && first.rx_stream_step[i] == 2)
          pause = i;
      first.rx_pause_beat = pause;
      first.rx_resume_cycle = NEVER;
      launch(first, 0, 0, RX_IN_STEP);
      while (first.tx_step < 2)
        @(posedge clk);
      out_ready_percent = 0;
      mark_aborted(first);
      ring_write(CONTROL, 32'h5);
      repeat (12)
        @(posedge ring_clk);
      first.rx_resume_cycle = cycle;
      launch(second, 0, 0, RX_IN_STEP);

      ring_read(STATUS, status);
      if (!status[14])
        fail($sformatf("STATUS %04h after an abort, aborted bit expected", status[15:0]));
      ring_write(STATUS, 32'h0000_4000);
      release_output_after(second, releases[k]);
      wait_ended(first, 20000);
      wait_ended(second, 20000);
      check_credits();
      check_status(8'h00, 4'b0010);
    end
    check_segments();
  endtask

  // an abort during the only merge of a segment whose output waits behind the previous result
  task automatic order_abort_last_merge();
    rse_segment first;
    rse_segment second;
    int offsets[2];

    offsets = '{0, 100};
    configure(16'h0000, 1, 32'h0400_0000, 26);
    foreach (offsets[k]) begin
      case_seed("abort_last_merge", k);
      first = segment_from_input(16'h0000, 1, 32'h0400_0000, 26, spread_pairs(32'h0400_0000, 1 << 25, 600, 0),
                                 40, 1, 0, 1);
      second = segment_from_input(16'h0000, 1, 32'h0400_0000, 26, spread_pairs(32'h0400_0000, 1 << 25, 800, 0),
                                  800, 1, 0, 1);
      require_capacity(first);
      require_capacity(second);
      out_ready_percent = 0;
      launch(first, 0, 0, RX_EAGER);
      launch(second, 0, 0, RX_EAGER);
      while (second.rx_next < second.rx.size())
        @(posedge clk);
      repeat (offsets[k])
        @(posedge clk);
      mark_aborted(second);
      ring_write(CONTROL, 32'h5);
      repeat (1500)
        @(posedge clk);
      out_ready_percent = 100;
      wait_ended(first, 20000);
      wait_ended(second, 20000);
      check_credits();
      check_status(8'h40, 4'b0010);
    end
    check_segments();
  endtask

  // the last TX step of a segment still waits for its credit when the next segment starts
  task automatic order_tx_error_next_segment();
    rse_segment frame;
    rse_segment first;
    rse_segment second;
    pair_queue_t pairs;

    pe_tx_entries = 1;
    pe_tx_delay_min = 150;
    pe_tx_delay_max = 150;
    restart_link();
    configure(16'h0005, 3, 32'h0600_0000, 24);
    frame = new(0, 16'h0005, 3, 32'h0600_0000, 24, LANES);
    for (int errored = 0; errored < 2; errored++) begin
      case_seed("tx_error_next_segment", errored);
      pairs = spread_pairs(frame.kept_low[1], frame.half_width[1], 30, 0);
      first = segment_from_input(16'h0005, 3, 32'h0600_0000, 24, pairs, 6, 1, 0, 1);
      pairs = spread_pairs(frame.kept_low[2], frame.half_width[2], 30, 0);
      second = segment_from_input(16'h0005, 3, 32'h0600_0000, 24, pairs, 6, 1, 0, 1);
      if (errored == 0) begin
        first.dma[0].keep = 4'b0101;
        first.predict();
      end else begin
        second.dma[0].keep = 4'b0101;
        second.predict();
      end
      if (first.tx_expected[2].size() == 0)
        fail("bench stimulus: the first segment has no TX pairs at step 2");
      launch(first, 0, 0, RX_EAGER);
      launch(second, 0, 0, RX_EAGER);
      wait_ended(first, 30000);
      wait_ended(second, 30000);
      wait_idle(30000);
      check_status(8'h02, 4'b0010);
    end
    pe_tx_entries = TX_ENTRIES;
    pe_tx_delay_min = 2;
    pe_tx_delay_max = 2;
    restart_link();
    check_credits();
    check_segments();
  endtask

  // a first beat while two earlier segments still have TX steps to send
  task automatic order_tx_three_segments();
    rse_segment first;
    rse_segment empty;
    rse_segment third;
    int sizes[7];

    sizes = '{100, 110, 120, 130, 140, 150, 160};
    pe_tx_delay_min = 150;
    pe_tx_delay_max = 150;
    configure(16'h0002, 2, 32'h0020_0000, 21);
    foreach (sizes[k]) begin
      case_seed("tx_three_segments", k);
      first = build_segment(16'h0002, 2, 32'h0020_0000, 21, sizes[k], 8, 1, 0, 1);
      empty = build_segment(16'h0002, 2, 32'h0020_0000, 21, 0, 0, 1, 0, 1);
      third = build_segment(16'h0002, 2, 32'h0020_0000, 21, sizes[k], 8, 1, 0, 1);
      require_capacity(first);
      require_capacity(third);
      launch(first, 0, 0, RX_EAGER);
      launch(empty, 0, 0, RX_EAGER);
      launch(third, 0, 0, RX_EAGER);
      wait_ended(first, 20000);
      wait_ended(empty, 20000);
      wait_ended(third, 20000);
      if (empty.dma.size() != 1 || empty.tx_beat_cycle[0].size() != 1 || empty.tx_beat_cycle[1].size() != 1)
        fail("the empty segment must take one DMA beat and send one TX beat per step");
    end
    pe_tx_delay_min = 2;
    pe_tx_delay_max = 2;
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
  endtask

  // golden vectors of the reference model
  localparam int GOLDEN_BEATS = 4096;
  localparam int GOLDEN_PAIRS = 16384;

  logic [271:0] golden_beats[0:GOLDEN_BEATS-1];
  logic [71:0] golden_tx[0:GOLDEN_PAIRS-1];
  logic [63:0] golden_out[0:GOLDEN_PAIRS-1];
  logic [31:0] golden_words[0:31];

  function automatic int golden_count(logic [31:0] value, int limit, string file);
    if ($isunknown(value) || value > 32'(limit))
      fail($sformatf("%s: entry count missing or above %0d", file, limit));
    return int'(value);
  endfunction

  task automatic load_golden(string name, output rse_segment segment);
    string folder;
    int count;
    int offset;
    dma_beat_t dma_beat;
    rx_beat_t rx_beat;
    pair_queue_t expected;

    folder = {"tests/cases/", name, "/"};
    golden_words[0] = 'x;
    $readmemh({folder, "cfg.hex"}, golden_words);
    if (golden_count(golden_words[0], 31, {folder, "cfg.hex"}) != 5)
      fail($sformatf("%scfg.hex: 5 entries expected", folder));
    segment = new(segment_count, golden_words[1][15:0], int'(golden_words[2]), golden_words[3],
                  int'(golden_words[4]), LANES);
    segment_count++;
    if (golden_words[5] != 1)
      fail($sformatf("%scfg.hex: only enabled cases are run", folder));

    golden_beats[0] = 'x;
    $readmemh({folder, "dma_in.hex"}, golden_beats);
    count = golden_count(golden_beats[0][31:0], GOLDEN_BEATS - 1, {folder, "dma_in.hex"});
    for (int i = 1; i <= count; i++) begin
      dma_beat.data = golden_beats[i][255:0];
      dma_beat.keep = golden_beats[i][259:256];
      dma_beat.last = golden_beats[i][260];
      segment.dma.push_back(dma_beat);
    end
    golden_beats[0] = 'x;
    $readmemh({folder, "rx.hex"}, golden_beats);
    count = golden_count(golden_beats[0][31:0], GOLDEN_BEATS - 1, {folder, "rx.hex"});
    for (int i = 1; i <= count; i++) begin
      rx_beat = '0;
      rx_beat.data = golden_beats[i][255:0];
      rx_beat.keep = golden_beats[i][259:256];
      rx_beat.last = golden_beats[i][260];
      rx_beat.error = golden_beats[i][261];
      rx_beat.step = golden_beats[i][267:264];
      segment.rx.push_back(rx_beat);
    end
    segment.predict();

    // the bench's scoreboard against the golden expectation
    golden_words[0] = 'x;
    $readmemh({folder, "tx_steps.hex"}, golden_words);
    if (golden_count(golden_words[0], 16, {folder, "tx_steps.hex"}) != segment.steps)
      fail($sformatf("%stx_steps.hex: %0d steps expected", folder, segment.steps));
    golden_tx[0] = 'x;
    $readmemh({folder, "tx.hex"}, golden_tx);
    count = golden_count(golden_tx[0][31:0], GOLDEN_PAIRS - 1, {folder, "tx.hex"});
    offset = 1;
    for (int s = 0; s < segment.steps; s++) begin
      expected.delete();
      for (int i = 0; i < int'(golden_words[s + 1]); i++) begin
        if (offset > count || golden_tx[offset][67:64] != 4'(s))
          fail($sformatf("%stx.hex: step %0d entries do not match tx_steps.hex", folder, s));
        expected.push_back(golden_tx[offset][63:0]);
        offset++;
      end
      if (expected.size() != segment.tx_expected[s].size())
        fail($sformatf("%s: scoreboard has %0d TX pairs at step %0d, golden %0d", name,
                       segment.tx_expected[s].size(), s, expected.size()));
      foreach (expected[i])
        if (expected[i] != segment.tx_expected[s][i])
          fail($sformatf("%s: scoreboard TX pair %s at step %0d, golden %s", name,
                         pair_text(segment.tx_expected[s][i]), s, pair_text(expected[i])));
    end
    golden_out[0] = 'x;
    $readmemh({folder, "out.hex"}, golden_out);
    count = golden_count(golden_out[0][31:0], GOLDEN_PAIRS - 1, {folder, "out.hex"});
    if (count != segment.out_expected.size())
      fail($sformatf("%s: scoreboard has %0d result pairs, golden %0d", name, segment.out_expected.size(),
                     count));
    for (int i = 0; i < count; i++)
      if (golden_out[i + 1] != segment.out_expected[i])
        fail($sformatf("%s: scoreboard result pair %s, golden %s", name, pair_text(segment.out_expected[i]),
                       pair_text(golden_out[i + 1])));
    golden_words[0] = 'x;
    $readmemh({folder, "out_flags.hex"}, golden_words);
    if (golden_count(golden_words[0], 31, {folder, "out_flags.hex"}) != 2)
      fail($sformatf("%sout_flags.hex: 2 entries expected", folder));
    if (golden_words[1][0] != segment.error_expected)
      fail($sformatf("%s: scoreboard error %0d, golden %0d", name, segment.error_expected, golden_words[1][0]));
    if (longint'(golden_words[2]) != segment.merged_pairs)
      fail($sformatf("%s: scoreboard merged %0d pairs, golden %0d", name, segment.merged_pairs,
                     golden_words[2]));
  endtask

  task automatic test_directed();
    string names[$];
    string chain[$];
    rse_segment segment;
    rse_segment previous;

    names = '{"s2_basic", "s1", "s16_top", "s16_span_min", "span_min", "s3_random", "lane_straddle", "interleave",
              "empty_input", "empty_result", "fp_special", "err_overflow_dma", "err_overflow_rx",
              "err_overflow_kept", "err_dma", "err_rx_step", "err_rx_data", "err_partner",
              "rx_error_not_last"};
    foreach (names[n]) begin
      load_golden(names[n], segment);
      configure(segment.rank, segment.steps, segment.base, segment.span);
      launch(segment, 0, 0, (n % 2 == 0) ? RX_IN_STEP : RX_EAGER);
      wait_ended(segment, 50000);
      check_credits();
      check_status(segment.sticky_expected, 4'b0010);
      $display("directed %s: %0d result pairs, error %0d", names[n], segment.out_expected.size(),
               segment.error_expected);
    end

    // back to back, each commit made while the previous segment runs
    chain = '{"b2b_seg0", "b2b_seg1", "b2b_seg2"};
    previous = null;
    foreach (chain[n]) begin
      load_golden(chain[n], segment);
      if (previous != null)
        while (!previous.started)
          @(posedge clk);
      configure(segment.rank, segment.steps, segment.base, segment.span);
      launch(segment, 0, 0, RX_IN_STEP);
      previous = segment;
    end
    wait_ended(previous, 50000);
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
  endtask

  // sustained workload
  task automatic test_workload();
    rse_segment segments[$];
    rse_segment segment;
    longint pairs;
    longint window;
    longint load_end;

    configure(16'h5a3c, 16, 32'h3000_0000, 28);
    for (int k = 0; k < 4; k++) begin
      segment = build_segment(16'h5a3c, 16, 32'h3000_0000, 28, 1536, 768, 1, 0, 1);
      require_capacity(segment);
      launch(segment, 0, 0, RX_IN_STEP);
      segments.push_back(segment);
    end
    foreach (segments[k])
      wait_ended(segments[k], 400000);

    pairs = 0;
    window = 0;
    foreach (segments[k]) begin
      load_end = (segments[k].dma_end_cycle > segments[k].rx_step0_end_cycle) ?
                 segments[k].dma_end_cycle : segments[k].rx_step0_end_cycle;
      pairs += segments[k].merged_pairs;
      window += segments[k].first_out_cycle - load_end;
      $display("segment %0d: %0d merged pairs in %0d cycles of steps, %0d cycles in all, worst bank %0d words",
               k, segments[k].merged_pairs, segments[k].first_out_cycle - load_end,
               segments[k].end_cycle - segments[k].start_cycle + 1, segments[k].worst_words);
    end
    $display("FIGURE pairs_per_cycle %0.2f", real'(pairs) / real'(window));
    $display("FIGURE pairs_per_cycle_overall %0.2f",
             real'(pairs) / real'(segments[3].end_cycle - segments[0].start_cycle + 1));
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
  endtask

  // whole beats, then the remainder as a partial beat, with the last flag on the final beat when asked
  function automatic void append_dma(rse_segment segment, pair_queue_t pairs, bit last);
    dma_beat_t beat;
    int count;

    beat = '0;
    count = 0;
    foreach (pairs[i]) begin
      beat.data[64 * count +: 64] = pairs[i];
      count++;
      if (count == 4 && !(last && i == pairs.size() - 1)) begin
        beat.keep = 4'b1111;
        segment.dma.push_back(beat);
        beat = '0;
        count = 0;
      end
    end
    if (count > 0 || last) begin
      beat.keep = keep_of(count);
      beat.last = last;
      segment.dma.push_back(beat);
    end
  endfunction

  // step counts, spans and RX timing
  task automatic test_steps();
    rse_segment segment;
    rse_segment first;
    bit [15:0] rank;
    int steps;
    bit [31:0] base;

    // one step
    configure(16'h0001, 1, 32'h0000_4000, 12);
    segment = build_segment(16'h0001, 1, 32'h0000_4000, 12, 300, 200, 2, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);

    // sixteen steps at the smallest span
    configure(16'hb5e3, 16, 32'h0018_0000, 19);
    segment = build_segment(16'hb5e3, 16, 32'h0018_0000, 19, 400, 24, 4, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);

    // smallest span of four steps, every index present, equal indices and special values
    configure(16'h0009, 4, 32'h0000_0080, 7);
    segment = build_segment(16'h0009, 4, 32'h0000_0080, 7, 128, 64, 8, 1, 0);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);

    // every span from 4 to 32, with up to the largest step count it allows
    for (int span = 4; span <= 32; span++) begin
      steps = (span - 3 > 16) ? 16 : span - 3;
      steps = random_range((steps + 1) / 2, steps);
      base = (span == 32) ? 32'd0 : 32'(random_next()) & ~((32'd1 << span) - 1);
      rank = 16'(random_next());
      configure(rank, steps, base, span);
      segment = build_segment(rank, steps, base, span, random_range(10, 60), random_range(4, 24), 4, 1, 1);
      launch(segment, 0, 0, random_below(2) ? RX_EAGER : RX_IN_STEP);
      wait_ended(segment, 50000);
    end

    // keys in the top eighth only, so whole lanes stay empty for some steps
    configure(16'h000f, 4, 32'h0600_0000, 20);
    segment = segment_from_input(16'h000f, 4, 32'h0600_0000, 20,
                                 spread_pairs(32'h0600_0000 + 7 * (1 << 17), 1 << 17, 200, 0), 0, 0, 0, 1);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);
    configure(16'h0000, 4, 32'h0600_0000, 20);
    segment = segment_from_input(16'h0000, 4, 32'h0600_0000, 20,
                                 spread_pairs(32'h0600_0000 + 7 * (1 << 17), 1 << 17, 200, 0), 30, 0, 0, 1);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);

    // keys and received pairs in the lowest sixteenth, so lane 0 finishes every step last
    configure(16'h0000, 4, 32'h0680_0000, 20);
    received_shift = 4;
    segment = segment_from_input(16'h0000, 4, 32'h0680_0000, 20, spread_pairs(32'h0680_0000, 1 << 14, 80, 0),
                                 30, 2, 0, 1);
    received_shift = 0;
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);

    // cancellations and near cancellations on every equal index, in every lane
    configure(16'h0001, 2, 32'h0700_0000, 16);
    segment = build_segment(16'h0001, 2, 32'h0700_0000, 16, 600, 300, 8, 1, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);

    // partial and empty DMA beats before the last
    configure(16'h000a, 3, 32'h0000_0000, 32);
    ragged_dma = 1;
    segment = build_segment(16'h000a, 3, 32'h0000_0000, 32, 160, 100, 2, 0, 1);
    ragged_dma = 0;
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);

    // partner as early as the credits allow: step s+1 during step s, step s+2 right after
    configure(16'h0002, 4, 32'h4000_0000, 24);
    segment = build_segment(16'h0002, 4, 32'h4000_0000, 24, 900, 500, 1, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);
    check_credits();
    check_status(0, 4'b0010);

    // a segment requested between two configuration writes runs on the committed copy
    configure(16'h0003, 3, 32'h0100_0000, 16);
    ring_write(RANGE_BASE, 32'h0200_0000);
    ring_write(RANK, 32'h0005);
    first = build_segment(16'h0003, 3, 32'h0100_0000, 16, 200, 100, 2, 0, 1);
    require_capacity(first);
    launch(first, 0, 0, RX_IN_STEP);
    ring_write(STEPS, 32'd5);
    ring_write(RANGE_SPAN, 32'd17);
    wait_ended(first, 50000);

    // a commit during a segment takes effect at the next one
    ring_write(CONTROL, 32'h3);
    wait_commit(1);
    first = build_segment(16'h0005, 5, 32'h0200_0000, 17, 600, 200, 2, 0, 1);
    require_capacity(first);
    launch(first, 0, 0, RX_IN_STEP);
    while (!first.started)
      @(posedge clk);
    configure(16'h0006, 2, 32'h0300_0000, 9);
    segment = build_segment(16'h0006, 2, 32'h0300_0000, 9, 100, 60, 2, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);

    // at every span, a partial DMA beat whose only pair lies in lane 0 of the kept half, just above the
    // half's lowest index, with random bits in its absent slots
    for (int span = 4; span <= 32; span++) begin
      pair_queue_t below;
      pair_queue_t above;
      pair_queue_t input_list;
      dma_beat_t partial;
      longint unsigned kept_low;
      longint unsigned range_end;

      base = (span == 32) ? 32'd0 : 32'(random_next()) & ~((32'd1 << span) - 1);
      rank = 16'(random_below(2));
      kept_low = longint'(base) + (rank[0] ? (64'd1 << (span - 1)) : 0);
      range_end = longint'(base) + (64'd1 << span);
      below = spread_pairs(base, kept_low - base, 10, 0);
      above = spread_pairs(kept_low + 2, range_end - kept_low - 2, 20, 0);
      partial = '0;
      partial.data = {random_next(), random_next(), random_next(), 32'(kept_low + 1), random_value(0)};
      partial.keep = 4'b0001;
      input_list = below;
      input_list.push_back(partial.data[63:0]);
      foreach (above[i])
        input_list.push_back(above[i]);
      configure(rank, 1, base, span);
      segment = segment_from_input(rank, 1, base, span, input_list, random_range(4, 20), 2, 0, 1);
      segment.dma.delete();
      append_dma(segment, below, 0);
      segment.dma.push_back(partial);
      append_dma(segment, above, 1);
      segment.predict();
      require_capacity(segment);
      launch(segment, 0, 0, RX_EAGER);
      wait_ended(segment, 50000);
    end
    commit_collision(0);
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
  endtask

  // the partner's step 0 ahead of the first DMA beat
  task automatic test_partner_lead();
    int leads[3];
    rse_segment segment;
    rse_segment previous;
    bit [15:0] rank;
    bit [31:0] base;

    leads = '{1, 20, 200};
    configure(16'h0004, 4, 32'h0040_0000, 22);
    previous = build_segment(16'h0004, 4, 32'h0040_0000, 22, 400, 300, 1, 0, 1);
    require_capacity(previous);
    launch(previous, 0, 0, RX_IN_STEP);
    foreach (leads[k]) begin
      while (!previous.started)
        @(posedge clk);
      rank = 16'(k * 5 + 3);
      base = 32'(k + 2) << 22;
      configure(rank, 4, base, 22);
      segment = build_segment(rank, 4, base, 22, 400, 300, 1, 0, 1);
      require_capacity(segment);
      segment.rx_lead = 1;
      while (previous.first_out_cycle < 0)
        @(posedge clk);
      launch(segment, leads[k], 0, RX_IN_STEP);
      previous = segment;
    end
    wait_ended(previous, 100000);
    foreach (all_segments[k])
      if (all_segments[k].rx_lead && all_segments[k].rx_cycle[0] >= all_segments[k].start_cycle)
        fail($sformatf("segment %0d: the partner did not lead", all_segments[k].number));
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
  endtask

  task automatic expect_errors(rse_segment segment, bit [7:0] sticky);
    if (segment.sticky_expected != sticky)
      fail($sformatf("bench stimulus of segment %0d gives sticky bits %02h, meant %02h", segment.number,
                     segment.sticky_expected, sticky));
  endtask

  task automatic clean_after(bit [7:0] sticky);
    check_credits();
    check_status(sticky, 4'b0010);
    run_clean(16'h0007, 3, 32'h0000_0000, 14);
    check_status(0, 4'b0010);
  endtask

  // error injection, each followed by a clean segment
  task automatic test_errors();
    rse_segment segment;
    pair_queue_t input_list;
    pair_queue_t cluster;
    longint unsigned lane_highest[8];
    rx_beat_t beat;
    rx_beat_t later[$];
    int position;
    int last_of_step;
    int lane_bits;

    // bank overflow from keys clustered in the lowest lane
    configure(16'h0000, 2, 32'h0010_0000, 16);
    input_list = spread_pairs(32'h0010_0000, 1024, 360, 0);
    cluster = spread_pairs(32'h0010_8000, 32768, 60, 0);
    foreach (cluster[i])
      input_list.push_back(cluster[i]);
    segment = segment_from_input(16'h0000, 2, 32'h0010_0000, 16, input_list, 80, 2, 0, 1);
    expect_errors(segment, 8'h01);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);
    clean_after(8'h01);

    // dma input: unsorted, out of order, out of range, malformed, malformed last beat; at full rate
    // and with gaps between beats
    for (int pass = 0; pass < 2; pass++) begin
      configure(16'h0001, 3, 32'h0100_0000, 18);
      segment = build_segment(16'h0001, 3, 32'h0100_0000, 18, 120, 60, 2, 0, 1);
      segment.dma[3].data[63:0] = segment.dma[3].data[127:64];
      segment.dma[3].data[127:64] = segment.dma[2].data[255:192];
      segment.dma[6].data[63:32] = segment.dma[5].data[255:224];
      segment.dma[9].data[191:160] = 32'h0104_0000;
      segment.dma[12].keep = 4'b0101;
      segment.dma[18].data[63:32] = segment.dma[17].data[255:224] - 32'd1;
      segment.dma[segment.dma.size() - 1].keep = 4'b1011;
      segment.predict();
      expect_errors(segment, 8'h02);
      dma_valid_percent = (pass == 0) ? 100 : 35;
      launch(segment, 0, 0, RX_IN_STEP);
      wait_ended(segment, 50000);
      dma_valid_percent = 100;
      clean_after(8'h02);
    end

    // wrong rx_step on a step's last beat
    configure(16'h0002, 3, 32'h0200_0000, 18);
    segment = build_segment(16'h0002, 3, 32'h0200_0000, 18, 160, 80, 2, 0, 1);
    segment.layout();
    foreach (segment.rx[i])
      if (segment.rx[i].last && segment.rx_stream_step[i] == 1)
        segment.rx[i].step = 4'd2;
    segment.predict();
    expect_errors(segment, 8'h04);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);
    clean_after(8'h04);

    // a pair outside the kept range on a step's last beat, a beat out of order within a lane
    configure(16'h0003, 3, 32'h0300_0000, 18);
    segment = build_segment(16'h0003, 3, 32'h0300_0000, 18, 160, 80, 2, 0, 1);
    segment.layout();
    last_of_step = -1;
    position = 0;
    foreach (segment.rx[i])
      if (segment.rx[i].last && segment.rx_stream_step[i] == 0)
        last_of_step = i;
    segment.rx[last_of_step].keep = 4'b0001;
    segment.rx[last_of_step].data[63:32] = 32'(segment.far_low[0]);
    segment.rx[last_of_step].data[31:0] = 32'h3f80_0000;
    foreach (segment.rx[i])
      if (i > 0 && segment.rx_stream_step[i] == 1 && segment.rx_stream_step[i - 1] == 1
          && segment.rx[i].keep == 4'b1111 && segment.rx[i - 1].keep == 4'b1111 && position == 0) begin
        beat = segment.rx[i];
        segment.rx[i] = segment.rx[i - 1];
        segment.rx[i - 1] = beat;
        segment.rx[i - 1].last = 0;
        segment.rx[i].last = 0;
        position = i;
      end
    segment.predict();
    expect_errors(segment, 8'h08);
    if (position == 0 || segment.events.size() != 2)
      fail("bench stimulus: the out-of-order RX beat was not placed");
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);
    clean_after(8'h08);

    // equal indices: within a beat and against the last index of the lane or segment
    configure(16'h0008, 2, 32'h0380_0000, 20);
    segment = build_segment(16'h0008, 2, 32'h0380_0000, 20, 400, 400, 1, 0, 1);
    for (int i = 4; i < segment.dma.size() - 2; i += 9) begin
      position = random_below(4);
      if (position == 0)
        segment.dma[i].data[63:32] = segment.dma[i - 1].data[255:224];
      else
        segment.dma[i].data[64 * position + 32 +: 32] = segment.dma[i].data[64 * position - 32 +: 32];
    end
    for (int i = 2; i < segment.rx.size(); i += 5) begin
      position = random_below(4);
      if (segment.rx[i].keep != 4'b1111 || segment.rx[i - 1].keep == 4'b0000)
        continue;
      if (position == 0)
        segment.rx[i].data[63:32] = segment.rx[i - 1].data[64 * (keep_count(segment.rx[i - 1].keep) - 1) + 32 +: 32];
      else
        segment.rx[i].data[64 * position + 32 +: 32] = segment.rx[i].data[64 * position - 32 +: 32];
    end
    segment.predict();
    expect_errors(segment, 8'h0a);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);
    clean_after(8'h0a);

    // beats across a lane boundary whose pair p is not above its own lane's last index
    configure(16'h0009, 2, 32'h0390_0000, 16);
    segment = build_segment(16'h0009, 2, 32'h0390_0000, 16, 160, 160, 1, 0, 1);
    segment.layout();
    last_of_step = -1;
    foreach (segment.rx[i])
      if (segment.rx[i].last && segment.rx_stream_step[i] == 0)
        last_of_step = i;
    if (segment.rx[last_of_step].keep != 4'b0000) begin
      beat = '0;
      beat.last = 1;
      segment.rx[last_of_step].last = 0;
      last_of_step++;
      segment.rx.insert(last_of_step, beat);
      segment.layout();
    end
    position = 0;
    for (int j = 0; j < 8; j++)
      lane_highest[j] = 0;
    for (int i = 0; i < last_of_step; i++)
      for (int q = 0; q < keep_count(segment.rx[i].keep); q++)
        if (segment.rx[i].data[64 * q + 32 +: 32] > lane_highest[lane_of(segment.rx[i].data[64 * q + 32 +: 32],
                                                                         segment.kept_low[0],
                                                                         segment.half_width[0], LANES)])
          lane_highest[lane_of(segment.rx[i].data[64 * q + 32 +: 32], segment.kept_low[0], segment.half_width[0],
                               LANES)] = segment.rx[i].data[64 * q + 32 +: 32];
    for (int lane = 1; lane < LANES; lane++) begin
      for (int p = 1; p < 4; p++) begin
        longint unsigned boundary;
        longint unsigned highest;

        boundary = lane_low(lane, segment.kept_low[0], segment.half_width[0], LANES);
        highest = lane_highest[lane];
        if (highest < boundary + 4)
          continue;
        beat = '0;
        beat.keep = keep_of(p + 1);
        for (int q = 0; q < p; q++)
          beat.data[64 * q +: 64] = {32'(boundary - p + q), 32'h3f80_0000};
        beat.data[64 * p +: 64] = {32'(highest[0] ? highest - 2 : highest - 1), 32'h4000_0000};
        segment.rx.insert(last_of_step, beat);
        last_of_step++;
        position++;
      end
    end
    segment.predict();
    expect_errors(segment, 8'h08);
    if (position < 6 || segment.events.size() != position)
      fail($sformatf("bench stimulus: %0d lane-order beats placed, %0d dropped", position, segment.events.size()));
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);
    clean_after(8'h08);

    // each bit of a lane's last index deciding the order check at step 0
    // a full beat ends the lane on an index whose lowest set bit is k, and the beats after it carry that
    // index less one in pair p above pairs at the top of the lane below, so only the compare at bit k
    // drops them
    configure(16'h000a, 3, 32'h0000_0000, 32);
    segment = build_segment(16'h000a, 3, 32'h0000_0000, 32, 200, 60, 1, 0, 1);
    segment.layout();
    later.delete();
    foreach (segment.rx[i])
      if (segment.rx_stream_step[i] > 0)
        later.push_back(segment.rx[i]);
    segment.rx.delete();
    lane_bits = segment.span - 1 - $clog2(LANES);
    position = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint unsigned low;

      low = lane_low(lane, segment.kept_low[0], segment.half_width[0], LANES);
      for (int n = 1; n < lane_bits; n++) begin
        longint unsigned last;

        last = low + ((n == 1) ? 6 : (64'd1 << lane_bits) - (64'd1 << (lane_bits + 1 - n)));
        beat = '0;
        beat.keep = 4'b1111;
        for (int q = 0; q < 4; q++)
          beat.data[64 * q +: 64] = {32'(last - 3 + q), random_value(0)};
        segment.rx.push_back(beat);
        for (int p = 0; p < ((lane == 0) ? 1 : 4); p++) begin
          beat = '0;
          beat.keep = keep_of(p + 1);
          for (int q = 0; q < p; q++)
            beat.data[64 * q +: 64] = {32'(low - p + q), 32'h3f80_0000};
          beat.data[64 * p +: 64] = {32'(last - 1), 32'h4000_0000};
          segment.rx.push_back(beat);
          position++;
        end
      end
    end
    beat = '0;
    beat.last = 1;
    segment.rx.push_back(beat);
    foreach (later[i])
      segment.rx.push_back(later[i]);
    segment.predict();
    expect_errors(segment, 8'h08);
    if (segment.events.size() != position || position != (lane_bits - 1) * (4 * LANES - 3))
      fail($sformatf("bench stimulus: %0d bit-order beats placed, %0d dropped", position,
                     segment.events.size()));
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);
    clean_after(8'h08);

    // a beat without a credit before the segment starts: credit bit only
    configure(16'h0004, 2, 32'h0400_0000, 18);
    segment = build_segment(16'h0004, 2, 32'h0400_0000, 18, 200, 200, 2, 0, 1);
    beat = segment.rx[RX_ENTRIES];
    beat.uncredited = 1;
    segment.rx.insert(RX_ENTRIES, beat);
    segment.predict();
    launch(segment, 600, 0, RX_EAGER);
    wait_ended(segment, 50000);
    if (segment.rx_cycle[RX_ENTRIES] >= segment.start_cycle)
      fail("the beat without a credit was not sent before the segment started");
    clean_after(8'h10);

    // a beat without a credit in mid-segment, while step 2 waits for step 0's banks
    configure(16'h0005, 4, 32'h0500_0000, 20);
    segment = build_segment(16'h0005, 4, 32'h0500_0000, 20, 1200, 560, 1, 0, 1);
    require_capacity(segment);
    segment.layout();
    position = -1;
    foreach (segment.rx[i])
      if (position < 0 && segment.rx_stream_step[i] == 2 && segment.rx_position[i] == RX_ENTRIES)
        position = i;
    beat = segment.rx[position];
    beat.uncredited = 1;
    segment.rx.insert(position, beat);
    segment.predict();
    segment.error_expected = 1;
    segment.sticky_expected[STICKY_CREDIT] = 1;
    segment.add_event(99, -1, position, 30);
    launch(segment, 0, 0, RX_EAGER);
    wait_ended(segment, 50000);
    clean_after(8'h10);

    // rx_error from the partner on step 0's last beat
    configure(16'h0006, 4, 32'h0600_0000, 18);
    segment = build_segment(16'h0006, 4, 32'h0600_0000, 18, 300, 120, 2, 0, 1);
    segment.layout();
    foreach (segment.rx[i])
      if (segment.rx[i].last && segment.rx_stream_step[i] == 0)
        segment.rx[i].error = 1;
    segment.predict();
    expect_errors(segment, 8'h20);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);
    clean_after(8'h20);

    // invalid configurations: no segment starts until a valid commit
    write_configuration(16'h0007, 16, 32'h0700_0000, 18);
    ring_write(CONTROL, 32'h3);
    wait_commit(0);
    segment = build_segment(16'h0007, 3, 32'h0700_0000, 18, 100, 40, 2, 0, 1);
    launch(segment, 0, 0, RX_IN_STEP);
    repeat (300)
      @(posedge clk);
    write_configuration(16'h0007, 3, 32'h0700_0800, 18);
    ring_write(CONTROL, 32'h3);
    wait_commit(0);
    write_configuration(16'h0007, 0, 32'h0700_0000, 18);
    ring_write(CONTROL, 32'h3);
    wait_commit(0);
    repeat (100)
      @(posedge clk);
    if (segment.started)
      fail("a segment started on an invalid configuration");

    // a valid copy committed with enable 0 starts no segment either
    write_configuration(16'h0007, 3, 32'h0700_0000, 18);
    ring_write(CONTROL, 32'h2);
    wait_commit(0);
    repeat (200)
      @(posedge clk);
    if (segment.started)
      fail("a segment started on a disabled configuration");
    ring_write(CONTROL, 32'h3);
    wait_commit(1);
    wait_ended(segment, 50000);
    clean_after(8'h80);
    commit_collision(1);
    check_segments();
    order_error_held_output();
  endtask

  // CONTROL.abort
  task automatic abort_segment(rse_segment segment);
    segment.abort_cycle = cycle + 60;
    segment.add_event(99, -1, -1, 120);
    segment.events[segment.events.size() - 1].cycle = cycle;
    segment.out_expected.delete();
    segment.error_expected = 1;
    ring_write(CONTROL, 32'h5);
    wait_commit(1);
  endtask

  task automatic test_abort();
    rse_segment segment;

    // during the load of step 0
    configure(16'h0005, 4, 32'h0800_0000, 20);
    segment = build_segment(16'h0005, 4, 32'h0800_0000, 20, 800, 300, 1, 0, 1);
    require_capacity(segment);
    segment.dma_pause_beat = 60;
    segment.dma_resume_cycle = NEVER;
    launch(segment, 0, 0, RX_EAGER);
    while (segment.dma_next < 60)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    abort_segment(segment);
    segment.dma_resume_cycle = cycle;
    wait_ended(segment, 50000);
    for (int s = 1; s < 4; s++)
      if (segment.tx_beat_cycle[s].size() != 1)
        fail($sformatf("aborted in the load: %0d TX beats at step %0d", segment.tx_beat_cycle[s].size(), s));
    clean_after(8'h40);

    // abort and commit in one write: the abort applies to the running segment, the copy to the next
    configure(16'h0005, 4, 32'h0800_0000, 20);
    segment = build_segment(16'h0005, 4, 32'h0800_0000, 20, 300, 100, 1, 0, 1);
    require_capacity(segment);
    segment.dma_pause_beat = 20;
    segment.dma_resume_cycle = NEVER;
    launch(segment, 0, 0, RX_EAGER);
    while (segment.dma_next < 20)
      @(posedge clk);
    write_configuration(16'h0009, 2, 32'h0900_0000, 12);
    segment.abort_cycle = cycle + 60;
    segment.add_event(99, -1, -1, 120);
    segment.events[segment.events.size() - 1].cycle = cycle;
    segment.out_expected.delete();
    segment.error_expected = 1;
    ring_write(CONTROL, 32'h7);
    wait_commit(1);
    segment.dma_resume_cycle = cycle;
    wait_ended(segment, 50000);
    check_credits();
    check_status(8'h40, 4'b0010);
    segment = clean_segment(16'h0009, 2, 32'h0900_0000, 12);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 50000);
    check_credits();
    check_status(0, 4'b0010);

    // with no segment in flight the request does nothing
    ring_write(CONTROL, 32'h5);
    wait_commit(1);
    clean_after(8'h00);

    // during the merge of step 0
    configure(16'h0005, 4, 32'h0800_0000, 20);
    segment = build_segment(16'h0005, 4, 32'h0800_0000, 20, 800, 300, 1, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_EAGER);
    while (segment.tx_beat_cycle[1].size() == 0)
      @(posedge clk);
    abort_segment(segment);
    wait_ended(segment, 50000);
    if (segment.tx_beat_cycle[2].size() != 1 || segment.tx_beat_cycle[3].size() != 1)
      fail("aborted in step 0: steps 2 and 3 must each be one empty last beat");
    clean_after(8'h40);
    check_segments();
    order_abort_held_output();
    order_abort_last_merge();
  endtask

  // back-pressure on every stream
  task automatic test_backpressure();
    rse_segment segments[$];
    rse_segment segment;

    out_ready_percent = 45;
    dma_valid_percent = 60;
    pe_tx_delay_min = 4;
    pe_tx_delay_max = 160;
    rx_gap_max = 3;
    configure(16'h0013, 5, 32'h0900_0000, 22);
    for (int k = 0; k < 3; k++) begin
      segment = build_segment(16'h0013, 5, 32'h0900_0000, 22, 500, 260, 1, k == 2, 1);
      require_capacity(segment);
      launch(segment, 0, 0, (k == 1) ? RX_EAGER : RX_IN_STEP);
      segments.push_back(segment);
    end
    foreach (segments[k])
      wait_ended(segments[k], 200000);
    check_credits();
    out_ready_percent = 100;
    dma_valid_percent = 100;
    pe_tx_delay_min = 2;
    pe_tx_delay_max = 2;
    rx_gap_max = 0;
    check_status(0, 4'b0010);
    check_segments();
    order_tx_error_next_segment();
    order_tx_three_segments();
  endtask

  // core reset alone, then the packet engine's link alone
  task automatic test_core_reset();
    rse_segment segment;
    rse_segment next;
    bit [31:0] status;
    longint accepted;

    configure(16'h0021, 8, 32'h0a00_0000, 24);
    segment = build_segment(16'h0021, 8, 32'h0a00_0000, 24, 800, 300, 1, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    while (segment.tx_step < 2)
      @(posedge clk);
    #(period_ns * real'(random_below(100)) / 100.0);
    rst_n = 0;
    flush_core();
    repeat (8)
      @(posedge clk);
    ring_read(STATUS, status);
    ring_read(STATUS, status);
    if (status[3:0] != 4'b1000)
      fail($sformatf("STATUS %04h during the core reset", status[15:0]));
    ring_write(CONTROL, 32'h3);

    // the next segment's first beat is presented from the first cycle after the reset
    next = build_segment(16'h0021, 8, 32'h0a00_0000, 24, 800, 300, 1, 0, 1);
    require_capacity(next);
    launch(next, 0, 0, RX_IN_STEP);
    repeat (200)
      @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    accepted = dma_accepted;
    repeat (300)
      @(posedge clk);
    if (dma_accepted != accepted || next.started)
      fail("DMA input taken after a core reset without a new commit");
    ring_read(STATUS, status);
    if (status[3:0] != 4'b0000)
      fail($sformatf("STATUS %04h after the core reset", status[15:0]));
    if (engine_tx_credits != TX_ENTRIES || pe_rx_credits != RX_ENTRIES)
      fail($sformatf("credits after the core reset: TX %0d, RX %0d", engine_tx_credits, pe_rx_credits));
    ring_write(CONTROL, 32'h3);
    wait_commit(1);
    wait_ended(next, 100000);
    check_credits();
    check_status(0, 4'b0010);
    check_segments();

    // link down and up while the RX FIFO holds five beats
    segment = build_segment(16'h0021, 8, 32'h0a00_0000, 24, 200, 120, 1, 0, 1);
    require_capacity(segment);
    segment.rx_pause_beat = 5;
    segment.rx_resume_cycle = NEVER;
    launch(segment, 0, 0, RX_EAGER);
    segment.dma_go_cycle = NEVER;
    repeat (60)
      @(posedge clk);
    if (pe_rx_credits != RX_ENTRIES - 5)
      fail($sformatf("%0d RX credits with five beats waiting", pe_rx_credits));
    rx_link_up <= 0;
    repeat (40)
      @(posedge clk);
    rx_link_up <= 1;
    repeat (60)
      @(posedge clk);
    if (pe_rx_credits != RX_ENTRIES - 5)
      fail($sformatf("%0d RX credits advertised with five beats waiting, expected %0d", pe_rx_credits,
                     RX_ENTRIES - 5));
    if (engine_tx_credits != TX_ENTRIES)
      fail($sformatf("%0d TX credits after the link came up", engine_tx_credits));
    segment.rx_resume_cycle = cycle;
    segment.dma_go_cycle = cycle;
    wait_ended(segment, 100000);
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
  endtask

  // ring reset alone
  task automatic test_ring_reset();
    rse_segment segment;
    bit [31:0] value;

    configure(16'h0031, 6, 32'h0b00_0000, 24);
    segment = build_segment(16'h0031, 6, 32'h0b00_0000, 24, 800, 300, 1, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    while (segment.tx_step < 1)
      @(posedge clk);
    #(RING_PERIOD * real'(random_below(100)) / 100.0);
    ring_reset(8 * RING_PERIOD);

    // a frame from the first cycle after the internal reset ends
    @(posedge ring_clk);
    #(1.0);
    ring_write(RANK, 32'h0000_1234);
    ring_read(RANK, value);
    if (value != 32'h1234)
      fail($sformatf("RANK %08h after a write in the first cycle out of reset", value));
    ring_read(STEPS, value);
    if (value != 1)
      fail($sformatf("STEPS %08h after the ring reset", value));
    ring_read(RANGE_SPAN, value);
    if (value != 3)
      fail($sformatf("RANGE_SPAN %08h after the ring reset", value));
    ring_read(RANGE_BASE, value);
    if (value != 0)
      fail($sformatf("RANGE_BASE %08h after the ring reset", value));
    ring_read(STATUS, value);
    if (value[3:0] != 4'b0011)
      fail($sformatf("STATUS %04h after the ring reset with a segment in flight", value[15:0]));
    wait_ended(segment, 100000);

    // the core kept its copy
    segment = build_segment(16'h0031, 6, 32'h0b00_0000, 24, 300, 100, 1, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 100000);
    check_credits();
    check_status(0, 4'b0010);
    check_segments();
    run_clean(16'h0031, 6, 32'h0b00_0000, 24);
    check_segments();
    ring_reset_in_frame();
  endtask

  // resets at their minimum length
  task automatic random_traffic(output rse_segment segment);
    bit [15:0] rank;
    int steps;
    bit [31:0] base;
    int span;

    random_configuration(rank, steps, base, span);
    configure(rank, steps, base, span);
    segment = build_segment(rank, steps, base, span, random_range(50, 400), random_range(20, 200), 1, 1, 1);
    require_capacity(segment);
    launch(segment, 0, 0, random_below(2) ? RX_EAGER : RX_IN_STEP);
    repeat (random_range(20, 400))
      @(posedge clk);
    #(period_ns * real'(random_below(100)) / 100.0);
  endtask

  task automatic recover(bit core, bit ring);
    bit [15:0] rank;
    int steps;
    bit [31:0] base;
    int span;

    if (!core)
      wait_idle(100000);
    repeat (4)
      @(posedge ring_clk);
    ring_send.delete();
    repeat (12)
      @(posedge ring_clk);
    random_configuration(rank, steps, base, span);
    run_clean(rank, steps, base, span);
    check_status(0, 4'b0010);
  endtask

  task automatic both_resets(real offset);
    fork
      core_reset(reset_min_ns);
      begin
        #(offset);
        ring_reset(reset_min_ns);
      end
    join
  endtask

  task automatic test_reset_min();
    rse_segment segment;
    bit [31:0] status;
    real target;
    ring_frame_t response;

    // from random traffic: core alone, ring alone, both
    random_traffic(segment);
    core_reset(reset_min_ns);
    recover(1, 0);
    random_traffic(segment);
    ring_reset(reset_min_ns);
    recover(0, 1);
    random_traffic(segment);
    both_resets(0.0);
    recover(1, 1);
    random_traffic(segment);
    both_resets(period_ns * 7.3);
    recover(1, 1);

    // core reset at each cycle of a commit handshake
    configure(16'h0003, 2, 32'h0c00_0000, 10);
    for (int k = 0; k < 60; k++) begin
      ring_mark_time = -1.0;
      fork
        ring_frame(8'h00, 8'h01, CONTROL, 32'h3, 7, response);
        begin
          while (ring_mark_time < 0.0)
            #(0.5);
          target = ring_mark_time + period_ns * (real'(k) + 0.37);
          #(target - $realtime);
          core_reset(reset_min_ns);
        end
      join
      repeat (20)
        @(posedge ring_clk);
      ring_read(STATUS, status);
      if (status[3:0] != 4'b0000)
        fail($sformatf("STATUS %04h after a core reset %0d cycles into a commit", status[15:0], k));
      ring_write(CONTROL, 32'h3);
      wait_commit(1);
      segment = build_segment(16'h0003, 2, 32'h0c00_0000, 10, 20, 12, 2, 0, 1);
      launch(segment, 0, 0, RX_EAGER);
      wait_ended(segment, 20000);
    end
    configure(16'h0003, 2, 32'h0c00_0000, 10);

    // ring reset at each ring cycle of a commit handshake, committing the copy the core holds
    for (int k = 0; k < 14; k++) begin
      ring_mark_time = -1.0;
      fork
        begin
          ring_send.push_back({2'b01, 8'h00});
          ring_send.push_back({2'b01, 8'h01});
          ring_send.push_back({2'b01, CONTROL});
          ring_send.push_back({2'b01, 8'h00});
          ring_send.push_back({2'b01, 8'h00});
          ring_send.push_back({2'b01, 8'h00});
          ring_send.push_back({2'b11, 8'h03});
          ring_send.push_back(10'd0);
        end
        begin
          while (ring_mark_time < 0.0)
            #(0.5);
          target = ring_mark_time + RING_PERIOD * (real'(k) + 0.61);
          #(target - $realtime);
          ring_reset(reset_min_ns);
        end
      join
      repeat (20)
        @(posedge ring_clk);
      ring_responses.delete();
      ring_read(STATUS, status);
      if (status[3:0] != 4'b0010)
        fail($sformatf("STATUS %04h after a ring reset %0d ring cycles into a commit", status[15:0], k));
      configure(16'h0003, 2, 32'h0c00_0000, 10);
      segment = build_segment(16'h0003, 2, 32'h0c00_0000, 10, 20, 12, 2, 0, 1);
      launch(segment, 0, 0, RX_EAGER);
      wait_ended(segment, 20000);
    end
    check_credits();
    check_status(0, 4'b0010);
  endtask

  // resets at random phases in traffic
  task automatic test_reset_random();
    rse_segment segment;
    int choice;
    real length;

    for (int k = 0; k < 16; k++) begin
      random_traffic(segment);
      choice = random_below(3);
      length = reset_min_ns * (1.0 + real'(random_below(200)) / 100.0);
      if (choice == 0)
        core_reset(length);
      else if (choice == 1)
        ring_reset(length);
      else
        both_resets(real'(random_below(60)) * 0.7);
      recover(choice != 1, choice != 0);
    end
    check_segments();
  endtask

  // RX credit latency and ring round trips
  task automatic test_latency();
    rse_segment segment;
    bit [31:0] value;
    ring_frame_t response;
    longint start;

    // registers after reset, unused bits, unmapped addresses
    ring_read(RANK, value);
    if (value != 0)
      fail($sformatf("RANK %08h after reset", value));
    ring_read(STEPS, value);
    if (value != 1)
      fail($sformatf("STEPS %08h after reset", value));
    ring_read(RANGE_SPAN, value);
    if (value != 3)
      fail($sformatf("RANGE_SPAN %08h after reset", value));
    ring_read(CONTROL, value);
    if (value != 0)
      fail($sformatf("CONTROL %08h after reset", value));
    ring_read(STATUS, value);
    if (value != 0)
      fail($sformatf("STATUS %08h after reset", value));
    ring_read(SEGMENTS, value);
    if (value != 0)
      fail($sformatf("SEGMENTS %08h after reset", value));
    ring_write(RANK, 32'hffff_ffff);
    ring_write(STEPS, 32'hffff_ffff);
    ring_write(RANGE_SPAN, 32'hffff_ffff);
    ring_write(CONTROL, 32'hffff_fff9);
    ring_write(8'h07, 32'h1234_5678);
    ring_read(RANK, value);
    if (value != 32'h0000_ffff)
      fail($sformatf("RANK %08h after writing all ones", value));
    ring_read(STEPS, value);
    if (value != 32'h0000_001f)
      fail($sformatf("STEPS %08h after writing all ones", value));
    ring_read(RANGE_SPAN, value);
    if (value != 32'h0000_003f)
      fail($sformatf("RANGE_SPAN %08h after writing all ones", value));
    ring_read(CONTROL, value);
    if (value != 32'h0000_0001)
      fail($sformatf("CONTROL %08h after writing all ones but commit and abort", value));
    ring_read(8'h07, value);
    if (value != 0)
      fail($sformatf("unmapped address 07 reads %08h", value));
    ring_read(8'hc5, value);
    if (value != 0)
      fail($sformatf("unmapped address c5 reads %08h", value));

    // frames for other stations, finished frames, short and long frames
    ring_frame(8'h03, 8'h01, RANK, 32'h0000_5555, 7, response);
    ring_frame(8'h80, 8'h01, RANK, 32'h0000_6666, 7, response);
    ring_frame(8'h00, 8'h01, RANK, 32'h0000_7777, 6, response);
    ring_read(RANK, value);
    if (value != 32'h0000_ffff)
      fail($sformatf("RANK %08h after frames that must not write it", value));
    ring_frame(8'h00, 8'h01, RANK, 32'h0000_2468, 9, response);
    ring_read(RANK, value);
    if (value != 32'h0000_2468)
      fail($sformatf("RANK %08h after a nine-byte write", value));

    // round trip of a frame
    start = ring_cycle;
    ring_read(RANK, value);
    $display("ring read round trip %0d ring cycles", ring_cycle - start);
    start = ring_cycle;
    ring_write(RANK, 32'h0000_0011);
    $display("ring write round trip %0d ring cycles", ring_cycle - start);

    // commit_pending clears within 6 ring cycles
    write_configuration(16'h0011, 2, 32'h0d00_0000, 16);
    ring_write(CONTROL, 32'h3);
    ring_read(STATUS, value);
    ring_read(STATUS, value);
    if (value[2] || !value[1])
      fail($sformatf("STATUS %04h two frames after a commit", value[15:0]));

    // credit of an RX beat into a free bank
    segment = build_segment(16'h0011, 2, 32'h0d00_0000, 16, 120, 240, 1, 0, 1);
    require_capacity(segment);
    launch(segment, 0, 8, RX_EAGER);
    rx_latency_window = 1;
    rx_gap_max = 2;
    while (segment.rx_step0_end_cycle < 0)
      @(posedge clk);
    repeat (20)
      @(posedge clk);
    rx_latency_window = 0;
    rx_gap_max = 0;
    wait_ended(segment, 50000);
    $display("RX credit latency at most %0d cycles over %0d beats", rx_latency_max, rx_latency_count);
    if (rx_latency_count < 20 || rx_latency_max > 5)
      fail($sformatf("RX credit latency %0d cycles over %0d beats", rx_latency_max, rx_latency_count));
    check_credits();
    check_status(0, 4'b0010);

    // an input error reaches STATUS within 8 ring cycles, while the segment is busy
    segment = build_segment(16'h0011, 2, 32'h0d00_0000, 16, 120, 60, 1, 0, 1);
    segment.dma[5].data[63:32] = 32'h0e00_0000;
    segment.predict();
    segment.dma_pause_beat = 6;
    segment.dma_resume_cycle = NEVER;
    launch(segment, 0, 0, RX_IN_STEP);
    while (segment.dma_next < 6)
      @(posedge clk);
    repeat (10)
      @(posedge clk);
    #(8.0 * RING_PERIOD);
    ring_frame(8'h00, 8'h00, STATUS, 32'd0, 7, response);
    value = {response.bytes[3], response.bytes[4], response.bytes[5], response.bytes[6]};
    if (value[15:8] != 8'h02 || value[3:0] != 4'b0011)
      fail($sformatf("STATUS %04h with a segment paused after a DMA error", value[15:0]));
    segment.dma_resume_cycle = cycle;
    wait_ended(segment, 50000);
    check_credits();
    check_status(8'h02, 4'b0010);
    check_segments();
  endtask

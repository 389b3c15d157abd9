`timescale 1ns/1ps

`include "ixia_rse_tb_float.svh"
`include "ixia_rse_tb_segment.svh"

module ixia_rse_tb;

  // the bench's lane count must match the design's LANES
  localparam int LANES = 4;
  localparam int RX_ENTRIES = 8;
  localparam int TX_ENTRIES = 8;
  localparam int LINK_CYCLES = 8;
  localparam real RING_PERIOD = 5.0;

  localparam bit [7:0] RANK = 8'h00;
  localparam bit [7:0] STEPS = 8'h01;
  localparam bit [7:0] RANGE_BASE = 8'h02;
  localparam bit [7:0] RANGE_SPAN = 8'h03;
  localparam bit [7:0] CONTROL = 8'h04;
  localparam bit [7:0] STATUS = 8'h05;
  localparam bit [7:0] SEGMENTS = 8'h06;

  localparam int RX_EAGER = 0;
  localparam int RX_IN_STEP = 1;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // ports
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic dma_in_valid;
  logic [255:0] dma_in_data;
  logic [3:0] dma_in_keep;
  logic dma_in_last;
  logic dma_in_ready;
  logic dma_out_valid;
  logic [255:0] dma_out_data;
  logic [3:0] dma_out_keep;
  logic dma_out_last;
  logic dma_out_error;
  logic dma_out_ready;
  logic tx_valid;
  logic [255:0] tx_data;
  logic [3:0] tx_keep;
  logic tx_last;
  logic [3:0] tx_step;
  logic tx_error;
  logic tx_link_up;
  logic tx_credit;
  logic rx_valid;
  logic [255:0] rx_data;
  logic [3:0] rx_keep;
  logic rx_last;
  logic [3:0] rx_step;
  logic rx_error;
  logic rx_link_up;
  logic rx_credit;
  logic [7:0] ring_in_data;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  ixia_rse dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .dma_in_valid(dma_in_valid),
    .dma_in_data(dma_in_data),
    .dma_in_keep(dma_in_keep),
    .dma_in_last(dma_in_last),
    .dma_in_ready(dma_in_ready),
    .dma_out_valid(dma_out_valid),
    .dma_out_data(dma_out_data),
    .dma_out_keep(dma_out_keep),
    .dma_out_last(dma_out_last),
    .dma_out_error(dma_out_error),
    .dma_out_ready(dma_out_ready),
    .tx_valid(tx_valid),
    .tx_data(tx_data),
    .tx_keep(tx_keep),
    .tx_last(tx_last),
    .tx_step(tx_step),
    .tx_error(tx_error),
    .tx_link_up(tx_link_up),
    .tx_credit(tx_credit),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_keep(rx_keep),
    .rx_last(rx_last),
    .rx_step(rx_step),
    .rx_error(rx_error),
    .rx_link_up(rx_link_up),
    .rx_credit(rx_credit),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name;
  real period_ns;
  real reset_min_ns;
  longint cycle;
  longint ring_cycle;
  bit checking;
  bit released;
  bit failed;
  longint unsigned random_state;
  int segment_count;

  // failure and randomness
  function automatic void fail(string message);
    if (!failed)
      $display("BENCH FAIL: %s at %0.3f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    failed = 1;
    $finish;
  endfunction

  function automatic longint unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // stimulus
  function automatic bit [31:0] random_value(bit special);
    bit [31:0] value;

    value = 32'(random_next());
    value[30:23] = 8'(112 + random_below(24));
    if (special) begin
      case (random_below(14))
        0: value = 32'h0000_0000;
        1: value = 32'h8000_0000;
        2: value[30:23] = 8'h00;
        3: value[30:23] = 8'h01;
        4: value = {value[31], 31'h7f80_0000};
        5: value = {value[31], 8'hff, 1'b1, value[21:0]};
        6: value[30:23] = 8'hfe;
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic pair_queue_t spread_pairs(longint unsigned low, longint unsigned width, int count,
                                               bit special);
    pair_queue_t pairs;
    longint unsigned slot_low;
    longint unsigned slot_high;

    if (longint'(count) > longint'(width))
      count = int'(width);
    for (int i = 0; i < count; i++) begin
      slot_low = low + (width * longint'(i)) / longint'(count);
      slot_high = low + (width * longint'(i + 1)) / longint'(count);
      pairs.push_back({32'(slot_low + random_next() % (slot_high - slot_low)), random_value(special)});
    end
    return pairs;
  endfunction

  // received pairs spread over a range, overlap_in_8 of 8 placed on a kept index where a slot holds one
  function automatic pair_queue_t received_pairs(pair_queue_t kept, longint unsigned low,
                                                 longint unsigned width, int count, int overlap_in_8,
                                                 bit special);
    pair_queue_t pairs;
    longint unsigned slot_low;
    longint unsigned slot_high;
    longint unsigned index;
    bit [31:0] value;
    bit clash;
    bit placed;
    int k;

    if (longint'(count) > longint'(width))
      count = int'(width);
    k = 0;
    for (int i = 0; i < count; i++) begin
      slot_low = low + (width * longint'(i)) / longint'(count);
      slot_high = low + (width * longint'(i + 1)) / longint'(count);
      while (k < kept.size() && index_of(kept[k]) < slot_low)
        k++;
      value = random_value(special);
      if (k < kept.size() && index_of(kept[k]) < slot_high && random_below(8) < overlap_in_8) begin
        // exact and near cancellations, so the adder normalizes over every shift
        if (special && random_below(4) == 0)
          value = kept[k][31:0] ^ 32'h8000_0000;
        else if (special && random_below(3) == 0)
          value = (kept[k][31:0] ^ 32'h8000_0000) + 32'(random_below(3) - 1)
                  + (32'd1 << random_below(23));
        pairs.push_back({kept[k][63:32], value});
      end else begin
        placed = 0;
        for (int attempt = 0; attempt < 4 && !placed; attempt++) begin
          index = slot_low + random_next() % (slot_high - slot_low);
          clash = 0;
          for (int j = k; j < kept.size() && index_of(kept[j]) < slot_high; j++)
            if (index_of(kept[j]) == index)
              clash = 1;
          if (!clash) begin
            pairs.push_back({32'(index), value});
            placed = 1;
          end
        end
      end
    end
    return pairs;
  endfunction

  // ragged_dma cuts beats short at random, which only costs storage
  bit ragged_dma;

  // received_shift keeps the received pairs in the lowest part of each kept range
  int received_shift;

  function automatic void pack_dma(rse_segment segment, pair_queue_t pairs);
    dma_beat_t beat;
    int count;
    int size;

    beat = '0;
    count = 0;
    size = ragged_dma ? random_range(0, 4) : 4;
    foreach (pairs[i]) begin
      while (ragged_dma && size == 0) begin
        beat.keep = 4'b0000;
        segment.dma.push_back(beat);
        size = random_range(0, 4);
      end
      beat.data[64 * count +: 64] = pairs[i];
      count++;
      if (ragged_dma && count == size && i < pairs.size() - 1) begin
        beat.keep = keep_of(count);
        segment.dma.push_back(beat);
        beat = '0;
        count = 0;
        size = random_range(0, 4);
      end else if (count == 4 && (i < pairs.size() - 1 || random_below(2) == 0)) begin
        beat.keep = 4'b1111;
        beat.last = (i == pairs.size() - 1);
        segment.dma.push_back(beat);
        beat = '0;
        count = 0;
      end
    end
    if (count > 0 || segment.dma.size() == 0 || !segment.dma[segment.dma.size() - 1].last) begin
      beat.keep = keep_of(count);
      beat.last = 1;
      segment.dma.push_back(beat);
    end
  endfunction

  function automatic void pack_rx(rse_segment segment, int step, pair_queue_t pairs, bit by_lane);
    rx_beat_t beat;
    int count;
    int lane;
    int lane_previous;

    beat = '0;
    beat.step = 4'(step);
    count = 0;
    lane_previous = -1;
    foreach (pairs[i]) begin
      lane = by_lane ? lane_of(index_of(pairs[i]), segment.kept_low[step], segment.half_width[step],
                               LANES) : 0;
      if (count == 4 || (count > 0 && lane != lane_previous)) begin
        beat.keep = keep_of(count);
        segment.rx.push_back(beat);
        beat = '0;
        beat.step = 4'(step);
        count = 0;
      end
      beat.data[64 * count +: 64] = pairs[i];
      count++;
      lane_previous = lane;
    end
    if (count > 0 && random_below(2) == 0) begin
      beat.keep = keep_of(count);
      beat.last = 1;
      segment.rx.push_back(beat);
    end else begin
      if (count > 0) begin
        beat.keep = keep_of(count);
        segment.rx.push_back(beat);
      end
      beat = '0;
      beat.step = 4'(step);
      beat.last = 1;
      segment.rx.push_back(beat);
    end
  endfunction

  // received pairs generated step by step from the kept set
  function automatic rse_segment segment_from_input(bit [15:0] rank, int steps, bit [31:0] base, int span,
                                                    pair_queue_t input_list, int received_pairs_per_step,
                                                    int overlap_in_8, bit special, bit by_lane);
    rse_segment segment;
    pair_queue_t kept;
    pair_queue_t received;
    pair_queue_t merged;

    segment = new(segment_count, rank, steps, base, span, LANES);
    segment_count++;
    pack_dma(segment, input_list);
    foreach (input_list[i])
      if (segment.in_kept(0, index_of(input_list[i])))
        kept.push_back(input_list[i]);
    for (int s = 0; s < steps; s++) begin
      received = received_pairs(kept, segment.kept_low[s], segment.half_width[s] >> received_shift,
                                received_pairs_per_step, overlap_in_8, special);
      pack_rx(segment, s, received, by_lane);
      merged = merge_pairs(kept, received);
      kept.delete();
      if (s < steps - 1)
        foreach (merged[i])
          if (segment.in_kept(s + 1, index_of(merged[i])))
            kept.push_back(merged[i]);
    end
    segment.predict();
    return segment;
  endfunction

  // evenly spread keys over the whole range
  function automatic rse_segment build_segment(bit [15:0] rank, int steps, bit [31:0] base, int span,
                                               int input_pairs, int received_pairs_per_step,
                                               int overlap_in_8, bit special, bit by_lane);
    return segment_from_input(rank, steps, base, span, spread_pairs(base, 64'd1 << span, input_pairs, special),
                              received_pairs_per_step, overlap_in_8, special, by_lane);
  endfunction

  function automatic void require_capacity(rse_segment segment);
    if (segment.worst_words > BANK_WORDS - 4 || segment.result_words > RESULT_WORDS - 4
        || segment.sticky_expected[STICKY_OVERFLOW])
      fail($sformatf("bench stimulus of segment %0d needs %0d bank words and %0d result words",
                     segment.number, segment.worst_words, segment.result_words));
  endfunction

  function automatic rse_segment clean_segment(bit [15:0] rank, int steps, bit [31:0] base, int span);
    rse_segment segment;

    segment = build_segment(rank, steps, base, span, random_range(8, 120), random_range(0, 60),
                            random_range(1, 4), 0, random_below(2));
    require_capacity(segment);
    return segment;
  endfunction

  // segments at the ports
  rse_segment dma_queue[$];
  rse_segment started[$];
  rse_segment tx_queue[$];
  rse_segment rx_queue[$];
  rse_segment all_segments[$];
  int segments_ended;
  int segments_uncertain;
  longint last_end_cycle;
  longint dma_accepted;
  bit dma_flush;
  int dma_valid_percent;
  int out_ready_percent;

  bit out_hold;
  logic [255:0] out_held_data;
  logic [3:0] out_held_keep;
  logic out_held_last;
  logic out_held_error;

  // packet engine
  bit [LINK_CYCLES-1:0] link_history;
  bit pe_link_up;
  bit pe_link_up_previous;
  bit pe_far_up;
  bit pe_far_up_previous;
  int rx_up_cycles;
  longint pe_tx_drain[$];
  longint pe_tx_last_drain;
  int pe_tx_owed;
  int pe_tx_delay_min;
  int pe_tx_delay_max;
  int pe_tx_entries;
  int engine_tx_credits;
  int rx_down_cycles;
  int pe_rx_credits;
  int pe_rx_zero_cycles;
  int pe_rx_stuck_cycles;
  longint pe_rx_outstanding[$];
  longint pe_rx_last_send;
  int rx_gap_max;
  bit rx_latency_window;
  int rx_latency_max;
  int rx_latency_count;
  int core_low_edges;
  int core_high_edges;

  function automatic string pair_text(pair_t pair);
    return $sformatf("%08h:%08h", pair[63:32], pair[31:0]);
  endfunction

  // dma input driver
  function automatic void dma_driver();
    rse_segment segment;
    dma_beat_t beat;
    bit hold;

    if (dma_in_valid && dma_in_ready && dma_queue.size() > 0) begin
      segment = dma_queue[0];
      if (segment.dma_next == 0) begin
        segment.started = 1;
        segment.start_cycle = cycle;
        if (rst_n) begin
          started.push_back(segment);
          tx_queue.push_back(segment);
        end
      end
      segment.dma_cycle.push_back(cycle);
      segment.dma_next++;
      if (segment.dma_next == segment.dma.size()) begin
        segment.dma_end_cycle = cycle;
        void'(dma_queue.pop_front());
      end
      dma_accepted++;
    end
    hold = dma_in_valid && !dma_in_ready;
    if (dma_flush) begin
      dma_queue.delete();
      dma_flush = 0;
      dma_in_valid <= 0;
    end else if (!hold) begin
      if (dma_queue.size() > 0 && cycle >= dma_queue[0].dma_go_cycle
          && !(dma_queue[0].dma_next >= dma_queue[0].dma_pause_beat && dma_queue[0].dma_pause_beat >= 0
               && cycle < dma_queue[0].dma_resume_cycle)
          && random_below(100) < dma_valid_percent) begin
        beat = dma_queue[0].dma[dma_queue[0].dma_next];
        dma_in_valid <= 1;
        dma_in_data <= beat.data;
        dma_in_keep <= beat.keep;
        dma_in_last <= beat.last;
      end else begin
        dma_in_valid <= 0;
        dma_in_data <= {4{random_next()}};
      end
    end
  endfunction

  // dma output monitor
  function automatic void output_beat();
    rse_segment segment;
    int count;
    pair_t pair;
    longint unsigned final_low;
    longint unsigned final_high;

    if (started.size() == 0)
      fail("output beat with no segment in flight");
    segment = started[0];
    count = keep_count(dma_out_keep);
    if (count < 0)
      fail($sformatf("output keep %b is not a run from pair 0", dma_out_keep));
    if (!dma_out_last && count != 4)
      fail($sformatf("segment %0d: output beat with keep %b is not the last", segment.number,
                     dma_out_keep));
    if (!dma_out_last && dma_out_error)
      fail($sformatf("segment %0d: dma_out_error on a beat without dma_out_last", segment.number));
    if (segment.first_out_cycle < 0)
      segment.first_out_cycle = cycle;
    final_low = segment.kept_low[segment.steps - 1];
    final_high = final_low + segment.half_width[segment.steps - 1];
    for (int p = 0; p < count; p++) begin
      pair = dma_out_data[64 * p +: 64];
      if (segment.contents_checked) begin
        if (segment.out_next >= segment.out_expected.size())
          fail($sformatf("segment %0d: extra output pair %s", segment.number, pair_text(pair)));
        if (pair != segment.out_expected[segment.out_next])
          fail($sformatf("segment %0d: output pair %0d is %s, expected %s", segment.number,
                         segment.out_next, pair_text(pair),
                         pair_text(segment.out_expected[segment.out_next])));
      end else begin
        if (index_of(pair) < final_low || index_of(pair) >= final_high)
          fail($sformatf("segment %0d: output index %08h outside the final range", segment.number,
                         index_of(pair)));
        if (longint'(index_of(pair)) <= segment.out_last_index)
          fail($sformatf("segment %0d: output index %08h out of order", segment.number,
                         index_of(pair)));
        segment.out_last_index = index_of(pair);
      end
      segment.out_next++;
    end
    if (dma_out_last) begin
      if (segment.contents_checked && segment.out_next != segment.out_expected.size())
        fail($sformatf("segment %0d: %0d output pairs, expected %0d", segment.number, segment.out_next,
                       segment.out_expected.size()));
      if (dma_out_error != segment.error_expected)
        fail($sformatf("segment %0d: dma_out_error %0d, expected %0d", segment.number, dma_out_error,
                       segment.error_expected));
      segment.ended = 1;
      segment.end_cycle = cycle;
      last_end_cycle = cycle;
      void'(started.pop_front());
      if (ring_rst_n && ring_high_edges > 12)
        segments_ended++;
      else
        segments_uncertain++;
    end
  endfunction

  function automatic void output_monitor();
    if (!rst_n) begin
      out_hold = 0;
    end else if (checking) begin
      if (out_hold) begin
        if (!dma_out_valid)
          fail("dma_out_valid fell before its beat transferred");
        if (dma_out_data != out_held_data || dma_out_keep != out_held_keep || dma_out_last != out_held_last
            || dma_out_error != out_held_error)
          fail("output beat changed before it transferred");
      end
      if (dma_out_valid && dma_out_ready)
        output_beat();
      out_hold = dma_out_valid && !dma_out_ready;
      out_held_data = dma_out_data;
      out_held_keep = dma_out_keep;
      out_held_last = dma_out_last;
      out_held_error = dma_out_error;
    end
    dma_out_ready <= (random_below(100) < out_ready_percent);
  endfunction

  // tx monitor and scoreboard
  longint source_last[10];
  bit source_partial[10];

  function automatic longint event_cycle(rse_segment segment, error_event event_item);
    if (event_item.dma_beat >= 0)
      return (event_item.dma_beat < segment.dma_cycle.size()) ? segment.dma_cycle[event_item.dma_beat] : -1;
    if (event_item.rx_beat >= 0)
      return (event_item.rx_beat < segment.rx_cycle.size()) ? segment.rx_cycle[event_item.rx_beat] : -1;
    return event_item.cycle;
  endfunction

  function automatic void step_end(rse_segment segment, int step);
    pair_queue_t expected;
    bit may_error;
    bit must_error;
    longint happened;
    int j;

    segment.tx_seen.sort();
    expected = segment.tx_expected[step];
    if (segment.abort_cycle >= 0) begin
      j = 0;
      foreach (segment.tx_seen[i]) begin
        while (j < expected.size() && expected[j] < segment.tx_seen[i])
          j++;
        if (j >= expected.size() || expected[j] != segment.tx_seen[i])
          fail($sformatf("segment %0d step %0d: TX pair %s not expected", segment.number, step,
                         pair_text(segment.tx_seen[i])));
        j++;
      end
    end else if (segment.contents_checked || step == 0) begin
      if (segment.tx_seen.size() != expected.size())
        fail($sformatf("segment %0d step %0d: %0d TX pairs, expected %0d", segment.number, step,
                       segment.tx_seen.size(), expected.size()));
      foreach (expected[i])
        if (segment.tx_seen[i] != expected[i])
          fail($sformatf("segment %0d step %0d: TX pair %s, expected %s", segment.number, step,
                         pair_text(segment.tx_seen[i]), pair_text(expected[i])));
    end

    // tx_error against the errors seen so far at the ports
    may_error = 0;
    must_error = 0;
    foreach (segment.events[k]) begin
      happened = event_cycle(segment, segment.events[k]);
      if (happened == -2) begin
        if (step >= segment.events[k].certain_step)
          must_error = 1;
        if (step >= segment.events[k].certain_step - 1)
          may_error = 1;
      end else if (happened >= 0 && happened < cycle) begin
        may_error = 1;
        if (step >= segment.events[k].certain_step || cycle - happened > segment.events[k].certain_cycles)
          must_error = 1;
      end
    end
    if (segment.tx_error_checked) begin
      if (tx_error && !may_error)
        fail($sformatf("segment %0d step %0d: tx_error with no earlier error", segment.number, step));
      if (!tx_error && must_error)
        fail($sformatf("segment %0d step %0d: tx_error missing", segment.number, step));
    end
    segment.tx_last_cycle[step] = cycle;
    segment.tx_seen.delete();
    for (int s = 0; s < 10; s++) begin
      source_last[s] = -1;
      source_partial[s] = 0;
    end
  endfunction

  function automatic void tx_beat();
    rse_segment segment;
    int count;
    int step;
    int source;
    longint unsigned index;
    longint unsigned far_low;
    longint unsigned far_high;

    if (tx_queue.size() == 0)
      fail("TX beat with no segment in flight");
    segment = tx_queue[0];
    step = segment.tx_step;
    if (tx_step != step)
      fail($sformatf("segment %0d: tx_step %0d, expected %0d", segment.number, tx_step, step));
    count = keep_count(tx_keep);
    if (count < 0)
      fail($sformatf("TX keep %b is not a run from pair 0", tx_keep));
    if (!tx_last && tx_error)
      fail("tx_error on a beat without tx_last");
    segment.tx_beat_cycle[step].push_back(cycle);
    if (segment.abort_cycle >= 0 && cycle > segment.abort_cycle + 60 && tx_last && !(tx_error && count == 0))
      fail($sformatf("segment %0d step %0d: last TX beat after the abort is not empty with tx_error",
                     segment.number, step));

    // pairs, one source per beat, in order
    far_low = segment.far_low[step];
    far_high = far_low + segment.half_width[step];
    source = 0;
    for (int p = 0; p < count; p++) begin
      index = tx_data[64 * p + 32 +: 32];
      if (index < far_low || index >= far_high)
        fail($sformatf("segment %0d step %0d: TX index %08h outside the far half", segment.number, step,
                       index));
      if (p > 0 && index <= tx_data[64 * (p - 1) + 32 +: 32])
        fail($sformatf("segment %0d step %0d: TX beat not in index order", segment.number, step));
      if (step > 0) begin
        if (p == 0)
          source = 1 + lane_of(index, segment.kept_low[step - 1], segment.half_width[step - 1], LANES);
        else if (source != 1 + lane_of(index, segment.kept_low[step - 1], segment.half_width[step - 1],
                                       LANES))
          fail($sformatf("segment %0d step %0d: TX beat holds pairs of two lanes", segment.number, step));
      end
      segment.tx_seen.push_back(tx_data[64 * p +: 64]);
    end
    if (count > 0) begin
      if (source_partial[source])
        fail($sformatf("segment %0d step %0d: TX beat after a partial beat of the same source",
                       segment.number, step));
      if (source_last[source] >= 0 && longint'(tx_data[63:32]) <= source_last[source])
        fail($sformatf("segment %0d step %0d: TX beats of one source out of order", segment.number, step));
      source_last[source] = tx_data[64 * (count - 1) + 32 +: 32];
      if (count < 4)
        source_partial[source] = 1;
    end

    if (tx_last) begin
      step_end(segment, step);
      segment.tx_step++;
      if (segment.tx_step == segment.steps) begin
        segment.tx_done = 1;
        void'(tx_queue.pop_front());
      end
    end
  endfunction

  // packet engine: TX buffer and credits, RX beats and credits
  function automatic longint rx_release(rse_segment segment, int i);
    int step;
    int needed;
    int transmit_beats;
    longint release_cycle;

    step = segment.rx_stream_step[i];
    release_cycle = segment.rx_go_cycle;
    if (segment.rx_mode == RX_EAGER || (step == 0 && segment.rx_lead) || segment.rx[i].uncredited)
      return release_cycle;
    if (segment.tx_last_cycle[step] >= 0)
      return (segment.tx_last_cycle[step] + LINK_CYCLES > release_cycle) ?
             segment.tx_last_cycle[step] + LINK_CYCLES : release_cycle;
    if (segment.rx[i].last)
      return NEVER;
    transmit_beats = (segment.tx_expected[step].size() + 3) / 4;
    if (transmit_beats < 1)
      transmit_beats = 1;
    needed = ((segment.rx_position[i] + 1) * transmit_beats + segment.rx_step_count[step] - 1)
             / segment.rx_step_count[step];
    if (needed > transmit_beats)
      needed = transmit_beats;
    if (segment.tx_beat_cycle[step].size() < needed)
      return NEVER;
    return (segment.tx_beat_cycle[step][needed - 1] + LINK_CYCLES > release_cycle) ?
           segment.tx_beat_cycle[step][needed - 1] + LINK_CYCLES : release_cycle;
  endfunction

  function automatic void packet_engine();
    rse_segment segment;
    rx_beat_t beat;
    bit send;
    bit credited;
    longint delay;

    // link level as the packet engine sees it, tx_link_up over the link
    pe_far_up_previous = pe_far_up;
    pe_far_up = link_history[LINK_CYCLES-1];
    link_history = {link_history[LINK_CYCLES-2:0], tx_link_up};
    if (!rx_link_up) begin
      rx_down_cycles++;
      rx_up_cycles = 0;
    end else begin
      rx_down_cycles = 0;
      rx_up_cycles++;
    end
    pe_link_up_previous = pe_link_up;
    pe_link_up = pe_far_up && rx_up_cycles >= 3;

    // tx beats into the buffer, the engine's credit count
    if (tx_valid && rst_n && checking) begin
      if (rx_down_cycles >= 3)
        fail("TX beat while rx_link_up is 0");
      if (engine_tx_credits <= 0)
        fail("TX beat without a credit");
      engine_tx_credits--;
      if (pe_tx_drain.size() >= pe_tx_entries)
        fail("TX buffer of the packet engine overrun");
      delay = random_range(pe_tx_delay_min, pe_tx_delay_max);
      pe_tx_last_drain = (cycle + delay > pe_tx_last_drain + 1) ? cycle + delay : pe_tx_last_drain + 1;
      pe_tx_drain.push_back(pe_tx_last_drain);
      tx_beat();
    end
    if (tx_credit && tx_link_up && rx_link_up && engine_tx_credits < 15)
      engine_tx_credits++;
    if (!tx_link_up || rx_down_cycles >= 3)
      engine_tx_credits = 0;

    // tx credits: free entries at link-up, then one per drained entry
    if (pe_tx_drain.size() > 0 && pe_tx_drain[0] <= cycle) begin
      void'(pe_tx_drain.pop_front());
      if (pe_link_up)
        pe_tx_owed++;
    end
    if (pe_link_up && !pe_link_up_previous)
      pe_tx_owed = pe_tx_entries - pe_tx_drain.size();
    if (!pe_link_up)
      pe_tx_owed = 0;
    if (pe_tx_owed > 0) begin
      tx_credit <= 1;
      pe_tx_owed--;
    end else begin
      tx_credit <= 0;
    end

    // rx credits from the engine
    if (rx_credit && rst_n && released) begin
      if (rx_down_cycles >= 3)
        fail("rx_credit while rx_link_up is 0");
      pe_rx_credits++;
      if (pe_rx_credits > RX_ENTRIES)
        fail($sformatf("packet engine holds %0d RX credits", pe_rx_credits));
      if (pe_rx_outstanding.size() > 0) begin
        if (rx_latency_window) begin
          if (cycle - pe_rx_outstanding[0] > rx_latency_max)
            rx_latency_max = int'(cycle - pe_rx_outstanding[0]);
          rx_latency_count++;
        end
        void'(pe_rx_outstanding.pop_front());
      end
    end
    // credits count from the engine's pulses, cleared once the engine is seen going down
    if (!rx_link_up || (pe_far_up_previous && !pe_far_up)) begin
      pe_rx_credits = 0;
      pe_rx_outstanding.delete();
    end
    pe_rx_zero_cycles = (pe_rx_credits == 0) ? pe_rx_zero_cycles + 1 : 0;

    // rx beats
    send = 0;
    credited = 0;
    if (rx_link_up && rx_queue.size() > 0 && checking) begin
      segment = rx_queue[0];
      beat = segment.rx[segment.rx_next];
      if (cycle >= rx_release(segment, segment.rx_next) && cycle > pe_rx_last_send + rx_gap_max
          && !(segment.rx_pause_beat >= 0 && segment.rx_next >= segment.rx_pause_beat
               && cycle < segment.rx_resume_cycle)
          && !(rx_latency_window && pe_rx_outstanding.size() > 0)) begin
        if (beat.uncredited) begin
          if (pe_rx_zero_cycles >= 20)
            send = 1;
          pe_rx_stuck_cycles = (pe_rx_credits > 0) ? pe_rx_stuck_cycles + 1 : 0;
          if (pe_rx_stuck_cycles > 400)
            fail("bench could not place its beat without a credit: the RX FIFO drained");
        end else if (pe_rx_credits > 0) begin
          send = 1;
          credited = 1;
        end
      end
    end
    if (send) begin
      rx_valid <= 1;
      rx_data <= beat.data;
      rx_keep <= beat.keep;
      rx_last <= beat.last;
      rx_step <= beat.step;
      rx_error <= beat.error;
      segment.rx_cycle.push_back(cycle + 1);
      if (credited) begin
        pe_rx_credits--;
        pe_rx_outstanding.push_back(cycle + 1);
      end
      if (beat.last && !beat.uncredited && segment.rx_stream_step[segment.rx_next] == 0)
        segment.rx_step0_end_cycle = cycle + 1;
      pe_rx_last_send = cycle;
      if (rx_gap_max > 0)
        pe_rx_last_send = cycle + random_below(rx_gap_max + 1) - rx_gap_max;
      segment.rx_next++;
      if (segment.rx_next == segment.rx.size())
        void'(rx_queue.pop_front());
    end else begin
      rx_valid <= 0;
      rx_data <= {4{random_next()}};
      rx_last <= random_below(2);
      rx_error <= random_below(2);
    end
  endfunction

  // outputs while the core is in reset
  function automatic void reset_monitor();
    if (core_low_edges >= 3) begin
      if (dma_in_ready || dma_out_valid || tx_valid || tx_link_up || rx_credit)
        fail($sformatf("core in reset: dma_in_ready %0d dma_out_valid %0d tx_valid %0d tx_link_up %0d rx_credit %0d",
                       dma_in_ready, dma_out_valid, tx_valid, tx_link_up, rx_credit));
    end
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
  endfunction

  // port trace for debugging, +verbose
  bit verbose;

  function automatic void trace();
    if (dma_in_valid && dma_in_ready)
      $display("%0d dma_in keep %b last %0d first %08h", cycle, dma_in_keep, dma_in_last, dma_in_data[63:32]);
    if (dma_out_valid && dma_out_ready)
      $display("%0d dma_out keep %b last %0d error %0d first %08h", cycle, dma_out_keep, dma_out_last,
               dma_out_error, dma_out_data[63:32]);
    if (tx_valid)
      $display("%0d tx step %0d keep %b last %0d error %0d first %08h", cycle, tx_step, tx_keep, tx_last,
               tx_error, tx_data[63:32]);
    if (rx_valid)
      $display("%0d rx step %0d keep %b last %0d first %08h", cycle, rx_step, rx_keep, rx_last, rx_data[63:32]);
    if (tx_credit || rx_credit)
      $display("%0d credit tx %0d rx %0d", cycle, tx_credit, rx_credit);
  endfunction

  always @(posedge clk) begin
    if (verbose)
      trace();
    reset_monitor();
    dma_driver();
    output_monitor();
    packet_engine();
    cycle = cycle + 1;
  end

  // register ring
  typedef struct {
    bit [7:0] bytes[16];
    int length;
  } ring_frame_t;

  bit [9:0] ring_send[$];
  ring_frame_t ring_responses[$];
  ring_frame_t ring_collect;
  real ring_mark_time;
  bit ring_in_previous_frame;
  bit [7:0] ring_in_previous_data;
  int ring_in_position;
  bit ring_executing;
  bit ring_reading;
  int ring_low_edges;
  int ring_high_edges;

  always @(posedge ring_clk) begin
    bit [7:0] expected;
    bit known;

    // outputs in reset
    if (ring_low_edges >= 3 && (ring_out_frame || ring_out_data != 0))
      fail("ring output not 0 while the ring is in reset");
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
    end

    // one register stage: each byte leaves one cycle after it entered
    if (ring_high_edges >= 3 && checking) begin
      if (ring_out_frame != ring_in_previous_frame)
        fail("ring_out_frame is not ring_in_frame one cycle later");
      if (ring_in_previous_frame) begin
        known = 1;
        expected = ring_in_previous_data;
        if (ring_in_position == 0) begin
          ring_executing = !ring_in_previous_data[7] && ring_in_previous_data[6:0] == 0;
          if (ring_executing)
            expected = 8'h80;
          else if (!ring_in_previous_data[7])
            expected = ring_in_previous_data - 1;
        end
        if (ring_in_position == 1)
          ring_reading = ring_executing && !ring_in_previous_data[0];
        if (ring_in_position >= 3 && ring_in_position <= 6 && ring_reading)
          known = 0;
        if (known && ring_out_data != expected)
          fail($sformatf("ring byte %0d out %02h, expected %02h", ring_in_position, ring_out_data, expected));
        ring_in_position++;
      end else begin
        ring_in_position = 0;
        ring_executing = 0;
        ring_reading = 0;
      end
    end else begin
      ring_in_position = 0;
    end
    ring_in_previous_frame = ring_in_frame;
    ring_in_previous_data = ring_in_data;

    // collect frames that leave the engine
    if (ring_high_edges >= 3 && ring_out_frame && ring_collect.length < 16) begin
      ring_collect.bytes[ring_collect.length] = ring_out_data;
      ring_collect.length++;
    end else if (ring_collect.length > 0 && !ring_out_frame) begin
      ring_responses.push_back(ring_collect);
      ring_collect.length = 0;
    end
    if (ring_high_edges < 3)
      ring_collect.length = 0;

    // drive the next byte
    if (ring_send.size() > 0) begin
      if (ring_send[0][9])
        ring_mark_time = $realtime + RING_PERIOD;
      ring_in_frame <= ring_send[0][8];
      ring_in_data <= ring_send[0][7:0];
      void'(ring_send.pop_front());
    end else begin
      ring_in_frame <= 0;
      ring_in_data <= 0;
    end
    ring_cycle = ring_cycle + 1;
  end

  // host frames
  task automatic ring_frame(input bit [7:0] first, input bit [7:0] command, input bit [7:0] address,
                            input bit [31:0] data, input int length, output ring_frame_t response);
    bit [7:0] bytes[7];
    longint limit;

    bytes[0] = first;
    bytes[1] = command;
    bytes[2] = address;
    bytes[3] = data[31:24];
    bytes[4] = data[23:16];
    bytes[5] = data[15:8];
    bytes[6] = data[7:0];
    ring_responses.delete();
    for (int i = 0; i < length; i++)
      ring_send.push_back({(i == 6) ? 1'b1 : 1'b0, 1'b1, (i < 7) ? bytes[i] : 8'(random_next())});
    ring_send.push_back(10'd0);
    limit = ring_cycle + length + 20;
    while (ring_responses.size() == 0) begin
      @(posedge ring_clk);
      if (ring_cycle > limit)
        fail("ring frame did not come back");
    end
    response = ring_responses.pop_front();
    if (response.length != length)
      fail($sformatf("ring frame of %0d bytes came back with %0d", length, response.length));
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] data);
    ring_frame_t response;

    ring_frame(8'h00, 8'h01, address, data, 7, response);
    if (response.bytes[0] != 8'h80)
      fail($sformatf("write to %02h came back with byte 0 = %02h", address, response.bytes[0]));
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] data);
    ring_frame_t response;

    ring_frame(8'h00, 8'h00, address, 32'(random_next()), 7, response);
    if (response.bytes[0] != 8'h80)
      fail($sformatf("read of %02h came back with byte 0 = %02h", address, response.bytes[0]));
    data = {response.bytes[3], response.bytes[4], response.bytes[5], response.bytes[6]};
  endtask

  task automatic wait_commit(input bit expect_valid);
    bit [31:0] status;

    for (int i = 0; i < 20; i++) begin
      ring_read(STATUS, status);
      if (!status[2])
        break;
      if (i == 19)
        fail("commit_pending stays 1");
    end
    ring_read(STATUS, status);
    if (status[1] != expect_valid)
      fail($sformatf("config_valid %0d after the commit, expected %0d", status[1], expect_valid));
  endtask

  task automatic write_configuration(bit [15:0] rank, int steps, bit [31:0] base, int span);
    ring_write(RANK, 32'(rank));
    ring_write(STEPS, 32'(steps));
    ring_write(RANGE_BASE, base);
    ring_write(RANGE_SPAN, 32'(span));
  endtask

  task automatic configure(bit [15:0] rank, int steps, bit [31:0] base, int span);
    write_configuration(rank, steps, base, span);
    ring_write(CONTROL, 32'h3);
    wait_commit(1);
  endtask

  task automatic check_status(bit [7:0] sticky, bit [3:0] state);
    bit [31:0] status;

    repeat (10)
      @(posedge ring_clk);
    ring_read(STATUS, status);
    if (status[15:8] != sticky || status[3:0] != state || status[31:16] != 0 || status[7:4] != 0)
      fail($sformatf("STATUS %04h, expected sticky %02h and state %01h", status[15:0], sticky, state));
    if (sticky != 0) begin
      ring_write(STATUS, {16'd0, sticky, 8'd0});
      ring_read(STATUS, status);
      if (status[15:8] != 0)
        fail($sformatf("STATUS sticky bits %02h after clearing", status[15:8]));
    end
  endtask

  task automatic check_segments();
    bit [31:0] count;

    ring_read(SEGMENTS, count);
    if (count < 32'(segments_ended) || count > 32'(segments_ended + segments_uncertain))
      fail($sformatf("SEGMENTS %0d, expected %0d to %0d", count, segments_ended,
                     segments_ended + segments_uncertain));
  endtask

  // segment control
  task automatic launch(rse_segment segment, int dma_delay, int rx_delay, int rx_mode);
    segment.layout();
    segment.dma_go_cycle = cycle + dma_delay;
    segment.rx_go_cycle = cycle + rx_delay;
    segment.rx_mode = rx_mode;
    dma_queue.push_back(segment);
    rx_queue.push_back(segment);
    all_segments.push_back(segment);
  endtask

  task automatic wait_ended(rse_segment segment, int limit);
    longint stop;

    stop = cycle + limit;
    while (!segment.ended) begin
      @(posedge clk);
      if (cycle > stop)
        fail($sformatf("segment %0d did not end (dma beat %0d of %0d, rx beat %0d of %0d, tx step %0d, %0d output pairs)",
                       segment.number, segment.dma_next, segment.dma.size(), segment.rx_next,
                       segment.rx.size(), segment.tx_step, segment.out_next));
    end
  endtask

  task automatic wait_idle(int limit);
    longint stop;

    stop = cycle + limit;
    while (dma_queue.size() > 0 || rx_queue.size() > 0 || started.size() > 0 || tx_queue.size() > 0
           || pe_tx_drain.size() > 0) begin
      @(posedge clk);
      if (cycle > stop)
        fail($sformatf("not idle: %0d input, %0d partner and %0d started segments", dma_queue.size(),
                       rx_queue.size(), started.size()));
    end
    repeat (40)
      @(posedge clk);
  endtask

  task automatic check_credits();
    wait_idle(200000);
    if (pe_rx_credits != RX_ENTRIES)
      fail($sformatf("packet engine holds %0d RX credits when idle, expected %0d", pe_rx_credits,
                     RX_ENTRIES));
    if (engine_tx_credits != TX_ENTRIES)
      fail($sformatf("engine holds %0d TX credits when idle, expected %0d", engine_tx_credits, TX_ENTRIES));
  endtask

  task automatic run_clean(bit [15:0] rank, int steps, bit [31:0] base, int span);
    rse_segment segment;

    configure(rank, steps, base, span);
    segment = clean_segment(rank, steps, base, span);
    launch(segment, 0, 0, RX_IN_STEP);
    wait_ended(segment, 100000);
    check_credits();
  endtask

  task automatic random_configuration(output bit [15:0] rank, output int steps, output bit [31:0] base,
                                      output int span);
    rank = 16'(random_next());
    steps = random_range(1, 6);
    span = random_range(steps + 3, 32);
    base = (span == 32) ? 32'd0 : 32'(random_next()) & ~((32'd1 << span) - 1);
  endtask

  // resets
  task automatic flush_core();
    foreach (started[i])
      started[i].lost = 1;
    foreach (dma_queue[i])
      dma_queue[i].lost = 1;
    foreach (rx_queue[i])
      rx_queue[i].lost = 1;
    started.delete();
    tx_queue.delete();
    rx_queue.delete();
    dma_flush = 1;
    for (int s = 0; s < 10; s++) begin
      source_last[s] = -1;
      source_partial[s] = 0;
    end
  endtask

  task automatic core_reset(real length);
    rst_n = 0;
    flush_core();
    #(length);
    rst_n = 1;
  endtask

  task automatic ring_reset(real length);
    ring_rst_n = 0;
    ring_send.delete();
    segments_ended = 0;
    segments_uncertain = (cycle - last_end_cycle < 200) ? 1 : 0;
    #(length);
    ring_rst_n = 1;
  endtask

  `include "ixia_rse_tb_tests.svh"
  `include "ixia_rse_tb_order.svh"
  `include "ixia_rse_tb_commit.svh"

  // clocks
  initial begin
    real high;
    real low;

    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    // whole picoseconds, so the period is exact at the 1 ps precision
    high = real'(longint'(period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    low = real'(longint'(period_ns * 1000.0 + 0.5)) / 1000.0 - high;
    forever begin
      #(high) clk = 1;
      #(low) clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    forever begin
      #(RING_PERIOD / 2.0) ring_clk = 1;
      #(RING_PERIOD / 2.0) ring_clk = 0;
    end
  end

  // run
  initial begin
    longint seed;
    real watchdog;

    rst_n = 0;
    ring_rst_n = 0;
    checking = 0;
    released = 0;
    failed = 0;
    cycle = 0;
    ring_cycle = 0;
    segment_count = 0;
    segments_ended = 0;
    segments_uncertain = 0;
    last_end_cycle = -1000;
    dma_accepted = 0;
    dma_flush = 0;
    dma_valid_percent = 100;
    out_ready_percent = 100;
    ragged_dma = 0;
    received_shift = 0;
    out_hold = 0;
    link_history = '0;
    pe_link_up = 0;
    pe_link_up_previous = 0;
    pe_far_up = 0;
    pe_far_up_previous = 0;
    rx_up_cycles = 0;
    pe_tx_last_drain = 0;
    pe_tx_owed = 0;
    pe_tx_delay_min = 2;
    pe_tx_delay_max = 2;
    pe_tx_entries = TX_ENTRIES;
    engine_tx_credits = 0;
    rx_down_cycles = 0;
    pe_rx_credits = 0;
    pe_rx_zero_cycles = 0;
    pe_rx_stuck_cycles = 0;
    pe_rx_last_send = 0;
    rx_gap_max = 0;
    rx_latency_window = 0;
    rx_latency_max = 0;
    rx_latency_count = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    ring_low_edges = 0;
    ring_high_edges = 0;
    ring_collect.length = 0;
    ring_in_position = 0;
    ring_in_previous_frame = 0;
    ring_in_previous_data = 0;
    ring_mark_time = 0;
    for (int s = 0; s < 10; s++) begin
      source_last[s] = -1;
      source_partial[s] = 0;
    end
    dma_in_valid = 0;
    dma_in_data = '0;
    dma_in_keep = '0;
    dma_in_last = 0;
    dma_out_ready = 1;
    tx_credit = 0;
    rx_valid = 0;
    rx_data = '0;
    rx_keep = '0;
    rx_last = 0;
    rx_step = '0;
    rx_error = 0;
    rx_link_up = 1;
    ring_in_data = 0;
    ring_in_frame = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 31 + longint'(test_name[i]);
    void'(random_next());
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    reset_min_ns = (32.0 * period_ns > 4.0 * RING_PERIOD) ? 32.0 * period_ns : 4.0 * RING_PERIOD;

    #(reset_min_ns + 1.0);
    rst_n = 1;
    ring_rst_n = 1;
    pe_rx_credits = 0;
    pe_tx_owed = 0;
    engine_tx_credits = 0;
    released = 1;
    checking = 1;
    repeat (40)
      @(posedge clk);

    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "steps": test_steps();
      "partner_lead": test_partner_lead();
      "errors": test_errors();
      "abort": test_abort();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "reset_min": test_reset_min();
      "reset_random": test_reset_random();
      "latency": test_latency();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

  // watchdog
  initial begin
    #(400000.0);
    fail("watchdog");
  end

endmodule

module rse_tx_test;

  parameter int LANES = 4;
  localparam int DMA = 15;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   tx_valid;
  logic [255:0]           tx_data;
  logic [3:0]             tx_keep;
  logic                   tx_last;
  logic [3:0]             tx_step;
  logic                   tx_error;
  logic                   tx_link_up;
  logic                   tx_credit = 1'b0;
  logic                   rx_link_up = 1'b0;
  logic                   seg_start = 1'b0;
  logic [4:0]             seg_steps = 5'd1;
  logic                   dfar_valid = 1'b0;
  logic [255:0]           dfar_data = '0;
  logic [3:0]             dfar_mask = '0;
  logic                   dfar_last = 1'b0;
  logic                   dfar_ready;
  logic [LANES-1:0]       far_valid = '0;
  logic [LANES-1:0]       far_end = '0;
  logic [LANES-1:0][63:0] far_pair = '0;
  logic [LANES-1:0]       far_ready;
  logic                   seg_error = 1'b0;
  logic                   aborting = 1'b0;
  logic                   seg_held;
  logic                   local_up;
  logic                   tx_step_done;
  logic                   tx_seg_done;

  rse_tx #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [63:0] pair_of(input int source, input int step, input int seg, input int seq);
    return {4'(source), 4'(step), 8'(seg), 16'(seq), $urandom};
  endfunction

  // segment plan
  int           seg_steps_of [$];
  int           lane_count [$][LANES][16];
  int           dma_count [$];
  logic         seg_abort [$];
  int           abort_seg = -1;
  int           abort_edge [$];
  int           aborts = 0;
  logic         abort_allowed = 1'b1;
  logic         early_start = 1'b0;
  int           seg_started = 0;
  int           seg_planned = 0;
  int           valid_percent = 70;

  // dma source
  int           dma_seg = 0;
  int           dma_seq = 0;
  logic         dma_busy = 1'b0;

  // lane sources
  int           lane_seg [LANES];
  int           lane_step [LANES];
  int           lane_seq [LANES];

  // packet engine
  int           pe_granted = 0;
  int           pe_occupied = 0;
  int           pe_owed = 0;
  int           pe_drain [$];
  logic         pe_up = 1'b0;
  logic         pe_credit_on = 1'b1;
  int           pe_bonus = 0;
  int           pe_return_min = 8;

  // receiver checks
  int           rx_seg = 0;
  int           rx_step = 0;
  int           rx_dma_seq = 0;
  int           rx_lane_seq [LANES];
  logic         rx_lane_closed [LANES];
  int           beats_seen = 0;
  int           last_beats = 0;
  int           step_done_seen = 0;
  int           seg_done_seen = 0;
  logic         seg_error_of [$];
  int           error_starts = 0;
  int           held_errors = 0;
  int           early_starts = 0;
  int           link_drops = 0;
  int           early_lane_items = 0;

  function automatic void plan_segment(input int steps, input int pairs_max);
    int counts [LANES][16];
    seg_steps_of.push_back(steps);
    for (int j = 0; j < LANES; j++) begin
      for (int s = 0; s < 16; s++) begin
        counts[j][s] = (s >= 1 && s < steps) ? $urandom_range(0, pairs_max) : 0;
        if ($urandom_range(99) < 20) begin
          counts[j][s] = 0;
        end
      end
    end
    lane_count.push_back(counts);
    dma_count.push_back($urandom_range(1, 12));
    seg_abort.push_back(abort_allowed && $urandom_range(99) < 30);
    abort_edge.push_back(-1);
    seg_planned++;
  endfunction

  function automatic logic segment_sources_done(input int seg);
    if (seg >= seg_started) begin
      return 1'b0;
    end
    if (dma_seg <= seg) begin
      return 1'b0;
    end
    for (int j = 0; j < LANES; j++) begin
      if (lane_seg[j] <= seg) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      seg_start <= 1'b0;
      dfar_valid <= 1'b0;
      far_valid <= '0;
      tx_credit <= 1'b0;
    end else begin
      // segment starts, the next one once the sources of the previous are done
      seg_start <= 1'b0;
      if (seg_started < seg_planned && !seg_start && !aborting
          && (seg_started == 0 || segment_sources_done(seg_started - 1) || (early_start && dma_seg >= seg_started))
          && $urandom_range(99) < 40) begin
        seg_start <= 1'b1;
        seg_steps <= 5'(seg_steps_of[seg_started]);
        seg_started++;
      end

      // abort of the segment at the sources
      if (aborting && segment_sources_done(abort_seg)) begin
        aborting <= 1'b0;
      end
      if (!aborting && abort_seg < seg_started - 1 + 1 && seg_started > 0) begin
        int k;
        k = seg_started - 1;
        if (seg_abort[k] && k > abort_seg && !segment_sources_done(k) && $urandom_range(99) < 10) begin
          aborting <= 1'b1;
          abort_seg = k;
          abort_edge[k] = cycle;
          aborts++;
        end
      end

      // dma items
      if (dfar_valid && dfar_ready) begin
        if (dfar_last) begin
          dma_seg++;
          dma_seq = 0;
          dma_busy = 1'b0;
        end
      end
      if (!dfar_valid || dfar_ready) begin
        dfar_valid <= 1'b0;
        dfar_data <= {8{$urandom}};
        dfar_mask <= 4'($urandom);
        dfar_last <= 1'($urandom);
        if (dma_seg < seg_started && $urandom_range(99) < valid_percent) begin
          int first;
          int width;
          int left;
          logic [255:0] data;
          logic [3:0]   mask;
          left = (dma_seg == abort_seg) ? 0 : (dma_count[dma_seg] - dma_seq);
          first = $urandom_range(0, 3);
          width = $urandom_range(0, 4 - first);
          if (width > left) begin
            width = left;
          end
          data = {8{$urandom}};
          mask = '0;
          for (int p = 0; p < width; p++) begin
            data[64*(first+p) +: 64] = pair_of(DMA, 0, dma_seg, dma_seq + p);
            mask[first+p] = 1'b1;
          end
          dma_seq += width;
          dfar_valid <= 1'b1;
          dfar_data <= data;
          dfar_mask <= mask;
          dfar_last <= ((dma_seq == dma_count[dma_seg]) || dma_seg == abort_seg) && ($urandom_range(99) < 50 || width == 0);
        end
      end

      // lane items
      for (int j = 0; j < LANES; j++) begin
        if (far_valid[j] && far_ready[j]) begin
          if (far_end[j]) begin
            lane_step[j]++;
            lane_seq[j] = 0;
            if (lane_step[j] >= seg_steps_of[lane_seg[j]]) begin
              lane_seg[j]++;
              lane_step[j] = 1;
            end
          end else begin
            lane_seq[j]++;
          end
        end
        if (!far_valid[j] || far_ready[j]) begin
          far_valid[j] <= 1'b0;
          far_end[j] <= 1'($urandom);
          far_pair[j] <= {$urandom, $urandom};
          while (lane_seg[j] < seg_started && seg_steps_of[lane_seg[j]] == 1) begin
            lane_seg[j]++;
            lane_step[j] = 1;
          end
          if (lane_seg[j] < seg_started && $urandom_range(99) < valid_percent) begin
            far_valid[j] <= 1'b1;
            if (lane_seq[j] < lane_count[lane_seg[j]][j][lane_step[j]] && lane_seg[j] != abort_seg) begin
              far_end[j] <= 1'b0;
              far_pair[j] <= pair_of(j, lane_step[j], lane_seg[j], lane_seq[j]);
            end else begin
              far_end[j] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // packet engine: one credit pulse per cycle, entries drain after a delay
  always @(posedge clk) begin
    logic link;
    link = rx_link_up & tx_link_up;
    if (tx_valid) begin
      check(link || !pe_up, "beat sent while the link is down");
      if (pe_bonus == 0) begin
        check(pe_granted > 0, "beat sent without a credit");
      end
      pe_granted--;
      pe_occupied++;
      pe_drain.push_back(cycle + $urandom_range(pe_return_min, pe_return_min + 8));
    end
    if (link && !pe_up) begin
      pe_owed = 8 - pe_occupied;
      pe_granted = 0;
    end
    if (!link) begin
      pe_owed = 0;
      pe_granted = 0;
    end
    pe_up = link;
    while (pe_drain.size() > 0 && pe_drain[0] <= cycle) begin
      void'(pe_drain.pop_front());
      pe_occupied--;
      if (link) begin
        pe_owed++;
      end
    end
    tx_credit <= 1'b0;
    if (link && pe_owed > 0 && pe_credit_on) begin
      tx_credit <= 1'b1;
      pe_owed--;
      pe_granted++;
    end
  end

  // receiver
  always @(posedge clk) begin
    if (tx_step_done) begin
      step_done_seen++;
    end
    if (seg_start && dut.active) begin
      early_starts++;
    end
    if ((far_valid & far_ready) != 0 && dut.step == 4'd0) begin
      early_lane_items++;
    end
    if (tx_seg_done) begin
      seg_done_seen++;
    end
    if (tx_valid && pe_bonus == 0) begin
      int source;
      int count;
      beats_seen++;
      check(tx_keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}, "malformed keep");
      check(int'(tx_step) == rx_step, $sformatf("step %0d, expected %0d", tx_step, rx_step));
      if (abort_edge[rx_seg] >= 0 && cycle >= abort_edge[rx_seg] + 2) begin
        check(tx_last && tx_keep == 4'b0000 && tx_error, "beat after an abort is not an empty last beat with tx_error");
      end else if (abort_edge[rx_seg] < 0) begin
        check(tx_error == (tx_last & seg_error_of[rx_seg]), "tx_error");
        if (tx_last && rx_seg < error_starts - 1 && seg_error_of[rx_seg] != seg_error_of[error_starts - 1]) begin
          held_errors++;
        end
      end
      count = $countones(tx_keep);
      source = (count > 0) ? int'(tx_data[63:60]) : -1;
      for (int p = 0; p < count; p++) begin
        logic [63:0] pair;
        pair = tx_data[64*p +: 64];
        check(int'(pair[63:60]) == source, "beat mixes sources");
        check(int'(pair[59:56]) == rx_step, "pair of another step");
        check(int'(pair[55:48]) == (rx_seg % 256), "pair of another segment");
        if (rx_step == 0) begin
          check(int'(pair[47:32]) == rx_dma_seq, $sformatf("dma pair %0d, expected %0d", pair[47:32], rx_dma_seq));
          rx_dma_seq++;
        end else if (source < LANES) begin
          check(!rx_lane_closed[source], "lane beat after its partial beat");
          check(int'(pair[47:32]) == rx_lane_seq[source], "lane pair out of order");
          rx_lane_seq[source]++;
        end
      end
      if (count > 0 && count < 4) begin
        if (rx_step == 0) begin
          check(tx_last, "partial dma beat before the end of step 0");
        end else if (source < LANES) begin
          rx_lane_closed[source] = 1'b1;
        end
      end
      if (tx_last) begin
        last_beats++;
        if (abort_edge[rx_seg] >= 0) begin
        end else if (rx_step == 0) begin
          check(rx_dma_seq == dma_count[rx_seg], "dma pairs missing from step 0");
        end else begin
          for (int j = 0; j < LANES; j++) begin
            check(rx_lane_seq[j] == lane_count[rx_seg][j][rx_step], $sformatf("lane %0d sent %0d of %0d pairs", j, rx_lane_seq[j], lane_count[rx_seg][j][rx_step]));
          end
        end
        rx_dma_seq = 0;
        for (int j = 0; j < LANES; j++) begin
          rx_lane_seq[j] = 0;
          rx_lane_closed[j] = 1'b0;
        end
        rx_step++;
        if (rx_step == seg_steps_of[rx_seg]) begin
          rx_step = 0;
          rx_seg++;
        end
      end
    end
    // a segment's error follows seg_error until the next segment starts
    check(!(seg_start && seg_held), "segment start while one is pending");
    if (seg_start) begin
      error_starts++;
      seg_error_of.push_back(1'b0);
    end else if (error_starts > 0) begin
      seg_error_of[error_starts - 1] = seg_error;
    end
    if ($urandom_range(99) < 3) begin
      seg_error <= ~seg_error;
    end
  end

  task automatic reset_models();
    seg_steps_of.delete();
    lane_count.delete();
    dma_count.delete();
    seg_abort.delete();
    abort_edge.delete();
    abort_seg = -1;
    aborting <= 1'b0;
    seg_started = 0;
    seg_planned = 0;
    dma_seg = 0;
    dma_seq = 0;
    rx_seg = 0;
    rx_step = 0;
    rx_dma_seq = 0;
    seg_error_of.delete();
    error_starts = 0;
    for (int j = 0; j < LANES; j++) begin
      lane_seg[j] = 0;
      lane_step[j] = 1;
      lane_seq[j] = 0;
      rx_lane_seq[j] = 0;
      rx_lane_closed[j] = 1'b0;
    end
  endtask

  task automatic run(input int count, input int pairs_max);
    int target;
    target = rx_seg + count;
    for (int k = 0; k < count; k++) begin
      plan_segment($urandom_range(1, 6), pairs_max);
    end
    for (int w = 0; w < 100000 && rx_seg < target; w++) begin
      @(posedge clk);
      // drop the link now and then while the engine holds no credit, so no beat is lost
      if (w % 97 == 50 && pe_granted == 0 && !tx_credit && pe_owed == 0) begin
        rx_link_up <= 1'b0;
        link_drops++;
        repeat ($urandom_range(1, 10)) @(posedge clk);
        rx_link_up <= 1'b1;
      end
    end
    check(rx_seg == target, $sformatf("%0d of %0d segments sent", rx_seg, target));
  endtask

  initial begin
    reset_models();
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    rx_link_up <= 1'b1;

    for (int round = 0; round < 10; round++) begin
      valid_percent = $urandom_range(20, 100);
      pe_return_min = (round % 3 == 2) ? 40 : $urandom_range(1, 20);
      early_start = (round % 3 != 0);
      run($urandom_range(1, 4), 30);
    end
    check(step_done_seen == last_beats, "tx_step_done pulses differ from last beats");
    check(seg_done_seen == rx_seg, "tx_seg_done pulses differ from segments");

    // reset in mid-traffic
    early_start = 1'b0;
    abort_allowed = 1'b0;
    plan_segment(5, 60);
    repeat ($urandom_range(30, 120)) @(posedge clk);
    rst <= 1'b1;
    repeat (20) @(posedge clk);
    reset_models();
    rst <= 1'b0;
    check(!tx_valid, "beat right after reset");
    abort_allowed = 1'b1;
    run(3, 30);
    abort_allowed = 1'b0;

    // the credit count saturates at 15
    pe_credit_on = 1'b0;
    repeat (30) @(posedge clk);
    rx_link_up <= 1'b0;
    repeat (3) @(posedge clk);
    rx_link_up <= 1'b1;
    repeat (3) @(posedge clk);
    pe_bonus = 1;
    for (int k = 0; k < 20; k++) begin
      tx_credit <= 1'b1;
      @(posedge clk);
    end
    tx_credit <= 1'b0;
    begin
      int sent;
      sent = 0;
      valid_percent = 100;
      plan_segment(1, 0);
      dma_count[dma_count.size() - 1] = 200;
      for (int w = 0; w < 300; w++) begin
        @(posedge clk);
        sent += tx_valid;
      end
      $display("rse_tx_test: %0d beats on 20 credit pulses", sent);
      check(sent == 15, "credit count did not saturate at 15");
    end

    $display("rse_tx_test: %0d beats, %0d step ends, %0d starts while busy, %0d link drops, %0d lane items at step 0, %0d aborts, %0d last beats with a held error",
             beats_seen, last_beats, early_starts, link_drops, early_lane_items, aborts, held_errors);
    check(early_starts > 0 && link_drops > 0 && early_lane_items > 0 && aborts > 0 && held_errors > 0, "a case was not reached");
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule

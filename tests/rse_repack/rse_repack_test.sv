module rse_repack_test;

  parameter int LANES = 4;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic                    scan_en = 1'b0;
  logic                    dma_out_valid;
  logic [255:0]            dma_out_data;
  logic [3:0]              dma_out_keep;
  logic                    dma_out_last;
  logic                    dma_out_error;
  logic                    dma_out_ready = 1'b0;
  logic [LANES-1:0]        res_ready;
  logic [LANES-1:0][9:0]   res_pairs;
  logic [LANES-1:0]        res_rd;
  logic [LANES-1:0][6:0]   res_addr;
  logic [LANES-1:0][255:0] res_data;
  logic [LANES-1:0]        res_release;
  logic                    seg_aborted;
  logic                    seg_error;
  logic                    seg_take;
  logic                    seg_done;

  rse_repack #(.LANES(LANES)) dut (.*);

  always #1 clk = ~clk;

  class segment;
    int          count [LANES];
    logic [63:0] pairs [LANES][512];
    logic        aborted;
    logic        error;
  endclass

  segment      segs [$];
  int          cur [LANES];
  int          ready_at [LANES];
  logic [63:0] expected [$];
  int          seg_out = 0;
  int          seg_made = 0;
  int          errors = 0;
  int          cycle = 0;
  int          ready_percent = 100;
  int          max_pairs = 40;
  int          lane_delay = 20;
  int          done_pulses = 0;
  int          take_pulses = 0;
  int          max_fill = 0;
  int          last_beats = 0;
  logic [255:0] pipe_data [LANES][3];
  logic        held_valid = 1'b0;
  logic [261:0] held_beat;
  logic        stream_phase = 1'b0;
  int          stream_first = -1;
  int          stream_last = -1;
  int          stream_beats = 0;
  int          stream_read = -1;
  int          stream_first_time = 0;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic void make_segment(input int limit, input logic full = 1'b0);
    segment s;
    s = new();
    s.aborted = ~full & ($urandom_range(99) < 8);
    s.error = ($urandom_range(99) < 20);
    for (int j = 0; j < LANES; j++) begin
      s.count[j] = s.aborted ? 0 : (full ? limit - j : (($urandom_range(99) < 15) ? 0 : $urandom_range(limit)));
      for (int p = 0; p < s.count[j]; p++) begin
        s.pairs[j][p] = {$urandom, $urandom};
      end
    end
    segs.push_back(s);
    seg_made++;
  endfunction

  // lane models
  logic [LANES-1:0]      ready_drive = '0;
  logic [LANES-1:0][9:0] pairs_drive = '0;
  logic                  aborted_drive = 1'b0;
  logic                  error_drive = 1'b0;

  assign res_ready = ready_drive;
  assign res_pairs = pairs_drive;
  assign seg_aborted = aborted_drive;
  assign seg_error = error_drive;

  always @(posedge clk) begin
    cycle++;
    if (stream_phase && stream_read < 0 && res_rd != '0) begin
      stream_read = int'($time);
    end
    if (int'(dut.fill) > max_fill) begin
      max_fill = int'(dut.fill);
    end
    if (seg_take && !rst) begin
      check(res_ready[0], "segment taken while lane 0 is not ready");
      take_pulses++;
    end
    for (int j = 0; j < LANES; j++) begin
      logic [255:0] word;
      word = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      if (res_rd[j]) begin
        segment s;
        int base;
        s = segs[cur[j]];
        base = int'(res_addr[j]) * 4;
        check(res_ready[j], $sformatf("read of lane %0d that is not ready, cur %0d of %0d, addr %0d count %0d", j, cur[j], segs.size(), res_addr[j], s.count[j]));
        check(base < s.count[j], "read beyond the lane's result");
        for (int p = 0; p < 4; p++) begin
          if (base + p < s.count[j]) begin
            word[64*p +: 64] = s.pairs[j][base + p];
          end
        end
      end
      pipe_data[j][2] <= pipe_data[j][1];
      pipe_data[j][1] <= pipe_data[j][0];
      pipe_data[j][0] <= word;
      if (res_release[j]) begin
        check(res_ready[j], "release of a lane that is not ready");
        cur[j]++;
        ready_at[j] = cycle + 2 + $urandom_range(lane_delay);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      ready_drive[j] <= 1'b0;
      pairs_drive[j] <= 10'($urandom);
      if (cur[j] < segs.size()) begin
        segment s;
        s = segs[cur[j]];
        ready_drive[j] <= (cycle >= ready_at[j]);
        pairs_drive[j] <= 10'(s.count[j]);
        if (j == 0) begin
          aborted_drive <= s.aborted;
          error_drive <= s.error;
        end
      end
    end
  end

  for (genvar j = 0; j < LANES; j++) begin : g_data
    assign res_data[j] = pipe_data[j][2];
  end

  // expected stream, built as segments reach lane 0
  int queued_seg = 0;

  always @(posedge clk) begin
    while (queued_seg < segs.size()) begin
      for (int j = 0; j < LANES; j++) begin
        for (int p = 0; p < segs[queued_seg].count[j]; p++) begin
          expected.push_back(segs[queued_seg].pairs[j][p]);
        end
      end
      queued_seg++;
    end
  end

  // dma side
  int seg_pairs_left;

  always @(posedge clk) begin
    if (rst) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid) begin
        check(dma_out_valid, "valid dropped before the beat transferred");
        check({dma_out_error, dma_out_last, dma_out_keep, dma_out_data} == held_beat, "beat changed before it transferred");
      end
      held_valid = dma_out_valid & ~dma_out_ready;
      held_beat = {dma_out_error, dma_out_last, dma_out_keep, dma_out_data};
      if (seg_done) begin
        done_pulses++;
      end
      if (dma_out_valid && dma_out_ready) begin
        segment s;
        int total;
        int taken;
        s = segs[seg_out];
        total = 0;
        for (int j = 0; j < LANES; j++) begin
          total += s.count[j];
        end
        taken = 0;
        for (int p = 0; p < 4; p++) begin
          if (dma_out_keep[p]) begin
            taken++;
            check(expected.size() > 0, "pair output beyond the expected stream");
            if (expected.size() > 0) begin
              check(dma_out_data[64*p +: 64] == expected[0], $sformatf("pair %0d differs", p));
              void'(expected.pop_front());
            end
          end
        end
        check(dma_out_keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111}, "malformed keep");
        if (stream_phase) begin
          if (stream_first < 0) begin
            stream_first = cycle;
            stream_first_time = int'($time);
          end
          stream_last = cycle;
          stream_beats++;
        end
        if (dma_out_last) begin
          last_beats++;
          check(dma_out_error == (s.aborted | s.error), "error flag of the last beat");
          check(taken == total % 4 || (taken == 4 && total % 4 == 0 && total > 0), "pairs in the last beat");
          seg_out++;
        end else begin
          check(dma_out_keep == 4'b1111, "partial beat before the last");
          check(!dma_out_error, "error on a beat other than the last");
        end
      end
      dma_out_ready <= stream_phase | ($urandom_range(99) < ready_percent);
    end
  end

  task automatic restart();
    rst <= 1'b1;
    repeat ($urandom_range(1, 40)) @(posedge clk);
    segs.delete();
    expected.delete();
    queued_seg = 0;
    seg_out = 0;
    done_pulses = 0;
    take_pulses = 0;
    last_beats = 0;
    for (int j = 0; j < LANES; j++) begin
      cur[j] = 0;
      ready_at[j] = cycle + $urandom_range(lane_delay);
    end
    repeat (2) @(posedge clk);
    rst <= 1'b0;
  endtask

  task automatic run_segments(input int count, input int limit, input logic full = 1'b0);
    int target;
    target = seg_out + count;
    for (int k = 0; k < count; k++) begin
      make_segment(limit, full);
    end
    for (int wait_cycles = 0; wait_cycles < 200000 && seg_out < target; wait_cycles++) begin
      @(posedge clk);
    end
    check(seg_out == target, $sformatf("only %0d of %0d segments came out", seg_out, target));
    repeat (3) @(posedge clk);
    check(done_pulses == last_beats, "seg_done pulses differ from last beats");
    check(take_pulses == seg_out, $sformatf("%0d seg_take pulses for %0d segments", take_pulses, seg_out));
  endtask

  initial begin
    for (int j = 0; j < LANES; j++) begin
      cur[j] = 0;
      ready_at[j] = 0;
    end
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    // random stalls, short and long segments
    for (int round = 0; round < 12; round++) begin
      ready_percent = $urandom_range(5, 100);
      lane_delay = $urandom_range(0, 60);
      run_segments($urandom_range(1, 6), (round % 4 == 3) ? 512 : 40);
    end

    // a slow dma behind full lanes fills the buffer
    ready_percent = 3;
    lane_delay = 0;
    run_segments(2, 512, 1'b1);

    // reset in mid-traffic, then an unload in the first cycle after it
    ready_percent = 60;
    make_segment(300);
    repeat ($urandom_range(20, 200)) @(posedge clk);
    restart();
    lane_delay = 0;
    run_segments(3, 100);

    // full throughput: every lane full and ready, dma always ready
    repeat (5) @(posedge clk);
    lane_delay = 0;
    stream_phase = 1'b1;
    begin
      segment s;
      s = new();
      s.aborted = 1'b0;
      s.error = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        s.count[j] = 512 - j;
        for (int p = 0; p < s.count[j]; p++) begin
          s.pairs[j][p] = {$urandom, $urandom};
        end
      end
      segs.push_back(s);
    end
    for (int wait_cycles = 0; wait_cycles < 5000 && last_beats < seg_out + 1 && seg_out < segs.size(); wait_cycles++) begin
      @(posedge clk);
    end
    stream_phase = 1'b0;
    $display("rse_repack_test: stream of %0d beats in %0d cycles, first beat %0d cycles after the first read",
             stream_beats, stream_last - stream_first + 1, (stream_first_time - stream_read) / 2);
    check(stream_beats == (LANES * 512 - LANES * (LANES - 1) / 2 + 3) / 4, "beat count of the full segment");
    check(stream_last - stream_first + 1 <= stream_beats + 2 * LANES, "output stalled while dma_out_ready was 1");

    $display("rse_repack_test: %0d segments made, buffer filled to %0d beats", seg_made, max_fill);
    check(max_fill >= 120, "the output buffer never filled");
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

module rse_dma_in_test;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         dma_in_valid = 1'b0;
  logic [255:0] dma_in_data = '0;
  logic [3:0]   dma_in_keep = '0;
  logic         dma_in_last = 1'b0;
  logic         dma_in_ready;
  logic         start_ok = 1'b0;
  logic [31:0]  cfg_base = '0;
  logic [5:0]   cfg_span = 6'd20;
  logic         seg_start;
  logic         cfg_take;
  logic         drop = 1'b0;
  logic         out_valid;
  logic [255:0] out_data;
  logic [3:0]   out_keep;
  logic         out_last;
  logic         out_ready = 1'b0;
  logic         err_dma;

  rse_dma_in dut (.*);

  always #1 clk = ~clk;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   keep;
    logic         last;
    logic         bad;
  } beat_t;

  beat_t  source [$];
  beat_t  expected [$];
  int     errors = 0;
  int     cycle = 0;
  int     bad_sent = 0;
  int     err_seen = 0;
  int     starts = 0;
  int     bad_before_stream = 0;
  int     segments_in = 0;
  int     segments_out = 0;
  int     valid_percent = 80;
  int     ready_percent = 80;
  logic   busy = 1'b0;
  logic   start_ok_prev = 1'b0;
  logic   loading = 1'b0;
  logic   drop_segment = 1'b0;
  int     drop_after = 0;
  int     idle_wait = 0;
  int     stream_start = -1;
  int     stream_end = -1;
  logic   stream_phase = 1'b0;

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // one segment of beats, with some malformed, out-of-range or out-of-order ones
  function automatic void make_segment(input int beats, input logic inject);
    logic [31:0] index;
    logic [31:0] size;
    logic [31:0] prev;
    logic        have_prev;
    have_prev = 1'b0;
    prev = '0;
    size = 32'd1 << cfg_span;
    index = cfg_base + 32'($urandom_range(0, 50));
    for (int b = 0; b < beats; b++) begin
      beat_t beat;
      int    kind;
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.last = (b == beats - 1);
      beat.keep = beat.last ? 4'($urandom_range(0, 4)) : 4'd4;
      beat.keep = (beat.keep == 4'd0) ? 4'b0000 : ((4'b0001 << beat.keep) - 4'd1);
      kind = inject ? $urandom_range(0, 19) : 0;
      for (int p = 0; p < 4; p++) begin
        index = index + 32'($urandom_range(1, 3));
        beat.data[64*p+32 +: 32] = index;
      end
      if (kind == 1) begin
        beat.keep = 4'b0101;
      end else if (kind == 2) begin
        beat.data[64*1+32 +: 32] = cfg_base + size + 32'($urandom_range(0, 100));
      end else if (kind == 3) begin
        beat.data[32 +: 32] = cfg_base;
      end else if (kind == 4) begin
        beat.data[64*2+32 +: 32] = beat.data[64*1+32 +: 32];
      end
      beat.bad = ~(beat.keep inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
      for (int p = 0; p < 4; p++) begin
        logic [31:0] pair_index;
        pair_index = beat.data[64*p+32 +: 32];
        if (beat.keep[p]) begin
          if (((pair_index ^ cfg_base) >> cfg_span) != 0 && cfg_span < 32) begin
            beat.bad = 1'b1;
          end
          if (p == 0 && have_prev && pair_index <= prev) begin
            beat.bad = 1'b1;
          end
          if (p > 0 && pair_index <= beat.data[64*(p-1)+32 +: 32]) begin
            beat.bad = 1'b1;
          end
        end
      end
      if (!beat.bad && beat.keep != 4'd0) begin
        have_prev = 1'b1;
        for (int p = 3; p >= 0; p--) begin
          if (beat.keep[p]) begin
            prev = beat.data[64*p+32 +: 32];
            break;
          end
        end
      end
      source.push_back(beat);
      expected.push_back(beat);
    end
  endfunction

  // dma source: holds the beat until it is taken
  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      dma_in_valid <= 1'b0;
    end else begin
      if (dma_in_valid && dma_in_ready) begin
        if (!loading) begin
          check(start_ok_prev, "first beat accepted without start_ok");
          check(!busy, "first beat accepted while the previous segment was busy");
          cfg_base <= ~cfg_base;
          cfg_span <= 6'($urandom_range(0, 7));
        end
        loading = ~dma_in_last;
        if (dma_in_last) begin
          segments_in++;
        end
        if (stream_phase) begin
          if (stream_start < 0) begin
            stream_start = cycle;
          end
          stream_end = cycle;
        end
        void'(source.pop_front());
      end
      if (!dma_in_valid || dma_in_ready) begin
        if (source.size() > 0 && (stream_phase || $urandom_range(99) < valid_percent)) begin
          dma_in_valid <= 1'b1;
          dma_in_data <= source[0].data;
          dma_in_keep <= source[0].keep;
          dma_in_last <= source[0].last;
        end else begin
          dma_in_valid <= 1'b0;
          dma_in_data <= {8{$urandom}};
          dma_in_keep <= 4'($urandom);
          dma_in_last <= 1'($urandom);
        end
      end
    end
  end

  // core: start_ok, drop and the consumer
  int out_beats_in_segment = 0;

  always @(posedge clk) begin
    start_ok_prev = start_ok;
    if (rst) begin
      busy = 1'b0;
      start_ok <= 1'b0;
      out_ready <= 1'b0;
      drop <= 1'b0;
    end else begin
      if (seg_start) begin
        check(!busy, "seg_start while a segment is busy");
        starts++;
        busy = 1'b1;
        out_beats_in_segment = 0;

      end
      if (err_dma) begin
        err_seen++;
      end
      if (out_valid && out_ready) begin
        beat_t beat;
        check(expected.size() > 0, "output beat that was never sent");
        beat = expected.pop_front();
        check(out_data == beat.data, "output data differs");
        check(out_last == beat.last, "output last differs");
        if (drop) begin
          check(out_keep == 4'b0000, "pairs delivered in drop mode");
        end else begin
          check(out_keep == (beat.bad ? 4'b0000 : beat.keep), $sformatf("output keep %b, sent %b bad %0d last %0d idx %h %h base %h span %0d", out_keep, beat.keep, beat.bad, beat.last, beat.data[32 +: 32], beat.data[96 +: 32], cfg_base, cfg_span));
          bad_sent += beat.bad;
        end
        out_beats_in_segment++;
        if (drop_segment && out_beats_in_segment == drop_after) begin
          drop <= 1'b1;
        end
        if (beat.last) begin
          segments_out++;
          busy = 1'b0;
          idle_wait = $urandom_range(0, 10);
          drop <= 1'b0;
        end
      end
      if (!busy && idle_wait > 0) begin
        idle_wait--;
      end
      start_ok <= !busy && idle_wait == 0 && !seg_start;
      out_ready <= stream_phase || ($urandom_range(99) < ready_percent);
    end
  end

  task automatic run(input int count, input int beats_min, input int beats_max, input logic inject);
    logic [5:0] span;
    span = cfg_span;
    for (int k = 0; k < count; k++) begin
      wait (source.size() == 0 && !busy);
      @(posedge clk);
      cfg_span = span;
      cfg_base = {$urandom} & ~((32'd1 << cfg_span) - 32'd1);
      drop_segment = !inject && ($urandom_range(99) < 20);
      drop_after = $urandom_range(1, 4);
      make_segment($urandom_range(beats_min, beats_max), inject);
    end
    for (int w = 0; w < 20000 && (expected.size() > 0 || busy); w++) begin
      @(posedge clk);
    end
    check(expected.size() == 0, "beats left over");
  endtask

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    for (int round = 0; round < 30; round++) begin
      valid_percent = $urandom_range(20, 100);
      ready_percent = $urandom_range(10, 100);
      cfg_span = 6'($urandom_range(8, 32));
      run($urandom_range(1, 5), 1, 20, round % 2 == 1);
    end
    check(err_seen == bad_sent, $sformatf("%0d dma errors for %0d bad beats", err_seen, bad_sent));
    check(bad_sent > 20, "too few bad beats");
    bad_before_stream = bad_sent;

    // reset in mid-traffic
    cfg_span = 6'd16;
    cfg_base = '0;
    make_segment(30, 1'b0);
    repeat ($urandom_range(5, 20)) @(posedge clk);
    rst <= 1'b1;
    repeat (5) @(posedge clk);
    source.delete();
    expected.delete();
    loading = 1'b0;
    rst <= 1'b0;
    cfg_span = 6'd16;
    run(3, 1, 20, 1'b0);

    // full rate
    stream_phase = 1'b1;
    cfg_span = 6'd32;
    run(1, 200, 200, 1'b0);
    stream_phase = 1'b0;
    check(bad_sent == bad_before_stream, "bad beats in the clean runs");
    $display("rse_dma_in_test: %0d segments, %0d bad beats, 200-beat stream took %0d cycles", segments_out, bad_sent, stream_end - stream_start + 1);
    check(stream_end - stream_start + 1 == 200 || expected.size() != 0, "input stalled at full rate");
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

`timescale 1ns / 1ps

module rse_ring_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst;
  logic ring_rst;

  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  logic        cfg_valid;
  logic        cfg_enable;
  logic [15:0] cfg_rank;
  logic [4:0]  cfg_steps;
  logic [31:0] cfg_base;
  logic [5:0]  cfg_span;
  logic        cfg_load;
  logic        abort_req;
  logic        ring_in_reset;
  logic        core_busy = 1'b0;
  logic [7:0]  err_event = '0;
  logic        seg_done = 1'b0;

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

  rse_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  rse_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst(ring_rst)
  );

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

  // clocks, with the ring clock's phase set by the seed

  real ring_phase;
  int  seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("seed %0d", seed);
    void'($urandom(seed));
    ring_phase = ($urandom % 5000) / 1000.0;
    $display("ring clock phase %0.3f ns", ring_phase);
    #(ring_phase);
    forever #2.5 ring_clk = ~ring_clk;
  end

  // a slow core clock stretches each handshake past the frame spacing
  real clk_half = 0.5555;
  int  slow_core = 0;

  initial begin
    if ($value$plusargs("slow_core=%d", slow_core) && slow_core != 0) begin
      clk_half = 4.0;
    end
  end

  always #(clk_half) clk = ~clk;

  int errors = 0;
  int checks = 0;
  int ring_count = 0;

  always @(posedge ring_clk) begin
    ring_count++;
  end

  task automatic fail(input string what);
    errors++;
    $display("FAIL at %0t: %s", $time, what);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      fail($sformatf("%s: got %h expected %h", what, got, want));
    end
  endtask

  // ring frames

  logic [7:0] sent [8];
  logic [7:0] received [8];
  int         received_count;

  always @(posedge ring_clk) begin
    if (ring_out_frame === 1'b1 && received_count < 8) begin
      received[received_count] <= ring_out_data;
      received_count <= received_count + 1;
    end
  end

  task automatic frame(input logic [7:0] header, input logic write, input logic [7:0] address,
                       input logic [31:0] data, input int length);
    sent[0] = header;
    sent[1] = {7'h15, write};
    sent[2] = address;
    sent[3] = data[31:24];
    sent[4] = data[23:16];
    sent[5] = data[15:8];
    sent[6] = data[7:0];
    sent[7] = 8'h5A;
    @(negedge ring_clk);
    received_count = 0;
    for (int i = 0; i < length; i++) begin
      ring_in_frame = 1'b1;
      ring_in_data = sent[i];
      @(negedge ring_clk);
    end
    ring_in_frame = 1'b0;
    ring_in_data = $urandom;
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    frame(8'h00, 1'b1, address, data, 7);
    expect_value("write reply header", received[0], 8'h80);
    for (int i = 1; i < 7; i++) begin
      expect_value("write reply byte", received[i], sent[i]);
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    frame(8'h00, 1'b0, address, 32'hDEADBEEF, 7);
    expect_value("read reply header", received[0], 8'h80);
    expect_value("read reply length", received_count, 7);
    data = {received[3], received[4], received[5], received[6]};
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] want);
    logic [31:0] value;
    ring_read(address, value);
    expect_value($sformatf("register %h", address), value, want);
  endtask

  task automatic expect_status_low(input logic [3:0] want);
    logic [31:0] value;
    ring_read(8'h05, value);
    expect_value("STATUS bits 3:0", value[3:0], want);
  endtask

  // core side monitors

  int loads = 0;
  int aborts = 0;

  always @(posedge clk) begin
    if (cfg_load === 1'b1) begin
      loads++;
    end
    if (abort_req === 1'b1) begin
      aborts++;
    end
  end

  // time from the commit write to commit_pending falling, in ring cycles
  int pending_cycles;
  int longest_pending = 0;

  always @(posedge ring_clk) begin
    if (request_pending === 1'b1) begin
      pending_cycles++;
      if (pending_cycles > longest_pending) begin
        longest_pending = pending_cycles;
      end
    end else begin
      pending_cycles = 0;
    end
  end

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_commit_taken();
    ring_cycles(8);
    expect_value("commit_pending after 8 ring cycles", request_pending, 1'b0);
  endtask

  task automatic configure(input logic [15:0] rank, input logic [4:0] steps, input logic [31:0] base,
                           input logic [5:0] span);
    ring_write(8'h00, {16'hFFFF, rank});
    ring_write(8'h01, {27'd0, steps});
    ring_write(8'h02, base);
    ring_write(8'h03, {26'd0, span});
  endtask

  task automatic expect_copy(input logic valid, input logic enable, input logic [15:0] rank,
                             input logic [4:0] steps, input logic [31:0] base, input logic [5:0] span);
    expect_value("cfg_valid", cfg_valid, valid);
    expect_value("cfg_enable", cfg_enable, enable);
    expect_value("cfg_rank", cfg_rank, rank);
    expect_value("cfg_steps", cfg_steps, steps);
    expect_value("cfg_base", cfg_base, base);
    expect_value("cfg_span", cfg_span, span);
  endtask

  // error and segment pulses in the core, counted by the bench
  int sent_segments = 0;
  logic [6:0] sent_errors = '0;

  task automatic pulse_events(input int count, input int spacing);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      seg_done = 1'b1;
      err_event = 8'd1 << ($urandom % 7);
      sent_segments++;
      sent_errors = sent_errors | err_event[6:0];
      @(negedge clk);
      seg_done = 1'b0;
      err_event = '0;
      repeat (spacing) @(negedge clk);
    end
  endtask

  // longest time from an error pulse to its STATUS bit, in ring cycles
  int latency_start;
  int longest_latency = 0;

  task automatic measure_latency(input int bit_index, input int gap);
    // an earlier error starts a transfer, so the measured one waits behind it
    @(negedge clk);
    err_event = 8'd1 << ((bit_index + 1) % 7);
    @(negedge clk);
    err_event = '0;
    repeat (gap) @(negedge clk);
    err_event = 8'd1 << bit_index;
    latency_start = ring_count;
    @(negedge clk);
    err_event = '0;
    wait (u_ring.sticky[bit_index] === 1'b1);
    @(posedge ring_clk);
    if (ring_count - latency_start > longest_latency) begin
      longest_latency = ring_count - latency_start;
    end
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    clk_cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(length);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // no output is unknown once each reset has acted
  always @(posedge ring_clk) begin
    if (ring_count > 4 && ^{ring_out_data, ring_out_frame, status_busy, status_config_valid,
                            status_core_reset, request_pending, event_valid} === 1'bx) begin
      fail("unknown ring-side output");
    end
  end

  always @(posedge clk) begin
    if (ring_count > 4 && ^{cfg_valid, cfg_enable, cfg_rank, cfg_steps, cfg_base, cfg_span, cfg_load,
                            abort_req, ring_in_reset} === 1'bx) begin
      fail("unknown core-side output");
    end
  end

  // watchdog
  initial begin
    #200000;
    fail("watchdog");
    $finish;
  end

  logic [31:0] value;
  int          loads_before;
  int          aborts_before;

  initial begin
    // both resets at their minimum length
    fork
      begin
        clk_cycles(32);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        ring_cycles(4);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ring_cycles(4);

    // back-to-back commits, each written while the last acknowledge is still high
    if (slow_core != 0) begin
      for (int k = 0; k < 6; k++) begin
        configure(16'h0010 + k, 5'd2, 32'h0, 6'd6);
        loads_before = loads;
        ring_write(8'h04, 32'h0000_0003);
        ring_cycles(k);
        ring_write(8'h04, 32'h0000_0003);
        ring_cycles(40);
        expect_value("both commits loaded", loads - loads_before, 2);
        expect_copy(1'b1, 1'b1, 16'h0010 + k, 5'd2, 32'h0, 6'd6);
      end
      $display("%0d checks, %0d errors", checks, errors);
      if (errors == 0) begin
        $display("RING PASS");
      end else begin
        $display("RING FAIL");
      end
      $finish;
    end

    // reset values, unmapped addresses, hop counts
    expect_register(8'h00, 32'h0);
    expect_register(8'h01, 32'h1);
    expect_register(8'h02, 32'h0);
    expect_register(8'h03, 32'h3);
    expect_register(8'h04, 32'h0);
    expect_register(8'h05, 32'h0);
    expect_register(8'h06, 32'h0);
    expect_register(8'h07, 32'h0);
    expect_register(8'hFF, 32'h0);

    frame(8'h03, 1'b1, 8'h00, 32'h0000_7777, 7);
    expect_value("hop count decremented", received[0], 8'h02);
    expect_value("forwarded address", received[2], 8'h00);
    expect_value("forwarded data", received[6], 8'h77);
    frame(8'h80, 1'b1, 8'h00, 32'h0000_7777, 7);
    expect_value("done frame unchanged", received[0], 8'h80);
    frame(8'h00, 1'b1, 8'h00, 32'h0000_7777, 6);
    expect_value("short frame forwarded", received_count, 6);
    frame(8'h00, 1'b0, 8'h06, 32'h0, 8);
    expect_value("eighth byte forwarded", received[7], 8'h5A);
    expect_register(8'h00, 32'h0);

    // writes and read-back, unused bits
    ring_write(8'h00, 32'h1234_ABCD);
    ring_write(8'h01, 32'hFFFF_FFFF);
    ring_write(8'h02, 32'h8765_4321);
    ring_write(8'h03, 32'hFFFF_FFFF);
    ring_write(8'h06, 32'h1234_5678);
    ring_write(8'h20, 32'h1234_5678);
    expect_register(8'h00, 32'h0000_ABCD);
    expect_register(8'h01, 32'h0000_001F);
    expect_register(8'h02, 32'h8765_4321);
    expect_register(8'h03, 32'h0000_003F);
    expect_register(8'h06, 32'h0);
    expect_register(8'h20, 32'h0);

    // commit of a valid configuration
    configure(16'h0005, 5'd4, 32'h0000_0400, 6'd10);
    loads_before = loads;
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_value("one load", loads - loads_before, 1);
    expect_copy(1'b1, 1'b1, 16'h0005, 5'd4, 32'h0000_0400, 6'd10);
    expect_register(8'h04, 32'h1);
    expect_register(8'h05, 32'h2);

    // commit with enable 0 keeps the copy valid but disabled
    ring_write(8'h04, 32'h0000_0002);
    wait_commit_taken();
    expect_copy(1'b1, 1'b0, 16'h0005, 5'd4, 32'h0000_0400, 6'd10);
    expect_register(8'h05, 32'h0);

    // invalid configurations set the config error and invalidate the copy
    configure(16'h0005, 5'd4, 32'h0000_0200, 6'd10);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_value("misaligned base", cfg_valid, 1'b0);
    expect_register(8'h05, 32'h8000);
    ring_write(8'h05, 32'h0000_8000);
    expect_register(8'h05, 32'h0);
    configure(16'h0005, 5'd17, 32'h0, 6'd30);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_register(8'h05, 32'h8000);
    configure(16'h0005, 5'd8, 32'h0, 6'd10);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_register(8'h05, 32'h8000);
    configure(16'h0005, 5'd0, 32'h0, 6'd10);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    configure(16'h0005, 5'd8, 32'h0, 6'd33);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    ring_write(8'h05, 32'h0000_FF00);
    configure(16'hBEEF, 5'd16, 32'h0, 6'd32);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_copy(1'b1, 1'b1, 16'hBEEF, 5'd16, 32'h0, 6'd32);
    expect_register(8'h05, 32'h2);

    // abort alone, then abort with commit in one handshake
    loads_before = loads;
    aborts_before = aborts;
    ring_write(8'h04, 32'h0000_0005);
    wait_commit_taken();
    expect_value("abort pulses", aborts - aborts_before, 1);
    expect_value("abort loads nothing", loads - loads_before, 0);
    configure(16'h0003, 5'd2, 32'h0000_0100, 6'd8);
    fork
      ring_write(8'h04, 32'h0000_0007);
      begin
        wait (abort_req === 1'b1);
        expect_value("load with the abort", cfg_load, 1'b1);
      end
    join
    wait_commit_taken();
    expect_value("abort and commit pulses", aborts - aborts_before, 2);
    expect_value("abort and commit loads", loads - loads_before, 1);
    expect_copy(1'b1, 1'b1, 16'h0003, 5'd2, 32'h0000_0100, 6'd8);

    // busy, events and segment count
    core_busy = 1'b1;
    ring_cycles(4);
    expect_register(8'h05, 32'h3);
    core_busy = 1'b0;
    ring_cycles(4);
    expect_register(8'h05, 32'h2);
    pulse_events(20, 0);
    pulse_events(20, 3);
    pulse_events(10, 40);
    ring_cycles(10);
    expect_register(8'h06, sent_segments);
    expect_register(8'h05, {16'd0, 1'b0, sent_errors, 8'h02});
    ring_write(8'h05, 32'h0000_FF00);
    expect_register(8'h05, 32'h2);
    for (int i = 0; i < 40; i++) begin
      clk_cycles($urandom % 7);
      measure_latency(i % 7, i);
      ring_cycles(10);
      ring_write(8'h05, 32'h0000_FF00);
    end

    // core reset alone, in mid-traffic, at its minimum length
    fork
      pulse_events(30, 1);
      begin
        clk_cycles(10);
        core_reset(32);
      end
      begin
        wait (rst === 1'b1);
        ring_cycles(4);
        expect_value("core_reset seen", status_core_reset, 1'b1);
        expect_value("copy cleared", cfg_valid, 1'b0);
      end
    join
    ring_cycles(4);
    expect_status_low(4'h0);
    expect_register(8'h00, 32'h0003);
    expect_value("no resend after a core reset", cfg_valid, 1'b0);
    loads_before = loads;
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_value("commit after a core reset", loads - loads_before, 1);
    expect_copy(1'b1, 1'b1, 16'h0003, 5'd2, 32'h0000_0100, 6'd8);

    // a commit written while the core is in reset is ignored
    fork
      core_reset(90);
      begin
        ring_cycles(4);
        expect_status_low(4'h8);
        ring_write(8'h04, 32'h0000_0003);
        expect_value("commit ignored in core reset", request_pending, 1'b0);
      end
    join
    ring_cycles(4);
    expect_value("copy invalid after ignored commit", cfg_valid, 1'b0);
    expect_status_low(4'h0);
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_value("copy valid again", cfg_valid, 1'b1);

    // ring reset alone, in mid-traffic, at its minimum length
    loads_before = loads;
    aborts_before = aborts;
    fork
      ring_reset(4);
      begin
        wait (ring_rst === 1'b1);
        // the output registers clear on the first edge of the internal reset
        @(negedge ring_clk);
        @(negedge ring_clk);
        expect_value("ring output low in reset", {ring_out_frame, ring_out_data}, 9'd0);
        clk_cycles(4);
        expect_value("ring_in_reset seen", ring_in_reset, 1'b1);
        pulse_events(3, 2);
      end
    join
    wait (ring_rst === 1'b0);
    // the first cycle after the ring reset
    frame(8'h00, 1'b0, 8'h00, 32'h0, 7);
    expect_value("read in the first cycle after reset", {received[3], received[4], received[5], received[6]}, 32'h0);
    ring_cycles(10);
    expect_copy(1'b1, 1'b1, 16'h0003, 5'd2, 32'h0000_0100, 6'd8);
    expect_value("no load in a ring reset", loads - loads_before, 0);
    expect_value("no abort in a ring reset", aborts - aborts_before, 0);
    expect_register(8'h01, 32'h1);
    expect_register(8'h03, 32'h3);
    expect_register(8'h05, 32'h2);
    expect_register(8'h06, 32'h0);
    sent_segments = 0;
    sent_errors = '0;
    pulse_events(5, 2);
    ring_cycles(10);
    expect_register(8'h06, 5);

    // resets in each cycle of a commit: the copy is all new or all old
    for (int k = 0; k < 10; k++) begin
      configure(16'h0001, 5'd1, 32'h0, 6'd4);
      ring_write(8'h04, 32'h0000_0003);
      wait_commit_taken();
      configure(16'h00A0 + k, 5'd3, 32'h0000_1000, 6'd12);
      loads_before = loads;
      fork
        ring_write(8'h04, 32'h0000_0003);
        begin
          wait (request === 1'b1);
          @(negedge ring_clk);
          ring_cycles(k / 2);
          if (k % 2 == 0) begin
            ring_reset(4);
          end else begin
            core_reset(32);
          end
        end
      join
      ring_cycles(12);
      expect_value("commit pending after reset", request_pending, 1'b0);
      if (k % 2 == 0) begin
        if (loads - loads_before == 1) begin
          expect_copy(1'b1, 1'b1, 16'h00A0 + k, 5'd3, 32'h0000_1000, 6'd12);
        end else begin
          expect_value("loads in a ring reset", loads - loads_before, 0);
          expect_copy(1'b1, 1'b1, 16'h0001, 5'd1, 32'h0, 6'd4);
        end
      end else begin
        expect_value("copy invalid after a core reset", cfg_valid, 1'b0);
        ring_write(8'h04, 32'h0000_0003);
        wait_commit_taken();
        expect_copy(1'b1, 1'b1, 16'h00A0 + k, 5'd3, 32'h0000_1000, 6'd12);
      end
    end

    // resets in each cycle of an event transfer: no count appears from nothing
    for (int k = 0; k < 12; k++) begin
      ring_reset(4);
      ring_cycles(4);
      fork
        pulse_events(1, 0);
        begin
          clk_cycles(k);
          if (k % 2 == 0) begin
            ring_reset(4);
          end else begin
            core_reset(32);
          end
        end
      join
      ring_cycles(12);
      ring_read(8'h06, value);
      if (value > 1) begin
        fail($sformatf("segment count %0d after one segment and a reset", value));
      end
      checks++;
      ring_cycles(20);
      expect_register(8'h06, value);
    end

    // a ring reset after completed transfers brings back no old events
    for (int k = 0; k < 2; k++) begin
      pulse_events(1, 0);
      ring_cycles(20);
      ring_reset(4);
      ring_cycles(20);
      expect_register(8'h06, 32'h0);
      expect_register(8'h05, 32'h0);
    end

    // a commit that the core's reset meets before the ring sees it is dropped
    for (int k = 0; k < 8; k++) begin
      configure(16'h0001, 5'd1, 32'h0, 6'd4);
      ring_write(8'h04, 32'h0000_0003);
      wait_commit_taken();
      loads_before = loads;
      fork
        frame(8'h00, 1'b1, 8'h04, 32'h0000_0003, 7);
        begin
          ring_cycles(3);
          repeat (k) @(posedge clk);
          core_reset(60);
        end
      join
      ring_cycles(12);
      expect_value("commit dropped by a core reset", cfg_valid, 1'b0);
      expect_value("commit_pending dropped by a core reset", request_pending, 1'b0);
    end
    ring_write(8'h04, 32'h0000_0003);
    wait_commit_taken();
    expect_value("commit after the dropped ones", cfg_valid, 1'b1);

    // both resets together, at random offsets, in mid-traffic
    for (int k = 0; k < 8; k++) begin
      configure(16'h0040 + k, 5'd2, 32'h0, 6'd6);
      // the ring reset can cut this frame, so its reply is not checked
      fork
        frame(8'h00, 1'b1, 8'h04, 32'h0000_0003, 7);
        pulse_events(6, 1);
        begin
          ring_cycles($urandom % 8);
          clk_cycles($urandom % 5);
          fork
            core_reset(32 + $urandom % 8);
            begin
              clk_cycles($urandom % 40);
              ring_reset(4 + $urandom % 3);
            end
          join
        end
      join
      ring_cycles(16);
      expect_value("copy invalid after both resets", cfg_valid, 1'b0);
      expect_register(8'h05, 32'h0);
      expect_register(8'h06, 32'h0);
      ring_write(8'h01, 32'h2);
      ring_write(8'h03, 32'h6);
      ring_write(8'h04, 32'h0000_0003);
      wait_commit_taken();
      expect_copy(1'b1, 1'b1, 16'h0000, 5'd2, 32'h0, 6'd6);
      sent_segments = 0;
      sent_errors = '0;
      pulse_events(3, 5);
      ring_cycles(10);
      expect_register(8'h06, 32'd3);
      expect_register(8'h05, {16'd0, 1'b0, sent_errors, 8'h02});
    end

    // test mode takes each internal reset straight from its pin
    test_mode = 1'b1;
    #1;
    expect_value("test mode core reset", rst, 1'b0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #0.1;
    expect_value("test mode resets follow the pins", {rst, ring_rst}, 2'b11);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    expect_value("test mode resets release", {rst, ring_rst}, 2'b00);
    test_mode = 1'b0;

    $display("%0d checks, %0d errors, longest commit_pending %0d ring cycles, longest event latency %0d ring cycles",
             checks, errors, longest_pending, longest_latency);
    if (longest_pending > 6) begin
      fail("commit took more than 6 ring cycles");
    end
    if (longest_latency > 8) begin
      fail("event took more than 8 ring cycles");
    end
    if (errors == 0) begin
      $display("RING PASS");
    end else begin
      $display("RING FAIL");
    end
    $finish;
  end

endmodule

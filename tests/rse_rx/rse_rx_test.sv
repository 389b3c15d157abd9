module rse_rx_test;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         rx_valid = 1'b0;
  logic [255:0] rx_data = '0;
  logic [3:0]   rx_keep = '0;
  logic         rx_last = 1'b0;
  logic [3:0]   rx_step = '0;
  logic         rx_error = 1'b0;
  logic         rx_link_up = 1'b0;
  logic         rx_credit;
  logic         local_up;
  logic         head_valid;
  logic [255:0] head_data;
  logic [3:0]   head_keep;
  logic         head_last;
  logic [3:0]   head_step;
  logic         head_error;
  logic         head_pop = 1'b0;
  logic         err_credit;

  rse_rx dut (.*);

  always #1 clk = ~clk;

  always_ff @(posedge clk) begin
    local_up <= ~rst;
  end

  typedef logic [265:0] beat_t;

  beat_t  expected [$];
  int     errors = 0;
  int     delivered = 0;
  int     sent = 0;
  int     pe_credits = 0;
  int     stray_sent = 0;
  int     stray_seen = 0;
  int     pop_percent = 70;
  int     send_percent = 60;
  logic   stray_pending = 1'b0;
  logic   stray_allowed = 1'b0;
  logic   down_beats = 1'b0;
  logic   link_view;
  logic   fast_phase = 1'b0;
  int     fast_accept [$];
  int     fast_credit [$];
  int     cycle = 0;

  assign link_view = rx_link_up & local_up;

  function automatic beat_t head_beat();
    return {head_error, head_step, head_last, head_keep, head_data};
  endfunction

  task automatic check(input logic ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 10) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // packet engine and consumer
  always @(posedge clk) begin
    cycle++;

    // consumer side, sampled before the edge
    if (head_valid && head_pop) begin
      if (expected.size() == 0) begin
        check(1'b0, "beat delivered that was never accepted");
      end else begin
        check(head_beat() == expected[0], $sformatf("delivered beat differs count=%0d pin=%0d exp=%0d got_step=%0d exp_step=%0d", dut.count, dut.pin_valid, expected.size(), head_step, expected[0][264:261]));
        void'(expected.pop_front());
      end
      delivered++;
    end

    if (err_credit) begin
      stray_seen++;
    end

    if (rx_credit && link_view) begin
      pe_credits++;
      if (fast_phase) begin
        fast_credit.push_back(cycle);
      end
    end

    if (rx_valid && link_view) begin
      if (stray_pending) begin
        stray_pending = 1'b0;
      end else begin
        expected.push_back({rx_error, rx_step, rx_last, rx_keep, rx_data});
        sent++;
        if (fast_phase) begin
          fast_accept.push_back(cycle);
        end
      end
    end

    if (!link_view) begin
      pe_credits = 0;
    end

    check(pe_credits + expected.size() <= 8, "packet engine holds more credits than free entries");

    // next inputs
    rx_valid <= 1'b0;
    if (link_view && pe_credits > 0 && $urandom_range(99) < send_percent) begin
      pe_credits--;
      rx_valid <= 1'b1;
    end else if (down_beats && $urandom_range(99) < 20) begin
      rx_valid <= 1'b1;
    end else if (stray_allowed && link_view && pe_credits == 0 && expected.size() == 8 && $urandom_range(99) < 30) begin
      rx_valid <= 1'b1;
      stray_pending = 1'b1;
      stray_sent++;
    end
    rx_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    rx_keep <= 4'($urandom);
    rx_last <= 1'($urandom);
    rx_step <= 4'($urandom);
    rx_error <= 1'($urandom);
    head_pop <= fast_phase ? 1'b1 : ($urandom_range(99) < pop_percent);
  end

  initial begin
    repeat (40) @(posedge clk);
    rst <= 1'b0;
    rx_link_up <= 1'b1;

    // random traffic with link cycling
    for (int round = 0; round < 40; round++) begin
      pop_percent = $urandom_range(10, 100);
      send_percent = $urandom_range(10, 100);
      repeat ($urandom_range(50, 300)) @(posedge clk);
      if (round % 3 == 1) begin
        pop_percent = 0;
        send_percent = 100;
        stray_allowed = 1'b1;
        repeat (40) @(posedge clk);
        stray_allowed = 1'b0;
        pop_percent = 50;
        repeat (5) @(posedge clk);
      end
      if (round % 5 == 4) begin
        rx_link_up <= 1'b0;
        @(posedge clk);
        down_beats = 1'b1;
        repeat ($urandom_range(1, 20)) @(posedge clk);
        down_beats = 1'b0;
        @(posedge clk);
        rx_link_up <= 1'b1;
      end
      if (round % 7 == 6) begin
        rst <= 1'b1;
        repeat ($urandom_range(1, 40)) @(posedge clk);
        expected.delete();
        rst <= 1'b0;
      end
    end

    // drain and check that all 8 credits are back with the packet engine
    send_percent = 0;
    pop_percent = 100;
    repeat (40) @(posedge clk);
    check(expected.size() == 0, "beats left after drain");
    check(pe_credits == 8, $sformatf("packet engine holds %0d credits after drain", pe_credits));

    // credit latency with an empty fifo and a consumer that takes every beat
    fast_phase = 1'b1;
    send_percent = 50;
    repeat (400) @(posedge clk);
    send_percent = 0;
    repeat (20) @(posedge clk);
    fast_phase = 1'b0;
    check(fast_accept.size() > 50, "too few beats in the latency phase");
    for (int k = 0; k < fast_accept.size() && k < fast_credit.size(); k++) begin
      check(fast_credit[k] - fast_accept[k] <= 5,
            $sformatf("credit %0d cycles after acceptance", fast_credit[k] - fast_accept[k]));
    end

    check(stray_seen == stray_sent, $sformatf("credit errors %0d, beats without credit %0d", stray_seen, stray_sent));
    check(stray_sent > 0, "no beat without credit was sent");
    $display("rse_rx_test: sent %0d delivered %0d uncredited %0d", sent, delivered, stray_sent);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule

module rse_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic        request,
  output logic        request_commit,
  output logic        request_abort,
  output logic        request_valid,
  output logic        request_enable,
  output logic [15:0] request_rank,
  output logic [4:0]  request_steps,
  output logic [31:0] request_base,
  output logic [5:0]  request_span,
  input  logic        request_pending,
  input  logic        status_busy,
  input  logic        status_config_valid,
  input  logic        status_core_reset,
  input  logic        event_valid,
  input  logic [6:0]  event_errors,
  input  logic [5:0]  event_segments
);

  localparam logic [7:0] ADDR_RANK = 8'h00;
  localparam logic [7:0] ADDR_STEPS = 8'h01;
  localparam logic [7:0] ADDR_RANGE_BASE = 8'h02;
  localparam logic [7:0] ADDR_RANGE_SPAN = 8'h03;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h05;
  localparam logic [7:0] ADDR_SEGMENTS = 8'h06;

  logic [15:0] rank;
  logic [4:0]  steps;
  logic [31:0] range_base;
  logic [5:0]  range_span;
  logic        enable;
  logic [7:0]  sticky;
  logic [31:0] segments;

  // frame position, saturating at the eighth byte

  logic [2:0] position;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | ~ring_in_frame) begin
      position <= '0;
    end else if (position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // A frame still arriving when the ring reset ends is lost whole. Its tail is neither decoded nor
  // forwarded, because a station would take the first byte after a gap in the flag as a header.
  logic lost;

  always_ff @(posedge ring_clk) begin
    if (~ring_in_frame) begin
      lost <= 1'b0;
    end else if (ring_rst) begin
      lost <= 1'b1;
    end
  end

  // command decode

  logic        header;
  logic        header_done;
  logic [6:0]  header_hops;
  logic        execute;
  logic        selected;
  logic        write_command;
  logic [7:0]  address;
  logic [31:0] read_data;
  logic [23:0] write_data;
  logic [31:0] read_value;

  assign header = ring_in_frame & ~lost & (position == 3'd0);
  assign header_done = ring_in_data[7];
  assign header_hops = ring_in_data[6:0];
  assign execute = header & ~header_done & (header_hops == 7'd0);

  always_comb begin
    case (ring_in_data)
      ADDR_RANK: read_value = {16'd0, rank};
      ADDR_STEPS: read_value = {27'd0, steps};
      ADDR_RANGE_BASE: read_value = range_base;
      ADDR_RANGE_SPAN: read_value = {26'd0, range_span};
      ADDR_CONTROL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {16'd0, sticky, 4'd0, status_core_reset, request_pending, status_config_valid, status_busy};
      ADDR_SEGMENTS: read_value = segments;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | ~ring_in_frame) begin
      selected <= 1'b0;
      write_command <= 1'b0;
      address <= '0;
      read_data <= '0;
      write_data <= '0;
    end else begin
      if (header) begin
        selected <= execute;
      end
      if (selected & (position == 3'd1)) begin
        write_command <= ring_in_data[0];
      end
      if (selected & (position == 3'd2)) begin
        address <= ring_in_data;
        read_data <= read_value;
      end
      if (selected & (position == 3'd3)) begin
        write_data[23:16] <= ring_in_data;
      end
      if (selected & (position == 3'd4)) begin
        write_data[15:8] <= ring_in_data;
      end
      if (selected & (position == 3'd5)) begin
        write_data[7:0] <= ring_in_data;
      end
    end
  end

  // outgoing byte

  logic       reply;
  logic [7:0] reply_byte;
  logic [7:0] out_byte;

  assign reply = selected & ~write_command & (position >= 3'd3) & (position <= 3'd6);

  always_comb begin
    case (position[1:0])
      2'd3: reply_byte = read_data[31:24];
      2'd0: reply_byte = read_data[23:16];
      2'd1: reply_byte = read_data[15:8];
      default: reply_byte = read_data[7:0];
    endcase
  end

  always_comb begin
    if (header & ~header_done) begin
      out_byte = execute ? 8'h80 : {1'b0, header_hops - 7'd1};
    end else if (reply) begin
      out_byte = reply_byte;
    end else begin
      out_byte = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_byte;
      ring_out_frame <= ring_in_frame & ~lost;
    end
  end

  // register write on the seventh byte

  logic        write;
  logic [31:0] write_value;

  assign write = ring_in_frame & selected & write_command & (position == 3'd6);
  assign write_value = {write_data, ring_in_data};

  // configuration check for a commit
  logic        steps_ok;
  logic        span_ok;
  logic [31:0] span_mask;
  logic        base_ok;

  assign steps_ok = (steps != 5'd0) & (steps <= 5'd16);
  assign span_ok = (range_span <= 6'd32) & (range_span >= {1'b0, steps} + 6'd3);

  for (genvar i = 0; i < 32; i++) begin : g_span_mask
    assign span_mask[i] = range_span > i;
  end

  assign base_ok = ~|(range_base & span_mask);

  assign request = write & (address == ADDR_CONTROL) & (write_value[1] | write_value[2]);
  assign request_commit = write_value[1];
  assign request_abort = write_value[2];
  assign request_valid = steps_ok & span_ok & base_ok;
  assign request_enable = write_value[0];
  assign request_rank = rank;
  assign request_steps = steps;
  assign request_base = range_base;
  assign request_span = range_span;

  logic accepted;
  logic config_error;

  assign accepted = request & ~request_pending & ~status_core_reset;
  assign config_error = accepted & request_commit & ~request_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rank <= '0;
      steps <= 5'd1;
      range_base <= '0;
      range_span <= 6'd3;
      enable <= 1'b0;
    end else if (write) begin
      if (address == ADDR_RANK) begin
        rank <= write_value[15:0];
      end
      if (address == ADDR_STEPS) begin
        steps <= write_value[4:0];
      end
      if (address == ADDR_RANGE_BASE) begin
        range_base <= write_value;
      end
      if (address == ADDR_RANGE_SPAN) begin
        range_span <= write_value[5:0];
      end
      if (address == ADDR_CONTROL) begin
        enable <= write_value[0];
      end
    end
  end

  // status and segment count

  logic [7:0] sticky_clear;
  logic [7:0] sticky_set;

  assign sticky_clear = (write & (address == ADDR_STATUS)) ? write_value[15:8] : 8'd0;
  assign sticky_set = {config_error, event_valid ? event_errors : 7'd0};

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sticky <= '0;
      segments <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      if (event_valid) begin
        segments <= segments + {26'd0, event_segments};
      end
    end
  end

endmodule

module rse_dma_in (
  input  logic         clk,
  input  logic         rst,

  input  logic         dma_in_valid,
  input  logic [255:0] dma_in_data,
  input  logic [3:0]   dma_in_keep,
  input  logic         dma_in_last,
  output logic         dma_in_ready,

  input  logic         start_ok,
  input  logic [31:0]  cfg_base,
  input  logic [5:0]   cfg_span,
  output logic         seg_start,
  output logic         cfg_take,
  input  logic         drop,

  output logic         out_valid,
  output logic [255:0] out_data,
  output logic [3:0]   out_keep,
  output logic         out_last,
  input  logic         out_ready,

  output logic         err_dma
);

  localparam int WIDTH = 261;

  logic             ready_q;
  logic             accept;
  logic             loading;
  logic             loading_next;
  logic             start_guard;

  logic             pin_valid;
  logic             pin_first;
  logic [255:0]     pin_data;
  logic [3:0]       pin_keep;
  logic             pin_last;
  logic             pin_valid_next;

  logic             head_valid;
  logic [WIDTH-1:0] head_beat;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_beat;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             pop;
  logic             head_free;
  logic             move;
  logic             head_from_spare;
  logic             head_from_pin;
  logic             spare_from_pin;
  logic [WIDTH-1:0] move_beat;
  logic [1:0]       held_next;
  logic             first_blocked;

  logic [31:0]      base_q;
  logic [31:0]      mask_q;
  logic [31:0]      cfg_mask;
  logic [31:0]      base_used;
  logic [31:0]      mask_used;
  logic [31:0]      prev_q;
  logic             prev_valid;
  logic [31:0]      index [4];
  logic [31:0]      top_index;
  logic             keep_ok;
  logic             bad;
  logic [3:0]       pair_bad;
  logic [3:0]       move_keep;
  logic             err_q;

  // pin register
  assign accept = dma_in_valid & ready_q;
  assign pin_valid_next = ready_q ? dma_in_valid : (pin_valid & ~move);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_first <= 1'b0;
      pin_data <= '0;
      pin_keep <= 4'd0;
      pin_last <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      if (ready_q) begin
        pin_first <= ~loading;
        pin_data <= dma_in_data;
        pin_keep <= dma_in_keep;
        pin_last <= dma_in_last;
      end
    end
  end

  // segment input in progress
  always_comb begin
    loading_next = loading;
    if (accept) begin
      loading_next = ~dma_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else begin
      loading <= loading_next;
    end
  end

  // A first beat blocks further starts until the core has seen seg_start, because start_ok
  // lags seg_start by one cycle.
  assign start_guard = (accept & ~loading) | (pin_valid & pin_first);
  assign held_next = {1'b0, pin_valid_next} + {1'b0, head_valid_next} + {1'b0, spare_valid_next};

  // a first beat that must wait for the spare entry holds the pin register
  assign first_blocked = pin_valid_next & (ready_q ? ~loading : pin_first) & spare_valid_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (held_next != 2'd3) & ~first_blocked & (loading_next | (start_ok & ~start_guard));
    end
  end

  assign dma_in_ready = ready_q;

  // input checks
  // The range is sampled in every cycle that can accept a first beat, so a segment takes the
  // copy held in the cycle its first beat is accepted.
  for (genvar b = 0; b < 32; b++) begin : g_mask
    assign cfg_mask[b] = ({26'd0, cfg_span} <= b);
  end

  assign cfg_take = ready_q & ~loading;
  assign base_used = base_q;
  assign mask_used = mask_q;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic out_of_range;
    logic not_above;

    assign index[p] = pin_data[64*p+63:64*p+32];
    assign out_of_range = (((index[p] ^ base_used) & mask_used) != 32'd0);

    if (p == 0) begin : g_first
      assign not_above = prev_valid & ~pin_first & (index[0] <= prev_q);
    end else begin : g_next
      assign not_above = (index[p] <= index[p-1]);
    end

    assign pair_bad[p] = pin_keep[p] & (out_of_range | not_above);
  end

  assign keep_ok = (pin_keep == 4'b0000)
                 | (pin_keep == 4'b0001)
                 | (pin_keep == 4'b0011)
                 | (pin_keep == 4'b0111)
                 | (pin_keep == 4'b1111);
  assign bad = ~keep_ok | (pair_bad != 4'd0);
  assign move_keep = bad ? 4'b0000 : pin_keep;

  always_comb begin
    top_index = index[0];
    if (pin_keep[3]) begin
      top_index = index[3];
    end else if (pin_keep[2]) begin
      top_index = index[2];
    end else if (pin_keep[1]) begin
      top_index = index[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      base_q <= 32'd0;
      mask_q <= 32'd0;
      prev_q <= 32'd0;
      prev_valid <= 1'b0;
      err_q <= 1'b0;
    end else begin
      err_q <= move & bad & ~drop;
      if (cfg_take) begin
        base_q <= cfg_base;
        mask_q <= cfg_mask;
      end
      if (move & pin_first) begin
        prev_valid <= 1'b0;
      end
      if (move & ~bad & (pin_keep != 4'd0)) begin
        prev_q <= top_index;
        prev_valid <= 1'b1;
      end
    end
  end

  assign err_dma = err_q;

  // The first beat of a segment moves only into an empty spare entry, so seg_start does not
  // depend on out_ready.
  assign seg_start = pin_valid & pin_first & ~spare_valid;

  // skid
  assign pop = head_valid & out_ready;
  assign head_free = ~head_valid | pop;
  assign move = pin_valid & (~spare_valid | (head_free & ~pin_first));
  assign head_from_spare = head_free & spare_valid;
  assign head_from_pin = head_free & ~spare_valid & move;
  assign spare_from_pin = move & ~head_from_pin;
  assign move_beat = {pin_last, move_keep, pin_data};

  assign head_valid_next = head_free ? (spare_valid | move) : 1'b1;
  assign spare_valid_next = spare_from_pin | (spare_valid & ~head_from_spare);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_beat <= '0;
      spare_valid <= 1'b0;
      spare_beat <= '0;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      if (head_from_spare) begin
        head_beat <= spare_beat;
      end else if (head_from_pin) begin
        head_beat <= move_beat;
      end
      if (spare_from_pin) begin
        spare_beat <= move_beat;
      end
    end
  end

  assign out_valid = head_valid;
  assign out_data = head_beat[255:0];
  assign out_keep = head_beat[259:256] & {4{~drop}};
  assign out_last = head_beat[260];

endmodule

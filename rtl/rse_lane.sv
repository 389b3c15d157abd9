module rse_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_next,
  input  logic         scan_en,

  input  logic         seg_start,
  input  logic         seg_begin,
  input  logic [4:0]   seg_steps,
  input  logic [31:0]  first_base,
  input  logic [4:0]   first_log,
  input  logic [15:0]  rank_bits,
  input  logic         aborting,
  input  logic         aborting_next,

  input  logic         recv_pending,
  input  logic         recv_write,
  input  logic         recv_end,
  input  logic [255:0] recv_data,
  output logic         recv_free,

  input  logic         kept_pending,
  input  logic         kept_write,
  input  logic         kept_end,
  input  logic [255:0] kept_data,
  output logic         kept_free,
  output logic [3:0]   kept_step,

  output logic         pack_pending,
  output logic         pack_valid,
  output logic [255:0] pack_data,
  output logic         pack_low,
  output logic         pack_high,
  output logic         pack_end,
  output logic         pack_upper,
  output logic [3:0]   pack_step,
  input  logic         pack_ready,

  output logic         far_valid,
  output logic         far_end,
  output logic [63:0]  far_pair,
  input  logic         far_ready,

  output logic         res_ready,
  output logic [9:0]   res_pairs,
  input  logic         res_rd,
  input  logic [6:0]   res_addr,
  output logic [255:0] res_data,
  input  logic         res_release,

  output logic         final_done,
  output logic         err_overflow
);

  localparam int LOW_CHILD_SPLIT = 2 * INDEX + 1;
  localparam int HIGH_CHILD_SPLIT = 2 * INDEX + 1 - LANES;
  localparam int LOW_SPLIT_INDEX = (LOW_CHILD_SPLIT <= LANES - 1) ? LOW_CHILD_SPLIT : 0;
  localparam int HIGH_SPLIT_INDEX = (HIGH_CHILD_SPLIT >= 1) ? HIGH_CHILD_SPLIT : 0;
  localparam logic [LANES:0] OWN_BOUNDS = ((INDEX > 0) ? ((LANES+1)'(1) << INDEX) : '0) | ((INDEX < LANES - 1) ? ((LANES+1)'(1) << (INDEX + 1)) : '0);
  localparam logic [LANES:0] CHILD_BOUNDS = ((LOW_CHILD_SPLIT <= LANES - 1) ? ((LANES+1)'(1) << LOW_CHILD_SPLIT) : '0) | ((HIGH_CHILD_SPLIT >= 1) ? ((LANES+1)'(1) << HIGH_CHILD_SPLIT) : '0);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] MERGE = 2'd1;
  localparam logic [1:0] DRAIN = 2'd2;
  localparam logic [1:0] UNLOAD = 2'd3;

  logic lane_clk;
  logic wake;
  logic wake_next;

  // The gate takes its clock ahead of the lane registers, so its enable comes straight from a register
  // on clk that is loaded one cycle ahead. Its next value holds the lane's reset, so it needs no reset.
  always_ff @(posedge clk) begin
    wake <= wake_next;
  end

  rse_clock_gate u_clock_gate (
    .clk(clk),
    .enable(wake),
    .scan_en(scan_en),
    .gated_clk(lane_clk)
  );

  // set state
  logic [1:0]      kept_full;
  logic [1:0]      recv_full;
  logic [1:0]      holds_result;
  logic            kept_set;
  logic            recv_set;
  logic            read_set;
  logic [1:0][6:0] kept_count;
  logic [1:0][6:0] recv_count;
  logic [3:0]      merge_step;
  logic            final_step;
  logic [1:0]      state;
  logic            set_release;

  assign kept_free = ~kept_full[kept_set] & ~holds_result[kept_set];
  assign recv_free = ~recv_full[recv_set] & ~holds_result[recv_set];

  // packer and result words
  logic         word_valid;
  logic [255:0] word_data;
  logic         word_low;
  logic         word_high;
  logic         word_end;
  logic [2:0]   word_pairs;
  logic         word_ready;
  logic [7:0]   result_words;
  logic [9:0]   result_pairs;
  logic         result_write;
  logic         result_keep_bank;
  logic         result_recv_bank;
  logic         result_overflow;

  assign result_write = final_step & word_valid & (word_pairs != 3'd0);
  assign result_overflow = result_write & result_words[7];
  assign result_keep_bank = result_write & ~result_words[7] & ~result_words[6];
  assign result_recv_bank = result_write & ~result_words[7] & result_words[6];

  // lane write registers
  logic         kept_reg_write;
  logic         kept_reg_end;
  logic         kept_reg_result;
  logic         kept_reg_set;
  logic [5:0]   kept_reg_addr;
  logic [255:0] kept_reg_data;
  logic         recv_reg_write;
  logic         recv_reg_end;
  logic         recv_reg_set;
  logic [5:0]   recv_reg_addr;
  logic [255:0] recv_reg_data;
  logic         kept_overflow;
  logic         recv_overflow;
  logic         result_end;

  assign kept_overflow = kept_write & kept_count[kept_set][6];
  assign recv_overflow = recv_write & recv_count[recv_set][6];
  assign result_end = final_step & word_valid & word_end;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      kept_reg_write <= 1'b0;
      kept_reg_end <= 1'b0;
      kept_reg_result <= 1'b0;
      kept_reg_set <= 1'b0;
      kept_reg_addr <= '0;
      kept_reg_data <= '0;
    end else begin
      kept_reg_write <= (kept_write & ~kept_overflow) | result_keep_bank;
      kept_reg_end <= kept_end | result_end;
      kept_reg_result <= result_end;
      kept_reg_set <= kept_set;
      kept_reg_addr <= result_write ? result_words[5:0] : kept_count[kept_set][5:0];
      kept_reg_data <= result_write ? word_data : kept_data;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      recv_reg_write <= 1'b0;
      recv_reg_end <= 1'b0;
      recv_reg_set <= 1'b0;
      recv_reg_addr <= '0;
      recv_reg_data <= '0;
    end else begin
      recv_reg_write <= (recv_write & ~recv_overflow) | result_recv_bank;
      recv_reg_end <= recv_end;
      recv_reg_set <= recv_set;
      recv_reg_addr <= result_write ? result_words[5:0] : recv_count[recv_set][5:0];
      recv_reg_data <= result_write ? word_data : recv_data;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      err_overflow <= 1'b0;
    end else begin
      err_overflow <= kept_overflow | recv_overflow | result_overflow;
    end
  end

  // word counts; each count's successor is held in a register of its own, so a write decision that
  // arrives late from the steering unit only selects between two registers
  logic [1:0][6:0] kept_count_next;
  logic [1:0][6:0] recv_count_next;
  logic [1:0]      kept_count_step;
  logic [1:0]      recv_count_step;

  for (genvar x = 0; x < 2; x++) begin : g_count
    assign kept_count_step[x] = kept_write & (kept_set == x) & ~kept_count[x][6];
    assign recv_count_step[x] = recv_write & (recv_set == x) & ~recv_count[x][6];

    // the successor registers hold each count plus one
    assert property (@(posedge lane_clk) disable iff (rst)
      (kept_count_next[x] == kept_count[x] + 7'd1) && (recv_count_next[x] == recv_count[x] + 7'd1));
  end

  // set pointers, counts and flags
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      kept_set <= 1'b0;
      recv_set <= 1'b0;
      kept_step <= '0;
      kept_count <= '0;
      recv_count <= '0;
      kept_count_next <= {2{7'd1}};
      recv_count_next <= {2{7'd1}};
      kept_full <= '0;
      recv_full <= '0;
      holds_result <= '0;
    end else begin
      if (seg_begin) begin
        kept_step <= '0;
      end else if (kept_end) begin
        kept_step <= kept_step + 4'd1;
      end

      for (int x = 0; x < 2; x++) begin
        if (kept_count_step[x]) begin
          kept_count[x] <= kept_count_next[x];
          kept_count_next[x] <= kept_count_next[x] + 7'd1;
        end
        if (recv_count_step[x]) begin
          recv_count[x] <= recv_count_next[x];
          recv_count_next[x] <= recv_count_next[x] + 7'd1;
        end
      end

      if (kept_end | result_end) begin
        kept_set <= ~kept_set;
      end
      if (recv_end | result_end) begin
        recv_set <= ~recv_set;
      end

      if (kept_reg_end) begin
        kept_full[kept_reg_set] <= 1'b1;
      end
      if (recv_reg_end | kept_reg_result) begin
        recv_full[kept_reg_result ? kept_reg_set : recv_reg_set] <= 1'b1;
      end
      if (kept_reg_result) begin
        holds_result[kept_reg_set] <= 1'b1;
      end

      if (set_release) begin
        kept_full[read_set] <= 1'b0;
        recv_full[read_set] <= 1'b0;
        holds_result[read_set] <= 1'b0;
        kept_count[read_set] <= '0;
        recv_count[read_set] <= '0;
        kept_count_next[read_set] <= 7'd1;
        recv_count_next[read_set] <= 7'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      final_done <= 1'b0;
    end else begin
      final_done <= kept_reg_result;
    end
  end

  // bounds of the merge step and of the step after it
  logic [31:0]          range_base;
  logic [31:0]          range_mask;
  logic [31:0]          child_base;
  logic [31:0]          child_mask;
  logic                 child_upper;
  logic [LANES:0][31:0] own_bound;
  logic [LANES:0][31:0] child_bound;
  logic                 step_over;

  rse_step_range #(
    .LANES(LANES),
    .BOUND_MASK(OWN_BOUNDS),
    .NEXT_MASK(CHILD_BOUNDS)
  ) u_range (
    .clk(lane_clk),
    .rst(rst),
    .load(seg_begin),
    .advance(step_over & ~final_step),
    .first_base(first_base),
    .first_log(first_log),
    .rank_bits(rank_bits),
    .base(range_base),
    .high_mask(range_mask),
    .next_base(child_base),
    .next_high_mask(child_mask),
    .next_upper(child_upper),
    .bound(own_bound),
    .next_bound(child_bound)
  );

  // own range of the merge step; with a power-of-two lane count a lane is an aligned block
  localparam int LOG_LANES = $clog2(LANES);
  localparam bit ALIGNED = (1 << LOG_LANES) == LANES;

  logic [31:0] lane_mask;
  logic [31:0] lane_base;
  logic [31:0] child_split_bit;

  assign lane_mask = ~(~range_mask >> LOG_LANES);
  assign lane_base = (INDEX == 0) ? range_base : own_bound[INDEX];
  assign child_split_bit = (~child_mask >> (LOG_LANES - 1)) & ~(~child_mask >> LOG_LANES);

  function automatic logic in_block(input logic [31:0] index);
    return (index & range_mask) == range_base;
  endfunction

  // far or kept at the next step, and which child lane
  logic [1:0][31:0] route_index;
  logic [1:0][1:0]  route;

  for (genvar x = 0; x < 2; x++) begin : g_route
    logic high;

    if (ALIGNED) begin : g_aligned
      assign high = |(route_index[x] & child_split_bit);
    end else begin : g_bounded
      logic split_less;
      logic split_equal;

      rse_compare #(
        .WIDTH(32)
      ) u_split (
        .a(route_index[x]),
        .b(child_upper ? child_bound[HIGH_SPLIT_INDEX] : child_bound[LOW_SPLIT_INDEX]),
        .less(split_less),
        .equal(split_equal)
      );

      if (HIGH_CHILD_SPLIT == 0) begin : g_upper_all
        assign high = child_upper | ((LOW_CHILD_SPLIT <= LANES - 1) & ~split_less);
      end else if (HIGH_CHILD_SPLIT >= 1) begin : g_upper_split
        assign high = ~split_less;
      end else begin : g_lower_only
        assign high = ~child_upper & (LOW_CHILD_SPLIT <= LANES - 1) & ~split_less;
      end
    end

    assign route[x] = {(route_index[x] & child_mask) != child_base, high};
  end

  // bank pins
  logic         res_read_late;
  logic [6:0]   res_addr_late;
  logic [255:0] kept_a_out;
  logic [255:0] kept_b_out;
  logic [255:0] recv_a_out;
  logic [255:0] recv_b_out;
  logic [255:0] kept_out;
  logic [255:0] recv_out;
  logic         kept_read;
  logic         recv_read;
  logic [5:0]   kept_read_addr;
  logic [5:0]   recv_read_addr;
  logic         unload_kept;
  logic         unload_recv;

  assign kept_out = read_set ? kept_b_out : kept_a_out;
  assign recv_out = read_set ? recv_b_out : recv_a_out;
  assign unload_kept = res_read_late & ~res_addr_late[6];
  assign unload_recv = res_read_late & res_addr_late[6];

  logic [1:0]      kept_ce;
  logic [1:0]      kept_we;
  logic [1:0][5:0] kept_addr;
  logic [1:0]      recv_ce;
  logic [1:0]      recv_we;
  logic [1:0][5:0] recv_addr;

  for (genvar x = 0; x < 2; x++) begin : g_pins
    logic kept_reading;
    logic recv_reading;

    assign kept_reading = (read_set == x) & ((kept_read & (state == MERGE)) | (unload_kept & (state == UNLOAD)));
    assign recv_reading = (read_set == x) & ((recv_read & (state == MERGE)) | (unload_recv & (state == UNLOAD)));
    assign kept_we[x] = kept_reg_write & (kept_reg_set == x);
    assign recv_we[x] = recv_reg_write & (recv_reg_set == x);
    assign kept_ce[x] = kept_we[x] | kept_reading;
    assign recv_ce[x] = recv_we[x] | recv_reading;
    assign kept_addr[x] = kept_we[x] ? kept_reg_addr : (state == UNLOAD) ? res_addr_late[5:0] : kept_read_addr;
    assign recv_addr[x] = recv_we[x] ? recv_reg_addr : (state == UNLOAD) ? res_addr_late[5:0] : recv_read_addr;
  end

  logic recv_bank_write;

  assign recv_bank_write = |recv_we;

  rse_sram u_bank_kept_a (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(kept_ce[0]),
    .we_in(kept_we[0]),
    .addr_in(kept_addr[0]),
    .wd_in(kept_reg_data),
    .rd_out(kept_a_out)
  );

  rse_sram u_bank_kept_b (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(kept_ce[1]),
    .we_in(kept_we[1]),
    .addr_in(kept_addr[1]),
    .wd_in(kept_reg_data),
    .rd_out(kept_b_out)
  );

  rse_sram u_bank_recv_a (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(recv_ce[0]),
    .we_in(recv_we[0]),
    .addr_in(recv_addr[0]),
    .wd_in(recv_reg_data),
    .rd_out(recv_a_out)
  );

  rse_sram u_bank_recv_b (
    .clk(clk),
    .scan_en(scan_en),
    .ce_in(recv_ce[1]),
    .we_in(recv_we[1]),
    .addr_in(recv_addr[1]),
    .wd_in(recv_reg_data),
    .rd_out(recv_b_out)
  );

  // merge control
  logic merge_start;
  logic merge_over;
  logic end_taken;
  logic advance;

  assign merge_start = (state == IDLE) & kept_full[read_set] & recv_full[read_set] & ~holds_result[read_set];
  // the end word must have left the packer's word register before the step and the child select change
  assign step_over = (state == DRAIN) & end_taken & (~word_valid | word_ready);
  assign set_release = (merge_over & advance) | ((state == UNLOAD) & res_release);

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      state <= IDLE;
      read_set <= 1'b0;
      merge_step <= '0;
      pack_step <= 4'd1;
      final_step <= 1'b0;
    end else begin
      if (seg_begin) begin
        merge_step <= '0;
        pack_step <= 4'd1;
        final_step <= seg_steps == 5'd1;
      end else if (step_over & ~final_step) begin
        merge_step <= merge_step + 4'd1;
        pack_step <= pack_step + 4'd1;
        final_step <= {1'b0, merge_step} + 5'd2 == seg_steps;
      end

      if (set_release) begin
        read_set <= ~read_set;
      end

      case (state)
        IDLE: begin
          if (holds_result[read_set]) begin
            state <= UNLOAD;
          end else if (merge_start) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          if (merge_over & advance) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (step_over) begin
            state <= IDLE;
          end
        end
        default: begin
          if (res_release) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign res_ready = state == UNLOAD;

  // stream feeders: the bank output word is the buffer, and one pair a cycle leaves it
  logic [1:0][6:0]   stream_words;
  logic [1:0][6:0]   stream_next;
  logic [1:0]        word_live;
  logic [1:0][3:0]   consumed;
  logic [1:0][255:0] stream_word;
  logic [1:0][3:0]   remaining;
  logic [1:0][3:0]   pick;
  logic [1:0]        available;
  logic [1:0]        exhausted;
  logic [1:0][63:0]  picked_pair;
  logic [1:0]        take;
  logic [1:0]        word_done;
  logic [1:0]        read_go;

  // head and next pair of each stream; key bit 32 marks the end of the stream
  logic [1:0]        head_full;
  logic [1:0][32:0]  head_key;
  logic [1:0][31:0]  head_value;
  logic [1:0]        next_full;
  logic [1:0][32:0]  next_key;
  logic [1:0][31:0]  next_value;
  logic [1:0]        pop;
  logic [1:0]        shift;
  logic [1:0]        next_open;
  logic              compare_less;
  logic              compare_equal;
  logic              merging;

  assign merging = state == MERGE;
  assign stream_word[0] = kept_out;
  assign stream_word[1] = recv_out;

  for (genvar x = 0; x < 2; x++) begin : g_stream
    logic [3:0] in_range;

    for (genvar p = 0; p < 4; p++) begin : g_pair
      logic [31:0] index;

      assign index = stream_word[x][64*p+32 +: 32];

      if (ALIGNED) begin : g_aligned
        assign in_range[p] = (index & lane_mask) == lane_base;
      end else begin : g_bounded
        logic above_low;
        logic below_high;

        if (INDEX == 0) begin : g_first
          assign above_low = 1'b1;
        end else begin : g_above
          logic low_less;
          logic low_equal;

          rse_compare #(
            .WIDTH(32)
          ) u_low (
            .a(index),
            .b(own_bound[INDEX]),
            .less(low_less),
            .equal(low_equal)
          );

          assign above_low = ~low_less;
        end

        if (INDEX == LANES - 1) begin : g_last
          assign below_high = 1'b1;
        end else begin : g_below
          logic high_equal;

          rse_compare #(
            .WIDTH(32)
          ) u_high (
            .a(index),
            .b(own_bound[INDEX + 1]),
            .less(below_high),
            .equal(high_equal)
          );
        end

        assign in_range[p] = in_block(index) & above_low & below_high;
      end
    end

    assign remaining[x] = word_live[x] ? (in_range & ~consumed[x]) : 4'b0000;
    assign available[x] = |remaining[x];
    assign pick[x] = remaining[x] & ~(remaining[x] - 4'd1);

    always_comb begin
      picked_pair[x] = stream_word[x][63:0];
      for (int p = 1; p < 4; p++) begin
        if (pick[x][p]) begin
          picked_pair[x] = stream_word[x][64*p +: 64];
        end
      end
    end

    assign exhausted[x] = (stream_next[x] == stream_words[x]) & ~available[x];
    assign next_open[x] = ~next_full[x] | shift[x];
    assign take[x] = merging & next_open[x] & available[x];
    assign word_done[x] = ~word_live[x] | ((remaining[x] & ~(take[x] ? pick[x] : 4'b0000)) == 4'b0000);
    assign read_go[x] = merging & word_done[x] & (stream_next[x] != stream_words[x]);

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        stream_words[x] <= '0;
        stream_next[x] <= '0;
        word_live[x] <= 1'b0;
        consumed[x] <= '0;
      end else if (merge_start) begin
        stream_words[x] <= (x == 0) ? kept_count[read_set] : recv_count[read_set];
        stream_next[x] <= '0;
        word_live[x] <= 1'b0;
        consumed[x] <= '0;
      end else if (read_go[x]) begin
        stream_next[x] <= stream_next[x] + 7'd1;
        word_live[x] <= 1'b1;
        consumed[x] <= '0;
      end else begin
        if (word_done[x]) begin
          word_live[x] <= 1'b0;
        end
        if (take[x]) begin
          consumed[x] <= consumed[x] | pick[x];
        end
      end
    end

    always_ff @(posedge lane_clk) begin
      if (rst) begin
        head_full[x] <= 1'b0;
        head_key[x] <= '0;
        head_value[x] <= '0;
        next_full[x] <= 1'b0;
        next_key[x] <= '0;
        next_value[x] <= '0;
      end else if (~merging) begin
        head_full[x] <= 1'b0;
        next_full[x] <= 1'b0;
      end else begin
        if (shift[x]) begin
          head_full[x] <= 1'b1;
          head_key[x] <= next_key[x];
          head_value[x] <= next_value[x];
        end else if (pop[x]) begin
          head_full[x] <= 1'b0;
        end

        if (next_open[x]) begin
          next_full[x] <= available[x] | exhausted[x];
          next_key[x] <= {~available[x], picked_pair[x][63:32]};
          next_value[x] <= picked_pair[x][31:0];
        end
      end
    end

    assign shift[x] = (pop[x] | ~head_full[x]) & next_full[x];
  end

  // a bank holds at most one word more than its own pairs need; the step-0 kept bank may hold partial dma beats
  logic [1:0][8:0] stream_pairs;

  for (genvar x = 0; x < 2; x++) begin : g_word_bound
    always_ff @(posedge lane_clk) begin
      if (rst | merge_start) begin
        stream_pairs[x] <= '0;
      end else if (take[x]) begin
        stream_pairs[x] <= stream_pairs[x] + 9'd1;
      end
    end

    assert property (@(posedge lane_clk) disable iff (rst)
      (merge_over && (x == 1 || merge_step != 4'd0)) |-> ({2'd0, stream_words[x]} <= ((stream_pairs[x] + 9'd3) >> 2) + 9'd1));
  end

  assign kept_read = read_go[0];
  assign recv_read = read_go[1];
  assign kept_read_addr = stream_next[0][5:0];
  assign recv_read_addr = stream_next[1][5:0];

  // compare and pop; the three next-cycle comparisons are ready before the pop selects one
  logic both_full;
  logic kept_first;
  logic recv_first;
  logic next_head_less;
  logic next_head_equal;
  logic head_next_less;
  logic head_next_equal;
  logic next_next_less;
  logic next_next_equal;

  assign both_full = head_full[0] & head_full[1];
  assign merge_over = merging & both_full & head_key[0][32] & head_key[1][32];
  assign kept_first = compare_less | compare_equal;
  assign recv_first = ~compare_less;
  assign pop[0] = merging & advance & both_full & kept_first & ~head_key[0][32];
  assign pop[1] = merging & advance & both_full & recv_first & ~head_key[1][32];

  rse_compare #(
    .WIDTH(33)
  ) u_next_head (
    .a(next_key[0]),
    .b(head_key[1]),
    .less(next_head_less),
    .equal(next_head_equal)
  );

  rse_compare #(
    .WIDTH(33)
  ) u_head_next (
    .a(head_key[0]),
    .b(next_key[1]),
    .less(head_next_less),
    .equal(head_next_equal)
  );

  rse_compare #(
    .WIDTH(33)
  ) u_next_next (
    .a(next_key[0]),
    .b(next_key[1]),
    .less(next_next_less),
    .equal(next_next_equal)
  );

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      compare_less <= 1'b0;
      compare_equal <= 1'b0;
    end else if (shift[0] & shift[1]) begin
      compare_less <= next_next_less;
      compare_equal <= next_next_equal;
    end else if (shift[0]) begin
      compare_less <= next_head_less;
      compare_equal <= next_head_equal;
    end else if (shift[1]) begin
      compare_less <= head_next_less;
      compare_equal <= head_next_equal;
    end
  end

  // add after the pop, with the route of the pair decided alongside
  logic [1:0]  kept_route;
  logic [1:0]  recv_route;
  logic        add_valid;
  logic [67:0] add_tag;
  logic        out_valid;
  logic [31:0] out_sum;
  logic [67:0] out_tag;
  logic [31:0] out_index;
  logic [31:0] out_pass;
  logic        out_add;
  logic        out_end;
  logic        out_far;
  logic        out_high;
  logic [31:0] out_value;

  assign route_index[0] = head_key[0][31:0];
  assign route_index[1] = head_key[1][31:0];
  assign kept_route = route[0];
  assign recv_route = route[1];
  assign add_valid = pop[0] | pop[1] | (merge_over & advance);
  assign add_tag = {pop[0] ? head_key[0][31:0] : head_key[1][31:0],
                    pop[0] ? head_value[0] : head_value[1],
                    pop[0] & pop[1],
                    ~(pop[0] | pop[1]),
                    pop[0] ? kept_route : recv_route};

  rse_fadd #(
    .TAG_WIDTH(68)
  ) u_add (
    .clk(lane_clk),
    .rst(rst),
    .enable(advance),
    .in_valid(add_valid),
    .in_a(head_value[0]),
    .in_b(head_value[1]),
    .in_tag(add_tag),
    .out_valid(out_valid),
    .out_sum(out_sum),
    .out_tag(out_tag)
  );

  assign out_index = out_tag[67:36];
  assign out_pass = out_tag[35:4];
  assign out_add = out_tag[3];
  assign out_end = out_tag[2];
  assign out_far = out_tag[1] & ~final_step;
  assign out_high = out_tag[0];
  assign out_value = out_add ? out_sum : out_pass;

  // output to the far link and to the packer
  logic far_end_sent;
  logic pack_end_sent;
  logic pack_in_valid;
  logic pack_in_ready;
  logic out_accept;
  logic end_far_done;
  logic end_pack_done;
  logic [31:0] child_sentinel;

  // a local copy of the abort level keeps the long wire from the sequencer off the output handshake
  logic discard;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else begin
      discard <= aborting;
    end
  end

  // far items pass a 2-entry buffer, so the TX unit's ready never reaches the pop
  // and moves only the read pointer, never a select of the 65-bit entries
  logic            far_in_valid;
  logic            far_room;
  logic            far_push;
  logic            far_pop;
  logic [1:0]      far_count;
  logic            far_write_ptr;
  logic            far_read_ptr;
  logic [1:0][64:0] far_entry;

  assign far_in_valid = out_valid & (out_end ? (~final_step & ~far_end_sent) : (out_far & ~discard));
  assign far_room = far_count != 2'd2;
  assign far_push = far_in_valid & far_room;
  assign far_pop = far_valid & far_ready;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      far_count <= '0;
      far_write_ptr <= 1'b0;
      far_read_ptr <= 1'b0;
      far_entry <= '0;
    end else begin
      if (far_push) begin
        far_entry[far_write_ptr] <= {out_end, out_index, out_value};
        far_write_ptr <= ~far_write_ptr;
      end
      if (far_pop) begin
        far_read_ptr <= ~far_read_ptr;
      end
      far_count <= far_count + {1'b0, far_push} - {1'b0, far_pop};
    end
  end

  assign far_valid = far_count != 2'd0;
  assign far_end = far_entry[far_read_ptr][64];
  assign far_pair = far_entry[far_read_ptr][63:0];

  assign pack_in_valid = out_valid & (out_end ? ~pack_end_sent : (~out_far & ~discard));

  assign end_far_done = final_step | far_end_sent | far_room;
  assign end_pack_done = pack_end_sent | pack_in_ready;
  assign out_accept = out_end ? (end_far_done & end_pack_done) : discard ? 1'b1 : out_far ? far_room : pack_in_ready;
  assign advance = ~out_valid | out_accept;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      far_end_sent <= 1'b0;
      pack_end_sent <= 1'b0;
      end_taken <= 1'b0;
    end else begin
      if (out_valid & out_end & ~out_accept) begin
        far_end_sent <= far_end_sent | far_push;
        pack_end_sent <= pack_end_sent | (pack_in_valid & pack_in_ready);
      end else begin
        far_end_sent <= 1'b0;
        pack_end_sent <= 1'b0;
      end

      if (state != DRAIN) begin
        end_taken <= 1'b0;
      end else if (out_valid & out_end & out_accept) begin
        end_taken <= 1'b1;
      end
    end
  end

  assign child_sentinel = child_base ^ (child_mask & ~(child_mask << 1));

  rse_pack u_pack (
    .clk(lane_clk),
    .rst(rst),
    .in_valid(pack_in_valid),
    .in_pair({out_index, out_value}),
    .in_high(out_high),
    .in_end(out_end),
    .sentinel(child_sentinel),
    .in_ready(pack_in_ready),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_low(word_low),
    .word_high(word_high),
    .word_end(word_end),
    .word_pairs(word_pairs),
    .word_ready(word_ready)
  );

  assign word_ready = final_step | pack_ready;
  assign pack_valid = word_valid & ~final_step;
  assign pack_pending = word_valid | out_valid;
  assign pack_data = word_data;
  assign pack_low = word_low;
  assign pack_high = word_high;
  assign pack_end = word_end;
  assign pack_upper = child_upper;

  // results
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      result_words <= '0;
      result_pairs <= '0;
    end else if (merge_start) begin
      result_words <= '0;
      result_pairs <= '0;
    end else if (result_write & ~result_words[7]) begin
      result_words <= result_words + 8'd1;
      result_pairs <= result_pairs + {7'd0, word_pairs};
    end
  end

  assign res_pairs = result_pairs;

  // result reads: the request is registered and the data comes from the bank one cycle later
  logic res_from_recv;
  logic res_bank_valid;

  always_ff @(posedge lane_clk) begin
    if (rst) begin
      res_read_late <= 1'b0;
      res_addr_late <= '0;
      res_from_recv <= 1'b0;
      res_bank_valid <= 1'b0;
    end else begin
      res_read_late <= res_rd & (state == UNLOAD);
      res_addr_late <= res_addr;
      res_from_recv <= res_addr_late[6];
      res_bank_valid <= res_read_late;
    end
  end

  // result word register
  // The word is registered after the set and bank selects, so the wire across the die to the
  // repacker starts at a flop and not behind the wide read_set fan-out.
  always_ff @(posedge lane_clk) begin
    if (rst) begin
      res_data <= '0;
    end else if (res_bank_valid) begin
      res_data <= res_from_recv ? recv_out : kept_out;
    end
  end

  // lane clock enable for the next cycle
  // Each term is a register or the short logic in front of one, so no steering decision reaches the
  // gate. Together they cover every cycle of the activity that the assertion below lists. The adder
  // and the packer's word register need no term of their own, because they hold items only in MERGE
  // and DRAIN.
  assign wake_next = rst_next | seg_start | (aborting_next != aborting) | kept_pending | recv_pending
                   | (state != IDLE) | merge_start | holds_result[read_set] | kept_reg_end | recv_reg_end
                   | far_valid;

  // lane activity, kept for simulation only
  gate_open: assert property (@(posedge clk)
    (rst | seg_begin | kept_write | kept_end | recv_write | recv_end | kept_reg_write | kept_reg_end | recv_reg_write | recv_reg_end
     | (state != IDLE) | merge_start | holds_result[read_set] | res_rd | res_read_late | res_bank_valid | err_overflow | final_done | (discard != aborting)
     | far_valid | word_valid) |-> wake);

endmodule

module rse_repack #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  output logic                    dma_out_valid,
  output logic [255:0]            dma_out_data,
  output logic [3:0]              dma_out_keep,
  output logic                    dma_out_last,
  output logic                    dma_out_error,
  input  logic                    dma_out_ready,

  input  logic [LANES-1:0]        res_ready,
  input  logic [LANES-1:0][9:0]   res_pairs,
  output logic [LANES-1:0]        res_rd,
  output logic [LANES-1:0][6:0]   res_addr,
  input  logic [LANES-1:0][255:0] res_data,
  output logic [LANES-1:0]        res_release,

  input  logic                    seg_aborted,
  input  logic                    seg_error,
  output logic                    seg_take,
  output logic                    seg_done
);

  localparam int LW = (LANES > 1) ? $clog2(LANES) : 1;

  typedef enum logic [1:0] {
    START,
    READ,
    FINISH,
    DRAIN
  } state_t;

  typedef struct packed {
    logic             valid;
    logic             finish;
    logic             lane_last;
    logic [2:0]       count;
    logic [LANES-1:0] lane;
  } token_t;

  // buffer fill and pointers
  logic [7:0] fill;
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;
  logic       space_ok;
  logic       write_go;
  logic       read_go;

  // A token issued at a fill of 120 can still be followed by seven writes, one for each of the five
  // tokens in the pipe and two for a finish token (the held beat and the last beat), so the banks
  // stay one beat short of full.
  assign space_ok = (fill <= 8'd120);

  // unload sequence
  state_t           state;
  logic [LW-1:0]    lane;
  logic [7:0]       words;
  logic [2:0]       tail;
  logic [6:0]       word;
  logic             aborted;
  logic             seg_err;
  logic [LANES-1:0] rd_q;
  logic [6:0]       addr_q;
  logic [LANES-1:0] release_q;
  logic [LANES-1:0] lane_onehot;
  logic             lane_is_last;
  logic             abort_now;
  logic [9:0]       pairs;
  token_t           token_a;
  token_t           token_b;
  token_t           token_c;
  token_t           token_d;
  token_t           token_e;
  token_t           token_new;
  logic             pipe_busy;
  logic             wb_final;
  logic [LANES-1:0] release_start;
  logic [LANES-1:0] release_tail;

  for (genvar j = 0; j < LANES; j++) begin : g_onehot
    assign lane_onehot[j] = (lane == j);
  end

  assign lane_is_last = (lane == LW'(LANES - 1));
  assign abort_now = (lane == '0) ? seg_aborted : aborted;
  assign pairs = abort_now ? 10'd0 : res_pairs[lane];
  assign seg_take = (state == START) & (lane == '0) & res_ready[0];
  assign pipe_busy = token_a.valid | token_b.valid | token_c.valid | token_d.valid | token_e.valid | wb_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= START;
      words <= 8'd0;
      tail <= 3'd0;
      word <= 7'd0;
      aborted <= 1'b0;
      seg_err <= 1'b0;
      rd_q <= '0;
      addr_q <= 7'd0;
      token_a <= '0;
      release_start <= '0;
    end else begin
      rd_q <= '0;
      token_a <= '0;
      release_start <= '0;
      case (state)
        START: begin
          if (res_ready[lane]) begin
            if (lane == '0) begin
              aborted <= seg_aborted;
              seg_err <= seg_error;
            end
            words <= 8'((11'(pairs) + 11'd3) >> 2);
            tail <= (pairs[1:0] == 2'd0) ? 3'd4 : {1'b0, pairs[1:0]};
            word <= 7'd0;
            if (pairs == 10'd0) begin
              release_start <= lane_onehot;
              if (lane_is_last) begin
                state <= FINISH;
              end
            end else begin
              state <= READ;
            end
          end
        end
        READ: begin
          if (space_ok) begin
            rd_q <= lane_onehot;
            addr_q <= word;
            token_a <= token_new;
            word <= word + 7'd1;
            if ({1'b0, word} == words - 8'd1) begin
              if (lane_is_last) begin
                state <= FINISH;
              end else begin
                state <= START;
              end
            end
          end
        end
        FINISH: begin
          if (space_ok) begin
            token_a <= token_new;
            state <= DRAIN;
          end
        end
        default: begin
          if (!pipe_busy) begin
            state <= START;
          end
        end
      endcase
    end
  end

  // lane index
  // The reset is applied in rse_reset_mask, apart from the next-value logic. The index selects its own
  // next value through res_ready and res_pairs, and with the reset folded into that selection a
  // four-state simulation of the netlist kept lane[1] unknown through the whole reset.
  logic [LW-1:0] lane_next;
  logic [LW-1:0] lane_reset;

  always_comb begin
    lane_next = lane;
    case (state)
      START: begin
        if (res_ready[lane] && pairs == 10'd0 && !lane_is_last) begin
          lane_next = lane + LW'(1);
        end
      end
      READ: begin
        if (space_ok && {1'b0, word} == words - 8'd1 && !lane_is_last) begin
          lane_next = lane + LW'(1);
        end
      end
      DRAIN: begin
        if (!pipe_busy) begin
          lane_next = '0;
        end
      end
      default: begin
      end
    endcase
  end

  rse_reset_mask #(
    .WIDTH(LW)
  ) u_lane_reset (
    .rst(rst),
    .d(lane_next),
    .q(lane_reset)
  );

  always_ff @(posedge clk) begin
    lane <= lane_reset;
  end

  always_comb begin
    token_new = '0;
    token_new.valid = 1'b1;
    token_new.finish = (state == FINISH);
    token_new.lane_last = ({1'b0, word} == words - 8'd1);
    token_new.count = token_new.lane_last ? tail : 3'd4;
    token_new.lane = lane_onehot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      token_b <= '0;
      token_c <= '0;
      token_d <= '0;
      token_e <= '0;
    end else begin
      token_b <= token_a;
      token_c <= token_b;
      token_d <= token_c;
      token_e <= token_d;
    end
  end

  assign release_tail = (token_c.valid & ~token_c.finish & token_c.lane_last) ? token_c.lane : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= '0;
    end else begin
      release_q <= release_start | release_tail;
    end
  end

  assign res_rd = rd_q;
  assign res_release = release_q;

  for (genvar j = 0; j < LANES; j++) begin : g_addr
    assign res_addr[j] = addr_q;
  end

  // lane select
  // The selected word is registered before the realign, since the result words cross the die from
  // the lanes' result registers and the lane select and rotation do not fit behind them in one cycle.
  logic [255:0] word_select;
  logic [255:0] word_in;
  logic [63:0]  in_pair [4];
  logic [63:0]  rot [4];
  logic [63:0]  out_pair [4];
  logic [63:0]  residue [3];
  logic [1:0]   rc;
  logic [2:0]   total;
  logic         data_token;
  logic         finish_token;
  logic         emit;

  always_comb begin
    word_select = '0;
    for (int j = 0; j < LANES; j++) begin
      word_select = word_select | ({256{token_d.lane[j]}} & res_data[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_in <= '0;
    end else if (token_d.valid) begin
      word_in <= word_select;
    end
  end

  // realign
  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign in_pair[p] = word_in[64*p+63:64*p];
    assign rot[p] = in_pair[(p - rc) % 4];
    if (p < 3) begin : g_res
      assign out_pair[p] = (p < rc) ? residue[p] : rot[p];
    end else begin : g_top
      assign out_pair[p] = rot[p];
    end
  end

  assign data_token = token_e.valid & ~token_e.finish;
  assign finish_token = token_e.valid & token_e.finish;
  assign total = {1'b0, rc} + token_e.count;
  assign emit = data_token & (total >= 3'd4);

  always_ff @(posedge clk) begin
    if (rst) begin
      rc <= 2'd0;
    end else if (data_token) begin
      rc <= total[1:0];
    end else if (finish_token) begin
      rc <= 2'd0;
    end
  end

  for (genvar q = 0; q < 3; q++) begin : g_residue
    always_ff @(posedge clk) begin
      if (rst) begin
        residue[q] <= 64'd0;
      end else if (data_token) begin
        residue[q] <= emit ? rot[q] : out_pair[q];
      end
    end
  end

  // held beat
  // A full beat is held until the next beat or the segment end is known, so the end can mark
  // it last without a second pass.
  logic         wb_valid;
  logic [255:0] wb_data;
  logic [3:0]   wb_keep;
  logic         record_room;
  logic         final_go;
  logic [1:0]   record_count;

  assign record_room = (record_count != 2'd2);
  assign final_go = wb_final & record_room;
  assign write_go = (emit & wb_valid)
                  | (finish_token & (rc != 2'd0) & wb_valid)
                  | final_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
      wb_final <= 1'b0;
      wb_data <= '0;
      wb_keep <= 4'd0;
    end else if (emit) begin
      wb_valid <= 1'b1;
      wb_data <= {out_pair[3], out_pair[2], out_pair[1], out_pair[0]};
      wb_keep <= 4'b1111;
    end else if (finish_token) begin
      wb_valid <= 1'b1;
      wb_final <= 1'b1;
      if (rc != 2'd0) begin
        wb_data <= {out_pair[3], out_pair[2], out_pair[1], out_pair[0]};
        wb_keep <= {1'b0, rc == 2'd3, rc >= 2'd2, 1'b1};
      end else if (!wb_valid) begin
        wb_keep <= 4'b0000;
      end
    end else if (final_go) begin
      wb_valid <= 1'b0;
      wb_final <= 1'b0;
    end
  end

  // segment end records
  logic [6:0] record_ptr [2];
  logic [3:0] record_keep [2];
  logic       record_err [2];
  logic       record_hit;
  logic       record_pop;

  assign record_hit = (record_count != 2'd0) & (record_ptr[0] == read_ptr);
  assign record_pop = read_go & record_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= 2'd0;
      record_ptr[0] <= 7'd0;
      record_ptr[1] <= 7'd0;
      record_keep[0] <= 4'd0;
      record_keep[1] <= 4'd0;
      record_err[0] <= 1'b0;
      record_err[1] <= 1'b0;
    end else begin
      record_count <= record_count + {1'b0, final_go} - {1'b0, record_pop};
      if (record_pop) begin
        record_ptr[0] <= record_ptr[1];
        record_keep[0] <= record_keep[1];
        record_err[0] <= record_err[1];
      end
      if (final_go) begin
        if (record_count == 2'd0 || (record_count == 2'd1 && record_pop)) begin
          record_ptr[0] <= write_ptr;
          record_keep[0] <= wb_keep;
          record_err[0] <= aborted | seg_err;
        end else begin
          record_ptr[1] <= write_ptr;
          record_keep[1] <= wb_keep;
          record_err[1] <= aborted | seg_err;
        end
      end
    end
  end

  // output queue: two skid entries and a catch entry
  logic [2:0]   out_v;
  logic [255:0] out_data [3];
  logic [5:0]   out_meta [3];
  logic         in_flight;
  logic         in_bank;
  logic         read_armed;
  logic [5:0]   in_meta;
  logic [255:0] arrive_data;
  logic [5:0]   arrive_meta;
  logic [1:0]   queued;
  logic [1:0]   queued_next;
  logic         pop;
  logic [255:0] rdata [2];

  assign queued = {1'b0, out_v[0]} + {1'b0, out_v[1]} + {1'b0, out_v[2]};
  // Reads are held off until the cycle after reset, so the read decision is known while fill is
  // reset. Otherwise a gate netlist can feed fill's own unknown start value back into its reset.
  assign read_go = read_armed
                 & (fill != 8'd0)
                 & ((queued + {1'b0, in_flight}) <= 2'd2)
                 & ~(write_go & (write_ptr[0] == read_ptr[0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 8'd0;
      write_ptr <= 7'd0;
      read_ptr <= 7'd0;
      in_flight <= 1'b0;
      in_bank <= 1'b0;
      in_meta <= 6'd0;
      read_armed <= 1'b0;
    end else begin
      read_armed <= 1'b1;
      fill <= fill + {7'd0, write_go} - {7'd0, read_go};
      if (write_go) begin
        write_ptr <= write_ptr + 7'd1;
      end
      if (read_go) begin
        read_ptr <= read_ptr + 7'd1;
      end
      in_flight <= read_go;
      in_bank <= read_ptr[0];
      if (record_hit) begin
        in_meta <= {record_err[0], 1'b1, record_keep[0]};
      end else begin
        in_meta <= 6'b001111;
      end
    end
  end

  assign arrive_data = in_bank ? rdata[1] : rdata[0];
  assign arrive_meta = in_meta;
  assign pop = out_v[0] & dma_out_ready;

  assign queued_next = queued - {1'b0, pop} + {1'b0, in_flight};

  // dma_out_ready selects each entry's next value directly.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_v <= 3'd0;
      for (int e = 0; e < 3; e++) begin
        out_data[e] <= '0;
        out_meta[e] <= 6'd0;
      end
    end else begin
      out_v <= {queued_next == 2'd3, queued_next >= 2'd2, queued_next != 2'd0};
      if (pop) begin
        out_data[0] <= out_v[1] ? out_data[1] : arrive_data;
        out_meta[0] <= out_v[1] ? out_meta[1] : arrive_meta;
        out_data[1] <= out_v[2] ? out_data[2] : arrive_data;
        out_meta[1] <= out_v[2] ? out_meta[2] : arrive_meta;
        out_data[2] <= arrive_data;
        out_meta[2] <= arrive_meta;
      end else begin
        if (!out_v[0]) begin
          out_data[0] <= arrive_data;
          out_meta[0] <= arrive_meta;
        end
        if (out_v[0] & ~out_v[1]) begin
          out_data[1] <= arrive_data;
          out_meta[1] <= arrive_meta;
        end
        if (out_v[1] & ~out_v[2]) begin
          out_data[2] <= arrive_data;
          out_meta[2] <= arrive_meta;
        end
      end
    end
  end

  assign dma_out_valid = out_v[0];
  assign dma_out_data = out_data[0];
  assign dma_out_keep = out_meta[0][3:0];
  assign dma_out_last = out_meta[0][4];
  assign dma_out_error = out_meta[0][5];

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= pop & out_meta[0][4];
    end
  end

  // banks
  logic       write_bank_0;
  logic       write_bank_1;
  logic       read_bank_0;
  logic       read_bank_1;
  logic [5:0] addr_bank_0;
  logic [5:0] addr_bank_1;

  assign write_bank_0 = write_go & ~write_ptr[0];
  assign write_bank_1 = write_go & write_ptr[0];
  assign read_bank_0 = read_go & ~read_ptr[0];
  assign read_bank_1 = read_go & read_ptr[0];
  assign addr_bank_0 = write_bank_0 ? write_ptr[6:1] : read_ptr[6:1];
  assign addr_bank_1 = write_bank_1 ? write_ptr[6:1] : read_ptr[6:1];

  rse_sram u_bank_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_0 | read_bank_0),
    .we_in   (write_bank_0),
    .addr_in (addr_bank_0),
    .wd_in   (wb_data),
    .rd_out  (rdata[0])
  );

  rse_sram u_bank_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce_in   (write_bank_1 | read_bank_1),
    .we_in   (write_bank_1),
    .addr_in (addr_bank_1),
    .wd_in   (wb_data),
    .rd_out  (rdata[1])
  );

endmodule

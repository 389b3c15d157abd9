module rse_seq #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic [15:0]      cfg_rank,
  input  logic [4:0]       cfg_steps,
  input  logic [31:0]      cfg_base,
  input  logic [5:0]       cfg_span,
  input  logic             abort_req,
  output logic             core_busy,
  output logic [7:0]       err_event,
  output logic             seg_done,

  input  logic             seg_start,
  input  logic             tx_held,
  output logic             start_ok,
  output logic             drop,

  output logic             seg_begin,
  output logic [4:0]       seg_steps,
  output logic [31:0]      first_base,
  output logic [4:0]       first_log,
  output logic [31:0]      first_high_mask,
  output logic [15:0]      rank_bits,
  output logic [LANES:0][31:0] first_bound,
  output logic             aborting,
  output logic             aborting_next,
  output logic             seg_error,

  input  logic [LANES-1:0] lane_final,
  output logic             results_open,
  output logic             out_error,
  output logic             out_aborted,
  input  logic             out_take,
  input  logic             out_done,

  input  logic             err_overflow,
  input  logic             err_dma,
  input  logic             err_rx_step,
  input  logic             err_rx_data,
  input  logic             err_credit,
  input  logic             err_partner
);

  logic             active;
  logic [LANES-1:0] lane_done;
  logic             all_done;
  logic             error_now;
  logic             queue_push;
  logic [1:0]       queue_count;
  logic [1:0]       queue_error;
  logic [1:0]       queue_aborted;
  logic [1:0]       finished;
  logic             abort_take;

  // configuration capture
  logic [31:0] rank_wide;
  logic        rank_first;
  logic [4:0]  span_log;

  assign span_log = cfg_span[4:0] - 5'd1;
  assign rank_first = cfg_rank[cfg_steps[3:0] - 4'd1];
  assign rank_wide = {16'd0, cfg_rank} << (5'd17 - cfg_steps);

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_steps <= 5'd1;
      first_base <= '0;
      first_log <= '0;
      first_high_mask <= '0;
      rank_bits <= '0;
    end else if (seg_start) begin
      seg_steps <= cfg_steps;
      first_base <= cfg_base | ({31'd0, rank_first} << span_log);
      first_log <= span_log;
      first_high_mask <= 32'hffff_ffff << span_log;
      rank_bits <= rank_wide[15:0];
    end
  end

  // step-0 lane bounds, floor(j * 2^log / LANES) from the binary fraction j / LANES
  for (genvar j = 0; j <= LANES; j++) begin : g_bound
    localparam logic [63:0] FRACTION = (64'(j) << 32) / 64'(LANES);
    logic [63:0] offset;

    assign offset = FRACTION >> (6'd32 - {1'b0, span_log});

    if (j == 0 || j == LANES) begin : g_outer
      assign first_bound[j] = '0;
    end else begin : g_inner
      always_ff @(posedge clk) begin
        if (rst) begin
          first_bound[j] <= '0;
        end else if (seg_start) begin
          first_bound[j] <= cfg_base | ({31'd0, rank_first} << span_log) | offset[31:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_begin <= 1'b0;
    end else begin
      seg_begin <= seg_start;
    end
  end

  // segment from its first beat to its last merge
  assign all_done = active & (&(lane_done | lane_final));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      lane_done <= '0;
    end else if (seg_start) begin
      active <= 1'b1;
      lane_done <= '0;
    end else if (all_done) begin
      active <= 1'b0;
      lane_done <= '0;
    end else begin
      lane_done <= lane_done | lane_final;
    end
  end

  // The TX port holds one segment behind the one on its link, so a start waits while it holds one.
  assign start_ok = cfg_valid & cfg_enable & ~active & (finished != 2'd2) & ~tx_held;

  // abort runs the segment out
  assign abort_take = abort_req & active & ~all_done & ~aborting;

  assign aborting_next = ~all_done & (aborting | abort_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      aborting <= 1'b0;
    end else begin
      aborting <= aborting_next;
    end
  end

  assign drop = aborting;

  // segment error
  assign error_now = err_overflow | err_dma | err_rx_step | err_rx_data | err_partner | abort_take | (err_credit & active);

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_error <= 1'b0;
    end else if (seg_start) begin
      seg_error <= 1'b0;
    end else if (error_now) begin
      seg_error <= 1'b1;
    end
  end

  // flags of finished segments until the repacker takes them
  assign queue_push = all_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_error <= '0;
      queue_aborted <= '0;
    end else begin
      if (out_take) begin
        queue_error[0] <= queue_error[1];
        queue_aborted[0] <= queue_aborted[1];
      end
      if (queue_push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && out_take)) begin
          queue_error[0] <= seg_error | error_now;
          queue_aborted[0] <= aborting | abort_take;
        end else begin
          queue_error[1] <= seg_error | error_now;
          queue_aborted[1] <= aborting | abort_take;
        end
      end
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, out_take};
    end
  end

  assign results_open = queue_count != 2'd0;
  assign out_error = queue_error[0];
  assign out_aborted = queue_aborted[0];

  // segments from their last merge to their last output beat
  always_ff @(posedge clk) begin
    if (rst) begin
      finished <= '0;
    end else begin
      finished <= finished + {1'b0, all_done} - {1'b0, out_done};
    end
  end

  // status to the ring side
  always_ff @(posedge clk) begin
    if (rst) begin
      err_event <= '0;
      seg_done <= 1'b0;
      core_busy <= 1'b0;
    end else begin
      err_event <= {1'b0, abort_take, err_partner, err_credit, err_rx_data, err_rx_step, err_dma, err_overflow};
      seg_done <= out_done;
      core_busy <= active | seg_start | (finished != 2'd0);
    end
  end

endmodule

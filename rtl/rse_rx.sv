module rse_rx (
  input  logic         clk,
  input  logic         rst,

  input  logic         rx_valid,
  input  logic [255:0] rx_data,
  input  logic [3:0]   rx_keep,
  input  logic         rx_last,
  input  logic [3:0]   rx_step,
  input  logic         rx_error,
  input  logic         rx_link_up,
  output logic         rx_credit,

  input  logic         local_up,

  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [3:0]   head_keep,
  output logic         head_last,
  output logic [3:0]   head_step,
  output logic         head_error,
  input  logic         head_pop,

  output logic         err_credit
);

  localparam int WIDTH = 266;
  localparam int DEPTH = 8;

  logic             link_up;
  logic [3:0]       granted;
  logic [3:0]       granted_next;
  logic             accept;
  logic             credit_next;
  logic             credit_q;
  logic             err_credit_q;

  logic             pin_valid;
  logic [WIDTH-1:0] pin_beat;
  logic [WIDTH-1:0] rx_beat;

  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [3:0]       occupied;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             fifo_pop;
  logic             fifo_push;
  logic [2:0]       write_ptr;
  logic [DEPTH-1:0] read_onehot;
  logic [WIDTH-1:0] head_beat;

  assign rx_beat = {rx_error, rx_step, rx_last, rx_keep, rx_data};

  // pin register
  // The link level is used as it arrives, so a beat in the cycle the link drops is dropped.
  assign link_up = local_up & rx_link_up;
  assign accept = rx_valid & link_up & (granted != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      pin_beat <= '0;
    end else begin
      pin_valid <= accept;
      pin_beat <= rx_beat;
    end
  end

  // credits held by the packet engine
  // Every entry is occupied, granted or owed, so the owed count needs no register of its own.
  assign occupied = count + {3'd0, pin_valid};
  assign credit_next = link_up & ((occupied + granted) < 4'd8);

  always_comb begin
    granted_next = granted;
    if (!link_up) begin
      granted_next = 4'd0;
    end else begin
      granted_next = granted + {3'd0, credit_next} - {3'd0, accept};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      granted <= 4'd0;
      credit_q <= 1'b0;
      err_credit_q <= 1'b0;
    end else begin
      granted <= granted_next;
      credit_q <= credit_next;
      err_credit_q <= rx_valid & link_up & (granted == 4'd0);
    end
  end

  assign rx_credit = credit_q;
  assign err_credit = err_credit_q;

  // fifo with fall-through of the pin register
  assign fifo_pop = head_pop & (count != 4'd0);
  assign fifo_push = pin_valid & ~(head_pop & (count == 4'd0));
  assign count_next = count + {3'd0, fifo_push} - {3'd0, fifo_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      write_ptr <= 3'd0;
      read_onehot <= 8'd1;
    end else begin
      count <= count_next;
      if (fifo_push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (fifo_pop) begin
        read_onehot <= {read_onehot[DEPTH-2:0], read_onehot[DEPTH-1]};
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic write_sel;

    assign write_sel = fifo_push & (write_ptr == i);

    always_ff @(posedge clk) begin
      entry[i] <= ({WIDTH{~rst & write_sel}} & pin_beat)
                | ({WIDTH{~rst & ~write_sel}} & entry[i]);
    end
  end

  // head
  always_comb begin
    head_beat = (count == 4'd0) ? pin_beat : '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_beat = head_beat | ({WIDTH{read_onehot[i] & (count != 4'd0)}} & entry[i]);
    end
  end

  // head
  assign head_valid = (count != 4'd0) | pin_valid;
  assign head_data = head_beat[255:0];
  assign head_keep = head_beat[259:256];
  assign head_last = head_beat[260];
  assign head_step = head_beat[264:261];
  assign head_error = head_beat[265];

endmodule

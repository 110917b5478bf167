module hai_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         reset_next,
  input  logic         scan_en,

  input  logic         ioa_req_valid,
  output logic         ioa_req_ready,
  input  logic [63:0]  ioa_req_hdr,
  input  logic [511:0] ioa_req_data,

  input  logic         request_stop,

  output logic         slot_valid,
  output logic [63:0]  slot_header,
  input  logic         slot_take,

  output logic         data_ready,
  output logic [511:0] data_head,
  input  logic         data_pop,

  output logic         dropped_beat,
  output logic         ingress_idle
);

  logic        accept;
  logic        beat_write;
  logic [1:0]  beat_length;
  logic [1:0]  beat_index;
  logic        starts;
  logic        continues;
  logic        data_push;

  logic        open_q;
  logic [1:0]  next_beat_q;
  logic [1:0]  open_length_q;
  logic        open_next;

  logic [1:0][63:0] slot_q;
  logic        slot_write_q;
  logic        slot_read_q;
  logic [1:0]  slot_count_q;
  logic [1:0]  slot_count_next;

  logic [3:0][511:0] fifo_q;
  logic [1:0]  fifo_write_q;
  logic [1:0]  fifo_read_q;
  logic [2:0]  fifo_count_q;
  logic [2:0]  fifo_count_next;

  // beat decode
  assign accept = ioa_req_valid & ioa_req_ready;
  assign beat_write = ioa_req_hdr[0];
  assign beat_length = ioa_req_hdr[3:2];
  assign beat_index = ioa_req_hdr[5:4];

  assign starts = accept & ~open_q & (beat_index == 2'd0);
  assign continues = accept & open_q & (beat_index == next_beat_q);
  assign dropped_beat = accept & ~starts & ~continues;
  assign data_push = (starts & beat_write) | continues;

  // open write
  always_comb begin
    open_next = open_q;
    if (starts) begin
      open_next = beat_write & (beat_length != 2'd0);
    end else if (continues) begin
      open_next = next_beat_q != open_length_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
    end else begin
      open_q <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (starts) begin
      next_beat_q <= 2'd1;
      open_length_q <= beat_length;
    end else if (continues) begin
      next_beat_q <= next_beat_q + 2'd1;
    end
  end

  // header slots
  always_ff @(posedge clk) begin
    if (starts) begin
      slot_q[slot_write_q] <= ioa_req_hdr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write_q <= 1'b0;
      slot_read_q <= 1'b0;
      slot_count_q <= 2'd0;
    end else begin
      slot_write_q <= slot_write_q ^ starts;
      slot_read_q <= slot_read_q ^ slot_take;
      slot_count_q <= slot_count_next;
    end
  end

  assign slot_count_next = slot_count_q + {1'b0, starts} - {1'b0, slot_take};
  assign slot_valid = slot_count_q != 2'd0;
  assign slot_header = slot_q[slot_read_q];
  assign ingress_idle = slot_count_q == 2'd0;

  // write data fifo
  for (genvar i = 0; i < 4; i++) begin : g_fifo
    logic         slot_clk;
    logic [511:0] slot_data_q;

    hai_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_push & (fifo_write_q == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data_q <= ioa_req_data;
    end

    assign fifo_q[i] = slot_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      fifo_write_q <= fifo_write_q + {1'b0, data_push};
      fifo_read_q <= fifo_read_q + {1'b0, data_pop};
      fifo_count_q <= fifo_count_next;
    end
  end

  assign fifo_count_next = fifo_count_q + {2'd0, data_push} - {2'd0, data_pop};
  assign data_ready = fifo_count_q != 3'd0;
  assign data_head = fifo_q[fifo_read_q];

  // Ready promises room for one more beat in the next cycle. Four data slots
  // are the least for full-rate writes, because a beat waits three cycles from
  // its push to its line's issue and the pop of this cycle is counted.
  // Ready drops with mesh_hold, as soon as a reset is on its way, so that the
  // I/O agent sends nothing that the delayed reset would then destroy.
  always_ff @(posedge clk) begin
    if (rst | reset_next) begin
      ioa_req_ready <= 1'b0;
    end else begin
      ioa_req_ready <= (slot_count_next <= 2'd1) & (fifo_count_next <= 3'd3) & ~(request_stop & ~open_next);
    end
  end

endmodule

module hai_rsp #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 ready_push_valid,
  input  logic [5:0]           ready_push_entry,

  input  logic [63:0][1:0]     entry_length,
  input  logic [63:0]          entry_error,

  output logic                 rdbuf_read_valid,
  output logic [1:0]           rdbuf_read_bank,
  output logic [5:0]           rdbuf_read_address,
  input  logic [3:0][511:0]    rdbuf_read_data,
  input  logic [3:0][1:0]      rdbuf_slot_valid,
  input  logic [3:0][1:0][5:0] rdbuf_slot_address,

  output logic                 hdr_rf_ren,
  output logic [5:0]           hdr_rf_raddr,
  // verilator lint_off UNUSEDSIGNAL
  // only the tag of the stored request header is returned
  input  logic [63:0]          hdr_rf_rdata,
  // verilator lint_on UNUSEDSIGNAL

  output logic                 sts_rf_ren,
  output logic [5:0]           sts_rf_raddr,
  input  logic [63:0]          sts_rf_rdata,

  output logic                 ioa_rsp_valid,
  input  logic                 ioa_rsp_ready,
  output logic [63:0]          ioa_rsp_hdr,
  output logic [511:0]         ioa_rsp_data,

  output logic                 rsp_retire_valid,
  output logic [5:0]           rsp_retire_entry
);

  localparam int QueueDepth = TRACKER_ENTRIES;
  localparam int PointerWidth = $clog2(QueueDepth);

  typedef struct packed {
    logic [5:0]   entry;
    logic [31:0]  header;
    logic [511:0] data;
  } beat_t;

  logic       issue;
  logic       taken;
  logic [2:0] beats_in_flight;

  // ready queue
  logic [5:0]              queue_entry [QueueDepth];
  logic [PointerWidth-1:0] queue_head;
  logic [PointerWidth-1:0] queue_tail;
  logic [PointerWidth:0]   queue_count;
  logic                    queue_empty;
  logic                    queue_write;
  logic                    queue_read;

  assign queue_empty = queue_count == 0;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_entry[queue_tail] <= ready_push_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        queue_tail <= queue_tail == PointerWidth'(QueueDepth - 1) ? '0 : queue_tail + 1'b1;
      end
      if (queue_read) begin
        queue_head <= queue_head == PointerWidth'(QueueDepth - 1) ? '0 : queue_head + 1'b1;
      end
      queue_count <= queue_count + (PointerWidth + 1)'(queue_write) - (PointerWidth + 1)'(queue_read);
    end
  end

  queue_overflow : assert property (@(posedge clk) disable iff (rst) !(queue_write && !queue_read && queue_count == (PointerWidth + 1)'(QueueDepth)));

  // scheduler
  logic       current_valid;
  logic [5:0] current_entry;
  logic [1:0] current_line;
  logic [1:0] current_bank;
  logic [1:0] current_length;
  logic       current_last;
  logic [3:0] banks_read;
  logic [3:0] bank_full;
  logic       line_in_slot;
  logic       bank_ready;
  logic       next_entry;

  assign current_bank = current_entry[1:0] + current_line;
  assign current_length = entry_length[current_entry];
  assign current_last = current_line == current_length;

  // start rule
  // A bank's occupancy cannot rise without a read, and a response reads each of its banks
  // once. So a response that starts with at most one slot full in each bank it reads, and
  // with none of its own lines in a slot, reads its later banks without waiting.
  always_comb begin
    banks_read = 4'b0000;
    line_in_slot = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      if (2'(offset) <= current_length) begin
        banks_read[current_entry[1:0] + 2'(offset)] = 1'b1;
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      bank_full[bank] = rdbuf_slot_valid[bank][1];
      for (int slot = 0; slot < 2; slot++) begin
        line_in_slot = line_in_slot | (rdbuf_slot_valid[bank][slot] && rdbuf_slot_address[bank][slot] == current_entry);
      end
    end
  end

  assign bank_ready = current_line != 2'd0 || !((|(banks_read & bank_full)) || line_in_slot);

  // The room check ignores this cycle's departure, so the skid buffer covers the three
  // beats that the output register can still receive after ioa_rsp_ready falls.
  assign issue = current_valid && beats_in_flight != 3'd4 && bank_ready;

  // the next entry starts the cycle after the last read of the previous one
  assign next_entry = !current_valid || (issue && current_last);
  assign queue_read = next_entry && !queue_empty;
  assign queue_write = ready_push_valid && !(next_entry && queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (next_entry) begin
      current_valid <= !queue_empty || ready_push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_entry) begin
      current_entry <= queue_empty ? ready_push_entry : queue_entry[queue_head];
      current_line <= 2'd0;
    end else if (issue) begin
      current_line <= current_line + 2'd1;
    end
  end

  // bank and register file reads
  assign rdbuf_read_valid = issue;
  assign rdbuf_read_bank = current_bank;
  assign rdbuf_read_address = current_entry;
  assign hdr_rf_ren = issue;
  assign hdr_rf_raddr = current_entry;
  assign sts_rf_ren = issue;
  assign sts_rf_raddr = current_entry;

  logic       fetched_valid;
  logic [1:0] fetched_bank;
  logic [5:0] fetched_entry;
  logic [1:0] fetched_line;
  logic       fetched_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetched_valid <= 1'b0;
    end else begin
      fetched_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    fetched_bank <= current_bank;
    fetched_entry <= current_entry;
    fetched_line <= current_line;
    fetched_last <= current_last;
  end

  // beat assembly and bank mux
  logic [15:0] fetched_status;
  beat_t       fetched_beat;

  assign fetched_status = sts_rf_rdata[{fetched_line, 4'd0} +: 16];

  assign fetched_beat.entry = fetched_entry;
  assign fetched_beat.header[11:0] = hdr_rf_rdata[17:6];
  assign fetched_beat.header[13:12] = fetched_line;
  assign fetched_beat.header[14] = fetched_last;
  assign fetched_beat.header[15] = fetched_status[15];
  assign fetched_beat.header[30:16] = fetched_status[14:0];
  assign fetched_beat.header[31] = fetched_last && entry_error[fetched_entry];
  assign fetched_beat.data = rdbuf_read_data[fetched_bank];

  // skid buffer and output register
  beat_t      skid_beat [3];
  logic [1:0] skid_head;
  logic [1:0] skid_tail;
  logic [1:0] skid_count;
  logic       skid_empty;
  logic       skid_push;
  logic       skid_pop;
  logic       output_valid;
  logic       output_free;
  logic       output_load;
  logic       output_clk;
  beat_t      output_beat;

  assign skid_empty = skid_count == 2'd0;
  assign output_free = !output_valid || ioa_rsp_ready;
  assign output_load = output_free && (!skid_empty || fetched_valid);
  assign skid_pop = output_free && !skid_empty;
  assign skid_push = fetched_valid && !(output_free && skid_empty);

  for (genvar slot = 0; slot < 3; slot++) begin : g_skid
    logic  slot_clk;
    beat_t slot_beat;

    hai_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (skid_push && skid_tail == slot),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_beat <= fetched_beat;
    end

    assign skid_beat[slot] = slot_beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_head <= 2'd0;
      skid_tail <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (skid_push) begin
        skid_tail <= skid_tail == 2'd2 ? 2'd0 : skid_tail + 2'd1;
      end
      if (skid_pop) begin
        skid_head <= skid_head == 2'd2 ? 2'd0 : skid_head + 2'd1;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  hai_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat <= skid_empty ? fetched_beat : skid_beat[skid_head];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (output_free) begin
      output_valid <= !skid_empty || fetched_valid;
    end
  end

  // beats leaving
  assign ioa_rsp_valid = output_valid && !rst;
  assign ioa_rsp_hdr = {32'd0, output_beat.header};
  assign ioa_rsp_data = output_beat.data;
  assign taken = ioa_rsp_valid && ioa_rsp_ready;
  assign rsp_retire_valid = taken && output_beat.header[14];
  assign rsp_retire_entry = output_beat.entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_in_flight <= 3'd0;
    end else begin
      beats_in_flight <= beats_in_flight + 3'(issue) - 3'(taken);
    end
  end

endmodule

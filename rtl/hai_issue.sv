module hai_issue (
  input  logic                clk,
  input  logic                rst,

  input  logic                request_valid,
  input  logic [63:0]         request_header,
  input  logic [3:0][5:0]     request_slice,
  input  logic [3:0][2:0]     request_channel,
  output logic                request_done,

  input  logic                hazard,
  input  logic                free_any,
  input  logic [5:0]          free_entry,
  output logic                allocate,

  input  logic [39:0]         slice_room,
  input  logic [7:0]          channel_room,
  output logic                issue_fire,
  output logic [5:0]          issue_slice,
  output logic [2:0]          issue_channel,

  input  logic                data_ready,
  output logic                data_pop,

  input  logic                egress_busy,
  output logic                line_load,
  output logic                line_write,
  output logic [63:0]         line_header,

  output logic                hdr_rf_wen,
  output logic [5:0]          hdr_rf_waddr,
  output logic [63:0]         hdr_rf_wdata
);

  logic [1:0] line_q;
  logic [5:0] entry_q;
  logic       first_line;
  logic       last_line;
  logic       write;
  logic       credit_ok;
  logic       data_ok;
  logic       entry_ok;
  logic [5:0] line_entry;

  // current line
  assign write = request_header[0];
  assign first_line = line_q == 2'd0;
  assign last_line = line_q == request_header[3:2];
  assign issue_slice = request_slice[line_q];
  assign issue_channel = request_channel[line_q];

  // issue decision
  assign credit_ok = slice_room[issue_slice] & channel_room[issue_channel];
  assign data_ok = ~write | data_ready;
  assign entry_ok = ~first_line | (free_any & ~hazard);
  assign issue_fire = request_valid & ~egress_busy & credit_ok & data_ok & entry_ok;

  assign allocate = issue_fire & first_line;
  assign request_done = issue_fire & last_line;
  assign data_pop = issue_fire & write;

  // line sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      line_q <= 2'd0;
    end else if (request_done) begin
      line_q <= 2'd0;
    end else if (issue_fire) begin
      line_q <= line_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_q <= free_entry;
    end
  end

  // mesh line header
  assign line_entry = first_line ? free_entry : entry_q;
  assign line_load = request_valid;
  assign line_write = write;
  assign line_header = {5'd0, request_header[63:26], line_q, line_q, line_entry, issue_channel, issue_slice, 1'b0, write};

  // header file write
  // The write is registered so that the macro's enable pin is not an endpoint
  // of the issue loop.
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_rf_wen <= 1'b0;
    end else begin
      hdr_rf_wen <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    hdr_rf_waddr <= free_entry;
    hdr_rf_wdata <= request_header;
  end

endmodule

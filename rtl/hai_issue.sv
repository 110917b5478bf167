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
  output logic [63:0]         hdr_rf_wdata,

  output logic                issue_idle
);

endmodule

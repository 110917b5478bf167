module hai_hash (
  input  logic                clk,
  input  logic                rst,

  input  logic                slot_valid,
  input  logic [63:0]         slot_header,
  output logic                slot_take,

  input  logic [7:0][39:0]    slice_mask,
  input  logic [2:0][39:0]    channel_mask,
  input  logic [1:0][39:0]    cluster_mask,
  input  logic [1:0]          cluster_mode,

  output logic                request_valid,
  output logic [63:0]         request_header,
  output logic [3:0][5:0]     request_slice,
  output logic [3:0][2:0]     request_channel,
  input  logic                request_done,

  output logic                hash_idle
);

endmodule

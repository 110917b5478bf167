module hai_credit (
  input  logic                clk,
  input  logic                rst,

  input  logic                mesh_slc_crd_valid,
  input  logic [5:0]          mesh_slc_crd_id,
  input  logic                mesh_chn_crd_valid,
  input  logic [2:0]          mesh_chn_crd_id,

  input  logic [39:0][5:0]    slice_limit,
  input  logic [7:0][5:0]     channel_limit,

  input  logic                issue_fire,
  input  logic [5:0]          issue_slice,
  input  logic [2:0]          issue_channel,
  output logic [39:0]         slice_room,
  output logic [7:0]          channel_room,

  output logic                slice_return_error,
  output logic                channel_return_error
);

endmodule

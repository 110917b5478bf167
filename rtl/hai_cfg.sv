module hai_cfg (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                cfg_wr_valid,
  input  logic                cfg_rd_valid,
  input  logic [7:0]          cfg_addr,
  input  logic [7:0]          cfg_tag,
  input  logic [63:0]         cfg_wdata,

  input  logic                cpl_unexpected,
  input  logic                slice_return_error,
  input  logic                channel_return_error,
  input  logic                dropped_beat,
  input  logic                pipeline_idle,

  input  logic [63:0]         entry_valid,
  input  logic [63:0]         entry_write,
  input  logic [63:0]         entry_relaxed,
  input  logic [63:0]         entry_error,

  output logic [7:0][39:0]    slice_mask,
  output logic [2:0][39:0]    channel_mask,
  output logic [1:0][39:0]    cluster_mask,
  output logic [1:0]          cluster_mode,
  output logic [39:0][5:0]    slice_limit,
  output logic [7:0][5:0]     channel_limit,
  output logic                hold,

  output logic                cfg_rsp_valid,
  output logic [7:0]          cfg_rsp_addr,
  output logic [7:0]          cfg_rsp_tag,
  output logic [63:0]         cfg_rsp_data
);

endmodule

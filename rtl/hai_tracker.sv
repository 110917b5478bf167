module hai_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [37:0]         request_block,
  input  logic                request_write,
  input  logic                request_relaxed,
  input  logic [1:0]          request_length,
  output logic                hazard,
  output logic                free_any,
  output logic [5:0]          free_entry,
  input  logic                allocate,

  input  logic                cpl_done_valid,
  input  logic [5:0]          cpl_done_entry,
  input  logic [1:0]          cpl_done_line,
  input  logic                cpl_done_poison,
  input  logic                cpl_done_last,

  input  logic                rsp_retire_valid,
  input  logic [5:0]          rsp_retire_entry,

  output logic [63:0]         entry_valid,
  output logic [63:0]         entry_write,
  output logic [63:0]         entry_relaxed,
  output logic [63:0][1:0]    entry_length,
  output logic [63:0][3:0]    entry_done,
  output logic [63:0]         entry_error,

  output logic                tracker_idle
);

endmodule

module hai_cpl (
  input  logic             clk,
  input  logic             rst,

  input  logic             mesh_cpl_valid,
  input  logic [63:0]      mesh_cpl_hdr,
  input  logic [511:0]     mesh_cpl_data,
  output logic             mesh_cpl_crd_rtn,
  output logic             mesh_cfg_crd_rtn,

  input  logic [63:0]      entry_valid,
  input  logic [63:0]      entry_write,
  input  logic [63:0][1:0] entry_length,
  input  logic [63:0][3:0] entry_done,

  output logic             cpl_done_valid,
  output logic [5:0]       cpl_done_entry,
  output logic [1:0]       cpl_done_line,
  output logic             cpl_done_poison,
  output logic             cpl_done_last,
  output logic             cpl_unexpected,

  output logic             cfg_wr_valid,
  output logic             cfg_rd_valid,
  output logic [7:0]       cfg_addr,
  output logic [7:0]       cfg_tag,
  output logic [63:0]      cfg_wdata,

  output logic             rdbuf_write_valid,
  output logic [1:0]       rdbuf_write_bank,
  output logic [5:0]       rdbuf_write_address,
  output logic [511:0]     rdbuf_write_data,

  output logic             sts_rf_wen,
  output logic [5:0]       sts_rf_waddr,
  output logic [63:0]      sts_rf_wdata,
  output logic [63:0]      sts_rf_wmask,

  output logic             ready_push_valid,
  output logic [5:0]       ready_push_entry
);

endmodule

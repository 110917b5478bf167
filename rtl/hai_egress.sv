module hai_egress (
  input  logic                clk,
  input  logic                rst,

  input  logic                issue_fire,
  input  logic                line_load,
  input  logic                line_write,
  input  logic [63:0]         line_header,
  input  logic [511:0]        data_head,

  input  logic                cfg_rsp_valid,
  input  logic [7:0]          cfg_rsp_addr,
  input  logic [7:0]          cfg_rsp_tag,
  input  logic [63:0]         cfg_rsp_data,

  output logic                mesh_req_valid,
  output logic [63:0]         mesh_req_hdr,
  output logic [511:0]        mesh_req_data
);

endmodule

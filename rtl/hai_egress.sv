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

  // the issue stage never fires while a configuration response is here
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_req_valid <= 1'b0;
    end else begin
      mesh_req_valid <= issue_fire | cfg_rsp_valid;
    end
  end

  // header and data follow the waiting line, so the late fire only reaches valid
  always_ff @(posedge clk) begin
    if (cfg_rsp_valid) begin
      mesh_req_hdr <= {46'd0, cfg_rsp_tag, cfg_rsp_addr, 2'd2};
      mesh_req_data <= {448'd0, cfg_rsp_data};
    end else if (line_load) begin
      mesh_req_hdr <= line_header;
      mesh_req_data <= line_write ? data_head : 512'd0;
    end
  end

endmodule

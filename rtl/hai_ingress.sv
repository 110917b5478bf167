module hai_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ioa_req_valid,
  output logic         ioa_req_ready,
  input  logic [63:0]  ioa_req_hdr,
  input  logic [511:0] ioa_req_data,

  input  logic         hold,

  output logic         slot_valid,
  output logic [63:0]  slot_header,
  input  logic         slot_take,

  output logic         data_ready,
  output logic [511:0] data_head,
  input  logic         data_pop,

  output logic         dropped_beat,
  output logic         ingress_idle
);

endmodule

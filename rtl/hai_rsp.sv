module hai_rsp #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              ready_push_valid,
  input  logic [5:0]        ready_push_entry,

  input  logic [63:0][1:0]  entry_length,
  input  logic [63:0]       entry_error,

  output logic              rdbuf_read_valid,
  output logic [1:0]        rdbuf_read_bank,
  output logic [5:0]        rdbuf_read_address,
  input  logic [3:0][511:0] rdbuf_read_data,
  input  logic [3:0]        rdbuf_bank_held,

  output logic              hdr_rf_ren,
  output logic [5:0]        hdr_rf_raddr,
  input  logic [63:0]       hdr_rf_rdata,

  output logic              sts_rf_ren,
  output logic [5:0]        sts_rf_raddr,
  input  logic [63:0]       sts_rf_rdata,

  output logic              ioa_rsp_valid,
  input  logic              ioa_rsp_ready,
  output logic [63:0]       ioa_rsp_hdr,
  output logic [511:0]      ioa_rsp_data,

  output logic              rsp_retire_valid,
  output logic [5:0]        rsp_retire_entry
);

endmodule

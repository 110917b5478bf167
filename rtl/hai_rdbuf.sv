module hai_rdbuf (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [1:0]         write_bank,
  input  logic [5:0]         write_address,
  input  logic [511:0]       write_data,

  input  logic               read_valid,
  input  logic [1:0]         read_bank,
  input  logic [5:0]         read_address,
  output logic [3:0][511:0]  read_data,

  output logic [3:0]         bank_held
);

endmodule

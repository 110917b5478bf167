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

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         write_here;
    logic         read_here;
    logic         hold_write;
    logic         hold_clk;
    logic [5:0]   held_address;
    logic [511:0] held_data;
    logic         macro_enable;
    logic         macro_write;
    logic [5:0]   macro_address;
    logic [511:0] macro_data;

    assign write_here = write_valid && write_bank == bank;
    assign read_here = read_valid && read_bank == bank;

    // clash rule
    // An empty holding register lets the read win and takes the write. A full one always
    // drains into the bank, and the response side issues no read to the bank meanwhile.
    assign hold_write = write_here && (bank_held[bank] || read_here);

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_held[bank] <= 1'b0;
      end else begin
        bank_held[bank] <= hold_write;
      end
    end

    // holding register
    hai_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_write),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_address <= write_address;
      held_data <= write_data;
    end

    // bank port
    assign macro_enable = bank_held[bank] || read_here || write_here;
    assign macro_write = bank_held[bank] || !read_here;
    assign macro_address = bank_held[bank] ? held_address : read_here ? read_address : write_address;
    assign macro_data = bank_held[bank] ? held_data : write_data;

    hai_sram_64x256 u_low (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_data[255:0]),
      .read_data    (read_data[bank][255:0])
    );

    hai_sram_64x256 u_high (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (macro_write),
      .address      (macro_address),
      .write_data   (macro_data[511:256]),
      .read_data    (read_data[bank][511:256])
    );

    read_while_held : assert property (@(posedge clk) disable iff (rst) !(read_here && bank_held[bank]));
  end

endmodule

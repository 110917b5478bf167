module hai_rdbuf (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 write_valid,
  input  logic [1:0]           write_bank,
  input  logic [5:0]           write_address,
  input  logic [511:0]         write_data,

  input  logic                 read_valid,
  input  logic [1:0]           read_bank,
  input  logic [5:0]           read_address,
  output logic [3:0][511:0]    read_data,

  output logic [3:0][1:0]      slot_valid,
  output logic [3:0][1:0][5:0] slot_address
);

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic         write_here;
    logic         read_here;
    logic         drain;
    logic         push;
    logic         load_first;
    logic         load_second;
    logic         first_clk;
    logic         second_clk;
    logic [5:0]   first_address;
    logic [511:0] first_data;
    logic [5:0]   second_address;
    logic [511:0] second_data;
    logic         macro_enable;
    logic         macro_write;
    logic [5:0]   macro_address;
    logic [511:0] macro_data;

    assign write_here = write_valid && write_bank == bank;
    assign read_here = read_valid && read_bank == bank;

    // slot rule
    // Without a read the oldest slot writes the bank, so the occupancy rises only in a cycle
    // with a read. The response side reads a bank only while its second slot is empty, so a
    // push always finds room.
    assign drain = !read_here && slot_valid[bank][0];
    assign push = write_here && (read_here || slot_valid[bank][0]);

    // The first slot always holds the oldest line, so the bank's data input chooses only
    // between it and the arriving write. A drain with both slots full moves the second down.
    assign load_first = drain ? slot_valid[bank][1] || push : push && !slot_valid[bank][0];
    assign load_second = push && (drain ? slot_valid[bank][1] : slot_valid[bank][0]);

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[bank] <= 2'b00;
      end else begin
        slot_valid[bank][0] <= load_first || (slot_valid[bank][0] && !drain);
        slot_valid[bank][1] <= load_second || (slot_valid[bank][1] && !drain);
      end
    end

    // holding slots
    hai_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (load_first),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_address <= slot_valid[bank][1] ? second_address : write_address;
      first_data <= slot_valid[bank][1] ? second_data : write_data;
    end

    hai_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (load_second),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_address <= write_address;
      second_data <= write_data;
    end

    assign slot_address[bank][0] = first_address;
    assign slot_address[bank][1] = second_address;

    // bank port
    assign macro_enable = read_here || slot_valid[bank][0] || write_here;
    assign macro_write = !read_here;
    assign macro_address = read_here ? read_address : slot_valid[bank][0] ? first_address : write_address;
    assign macro_data = slot_valid[bank][0] ? first_data : write_data;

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

    // slot checks
    read_while_full : assert property (@(posedge clk) disable iff (rst) !(read_here && slot_valid[bank][1]));
    second_without_first : assert property (@(posedge clk) disable iff (rst) !(slot_valid[bank][1] && !slot_valid[bank][0]));

    // An address of a bank holds one line of one entry, so a read that matches a full slot
    // would return that line's old contents.
    read_of_held_line : assert property (@(posedge clk) disable iff (rst)
      !(read_here && ((slot_valid[bank][0] && first_address == read_address) || (slot_valid[bank][1] && second_address == read_address))));
  end

endmodule

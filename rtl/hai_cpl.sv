module hai_cpl (
  input  logic             clk,
  input  logic             rst,

  input  logic             mesh_cpl_valid,
  // verilator lint_off UNUSEDSIGNAL
  // bits 63:26 of the completion header are reserved and ignored
  input  logic [63:0]      mesh_cpl_hdr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [511:0]     mesh_cpl_data,
  output logic             mesh_cpl_crd_rtn,
  output logic             mesh_cfg_crd_rtn,

  input  logic [63:0]      entry_valid,
  input  logic [63:0]      entry_write,
  input  logic [63:0][1:0] entry_length,
  input  logic [63:0][3:0] entry_done,
  input  logic             allocate,
  input  logic [5:0]       allocate_entry,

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

  logic         data_credit;
  logic         config_credit;
  logic         data_valid;
  logic         config_write;
  logic         config_read;
  logic         write_ack;
  logic [25:2]  header;
  logic [63:0]  entry_select;
  logic [511:0] data;
  logic         fresh;

  // credit return pipes
  // These flops have no reset, so a packet dropped during reset still returns its credit.
  always_ff @(posedge clk) begin
    data_credit <= mesh_cpl_valid && !mesh_cpl_hdr[1];
    config_credit <= mesh_cpl_valid && mesh_cpl_hdr[1];
    mesh_cpl_crd_rtn <= data_credit;
    mesh_cfg_crd_rtn <= config_credit;
  end

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      config_write <= 1'b0;
      config_read <= 1'b0;
    end else begin
      data_valid <= mesh_cpl_valid && !mesh_cpl_hdr[1];
      config_write <= mesh_cpl_valid && mesh_cpl_hdr[1:0] == 2'd2;
      config_read <= mesh_cpl_valid && mesh_cpl_hdr[1:0] == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    write_ack <= mesh_cpl_hdr[0];
    header <= mesh_cpl_hdr[25:2];
    entry_select <= 64'd1 << mesh_cpl_hdr[7:2];
    data <= mesh_cpl_data;
  end

  // An entry allocated in the arrival cycle is not valid for this packet,
  // though the tracker shows it valid by the time the packet is checked.
  always_ff @(posedge clk) begin
    fresh <= allocate && allocate_entry == mesh_cpl_hdr[7:2];
  end

  // configuration packets
  assign cfg_wr_valid = config_write;
  assign cfg_rd_valid = config_read;
  assign cfg_addr = header[9:2];
  assign cfg_tag = header[17:10];
  assign cfg_wdata = data[63:0];

  // completion fields
  logic [5:0]  entry;
  logic [1:0]  line;
  logic        poison;
  logic [14:0] status;

  assign entry = header[7:2];
  assign line = header[9:8];
  assign poison = header[10];
  assign status = header[25:11];

  // check against the tracker
  // The entry is decoded at the input register, so the lookups below are AND-OR reductions
  // instead of 64-way multiplexers on the late path to the tracker and the banks.
  logic       live;
  logic       entry_is_write;
  logic [1:0] length;
  logic [3:0] done;
  logic [3:0] lines_needed;
  logic [3:0] lines_done_after;
  logic       expected;
  logic       read_accepted;

  always_comb begin
    live = 1'b0;
    entry_is_write = 1'b0;
    length = 2'd0;
    done = 4'd0;
    for (int index = 0; index < 64; index++) begin
      live = live | (entry_select[index] & entry_valid[index]);
      entry_is_write = entry_is_write | (entry_select[index] & entry_write[index]);
      length = length | ({2{entry_select[index]}} & entry_length[index]);
      done = done | ({4{entry_select[index]}} & entry_done[index]);
    end
  end

  assign lines_needed = {length == 2'd3, length >= 2'd2, length != 2'd0, 1'b1};
  assign lines_done_after = done | (4'b0001 << line);

  assign expected = live && !fresh && entry_is_write == write_ack && line <= length && !done[line];
  assign read_accepted = data_valid && expected && !write_ack;

  // tracker update
  assign cpl_done_valid = data_valid && expected;
  assign cpl_done_entry = entry;
  assign cpl_done_line = line;
  assign cpl_done_poison = poison && !write_ack;
  assign cpl_done_last = (lines_done_after & lines_needed) == lines_needed;
  assign cpl_unexpected = data_valid && !expected;

  // line k of entry e goes to bank (k + e) mod 4 at address e
  assign rdbuf_write_valid = read_accepted;
  assign rdbuf_write_bank = line + entry[1:0];
  assign rdbuf_write_address = entry;
  assign rdbuf_write_data = data;

  // line status
  assign sts_rf_wen = read_accepted;
  assign sts_rf_waddr = entry;
  assign sts_rf_wdata = {4{poison, status}};
  assign sts_rf_wmask = 64'hffff << {line, 4'd0};

  // the line is in its bank or a holding slot at the same edge as the push
  assign ready_push_valid = read_accepted && cpl_done_last;
  assign ready_push_entry = entry;

endmodule

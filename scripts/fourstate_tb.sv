`timescale 1ns/1ps

module fourstate_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ioa_req_valid = 1'b0;
  logic         ioa_req_ready;
  logic [63:0]  ioa_req_hdr = '0;
  logic [511:0] ioa_req_data = '0;
  logic         ioa_rsp_valid;
  logic         ioa_rsp_ready = 1'b1;
  logic [63:0]  ioa_rsp_hdr;
  logic [511:0] ioa_rsp_data;
  logic         mesh_req_valid;
  logic [63:0]  mesh_req_hdr;
  logic [511:0] mesh_req_data;
  logic         mesh_slc_crd_valid = 1'b0;
  logic [5:0]   mesh_slc_crd_id = '0;
  logic         mesh_chn_crd_valid = 1'b0;
  logic [2:0]   mesh_chn_crd_id = '0;
  logic         mesh_cpl_valid = 1'b0;
  logic [63:0]  mesh_cpl_hdr = '0;
  logic [511:0] mesh_cpl_data = '0;
  logic         mesh_cpl_crd_rtn;
  logic         mesh_cfg_crd_rtn;
  logic         mesh_hold;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hai dut (.*);

  always #0.625 clk = ~clk;

  // control outputs, sampled between edges once rst_n is high
  logic        checking = 1'b0;
  int          unknown_cycles [7];
  string       names [7] = '{"ioa_req_ready", "ioa_rsp_valid", "mesh_req_valid",
                             "mesh_cpl_crd_rtn", "mesh_cfg_crd_rtn", "mesh_hold", "scan_out"};
  logic [15:0] values [7];

  always @(negedge clk) begin
    if (checking) begin
      values = '{{15'd0, ioa_req_ready}, {15'd0, ioa_rsp_valid}, {15'd0, mesh_req_valid},
                 {15'd0, mesh_cpl_crd_rtn}, {15'd0, mesh_cfg_crd_rtn}, {15'd0, mesh_hold}, scan_out};
      for (int i = 0; i < 7; i++) begin
        if ($isunknown(values[i])) begin
          if (unknown_cycles[i] == 0) begin
            $display("unknown %s = %b at %0t", names[i], values[i], $time);
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic configure(input logic [7:0] address, input logic [63:0] value);
    @(negedge clk);
    mesh_cpl_valid = 1'b1;
    mesh_cpl_hdr = {54'd0, address, 2'd2};
    mesh_cpl_data = {448'd0, value};
    @(negedge clk);
    mesh_cpl_valid = 1'b0;
    mesh_cpl_hdr = '0;
    mesh_cpl_data = '0;
    wait_cycles(4);
  endtask

  int waited;
  int failures;
  logic [5:0] entry;
  logic [1:0] line;

  initial begin
    $timeformat(-9, 2, " ns", 0);
    wait_cycles(12);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(16);

    // limits of eight credits
    for (int register = 0; register < 4; register++) begin
      configure(8'h10 + 8'(register), {4'd0, {10{6'd8}}});
    end
    configure(8'h14, {16'd0, {8{6'd8}}});
    configure(8'h0f, 64'd1);

    // one-line read
    @(negedge clk);
    ioa_req_valid = 1'b1;
    ioa_req_hdr = {46'h1234_5678_9a, 12'h0a5, 2'd0, 2'd0, 1'b0, 1'b0};
    waited = 0;
    while (ioa_req_ready !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    ioa_req_valid = 1'b0;
    ioa_req_hdr = '0;

    // completion for the issued line
    waited = 0;
    while (mesh_req_valid !== 1'b1 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (mesh_req_valid === 1'b1) begin
      entry = mesh_req_hdr[16:11];
      line = mesh_req_hdr[18:17];
      @(negedge clk);
      mesh_cpl_valid = 1'b1;
      mesh_cpl_hdr = {38'd0, 15'd0, 1'b0, line, entry, 2'd0};
      mesh_cpl_data = {8{64'h0123_4567_89ab_cdef}};
      @(negedge clk);
      mesh_cpl_valid = 1'b0;
      mesh_cpl_hdr = '0;
      mesh_cpl_data = '0;
      waited = 0;
      while (ioa_rsp_valid !== 1'b1 && waited < 100) begin
        @(negedge clk);
        waited++;
      end
      if (ioa_rsp_valid === 1'b1) begin
        $display("traffic: read issued on entry %0d and answered", entry);
      end else begin
        $display("traffic: read issued on entry %0d, no response in 100 cycles", entry);
      end
    end else begin
      $display("traffic: no line issued in 100 cycles");
    end
    wait_cycles(32);

    checking = 1'b0;
    failures = 0;
    for (int i = 0; i < 7; i++) begin
      $display("%-17s unknown in %0d cycles", names[i], unknown_cycles[i]);
      failures += unknown_cycles[i];
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule

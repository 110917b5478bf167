`timescale 1ns/1ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int PatternBits = 256;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ioa_req_valid = 1'b0;
  logic         ioa_req_ready;
  logic [63:0]  ioa_req_hdr = '0;
  logic [511:0] ioa_req_data = '0;
  logic         ioa_rsp_valid;
  logic         ioa_rsp_ready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  hai dut (.*);

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  int length [Chains];
  int parity [Chains];
  int longest;
  int cycles;
  int seed;

  // stream of each chain: ones, zeros, then a pattern
  localparam int MostCycles = 16384;
  logic driven [Chains][MostCycles];
  logic seen [Chains][MostCycles];

  function automatic string phase(int cycle);
    if (cycle < longest) begin
      return "ones";
    end else if (cycle < 2 * longest) begin
      return "zeros";
    end
    return "pattern";
  endfunction

  // delay and inversion that explain a chain's pattern, -1 if none
  task automatic measure(input int chain, output int found, output int inverted);
    int start;
    bit matched;
    start = 2 * longest;
    found = -1;
    inverted = 0;
    for (int delay = 1; delay < cycles - start - PatternBits && found < 0; delay++) begin
      for (int invert = 0; invert < 2 && found < 0; invert++) begin
        matched = 1'b1;
        for (int cycle = start; cycle < start + PatternBits && matched; cycle++) begin
          if (seen[chain][cycle + delay] !== (driven[chain][cycle] ^ invert[0])) begin
            matched = 1'b0;
          end
        end
        if (matched) begin
          found = delay;
          inverted = invert;
        end
      end
    end
  endtask

  int table_file;
  int fields;
  int chain;
  int chain_length;
  int inversions;
  int errors [Chains];
  int first_error [Chains];
  int expected;
  int failures;
  int found;
  int inverted;
  string table_path;

  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("SCAN FAIL: cannot read %s", table_path);
      $finish;
    end
    for (int i = 0; i < Chains; i++) begin
      length[i] = 0;
    end
    while (!$feof(table_file)) begin
      fields = $fscanf(table_file, "%d %d %d\n", chain, chain_length, inversions);
      if (fields == 3 && chain >= 0 && chain < Chains) begin
        length[chain] = chain_length;
        parity[chain] = inversions % 2;
      end else if (fields != -1) begin
        $display("SCAN FAIL: unreadable line in %s", table_path);
        $finish;
      end
    end
    $fclose(table_file);

    longest = 0;
    for (int i = 0; i < Chains; i++) begin
      if (length[i] <= 0) begin
        $display("SCAN FAIL: chain %0d missing from %s", i, table_path);
        $finish;
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = 3 * longest + PatternBits + 8;
    if (cycles > MostCycles) begin
      $display("SCAN FAIL: chains of %0d flops are longer than this bench holds", longest);
      $finish;
    end

    seed = 1;
    for (int i = 0; i < Chains; i++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < longest) begin
          driven[i][cycle] = 1'b1;
        end else if (cycle < 2 * longest || cycle >= 2 * longest + PatternBits) begin
          driven[i][cycle] = 1'b0;
        end else begin
          driven[i][cycle] = $random(seed);
        end
      end
    end

    // shift, sampling each output before the next bit goes in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < Chains; i++) begin
        seen[i][cycle] = scan_out[i];
        scan_in[i] = driven[i][cycle];
      end
    end

    // compare against the table
    failures = 0;
    for (int i = 0; i < Chains; i++) begin
      errors[i] = 0;
      first_error[i] = -1;
      for (int cycle = 0; cycle + length[i] < cycles; cycle++) begin
        expected = driven[i][cycle] ^ parity[i][0];
        if (seen[i][cycle + length[i]] !== expected[0]) begin
          if (errors[i] == 0) begin
            first_error[i] = cycle;
          end
          errors[i]++;
        end
      end
      if (errors[i] == 0) begin
        $display("chain %2d length %4d parity %0d ok", i, length[i], parity[i]);
      end else begin
        failures++;
        measure(i, found, inverted);
        $display("chain %2d length %4d parity %0d: %0d bits wrong, first in the %s phase",
                 i, length[i], parity[i], errors[i], phase(first_error[i]));
        if (found > 0) begin
          $display("chain %2d shifts as length %0d parity %0d", i, found, inverted);
        end else begin
          $display("chain %2d shifts the pattern at no length", i);
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule

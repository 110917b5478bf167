module hai_tracker #(
  parameter int TRACKER_ENTRIES = 64
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [37:0]         request_block,
  input  logic                request_write,
  input  logic                request_relaxed,
  input  logic [1:0]          request_length,
  output logic                hazard,
  output logic                free_any,
  output logic [5:0]          free_entry,
  input  logic                allocate,

  input  logic                cpl_done_valid,
  input  logic [5:0]          cpl_done_entry,
  input  logic [1:0]          cpl_done_line,
  input  logic                cpl_done_poison,
  input  logic                cpl_done_last,

  input  logic                rsp_retire_valid,
  input  logic [5:0]          rsp_retire_entry,

  output logic [63:0]         entry_valid,
  output logic [63:0]         entry_write,
  output logic [63:0]         entry_relaxed,
  output logic [63:0][1:0]    entry_length,
  output logic [63:0][3:0]    entry_done,
  output logic [63:0]         entry_error,

  output logic                tracker_idle
);

  logic [63:0] match;
  logic [63:0] free;
  logic [63:0] free_below;
  logic [63:0] free_first;
  logic [63:0] retire;
  logic        free_two;
  logic        free_after;
  logic        free_any_q;

  // free entry, find-first beside the compares
  always_comb begin
    free_below = free << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      free_below = free_below | (free_below << step);
    end
  end

  assign free_first = free & ~free_below;

  // The free flag is registered so that the wide OR stays out of the loop.
  // An allocation takes the first free entry, so one more must be left.
  assign free_two = |(free & free_below);
  assign free_after = allocate ? free_two : |free;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any_q <= 1'b1;
    end else begin
      free_any_q <= free_after | (|retire);
    end
  end

  assign free_any = free_any_q;

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < 64; e++) begin
      if (free_first[e]) begin
        free_entry = free_entry | 6'(e);
      end
    end
  end

  assign hazard = |match;
  assign tracker_idle = ~|entry_valid;

  for (genvar e = 0; e < 64; e++) begin : g_entry
    if (e < TRACKER_ENTRIES) begin : g_live
      logic        entry_clk;
      logic [37:0] block_q;
      logic        write_q;
      logic        relaxed_q;
      logic [1:0]  length_q;
      logic        valid_q;
      logic [3:0]  done_q;
      logic        error_q;
      logic        alloc;
      logic        done_hit;

      assign alloc = allocate & free_first[e];
      assign free[e] = ~valid_q;

      // block compare
      assign match[e] = valid_q & (block_q == request_block) & (write_q | request_write);

      // request fields, loaded at allocation
      hai_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc | rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        block_q <= request_block;
        length_q <= request_length;
        write_q <= request_write & ~rst;
        relaxed_q <= request_relaxed & ~rst;
      end

      // completion and retire
      assign done_hit = cpl_done_valid & (cpl_done_entry == 6'(e));
      assign retire[e] = (done_hit & cpl_done_last & write_q) | (rsp_retire_valid & (rsp_retire_entry == 6'(e)));

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else if (alloc) begin
          valid_q <= 1'b1;
        end else if (retire[e]) begin
          valid_q <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (alloc) begin
          done_q <= '0;
        end else if (done_hit) begin
          done_q[cpl_done_line] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (rst | alloc) begin
          error_q <= 1'b0;
        end else if (done_hit) begin
          error_q <= error_q | cpl_done_poison;
        end
      end

      assign entry_valid[e] = valid_q;
      assign entry_write[e] = write_q;
      assign entry_relaxed[e] = relaxed_q;
      assign entry_length[e] = length_q;
      assign entry_done[e] = done_q;
      assign entry_error[e] = error_q;
    end else begin : g_absent
      assign retire[e] = 1'b0;
      assign free[e] = 1'b0;
      assign match[e] = 1'b0;
      assign entry_valid[e] = 1'b0;
      assign entry_write[e] = 1'b0;
      assign entry_relaxed[e] = 1'b0;
      assign entry_length[e] = '0;
      assign entry_done[e] = '0;
      assign entry_error[e] = 1'b0;
    end
  end

endmodule

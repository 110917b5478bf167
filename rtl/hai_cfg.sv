module hai_cfg (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                cfg_wr_valid,
  input  logic                cfg_rd_valid,
  input  logic [7:0]          cfg_addr,
  input  logic [7:0]          cfg_tag,
  // no register holds data bits 63:60
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]         cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL

  input  logic                cpl_unexpected,
  input  logic                slice_return_error,
  input  logic                channel_return_error,
  input  logic                dropped_beat,
  input  logic                pipeline_idle,

  input  logic [63:0]         entry_valid,
  input  logic [63:0]         entry_write,
  input  logic [63:0]         entry_relaxed,
  input  logic [63:0]         entry_error,

  output logic [7:0][39:0]    slice_mask,
  output logic [2:0][39:0]    channel_mask,
  output logic [1:0][39:0]    cluster_mask,
  output logic [1:0]          cluster_mode,
  output logic [39:0][5:0]    slice_limit,
  output logic [7:0][5:0]     channel_limit,
  output logic                request_stop,

  output logic                cfg_rsp_valid,
  output logic [7:0]          cfg_rsp_addr,
  output logic [7:0]          cfg_rsp_tag,
  output logic [63:0]         cfg_rsp_data
);

  // mask reset values pick address bits first + 6, + 14, + 22 and + 30
  function automatic logic [12:0][39:0] reset_masks();
    logic [12:0][39:0] masks;
    int first;
    masks = '0;
    for (int index = 0; index < 13; index++) begin
      if (index < 8) begin
        first = index;
      end else if (index < 11) begin
        first = index - 6;
      end else begin
        first = index - 5;
      end
      for (int step = 0; step < 4; step++) begin
        masks[index][first + 8 * step] = 1'b1;
      end
    end
    return masks;
  endfunction

  localparam logic [12:0][39:0] MASK_RESET = reset_masks();

  logic [12:0]       mask_write;
  logic [12:0][39:0] shadow_q;
  logic [12:0][39:0] mask_q;
  logic              mode_write;
  logic [1:0]        shadow_mode_q;
  logic [1:0]        mode_q;
  logic              commit_write;
  logic              load;
  logic              pending_next;
  logic              pending_q;
  logic              active_clk;

  logic              control_write;
  logic              enable_next;
  logic              enable_q;

  logic [4:0]            limit_write;
  logic [3:0][9:0][5:0]  slice_limit_q;
  logic [7:0][5:0]       channel_limit_q;

  logic              status_write;
  logic [2:0]        sticky_q;
  logic [2:0]        sticky_clear;
  logic [7:0]        dropped_q;
  logic [63:0]       read_value;

  // write decode
  for (genvar a = 0; a < 13; a++) begin : g_mask_write
    assign mask_write[a] = cfg_wr_valid & (cfg_addr == 8'(a));
  end

  for (genvar r = 0; r < 5; r++) begin : g_limit_write
    assign limit_write[r] = cfg_wr_valid & (cfg_addr == 8'(16 + r));
  end

  assign mode_write = cfg_wr_valid & (cfg_addr == 8'h0d);
  assign commit_write = cfg_wr_valid & (cfg_addr == 8'h0e);
  assign control_write = cfg_wr_valid & (cfg_addr == 8'h0f);
  assign status_write = cfg_wr_valid & (cfg_addr == 8'h20);

  // shadow copies
  for (genvar a = 0; a < 13; a++) begin : g_shadow
    logic        shadow_clk;
    logic [39:0] shadow_data_q;

    hai_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_write[a] | rst),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_data_q <= rst ? MASK_RESET[a] : cfg_wdata[39:0];
    end

    assign shadow_q[a] = shadow_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_mode_q <= 2'd0;
    end else if (mode_write) begin
      shadow_mode_q <= cfg_wdata[1:0];
    end
  end

  // Shadows load once nothing accepted under the old values is left. A
  // shadowed write in the load cycle misses it and waits for the next commit.
  assign load = pending_q & pipeline_idle;
  assign pending_next = commit_write | (pending_q & ~load);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
    end
  end

  hai_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (rst) begin
      mask_q <= MASK_RESET;
      mode_q <= 2'd0;
    end else begin
      mask_q <= shadow_q;
      mode_q <= shadow_mode_q;
    end
  end

  assign slice_mask = mask_q[7:0];
  assign channel_mask = mask_q[10:8];
  assign cluster_mask = mask_q[12:11];
  assign cluster_mode = mode_q;

  // credit limits, in use the cycle after the write
  for (genvar r = 0; r < 4; r++) begin : g_slice_limit
    logic             limit_clk;
    logic [9:0][5:0]  limit_q;

    hai_clock_gate u_gate (
      .clk         (clk),
      .enable      (limit_write[r] | rst),
      .test_enable (scan_en),
      .gated_clk   (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      limit_q <= rst ? 60'd0 : cfg_wdata[59:0];
    end

    assign slice_limit_q[r] = limit_q;
  end

  logic channel_limit_clk;

  hai_clock_gate u_channel_limit_gate (
    .clk         (clk),
    .enable      (limit_write[4] | rst),
    .test_enable (scan_en),
    .gated_clk   (channel_limit_clk)
  );

  always_ff @(posedge channel_limit_clk) begin
    channel_limit_q <= rst ? 48'd0 : cfg_wdata[47:0];
  end

  assign slice_limit = slice_limit_q;
  assign channel_limit = channel_limit_q;

  // ingress enable
  assign enable_next = control_write ? cfg_wdata[0] : enable_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable_next;
    end
  end

  // The stop is taken from the next pending and enable values, so the
  // registered ready drops in the same cycle as either register changes.
  assign request_stop = pending_next | ~enable_next;

  // status, an event in the clearing cycle is kept
  assign sticky_clear = status_write ? cfg_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= 3'd0;
    end else begin
      sticky_q <= {channel_return_error, slice_return_error, cpl_unexpected} | (sticky_q & ~sticky_clear);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_q <= 8'd0;
    end else if (status_write & cfg_wdata[8]) begin
      dropped_q <= {7'd0, dropped_beat};
    end else if (dropped_beat & (dropped_q != 8'hff)) begin
      dropped_q <= dropped_q + 8'd1;
    end
  end

  // read response, sent ahead of lines
  always_comb begin
    case (cfg_addr) inside
      [8'h00:8'h0c]: read_value = {24'd0, mask_q[cfg_addr[3:0]]};
      8'h0d: read_value = {62'd0, mode_q};
      8'h0f: read_value = {63'd0, enable_q};
      [8'h10:8'h13]: read_value = {4'd0, slice_limit_q[cfg_addr[1:0]]};
      8'h14: read_value = {16'd0, channel_limit_q};
      8'h20: read_value = {47'd0, pending_q, dropped_q, 5'd0, sticky_q};
      8'h21: read_value = entry_valid;
      8'h22: read_value = entry_write;
      8'h23: read_value = entry_relaxed;
      8'h24: read_value = entry_error;
      default: read_value = 64'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rsp_valid <= 1'b0;
    end else begin
      cfg_rsp_valid <= cfg_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_rd_valid) begin
      cfg_rsp_addr <= cfg_addr;
      cfg_rsp_tag <= cfg_tag;
      cfg_rsp_data <= read_value;
    end
  end

endmodule

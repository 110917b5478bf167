module hai_hash (
  input  logic                clk,
  input  logic                rst,

  input  logic                slot_valid,
  input  logic [63:0]         slot_header,
  output logic                slot_take,

  input  logic [7:0][39:0]    slice_mask,
  input  logic [2:0][39:0]    channel_mask,
  input  logic [1:0][39:0]    cluster_mask,
  input  logic [1:0]          cluster_mode,

  output logic                request_valid,
  output logic [63:0]         request_header,
  output logic [3:0][5:0]     request_slice,
  output logic [3:0][2:0]     request_channel,
  input  logic                request_done,

  output logic                hash_idle
);

  logic            first_valid_q;
  logic [63:0]     first_header_q;
  logic [12:0]     block_parity_q;
  logic [12:0][39:0] masks;
  logic [12:0]     block_parity;
  logic            first_advance;
  logic            second_advance;
  logic [3:0][5:0] line_slice;
  logic [3:0][2:0] line_channel;

  // stage advance
  assign second_advance = ~request_valid | request_done;
  assign first_advance = ~first_valid_q | second_advance;
  assign slot_take = slot_valid & first_advance;
  assign hash_idle = ~first_valid_q & ~request_valid;

  // slice folds 7:0, channel folds 10:8, cluster folds 12:11
  assign masks = {cluster_mask, channel_mask, slice_mask};

  // stage 1, block address folds shared by the four lines
  for (genvar i = 0; i < 13; i++) begin : g_fold
    assign block_parity[i] = ^(slot_header[63:26] & masks[i][39:2]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid_q <= 1'b0;
    end else if (first_advance) begin
      first_valid_q <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      first_header_q <= slot_header;
      block_parity_q <= block_parity;
    end
  end

  // stage 2, line bits 7:6 and the cluster remap
  for (genvar k = 0; k < 4; k++) begin : g_line
    localparam logic [1:0] LINE = 2'(k);

    logic [12:0] parity;
    logic [7:0]  slice_hash;
    logic [2:0]  channel_hash;
    logic [1:0]  cluster;
    logic [5:0]  scaled;
    logic [5:0]  slice_base;

    for (genvar i = 0; i < 13; i++) begin : g_bit
      assign parity[i] = block_parity_q[i] ^ (LINE[0] & masks[i][0]) ^ (LINE[1] & masks[i][1]);
    end

    assign slice_hash = parity[7:0];
    assign channel_hash = parity[10:8];

    // (h * 40) >> 8, of which (h * 20) >> 8 and (h * 10) >> 8 are shifts
    assign scaled = 6'((14'(slice_hash) * 14'd40) >> 8);

    always_comb begin
      case (cluster_mode)
        2'd0: begin
          cluster = 2'd0;
          slice_base = 6'd0;
          line_slice[k] = scaled;
          line_channel[k] = channel_hash;
        end
        2'd1: begin
          cluster = {1'b0, parity[11]};
          slice_base = cluster[0] ? 6'd20 : 6'd0;
          line_slice[k] = slice_base + {1'b0, scaled[5:1]};
          line_channel[k] = {cluster[0], channel_hash[1:0]};
        end
        default: begin
          cluster = parity[12:11];
          slice_base = {1'b0, cluster, 3'd0} + {3'd0, cluster, 1'b0};
          line_slice[k] = slice_base + {2'd0, scaled[5:2]};
          line_channel[k] = {cluster, channel_hash[0]};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (second_advance) begin
      request_valid <= first_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second_advance & first_valid_q) begin
      request_header <= first_header_q;
      request_slice <= line_slice;
      request_channel <= line_channel;
    end
  end

endmodule

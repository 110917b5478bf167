module hai_credit (
  input  logic                clk,
  input  logic                rst,

  input  logic                mesh_slc_crd_valid,
  input  logic [5:0]          mesh_slc_crd_id,
  input  logic                mesh_chn_crd_valid,
  input  logic [2:0]          mesh_chn_crd_id,

  input  logic [39:0][5:0]    slice_limit,
  input  logic [7:0][5:0]     channel_limit,

  input  logic                issue_fire,
  input  logic [5:0]          issue_slice,
  input  logic [2:0]          issue_channel,
  output logic [39:0]         slice_room,
  output logic [7:0]          channel_room,

  output logic                slice_return_error,
  output logic                channel_return_error
);

  logic       slice_return_q;
  logic [5:0] slice_return_id_q;
  logic       channel_return_q;
  logic [2:0] channel_return_id_q;
  logic [39:0] slice_taken;
  logic [7:0]  channel_taken;
  logic [47:0][5:0] limit;
  logic [47:0][5:0] used_q;
  logic [47:0] room_q;
  logic [47:0] hit;
  logic [47:0] give;
  logic [47:0] taken;
  logic        fire_q;
  logic [5:0]  fire_slice_q;
  logic [2:0]  fire_channel_q;
  logic [47:0] leaving;

  // returns registered at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      slice_return_q <= 1'b0;
      channel_return_q <= 1'b0;
    end else begin
      slice_return_q <= mesh_slc_crd_valid;
      channel_return_q <= mesh_chn_crd_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_return_id_q <= mesh_slc_crd_id;
    channel_return_id_q <= mesh_chn_crd_id;
  end

  // A line issued in the arrival cycle is already counted in used when the
  // return is checked a cycle later, but it was not yet on mesh_req_* when
  // the return arrived, so it is left out of the check.
  always_ff @(posedge clk) begin
    if (rst) begin
      fire_q <= 1'b0;
    end else begin
      fire_q <= issue_fire;
    end
  end

  always_ff @(posedge clk) begin
    fire_slice_q <= issue_slice;
    fire_channel_q <= issue_channel;
  end

  // a return that no counter takes found used at zero or named no slice
  assign slice_return_error = slice_return_q & ~|slice_taken;
  assign channel_return_error = channel_return_q & ~|channel_taken;

  // slices 0 to 39 then channels 0 to 7
  assign limit = {channel_limit, slice_limit};
  assign slice_room = room_q[39:0];
  assign channel_room = room_q[47:40];
  assign slice_taken = taken[39:0];
  assign channel_taken = taken[47:40];

  for (genvar s = 0; s < 40; s++) begin : g_slice
    assign hit[s] = issue_slice == 6'(s);
    assign give[s] = slice_return_q & (slice_return_id_q == 6'(s));
    assign leaving[s] = fire_q & (fire_slice_q == 6'(s));
  end

  for (genvar c = 0; c < 8; c++) begin : g_channel
    assign hit[40 + c] = issue_channel == 3'(c);
    assign give[40 + c] = channel_return_q & (channel_return_id_q == 3'(c));
    assign leaving[40 + c] = fire_q & (fire_channel_q == 3'(c));
  end

  for (genvar n = 0; n < 48; n++) begin : g_counter
    logic [6:0] used_below;
    logic [6:0] used_above;
    logic       room_below;
    logic       room_at;
    logic       room_above;
    logic [5:0] used_fire;
    logic [5:0] used_idle;
    logic       room_fire;
    logic       room_idle;

    assign taken[n] = give[n] & (used_q[n] > {5'd0, leaving[n]});

    // room at used - 1, used and used + 1, ready before the issue decision
    assign used_below = {1'b0, used_q[n]} - 7'd1;
    assign used_above = {1'b0, used_q[n]} + 7'd1;
    assign room_below = used_below < {1'b0, limit[n]};
    assign room_at = used_q[n] < limit[n];
    assign room_above = used_above < {1'b0, limit[n]};

    // next state with and without an issue, so the fire is the last select
    assign used_idle = taken[n] ? used_below[5:0] : used_q[n];
    assign room_idle = taken[n] ? room_below : room_at;
    assign used_fire = (hit[n] & ~taken[n]) ? used_above[5:0] : (hit[n] ? used_q[n] : used_idle);
    assign room_fire = (hit[n] & ~taken[n]) ? room_above : (hit[n] ? room_at : room_idle);

    always_ff @(posedge clk) begin
      if (rst) begin
        used_q[n] <= 6'd0;
        room_q[n] <= 1'b0;
      end else begin
        used_q[n] <= issue_fire ? used_fire : used_idle;
        room_q[n] <= issue_fire ? room_fire : room_idle;
      end
    end
  end

endmodule

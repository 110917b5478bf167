package hai_tb_pkg;

  localparam int SLICES = 40;
  localparam int CHANNELS = 8;
  localparam int ENTRY_SLOTS = 64;
  localparam int DATA_CREDITS = 8;
  localparam int CONFIG_CREDITS = 1;

  // mesh request kinds
  localparam logic [1:0] MESH_READ = 2'd0;
  localparam logic [1:0] MESH_WRITE = 2'd1;
  localparam logic [1:0] MESH_CONFIG_RESPONSE = 2'd2;

  // completion kinds
  localparam logic [1:0] COMPLETION_READ = 2'd0;
  localparam logic [1:0] COMPLETION_WRITE = 2'd1;
  localparam logic [1:0] COMPLETION_CONFIG_WRITE = 2'd2;
  localparam logic [1:0] COMPLETION_CONFIG_READ = 2'd3;

  // register addresses
  localparam logic [7:0] REGISTER_SLICE_MASK = 8'h00;
  localparam logic [7:0] REGISTER_CHANNEL_MASK = 8'h08;
  localparam logic [7:0] REGISTER_CLUSTER_MASK = 8'h0b;
  localparam logic [7:0] REGISTER_CLUSTER_MODE = 8'h0d;
  localparam logic [7:0] REGISTER_COMMIT = 8'h0e;
  localparam logic [7:0] REGISTER_CONTROL = 8'h0f;
  localparam logic [7:0] REGISTER_SLICE_LIMIT = 8'h10;
  localparam logic [7:0] REGISTER_CHANNEL_LIMIT = 8'h14;
  localparam logic [7:0] REGISTER_STATUS = 8'h20;
  localparam logic [7:0] REGISTER_ENTRY_VALID = 8'h21;
  localparam logic [7:0] REGISTER_ENTRY_WRITE = 8'h22;
  localparam logic [7:0] REGISTER_ENTRY_RELAXED = 8'h23;
  localparam logic [7:0] REGISTER_ENTRY_ERROR = 8'h24;

  // status fields
  localparam int STATUS_UNEXPECTED = 0;
  localparam int STATUS_SLICE_RETURN = 1;
  localparam int STATUS_CHANNEL_RETURN = 2;
  localparam int STATUS_PENDING = 16;

  typedef struct packed {
    logic [7:0][39:0] slice_mask;
    logic [2:0][39:0] channel_mask;
    logic [1:0][39:0] cluster_mask;
    logic [1:0] mode;
  } hash_config_t;

  class hai_request;
    int number;
    bit write;
    bit relaxed;
    int length;
    logic [11:0] tag;
    logic [37:0] block;
    longint accept_edge;
    int beats;
    logic [511:0] write_data [4];
    longint beat_edge [4];
    logic [511:0] expected_data [4];
    logic [511:0] completion_data [4];
    logic [14:0] completion_status [4];
    bit [3:0] poison;
    bit [3:0] done;
    int version_low;
    int version_high;
    bit hazard;
    int entry;
    int lines_issued;
    longint first_line_edge;
    longint last_line_edge;
    longint last_completion_edge;
    bit behind_earlier_read;
    longint first_offer_edge;
    int config_responses_before;
    int beats_taken;
  endclass

  class hai_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [511:0] line();
      logic [511:0] value;
      for (int word = 0; word < 8; word++) value[word*64 +: 64] = next();
      return value;
    endfunction
  endclass

  // unwritten line contents
  function automatic logic [511:0] initial_line(logic [39:0] line_address);
    logic [511:0] value;
    longint unsigned mixed;
    for (int word = 0; word < 8; word++) begin
      mixed = {24'h0, line_address} * 64'h9e3779b97f4a7c15 + longint'(word) * 64'hbf58476d1ce4e5b9;
      mixed = mixed ^ (mixed >> 29);
      value[word*64 +: 64] = mixed;
    end
    return value;
  endfunction

  function automatic logic [63:0] request_header(bit write, bit relaxed, int length, int beat,
                                                 logic [11:0] tag, logic [45:0] address);
    logic [63:0] header;
    header = '0;
    header[0] = write;
    header[1] = relaxed;
    header[3:2] = 2'(length);
    header[5:4] = 2'(beat);
    header[17:6] = tag;
    header[63:18] = address;
    return header;
  endfunction

  function automatic logic [63:0] config_header(logic [1:0] kind, logic [7:0] address, logic [7:0] tag);
    logic [63:0] header;
    header = '0;
    header[1:0] = kind;
    header[9:2] = address;
    header[17:10] = tag;
    return header;
  endfunction

  function automatic logic [63:0] completion_header(logic [1:0] kind, int entry, int line, bit poison,
                                                    logic [14:0] status);
    logic [63:0] header;
    header = '0;
    header[1:0] = kind;
    header[7:2] = 6'(entry);
    header[9:8] = 2'(line);
    header[10] = poison;
    header[25:11] = status;
    return header;
  endfunction

  function automatic hash_config_t reset_config();
    hash_config_t value;
    value = '0;
    for (int i = 0; i < 8; i++) begin
      value.slice_mask[i][i] = 1'b1;
      value.slice_mask[i][8 + i] = 1'b1;
      value.slice_mask[i][16 + i] = 1'b1;
      value.slice_mask[i][24 + i] = 1'b1;
    end
    for (int i = 0; i < 3; i++) begin
      value.channel_mask[i][2 + i] = 1'b1;
      value.channel_mask[i][10 + i] = 1'b1;
      value.channel_mask[i][18 + i] = 1'b1;
      value.channel_mask[i][26 + i] = 1'b1;
    end
    for (int i = 0; i < 2; i++) begin
      value.cluster_mask[i][6 + i] = 1'b1;
      value.cluster_mask[i][14 + i] = 1'b1;
      value.cluster_mask[i][22 + i] = 1'b1;
      value.cluster_mask[i][30 + i] = 1'b1;
    end
    return value;
  endfunction

  // The reset masks in another order, so a bench that never commits hashes wrongly.
  function automatic hash_config_t bring_up_config();
    hash_config_t initial_config;
    hash_config_t value;
    initial_config = reset_config();
    value = '0;
    for (int i = 0; i < 8; i++) value.slice_mask[i] = initial_config.slice_mask[(i + 3) % 8];
    for (int i = 0; i < 3; i++) value.channel_mask[i] = initial_config.channel_mask[(i + 1) % 3];
    value.cluster_mask[0] = initial_config.cluster_mask[1];
    value.cluster_mask[1] = initial_config.cluster_mask[0];
    return value;
  endfunction

  function automatic hash_config_t random_config(hai_random random, logic [1:0] mode);
    hash_config_t value;
    for (int i = 0; i < 8; i++) value.slice_mask[i] = 40'(random.next());
    for (int i = 0; i < 3; i++) value.channel_mask[i] = 40'(random.next());
    for (int i = 0; i < 2; i++) value.cluster_mask[i] = 40'(random.next());
    value.mode = mode;
    return value;
  endfunction

endpackage

module hai_mesh
  import hai_tb_pkg::*;
(
  input logic clk,
  input logic mesh_req_valid,
  input logic [63:0] mesh_req_hdr,
  input logic [511:0] mesh_req_data,
  output logic mesh_slc_crd_valid,
  output logic [5:0] mesh_slc_crd_id,
  output logic mesh_chn_crd_valid,
  output logic [2:0] mesh_chn_crd_id,
  output logic mesh_cpl_valid,
  output logic [63:0] mesh_cpl_hdr,
  output logic [511:0] mesh_cpl_data,
  input logic mesh_cpl_crd_rtn,
  input logic mesh_cfg_crd_rtn,
  input logic mesh_hold
);

  typedef struct {
    logic [63:0] header;
    logic [511:0] data;
    longint due;
    int bank;
  } packet_t;

  typedef struct {
    longint due;
    int id;
  } credit_return_t;

  hai_random random;
  longint edge_count;
  int errors;
  bit enabled;
  bit hold_registered;
  int held_cycles;

  // behaviour set by the tests
  int latency;
  int latency_spread;
  int poison_percent;
  logic [63:0] poison_entries;
  bit hold;
  logic [63:0] passing_entries;
  int release_budget;
  bit bank_order;
  bit returns_held;
  bit idle_noise;
  int credit_delay;

  logic [511:0] memory [longint];
  packet_t waiting [$];
  packet_t config_packets [$];
  packet_t injected [$];
  credit_return_t slice_returns [$];
  credit_return_t channel_returns [$];
  int extra_slice_returns [$];
  int extra_channel_returns [$];
  logic [63:0] config_response_headers [$];
  logic [63:0] config_response_values [$];
  longint config_response_edges [$];
  int data_credits;
  int config_credits;
  longint credit_due [$];
  int starved_cycles;
  packet_t last_completion;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed) + 1000);
    edge_count = 0;
    errors = 0;
    enabled = 0;
    hold_registered = 1;
    held_cycles = 0;
    latency = 20;
    latency_spread = 0;
    poison_percent = 0;
    poison_entries = 0;
    hold = 0;
    passing_entries = 0;
    release_budget = 0;
    bank_order = 0;
    returns_held = 0;
    idle_noise = 0;
    credit_delay = 0;
    starved_cycles = 0;
    data_credits = DATA_CREDITS;
    config_credits = CONFIG_CREDITS;
    mesh_slc_crd_valid = 0;
    mesh_slc_crd_id = 0;
    mesh_chn_crd_valid = 0;
    mesh_chn_crd_id = 0;
    mesh_cpl_valid = 0;
    mesh_cpl_hdr = 0;
    mesh_cpl_data = 0;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR mesh edge %0d: %s", edge_count, message);
  endtask

  function automatic bit busy();
    return waiting.size() != 0 || credit_due.size() != 0 || slice_returns.size() != 0 || channel_returns.size() != 0
        || config_packets.size() != 0 || injected.size() != 0
        || extra_slice_returns.size() != 0 || extra_channel_returns.size() != 0;
  endfunction

  task automatic insert_return(ref credit_return_t returns [$], input credit_return_t item);
    int index;
    index = returns.size();
    while (index > 0 && returns[index - 1].due > item.due) index--;
    returns.insert(index, item);
  endtask

  // Reading a missing key of an associative array adds it, so the key is tested first.
  function automatic logic [511:0] stored_line(logic [39:0] line_address);
    if (!memory.exists(longint'(line_address))) return initial_line(line_address);
    return memory[longint'(line_address)];
  endfunction

  // lines from the block
  task automatic take_line();
    packet_t packet;
    logic [1:0] kind;
    logic [39:0] line_address;
    int entry;
    int line;
    int index;
    bit poison;
    kind = mesh_req_hdr[1:0];
    if (kind == MESH_CONFIG_RESPONSE) begin
      config_response_headers.push_back(mesh_req_hdr);
      config_response_values.push_back(mesh_req_data[63:0]);
      config_response_edges.push_back(edge_count);
      return;
    end
    if (kind == 2'd3) return;
    line_address = mesh_req_hdr[58:19];
    entry = int'(mesh_req_hdr[16:11]);
    line = int'(mesh_req_hdr[18:17]);
    poison = kind == MESH_READ && (random.chance(poison_percent) || poison_entries[entry]);
    packet.header = completion_header(kind == MESH_READ ? COMPLETION_READ : COMPLETION_WRITE, entry, line,
                                      poison, 15'(random.next()));
    if (kind == MESH_READ) begin
      packet.data = stored_line(line_address);
    end else begin
      memory[longint'(line_address)] = mesh_req_data;
      packet.data = random.line();
    end
    packet.due = edge_count + latency + random.below(latency_spread + 1);
    packet.bank = (line + entry) % 4;
    index = waiting.size();
    while (index > 0 && waiting[index - 1].due > packet.due) index--;
    waiting.insert(index, packet);
    insert_return(slice_returns, '{due: packet.due, id: int'(mesh_req_hdr[7:2])});
    insert_return(channel_returns, '{due: packet.due, id: int'(mesh_req_hdr[10:8])});
  endtask

  function automatic int choose_completion(longint sample_edge, bit held);
    int chosen;
    chosen = -1;
    foreach (waiting[i]) begin
      if (waiting[i].due > sample_edge) break;
      if (held && !passing_entries[waiting[i].header[7:2]]) continue;
      if (!bank_order) return i;
      if (chosen < 0 || waiting[i].bank < waiting[chosen].bank) chosen = i;
    end
    return chosen;
  endfunction

  task automatic drive_packet(packet_t packet);
    mesh_cpl_valid = 1;
    mesh_cpl_hdr = packet.header;
    mesh_cpl_data = packet.data;
  endtask

  // one packet a cycle under credit
  task automatic drive_completion();
    longint sample_edge;
    int index;
    sample_edge = edge_count + 1;
    mesh_cpl_valid = 0;
    if (idle_noise) begin
      mesh_cpl_hdr = random.next();
      mesh_cpl_data = random.line();
    end
    if (hold_registered) return;
    if (config_packets.size() != 0 && config_credits > 0 && config_packets[0].due <= sample_edge) begin
      drive_packet(config_packets.pop_front());
      config_credits--;
      return;
    end
    if (data_credits == 0) begin
      if (injected.size() != 0 || choose_completion(sample_edge, hold && release_budget == 0) >= 0) starved_cycles++;
      return;
    end
    if (injected.size() != 0) begin
      drive_packet(injected.pop_front());
      data_credits--;
      return;
    end
    index = choose_completion(sample_edge, hold && release_budget == 0);
    if (index < 0) return;
    if (hold && !passing_entries[waiting[index].header[7:2]]) release_budget--;
    last_completion = waiting[index];
    drive_packet(waiting[index]);
    waiting.delete(index);
    data_credits--;
  endtask

  task automatic drive_returns();
    longint sample_edge;
    sample_edge = edge_count + 1;
    mesh_slc_crd_valid = 0;
    mesh_chn_crd_valid = 0;
    if (!hold_registered && extra_slice_returns.size() != 0) begin
      mesh_slc_crd_valid = 1;
      mesh_slc_crd_id = 6'(extra_slice_returns.pop_front());
    end else if (!hold_registered && !returns_held && slice_returns.size() != 0 && slice_returns[0].due <= sample_edge) begin
      mesh_slc_crd_valid = 1;
      mesh_slc_crd_id = 6'(slice_returns.pop_front().id);
    end
    if (!hold_registered && extra_channel_returns.size() != 0) begin
      mesh_chn_crd_valid = 1;
      mesh_chn_crd_id = 3'(extra_channel_returns.pop_front());
    end else if (!hold_registered && !returns_held && channel_returns.size() != 0 && channel_returns[0].due <= sample_edge) begin
      mesh_chn_crd_valid = 1;
      mesh_chn_crd_id = 3'(channel_returns.pop_front().id);
    end
    if (idle_noise && !mesh_slc_crd_valid) mesh_slc_crd_id = 6'(random.next());
    if (idle_noise && !mesh_chn_crd_valid) mesh_chn_crd_id = 3'(random.next());
  endtask

  // The return pipe is not reset, so its output counts only once the bench has driven it
  // for two cycles. An unknown mesh_hold counts as high.
  always @(posedge clk) begin
    edge_count++;
    hold_registered = mesh_hold !== 1'b0;
    if (hold_registered) held_cycles++;
    if (edge_count >= 3) begin
      if (mesh_cpl_crd_rtn) credit_due.push_back(edge_count + credit_delay);
      while (credit_due.size() != 0 && credit_due[0] <= edge_count) begin
        void'(credit_due.pop_front());
        data_credits++;
      end
      if (mesh_cfg_crd_rtn) config_credits++;
      if (data_credits > DATA_CREDITS) begin
        fail("more data credits returned than packets sent");
        data_credits = DATA_CREDITS;
      end
      if (config_credits > CONFIG_CREDITS) begin
        fail("more configuration credits returned than packets sent");
        config_credits = CONFIG_CREDITS;
      end
    end
    if (enabled && mesh_req_valid) take_line();
  end

  always @(negedge clk) begin
    drive_completion();
    drive_returns();
  end

endmodule

module hai_tb;
  import hai_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic rst_n;
  logic ioa_req_valid;
  logic ioa_req_ready;
  logic [63:0] ioa_req_hdr;
  logic [511:0] ioa_req_data;
  logic ioa_rsp_valid;
  logic ioa_rsp_ready;
  logic [63:0] ioa_rsp_hdr;
  logic [511:0] ioa_rsp_data;
  logic mesh_req_valid;
  logic [63:0] mesh_req_hdr;
  logic [511:0] mesh_req_data;
  logic mesh_slc_crd_valid;
  logic [5:0] mesh_slc_crd_id;
  logic mesh_chn_crd_valid;
  logic [2:0] mesh_chn_crd_id;
  logic mesh_cpl_valid;
  logic [63:0] mesh_cpl_hdr;
  logic [511:0] mesh_cpl_data;
  logic mesh_cpl_crd_rtn;
  logic mesh_cfg_crd_rtn;
  logic mesh_hold;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hai dut (
    .clk(clk),
    .rst_n(rst_n),
    .ioa_req_valid(ioa_req_valid),
    .ioa_req_ready(ioa_req_ready),
    .ioa_req_hdr(ioa_req_hdr),
    .ioa_req_data(ioa_req_data),
    .ioa_rsp_valid(ioa_rsp_valid),
    .ioa_rsp_ready(ioa_rsp_ready),
    .ioa_rsp_hdr(ioa_rsp_hdr),
    .ioa_rsp_data(ioa_rsp_data),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_hdr(mesh_req_hdr),
    .mesh_req_data(mesh_req_data),
    .mesh_slc_crd_valid(mesh_slc_crd_valid),
    .mesh_slc_crd_id(mesh_slc_crd_id),
    .mesh_chn_crd_valid(mesh_chn_crd_valid),
    .mesh_chn_crd_id(mesh_chn_crd_id),
    .mesh_cpl_valid(mesh_cpl_valid),
    .mesh_cpl_hdr(mesh_cpl_hdr),
    .mesh_cpl_data(mesh_cpl_data),
    .mesh_cpl_crd_rtn(mesh_cpl_crd_rtn),
    .mesh_cfg_crd_rtn(mesh_cfg_crd_rtn),
    .mesh_hold(mesh_hold),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hai_ref scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .ioa_req_valid(ioa_req_valid),
    .ioa_req_ready(ioa_req_ready),
    .ioa_req_hdr(ioa_req_hdr),
    .ioa_req_data(ioa_req_data),
    .ioa_rsp_valid(ioa_rsp_valid),
    .ioa_rsp_ready(ioa_rsp_ready),
    .ioa_rsp_hdr(ioa_rsp_hdr),
    .ioa_rsp_data(ioa_rsp_data),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_hdr(mesh_req_hdr),
    .mesh_req_data(mesh_req_data),
    .mesh_slc_crd_valid(mesh_slc_crd_valid),
    .mesh_slc_crd_id(mesh_slc_crd_id),
    .mesh_chn_crd_valid(mesh_chn_crd_valid),
    .mesh_chn_crd_id(mesh_chn_crd_id),
    .mesh_cpl_valid(mesh_cpl_valid),
    .mesh_cpl_hdr(mesh_cpl_hdr),
    .mesh_cpl_data(mesh_cpl_data),
    .mesh_cpl_crd_rtn(mesh_cpl_crd_rtn),
    .mesh_cfg_crd_rtn(mesh_cfg_crd_rtn),
    .mesh_hold(mesh_hold)
  );

  hai_mesh mesh (
    .clk(clk),
    .mesh_req_valid(mesh_req_valid),
    .mesh_req_hdr(mesh_req_hdr),
    .mesh_req_data(mesh_req_data),
    .mesh_slc_crd_valid(mesh_slc_crd_valid),
    .mesh_slc_crd_id(mesh_slc_crd_id),
    .mesh_chn_crd_valid(mesh_chn_crd_valid),
    .mesh_chn_crd_id(mesh_chn_crd_id),
    .mesh_cpl_valid(mesh_cpl_valid),
    .mesh_cpl_hdr(mesh_cpl_hdr),
    .mesh_cpl_data(mesh_cpl_data),
    .mesh_cpl_crd_rtn(mesh_cpl_crd_rtn),
    .mesh_cfg_crd_rtn(mesh_cfg_crd_rtn),
    .mesh_hold(mesh_hold)
  );

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_TOGGLE = 3;

  hai_random random;
  real period_ns;
  string test_name;
  int seed;
  int max_cycles;
  int error_limit;
  longint cycle;
  int errors;

  // clock and watchdog
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 20000;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 8;
    repeat (max_cycles) @(posedge clk);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", max_cycles, test_name);
    $finish;
  end

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endtask

  // I/O agent
  logic [63:0] beat_header [$];
  logic [511:0] beat_data [$];
  int beat_gap [$];
  bit request_taken;
  int ready_mode;
  int ready_percent;
  logic [11:0] next_tag;
  longint last_accept_cycle;

  always @(posedge clk) begin
    cycle++;
    request_taken = ioa_req_valid && ioa_req_ready;
    if (request_taken) last_accept_cycle = cycle;
  end

  always @(negedge clk) begin
    if (request_taken && beat_header.size() != 0) begin
      void'(beat_header.pop_front());
      void'(beat_data.pop_front());
      void'(beat_gap.pop_front());
    end
    request_taken = 0;
    if (beat_header.size() != 0 && beat_gap[0] > 0) begin
      beat_gap[0]--;
      ioa_req_valid = 0;
    end else if (beat_header.size() != 0) begin
      ioa_req_valid = 1;
      ioa_req_hdr = beat_header[0];
      ioa_req_data = beat_data[0];
    end else begin
      ioa_req_valid = 0;
    end
    case (ready_mode)
      READY_HIGH: ioa_rsp_ready = 1;
      READY_RANDOM: ioa_rsp_ready = random.chance(ready_percent);
      READY_LOW: ioa_rsp_ready = 0;
      default: ioa_rsp_ready = !ioa_rsp_ready;
    endcase
  end

  function automatic logic [45:0] random_block();
    logic [63:0] value;
    value = random.next();
    return {value[45:8], 8'h00};
  endfunction

  task automatic send_read(logic [45:0] address, int length, int gap = 0, bit relaxed = 0);
    beat_header.push_back(request_header(0, relaxed, length, 0, next_tag, address));
    beat_data.push_back(random.line());
    beat_gap.push_back(gap);
    next_tag++;
  endtask

  task automatic send_write(logic [45:0] address, int length, int gap = 0, bit relaxed = 0);
    for (int beat = 0; beat <= length; beat++) begin
      beat_header.push_back(request_header(1, relaxed, length, beat, next_tag, address));
      beat_data.push_back(random.line());
      beat_gap.push_back(beat == 0 ? gap : 0);
    end
    next_tag++;
  endtask

  task automatic send_beat(logic [63:0] header, int gap = 0);
    beat_header.push_back(header);
    beat_data.push_back(random.line());
    beat_gap.push_back(gap);
  endtask

  task automatic send_random(logic [45:0] address, int write_percent);
    int length;
    bit relaxed;
    length = random.below(4);
    relaxed = random.chance(50);
    if (random.chance(write_percent)) send_write(address, length, 0, relaxed);
    else send_read(address, length, 0, relaxed);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit);
    int waited;
    waited = 0;
    while (beat_header.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("request beats not accepted in time");
        return;
      end
    end
  endtask

  function automatic bit idle();
    return beat_header.size() == 0 && scoreboard.live.size() == 0 && scoreboard.config_reads.size() == 0
        && !mesh.busy();
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!idle()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d requests live, %0d beats waiting, %0d completions waiting",
                       scoreboard.live.size(), beat_header.size(), mesh.waiting.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  // configuration agent
  logic [7:0] config_tag;

  // A packet with a due edge reaches the block at that edge, if it has the credit by then.
  task automatic config_write(logic [7:0] address, logic [63:0] value, longint due = 0);
    mesh.config_packets.push_back('{header: config_header(COMPLETION_CONFIG_WRITE, address, config_tag),
                                    data: {448'h0, value}, due: due, bank: 0});
    config_tag++;
  endtask

  task automatic config_sync(int limit = 200);
    int waited;
    waited = 0;
    while (mesh.config_packets.size() != 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("configuration packets not sent in time (configuration credit not returned)");
        return;
      end
    end
    wait_cycles(3);
  endtask

  task automatic config_read_at(logic [7:0] address, output logic [63:0] value, input longint due,
                                output longint response_edge);
    logic [7:0] tag;
    int waited;
    int index;
    tag = config_tag;
    config_tag++;
    mesh.config_packets.push_back('{header: config_header(COMPLETION_CONFIG_READ, address, tag),
                                    data: random.line(), due: due, bank: 0});
    value = 0;
    response_edge = -1;
    index = -1;
    waited = 0;
    while (index < 0) begin
      @(negedge clk);
      foreach (mesh.config_response_headers[i]) begin
        if (index < 0 && mesh.config_response_headers[i][17:10] == tag) index = i;
      end
      waited++;
      if (index < 0 && waited > 400) begin
        fail($sformatf("no response to the configuration read of register %h", address));
        return;
      end
    end
    value = mesh.config_response_values[index];
    response_edge = mesh.config_response_edges[index];
    mesh.config_response_headers.delete(index);
    mesh.config_response_values.delete(index);
    mesh.config_response_edges.delete(index);
  endtask

  task automatic config_read(logic [7:0] address, output logic [63:0] value);
    longint response_edge;
    config_read_at(address, value, 0, response_edge);
  endtask

  task automatic write_hash(hash_config_t configuration);
    for (int i = 0; i < 8; i++) config_write(REGISTER_SLICE_MASK + 8'(i), {24'h0, configuration.slice_mask[i]});
    for (int i = 0; i < 3; i++) config_write(REGISTER_CHANNEL_MASK + 8'(i), {24'h0, configuration.channel_mask[i]});
    for (int i = 0; i < 2; i++) config_write(REGISTER_CLUSTER_MASK + 8'(i), {24'h0, configuration.cluster_mask[i]});
    config_write(REGISTER_CLUSTER_MODE, 64'(configuration.mode));
  endtask

  // after every reset
  task automatic bring_up(hash_config_t configuration);
    write_hash(configuration);
    config_write(REGISTER_COMMIT, 64'h0);
    config_write(REGISTER_CONTROL, 64'h1);
    config_sync();
  endtask

  task automatic set_limits(int slice_value, int channel_value);
    logic [63:0] value;
    value = 0;
    for (int j = 0; j < 10; j++) value[6*j +: 6] = 6'(slice_value);
    for (int n = 0; n < 4; n++) config_write(REGISTER_SLICE_LIMIT + 8'(n), value);
    value = 0;
    for (int j = 0; j < 8; j++) value[6*j +: 6] = 6'(channel_value);
    config_write(REGISTER_CHANNEL_LIMIT, value);
    config_sync();
  endtask

  task automatic wait_pending_clear(int limit);
    logic [63:0] status;
    int tries;
    tries = 0;
    forever begin
      config_read(REGISTER_STATUS, status);
      if (!status[STATUS_PENDING]) return;
      tries++;
      if (tries > limit) begin
        fail("pending did not clear");
        return;
      end
      wait_cycles(10);
    end
  endtask

  task automatic clear_status();
    config_write(REGISTER_STATUS, 64'h107);
    config_sync();
  endtask

  task automatic reset_block(int cycles);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
  endtask

  // background traffic
  bit feeding;
  int feed_gap;
  int feed_length;
  int feed_write_percent;
  int feed_depth;
  logic [45:0] block_pool [$];
  int pool_percent;

  always @(negedge clk) begin
    if (feeding && beat_header.size() < feed_depth) begin
      if (feed_length >= 0 && feed_write_percent == 0) begin
        send_read(random_block(), feed_length, feed_gap);
      end else if (feed_length >= 0) begin
        send_write(random_block(), feed_length);
      end else if (block_pool.size() != 0 && random.chance(pool_percent)) begin
        send_random(block_pool[random.below(block_pool.size())], feed_write_percent);
      end else begin
        send_random(random_block(), feed_write_percent);
      end
    end
  end

  task automatic start_feed(int length, int write_percent, int depth = 4);
    feed_length = length;
    feed_write_percent = write_percent;
    feed_depth = depth;
    feeding = 1;
  endtask

  task automatic stop_feed();
    feeding = 0;
  endtask

  // Lowering the mesh latency at full rate would leave a queue of completions that never drains,
  // so the tuning starts below the target round trip and only raises the latency. With a spread
  // the average is noisy, so each pass closes half the remaining gap over a longer window and
  // the tuning stops within two cycles of the target.
  task automatic tune_round_trip(int target, int settle, int passes = 3);
    real average;
    int step;
    for (int pass = 0; pass < passes; pass++) begin
      scoreboard.round_trip_sum = 0;
      scoreboard.round_trip_count = 0;
      wait_cycles(settle);
      if (scoreboard.round_trip_count == 0) begin
        fail("no reads completed while tuning the round trip");
        return;
      end
      average = real'(scoreboard.round_trip_sum) / real'(scoreboard.round_trip_count);
      step = int'(real'(target) - average);
      if (passes > 3 && step <= 2) return;
      if (passes > 3) step = (step + 1) / 2;
      if (step <= 0) return;
      mesh.latency = mesh.latency + step;
      wait_cycles(target + 20);
    end
  endtask

  task automatic measure_window(string prefix, int cycles, int target);
    longint lines_start;
    longint beats_start;
    longint held_start;
    longint idle_start;
    longint lifetime_sum_start;
    longint lifetime_count_start;
    longint occupancy_start;
    longint start_cycle;
    real start_ns;
    real average;
    real window;
    scoreboard.round_trip_sum = 0;
    scoreboard.round_trip_count = 0;
    lines_start = scoreboard.lines_issued;
    beats_start = scoreboard.response_beats;
    held_start = scoreboard.response_starts_held;
    idle_start = scoreboard.response_idle;
    lifetime_sum_start = scoreboard.lifetime_sum;
    lifetime_count_start = scoreboard.lifetime_count;
    occupancy_start = scoreboard.occupancy_sum;
    start_cycle = cycle;
    start_ns = $realtime;
    wait_cycles(cycles);
    window = real'(cycle - start_cycle);
    average = scoreboard.round_trip_count == 0 ? 0.0
            : real'(scoreboard.round_trip_sum) / real'(scoreboard.round_trip_count);
    $display("FIGURE %sreq_lines_per_kcycle %0d", prefix,
             int'(real'(scoreboard.lines_issued - lines_start) * 1000.0 / window));
    $display("FIGURE %srsp_lines_per_kcycle %0d", prefix,
             int'(real'(scoreboard.response_beats - beats_start) * 1000.0 / window));
    $display("FIGURE %sround_trip_cycles %0.1f", prefix, average);
    $display("FIGURE %srsp_starts_held_per_kcycle %0.1f", prefix,
             real'(scoreboard.response_starts_held - held_start) * 1000.0 / window);
    $display("FIGURE %srsp_idle_per_kcycle %0.1f", prefix,
             real'(scoreboard.response_idle - idle_start) * 1000.0 / window);
    if (scoreboard.lifetime_count != lifetime_count_start) begin
      $display("FIGURE %sentry_lifetime_cycles %0.1f", prefix,
               real'(scoreboard.lifetime_sum - lifetime_sum_start) / real'(scoreboard.lifetime_count - lifetime_count_start));
    end
    $display("FIGURE %sentries_in_use %0.1f", prefix, real'(scoreboard.occupancy_sum - occupancy_start) / window);
    $display("NOTE %swindow of %0d cycles from %0.1f ns to %0.1f ns, target round trip %0d, mesh latency %0d to %0d",
             prefix, cycle - start_cycle, start_ns, $realtime, target, mesh.latency,
             mesh.latency + mesh.latency_spread);
    if (prefix == "") begin
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", $realtime);
    end
  endtask

  // sustained 256-byte reads
  // With a spread every line's mesh latency is drawn on its own, uniform over the average
  // plus or minus the spread, so completions of one read return out of order.
  task automatic test_workload();
    int round_trip;
    int spread;
    int window;
    int average_latency;
    string prefix;
    if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = 250;
    if (!$value$plusargs("spread=%d", spread)) spread = 0;
    if (!$value$plusargs("window=%d", window)) window = 3000;
    if (!$value$plusargs("latency=%d", average_latency)) average_latency = 0;
    prefix = spread == 0 ? "" : $sformatf("spread%0d_", spread);
    set_limits(63, 63);
    mesh.latency = round_trip - 40 - 2 * spread < 2 ? 2 : round_trip - 40 - 2 * spread;
    mesh.latency_spread = 2 * spread;
    start_feed(3, 0);
    wait_cycles(round_trip + 40);
    if (average_latency > 0) begin
      mesh.latency = average_latency - spread;
      wait_cycles(2 * round_trip);
    end else if (spread == 0) begin
      tune_round_trip(round_trip, 200);
    end else begin
      tune_round_trip(round_trip, 600 + 8 * spread, 8);
    end
    measure_window(prefix, window, round_trip);
    stop_feed();
  endtask

  // 64- and 128-byte reads
  task automatic test_short();
    int round_trip;
    set_limits(63, 63);
    round_trip = 40;
    mesh.latency = round_trip - 20;
    start_feed(0, 0);
    wait_cycles(round_trip + 20);
    tune_round_trip(round_trip, 100);
    measure_window("short64_", 1500, round_trip);
    stop_feed();
    wait_idle(1000);

    round_trip = 80;
    mesh.latency = round_trip - 24;
    start_feed(1, 0);
    wait_cycles(round_trip + 20);
    tune_round_trip(round_trip, 150);
    measure_window("short128_", 1500, round_trip);
    stop_feed();
    wait_idle(1000);
  endtask

  task automatic wait_tracker_settled(output int filled);
    int waited;
    waited = 0;
    filled = scoreboard.allocated_count;
    while (waited < 40) begin
      @(negedge clk);
      waited++;
      if (scoreboard.allocated_count != filled) begin
        filled = scoreboard.allocated_count;
        waited = 0;
      end
    end
  endtask

  task automatic release_completion(int entry, int line);
    int index;
    index = -1;
    foreach (mesh.waiting[i]) begin
      if (index < 0 && mesh.waiting[i].header[7:2] == 6'(entry) && mesh.waiting[i].header[9:8] == 2'(line)) index = i;
    end
    if (index < 0) begin
      fail($sformatf("no completion of entry %0d line %0d waiting", entry, line));
      return;
    end
    mesh.injected.push_back(mesh.waiting[index]);
    mesh.waiting.delete(index);
  endtask

  // A one-line read starts a run of writes to its bank, and a second one-line read of that
  // bank completes inside the run, followed by two more writes to the bank.
  task automatic chain_across_completion();
    int single [$];
    int quad [$];
    int bank;
    int second;
    foreach (scoreboard.live[i]) begin
      if (scoreboard.live[i].write || scoreboard.live[i].entry < 0) continue;
      if (scoreboard.live[i].length == 0) single.push_back(scoreboard.live[i].entry);
      if (scoreboard.live[i].length == 3) quad.push_back(scoreboard.live[i].entry);
    end
    if (single.size() < 2 || quad.size() < 8) begin
      fail("too few reads held for the bank run");
      return;
    end
    bank = single[0] % 4;
    second = -1;
    for (int i = 1; i < single.size(); i++) begin
      if (second < 0 && single[i] % 4 == bank) second = single[i];
    end
    if (second < 0) begin
      fail("no second one-line read of one bank held");
      return;
    end
    release_completion(single[0], 0);
    for (int i = 0; i < 6; i++) release_completion(quad[i], (bank - quad[i] % 4 + 4) % 4);
    release_completion(second, 0);
    for (int i = 6; i < 8; i++) release_completion(quad[i], (bank - quad[i] % 4 + 4) % 4);
    while (mesh.injected.size() != 0) @(negedge clk);
  endtask

  // bank clashes
  task automatic test_bank();
    logic [63:0] mask;
    longint lines_before;
    int filled;
    longint beats_start;
    longint start_cycle;
    set_limits(63, 63);

    // only entries of bank 0 free
    mesh.latency = 10;
    mesh.hold = 1;
    for (int i = 0; i < 72; i++) send_read(random_block(), 0);
    wait_tracker_settled(filled);
    mask = 0;
    for (int entry = 0; entry < ENTRY_SLOTS; entry += 4) mask[entry] = 1;
    mesh.passing_entries = mask;
    wait_sent(1000);
    for (int i = 0; i < 160; i++) send_read(random_block(), 0);
    wait_cycles(20);
    beats_start = scoreboard.response_beats;
    start_cycle = cycle;
    wait_sent(3000);
    $display("FIGURE bank0_rsp_lines_per_kcycle %0d",
             int'(real'(scoreboard.response_beats - beats_start) * 1000.0 / real'(cycle - start_cycle)));
    mesh.passing_entries = 0;
    mesh.hold = 0;
    wait_idle(2000);

    // completions grouped by bank
    mesh.latency = 8;
    mesh.hold = 1;
    for (int i = 0; i < 24; i++) send_read(random_block(), i % 6 == 5 ? 0 : 3);
    wait_sent(500);
    wait_cycles(20);
    mesh.bank_order = 1;
    mesh.hold = 0;
    wait_idle(1000);
    mesh.bank_order = 0;

    // completions out of order
    mesh.latency = 5;
    mesh.latency_spread = 30;
    for (int i = 0; i < 200; i++) send_read(random_block(), random.below(4) == 0 ? 3 : 0);
    wait_idle(2000);

    // bank writes held across a last completion
    mesh.latency = 10;
    mesh.latency_spread = 0;
    mesh.hold = 1;
    lines_before = scoreboard.lines_issued;
    for (int i = 0; i < 12; i++) send_read(random_block(), 3);
    for (int i = 0; i < 8; i++) send_read(random_block(), 0);
    wait_lines(int'(lines_before) + 56);
    chain_across_completion();
    mesh.hold = 0;
    wait_idle(1000);

    $display("FIGURE bank_worst_first_beat_cycles %0d", scoreboard.contended_worst);
    if (scoreboard.contended_beats == 0) fail("no response met more than 2 other completions to its banks");
  endtask

  // full-rate writes
  task automatic test_writes();
    logic [45:0] written [$];
    logic [45:0] block;
    longint lines_start;
    longint start_cycle;
    set_limits(63, 63);
    mesh.latency = 60;
    mesh.latency_spread = 20;
    for (int i = 0; i < 400; i++) begin
      written.push_back(random_block());
      send_write(written[i], 3);
    end
    wait_cycles(300);
    lines_start = scoreboard.lines_issued;
    start_cycle = cycle;
    wait_cycles(1000);
    $display("FIGURE write_req_lines_per_kcycle %0d",
             int'(real'(scoreboard.lines_issued - lines_start) * 1000.0 / real'(cycle - start_cycle)));
    wait_sent(2000);
    for (int i = 0; i < 100; i++) send_write(written[random.below(written.size())], random.below(4), 0, random.chance(50));
    for (int i = 0; i < 100; i++) send_read(written[random.below(written.size())], random.below(4));
    wait_idle(3000);

    // beats after the first held back, so each line waits for its data
    for (int gap = 1; gap <= 4; gap++) begin
      block = random_block();
      for (int beat = 0; beat < 4; beat++) begin
        beat_header.push_back(request_header(1, 0, 3, beat, next_tag, block));
        beat_data.push_back(random.line());
        beat_gap.push_back(beat == 0 ? 0 : gap);
      end
      next_tag++;
    end
    wait_idle(1000);
  endtask

  // random mix over few blocks
  task automatic test_mix();
    logic [63:0] value;
    set_limits(63, 63);
    mesh.latency = 20;
    mesh.latency_spread = 100;
    mesh.poison_percent = 3;
    mesh.idle_noise = 1;
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int i = 0; i < 16; i++) block_pool.push_back(random_block());
    pool_percent = 60;
    start_feed(-1, 40, 3);
    for (int step = 0; step < 10; step++) begin
      wait_cycles(400 + random.below(200));
      if (step == 2) begin
        value = 0;
        for (int j = 0; j < 8; j++) value[6*j +: 6] = 6'(2 + random.below(8));
        config_write(REGISTER_CHANNEL_LIMIT, value);
      end
      if (step == 3) set_limits(63, 63);
      config_read(REGISTER_STATUS, value);
      config_read(REGISTER_SLICE_LIMIT + 8'(random.below(5)), value);
    end
    stop_feed();
    wait_idle(3000);
    ready_mode = READY_HIGH;
    foreach (block_pool[i]) send_read(block_pool[i], 3);
    wait_idle(1000);
  endtask

  // Every entry but one holds a write while a read of the same block waits behind it, so
  // each entry's block compare is seen to hold a request. The second pass inverts the blocks.
  task automatic sweep_block_compares(int entries);
    logic [45:0] blocks [$];
    hai_request writes [$];
    logic [63:0] held;
    int waited;
    mesh.latency = 4;
    mesh.latency_spread = 0;
    for (int pass = 0; pass < 2; pass++) begin
      mesh.hold = 1;
      mesh.passing_entries = 0;
      if (pass == 0) begin
        for (int i = 0; i < entries - 1; i++) blocks.push_back(random_block());
      end else begin
        foreach (blocks[i]) blocks[i] = {~blocks[i][45:8], 8'h00};
      end
      foreach (blocks[i]) send_write(blocks[i], 0);
      wait_sent(500);
      wait_cycles(20);
      writes.delete();
      held = 0;
      foreach (scoreboard.live[i]) begin
        writes.push_back(scoreboard.live[i]);
        held[scoreboard.live[i].entry] = 1;
      end
      if (writes.size() != entries - 1) fail($sformatf("%0d writes held for the compare sweep, expected %0d", writes.size(), entries - 1));
      mesh.passing_entries = ~held;
      foreach (writes[i]) begin
        send_read({writes[i].block, 8'h00}, 0);
        wait_cycles(10);
        held[writes[i].entry] = 0;
        mesh.passing_entries = ~held;
        waited = 0;
        while (scoreboard.live.size() > writes.size() - 1 - i) begin
          @(negedge clk);
          waited++;
          if (waited > 200) begin
            fail($sformatf("read behind the write in entry %0d did not retire", writes[i].entry));
            break;
          end
        end
      end
      mesh.hold = 0;
      wait_idle(500);
    end
  endtask

  // The second write waits on the first while its beats arrive, so the write-data FIFO fills
  // and the third write's beats must wait for room.
  task automatic writes_behind_hazard();
    logic [45:0] block;
    logic [63:0] value;
    hai_request held;
    int found;
    mesh.latency = 60;
    mesh.latency_spread = 0;
    block = random_block();
    for (int i = 0; i < 3; i++) send_write(block, 3);

    // a configuration response takes egress meanwhile
    config_read(REGISTER_STATUS, value);
    wait_cycles(30);
    found = 0;
    held = null;
    foreach (scoreboard.live[i]) begin
      if (scoreboard.live[i].block == block[45:8]) begin
        found++;
        if (found == 2) held = scoreboard.live[i];
      end
    end
    if (held == null || held.beats != 4 || held.lines_issued != 0) begin
      fail("second four-line write to one block not held on the hazard with its beats in");
    end
    send_read(block, 3);
    wait_idle(2000);
    mesh.latency = 30;
    mesh.latency_spread = 10;
  endtask

  // same-block hazards
  task automatic test_hazards();
    logic [45:0] block;
    int entries;
    set_limits(63, 63);
    mesh.latency = 30;
    mesh.latency_spread = 10;

    // read after write
    block = random_block();
    send_write(block, 3);
    send_read(block, 3);
    wait_idle(1000);

    // write after read
    block = random_block();
    ready_mode = READY_LOW;
    send_read(block, 3);
    wait_cycles(80);
    send_write(block, 3);
    wait_cycles(100);
    ready_mode = READY_HIGH;
    wait_idle(1000);
    send_read(block, 3);
    wait_idle(1000);

    // write after write
    block = random_block();
    send_write(block, 3);
    send_write(block, 1);
    send_read(block, 3);
    wait_idle(1000);

    // read after read
    block = random_block();
    send_read(block, 3);
    send_read(block, 3);
    send_read(block, 0);
    wait_idle(1000);

    // waiting request holds later ones
    mesh.latency = 100;
    block = random_block();
    send_write(block, 3);
    send_read(block, 3);
    send_read(random_block(), 3);
    send_write(random_block(), 0);
    wait_idle(2000);
    mesh.latency = 30;

    // back-to-back requests to one block
    block = random_block();
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0) send_write(block, random.below(4), 0, random.chance(50));
      else send_read(block, random.below(4), 0, random.chance(50));
    end
    wait_idle(3000);

    // responses held
    block = random_block();
    ready_mode = READY_LOW;
    send_read(block, 3);
    send_read(block, 1);
    send_write(block, 2);
    send_read(block, 3);
    wait_cycles(150);
    ready_mode = READY_HIGH;
    wait_idle(1000);

    // mixed lengths back to back
    block = random_block();
    send_write(block, 0);
    send_read(block, 3);
    send_write(block, 3);
    send_read(block, 0);
    wait_idle(1000);

    // back-to-back four-line writes
    writes_behind_hazard();

    // every entry's block compare
    mesh.hold = 1;
    for (int i = 0; i < 72; i++) send_read(random_block(), 0);
    wait_tracker_settled(entries);
    mesh.hold = 0;
    wait_idle(1000);
    sweep_block_compares(entries);

    if (scoreboard.read_after_write < 3) fail("hazard run met fewer than 3 reads after writes");
    if (scoreboard.write_after_read < 3) fail("hazard run met fewer than 3 writes after reads");
    if (scoreboard.write_after_write < 3) fail("hazard run met fewer than 3 writes after writes");
    if (scoreboard.read_after_read < 3) fail("hazard run met fewer than 3 reads after reads");
  endtask

  // With the tracker held full, two entries are freed at every position in turn, first
  // neighbours and then entry 0 with each other entry, and two one-line reads are offered back
  // to back. Both are uncontended, so each first line must leave exactly 4 cycles after
  // acceptance, however few entries are free.
  task automatic test_free_entries();
    int filled;
    int held;
    int waited;
    int lower;
    int upper;
    logic [11:0] tag;
    hai_request taken [$];
    set_limits(63, 63);
    mesh.latency = 4;
    mesh.latency_spread = 0;

    // tracker size
    mesh.hold = 1;
    for (int i = 0; i < 72; i++) send_read(random_block(), 0);
    wait_tracker_settled(filled);
    mesh.hold = 0;
    wait_idle(1000);

    // every entry held
    mesh.hold = 1;
    for (int i = 0; i < filled; i++) send_read(random_block(), 0);
    wait_sent(200);
    wait_tracker_settled(held);
    if (held != filled) fail($sformatf("%0d entries held on the second fill, %0d on the first", held, filled));

    for (int pair = 1; pair < 2 * filled - 2; pair++) begin
      upper = pair < filled ? pair : pair - filled + 2;
      lower = pair < filled ? upper - 1 : 0;
      mesh.passing_entries = (64'd1 << lower) | (64'd1 << upper);
      waited = 0;
      while (scoreboard.live.size() > filled - 2) begin
        @(negedge clk);
        waited++;
        if (waited > 200) break;
      end
      wait_cycles(8);
      mesh.passing_entries = 0;
      if (scoreboard.live.size() != filled - 2) begin
        fail($sformatf("%0d requests live after freeing entries %0d and %0d, expected %0d",
                       scoreboard.live.size(), lower, upper, filled - 2));
        break;
      end

      // two reads into the two free entries
      tag = next_tag;
      send_read(random_block(), 0);
      send_read(random_block(), 0);
      waited = 0;
      while (scoreboard.allocated_count < filled) begin
        @(negedge clk);
        waited++;
        if (waited > 50) break;
      end
      wait_cycles(2);
      taken.delete();
      foreach (scoreboard.live[i]) begin
        if (scoreboard.live[i].tag == tag || scoreboard.live[i].tag == tag + 12'd1) taken.push_back(scoreboard.live[i]);
      end
      if (taken.size() != 2 || taken[1].accept_edge != taken[0].accept_edge + 1) begin
        fail($sformatf("two reads not accepted back to back with entries %0d and %0d free", lower, upper));
        break;
      end
      foreach (taken[i]) begin
        if (taken[i].entry < 0 || taken[i].first_line_edge - taken[i].accept_edge != 4) begin
          fail($sformatf("read %0d of two, with entries %0d and %0d free, took %0d cycles from acceptance to its first line, expected 4",
                         i + 1, lower, upper,
                         taken[i].entry < 0 ? -1 : taken[i].first_line_edge - taken[i].accept_edge));
        end
      end
    end
    mesh.hold = 0;
    wait_idle(1000);
  endtask

  // One request into the only free entry, with a read of an entry vector arriving the given
  // number of cycles before its first line leaves. Two cycles before, the read still shows the
  // entry's previous request, one cycle before it shows the new one.
  task automatic read_beside_allocation(int entry, bit write, logic [7:0] address, int lead);
    logic [11:0] tag;
    logic [63:0] value;
    longint response_edge;
    longint due;
    hai_request request;
    bit expected;
    int waited;
    tag = next_tag;
    if (write) send_write(random_block(), 0, 0, 1);
    else send_read(random_block(), 0);
    request = null;
    waited = 0;
    while (request == null && waited < 20) begin
      @(negedge clk);
      waited++;
      foreach (scoreboard.live[i]) begin
        if (scoreboard.live[i].tag == tag) request = scoreboard.live[i];
      end
    end
    if (request == null) begin
      fail($sformatf("request into entry %0d not accepted", entry));
      return;
    end
    expected = lead == 2 ? !write : write;
    due = request.accept_edge + 4 - lead;
    config_read_at(address, value, due, response_edge);
    if (request.entry != entry || request.first_line_edge != due + lead || response_edge != due + 3) begin
      fail($sformatf("request into entry %0d took entry %0d with its first line %0d cycles after the read, which arrived %0d cycles late",
                     entry, request.entry, request.first_line_edge - due, response_edge - due - 3));
    end else if (value[entry] != expected) begin
      fail($sformatf("register %h bit %0d reads %b %0d cycles before the entry's first line, expected %b",
                     address, entry, value[entry], lead, expected));
    end
  endtask

  task automatic release_entry(int entry, int live_after);
    int waited;
    mesh.passing_entries = 64'd1 << entry;
    waited = 0;
    while (scoreboard.live.size() > live_after && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    mesh.passing_entries = 0;
    if (scoreboard.live.size() != live_after) fail($sformatf("entry %0d not freed", entry));
  endtask

  // Each entry in turn is the only free one. It takes a relaxed write in place of a read and
  // then a read in place of that write, with the write and relaxed vectors read beside both
  // allocations.
  task automatic test_entry_reads();
    int filled;
    logic [7:0] first;
    logic [7:0] second;
    set_limits(63, 63);
    mesh.latency = 4;
    mesh.latency_spread = 0;

    // tracker size, then every entry held by a read
    mesh.hold = 1;
    for (int i = 0; i < 72; i++) send_read(random_block(), 0);
    wait_tracker_settled(filled);
    mesh.hold = 0;
    wait_idle(1000);
    mesh.hold = 1;
    for (int i = 0; i < filled; i++) send_read(random_block(), 0);
    wait_sent(200);
    wait_tracker_settled(filled);

    for (int entry = 0; entry < filled; entry++) begin
      first = entry % 2 == 0 ? REGISTER_ENTRY_WRITE : REGISTER_ENTRY_RELAXED;
      second = entry % 2 == 0 ? REGISTER_ENTRY_RELAXED : REGISTER_ENTRY_WRITE;
      release_entry(entry, filled - 1);
      read_beside_allocation(entry, 1, first, 2);
      wait_cycles(10);
      release_entry(entry, filled - 1);
      read_beside_allocation(entry, 0, second, 1);
      wait_cycles(10);
    end
    mesh.hold = 0;
    wait_idle(1000);
  endtask

  // A return that finds its counter at zero is dropped and sets its status bit, so a counter
  // that traffic left above zero shows as a missing bit.
  task automatic return_at_zero(bit to_channel, int id);
    logic [63:0] value;
    string counter;
    counter = to_channel ? "channel" : "slice";
    if (to_channel) mesh.extra_channel_returns.push_back(id);
    else mesh.extra_slice_returns.push_back(id);
    wait_cycles(10);
    config_read(REGISTER_STATUS, value);
    if (value[2:0] != (to_channel ? 3'b100 : 3'b010)) begin
      fail($sformatf("status %h after a return to %s %0d with no line outstanding", value, counter, id));
    end
    clear_status();
  endtask

  // slice and channel credits
  task automatic test_credits();
    logic [63:0] value;
    longint lines_before;

    // zero limits
    mesh.latency = 20;
    send_read(random_block(), 3);
    send_write(random_block(), 1);
    wait_cycles(120);
    if (scoreboard.lines_issued != 0) fail("lines issued with zero limits");

    // limits of one
    set_limits(1, 1);
    wait_idle(1500);

    // limits below used
    set_limits(63, 63);
    mesh.latency = 80;
    start_feed(-1, 30, 3);
    wait_cycles(300);
    value = 0;
    for (int j = 0; j < 8; j++) value[6*j +: 6] = 6'd2;
    config_write(REGISTER_CHANNEL_LIMIT, value);
    wait_cycles(300);
    for (int n = 0; n < 4; n++) config_write(REGISTER_SLICE_LIMIT + 8'(n), 64'h0);
    config_sync();
    wait_cycles(10);
    lines_before = scoreboard.lines_issued;
    wait_cycles(100);
    if (scoreboard.lines_issued != lines_before) fail("lines issued with zero slice limits");
    set_limits(63, 63);

    // returns withheld
    wait_cycles(200);
    mesh.returns_held = 1;
    wait_cycles(300);
    mesh.returns_held = 0;
    wait_cycles(200);
    stop_feed();
    wait_idle(3000);

    // return to a slice that does not exist
    clear_status();
    return_at_zero(0, 45);
    config_read(REGISTER_STATUS, value);
    if (value[2:0] != 0) fail($sformatf("status %h after clearing", value));

    // counters still at zero
    set_limits(1, 1);
    for (int i = 0; i < 8; i++) send_read(random_block(), 3);
    wait_idle(3000);

    // one credit a slice, then one a channel, so each limit alone holds lines
    set_limits(1, 63);
    for (int i = 0; i < 8; i++) send_read(random_block(), 3);
    wait_idle(3000);
    set_limits(63, 1);
    for (int i = 0; i < 8; i++) send_read(random_block(), 3);
    wait_idle(3000);
  endtask

  // packets that arrive beside a change of the state they are checked against
  // A packet is judged against the state of its own arrival cycle, so an entry
  // allocated in that cycle is not yet valid for it, and a line issued in that
  // cycle is not yet counted in used.
  function automatic int waiting_index(int entry, int line);
    foreach (mesh.waiting[i]) begin
      if (mesh.waiting[i].header[7:2] == 6'(entry) && mesh.waiting[i].header[9:8] == 2'(line)) return i;
    end
    return -1;
  endfunction

  // A line of this kind and entry must be on mesh_req_* in the cycle that ends at
  // the next edge, or the case was not reached.
  task automatic expect_line_next(logic [1:0] kind, int entry, string what);
    @(posedge clk);
    if (!mesh_req_valid || mesh_req_hdr[1:0] != kind || int'(mesh_req_hdr[16:11]) != entry) begin
      fail($sformatf("%s: no line of entry %0d in the cycle after the duplicate, case not reached", what, entry));
    end
  endtask

  // A duplicate acknowledge of W arrives in the cycle in which W2, a write to the
  // same block, takes W's entry. It must be dropped, so that W2 waits for its own
  // acknowledge and the read R behind it returns W2's data.
  task automatic duplicate_in_write_allocation();
    logic [45:0] block;
    longint lines_before;
    int entry;
    int index;
    logic [63:0] acknowledge;
    wait_idle(1000);
    block = random_block();
    mesh.hold = 1;
    lines_before = scoreboard.lines_issued;
    send_write(block, 0);
    send_write(block, 0);
    send_read(block, 0);
    wait_lines(int'(lines_before) + 1);
    wait_cycles(10);
    if (scoreboard.lines_issued != lines_before + 1) fail("write after write issued before the first write retired");
    entry = live_entry(0);
    index = waiting_index(entry, 0);
    if (index < 0) begin
      fail("first write's acknowledge not waiting");
      return;
    end
    acknowledge = mesh.waiting[index].header;

    // acknowledge in cycle t, duplicate in t + 2, the second write's line in t + 3
    @(posedge clk);
    release_completion(entry, 0);
    repeat (2) @(posedge clk);
    mesh.injected.push_back('{header: acknowledge, data: random.line(), due: 0, bank: 0});
    @(posedge clk);
    expect_line_next(MESH_WRITE, entry, "duplicate acknowledge");
    expect_unexpected("a duplicate acknowledge in its entry's allocation cycle");

    // the second write's own acknowledge 40 cycles on, then the read
    wait_cycles(40);
    if (scoreboard.lines_issued != lines_before + 2) fail("read issued before the second write was acknowledged");
    release_completion(entry, 0);
    mesh.hold = 0;
    wait_idle(1000);
  endtask

  // A duplicate of read A's completion arrives in the cycle in which read B takes
  // A's entry, the cycle after A's last beat is taken. It must be dropped, and B
  // must return the data of its own completion.
  task automatic duplicate_in_read_allocation();
    int filled;
    int entry;
    int index;
    logic [63:0] completion;
    wait_idle(1000);
    ready_mode = READY_LOW;
    mesh.hold = 1;
    for (int i = 0; i < 64; i++) send_read(random_block(), 0);
    wait_tracker_settled(filled);
    entry = live_entry(0);
    index = waiting_index(entry, 0);
    if (index < 0) begin
      fail("first read's completion not waiting");
      return;
    end
    completion = mesh.waiting[index].header;
    release_completion(entry, 0);
    wait_cycles(20);

    // A's only beat taken in cycle T, the duplicate in T + 1, B's line in T + 2
    ready_mode = READY_HIGH;
    do @(posedge clk); while (!(ioa_rsp_valid && ioa_rsp_ready));
    mesh.injected.push_back('{header: completion, data: random.line(), due: 0, bank: 0});
    @(posedge clk);
    expect_line_next(MESH_READ, entry, "duplicate read completion");
    expect_unexpected("a duplicate read completion in its entry's allocation cycle");
    mesh.hold = 0;
    wait_idle(2000);
  endtask

  // A return arrives in the cycle in which the issue stage sends a line of the
  // same slice or channel, whose used is zero. It must be dropped as a return at
  // zero, and the line's own return later must be taken.
  task automatic return_beside_issue(bit to_channel);
    logic [45:0] block;
    logic [63:0] value;
    int id;
    string counter;
    counter = to_channel ? "channel" : "slice";
    wait_idle(1000);
    block = random_block();
    send_read(block, 0);
    do @(posedge clk); while (!(mesh_req_valid && mesh_req_hdr[1:0] == MESH_READ));
    id = to_channel ? int'(mesh_req_hdr[10:8]) : int'(mesh_req_hdr[7:2]);
    wait_idle(1000);
    clear_status();

    // accepted in cycle a, the return in a + 3, the line in a + 4
    mesh.latency = 100;
    send_read(block, 0);
    do @(posedge clk); while (!(ioa_req_valid && ioa_req_ready));
    repeat (2) @(posedge clk);
    if (to_channel) mesh.extra_channel_returns.push_back(id);
    else mesh.extra_slice_returns.push_back(id);
    @(posedge clk);
    if (!(to_channel ? mesh_chn_crd_valid : mesh_slc_crd_valid)) fail($sformatf("%s return not sent, case not reached", counter));
    @(posedge clk);
    if (!mesh_req_valid || (to_channel ? int'(mesh_req_hdr[10:8]) : int'(mesh_req_hdr[7:2])) != id) begin
      fail($sformatf("no line of %s %0d in the cycle after the return, case not reached", counter, id));
    end
    wait_cycles(10);
    config_read(REGISTER_STATUS, value);
    if (value[2:0] != (to_channel ? 3'b100 : 3'b010)) begin
      fail($sformatf("status %h after a return to %s %0d in the cycle before its line", value, counter, id));
    end
    clear_status();
    mesh.latency = 20;
    wait_idle(1000);
    config_read(REGISTER_STATUS, value);
    if (value[2:0] != 0) fail($sformatf("status %h after the line's own return to %s %0d", value, counter, id));
  endtask

  task automatic test_arrival();
    set_limits(63, 63);
    mesh.latency = 20;
    mesh.latency_spread = 0;
    duplicate_in_write_allocation();
    duplicate_in_read_allocation();
    return_beside_issue(0);
    return_beside_issue(1);
  endtask

  // The commit arrives one cycle before the request is accepted, in the same cycle or in the
  // cycle after. In each case the request must be hashed with the values from before it.
  task automatic commit_beside_request(logic [7:0] address, logic [63:0] value, int offset);
    hash_config_t old_config;
    hash_config_t new_config;
    logic [45:0] block;
    logic [11:0] tag;
    bit differs;
    int old_slice;
    int old_channel;
    int new_slice;
    int new_channel;
    int commits;
    int waited;
    longint accepted;
    old_config = scoreboard.versions[scoreboard.versions.size() - 1];
    config_write(address, value);
    config_sync();
    new_config = scoreboard.versions[scoreboard.versions.size() - 1];

    // block whose lines move
    differs = 0;
    while (!differs) begin
      block = random_block();
      for (int line = 0; line < 4; line++) begin
        scoreboard.hash_line(old_config, {block[45:8], 2'(line)}, old_slice, old_channel);
        scoreboard.hash_line(new_config, {block[45:8], 2'(line)}, new_slice, new_channel);
        if (old_slice != new_slice || old_channel != new_channel) differs = 1;
      end
    end

    commits = scoreboard.commit_edge.size();
    tag = next_tag;
    @(posedge clk);
    if (offset < 0) begin
      send_read(block, 3);
      repeat (-offset) @(posedge clk);
      config_write(REGISTER_COMMIT, 64'h0);
    end else begin
      config_write(REGISTER_COMMIT, 64'h0);
      send_read(block, 3, offset);
    end

    // arrival and acceptance
    accepted = -1;
    waited = 0;
    while (accepted < 0 || scoreboard.commit_edge.size() == commits) begin
      @(negedge clk);
      foreach (scoreboard.live[i]) begin
        if (scoreboard.live[i].tag == tag) accepted = scoreboard.live[i].accept_edge;
      end
      waited++;
      if (waited > 40) break;
    end
    if (accepted < 0 || scoreboard.commit_edge.size() == commits) begin
      fail("request or commit beside it not seen");
    end else if (accepted - scoreboard.commit_edge[commits] != offset) begin
      fail($sformatf("request accepted %0d cycles after the commit, expected %0d",
                     accepted - scoreboard.commit_edge[commits], offset));
    end
    wait_pending_clear(100);
    wait_idle(500);
  endtask

  // hash change over fourteen packets
  task automatic change_hash(hash_config_t configuration, int spacing);
    for (int i = 0; i < 8; i++) begin
      config_write(REGISTER_SLICE_MASK + 8'(i), {24'h0, configuration.slice_mask[i]});
      config_sync();
      wait_cycles(spacing);
    end
    for (int i = 0; i < 3; i++) begin
      config_write(REGISTER_CHANNEL_MASK + 8'(i), {24'h0, configuration.channel_mask[i]});
      config_sync();
      wait_cycles(spacing);
    end
    for (int i = 0; i < 2; i++) begin
      config_write(REGISTER_CLUSTER_MASK + 8'(i), {24'h0, configuration.cluster_mask[i]});
      config_sync();
      wait_cycles(spacing);
    end
    config_write(REGISTER_CLUSTER_MODE, 64'(configuration.mode));
    config_sync();
    wait_cycles(spacing);
    config_write(REGISTER_COMMIT, 64'h0);
    config_sync();
  endtask

  task automatic expect_both_hashes(string what, int old_version, int old_before);
    int new_version;
    int old_count;
    int new_count;
    new_version = scoreboard.versions.size() - 1;
    old_count = scoreboard.version_uses[old_version] - old_before;
    new_count = scoreboard.version_uses[new_version];
    $display("NOTE %s: %0d requests hashed with the old settings, %0d with the new", what, old_count, new_count);
    if (old_count < 3 || new_count < 3) fail($sformatf("%s: too few requests on one side of the hash change", what));
    if (scoreboard.committed_version != new_version) fail($sformatf("%s: settings in use are not the committed ones", what));
  endtask

  task automatic hash_change_under_traffic(string what, hash_config_t configuration, int spacing);
    int old_version;
    int old_before;
    old_version = scoreboard.committed_version;
    old_before = scoreboard.version_uses[old_version];
    change_hash(configuration, spacing);
    wait_pending_clear(200);
    wait_cycles(300);
    stop_feed();
    wait_idle(3000);
    expect_both_hashes(what, old_version, old_before);
  endtask

  // hash changes in mid-traffic
  task automatic test_hash_change();
    logic [63:0] value;
    logic [63:0] mask;
    int modes [3] = '{1, 3, 0};
    set_limits(63, 63);

    // idle block, one-line reads offered throughout
    mesh.latency = 4;
    feed_gap = 10;
    start_feed(0, 0, 1);
    wait_cycles(100);
    hash_change_under_traffic("idle block", random_config(random, 2), 6);
    feed_gap = 0;

    // busy block, full-rate four-line reads
    mesh.latency = 120;
    mesh.latency_spread = 20;
    start_feed(3, 0);
    wait_cycles(300);
    hash_change_under_traffic("busy block", random_config(random, 1), 20);

    // cluster modes with mixed traffic, responses held once
    mesh.latency = 40;
    start_feed(-1, 30, 3);
    foreach (modes[step]) begin
      wait_cycles(200);
      if (step == 1) ready_mode = READY_LOW;
      write_hash(random_config(random, 2'(modes[step])));
      config_write(REGISTER_COMMIT, 64'h0);
      config_read(REGISTER_STATUS, value);
      config_read(REGISTER_CLUSTER_MODE, value);
      config_read(REGISTER_SLICE_MASK, value);
      if (step == 1) begin
        wait_cycles(100);
        config_read(REGISTER_STATUS, value);
        if (!value[STATUS_PENDING]) fail("pending clear while responses are held");
        ready_mode = READY_HIGH;
      end
      wait_pending_clear(200);
      config_read(REGISTER_CLUSTER_MODE, value);
      if (value[1:0] != 2'(modes[step])) fail($sformatf("cluster_mode reads %0d after the load, expected %0d", value[1:0], modes[step]));
      config_read(REGISTER_CLUSTER_MASK + 8'd1, value);
    end
    wait_cycles(300);
    stop_feed();
    wait_idle(3000);

    // commits beside a request
    for (int offset = -1; offset <= 1; offset++) begin
      value = scoreboard.versions[scoreboard.versions.size() - 1].mode;
      commit_beside_request(REGISTER_CLUSTER_MODE, 64'((value + 1) % 3), offset);
      // mask bits 1:0 fold the line index, so inverting them moves lines 1 and 3
      mask = {24'h0, 40'(random.next())};
      mask[1:0] = ~scoreboard.versions[scoreboard.versions.size() - 1].slice_mask[7][1:0];
      commit_beside_request(REGISTER_SLICE_MASK + 8'd7, mask, offset);
    end
    if (scoreboard.version_loads < 8) fail($sformatf("only %0d configuration loads seen", scoreboard.version_loads));
    if (scoreboard.pending_seen < 3) fail("pending seen set fewer than 3 times");
  endtask

  // A one-line write whose acknowledge arrives at a known edge holds the load of a commit
  // until two cycles after it. Returns that load cycle, with a commit on its way.
  task automatic commit_behind_write(output longint load);
    hai_request request;
    logic [11:0] tag;
    int waited;
    tag = next_tag;
    send_write(random_block(), 0);
    request = null;
    waited = 0;
    while ((request == null || request.lines_issued == 0) && waited < 40) begin
      @(negedge clk);
      waited++;
      foreach (scoreboard.live[i]) begin
        if (scoreboard.live[i].tag == tag) request = scoreboard.live[i];
      end
    end
    load = -1;
    if (request == null || request.lines_issued == 0) begin
      fail("write ahead of the commit did not issue");
      return;
    end
    load = request.first_line_edge + mesh.latency + 2;
    config_write(REGISTER_COMMIT, 64'h0, load - 14);
  endtask

  // Reads of status and of a mask in the cycle before the load and in the load cycle, and
  // shadowed writes two cycles and one cycle before it.
  task automatic test_load_timing();
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] loaded;
    longint load;
    longint response_edge;
    set_limits(63, 63);
    mesh.latency = 30;
    mesh.latency_spread = 0;
    wait_idle(500);
    for (int offset = -1; offset <= 0; offset++) begin
      commit_behind_write(load);
      config_read_at(REGISTER_STATUS, value, load + offset, response_edge);
      if (response_edge != load + offset + 3) fail("status read not at its cycle");
      else if (value[STATUS_PENDING] != (offset < 0)) begin
        fail($sformatf("pending reads %b in the cycle %s the load", value[STATUS_PENDING], offset < 0 ? "before" : "of"));
      end
      wait_idle(200);

      loaded = scoreboard.shadowed_field(scoreboard.versions[scoreboard.committed_version], REGISTER_SLICE_MASK + 8'd7);
      mask = {24'h0, 40'(random.next())};
      config_write(REGISTER_SLICE_MASK + 8'd7, mask);
      config_sync();
      commit_behind_write(load);
      config_read_at(REGISTER_SLICE_MASK + 8'd7, value, load + offset, response_edge);
      if (response_edge != load + offset + 3) fail("mask read not at its cycle");
      else if (value != (offset < 0 ? loaded : mask)) begin
        fail($sformatf("slice_mask 7 reads %h in the cycle %s the load", value, offset < 0 ? "before" : "of"));
      end
      wait_idle(200);

      // The write's acknowledge would take the completion port in the cycle two before the
      // load, so here a held response sets the load cycle instead.
      mask = {24'h0, 40'(random.next())};
      ready_mode = READY_LOW;
      send_read(random_block(), 0);
      config_write(REGISTER_COMMIT, 64'h0);
      config_sync();
      wait_cycles(mesh.latency + 10);
      load = cycle + 6;
      config_write(REGISTER_SLICE_MASK + 8'd7, mask, load + offset - 1);
      repeat (4) @(posedge clk);
      ready_mode = READY_HIGH;
      config_sync();
      wait_idle(200);
      if (scoreboard.load_edge[scoreboard.load_edge.size() - 1] != load) fail("shadows not loaded in the cycle after the held response left");
      config_read(REGISTER_SLICE_MASK + 8'd7, value);
      if ((value == mask) != (offset < 0)) begin
        fail($sformatf("a shadowed write %0d cycles before the load %s", 1 - offset, offset < 0 ? "missed it" : "was loaded"));
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (mesh.busy()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("mesh did not drain after reset");
        return;
      end
    end
    wait_cycles(10);
  endtask

  task automatic expect_entries_clear(string what);
    logic [63:0] value;
    for (int address = REGISTER_ENTRY_VALID; address <= REGISTER_ENTRY_ERROR; address++) begin
      config_read(8'(address), value);
      if (value != 0) fail($sformatf("register %h reads %h after %s, expected zero", 8'(address), value, what));
    end
  endtask

  task automatic expect_entries_full(logic [7:0] address, int filled);
    logic [63:0] value;
    config_read(address, value);
    if (value != (64'd1 << filled) - 64'd1) fail($sformatf("register %h reads %h before the reset", address, value));
  endtask

  // Completions of lost requests are still in the mesh after a reset of the block alone,
  // so the ingress is enabled only once the mesh has drained.
  task automatic recover(int limit = 1000);
    wait_drained(limit);
    clear_status();
    bring_up(bring_up_config());
  endtask

  // reset in mid-traffic
  task automatic test_reset();
    logic [63:0] value;
    logic [45:0] block;
    int waited;
    int filled;
    int starved;
    int unexpected;
    set_limits(63, 63);
    mesh.latency = 40;

    // write cut by reset
    for (int i = 0; i < 12; i++) send_read(random_block(), 3);
    block = random_block();
    for (int beat = 0; beat < 4; beat++) begin
      beat_header.push_back(request_header(1, 0, 3, beat, next_tag, block));
      beat_data.push_back(random.line());
      beat_gap.push_back(beat == 2 ? 24 : 0);
    end
    next_tag++;
    send_read(random_block(), 3);
    waited = 0;
    while (!(scoreboard.open_write != null && scoreboard.open_write.beats == 2)) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        fail("the write to be cut was not accepted");
        break;
      end
    end

    // The limit write is offered once mesh_hold is high, so the mesh stop holds it through
    // the reset and it arms the channels afterwards.
    wait_cycles(10);
    rst_n = 0;
    wait_cycles(5);
    config_write(REGISTER_CHANNEL_LIMIT, 64'hfff);
    wait_cycles(3);
    rst_n = 1;
    wait_drained(1000);
    config_read(REGISTER_CHANNEL_LIMIT, value);
    if (value != 64'hfff) fail($sformatf("channel_limit reads %h after a write held through the reset, expected fff", value));
    config_read(REGISTER_STATUS, value);
    if (!value[STATUS_UNEXPECTED] || !value[STATUS_SLICE_RETURN]) begin
      fail($sformatf("status %h after completions and returns of lost requests, expected unexpected_cpl and slice_return_error", value));
    end
    clear_status();
    bring_up(bring_up_config());

    // dropped beats after enable
    wait_sent(200);
    wait_cycles(8);
    config_read(REGISTER_STATUS, value);
    if (value[15:8] != 8'd2) fail($sformatf("dropped_beats reads %0d after a write cut by reset, expected 2", value[15:8]));
    config_write(REGISTER_SLICE_MASK, {24'h0, 40'(random.next())});
    config_write(REGISTER_COMMIT, 64'h0);
    config_sync();
    config_read(REGISTER_STATUS, value);
    if (!value[STATUS_PENDING]) fail("pending clear while a read waits on zero slice limits");
    set_limits(63, 63);
    wait_pending_clear(100);
    wait_idle(1000);
    send_read(random_block(), 3);
    wait_idle(1000);

    // every entry relaxed and poisoned, responses held
    ready_mode = READY_LOW;
    mesh.poison_percent = 100;
    for (int i = 0; i < 44; i++) send_read(random_block(), i % 4, 0, 1);
    wait_tracker_settled(filled);
    wait_cycles(60);
    expect_entries_full(REGISTER_ENTRY_RELAXED, filled);
    expect_entries_full(REGISTER_ENTRY_ERROR, filled);
    mesh.poison_percent = 0;

    // Ready stays high until the reset's last delay stage, so requests offered as rst_n
    // falls are taken and lost with the rest.
    @(negedge clk);
    rst_n = 0;
    send_read(random_block(), 1);
    send_write(random_block(), 3);
    wait_cycles(4);
    rst_n = 1;
    ready_mode = READY_HIGH;
    wait_drained(1000);
    expect_entries_clear("a reset with every entry relaxed and poisoned");

    // The configuration credit of the commit must come back before the load, or the
    // limit write behind it never arrives and the read waits for ever.
    clear_status();
    bring_up(bring_up_config());
    send_read(random_block(), 1);
    wait_cycles(20);
    config_write(REGISTER_SLICE_MASK + 8'd1, {24'h0, 40'(random.next())});
    config_write(REGISTER_COMMIT, 64'h0);
    config_read(REGISTER_STATUS, value);
    if (!value[STATUS_PENDING]) fail("pending clear while the first read after reset waits on zero limits");
    set_limits(63, 63);
    wait_pending_clear(100);
    wait_idle(1000);

    // reset during full-rate writes
    start_feed(3, 100, 4);
    wait_cycles(150);
    reset_block(6);
    wait_cycles(40);
    stop_feed();
    recover();
    set_limits(63, 63);
    wait_idle(1000);
    for (int i = 0; i < 10; i++) send_read(random_block(), random.below(4));
    wait_idle(1000);

    // acknowledges held through the reset
    mesh.latency = 10;
    mesh.hold = 1;
    for (int i = 0; i < 44; i++) send_write(random_block(), 0, 0, 1);
    wait_tracker_settled(filled);
    expect_entries_full(REGISTER_ENTRY_WRITE, filled);
    expect_entries_full(REGISTER_ENTRY_RELAXED, filled);
    unexpected = scoreboard.unexpected_completions;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(5);
    mesh.hold = 0;
    wait_cycles(1);
    rst_n = 1;
    wait_drained(1000);
    if (scoreboard.unexpected_completions - unexpected < filled) begin
      fail($sformatf("%0d write acknowledges taken as unexpected after the reset, expected %0d",
                     scoreboard.unexpected_completions - unexpected, filled));
    end
    expect_entries_clear("a reset with every entry holding a relaxed write");
    clear_status();
    bring_up(bring_up_config());
    set_limits(63, 63);

    // Returned credits wait five more cycles at the mesh stop, so full-rate reads need
    // every one of the 8 data credits.
    mesh.credit_delay = 5;
    mesh.latency = 30;
    starved = mesh.starved_cycles;
    start_feed(3, 0);
    wait_cycles(400);
    stop_feed();
    if (mesh.starved_cycles != starved) begin
      fail($sformatf("completions waited %0d cycles for a data credit after the reset", mesh.starved_cycles - starved));
    end
    wait_idle(1000);
    mesh.credit_delay = 0;
  endtask

  // response backpressure
  task automatic test_backpressure();
    set_limits(63, 63);
    mesh.latency = 40;
    mesh.latency_spread = 20;
    start_feed(-1, 20, 3);
    ready_mode = READY_LOW;
    wait_cycles(400);
    ready_mode = READY_HIGH;
    wait_cycles(40);
    ready_mode = READY_LOW;
    wait_cycles(250);
    ready_mode = READY_TOGGLE;
    wait_cycles(300);
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_cycles(500);
    ready_mode = READY_HIGH;
    stop_feed();
    wait_idle(3000);
  endtask

  task automatic expect_unexpected(string what);
    logic [63:0] value;
    while (mesh.injected.size() != 0) @(negedge clk);
    wait_cycles(8);
    config_read(REGISTER_STATUS, value);
    if (!value[STATUS_UNEXPECTED]) fail($sformatf("unexpected_cpl clear after %s", what));
    clear_status();
    config_read(REGISTER_STATUS, value);
    if (value[STATUS_UNEXPECTED]) fail($sformatf("unexpected_cpl still set after clearing (%s)", what));
  endtask

  function automatic int live_entry(int index);
    return scoreboard.live[index].entry;
  endfunction

  task automatic wait_lines(int count);
    int waited;
    waited = 0;
    while (scoreboard.lines_issued < count) begin
      @(negedge clk);
      waited++;
      if (waited > 500) begin
        fail("lines not issued in time");
        return;
      end
    end
    wait_cycles(2);
  endtask

  // poisoned, unexpected and duplicate completions
  task automatic test_errors();
    logic [63:0] value;
    logic [63:0] header;
    longint lines_before;
    int entry;
    set_limits(63, 63);
    mesh.latency = 30;
    mesh.latency_spread = 10;

    // poisoned lines
    mesh.poison_percent = 30;
    for (int i = 0; i < 60; i++) send_read(random_block(), random.below(4));
    wait_idle(2000);
    mesh.poison_percent = 0;

    // poisoned lines in alternate entries
    for (int pass = 0; pass < 2; pass++) begin
      mesh.poison_entries = pass == 0 ? 64'h5555_5555_5555_5555 : 64'haaaa_aaaa_aaaa_aaaa;
      ready_mode = READY_LOW;
      for (int i = 0; i < 64; i++) send_read(random_block(), random.below(4));
      wait_cycles(300);
      for (int address = REGISTER_ENTRY_VALID; address <= REGISTER_ENTRY_ERROR; address++) config_read(8'(address), value);
      ready_mode = READY_HIGH;
      wait_idle(2000);
    end
    mesh.poison_entries = 0;

    // entry error bits
    ready_mode = READY_LOW;
    mesh.poison_percent = 100;
    send_read(random_block(), 3);
    wait_cycles(60);
    mesh.poison_percent = 0;
    send_read(random_block(), 1);
    wait_cycles(60);
    config_read(REGISTER_ENTRY_ERROR, value);
    if (value == 0) fail("no entry error bit set for a poisoned read");
    config_read(REGISTER_ENTRY_VALID, value);
    ready_mode = READY_HIGH;
    wait_idle(1000);

    // entry not valid
    mesh.injected.push_back('{header: completion_header(COMPLETION_READ, 7, 0, 0, 15'h1234), data: random.line(), due: 0, bank: 0});
    expect_unexpected("a completion to an idle entry");

    // wrong kind and line
    mesh.hold = 1;
    lines_before = scoreboard.lines_issued;
    send_read(random_block(), 0);
    wait_lines(int'(lines_before) + 1);
    entry = live_entry(0);
    mesh.injected.push_back('{header: completion_header(COMPLETION_WRITE, entry, 0, 0, 0), data: random.line(), due: 0, bank: 0});
    expect_unexpected("a write acknowledge to a read entry");
    mesh.injected.push_back('{header: completion_header(COMPLETION_READ, entry, 2, 0, 0), data: random.line(), due: 0, bank: 0});
    expect_unexpected("a completion for a line above the length");
    mesh.hold = 0;
    wait_idle(1000);

    // duplicates
    ready_mode = READY_LOW;
    mesh.hold = 1;
    lines_before = scoreboard.lines_issued;
    send_read(random_block(), 3);
    wait_lines(int'(lines_before) + 4);
    mesh.release_budget = 1;
    wait_cycles(40);
    header = mesh.last_completion.header;
    mesh.injected.push_back('{header: header, data: random.line(), due: 0, bank: 0});
    expect_unexpected("a duplicate read completion");
    mesh.hold = 0;
    wait_cycles(60);
    ready_mode = READY_HIGH;
    wait_idle(1000);

    mesh.hold = 1;
    lines_before = scoreboard.lines_issued;
    send_write(random_block(), 3);
    wait_lines(int'(lines_before) + 4);
    mesh.release_budget = 1;
    wait_cycles(40);
    header = mesh.last_completion.header;
    mesh.injected.push_back('{header: header, data: random.line(), due: 0, bank: 0});
    expect_unexpected("a duplicate write acknowledge");
    mesh.hold = 0;
    wait_idle(1000);

    // burst of unexpected completions
    for (int i = 0; i < 12; i++) begin
      mesh.injected.push_back('{header: completion_header(COMPLETION_READ, 60 + i % 4, 0, 1, 0), data: random.line(), due: 0, bank: 0});
    end
    send_read(random_block(), 3);
    expect_unexpected("a burst of completions to idle entries");
    wait_idle(1000);
    if (scoreboard.unexpected_completions < 17) fail("fewer unexpected completions seen than injected");
    if (scoreboard.poisoned_lines < 10) fail("fewer than 10 poisoned lines seen");
  endtask

  task automatic read_every_register();
    logic [63:0] value;
    for (int address = 0; address < 256; address++) begin
      if (address <= 8'h25 || address % 37 == 0 || address == 255) config_read(8'(address), value);
    end
  endtask

  // configuration registers
  task automatic test_config();
    logic [63:0] value;
    logic [63:0] header;
    int filled;
    longint lines_before;

    // every register
    read_every_register();
    for (int i = 0; i < 8; i++) config_write(REGISTER_SLICE_MASK + 8'(i), {24'h0, 40'(random.next())});
    for (int i = 0; i < 3; i++) config_write(REGISTER_CHANNEL_MASK + 8'(i), {24'h0, 40'(random.next())});
    for (int i = 0; i < 2; i++) config_write(REGISTER_CLUSTER_MASK + 8'(i), {24'h0, 40'(random.next())});
    config_write(REGISTER_CLUSTER_MODE, 64'd2);
    for (int n = 0; n < 5; n++) begin
      value = random.next();
      value[63:60] = 0;
      if (n == 4) value[63:48] = 0;
      config_write(REGISTER_SLICE_LIMIT + 8'(n), value);
      config_read(REGISTER_SLICE_LIMIT + 8'(n), value);
    end
    read_every_register();
    config_write(REGISTER_COMMIT, random.next());
    wait_pending_clear(20);
    read_every_register();

    // ingress enable
    set_limits(63, 63);
    config_write(REGISTER_CONTROL, 64'hffff_ffff_ffff_fffe);
    config_read(REGISTER_CONTROL, value);
    send_read(random_block(), 0);
    wait_cycles(60);
    if (beat_header.size() == 0) fail("read accepted while enable is 0");
    config_write(REGISTER_CONTROL, 64'h1);
    wait_idle(500);
    config_read(REGISTER_CONTROL, value);

    // writes to read-only and unlisted addresses
    for (int address = REGISTER_CLUSTER_MODE + 1; address < 256; address++) begin
      if (address >= REGISTER_SLICE_LIMIT && address <= REGISTER_CHANNEL_LIMIT) continue;
      if (address != REGISTER_STATUS && address != REGISTER_CONTROL) config_write(8'(address), random.next());
    end
    config_sync(2000);
    read_every_register();

    // dropped beats
    for (int i = 0; i < 3; i++) send_beat(request_header(1, 0, 3, 1 + i % 3, 12'h7ff, random_block()));
    wait_sent(100);
    wait_cycles(8);
    config_read(REGISTER_STATUS, value);
    if (value[15:8] != 3) fail($sformatf("dropped_beats reads %0d, expected 3", value[15:8]));
    header = request_header(1, 0, 3, 0, 12'h7fe, random_block());
    set_limits(63, 63);
    send_beat(header);
    send_read(random_block(), 0);
    send_beat(header | 64'h10);
    send_beat(header | 64'h30);
    send_beat(header | 64'h20);
    send_beat(header | 64'h30);
    wait_idle(1000);
    config_read(REGISTER_STATUS, value);
    if (value[15:8] != 5) fail($sformatf("dropped_beats reads %0d, expected 5", value[15:8]));
    for (int i = 0; i < 260; i++) send_beat(request_header(0, 0, 0, 2, 12'h7fd, random_block()));
    wait_sent(1000);
    wait_cycles(8);
    config_read(REGISTER_STATUS, value);
    if (value[15:8] != 8'hff) fail($sformatf("dropped_beats reads %0d, expected to saturate at 255", value[15:8]));
    config_write(REGISTER_STATUS, 64'h0ff);
    config_read(REGISTER_STATUS, value);
    if (value[15:8] != 8'hff) fail("dropped_beats cleared without data bit 8");
    config_write(REGISTER_STATUS, 64'h100);
    config_read(REGISTER_STATUS, value);
    if (value[15:8] != 0) fail("dropped_beats not cleared by data bit 8");

    // entry vectors
    ready_mode = READY_LOW;
    mesh.hold = 1;
    mesh.poison_percent = 40;
    lines_before = scoreboard.lines_issued;
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 0) send_write(random_block(), 1, 0, random.chance(50));
      else send_read(random_block(), random.below(4), 0, random.chance(50));
    end
    wait_sent(200);
    wait_cycles(30);
    for (int address = REGISTER_ENTRY_VALID; address <= REGISTER_ENTRY_ERROR; address++) config_read(8'(address), value);
    mesh.hold = 0;
    wait_cycles(80);
    for (int address = REGISTER_ENTRY_VALID; address <= REGISTER_ENTRY_ERROR; address++) config_read(8'(address), value);
    mesh.poison_percent = 0;

    // tracker size
    mesh.hold = 1;
    for (int i = 0; i < 72; i++) send_read(random_block(), 0, 0, 1);
    wait_tracker_settled(filled);
    $display("FIGURE tracker_entries %0d", filled);
    if (filled < 40 || filled > 64) fail($sformatf("tracker filled at %0d entries, outside 40 to 64", filled));
    for (int address = REGISTER_ENTRY_VALID; address <= REGISTER_ENTRY_ERROR; address++) config_read(8'(address), value);
    mesh.hold = 0;
    ready_mode = READY_HIGH;
    wait_idle(2000);
    read_every_register();
  endtask

  // watched block
  logic [37:0] watched_block;
  bit watching;
  hash_config_t watched_config;
  int watched_lines;

  always @(posedge clk) begin
    int slice;
    int channel;
    if (watching && mesh_req_valid && !mesh_req_hdr[1] && mesh_req_hdr[58:21] == watched_block) begin
      scoreboard.hash_line(watched_config, mesh_req_hdr[58:19], slice, channel);
      watched_lines++;
      if (mesh_req_hdr[7:2] != 6'(slice) || mesh_req_hdr[10:8] != 3'(channel)) begin
        fail($sformatf("line %0d of the watched block went to slice %0d channel %0d, the committed settings give slice %0d channel %0d",
                       mesh_req_hdr[18:17], mesh_req_hdr[7:2], mesh_req_hdr[10:8], slice, channel));
      end
    end
  end

  // write offered as a reset of the block alone ends
  task automatic test_reset_hash();
    hash_config_t four_clusters;
    hash_config_t renewed;
    logic [45:0] block;
    four_clusters = random_config(random, 2);
    write_hash(four_clusters);
    config_write(REGISTER_COMMIT, 64'h0);
    wait_pending_clear(50);
    set_limits(63, 63);
    mesh.latency = 60;
    mesh.latency_spread = 20;
    start_feed(-1, 30, 3);
    wait_cycles(300);
    stop_feed();
    wait_sent(200);

    // block reset alone, with lines and completions in the mesh
    renewed = random_config(random, 2);
    block = random_block();
    watched_block = block[45:8];
    watched_config = renewed;
    watched_lines = 0;
    watching = 1;
    reset_block(8);
    send_write(block, 3);

    // drain, then masks and mode, commit, limits and enable
    wait_drained(1000);
    if (scoreboard.live.size() != 0 || beat_header.size() != 4) fail("write accepted before enable was set");
    clear_status();
    write_hash(renewed);
    config_write(REGISTER_COMMIT, 64'h0);
    set_limits(63, 63);
    config_write(REGISTER_CONTROL, 64'h1);
    config_sync();
    wait_idle(1000);
    if (watched_lines != 4) fail($sformatf("%0d lines of the write seen, expected 4", watched_lines));
    for (int i = 0; i < 20; i++) send_read(random_block(), random.below(4));
    send_read(block, 3);
    wait_idle(1000);
    watching = 0;
  endtask

  // configuration packets next to a reset
  task automatic test_reset_packets();
    logic [63:0] armed;
    logic [63:0] value;
    longint fall_edge;
    longint response_edge;
    longint lines_before;
    armed = 0;
    for (int j = 0; j < 8; j++) armed[6*j +: 6] = 6'd40 + 6'(j);
    mesh.latency = 20;

    // write in the cycle before rst_n falls, read in the first cycle of mesh_hold
    for (int n = 0; n < 4; n++) config_write(REGISTER_SLICE_LIMIT + 8'(n), 64'h0fff_ffff_ffff_ffff);
    config_sync();
    fall_edge = cycle + 12;
    config_write(REGISTER_CHANNEL_LIMIT, armed, fall_edge - 1);
    fork
      config_read_at(REGISTER_CHANNEL_LIMIT, value, fall_edge + 3, response_edge);
      begin
        while (cycle != fall_edge - 1) @(negedge clk);
        rst_n = 0;
        wait_cycles(4);
        rst_n = 1;
      end
    join
    if (value != armed) fail($sformatf("channel_limit read in the first mesh_hold cycle returned %h, expected %h", value, armed));
    if (response_edge >= 0 && response_edge != fall_edge + 6) begin
      fail($sformatf("response to the read in the first mesh_hold cycle left %0d cycles after rst_n fell, expected 6",
                     response_edge - fall_edge));
    end
    wait_drained(500);
    config_read(REGISTER_CHANNEL_LIMIT, value);
    if (value != 0) fail($sformatf("channel_limit reads %h after the reset, expected zero", value));

    // write in the first cycle of mesh_hold, with reads waiting on the channel limits
    bring_up(bring_up_config());
    for (int n = 0; n < 4; n++) config_write(REGISTER_SLICE_LIMIT + 8'(n), 64'h0fff_ffff_ffff_ffff);
    config_sync();
    for (int i = 0; i < 2; i++) send_read(random_block(), 3);
    wait_sent(100);
    wait_cycles(10);
    lines_before = scoreboard.lines_issued;
    fall_edge = cycle + 12;
    config_write(REGISTER_CHANNEL_LIMIT, armed, fall_edge + 3);
    fork
      config_read_at(REGISTER_CHANNEL_LIMIT, value, fall_edge + 4, response_edge);
      begin
        while (cycle != fall_edge - 1) @(negedge clk);
        rst_n = 0;
        wait_cycles(4);
        rst_n = 1;
      end
    join
    $display("NOTE %0d lines issued between a limit write in the first mesh_hold cycle and the reset",
             scoreboard.lines_issued - lines_before);
    // The write takes effect four cycles before the first reset cycle, and a line that issues
    // then is on mesh_req_* by the first reset cycle, which is the only trace it leaves.
    if (scoreboard.lines_issued == lines_before) fail("no waiting line issued after a limit write in the first mesh_hold cycle");
    if (value != 0) fail($sformatf("channel_limit read held through the reset returned %h, expected zero", value));
    wait_drained(500);

    // writes and a read offered in the first cycle after rst_n rises
    reset_block(4);
    for (int n = 0; n < 4; n++) config_write(REGISTER_SLICE_LIMIT + 8'(n), 64'h0fff_ffff_ffff_ffff, cycle + 1);
    config_write(REGISTER_CHANNEL_LIMIT, armed);
    config_read(REGISTER_SLICE_LIMIT, value);
    if (value != 64'h0fff_ffff_ffff_ffff) fail($sformatf("slice_limit 0 reads %h after a write offered as rst_n rose", value));
    config_read(REGISTER_CHANNEL_LIMIT, value);
    if (value != armed) fail($sformatf("channel_limit reads %h after writes offered as rst_n rose, expected %h", value, armed));
    wait_drained(500);
    bring_up(bring_up_config());
    for (int i = 0; i < 16; i++) send_read(random_block(), random.below(4));
    wait_idle(1000);
  endtask

  task automatic restore_defaults();
    stop_feed();
    wait_idle(4000);
    ready_mode = READY_HIGH;
    feed_gap = 0;
    pool_percent = 0;
    block_pool.delete();
    mesh.latency = 20;
    mesh.latency_spread = 0;
    mesh.poison_percent = 0;
    mesh.poison_entries = 0;
    mesh.hold = 0;
    mesh.passing_entries = 0;
    mesh.bank_order = 0;
    mesh.returns_held = 0;
    mesh.idle_noise = 0;
    mesh.credit_delay = 0;
    clear_status();
  endtask

  // a comma-separated list runs its tests one after another
  typedef string name_list_t [$];
  name_list_t test_names;

  function automatic name_list_t split_names(string list);
    name_list_t names;
    string name;
    name = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    names.push_back(name);
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "short": test_short();
      "bank": test_bank();
      "writes": test_writes();
      "mix": test_mix();
      "hazards": test_hazards();
      "credits": test_credits();
      "free_entries": test_free_entries();
      "entry_reads": test_entry_reads();
      "hash_change": test_hash_change();
      "load_timing": test_load_timing();
      "reset": test_reset();
      "reset_hash": test_reset_hash();
      "arrival": test_arrival();
      "reset_packets": test_reset_packets();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "config": test_config();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  task automatic finish_run();
    wait_idle(4000);

    // every credit counter back at zero
    clear_status();
    for (int slice = 0; slice < SLICES; slice++) return_at_zero(0, slice);
    for (int channel = 0; channel < CHANNELS; channel++) return_at_zero(1, channel);

    wait_cycles(10);
    if (mesh.data_credits != DATA_CREDITS) fail($sformatf("mesh stop holds %0d data credits at the end", mesh.data_credits));
    if (mesh.config_credits != CONFIG_CREDITS) fail($sformatf("mesh stop holds %0d configuration credits at the end", mesh.config_credits));
    if (scoreboard.responses.size() != 0 || scoreboard.issue_queue.size() != 0) fail("requests left in the scoreboard");
    $display("NOTE lines %0d, response beats %0d, config reads %0d, unexpected completions %0d, poisoned lines %0d",
             scoreboard.lines_issued, scoreboard.response_beats, scoreboard.config_reads_checked,
             scoreboard.unexpected_completions, scoreboard.poisoned_lines);
    $display("NOTE dropped beats %0d, credit returns at zero %0d, packets in reset %0d, configuration loads %0d",
             scoreboard.dropped_beats_seen, scoreboard.return_errors, scoreboard.packets_in_reset,
             scoreboard.version_loads);
    $display("NOTE first-line latency checked %0d times, worst uncontended %0d; first-beat latency checked %0d times, worst %0d",
             scoreboard.first_line_checks, scoreboard.first_line_worst,
             scoreboard.first_beat_checks, scoreboard.first_beat_worst);
    $display("NOTE first beats after more than 2 other completions to their banks %0d, worst %0d",
             scoreboard.contended_beats, scoreboard.contended_worst);
    $display("NOTE first beats delayed past 4 cycles by a held bank write: %0d", scoreboard.first_beats_delayed);
    $display("NOTE response starts held on a bank for %0d cycles, response idle with no read complete for %0d cycles",
             scoreboard.response_starts_held, scoreboard.response_idle);
    $display("NOTE same block: %0d read after write, %0d write after read, %0d write after write, %0d read after read",
             scoreboard.read_after_write, scoreboard.write_after_read, scoreboard.write_after_write,
             scoreboard.read_after_read);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0 || scoreboard.errors != 0 || mesh.errors != 0) begin
      $display("BENCH FAIL: %0d bench, %0d scoreboard and %0d mesh errors in test %s",
               errors, scoreboard.errors, mesh.errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    rst_n = 0;
    scan_en = 0;
    scan_in = 0;
    ioa_req_valid = 0;
    ioa_req_hdr = 0;
    ioa_req_data = 0;
    ioa_rsp_ready = 1;
    cycle = 0;
    errors = 0;
    request_taken = 0;
    last_accept_cycle = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    next_tag = 0;
    config_tag = 0;
    feeding = 0;
    feed_gap = 0;
    feed_length = 3;
    feed_write_percent = 0;
    feed_depth = 4;
    pool_percent = 0;
    watching = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(longint'(seed));

    wait_cycles(8);
    rst_n = 1;
    wait_cycles(4);
    mesh.enabled = 1;
    bring_up(bring_up_config());
    test_names = split_names(test_name);
    foreach (test_names[i]) begin
      if (i > 0) restore_defaults();
      run_test(test_names[i]);
    end
    finish_run();
  end

endmodule

diff --git a/design.json b/design.json
index 2529a16..bc08354 100644
--- a/design.json
+++ b/design.json
@@ -38,7 +38,7 @@
       "+test=reset",
       "+test=reset_hash",
       "+test=reset_packets",
-      "+test=errors,config,entry_reads,arrival"
+      "+test=errors,config,entry_reads,arrival,poison"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/interface.rst b/doc/interface.rst
index ee0eabd..36bcd8d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -274,8 +274,8 @@ Response header
      - this line's completion status
    * - 31
      - ``error``
-     - on the last beat, the entry's error bit (any line poisoned); zero on
-       other beats
+     - the entry's error bit (any line of the read poisoned), the same on
+       every beat of the read
    * - 63:32
      - reserved
      - zero
@@ -283,6 +283,8 @@ Response header
 A read returns ``length`` + 1 beats, in line order, back to back while
 ``ioa_rsp_ready`` is high. Once offered, a beat stays on ``ioa_rsp_*``
 unchanged until it is taken. Beats of different reads are never interleaved.
+The response starts only after every line of the read has completed, so when
+any line is poisoned, ``error`` is set on every beat, the first included.
 
 Credits
 -------
@@ -474,7 +476,7 @@ address not listed returns zero, and a write to it is ignored.
    * - 0x20
      - ``status``
      - see below
-     - sticky error bits, dropped-beat count, pending bit
+     - sticky error bits, dropped-beat and poisoned-read counts, pending bit
    * - 0x21
      - ``entry_valid``
      - read only
@@ -530,6 +532,12 @@ arrive from the cycle after it.
    * - 2
      - ``channel_return_error``
      - sticky: a channel credit return found used at zero
+   * - 3
+     - ``poisoned_read``
+     - sticky: the last beat of a read was taken with ``error`` set
+   * - 7:4
+     - reserved
+     - zero
    * - 15:8
      - ``dropped_beats``
      - saturating count of request beats dropped because they did not start
@@ -537,12 +545,20 @@ arrive from the cycle after it.
    * - 16
      - ``pending``
      - read only: a commit waits for its shadows to load
-   * - 63:17
+   * - 19:17
+     - reserved
+     - zero
+   * - 23:20
+     - ``poisoned_reads``
+     - count of reads whose last beat was taken with ``error`` set,
+       saturating at 15
+   * - 63:24
      - reserved
      - zero
 
-A write to ``status`` clears each sticky bit whose data bit is 1, and clears
-``dropped_beats`` when data bit 8 is 1. Other bits of the write are ignored.
+A write to ``status`` clears each sticky bit whose data bit is 1, clears
+``dropped_beats`` when data bit 8 is 1, and clears ``poisoned_reads`` when
+data bit 20 is 1. Other bits of the write are ignored.
 
 A read of ``status`` sees ``unexpected_cpl`` and the return errors for a
 completion or credit return that arrived in an earlier cycle, and a dropped
@@ -550,6 +566,16 @@ beat of its own arrival cycle or earlier. A clear keeps a completion or return
 that arrives in the clearing write's arrival cycle or later, and a beat
 dropped in the cycle after that arrival or later.
 
+A poisoned read is recorded at the end of the cycle in which its last beat is
+taken, so a read of ``status`` that arrives in that cycle already returns
+``poisoned_read`` set and ``poisoned_reads`` counted. A write to ``status``
+takes effect at the end of the cycle after it arrives. A read of ``status``
+that arrives in the write's arrival cycle returns the fields before the clear,
+and one that arrives in the cycle after it returns them cleared. A poisoned
+read recorded in the cycle after the write's arrival is kept, so a write that
+clears both fields then leaves ``poisoned_read`` set and ``poisoned_reads`` at
+1. One recorded in the write's arrival cycle is cleared with the rest.
+
 Configuration packets take effect in arrival order. A packet arrives in the
 cycle in which it is on ``mesh_cpl_*``. A write to a limit or to ``control``
 takes effect in the cycle after it arrives. ``ioa_req_ready`` is low from the
diff --git a/doc/spec.rst b/doc/spec.rst
index ae18a59..b4010a8 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -351,10 +351,11 @@ started, while full header slots or a full FIFO can.
 
 A configuration read returns one beat on ``mesh_req_*`` ahead of any waiting
 line and needs no slice or channel credit. The per-entry valid, write,
-relaxed-ordering and error bits can be read as 64-bit vectors, and the last
-beat of each read carries its entry's error bit. These readers also keep the
-relaxed-ordering and error flops in the base netlist, where both late changes
-need them.
+relaxed-ordering and error bits can be read as 64-bit vectors, and every
+beat of each read carries its entry's error bit. A read returned with the bit
+set is recorded in a sticky bit and a saturating count of ``status``. These
+readers also keep the relaxed-ordering and error flops in the base netlist,
+where both late changes need them.
 
 Credits
 -------
diff --git a/rtl/hai.sv b/rtl/hai.sv
index b741394..5fe15a0 100644
--- a/rtl/hai.sv
+++ b/rtl/hai.sv
@@ -94,6 +94,7 @@ module hai #(
   logic       cpl_unexpected;
   logic       rsp_retire_valid;
   logic [5:0] rsp_retire_entry;
+  logic       rsp_poisoned;
 
   // configuration
   logic              cfg_wr_valid;
@@ -323,6 +324,7 @@ module hai #(
     .slice_return_error   (slice_return_error),
     .channel_return_error (channel_return_error),
     .dropped_beat         (dropped_beat),
+    .rsp_poisoned         (rsp_poisoned),
     .pipeline_idle        (pipeline_idle),
     .entry_valid          (entry_valid),
     .entry_write          (entry_write),
@@ -421,7 +423,8 @@ module hai #(
     .ioa_rsp_hdr         (ioa_rsp_hdr),
     .ioa_rsp_data        (ioa_rsp_data),
     .rsp_retire_valid    (rsp_retire_valid),
-    .rsp_retire_entry    (rsp_retire_entry)
+    .rsp_retire_entry    (rsp_retire_entry),
+    .rsp_poisoned        (rsp_poisoned)
   );
 
   hai_rf_64x64 u_hdr_rf (
diff --git a/rtl/hai_cfg.sv b/rtl/hai_cfg.sv
index d62fc7c..50fcdce 100644
--- a/rtl/hai_cfg.sv
+++ b/rtl/hai_cfg.sv
@@ -16,6 +16,7 @@ module hai_cfg (
   input  logic                slice_return_error,
   input  logic                channel_return_error,
   input  logic                dropped_beat,
+  input  logic                rsp_poisoned,
   input  logic                pipeline_idle,
 
   input  logic [63:0]         entry_valid,
@@ -83,6 +84,8 @@ module hai_cfg (
   logic [2:0]        sticky_q;
   logic [2:0]        sticky_clear;
   logic [7:0]        dropped_q;
+  logic              poisoned_q;
+  logic [3:0]        poisoned_count_q;
   logic [63:0]       read_value;
 
   // write decode
@@ -232,6 +235,25 @@ module hai_cfg (
     end
   end
 
+  // poisoned reads, an event in the clearing cycle is kept
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      poisoned_q <= 1'b0;
+    end else begin
+      poisoned_q <= rsp_poisoned | (poisoned_q & ~(status_write & cfg_wdata[3]));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      poisoned_count_q <= 4'd0;
+    end else if (status_write & cfg_wdata[20]) begin
+      poisoned_count_q <= {3'd0, rsp_poisoned};
+    end else if (rsp_poisoned & (poisoned_count_q != 4'hf)) begin
+      poisoned_count_q <= poisoned_count_q + 4'd1;
+    end
+  end
+
   // read response, sent ahead of lines
   always_comb begin
     case (cfg_addr) inside
@@ -240,7 +262,7 @@ module hai_cfg (
       8'h0f: read_value = {63'd0, enable_q};
       [8'h10:8'h13]: read_value = {4'd0, slice_limit_q[cfg_addr[1:0]]};
       8'h14: read_value = {16'd0, channel_limit_q};
-      8'h20: read_value = {47'd0, pending_q, dropped_q, 5'd0, sticky_q};
+      8'h20: read_value = {40'd0, poisoned_count_q, 3'd0, pending_q, dropped_q, 4'd0, poisoned_q, sticky_q};
       8'h21: read_value = entry_valid;
       8'h22: read_value = entry_write;
       8'h23: read_value = entry_relaxed;
diff --git a/rtl/hai_rsp.sv b/rtl/hai_rsp.sv
index ef0223c..136cba4 100644
--- a/rtl/hai_rsp.sv
+++ b/rtl/hai_rsp.sv
@@ -35,7 +35,8 @@ module hai_rsp #(
   output logic [511:0]         ioa_rsp_data,
 
   output logic                 rsp_retire_valid,
-  output logic [5:0]           rsp_retire_entry
+  output logic [5:0]           rsp_retire_entry,
+  output logic                 rsp_poisoned
 );
 
   localparam int QueueDepth = TRACKER_ENTRIES;
@@ -193,7 +194,7 @@ module hai_rsp #(
   assign fetched_beat.header[14] = fetched_last;
   assign fetched_beat.header[15] = fetched_status[15];
   assign fetched_beat.header[30:16] = fetched_status[14:0];
-  assign fetched_beat.header[31] = fetched_last && entry_error[fetched_entry];
+  assign fetched_beat.header[31] = entry_error[fetched_entry];
   assign fetched_beat.data = rdbuf_read_data[fetched_bank];
 
   // skid buffer and output register
@@ -276,6 +277,7 @@ module hai_rsp #(
   assign taken = ioa_rsp_valid && ioa_rsp_ready;
   assign rsp_retire_valid = taken && output_beat.header[14];
   assign rsp_retire_entry = output_beat.entry;
+  assign rsp_poisoned = rsp_retire_valid && output_beat.header[31];
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff --git a/tb/hai_mesh.sv b/tb/hai_mesh.sv
index 755cbf1..57fef98 100644
--- a/tb/hai_mesh.sv
+++ b/tb/hai_mesh.sv
@@ -41,6 +41,7 @@ module hai_mesh
   int latency_spread;
   int poison_percent;
   logic [63:0] poison_entries;
+  logic [3:0] poison_lines;
   bit hold;
   logic [63:0] passing_entries;
   int release_budget;
@@ -79,6 +80,7 @@ module hai_mesh
     latency_spread = 0;
     poison_percent = 0;
     poison_entries = 0;
+    poison_lines = 0;
     hold = 0;
     passing_entries = 0;
     release_budget = 0;
@@ -142,7 +144,7 @@ module hai_mesh
     line_address = mesh_req_hdr[58:19];
     entry = int'(mesh_req_hdr[16:11]);
     line = int'(mesh_req_hdr[18:17]);
-    poison = kind == MESH_READ && (random.chance(poison_percent) || poison_entries[entry]);
+    poison = kind == MESH_READ && (random.chance(poison_percent) || poison_entries[entry] || poison_lines[line]);
     packet.header = completion_header(kind == MESH_READ ? COMPLETION_READ : COMPLETION_WRITE, entry, line,
                                       poison, 15'(random.next()));
     if (kind == MESH_READ) begin
diff --git a/tb/hai_ref.sv b/tb/hai_ref.sv
index ede8739..5ee4964 100644
--- a/tb/hai_ref.sv
+++ b/tb/hai_ref.sv
@@ -61,6 +61,12 @@ module hai_ref
     logic [15:0] value;
   } status_change_t;
 
+  typedef struct {
+    longint visible;
+    bit sticky;
+    logic [3:0] count;
+  } poison_state_t;
+
   longint edge_count;
   int errors;
   int error_limit;
@@ -118,6 +124,11 @@ module hai_ref
   // status and entry vectors
   logic [15:0] status_value;
   status_change_t status_history [$];
+  bit poisoned_read;
+  logic [3:0] poisoned_reads;
+  poison_state_t poison_history [$];
+  bit status_write_waiting;
+  logic [63:0] status_write_data;
   bit entry_error [ENTRY_SLOTS];
   bit entry_write [ENTRY_SLOTS];
   bit entry_relaxed [ENTRY_SLOTS];
@@ -164,6 +175,7 @@ module hai_ref
   int poisoned_lines;
   int return_errors;
   int dropped_beats_seen;
+  int poisoned_reads_seen;
   int config_reads_checked;
   int pending_seen;
   int version_loads;
@@ -211,6 +223,7 @@ module hai_ref
     poisoned_lines = 0;
     return_errors = 0;
     dropped_beats_seen = 0;
+    poisoned_reads_seen = 0;
     config_reads_checked = 0;
     pending_seen = 0;
     version_loads = 0;
@@ -290,6 +303,12 @@ module hai_ref
     status_value = 0;
     status_history.delete();
     status_history.push_back('{edge_number: edge_count, value: 0});
+    poisoned_read = 0;
+    poisoned_reads = 0;
+    status_write_waiting = 0;
+    status_write_data = 0;
+    poison_history.delete();
+    record_poison();
     last_line_edge = edge_count;
     read_retire_edge = -1000;
     write_retire_edge = -1000;
@@ -427,6 +446,29 @@ module hai_ref
     if (status_history.size() > 64) void'(status_history.pop_front());
   endtask
 
+  // poison fields as reads that arrive at this edge or later see them
+  task automatic record_poison();
+    poison_history.push_back('{visible: edge_count, sticky: poisoned_read, count: poisoned_reads});
+    if (poison_history.size() > 32) void'(poison_history.pop_front());
+  endtask
+
+  // A status write takes effect in the cycle after it arrives, ahead of a poisoned read
+  // recorded in that cycle.
+  task automatic apply_status_write();
+    if (!status_write_waiting) return;
+    status_write_waiting = 0;
+    if (status_write_data[STATUS_POISONED_READ]) poisoned_read = 0;
+    if (status_write_data[STATUS_POISONED_READS]) poisoned_reads = 0;
+    record_poison();
+  endtask
+
+  task automatic record_poisoned_read();
+    poisoned_reads_seen++;
+    poisoned_read = 1;
+    if (poisoned_reads != 4'hf) poisoned_reads++;
+    record_poison();
+  endtask
+
   task automatic status_event(int bit_number);
     logic [15:0] value;
     value = status_value;
@@ -1026,6 +1068,8 @@ module hai_ref
         if (value[b]) status[b] = 0;
       end
       if (value[8]) status[15:8] = 0;
+      status_write_waiting = 1;
+      status_write_data = value;
       set_status(status);
     end
   endtask
@@ -1098,6 +1142,7 @@ module hai_ref
   task automatic check_status(config_read_t read, logic [63:0] value);
     longint from_edge;
     bit pending;
+    poison_state_t poison;
     from_edge = read.arrival - STATUS_WINDOW;
     if (!status_field_seen(from_edge, 16'h0001, value[15:0])) fail($sformatf("status unexpected_cpl reads %b", value[0]));
     if (!status_field_seen(from_edge, 16'h0002, value[15:0])) fail($sformatf("status slice_return_error reads %b", value[1]));
@@ -1105,7 +1150,17 @@ module hai_ref
     if (!status_field_seen(from_edge, 16'hff00, value[15:0])) begin
       fail($sformatf("status dropped_beats reads %0d, expected %0d", value[15:8], status_value[15:8]));
     end
-    if (value[7:3] != 0 || value[63:17] != 0) fail($sformatf("status reserved bits set (%h)", value));
+    poison = poison_history[0];
+    foreach (poison_history[i]) begin
+      if (poison_history[i].visible <= read.arrival) poison = poison_history[i];
+    end
+    if (value[STATUS_POISONED_READ] != poison.sticky) begin
+      fail($sformatf("status poisoned_read reads %b, expected %b", value[STATUS_POISONED_READ], poison.sticky));
+    end
+    if (value[23:20] != poison.count) begin
+      fail($sformatf("status poisoned_reads reads %0d, expected %0d", value[23:20], poison.count));
+    end
+    if (value[7:4] != 0 || value[19:17] != 0 || value[63:24] != 0) fail($sformatf("status reserved bits set (%h)", value));
     // pending is set from the cycle after a commit arrives until its load
     pending = 0;
     foreach (commit_edge[k]) begin
@@ -1163,7 +1218,7 @@ module hai_ref
     if (header[30:16] != request.completion_status[line]) begin
       fail($sformatf("response status %h, expected %h", header[30:16], request.completion_status[line]));
     end
-    if (header[31] != (last && request.poison != 0)) fail($sformatf("response error bit %b on line %0d", header[31], line));
+    if (header[31] != (request.poison != 0)) fail($sformatf("response error bit %b on line %0d", header[31], line));
     if (header[63:32] != 0) fail("reserved bits of the response header set");
     if (ioa_rsp_data !== request.completion_data[line]) begin
       fail($sformatf("response data of tag %h line %0d differs from its completion", request.tag, line));
@@ -1175,6 +1230,7 @@ module hai_ref
     beat_continues = !last;
     if (!last) return;
     void'(responses.pop_front());
+    if (request.poison != 0) record_poisoned_read();
     round_trip_sum += edge_count - request.accept_edge;
     round_trip_count++;
     lifetime_sum += edge_count - request.first_line_edge;
@@ -1301,6 +1357,7 @@ module hai_ref
     track_reset();
     check_credit_returns();
     if (started) begin
+      apply_status_write();
       check_line_due();
       take_mesh_request();
       take_request_beat();
diff --git a/tb/hai_tb.sv b/tb/hai_tb.sv
index 04f26bc..61877c6 100644
--- a/tb/hai_tb.sv
+++ b/tb/hai_tb.sv
@@ -107,6 +107,7 @@ module hai_tb;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
   localparam int READY_TOGGLE = 3;
+  localparam int READY_AT = 4;
   localparam int ORDER_RELEASE = 3;
 
   hai_random random;
@@ -149,13 +150,28 @@ module hai_tb;
   bit request_taken;
   int ready_mode;
   int ready_percent;
+  longint ready_edge;
   logic [11:0] next_tag;
   longint last_accept_cycle;
 
+  // response beats and status writes seen at the ports
+  int beats_taken;
+  int marked_beats;
+  longint last_beat_cycle;
+  longint status_write_cycle;
+
   always @(posedge clk) begin
     cycle++;
     request_taken = ioa_req_valid && ioa_req_ready;
     if (request_taken) last_accept_cycle = cycle;
+    if (ioa_rsp_valid && ioa_rsp_ready) begin
+      beats_taken++;
+      last_beat_cycle = cycle;
+      if (ioa_rsp_hdr[31]) marked_beats++;
+    end
+    if (mesh_cpl_valid && mesh_cpl_hdr[1:0] == COMPLETION_CONFIG_WRITE && mesh_cpl_hdr[9:2] == REGISTER_STATUS) begin
+      status_write_cycle = cycle;
+    end
   end
 
   always @(negedge clk) begin
@@ -179,6 +195,7 @@ module hai_tb;
       READY_HIGH: ioa_rsp_ready = 1;
       READY_RANDOM: ioa_rsp_ready = random.chance(ready_percent);
       READY_LOW: ioa_rsp_ready = 0;
+      READY_AT: ioa_rsp_ready = cycle + 1 == ready_edge;
       default: ioa_rsp_ready = !ioa_rsp_ready;
     endcase
   end
@@ -360,7 +377,7 @@ module hai_tb;
   endtask
 
   task automatic clear_status();
-    config_write(REGISTER_STATUS, 64'h107);
+    config_write(REGISTER_STATUS, 64'h10010f);
     config_sync();
   endtask
 
@@ -2116,6 +2133,154 @@ module hai_tb;
     if (scoreboard.poisoned_lines < 10) fail("fewer than 10 poisoned lines seen");
   endtask
 
+  // poison reporting
+  task automatic check_poison_status(string what, logic [63:0] value, bit sticky, int count);
+    if (value[STATUS_POISONED_READ] != sticky || value[23:20] != 4'(count)) begin
+      fail($sformatf("%s: poisoned_read %b and poisoned_reads %0d, expected %b and %0d",
+                     what, value[STATUS_POISONED_READ], value[23:20], sticky, count));
+    end
+  endtask
+
+  task automatic expect_poison_status(string what, bit sticky, int count);
+    logic [63:0] value;
+    config_read(REGISTER_STATUS, value);
+    check_poison_status(what, value, sticky, count);
+  endtask
+
+  task automatic write_status(logic [63:0] value);
+    config_write(REGISTER_STATUS, value);
+    config_sync();
+  endtask
+
+  // Every beat of a read is marked when any of its lines is poisoned, and none otherwise.
+  task automatic poisoned_reads(int reads, int length, logic [3:0] lines);
+    int taken_before;
+    int marked_before;
+    int expected;
+    taken_before = beats_taken;
+    marked_before = marked_beats;
+    mesh.poison_lines = lines;
+    for (int i = 0; i < reads; i++) send_read(random_block(), length);
+    wait_idle(2000);
+    mesh.poison_lines = 0;
+    expected = (lines & 4'((1 << (length + 1)) - 1)) != 0 ? reads * (length + 1) : 0;
+    if (beats_taken - taken_before != reads * (length + 1)) begin
+      fail($sformatf("%0d beats taken for %0d reads of %0d lines", beats_taken - taken_before, reads, length + 1));
+    end
+    if (marked_beats - marked_before != expected) begin
+      fail($sformatf("%0d of the beats of %0d reads of %0d lines poisoned on lines %b marked, expected %0d",
+                     marked_beats - marked_before, reads, length + 1, lines, expected));
+    end
+  endtask
+
+  // A one-line poisoned read is held until its beat is offered and then taken at a chosen
+  // edge, with a status read or write due a given number of cycles from that edge.
+  task automatic poisoned_beat_at(int offset, bit write, logic [63:0] write_value, output logic [63:0] value);
+    longint take_edge;
+    longint due;
+    longint response_edge;
+    int waited;
+    value = 0;
+    ready_mode = READY_LOW;
+    mesh.poison_lines = 4'b0001;
+    send_read(random_block(), 0);
+    waited = 0;
+    while (!ioa_rsp_valid) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 500) begin
+        fail("poisoned one-line read not offered in time");
+        return;
+      end
+    end
+    mesh.poison_lines = 0;
+    take_edge = cycle + 6;
+    due = take_edge + offset;
+    ready_edge = take_edge;
+    ready_mode = READY_AT;
+    if (write) begin
+      config_write(REGISTER_STATUS, write_value, due);
+      config_sync();
+      if (status_write_cycle != due) fail($sformatf("status write arrived %0d cycles after its due cycle", status_write_cycle - due));
+    end else begin
+      config_read_at(REGISTER_STATUS, value, due, response_edge);
+      if (response_edge != due + 3) fail($sformatf("status read answered %0d cycles after its due cycle, expected 3", response_edge - due));
+    end
+    wait_idle(500);
+    ready_mode = READY_HIGH;
+    if (last_beat_cycle != take_edge) fail($sformatf("held beat taken %0d cycles after its planned cycle", last_beat_cycle - take_edge));
+  endtask
+
+  task automatic test_poison();
+    logic [63:0] value;
+    set_limits(63, 63);
+    mesh.latency = 20;
+    mesh.latency_spread = 0;
+    write_status(64'h10_0008);
+    expect_poison_status("after clearing", 0, 0);
+
+    // one line of a read poisoned: first, middle, last
+    poisoned_reads(1, 3, 4'b0001);
+    expect_poison_status("first of four lines poisoned", 1, 1);
+    poisoned_reads(1, 3, 4'b0010);
+    expect_poison_status("second of four lines poisoned", 1, 2);
+    poisoned_reads(1, 3, 4'b0100);
+    expect_poison_status("third of four lines poisoned", 1, 3);
+    poisoned_reads(1, 3, 4'b1000);
+    expect_poison_status("last of four lines poisoned", 1, 4);
+    poisoned_reads(1, 2, 4'b0010);
+    expect_poison_status("middle of three lines poisoned", 1, 5);
+    poisoned_reads(1, 1, 4'b0010);
+    expect_poison_status("last of two lines poisoned", 1, 6);
+    poisoned_reads(1, 0, 4'b0001);
+    expect_poison_status("only line poisoned", 1, 7);
+    poisoned_reads(2, 3, 4'b0000);
+    expect_poison_status("reads without poison", 1, 7);
+
+    // saturation at 15
+    poisoned_reads(7, 3, 4'b1111);
+    expect_poison_status("every line of seven reads poisoned", 1, 14);
+    poisoned_reads(1, 2, 4'b0100);
+    expect_poison_status("fifteenth poisoned read", 1, 15);
+    poisoned_reads(3, 1, 4'b0001);
+    expect_poison_status("three poisoned reads past saturation", 1, 15);
+
+    // clearing
+    write_status(64'h107);
+    expect_poison_status("write with bits 3 and 20 clear", 1, 15);
+    write_status(64'h10_0000);
+    expect_poison_status("count cleared by data bit 20", 1, 0);
+    poisoned_reads(2, 3, 4'b0000);
+    expect_poison_status("reads without poison after the count cleared", 1, 0);
+    write_status(64'h8);
+    expect_poison_status("sticky bit cleared by data bit 3", 0, 0);
+    poisoned_reads(1, 1, 4'b0001);
+    expect_poison_status("poisoned read after clearing", 1, 1);
+    write_status(64'h8);
+    expect_poison_status("only the sticky bit cleared", 0, 1);
+    write_status(64'h10_0000);
+    expect_poison_status("only the count cleared", 0, 0);
+
+    // status read in the cycle of the increment and a cycle either side
+    for (int offset = -1; offset <= 1; offset++) begin
+      write_status(64'h10_0008);
+      poisoned_beat_at(offset, 0, 0, value);
+      check_poison_status($sformatf("status read %0d cycles from the poisoned read's last beat", offset),
+                          value, offset >= 0, offset >= 0 ? 1 : 0);
+      expect_poison_status("after the held poisoned read", 1, 1);
+    end
+
+    // status write in the cycle of the increment and the cycle before
+    for (int offset = -1; offset <= 0; offset++) begin
+      poisoned_reads(2, 0, 4'b0001);
+      expect_poison_status("two poisoned reads before a clear", 1, 3);
+      poisoned_beat_at(offset, 1, 64'h10_0008, value);
+      expect_poison_status($sformatf("clear %0d cycles from the poisoned read's last beat", offset),
+                           offset < 0, offset < 0 ? 1 : 0);
+    end
+    write_status(64'h10_0008);
+  endtask
+
   task automatic read_every_register();
     logic [63:0] value;
     for (int address = 0; address < 256; address++) begin
@@ -2425,6 +2590,7 @@ module hai_tb;
       "backpressure": test_backpressure();
       "errors": test_errors();
       "config": test_config();
+      "poison": test_poison();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
@@ -2444,9 +2610,9 @@ module hai_tb;
     $display("NOTE lines %0d, response beats %0d, config reads %0d, unexpected completions %0d, poisoned lines %0d",
              scoreboard.lines_issued, scoreboard.response_beats, scoreboard.config_reads_checked,
              scoreboard.unexpected_completions, scoreboard.poisoned_lines);
-    $display("NOTE dropped beats %0d, credit returns at zero %0d, packets in reset %0d, configuration loads %0d",
+    $display("NOTE dropped beats %0d, credit returns at zero %0d, packets in reset %0d, configuration loads %0d, poisoned reads %0d",
              scoreboard.dropped_beats_seen, scoreboard.return_errors, scoreboard.packets_in_reset,
-             scoreboard.version_loads);
+             scoreboard.version_loads, scoreboard.poisoned_reads_seen);
     $display("NOTE first-line latency checked %0d times, worst uncontended %0d; first-beat latency checked %0d times, worst %0d",
              scoreboard.first_line_checks, scoreboard.first_line_worst,
              scoreboard.first_beat_checks, scoreboard.first_beat_worst);
@@ -2482,6 +2648,11 @@ module hai_tb;
     errors = 0;
     request_taken = 0;
     last_accept_cycle = 0;
+    beats_taken = 0;
+    marked_beats = 0;
+    last_beat_cycle = 0;
+    status_write_cycle = 0;
+    ready_edge = 0;
     ready_mode = READY_HIGH;
     ready_percent = 100;
     next_tag = 0;
diff --git a/tb/hai_tb_pkg.sv b/tb/hai_tb_pkg.sv
index 9a71d2f..3648432 100644
--- a/tb/hai_tb_pkg.sv
+++ b/tb/hai_tb_pkg.sv
@@ -36,7 +36,9 @@ package hai_tb_pkg;
   localparam int STATUS_UNEXPECTED = 0;
   localparam int STATUS_SLICE_RETURN = 1;
   localparam int STATUS_CHANNEL_RETURN = 2;
+  localparam int STATUS_POISONED_READ = 3;
   localparam int STATUS_PENDING = 16;
+  localparam int STATUS_POISONED_READS = 20;
 
   typedef struct packed {
     logic [7:0][39:0] slice_mask;

diff --git a/design.json b/design.json
index 746af71..2529a16 100644
--- a/design.json
+++ b/design.json
@@ -32,7 +32,7 @@
       "+test=short,writes",
       "+test=bank",
       "+test=mix,backpressure +seed=1",
-      "+test=hazards,free_entries",
+      "+test=hazards,free_entries,ordering",
       "+test=credits",
       "+test=hash_change,load_timing",
       "+test=reset",
diff --git a/doc/interface.rst b/doc/interface.rst
index 49097b2..ee0eabd 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -142,7 +142,8 @@ Request header
      - 0 read, 1 write
    * - 1
      - ``relaxed``
-     - relaxed-ordering bit, kept per entry
+     - relaxed-ordering bit, kept per entry. A write with it clear holds
+       every later read (see Ordering and hazards)
    * - 3:2
      - ``length``
      - number of lines minus one (1 to 4 lines)
@@ -326,9 +327,9 @@ Why 8 data credits
 Latency
 -------
 
-Without contention (credits available, no hazard, no earlier request waiting),
-the first line of a request is on ``mesh_req_*`` exactly 4 cycles after the
-cycle in which its first beat was accepted. The first response
+Without contention (credits available, no hazard or ordering hold, no earlier
+request waiting), the first line of a request is on ``mesh_req_*`` exactly 4
+cycles after the cycle in which its first beat was accepted. The first response
 beat of a read is offered at most 6 cycles after the cycle in which the last of
 its completions arrived, while ``ioa_rsp_ready`` is high, no earlier read's
 beats are still leaving, and at most two read-data completions of other
@@ -366,12 +367,17 @@ following holds it.
    * - hazard (first line only)
      - no entry that is not free holds a request to the same block where
        either request is a write
+   * - ordering (first line only)
+     - for a read, no entry that is not free holds a write with ``relaxed``
+       clear, whatever its block
 
 A read's entry is free from the second cycle after its last response beat is
 taken, and a write's entry from the third cycle after its last acknowledge
-arrives. The same times end a hazard. A request takes the free entry with the
-lowest number. The latency above is the case in which only the pipeline rule
-holds the first line.
+arrives. The same times end a hazard and an ordering hold, so a read that
+only a write holds has its first line on ``mesh_req_*`` in cycle t + 3 when
+the write's last acknowledge arrives in cycle t. A request takes the free
+entry with the lowest number. The latency above is the case in which only the
+pipeline rule holds the first line.
 
 Read data of line k of entry e is kept in read-buffer bank (k + e) mod 4, and
 each bank does one read or one write a cycle. Each bank has two write holding
@@ -587,7 +593,11 @@ Ordering and hazards
 --------------------
 
 The tracker holds up to ``TRACKER_ENTRIES`` requests. Two requests to the same
-256-byte block always share line 0, so hazards are tracked per block.
+256-byte block always share line 0, so hazards are tracked per block. Reads
+are also strictly ordered behind writes. A read waits at issue on every
+tracked write whose ``relaxed`` bit is clear, whatever its block and whatever
+the read's own ``relaxed`` bit. A write never waits on this rule, and a relaxed
+write holds only reads of its own block.
 
 .. list-table::
    :header-rows: 1
@@ -606,7 +616,12 @@ The tracker holds up to ``TRACKER_ENTRIES`` requests. Two requests to the same
        in request order
    * - read after read, same block
      - no hazard, the order is free
-   * - different blocks
+   * - read after write with ``relaxed`` clear, different blocks
+     - the read waits until the write has retired, so it never passes the
+       write
+   * - read after write with ``relaxed`` set, different blocks
+     - no hazard, the order is free
+   * - write after read or write, read after read, different blocks
      - no hazard, the order of completions and responses is free
    * - issue order
      - requests issue in acceptance order; a request that waits holds every
@@ -625,7 +640,8 @@ The tracker holds up to ``TRACKER_ENTRIES`` requests. Two requests to the same
      - see Reset
 
 A write retires when its last line is acknowledged. A read retires when its
-last response beat is taken.
+last response beat is taken. Issue timing gives the cycle in which a read
+held by a write leaves.
 
 Completions that name an entry that is not valid, whose kind does not match
 the entry's write bit, whose line is above the entry's length, or whose line
diff --git a/rtl/hai_tracker.sv b/rtl/hai_tracker.sv
index 565cf4f..68004a6 100644
--- a/rtl/hai_tracker.sv
+++ b/rtl/hai_tracker.sv
@@ -34,6 +34,7 @@ module hai_tracker #(
 );
 
   logic [63:0] match;
+  logic [63:0] ordered;
   logic [63:0] free;
   logic [63:0] free_below;
   logic [63:0] free_first;
@@ -76,7 +77,8 @@ module hai_tracker #(
     end
   end
 
-  assign hazard = |match;
+  // A read also waits on every tracked write that is not relaxed, whatever its block.
+  assign hazard = |match | (~request_write & |ordered);
   assign tracker_idle = ~|entry_valid;
 
   for (genvar e = 0; e < 64; e++) begin : g_entry
@@ -98,6 +100,9 @@ module hai_tracker #(
       // block compare
       assign match[e] = valid_q & (block_q == request_block) & (write_q | request_write);
 
+      // strict ordering
+      assign ordered[e] = valid_q & write_q & ~relaxed_q;
+
       // request fields, loaded at allocation
       hai_clock_gate u_gate (
         .clk         (clk),
@@ -153,6 +158,7 @@ module hai_tracker #(
       assign retire[e] = 1'b0;
       assign free[e] = 1'b0;
       assign match[e] = 1'b0;
+      assign ordered[e] = 1'b0;
       assign entry_valid[e] = 1'b0;
       assign entry_write[e] = 1'b0;
       assign entry_relaxed[e] = 1'b0;
diff --git a/tb/hai_ref.sv b/tb/hai_ref.sv
index 42178be..ede8739 100644
--- a/tb/hai_ref.sv
+++ b/tb/hai_ref.sv
@@ -158,6 +158,8 @@ module hai_ref
   int write_after_read;
   int write_after_write;
   int read_after_read;
+  int read_after_ordered_write;
+  int read_after_relaxed_write;
   int unexpected_completions;
   int poisoned_lines;
   int return_errors;
@@ -203,6 +205,8 @@ module hai_ref
     write_after_read = 0;
     write_after_write = 0;
     read_after_read = 0;
+    read_after_ordered_write = 0;
+    read_after_relaxed_write = 0;
     unexpected_completions = 0;
     poisoned_lines = 0;
     return_errors = 0;
@@ -451,8 +455,9 @@ module hai_ref
     return channel_used[channel] + channel_returned[1][channel] + channel_returned[2][channel];
   endfunction
 
-  // hazard rule, against the last request of an entry that is not yet free
+  // hazard and ordering rules, against the last request of an entry that is not yet free
   function automatic bit entry_blocks(int entry, hai_request request);
+    if (entry_write[entry] && !entry_relaxed[entry] && !request.write) return 1;
     return entry_block[entry] == request.block && (entry_write[entry] || request.write);
   endfunction
 
@@ -688,6 +693,9 @@ module hai_ref
           fail($sformatf("request %0d (%s) issued while request %0d (%s) to the same block has not retired",
                          request.number, request.write ? "write" : "read",
                          live[i].number, live[i].write ? "write" : "read"));
+        end else if (live[i].number < request.number && live[i].write && !live[i].relaxed && !request.write) begin
+          fail($sformatf("read %0d issued while write %0d, not relaxed, has not retired",
+                         request.number, live[i].number));
         end
       end
       request.entry = entry;
@@ -851,6 +859,9 @@ module hai_ref
         if (live[i].write && request.write) write_after_write++;
         if (!live[i].write && !request.write) read_after_read++;
         if (live[i].write || request.write) request.hazard = 1;
+      end else if (live[i].write && !request.write) begin
+        if (live[i].relaxed) read_after_relaxed_write++;
+        else read_after_ordered_write++;
       end
     end
     if (request.write) begin
diff --git a/tb/hai_tb.sv b/tb/hai_tb.sv
index 2cf0a74..04f26bc 100644
--- a/tb/hai_tb.sv
+++ b/tb/hai_tb.sv
@@ -107,6 +107,7 @@ module hai_tb;
   localparam int READY_RANDOM = 1;
   localparam int READY_LOW = 2;
   localparam int READY_TOGGLE = 3;
+  localparam int ORDER_RELEASE = 3;
 
   hai_random random;
   real period_ns;
@@ -723,8 +724,9 @@ module hai_tb;
     wait_idle(1000);
   endtask
 
-  // Every entry but one holds a write while a read of the same block waits behind it, so
-  // each entry's block compare is seen to hold a request. The second pass inverts the blocks.
+  // Every entry but one holds a relaxed write while a read of the same block waits behind it,
+  // so each entry's block compare is seen to hold a request. The second pass inverts the blocks.
+  // The writes are relaxed so that each read waits on its own block alone.
   task automatic sweep_block_compares(int entries);
     logic [45:0] blocks [$];
     hai_request writes [$];
@@ -740,7 +742,7 @@ module hai_tb;
       end else begin
         foreach (blocks[i]) blocks[i] = {~blocks[i][45:8], 8'h00};
       end
-      foreach (blocks[i]) send_write(blocks[i], 0);
+      foreach (blocks[i]) send_write(blocks[i], 0, 0, 1);
       wait_sent(500);
       wait_cycles(20);
       writes.delete();
@@ -897,6 +899,237 @@ module hai_tb;
     if (scoreboard.read_after_read < 3) fail("hazard run met fewer than 3 reads after reads");
   endtask
 
+  // the scoreboard's record of a request, once it is accepted
+  task automatic accepted_request(logic [11:0] tag, output hai_request request);
+    int waited;
+    request = null;
+    waited = 0;
+    while (request == null && waited < 200) begin
+      @(negedge clk);
+      waited++;
+      foreach (scoreboard.live[i]) begin
+        if (scoreboard.live[i].tag == tag) request = scoreboard.live[i];
+      end
+    end
+    if (request == null) fail($sformatf("request with tag %0d not accepted", tag));
+  endtask
+
+  task automatic wait_issued(hai_request request, int lines, string what);
+    int waited;
+    waited = 0;
+    while (request != null && request.lines_issued < lines) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 100) begin
+        fail($sformatf("%s: %0d of %0d lines issued", what, request.lines_issued, lines));
+        return;
+      end
+    end
+  endtask
+
+  task automatic expect_held(hai_request request, string what);
+    if (request != null && request.lines_issued != 0) fail($sformatf("%s issued", what));
+  endtask
+
+  task automatic retire_write(hai_request write, string what);
+    int waited;
+    if (write == null || write.entry < 0) return;
+    mesh.passing_entries[write.entry] = 1;
+    waited = 0;
+    while (scoreboard.entry_owner[write.entry] == write) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 200) begin
+        fail($sformatf("%s: write in entry %0d not retired", what, write.entry));
+        break;
+      end
+    end
+    mesh.passing_entries[write.entry] = 0;
+  endtask
+
+  // The write's acknowledgements are let through, and the read must leave exactly
+  // ORDER_RELEASE cycles after the last of them.
+  task automatic release_write(hai_request write, hai_request read, string what);
+    if (write == null || read == null) return;
+    retire_write(write, what);
+    wait_issued(read, 1, what);
+    if (read.lines_issued != 0 && read.first_line_edge - write.last_completion_edge != ORDER_RELEASE) begin
+      fail($sformatf("%s: read left %0d cycles after the write's last acknowledgement, expected %0d",
+                     what, read.first_line_edge - write.last_completion_edge, ORDER_RELEASE));
+    end
+  endtask
+
+  // Every entry in turn holds the only write, while every other entry holds a read, so each
+  // entry's ordering term is seen to hold a read of another block.
+  task automatic sweep_ordering(int entries);
+    hai_request write;
+    hai_request read;
+    logic [11:0] tag;
+    int filled;
+    int waited;
+    mesh.latency = 4;
+    mesh.hold = 1;
+    mesh.passing_entries = 0;
+    for (int i = 0; i < entries; i++) send_read(random_block(), 0);
+    wait_sent(500);
+    wait_tracker_settled(filled);
+    if (filled != entries) fail($sformatf("%0d reads held for the ordering sweep, expected %0d", filled, entries));
+    release_completion(0, 0);
+    for (int entry = 0; entry < entries - 1; entry++) begin
+      release_completion(entry + 1, 0);
+      waited = 0;
+      while (scoreboard.allocated_count > entries - 2) begin
+        @(negedge clk);
+        waited++;
+        if (waited > 100) break;
+      end
+      tag = next_tag;
+      send_write(random_block(), 0);
+      send_read(random_block(), 0, 0, random.chance(50));
+      accepted_request(tag, write);
+      accepted_request(tag + 12'd1, read);
+      wait_issued(write, 1, "write of the ordering sweep");
+      wait_cycles(6);
+      if (write == null || read == null) break;
+      if (write.entry != entry) fail($sformatf("sweep write took entry %0d, expected %0d", write.entry, entry));
+      expect_held(read, $sformatf("read behind the write in entry %0d", entry));
+      release_write(write, read, $sformatf("read behind the write in entry %0d", entry));
+    end
+    mesh.hold = 0;
+    wait_idle(1000);
+  endtask
+
+  // strict ordering
+  task automatic test_ordering();
+    hai_request write;
+    hai_request other;
+    hai_request read;
+    hai_request later;
+    hai_request last;
+    logic [11:0] tag;
+    logic [45:0] block;
+    int entries;
+    set_limits(63, 63);
+    mesh.latency = 20;
+    mesh.latency_spread = 0;
+    mesh.hold = 1;
+    mesh.passing_entries = 0;
+
+    // read behind a write that is not relaxed, another block
+    tag = next_tag;
+    send_write(random_block(), 3);
+    send_read(random_block(), 3);
+    accepted_request(tag, write);
+    accepted_request(tag + 12'd1, read);
+    wait_issued(write, 4, "write ahead of a held read");
+    wait_cycles(40);
+    expect_held(read, "read behind an unacknowledged write that is not relaxed");
+    release_write(write, read, "read behind one write");
+
+    // relaxed read behind two such writes, released in reverse order
+    tag = next_tag;
+    send_write(random_block(), 1);
+    send_write(random_block(), 0);
+    send_read(random_block(), 0, 0, 1);
+    accepted_request(tag, write);
+    accepted_request(tag + 12'd1, other);
+    accepted_request(tag + 12'd2, read);
+    wait_issued(other, 1, "second write ahead of a held read");
+    wait_cycles(20);
+    expect_held(read, "relaxed read behind two writes that are not relaxed");
+    retire_write(other, "younger of two writes");
+    wait_cycles(20);
+    expect_held(read, "relaxed read behind the older of two writes");
+    release_write(write, read, "relaxed read behind two writes");
+
+    // later requests wait behind the held read
+    tag = next_tag;
+    send_write(random_block(), 0);
+    send_read(random_block(), 1);
+    send_write(random_block(), 0, 0, 1);
+    send_read(random_block(), 0);
+    accepted_request(tag, write);
+    accepted_request(tag + 12'd1, read);
+    accepted_request(tag + 12'd2, later);
+    accepted_request(tag + 12'd3, last);
+    wait_cycles(40);
+    expect_held(read, "read behind a one-line write");
+    expect_held(later, "relaxed write behind a held read");
+    expect_held(last, "read behind a held read");
+    release_write(write, read, "read ahead of two later requests");
+    wait_issued(last, 1, "read behind a released read");
+    mesh.hold = 0;
+    mesh.passing_entries = 0;
+    wait_idle(1000);
+    mesh.hold = 1;
+
+    // relaxed write holds no read of another block
+    tag = next_tag;
+    send_write(random_block(), 3, 0, 1);
+    send_read(random_block(), 3);
+    accepted_request(tag, write);
+    accepted_request(tag + 12'd1, read);
+    wait_issued(read, 4, "read behind a relaxed write");
+    if (write != null && read != null && scoreboard.entry_owner[write.entry] != write) fail("relaxed write retired while held");
+    if (read != null && read.first_line_edge - read.accept_edge > 5) begin
+      fail($sformatf("read behind a relaxed write left %0d cycles after acceptance, expected at most 5",
+                     read.first_line_edge - read.accept_edge));
+    end
+
+    // same block still waits on a relaxed write
+    block = random_block();
+    tag = next_tag;
+    send_write(block, 0, 0, 1);
+    send_read(block, 0);
+    accepted_request(tag, write);
+    accepted_request(tag + 12'd1, read);
+    wait_issued(write, 1, "relaxed write to a block");
+    wait_cycles(30);
+    expect_held(read, "read of the block of a relaxed write");
+    release_write(write, read, "read of the block of a relaxed write");
+
+    // writes behind writes and reads behind reads
+    tag = next_tag;
+    send_write(random_block(), 1);
+    send_write(random_block(), 1);
+    send_read(random_block(), 1, 0, 1);
+    send_read(random_block(), 1);
+    accepted_request(tag, write);
+    accepted_request(tag + 12'd1, other);
+    wait_issued(other, 2, "write behind a write that is not relaxed");
+    if (other != null && other.first_line_edge - other.accept_edge > 5) begin
+      fail($sformatf("write behind a write left %0d cycles after acceptance, expected at most 5",
+                     other.first_line_edge - other.accept_edge));
+    end
+    accepted_request(tag + 12'd2, read);
+    accepted_request(tag + 12'd3, later);
+    wait_cycles(30);
+    expect_held(read, "relaxed read behind two writes");
+    expect_held(later, "read behind a held read");
+    retire_write(write, "older of two writes");
+    wait_cycles(20);
+    expect_held(read, "relaxed read behind the younger of two writes");
+    release_write(other, read, "reads behind two writes");
+    wait_issued(later, 2, "read behind a read");
+    if (later != null && read != null && later.first_line_edge - read.first_line_edge != 2) begin
+      fail($sformatf("read behind a read left %0d cycles after it, expected 2", later.first_line_edge - read.first_line_edge));
+    end
+    mesh.hold = 0;
+    mesh.passing_entries = 0;
+    wait_idle(1000);
+
+    // tracker size, then every entry's ordering term
+    mesh.hold = 1;
+    for (int i = 0; i < 72; i++) send_read(random_block(), 0);
+    wait_tracker_settled(entries);
+    mesh.hold = 0;
+    wait_idle(1000);
+    sweep_ordering(entries);
+
+    if (scoreboard.read_after_ordered_write < entries) fail("ordering run met too few reads after writes that are not relaxed");
+    if (scoreboard.read_after_relaxed_write < 2) fail("ordering run met fewer than 2 reads after relaxed writes");
+  endtask
+
   // With the tracker held full, two entries are freed at every position in turn, first
   // neighbours and then entry 0 with each other entry, and two one-line reads are offered back
   // to back. Both are uncontended, so each first line must leave exactly 4 cycles after
@@ -2181,6 +2414,7 @@ module hai_tb;
       "hazards": test_hazards();
       "credits": test_credits();
       "free_entries": test_free_entries();
+      "ordering": test_ordering();
       "entry_reads": test_entry_reads();
       "hash_change": test_hash_change();
       "load_timing": test_load_timing();
@@ -2224,6 +2458,8 @@ module hai_tb;
     $display("NOTE same block: %0d read after write, %0d write after read, %0d write after write, %0d read after read",
              scoreboard.read_after_write, scoreboard.write_after_read, scoreboard.write_after_write,
              scoreboard.read_after_read);
+    $display("NOTE other blocks: %0d reads after writes that are not relaxed, %0d reads after relaxed writes",
+             scoreboard.read_after_ordered_write, scoreboard.read_after_relaxed_write);
     $display("FIGURE cycles %0d", cycle);
     if (errors != 0 || scoreboard.errors != 0 || mesh.errors != 0) begin
       $display("BENCH FAIL: %0d bench, %0d scoreboard and %0d mesh errors in test %s",

--- a/tb/pfc_tb.sv
+++ b/tb/pfc_tb.sv
@@ -138,6 +138,7 @@
   pfc_levels     levels;
   pfc_record_times record_times;
   pfc_rng        level_rng;                        // own stream, so that the traffic is unchanged
+  pfc_counters   counters;
 
   string         test_name;
   real           period_ns;
@@ -175,6 +176,9 @@
   bit            ring_armed;
   bit            exact_lookups;
   bit            reopen_keeps_seed;
+  bit            light_checks;                     // ports and counts only, for long floods
+  longint        reset_fall_cycle;
+  longint        reset_rise_cycle;
 
   // counts since the core was last opened
   longint        lookups_accepted;
@@ -286,7 +290,13 @@
 
       // lookup accepted
       if (lkp_fire) begin
-        info = sb.lookup_accepted(lkp_req_key, lkp_req_tag);
+        if (light_checks) begin
+          info.key = lkp_req_key;
+          info.tag = lkp_req_tag;
+          info.accept_cycle = cycle;
+        end else begin
+          info = sb.lookup_accepted(lkp_req_key, lkp_req_tag);
+        end
         inflight.push_back(info);
         lookups_accepted++;
         if (inflight.size() > 16)
@@ -302,12 +312,14 @@
           bench_fail($sformatf("response tag %h, expected %h (order)", lkp_rsp_tag, info.tag));
         if ($isunknown({lkp_rsp_hit, lkp_rsp_stash, lkp_rsp_part, lkp_rsp_action}))
           bench_fail("unknown bits in a lookup response");
-        sb.lookup_response(info, lkp_rsp_hit, lkp_rsp_stash, int'(lkp_rsp_part), lkp_rsp_action);
+        if (!light_checks)
+          sb.lookup_response(info, lkp_rsp_hit, lkp_rsp_stash, int'(lkp_rsp_part), lkp_rsp_action);
         if (exact_lookups)
           check_exact(info.key, lkp_rsp_hit, lkp_rsp_stash, lkp_rsp_action);
         if (lkp_rsp_hit) begin
           hits_seen++;
-          tbl.hit(info.key);
+          if (!light_checks)
+            tbl.hit(info.key);
         end
         if (timing_records && lkp_rsp_hit && lkp_rsp_stash)
           record_times.stash_hit(cycle, info.key);
@@ -328,8 +340,10 @@
 
       // insert accepted
       if (ins_fire) begin
-        sb.insert_accepted(ins_key, ins_action);
-        levels.insert_accepted(ins_known, ins_outcome);
+        if (!light_checks) begin
+          sb.insert_accepted(ins_key, ins_action);
+          levels.insert_accepted(ins_known, ins_outcome);
+        end
         if (timing_records)
           record_times.insert_accepted(cycle, sb.ready_cycles, ins_key, ins_action, sb.seed);
         inserts_accepted++;
@@ -344,8 +358,10 @@
         record.action = evict_action;
         record.reason = evict_reason;
         record.cycle = cycle;
-        sb.record_delivered(record);
-        levels.record_delivered(record.reason);
+        if (!light_checks) begin
+          sb.record_delivered(record);
+          levels.record_delivered(record.reason);
+        end
         if (timing_records)
           record_times.record_delivered(cycle, record);
         rec_log.push_back(record);
@@ -355,6 +371,8 @@
       bench_fail("transfer on a closed core port");
     end
 
+    counters.tick(cycle, core_armed && lkp_fire, core_armed && rsp_fire && lkp_rsp_hit === 1'b1,
+                  core_armed && ins_fire, core_armed && evict_fire, inflight.size());
     evict_low_run = (evict_valid === 1'b1) ? 0 : evict_low_run + 1;
     if (inflight.size() > outstanding_max)
       outstanding_max = inflight.size();
@@ -608,6 +626,7 @@
     if (!evict_hold) begin
       sb.settle();
       levels.drained();
+      counters.drained();
     end
   endtask
 
@@ -665,6 +684,8 @@
       fail($sformatf("no ring answer to %s of 0x%h", write ? "write" : "read", address));
     check_answer(head, address, data, packet, error);
     value = packet[2];
+    if (!write && !error)
+      judge_count(address, value, ring_header_cycle, cycle);
   endtask
 
   function automatic void check_answer(bit [15:0] head, bit [15:0] address, bit [15:0] data,
@@ -741,8 +762,11 @@
     arm_pending = 0;
     rst_n = 0;
     levels.clear();
+    counters.core_reset(cycle);
+    reset_fall_cycle = cycle;
     #(length_ns);
     rst_n = 1;
+    reset_rise_cycle = cycle;
     since_open_request = 0;
     arm_pending = 1;
   endtask
@@ -769,11 +793,26 @@
     end
   endtask
 
+  // Both reset pins are driven side by side, and the caller goes on once
+  // both are released. The simulator splits a long process into functions
+  // of its own and can put a fork...join's counter in another function than
+  // its fork, which then does not compile, so a count of the pins still held
+  // stands in for the join.
+  int pins_held;
+
   task automatic both_reset_pins(real length_ns, bit access_after = 0, bit [15:0] first_address = REG_ID);
+    pins_held = 2;
     fork
-      core_reset_pin(length_ns);
-      ring_reset_pin(length_ns, access_after, first_address);
-    join
+      begin
+        core_reset_pin(length_ns);
+        pins_held--;
+      end
+      begin
+        ring_reset_pin(length_ns, access_after, first_address);
+        pins_held--;
+      end
+    join_none
+    wait (pins_held == 0);
   endtask
 
   task automatic start_up();
@@ -781,10 +820,7 @@
     rst_n = 0;
     ring_rst_n = 0;
     #(RESET_NS + 10.0);
-    fork
-      core_reset_pin(0.0);
-      ring_reset_pin(0.0);
-    join
+    both_reset_pins(0.0);
     wait_open();
     tbl.seed = 32'hFFFF_FFFF;
   endtask
@@ -929,11 +965,48 @@
   endtask
 
   // COUNTERS
+  // Every counter read that reg_access makes is judged here against the
+  // events seen since the last read of that counter.
+  string count_step;
+
+  function automatic string count_name(int which);
+    case (which)
+      COUNT_LOOKUP: return "LOOKUP_COUNT";
+      COUNT_HIT:    return "HIT_COUNT";
+      COUNT_INSERT: return "INSERT_COUNT";
+      default:      return "EVICT_COUNT";
+    endcase
+  endfunction
+
+  function automatic bit is_count(bit [15:0] address);
+    return address >= REG_LOOKUPS && address <= REG_EVICTS;
+  endfunction
+
+  function automatic void judge_count(bit [15:0] address, bit [15:0] value, longint first, longint last);
+    int which;
+    if (!is_count(address))
+      return;
+    which = int'(address - REG_LOOKUPS);
+    if (!counters.read(which, value, first, last))
+      fail($sformatf("%s: %s reads %0d between edges %0d and %0d, expected %s", count_step, count_name(which),
+                     value, first, last, counters.reason));
+  endfunction
+
+  // Quiet for longer than an event can take to reach its counter, so that
+  // each read has exactly one right value.
   task automatic check_counters(string what);
-    reg_expect(REG_LOOKUPS, lookups_accepted[15:0], {what, " lookup count"});
-    reg_expect(REG_HITS, hits_seen[15:0], {what, " hit count"});
-    reg_expect(REG_INSERTS, inserts_accepted[15:0], {what, " insert count"});
-    reg_expect(REG_EVICTS, records_seen[15:0], {what, " evict count"});
+    bit [15:0] value;
+    longint    want;
+    wait_cycles(COUNT_LAG + 2);
+    count_step = what;
+    for (int k = 0; k < COUNTERS; k++) begin
+      if (counters.taken_low[k] != counters.taken_high[k])
+        fail($sformatf("%s: the model holds no single value for %s", what, count_name(k)));
+      want = counters.least(k);
+      reg_read(REG_LOOKUPS + 16'(k), value);
+      if (value != want)
+        fail($sformatf("%s: %s reads %0d, expected %0d", what, count_name(k), value, want));
+    end
   endtask
 
   task automatic expect_defaults(string what);
@@ -1140,6 +1213,9 @@
     audit(1500);
     check_stash_reads(1);
     check_evict_reads(1);
+    check_counters("workload");
+    $display("workload: %0d reads of LOOKUP_COUNT add up to %0d lookups", counters.reads[COUNT_LOOKUP],
+             counters.read_sum[COUNT_LOOKUP]);
     $display("workload: %0d level reads, STASH_LEVEL %0d to %0d, EVICT_LEVEL %0d to %0d", level_reads,
              level_seen_low[0], level_seen_high[0], level_seen_low[1], level_seen_high[1]);
   endtask
@@ -2402,6 +2478,8 @@
       reg_access(1, read_only[i], 16'hBEEF, value, error);
       if (!error)
         fail($sformatf("write of read-only 0x%h answered without error", read_only[i]));
+      if (is_count(read_only[i]))
+        earlier = 0;
       reg_expect(read_only[i], earlier, "after a failed write");
     end
     unmapped = {16'h000F, 16'h0010, 16'h0011, 16'h001D, 16'h0100, 16'h8000, 16'hFFFF};
@@ -2541,6 +2619,562 @@
     check_counters("sweep");
   endtask
 
+  // TEST: COUNTERS
+  // LOOKUP_COUNT, HIT_COUNT, INSERT_COUNT and EVICT_COUNT are cleared by a
+  // read and hold at 0xFFFF. Each step sets up the traffic and the timing of
+  // the reads, and judge_count checks every value read.
+  localparam int COUNT_READS  = 24;                 // reads of each counter under a stream
+  localparam int COUNT_MARGIN = 1000;               // events past 0xFFFF before a saturated read
+
+  int     burst_buckets [$];
+  int     flood_buckets [$];
+  key_t   still_keys [4][$];                        // flows in sets that no later insert touches
+  bit     count_feeding;
+  bit     feed_lookups;
+  bit     feed_inserts;
+  bit     count_reading;
+  bit     count_reader_on;
+  longint step_sum [COUNTERS];
+  longint step_seen [COUNTERS];
+
+  function automatic bit [15:0] count_address(int which);
+    return REG_LOOKUPS + 16'(which);
+  endfunction
+
+  function automatic int count_reads();
+    return counters.reads[COUNT_LOOKUP] + counters.reads[COUNT_HIT] + counters.reads[COUNT_INSERT] +
+           counters.reads[COUNT_EVICT];
+  endfunction
+
+  // The counters hold exactly what the model expects, so a step can start.
+  task automatic count_step_begin(string what);
+    check_counters(what);
+    foreach (step_sum[k]) begin
+      step_sum[k] = counters.read_sum[k];
+      step_seen[k] = counters.seen[k];
+    end
+  endtask
+
+  // The reads of a step, its last read included, add up to its events.
+  task automatic count_step_end(string what);
+    check_counters(what);
+    foreach (step_sum[k])
+      if (counters.read_sum[k] - step_sum[k] != counters.seen[k] - step_seen[k])
+        fail($sformatf("%s: reads of %s add up to %0d, for %0d events", what, count_name(k),
+                       counters.read_sum[k] - step_sum[k], counters.seen[k] - step_seen[k]));
+  endtask
+
+  // Lookups that hit and miss, and inserts into full sets whose ways the
+  // running hand keeps cold, so that each kind of event occurs. The sets are
+  // filled again after a core reset.
+  task automatic count_burst(int size);
+    key_t newest [4];
+    for (int p = 0; p < 4; p++)
+      newest[p] = '0;
+    if (burst_buckets.size() == 0) begin
+      reg_write(REG_SWEEP, 16'h0001);
+      for (int p = 0; p < 4; p++)
+        burst_buckets.push_back(fresh_bucket(p));
+      foreach (burst_buckets[b])
+        for (int w = 0; w < 4; w++)
+          void'(insert(key_in(burst_buckets[b])));
+      quiesce();
+    end
+    for (int i = 0; i < size; i++) begin
+      newest[i % 4] = key_in(burst_buckets[i % 4]);
+      void'(insert(newest[i % 4]));
+      void'(lookup(rng.key()));
+    end
+    quiesce();
+    for (int p = 0; p < 4 && p < size; p++)
+      void'(lookup(newest[p]));
+    traffic_drained();
+  endtask
+
+  // Four flows in each partition that the lookup streams hit, and four full
+  // sets in each partition for the insert streams, all in sets of their own.
+  task automatic place_count_flows();
+    int   buckets [$];
+    int   bucket;
+    key_t key;
+    foreach (still_keys[p])
+      still_keys[p].delete();
+    flood_buckets.delete();
+    while (buckets.size() < 32) begin
+      bucket = fresh_bucket(buckets.size() % 4);
+      if (buckets.find_first_index(x) with (x == bucket).size() == 0)
+        buckets.push_back(bucket);
+    end
+    for (int i = 0; i < 16; i++) begin
+      key = key_in(buckets[i]);
+      still_keys[i % 4].push_back(key);
+      void'(insert(key));
+    end
+    for (int i = 16; i < 32; i++) begin
+      flood_buckets.push_back(buckets[i]);
+      for (int w = 0; w < 4; w++)
+        void'(insert(key_in(buckets[i])));
+    end
+    quiesce();
+  endtask
+
+  // Lookups in turn over the partitions, which the port takes at every
+  // edge, and inserts that each evict a cold way.
+  task automatic count_feeder();
+    int next_lookup;
+    int next_insert;
+    next_lookup = 0;
+    next_insert = 0;
+    while (count_feeding) begin
+      while (feed_lookups && lkp_queue.size() < 4) begin
+        void'(lookup(still_keys[next_lookup % 4][(next_lookup / 4) % 4]));
+        next_lookup++;
+      end
+      while (feed_inserts && ins_queue.size() < 2) begin
+        void'(insert(key_in(flood_buckets[next_insert % flood_buckets.size()])));
+        next_insert++;
+      end
+      @(posedge clk);
+    end
+  endtask
+
+  // A core reset near a read may fail it, from its fall until the node has
+  // seen the reset end.
+  function automatic bit near_reset(longint first);
+    return reset_fall_cycle >= first - 1 || first < reset_rise_cycle + 100;
+  endfunction
+
+  task automatic count_reader();
+    bit [15:0] value;
+    bit        error;
+    int        which;
+    which = 0;
+    count_reader_on = 1;
+    while (count_reading) begin
+      reg_access(0, count_address(which), 16'h0, value, error);
+      if (error && !near_reset(ring_header_cycle))
+        fail($sformatf("read of %s answered with an error away from a core reset", count_name(which)));
+      which = (which + 1) % COUNTERS;
+      ring_wait(rng.below(3));
+    end
+    count_reader_on = 0;
+  endtask
+
+  // Reads of other registers and unmapped addresses that share a counter's
+  // low bits, failed writes, and packets that pass the node all leave the
+  // counters as they are.
+  task automatic counts_untouched();
+    bit [15:0] value;
+    bit [15:0] again;
+    bit [15:0] read_only [$];
+    bit [15:0] aliases [$];
+    bit [3:0]  nodes [$];
+    packet_t   sent [$];
+    packet_t   words;
+    packet_t   packet;
+    bit        error;
+    bit        ok;
+    count_step_begin("before the untouched counts");
+    count_burst(12);
+    for (int k = 0; k < COUNTERS; k++)
+      if (counters.least(k) == 0)
+        fail($sformatf("no %s events before the untouched check", count_name(k)));
+
+    // other registers
+    for (int a = REG_ID; a <= REG_EVICT_LEVEL; a++) begin
+      if (is_count(16'(a)))
+        continue;
+      reg_read(16'(a), value);
+      reg_read(16'(a), again);
+      if (value != again)
+        fail($sformatf("register 0x%h read %h, then %h", a, value, again));
+    end
+
+    // unmapped addresses
+    aliases = {16'h0018, 16'h0019, 16'h001A, 16'h001B, 16'h0028, 16'h0048, 16'h0088, 16'h0108, 16'h0209,
+               16'h040A, 16'h080B, 16'h1008, 16'h2009, 16'h400A, 16'h800B, 16'hFF08, 16'hFFFB};
+    foreach (aliases[i]) begin
+      reg_access(0, aliases[i], 16'h0, value, error);
+      if (!error)
+        fail($sformatf("read of unmapped 0x%h answered without error", aliases[i]));
+      reg_access(1, aliases[i], 16'h0000, value, error);
+      if (!error)
+        fail($sformatf("write of unmapped 0x%h answered without error", aliases[i]));
+    end
+
+    // failed writes
+    read_only = {REG_ID, REG_STATUS, REG_FAIL_LO, REG_FAIL_HI, REG_LOOKUPS, REG_HITS, REG_INSERTS,
+                 REG_EVICTS, REG_MBIST_CYCLES, REG_STASH_LEVEL, REG_EVICT_LEVEL};
+    foreach (read_only[i]) begin
+      if (!is_count(read_only[i]))
+        reg_read(read_only[i], value);
+      reg_access(1, read_only[i], 16'h0000, again, error);
+      if (!error)
+        fail($sformatf("write of read-only 0x%h answered without error", read_only[i]));
+      reg_access(1, read_only[i], 16'hFFFF, again, error);
+      if (!error)
+        fail($sformatf("write of read-only 0x%h answered without error", read_only[i]));
+      if (!is_count(read_only[i]))
+        reg_expect(read_only[i], value, "after a failed write");
+    end
+
+    // packets for other nodes and answered packets, with a counter's address
+    nodes = {4'd0, 4'd4, 4'd6, 4'd15};
+    for (int k = 0; k < COUNTERS; k++) begin
+      words[0] = {nodes[k], 4'h0, 1'b0, 1'b0, 1'b0, 5'h0};
+      words[1] = count_address(k);
+      words[2] = 16'h0;
+      sent.push_back(words);
+      words[0] = {RING_NODE, 4'h0, 1'b0, 1'b1, 1'b0, 5'h0};
+      words[2] = 16'h1234;
+      sent.push_back(words);
+      words[0] = {nodes[k], 4'h0, 1'b1, 1'b0, 1'b0, 5'h0};
+      words[2] = 16'h0000;
+      sent.push_back(words);
+    end
+    foreach (sent[i])
+      ring_send(sent[i][0], sent[i][1], sent[i][2]);
+    foreach (sent[i]) begin
+      ring_receive(packet, ok);
+      if (!ok)
+        fail("packet lost on the ring");
+      if (packet != sent[i])
+        fail($sformatf("packet %h %h %h passed as %h %h %h", sent[i][0], sent[i][1], sent[i][2],
+                       packet[0], packet[1], packet[2]));
+    end
+
+    // every count intact, read in the reverse order
+    count_step = "after reads and writes that must not clear";
+    for (int k = COUNTERS - 1; k >= 0; k--)
+      reg_read(count_address(k), value);
+    count_step_end("cleared by their reads");
+  endtask
+
+  // A lookup and a hit at every edge while LOOKUP_COUNT and HIT_COUNT are
+  // read back to back, so that the edge that takes each read and the edge
+  // after it both carry an event.
+  task automatic counts_every_edge();
+    bit [15:0] value;
+    longint    first;
+    longint    last;
+    int        which;
+    int        covered [COUNTERS];
+    count_step_begin("before the lookup stream");
+    covered = '{0, 0, 0, 0};
+    count_feeding = 1;
+    feed_lookups = 1;
+    feed_inserts = 0;
+    fork
+      count_feeder();
+    join_none
+    wait_cycles(40);
+    count_step = "lookup stream";
+    for (int i = 0; i < 2 * COUNT_READS; i++) begin
+      which = (i % 2 == 0) ? COUNT_LOOKUP : COUNT_HIT;
+      reg_read(count_address(which), value);
+      first = ring_header_cycle;
+      last = cycle;
+      wait_cycles(2);
+      if (counters.every_edge(which, first - COUNT_LAG, last + 1))
+        covered[which]++;
+    end
+    count_feeding = 0;
+    traffic_drained();
+    count_step_end("after the lookup stream");
+    $display("counters: %0d reads each of LOOKUP_COUNT and HIT_COUNT, %0d and %0d with an event at every edge of the window",
+             COUNT_READS, covered[COUNT_LOOKUP], covered[COUNT_HIT]);
+    if (covered[COUNT_LOOKUP] != COUNT_READS || covered[COUNT_HIT] != COUNT_READS)
+      fail("the lookup stream left an edge without a lookup or a hit inside a read");
+  endtask
+
+  // Inserts as fast as the port takes them, nearly all with a record, while
+  // INSERT_COUNT and EVICT_COUNT are read back to back.
+  task automatic counts_insert_stream();
+    bit [15:0] value;
+    count_step_begin("before the insert stream");
+    count_feeding = 1;
+    feed_lookups = 0;
+    feed_inserts = 1;
+    fork
+      count_feeder();
+    join_none
+    wait_cycles(40);
+    count_step = "insert stream";
+    for (int i = 0; i < 2 * COUNT_READS; i++)
+      reg_read(count_address((i % 2 == 0) ? COUNT_INSERT : COUNT_EVICT), value);
+    count_feeding = 0;
+    traffic_drained();
+    quiesce();
+    count_step_end("after the insert stream");
+    $display("counters: %0d reads each of INSERT_COUNT and EVICT_COUNT add up to %0d inserts and %0d records",
+             COUNT_READS + 1, counters.seen[COUNT_INSERT] - step_seen[COUNT_INSERT],
+             counters.seen[COUNT_EVICT] - step_seen[COUNT_EVICT]);
+  endtask
+
+  // Core reset in each ring cycle of a counter read: the read fails if the
+  // reset meets it, or else returns the count from before the reset. The
+  // counters then start again from 0.
+  task automatic core_reset_against_count(real offset_ns, int which);
+    packet_t   packet;
+    bit [15:0] head;
+    bit [15:0] address;
+    bit        ok;
+    bit        error;
+    longint    held;
+    realtime   header_time;
+    realtime   fall_time;
+    realtime   rise_time;
+    count_burst(8);
+    held = counters.least(which);
+    if (held == 0)
+      fail($sformatf("no %s events before a core reset", count_name(which)));
+    address = count_address(which);
+    head = header(RING_NODE, 0);
+    fork
+      begin
+        if (offset_ns > 0.0) begin
+          ring_send(head, address, 16'h0);
+          while (ring_words_sent % 3 != 1)
+            @(posedge ring_clk);
+          #(offset_ns);
+        end
+        fall_time = $realtime;
+        rise_time = fall_time + RESET_NS;
+        core_reset_pin(RESET_NS);
+      end
+      begin
+        if (offset_ns <= 0.0) begin
+          #(-offset_ns);
+          ring_send(head, address, 16'h0);
+        end
+        while (ring_words_sent % 3 != 1)
+          @(posedge ring_clk);
+        header_time = ring_header_time;
+        ring_receive(packet, ok, 200);
+      end
+    join
+    if (!ok)
+      fail("no answer to a counter read across a core reset");
+    check_answer(head, address, 16'h0, packet, error);
+    if (!error && fall_time >= header_time && fall_time < ring_response_time - 45.0)
+      fail($sformatf("%s read answered without error though the core reset at %0t overlapped it (%0t to %0t)",
+                     count_name(which), fall_time, header_time, ring_response_time));
+    if (!error && fall_time < header_time && rise_time > header_time)
+      fail("counter read during a core reset answered without error");
+    if (error && fall_time > ring_response_time)
+      fail("counter read answered with an error before the core reset");
+    if (!error && packet[2] != held)
+      fail($sformatf("%s read just before a core reset answered %0d, expected %0d", count_name(which),
+                     packet[2], held));
+    wait_open();
+    burst_buckets.delete();
+    check_counters("after a core reset in a counter read");
+    count_burst(4);
+    check_counters("traffic after a core reset in a counter read");
+  endtask
+
+  // Ring reset in each ring cycle of a counter read, with the core quiet:
+  // the read is done once or not at all. The first access after the reset
+  // reads the next counter.
+  task automatic ring_reset_against_count(real offset_ns, int which, ref int done, ref int kept);
+    packet_t   packet;
+    bit [15:0] value;
+    bit        ok;
+    bit        error;
+    longint    first;
+    longint    held;
+    longint    events;
+    int        other;
+    count_burst(8);
+    wait_cycles(COUNT_LAG + 2);
+    held = counters.least(which);
+    if (held == 0)
+      fail($sformatf("no %s events before a ring reset", count_name(which)));
+    other = (which + 1) % COUNTERS;
+    ring_send(header(RING_NODE, 0), count_address(which), 16'h0);
+    while (ring_words_sent % 3 != 1)
+      @(posedge ring_clk);
+    first = ring_header_cycle;
+    #(offset_ns);
+    ring_reset_pin(RESET_NS, 1, count_address(other));
+    ring_receive(packet, ok);
+    if (!ok)
+      fail("no answer to the first counter read after a ring reset");
+    check_answer(header(RING_NODE, 0), count_address(other), 16'h0, packet, error);
+    if (error)
+      fail("first counter read after a ring reset answered with an error");
+    count_step = "first read after a ring reset";
+    judge_count(count_address(other), packet[2], ring_header_cycle, cycle);
+    counters.lost(which, first, cycle);
+
+    // events after the reset tell whether the lost read took the count
+    events = counters.seen[which];
+    count_burst(4);
+    wait_cycles(COUNT_LAG + 2);
+    events = counters.seen[which] - events;
+    count_step = "read after a ring reset dropped one";
+    reg_read(count_address(which), value);
+    if (value == held + events)
+      kept++;
+    else if (value == events)
+      done++;
+    else
+      fail($sformatf("%s reads %0d after a ring reset dropped its read: expected %0d (not done) or %0d (done)",
+                     count_name(which), value, held + events, events));
+    check_counters("after a ring reset in a counter read");
+  endtask
+
+  task automatic counts_resets();
+    packet_t   packet;
+    bit        ok;
+    bit        error;
+    realtime   release_time;
+    int        done;
+    int        kept;
+    int        reads_before;
+    int        reads_after;
+
+    // core reset in each ring cycle of a read
+    for (int k = -2; k < 14; k++)
+      core_reset_against_count(k * 8.0 + rng.below(8000) * 0.001, (k + 2) % COUNTERS);
+
+    // ring reset in each ring cycle of a read
+    done = 0;
+    kept = 0;
+    for (int k = 0; k < 14; k++)
+      ring_reset_against_count(k * 8.0 + rng.below(8000) * 0.001, k % COUNTERS, done, kept);
+    $display("counters: ring reset in a read, %0d reads done and %0d not done", done, kept);
+    if (done == 0 || kept == 0)
+      fail("the ring resets did not fall both before and after a read reached the core");
+
+    // both resets, first access a counter read
+    count_burst(8);
+    both_reset_pins(RESET_NS, 1, REG_HITS);
+    ring_receive(packet, ok);
+    if (!ok)
+      fail("no answer to the first counter read after both resets");
+    check_answer(header(RING_NODE, 0), REG_HITS, 16'h0, packet, error);
+    if (error || packet[2] != 0)
+      fail($sformatf("first read of HIT_COUNT after both resets answered %0d error %b", packet[2], error));
+    count_step = "first read after both resets";
+    judge_count(REG_HITS, packet[2], ring_header_cycle, cycle);
+    wait_open();
+    burst_buckets.delete();
+    check_counters("after both resets");
+
+    // core reset alone, a counter read handed to the node as it ends
+    count_burst(8);
+    core_reset_pin(RESET_NS);
+    release_time = $realtime;
+    ring_send(header(RING_NODE, 0), REG_EVICTS, 16'h0);
+    while (ring_words_sent % 3 != 1)
+      @(posedge ring_clk);
+    ring_receive(packet, ok);
+    if (!ok)
+      fail("no answer to the first counter read after a core reset");
+    check_answer(header(RING_NODE, 0), REG_EVICTS, 16'h0, packet, error);
+    if (error && ring_header_time > release_time + 100.0)
+      fail("first counter read after a core reset answered with an error long after the reset");
+    if (!error && packet[2] != 0)
+      fail($sformatf("first read of EVICT_COUNT after a core reset answered %0d, expected 0", packet[2]));
+    count_step = "first read after a core reset";
+    if (!error)
+      judge_count(REG_EVICTS, packet[2], ring_header_cycle, cycle);
+    wait_open();
+    burst_buckets.delete();
+
+    // core reset in mid-traffic, with counter reads all along
+    reads_before = count_reads();
+    reg_write(REG_SWEEP, 16'h0001);
+    lkp_gap = 20;
+    ins_gap = 20;
+    count_step = "reads across a core reset in mid-traffic";
+    count_reading = 1;
+    traffic_on = 1;
+    fork
+      background_traffic();
+      count_reader();
+    join_none
+    wait_cycles(600 + rng.below(400));
+    #(rng.below(8000) * 0.001);
+    core_reset_pin(RESET_NS);
+    wait_open();
+    reg_write(REG_SWEEP, 16'h0001);
+    wait_cycles(800);
+    traffic_on = 0;
+    quiesce();
+    count_reading = 0;
+    while (count_reader_on)
+      @(posedge ring_clk);
+    reads_after = count_reads();
+    set_quiet_traffic();
+    audit(300);
+    check_counters("after a core reset in mid-traffic");
+    $display("counters: %0d counter reads judged around a core reset in mid-traffic", reads_after - reads_before);
+  endtask
+
+  // Every counter driven past 0xFFFF. The inserts set the length of the
+  // flood, and in that time the lookups pass 0xFFFF twice. LOOKUP_COUNT and
+  // HIT_COUNT are read under traffic the first time, and all four once the
+  // core is quiet. The flood is too long for the scoreboard, so only the
+  // ports and the counts are checked, and it comes last in the run.
+  task automatic counts_saturate();
+    bit [15:0] value;
+    longint    start;
+    count_step_begin("before the flood");
+    start = cycle;
+    light_checks = 1;
+    count_feeding = 1;
+    feed_lookups = 1;
+    feed_inserts = 1;
+    fork
+      count_feeder();
+    join_none
+    count_step = "past 0xFFFF, under traffic";
+    for (int k = COUNT_LOOKUP; k <= COUNT_HIT; k++) begin
+      while (counters.since(k) < COUNT_MAX + COUNT_MARGIN)
+        wait_cycles(100);
+      reg_read(count_address(k), value);
+      if (value != 16'hFFFF)
+        fail($sformatf("%s reads %h past 0xFFFF events", count_name(k), value));
+    end
+    for (int k = 0; k < COUNTERS; k++) begin
+      while (counters.since(k) < COUNT_MAX + COUNT_MARGIN)
+        wait_cycles(100);
+      if (k == COUNT_HIT)
+        feed_lookups = 0;
+    end
+    count_feeding = 0;
+    traffic_drained();
+    quiesce();
+    $display("counters: flood of %0d cycles, %0d lookups, %0d hits, %0d inserts, %0d records", cycle - start,
+             counters.seen[COUNT_LOOKUP] - step_seen[COUNT_LOOKUP], counters.seen[COUNT_HIT] - step_seen[COUNT_HIT],
+             counters.seen[COUNT_INSERT] - step_seen[COUNT_INSERT], counters.seen[COUNT_EVICT] - step_seen[COUNT_EVICT]);
+    wait_cycles(COUNT_LAG + 2);
+    count_step = "past 0xFFFF, quiet";
+    for (int k = 0; k < COUNTERS; k++) begin
+      reg_read(count_address(k), value);
+      if (value != 16'hFFFF)
+        fail($sformatf("%s reads %h past 0xFFFF events", count_name(k), value));
+    end
+    check_counters("after the saturated reads");
+  endtask
+
+  task automatic test_counters();
+    start_up();
+    check_counters("reset value");
+    check_counters("reset value read again");
+    counts_untouched();
+    place_count_flows();
+    counts_every_edge();
+    counts_insert_stream();
+    counts_resets();
+    place_count_flows();
+    counts_saturate();
+    for (int k = 0; k < COUNTERS; k++)
+      $display("counters: %0d reads of %s", counters.reads[k], count_name(k));
+  endtask
+
   // TEST: RANDOM
   task automatic test_random();
     key_t    pool [$];
@@ -3160,6 +3794,101 @@
     $asserton;
   end
 
+  // TEST PROCESSES
+  // Each test runs in a process of its own, which the main process starts by
+  // the test's number and waits for. The simulator compiles each process
+  // into functions of its own, where a single process that called every
+  // test made one function too large to compile in reasonable time.
+  int test_run;
+  bit test_over;
+  bit counters_run;
+  bit counters_over;
+
+  initial begin
+    wait (test_run == 1);
+    test_workload();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 2);
+    test_distinct();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 3);
+    test_mbist();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 4);
+    test_mbist_fault();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 5);
+    test_resets_seeds();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 6);
+    test_levels();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 7);
+    test_seed_write();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 8);
+    test_backpressure();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 9);
+    test_races();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 10);
+    test_ring();
+
+    // The sign-off takes at most twelve bench runs, so the counter tests
+    // follow the ring test instead of taking a run of their own.
+    if ($test$plusargs("counters")) begin
+      counters_run = 1;
+      wait (counters_over);
+    end
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 11);
+    test_random();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (test_run == 12);
+    test_sweep_race();
+    test_over = 1;
+  end
+
+  initial begin
+    wait (counters_run);
+    test_counters();
+    counters_over = 1;
+  end
+
   initial begin
     int unsigned seed;
     longint      limit_cycles;
@@ -3188,6 +3917,20 @@
     ring_armed = 0;
     exact_lookups = 0;
     reopen_keeps_seed = 0;
+    light_checks = 0;
+    reset_fall_cycle = -1000;
+    reset_rise_cycle = -1000;
+    count_step = "";
+    count_feeding = 0;
+    feed_lookups = 0;
+    feed_inserts = 0;
+    count_reading = 0;
+    count_reader_on = 0;
+    test_run = 0;
+    test_over = 0;
+    counters_run = 0;
+    counters_over = 0;
+    pins_held = 0;
     rst_low_run = 0;
     mbist_high_run = 0;
     ring_rst_low_run = 0;
@@ -3226,6 +3969,7 @@
     levels = new();
     record_times = new();
     level_rng = new(seed + 1000);
+    counters = new();
     keep_level_ranges();
     next_action = action_t'(rng.below(1 << 19)) + 1;
     set_quiet_traffic();
@@ -3233,7 +3977,7 @@
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
 
     // watchdog
-    limit_cycles = 200000;
+    limit_cycles = $test$plusargs("counters") ? 800000 : 200000;
     fork
       begin
         wait (cycle >= limit_cycles);
@@ -3242,20 +3986,21 @@
     join_none
 
     case (test_name)
-      "workload":       test_workload();
-      "distinct":       test_distinct();
-      "mbist":          test_mbist();
-      "mbist_fault":    test_mbist_fault();
-      "resets":         test_resets_seeds();
-      "levels":         test_levels();
-      "seed_write":     test_seed_write();
-      "backpressure":   test_backpressure();
-      "races":          test_races();
-      "ring":           test_ring();
-      "random":         test_random();
-      "sweep_race":     test_sweep_race();
-      default:          fail($sformatf("unknown test %s", test_name));
+      "workload":     test_run = 1;
+      "distinct":     test_run = 2;
+      "mbist":        test_run = 3;
+      "mbist_fault":  test_run = 4;
+      "resets":       test_run = 5;
+      "levels":       test_run = 6;
+      "seed_write":   test_run = 7;
+      "backpressure": test_run = 8;
+      "races":        test_run = 9;
+      "ring":         test_run = 10;
+      "random":       test_run = 11;
+      "sweep_race":   test_run = 12;
+      default:        fail($sformatf("unknown test %s", test_name));
     endcase
+    wait (test_over);
     traffic_drained();
     $display("done: %0d cycles, %0d lookups, %0d inserts, %0d records", cycle, lookups_accepted,
              inserts_accepted, records_seen);

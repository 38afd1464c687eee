diff --git a/tb/pfc_tb.sv b/tb/pfc_tb.sv
index f39f4c3..d5340c5 100644
--- a/tb/pfc_tb.sv
+++ b/tb/pfc_tb.sv
@@ -19,6 +19,8 @@ module pfc_tb;
   localparam bit [15:0] REG_INSERTS      = 16'h0A;
   localparam bit [15:0] REG_EVICTS       = 16'h0B;
   localparam bit [15:0] REG_MBIST_CYCLES = 16'h0C;
+  localparam bit [15:0] REG_STASH_LEVEL  = 16'h0D;
+  localparam bit [15:0] REG_EVICT_LEVEL  = 16'h0E;
 
   localparam int CLEAR_CYCLES      = 256;           // earliest reopening after reset or march
   localparam int OPEN_LIMIT        = 600;
@@ -26,6 +28,8 @@ module pfc_tb;
   localparam int RING_GRACE        = 5;
   localparam int MARCH_CYCLES      = 5125;
   localparam int FIRST_READ_CYCLES = 256;           // writes of the first march element
+  localparam int FIRST_ONES_CYCLES = 768;           // commands before the first read of ones
+  localparam int FAIL_SETTLE       = 8;             // command to fail bit, with margin
   localparam real RESET_NS         = 40.0;
 
   // PINS
@@ -112,8 +116,10 @@ module pfc_tb;
   } lookup_item_t;
 
   typedef struct {
-    key_t    key;
-    action_t action;
+    key_t     key;
+    action_t  action;
+    bit       known;                               // outcome predicted by the exact table
+    outcome_e outcome;
   } insert_item_t;
 
   typedef struct {
@@ -129,6 +135,9 @@ module pfc_tb;
   pfc_keygen     keygen;
   pfc_scoreboard sb;
   pfc_table      tbl;
+  pfc_levels     levels;
+  pfc_record_times record_times;
+  pfc_rng        level_rng;                        // own stream, so that the traffic is unchanged
 
   string         test_name;
   real           period_ns;
@@ -180,7 +189,20 @@ module pfc_tb;
   int            outstanding_max;
   int            ready_low_cycles;
 
+  // level model, one entry per core edge
+  int            stash_low_at [$];
+  int            stash_high_at [$];
+  int            evict_low_at [$];
+  int            evict_high_at [$];
+  bit            ins_known;
+  outcome_e      ins_outcome;
+  bit            timing_records;
+  int            level_reads;
+  int            level_seen_low [2];
+  int            level_seen_high [2];
+
   // ring words
+  bit            ring_busy;
   bit [15:0]     ring_tx [$];
   bit [15:0]     ring_rx_words [$];
   packet_t       ring_rx [$];
@@ -226,6 +248,8 @@ module pfc_tb;
 
     cycle++;
     sb.tick(evict_valid === 1'b1, evict_ready);
+    if (timing_records)
+      record_times.tick(cycle, sb.ready_cycles);
     lkp_fire   = lkp_req_valid && lkp_req_ready === 1'b1;
     rsp_fire   = lkp_rsp_valid === 1'b1 && lkp_rsp_ready;
     ins_fire   = ins_valid && ins_ready === 1'b1;
@@ -285,6 +309,8 @@ module pfc_tb;
           hits_seen++;
           tbl.hit(info.key);
         end
+        if (timing_records && lkp_rsp_hit && lkp_rsp_stash)
+          record_times.stash_hit(cycle, info.key);
         latency = int'(cycle - info.accept_cycle);
         if (latency > latency_max)
           latency_max = latency;
@@ -303,6 +329,9 @@ module pfc_tb;
       // insert accepted
       if (ins_fire) begin
         sb.insert_accepted(ins_key, ins_action);
+        levels.insert_accepted(ins_known, ins_outcome);
+        if (timing_records)
+          record_times.insert_accepted(cycle, sb.ready_cycles, ins_key, ins_action, sb.seed);
         inserts_accepted++;
         last_insert_cycle = cycle;
       end
@@ -316,6 +345,9 @@ module pfc_tb;
         record.reason = evict_reason;
         record.cycle = cycle;
         sb.record_delivered(record);
+        levels.record_delivered(record.reason);
+        if (timing_records)
+          record_times.record_delivered(cycle, record);
         rec_log.push_back(record);
         records_seen++;
       end
@@ -326,6 +358,7 @@ module pfc_tb;
     evict_low_run = (evict_valid === 1'b1) ? 0 : evict_low_run + 1;
     if (inflight.size() > outstanding_max)
       outstanding_max = inflight.size();
+    keep_level_ranges();
 
     // lookup driver
     if (lkp_fire || !lkp_req_valid) begin
@@ -346,6 +379,8 @@ module pfc_tb;
         ins_valid <= 1'b1;
         ins_key <= ins_item.key;
         ins_action <= ins_item.action;
+        ins_known <= ins_item.known;
+        ins_outcome <= ins_item.outcome;
       end else begin
         ins_valid <= 1'b0;
       end
@@ -389,6 +424,55 @@ module pfc_tb;
                            key, hit, stash, action, place != 0, place == 2, want_action));
   endfunction
 
+  // LEVEL RANGES
+  function automatic void keep_level_ranges();
+    int low;
+    int high;
+    levels.stash_range(low, high);
+    stash_low_at.push_back(low);
+    stash_high_at.push_back(high);
+    levels.evict_range(low, high);
+    evict_low_at.push_back(low);
+    evict_high_at.push_back(high);
+  endfunction
+
+  // The ring crosses clocks, so the core edge at which a read samples a
+  // level is not seen at the ports. A read passes when its value lies in the
+  // model's range at some edge from the one at which its header entered the
+  // node to the one at which the last word of its answer left.
+  function automatic void check_level(bit [15:0] address, bit [15:0] value, longint first, longint last);
+    int which;
+    int low;
+    int high;
+    int least;
+    int most;
+    which = (address == REG_STASH_LEVEL) ? 0 : 1;
+    least = 1 << 30;
+    most = -1;
+    if (first < 0)
+      first = 0;
+    if (last >= stash_low_at.size())
+      last = stash_low_at.size() - 1;
+    for (longint c = first; c <= last; c++) begin
+      low = which ? evict_low_at[c] : stash_low_at[c];
+      high = which ? evict_high_at[c] : stash_high_at[c];
+      if (low < least)
+        least = low;
+      if (high > most)
+        most = high;
+      if (int'(value) >= low && int'(value) <= high) begin
+        level_reads++;
+        if (int'(value) < level_seen_low[which])
+          level_seen_low[which] = int'(value);
+        if (int'(value) > level_seen_high[which])
+          level_seen_high[which] = int'(value);
+        return;
+      end
+    end
+    fail($sformatf("%s reads %0d, outside the model's range at every edge from %0d to %0d (%0d to %0d)",
+                   which ? "EVICT_LEVEL" : "STASH_LEVEL", value, first, last, least, most));
+  endfunction
+
   // RING SIDE MONITOR AND DRIVER
   always @(posedge ring_clk) begin : ring_side
     bit in_fire;
@@ -520,8 +604,11 @@ module pfc_tb;
       if (waited > 200000)
         fail("records never drained");
     end
-    if (!evict_hold)
+    levels.settle();
+    if (!evict_hold) begin
       sb.settle();
+      levels.drained();
+    end
   endtask
 
   task automatic set_quiet_traffic();
@@ -567,9 +654,13 @@ module pfc_tb;
     bit [15:0] head;
     packet_t packet;
     bit        ok;
+    while (ring_busy)
+      @(posedge ring_clk);
+    ring_busy = 1;
     head = header(RING_NODE, write);
     ring_send(head, address, data);
     ring_receive(packet, ok);
+    ring_busy = 0;
     if (!ok)
       fail($sformatf("no ring answer to %s of 0x%h", write ? "write" : "read", address));
     check_answer(head, address, data, packet, error);
@@ -610,6 +701,21 @@ module pfc_tb;
       fail($sformatf("%s: register 0x%h reads %h, expected %h", what, address, value, want));
   endtask
 
+  task automatic level_read(bit [15:0] address, output bit [15:0] value);
+    longint first;
+    reg_read(address, value);
+    first = ring_header_cycle;
+    check_level(address, value, first, cycle);
+  endtask
+
+  task automatic expect_level(bit [15:0] address, int want, string what);
+    bit [15:0] value;
+    level_read(address, value);
+    if (value != want)
+      fail($sformatf("%s: %s reads %0d, expected %0d", what,
+                     (address == REG_STASH_LEVEL) ? "STASH_LEVEL" : "EVICT_LEVEL", value, want));
+  endtask
+
   task automatic write_seed(bit [31:0] seed);
     reg_write(REG_SEED_LO, seed[15:0]);
     reg_write(REG_SEED_HI, seed[31:16]);
@@ -634,6 +740,7 @@ module pfc_tb;
     core_armed = 0;
     arm_pending = 0;
     rst_n = 0;
+    levels.clear();
     #(length_ns);
     rst_n = 1;
     since_open_request = 0;
@@ -642,7 +749,7 @@ module pfc_tb;
 
   // The sender is reset with the node. A packet queued during the reset is
   // presented at release, so that the node sees it in its first cycle.
-  task automatic ring_reset_pin(real length_ns, bit access_after = 0);
+  task automatic ring_reset_pin(real length_ns, bit access_after = 0, bit [15:0] first_address = REG_ID);
     ring_armed = 0;
     ring_rst_n = 0;
     ring_in_valid = 0;
@@ -652,7 +759,7 @@ module pfc_tb;
     ring_rx_words.delete();
     ring_words_sent = 0;
     if (access_after)
-      ring_send(header(RING_NODE, 0), REG_ID, 16'h0);
+      ring_send(header(RING_NODE, 0), first_address, 16'h0);
     #(length_ns);
     ring_rst_n = 1;
     ring_armed = 1;
@@ -662,10 +769,10 @@ module pfc_tb;
     end
   endtask
 
-  task automatic both_reset_pins(real length_ns, bit access_after = 0);
+  task automatic both_reset_pins(real length_ns, bit access_after = 0, bit [15:0] first_address = REG_ID);
     fork
       core_reset_pin(length_ns);
-      ring_reset_pin(length_ns, access_after);
+      ring_reset_pin(length_ns, access_after, first_address);
     join
   endtask
 
@@ -745,6 +852,8 @@ module pfc_tb;
     item.key = key;
     item.action = new_action();
     outcome = tbl.insert(key, item.action, expected);
+    item.known = 1;
+    item.outcome = outcome;
     ins_queue.push_back(item);
     return outcome;
   endfunction
@@ -882,13 +991,98 @@ module pfc_tb;
     end
   endtask
 
-  // Counter reads keep the ring busy while traffic runs.
+  // Counter and level reads keep the ring busy while traffic runs, at
+  // random gaps. Each stash level is checked as it is read, each queue level
+  // once every record has been delivered.
+  bit     ring_reading;
+  longint evict_read_first [$];
+  longint evict_read_last [$];
+  int     evict_read_value [$];
+  longint stash_read_first [$];
+  longint stash_read_last [$];
+  int     stash_read_value [$];
+
   task automatic ring_reader();
     bit [15:0] value;
-    while (feed_on)
-      reg_read(REG_LOOKUPS, value);
+    while (ring_reading) begin
+      case (level_rng.below(3))
+        0: reg_read(REG_LOOKUPS, value);
+        1: begin
+          level_read(REG_STASH_LEVEL, value);
+          stash_read_first.push_back(ring_header_cycle);
+          stash_read_last.push_back(cycle);
+          stash_read_value.push_back(value);
+        end
+        default: begin
+          level_read(REG_EVICT_LEVEL, value);
+          evict_read_first.push_back(ring_header_cycle);
+          evict_read_last.push_back(cycle);
+          evict_read_value.push_back(value);
+        end
+      endcase
+      ring_wait(level_rng.below(6));
+    end
+  endtask
+
+  // Each stash level read against the entries that the stash holds at the
+  // end and the stash records delivered after the read. Every inserted key
+  // is looked up once the traffic has stopped.
+  task automatic check_stash_reads(longint first);
+    key_t      list [$];
+    key_t      stayed [$];
+    bit [15:0] tags [$];
+    int        low [$];
+    int        high [$];
+    int        least;
+    int        most;
+    bit        found;
+    foreach (sb.keys[k])
+      list.push_back(k);
+    foreach (list[i])
+      tags.push_back(lookup(list[i]));
+    traffic_drained();
+    foreach (list[i])
+      if (responses[tags[i]].hit && responses[tags[i]].stash)
+        stayed.push_back(list[i]);
+    record_times.stash_bounds(first, cycle, stayed, low, high);
+    foreach (stash_read_value[i]) begin
+      found = 0;
+      least = STASH_DEPTH;
+      most = 0;
+      for (longint c = stash_read_first[i]; c <= stash_read_last[i] && !found; c++) begin
+        if (c < first)
+          continue;
+        found = stash_read_value[i] >= low[c - first] && stash_read_value[i] <= high[c - first];
+        least = (low[c - first] < least) ? low[c - first] : least;
+        most = (high[c - first] > most) ? high[c - first] : most;
+      end
+      if (!found)
+        fail($sformatf("STASH_LEVEL read %0d between edges %0d and %0d, when the stash held %0d to %0d entries",
+                       stash_read_value[i], stash_read_first[i], stash_read_last[i], least, most));
+    end
+    $display("workload: %0d flows in the stash at the end, %0d stash level reads checked", stayed.size(),
+             stash_read_value.size());
   endtask
 
+  // Each queue level read against the records that the delivered ones show
+  // can have been held within its window.
+  function automatic void check_evict_reads(longint first);
+    int bound [$];
+    int most;
+    record_times.held_bounds(first, cycle, sb.seed, bound);
+    foreach (evict_read_value[i]) begin
+      most = 0;
+      for (longint c = evict_read_first[i]; c <= evict_read_last[i]; c++)
+        if (c >= first && bound[c - first] > most)
+          most = bound[c - first];
+      if (most > EVICT_DEPTH)
+        most = EVICT_DEPTH;
+      if (evict_read_value[i] > most)
+        fail($sformatf("EVICT_LEVEL read %0d between edges %0d and %0d, when at most %0d records can have been held",
+                       evict_read_value[i], evict_read_first[i], evict_read_last[i], most));
+    end
+  endfunction
+
   task automatic test_workload();
     longint start_cycle;
     longint start_done;
@@ -901,6 +1095,11 @@ module pfc_tb;
     evict_burst = 3;
     rsp_stall = 1;
     rsp_burst = 2;
+    timing_records = 1;
+    ring_reading = 1;
+    fork
+      ring_reader();
+    join_none
 
     // fill
     repeat (5000) begin
@@ -918,7 +1117,6 @@ module pfc_tb;
     feed_pool_window = 6000;
     fork
       feeder();
-      ring_reader();
     join_none
     wait_cycles(400);
     start_cycle = cycle;
@@ -931,12 +1129,19 @@ module pfc_tb;
              inserts_accepted, records_seen - start_records, cycle - start_cycle);
     feed_on = 0;
     wait_cycles(200);
+    ring_reading = 0;
+    while (ring_busy)
+      @(posedge ring_clk);
     if (records_seen - start_records < 100)
       fail($sformatf("table not evicting in the window: %0d records", records_seen - start_records));
     if (figure < 800)
       fail($sformatf("mixed_lookups_per_kcycle %0d below 800", figure));
     quiesce();
     audit(1500);
+    check_stash_reads(1);
+    check_evict_reads(1);
+    $display("workload: %0d level reads, STASH_LEVEL %0d to %0d, EVICT_LEVEL %0d to %0d", level_reads,
+             level_seen_low[0], level_seen_high[0], level_seen_low[1], level_seen_high[1]);
   endtask
 
   // TEST: DISTINCT
@@ -1099,6 +1304,7 @@ module pfc_tb;
     bit [23:0] want;
     longint    write_first;
     longint    write_answer;
+    longint    read_first;
     longint    poll_start;
     longint    poll_before;
     longint    lower;
@@ -1127,6 +1333,30 @@ module pfc_tb;
                        value, cleared_address));
     end
 
+    // fail bits before the first read of ones
+    // A planted fault reads bit 3 as 1, so the first read element (up r0) of
+    // the solid pass sets the fail bit of every faulty macro. A collar that
+    // expects the wrong background on that bit only finds it from the first
+    // read of ones, and still shows a clear bit here.
+    while (cycle < write_answer + FIRST_READ_CYCLES + FAIL_SETTLE)
+      @(posedge clk);
+    ring_send(header(RING_NODE, 0), REG_FAIL_LO, 16'h0);
+    ring_send(header(RING_NODE, 0), REG_FAIL_HI, 16'h0);
+    while (ring_words_sent % 3 != 1)
+      @(posedge ring_clk);
+    read_first = ring_header_cycle;
+    reg_receive_value(REG_FAIL_LO, fail_lo);
+    reg_receive_value(REG_FAIL_HI, fail_hi);
+    $display("march: fail bits %h read %0d to %0d cycles after the start", {fail_hi[7:0], fail_lo},
+             read_first - write_answer, cycle - write_first);
+    if (read_first - write_answer < FIRST_READ_CYCLES + FAIL_SETTLE
+        || cycle - write_first >= FIRST_ONES_CYCLES)
+      fail($sformatf("fail bits read %0d to %0d cycles after the start, outside the first read element",
+                     read_first - write_answer, cycle - write_first));
+    want = expected_fails();
+    if ({fail_hi[7:0], fail_lo} != want || fail_hi[15:8] != 0)
+      fail($sformatf("fail bits %h in the first read element, expected %h", {fail_hi[7:0], fail_lo}, want));
+
     // poll until done
     polls = 0;
     status = 0;
@@ -1204,10 +1434,12 @@ module pfc_tb;
 
   task automatic leave_march();
     reopen_keeps_seed = 1;
+    levels.clear_begin(1);
     mbist_mode = 0;
     since_open_request = 0;
     arm_pending = 1;
     wait_open();
+    levels.clear();
   endtask
 
   task automatic test_mbist();
@@ -2139,6 +2371,8 @@ module pfc_tb;
     reg_expect(REG_HITS, 16'h0000, "reset value");
     reg_expect(REG_INSERTS, 16'h0000, "reset value");
     reg_expect(REG_EVICTS, 16'h0000, "reset value");
+    reg_expect(REG_STASH_LEVEL, 16'h0000, "reset value");
+    reg_expect(REG_EVICT_LEVEL, 16'h0000, "reset value");
 
     // read and write
     reg_write(REG_SWEEP, 16'hFFFF);
@@ -2161,7 +2395,7 @@ module pfc_tb;
 
     // read-only and unmapped addresses
     read_only = {REG_ID, REG_STATUS, REG_FAIL_LO, REG_FAIL_HI, REG_LOOKUPS, REG_HITS, REG_INSERTS,
-                  REG_EVICTS, REG_MBIST_CYCLES};
+                  REG_EVICTS, REG_MBIST_CYCLES, REG_STASH_LEVEL, REG_EVICT_LEVEL};
     foreach (read_only[i]) begin
       bit [15:0] earlier;
       reg_read(read_only[i], earlier);
@@ -2170,7 +2404,7 @@ module pfc_tb;
         fail($sformatf("write of read-only 0x%h answered without error", read_only[i]));
       reg_expect(read_only[i], earlier, "after a failed write");
     end
-    unmapped = {16'h000D, 16'h000F, 16'h0010, 16'h0100, 16'h8000, 16'hFFFF};
+    unmapped = {16'h000F, 16'h0010, 16'h0011, 16'h001D, 16'h0100, 16'h8000, 16'hFFFF};
     foreach (unmapped[i]) begin
       reg_access(0, unmapped[i], 16'h0, value, error);
       if (!error)
@@ -2642,11 +2876,271 @@ module pfc_tb;
     audit(200);
   endtask
 
+  // Both reset seeds share one run, so that the level registers have a run
+  // of their own within the twelve that sign-off takes. The second seed
+  // restarts the traffic generator as a run of its own would.
+  task automatic test_resets_seeds();
+    int unsigned second;
+    test_resets();
+    if ($value$plusargs("reseed=%d", second)) begin
+      $display("test resets seed %0d", second);
+      rng = new(second);
+      keygen = new(rng);
+      next_action = action_t'(rng.below(1 << 19)) + 1;
+      test_resets();
+    end
+  endtask
+
   task automatic test_sweep_race();
     start_up();
     sweep_race();
   endtask
 
+  // TEST: LEVELS
+  // The stash and the queue go to their limits and back, across each reset
+  // alone, a seed flush and a march, while a reader checks both level
+  // registers against the model at random times.
+  bit level_reading;
+  bit level_reader_on;
+
+  task automatic level_reader();
+    bit [15:0] value;
+    level_reader_on = 1;
+    while (level_reading) begin
+      level_read(level_rng.percent(50) ? REG_STASH_LEVEL : REG_EVICT_LEVEL, value);
+      ring_wait(level_rng.below(4));
+    end
+    level_reader_on = 0;
+  endtask
+
+  task automatic start_level_reader();
+    level_reading = 1;
+    fork
+      level_reader();
+    join_none
+  endtask
+
+  // The march and the reset steps drive the ring themselves.
+  task automatic stop_level_reader();
+    level_reading = 0;
+    while (level_reader_on)
+      @(posedge ring_clk);
+  endtask
+
+  // Fills new sets, spills into free stash entries, then with evict_ready
+  // low evicts cold ways of those sets, so that the given numbers of stash
+  // entries and records are held.
+  task automatic fill_levels(int spills, int records);
+    record_t  expected [$];
+    outcome_e outcome;
+    int       buckets [$];
+    reg_write(REG_SWEEP, 16'h0000);
+    tbl.ref_known = 1;
+    for (int b = 0; b < 4 + (records + 3) / 4; b++)
+      buckets.push_back(fresh_bucket(b % 4));
+    foreach (buckets[b])
+      for (int w = 0; w < 4; w++)
+        if (insert_known(key_in(buckets[b]), expected) != OUTCOME_FILL)
+          fail("levels: way fill not predicted");
+    quiesce();
+    for (int i = 0; i < spills; i++)
+      if (insert_known(key_with_sig(buckets[i % buckets.size()], fresh_sig(sig_used)), expected) != OUTCOME_SPILL_FREE)
+        fail("levels: spill into a free stash entry not predicted");
+    quiesce();
+    if (records > 0) begin
+      clear_reference_bits();
+      evict_hold = 1;
+      for (int i = 0; i < records; i++) begin
+        outcome = insert_known(key_in(buckets[i / 4]), expected);
+        if (outcome != OUTCOME_COLD)
+          fail("levels: cold victim not predicted");
+      end
+      quiesce();
+    end
+    if (expected.size() != records)
+      fail($sformatf("levels: %0d records predicted, expected %0d", expected.size(), records));
+  endtask
+
+  // Reads that make up the first access after a reset: the packet is handed
+  // to the node at release, so its answer is the next one in.
+  task automatic receive_level(bit [15:0] address, int want, string what);
+    packet_t packet;
+    bit      ok;
+    bit      error;
+    ring_receive(packet, ok);
+    if (!ok)
+      fail($sformatf("%s: no answer to the first read", what));
+    check_answer(header(RING_NODE, 0), address, 16'h0, packet, error);
+    if (error)
+      fail($sformatf("%s: first read answered with an error", what));
+    check_level(address, packet[2], ring_header_cycle, cycle);
+    if (packet[2] != want)
+      fail($sformatf("%s: first read of 0x%h answered %0d, expected %0d", what, address, packet[2], want));
+  endtask
+
+  task automatic test_levels();
+    packet_t   packet;
+    bit [15:0] value;
+    bit [31:0] seed;
+    bit        ok;
+    bit        error;
+    realtime   release_time;
+    int        bench_cycles;
+    int        held;
+    start_up();
+
+    // first access after the start-up resets
+    expect_level(REG_STASH_LEVEL, 0, "after start-up");
+    expect_level(REG_EVICT_LEVEL, 0, "after start-up");
+
+    // stash filled to its depth, then every entry replaced by round robin
+    start_level_reader();
+    build_full_stash(4);
+    expect_level(REG_STASH_LEVEL, STASH_DEPTH, "stash full");
+    churn_stash(8, STASH_DEPTH);
+    expect_level(REG_STASH_LEVEL, STASH_DEPTH, "every stash entry replaced");
+    reg_access(1, REG_STASH_LEVEL, 16'h0000, value, error);
+    if (!error)
+      fail("write of STASH_LEVEL answered without error");
+    reg_access(1, REG_EVICT_LEVEL, 16'h0040, value, error);
+    if (!error)
+      fail("write of EVICT_LEVEL answered without error");
+    expect_level(REG_STASH_LEVEL, STASH_DEPTH, "after a failed write");
+    expect_level(REG_EVICT_LEVEL, 0, "after a failed write");
+
+    // queue filled with evict_ready low: 64 cold victims and 4 stash-full
+    // spills give the 68 records that the core holds
+    clear_reference_bits();
+    evict_hold = 1;
+    begin
+      record_t  expected [$];
+      outcome_e outcome;
+      for (int i = 0; i < EVICT_DEPTH + EVICT_PLACES; i++) begin
+        outcome = insert_known(key_in(full_buckets[i % full_buckets.size()]), expected);
+        if (outcome != (i < EVICT_DEPTH ? OUTCOME_COLD : OUTCOME_SPILL_FULL))
+          fail($sformatf("levels: outcome %s of insert %0d not as planned", outcome.name(), i));
+      end
+      quiesce();
+      if (expected.size() != EVICT_DEPTH + EVICT_PLACES)
+        fail("levels: the queue fill predicts the wrong number of records");
+    end
+    expect_level(REG_EVICT_LEVEL, EVICT_DEPTH, "queue full");
+    expect_level(REG_STASH_LEVEL, STASH_DEPTH, "queue full");
+
+    // ring reset alone: both levels stay, first access a level read
+    stop_level_reader();
+    ring_reset_pin(RESET_NS, 1, REG_STASH_LEVEL);
+    receive_level(REG_STASH_LEVEL, STASH_DEPTH, "after a ring reset");
+    expect_level(REG_EVICT_LEVEL, EVICT_DEPTH, "after a ring reset");
+
+    // drained
+    start_level_reader();
+    evict_hold = 0;
+    quiesce();
+    expect_level(REG_EVICT_LEVEL, 0, "queue drained");
+    expect_level(REG_STASH_LEVEL, STASH_DEPTH, "queue drained");
+
+    // seed flush while held records leave: the stash empties, the queue
+    // keeps falling with the records
+    clear_reference_bits();
+    evict_hold = 1;
+    begin
+      record_t expected [$];
+      for (int i = 0; i < 40; i++)
+        if (insert_known(key_in(full_buckets[i % full_buckets.size()]), expected) != OUTCOME_COLD)
+          fail("levels: cold victim not predicted before the flush");
+      quiesce();
+    end
+    expect_level(REG_EVICT_LEVEL, 40 - EVICT_PLACES, "before the flush");
+    seed = 32'hFFFF_0000 | 32'(rng.below(65536));
+    levels.clear_begin(0);
+    sb.seed_begin(seed);
+    evict_hold = 0;
+    reg_write(REG_SEED_LO, seed[15:0]);
+    sb.seed_end();
+    tbl.clear();
+    tbl.seed = seed;
+    wait_cycles(CLEAR_CYCLES + 100);
+    levels.flush_done();
+    quiesce();
+    expect_level(REG_STASH_LEVEL, 0, "after the flush");
+    expect_level(REG_EVICT_LEVEL, 0, "after the flush");
+
+    // march entered and left with both levels non-zero
+    fill_levels(20, 30);
+    held = 30 - EVICT_PLACES;
+    expect_level(REG_STASH_LEVEL, 20, "before the march");
+    expect_level(REG_EVICT_LEVEL, held, "before the march");
+    stop_level_reader();
+    enter_march();
+    expect_level(REG_STASH_LEVEL, 20, "in march mode");
+    expect_level(REG_EVICT_LEVEL, held, "in march mode");
+    run_march(bench_cycles);
+    expect_level(REG_STASH_LEVEL, 20, "after the march");
+    expect_level(REG_EVICT_LEVEL, held, "after the march");
+    evict_hold = 0;
+    leave_march();
+    expect_level(REG_STASH_LEVEL, 0, "after march mode");
+    expect_level(REG_EVICT_LEVEL, 0, "after march mode");
+
+    // core reset alone in mid-traffic, with a level read handed to the node
+    // as the reset ends
+    start_level_reader();
+    fill_levels(12, 20);
+    expect_level(REG_STASH_LEVEL, 12, "before a core reset");
+    evict_hold = 0;
+    repeat (40) begin
+      void'(insert(rng.key()));
+      void'(lookup(rng.key()));
+    end
+    wait_cycles(30 + rng.below(30));
+    stop_level_reader();
+    core_reset_pin(RESET_NS);
+    release_time = $realtime;
+    ins_queue.delete();
+    lkp_queue.delete();
+    ring_send(header(RING_NODE, 0), REG_STASH_LEVEL, 16'h0);
+    while (ring_words_sent % 3 != 1)
+      @(posedge ring_clk);
+    ring_receive(packet, ok);
+    if (!ok)
+      fail("no answer to the first read after a core reset");
+    check_answer(header(RING_NODE, 0), REG_STASH_LEVEL, 16'h0, packet, error);
+    if (error && ring_header_time > release_time + 100.0)
+      fail("first read after a core reset answered with an error long after the reset");
+    if (!error)
+      check_level(REG_STASH_LEVEL, packet[2], ring_header_cycle, cycle);
+    if (!error && packet[2] != 0)
+      fail($sformatf("first read after a core reset answered %0d, expected 0", packet[2]));
+    expect_level(REG_STASH_LEVEL, 0, "while the partitions clear after a core reset");
+    expect_level(REG_EVICT_LEVEL, 0, "while the partitions clear after a core reset");
+    wait_open();
+    traffic_drained();
+    quiesce();
+
+    // both resets, first access a level read
+    fill_levels(8, 12);
+    expect_level(REG_EVICT_LEVEL, 12 - EVICT_PLACES, "before both resets");
+    evict_hold = 0;
+    both_reset_pins(RESET_NS, 1, REG_STASH_LEVEL);
+    receive_level(REG_STASH_LEVEL, 0, "after both resets");
+    expect_level(REG_EVICT_LEVEL, 0, "after both resets");
+    wait_open();
+
+    // traffic after the resets
+    start_level_reader();
+    repeat (200) begin
+      void'(insert(rng.key()));
+      void'(lookup(rng.key()));
+    end
+    quiesce();
+    stop_level_reader();
+    audit(200);
+    expect_level(REG_EVICT_LEVEL, 0, "after the traffic");
+    $display("levels: %0d level reads, STASH_LEVEL %0d to %0d, EVICT_LEVEL %0d to %0d", level_reads,
+             level_seen_low[0], level_seen_high[0], level_seen_low[1], level_seen_high[1]);
+  endtask
+
   function automatic bit same_order(record_t seen [$], record_t want [$]);
     if (seen.size() != want.size())
       return 0;
@@ -2708,6 +3202,16 @@ module pfc_tb;
     last_insert_cycle = 0;
     feed_on = 0;
     traffic_on = 0;
+    ring_busy = 0;
+    ring_reading = 0;
+    level_reading = 0;
+    level_reader_on = 0;
+    timing_records = 0;
+    ins_known = 0;
+    ins_outcome = OUTCOME_UNKNOWN;
+    level_reads = 0;
+    level_seen_low = '{1 << 30, 1 << 30};
+    level_seen_high = '{-1, -1};
     foreach (sig_used[i])
       sig_used[i] = 0;
 
@@ -2719,6 +3223,10 @@ module pfc_tb;
     keygen = new(rng);
     sb = new();
     tbl = new();
+    levels = new();
+    record_times = new();
+    level_rng = new(seed + 1000);
+    keep_level_ranges();
     next_action = action_t'(rng.below(1 << 19)) + 1;
     set_quiet_traffic();
     open_counts();
@@ -2738,7 +3246,8 @@ module pfc_tb;
       "distinct":       test_distinct();
       "mbist":          test_mbist();
       "mbist_fault":    test_mbist_fault();
-      "resets":         test_resets();
+      "resets":         test_resets_seeds();
+      "levels":         test_levels();
       "seed_write":     test_seed_write();
       "backpressure":   test_backpressure();
       "races":          test_races();

diff --git a/tb/pfc_model_pkg.sv b/tb/pfc_model_pkg.sv
index 5379224..e643cd9 100644
--- a/tb/pfc_model_pkg.sv
+++ b/tb/pfc_model_pkg.sv
@@ -6,6 +6,8 @@ package pfc_model_pkg;
   localparam int WAYS        = 4;
   localparam int PARTS       = 4;
   localparam int STASH_DEPTH = 64;
+  localparam int EVICT_DEPTH  = 64;                 // records in the queue memory
+  localparam int EVICT_PLACES = 4;                  // read out towards evict_valid, not in EVICT_LEVEL
 
   // Cycles of evict_ready high after which an accepted insert must be done.
   localparam longint SETTLE_CYCLES = 256;
@@ -819,4 +821,330 @@ package pfc_model_pkg;
     endfunction
   endclass
 
+  // LEVEL REGISTERS
+  // The ports show neither the cycle in which a stash entry is chosen or
+  // written nor the cycles in which a record enters or leaves the queue
+  // memory. Each level is therefore kept as the range of values that the
+  // interface note allows, and becomes one value once every insert is known
+  // to be done with its outcome known.
+  class pfc_levels;
+    int stash_low;                                  // with no stash change pending
+    int stash_high;
+    int known_rises;                                // pending spills into a free entry
+    int unknown_rises;                              // pending inserts of unknown outcome
+    int swaps;                                      // pending inserts that may replace an entry
+    int records_known;                              // pending records that will be written
+    int settled_records;                            // records surely written since the last clear
+    int written_high;                               // records possibly written since then
+    int delivered;
+    bit stash_clearing;                             // clear asked for, not yet seen done
+    bit queue_clearing;
+    bit full_proof;                                 // a stash-full record now proves the stash full
+
+    function new();
+      clear();
+    endfunction
+
+    // Core reset, or the clear after mbist_mode falls, is done.
+    function void clear();
+      stash_low = 0;
+      stash_high = 0;
+      known_rises = 0;
+      unknown_rises = 0;
+      swaps = 0;
+      records_known = 0;
+      settled_records = 0;
+      written_high = 0;
+      delivered = 0;
+      stash_clearing = 0;
+      queue_clearing = 0;
+      full_proof = 1;
+    endfunction
+
+    // From the seed write or the fall of mbist_mode until the bench sees
+    // the clear done, each level may still hold its old value or be 0.
+    function void clear_begin(bit with_queue);
+      stash_clearing = 1;
+      full_proof = 0;
+      if (with_queue)
+        queue_clearing = 1;
+    endfunction
+
+    // The seed flush is done: an empty stash, and the queue as it was.
+    function void flush_done();
+      stash_low = 0;
+      stash_high = 0;
+      known_rises = 0;
+      unknown_rises = 0;
+      swaps = 0;
+      stash_clearing = 0;
+    endfunction
+
+    function void insert_accepted(bit known, outcome_e outcome);
+      if (!known || outcome == OUTCOME_UNKNOWN) begin
+        unknown_rises++;
+        swaps++;
+        written_high++;
+        return;
+      end
+      case (outcome)
+        OUTCOME_SPILL_FREE: begin
+          known_rises++;
+        end
+        OUTCOME_CONFLICT, OUTCOME_SPILL_FULL: begin
+          swaps++;
+          records_known++;
+          written_high++;
+        end
+        OUTCOME_COLD: begin
+          records_known++;
+          written_high++;
+        end
+        default: ;
+      endcase
+    endfunction
+
+    // A stash-full record shows that the stash was full when its entry was
+    // chosen, and a stash never loses an entry but to a clear.
+    function void record_delivered(bit [3:0] reason);
+      delivered++;
+      if (written_high < delivered)
+        written_high = delivered;
+      if (reason == 4'd2 && full_proof) begin
+        stash_low = STASH_DEPTH;
+        stash_high = STASH_DEPTH;
+      end
+    endfunction
+
+    // Every insert accepted so far is done.
+    function void settle();
+      stash_low += known_rises;
+      stash_high += known_rises + unknown_rises;
+      if (stash_low > STASH_DEPTH)
+        stash_low = STASH_DEPTH;
+      if (stash_high > STASH_DEPTH)
+        stash_high = STASH_DEPTH;
+      known_rises = 0;
+      unknown_rises = 0;
+      swaps = 0;
+      settled_records += records_known;
+      records_known = 0;
+    endfunction
+
+    // Every insert is done and every record delivered.
+    function void drained();
+      settle();
+      settled_records = delivered;
+      written_high = delivered;
+      if (!stash_clearing)
+        full_proof = 1;
+    endfunction
+
+    function void stash_range(output int low, output int high);
+      low = stash_low - ((swaps > 0) ? 1 : 0);
+      high = stash_high + known_rises + unknown_rises;
+      if (stash_clearing || low < 0)
+        low = 0;
+      if (high > STASH_DEPTH)
+        high = STASH_DEPTH;
+    endfunction
+
+    // Up to EVICT_PLACES of the records held have left the memory and are
+    // not counted.
+    function void evict_range(output int low, output int high);
+      low = ((settled_records > delivered) ? settled_records : delivered) - delivered - EVICT_PLACES;
+      high = written_high - delivered;
+      if (queue_clearing || low < 0)
+        low = 0;
+      if (high > EVICT_DEPTH)
+        high = EVICT_DEPTH;
+    endfunction
+  endclass
+
+  // RECORD WRITE TIMES
+  // Under traffic whose outcomes are not known, each delivered record is
+  // matched with the earliest insert that could have caused it, which bounds
+  // from below the edge at which the record entered the queue. Records leave
+  // in the order written, so the bound of each record is at least that of
+  // the record before it. After the run, the records delivered after an edge
+  // whose bound lies at or before it bound the records held at that edge.
+  // Valid only for a stretch with no seed write, clear or reset.
+  class pfc_record_times;
+    longint   insert_cycle [$];
+    longint   insert_ready [$];
+    key_t     insert_key [$];
+    int       insert_bucket [$];
+    int       insert_sig [$];
+    longint   version_cycle [bit [KEY_W+ACTION_W-1:0]];
+    longint   version_ready [bit [KEY_W+ACTION_W-1:0]];
+    longint   first_insert [key_t];
+    longint   last_insert_ready [key_t];
+    longint   first_stash_hit [key_t];
+    longint   ready_at [$];                         // ready cycles counted by each edge, by edge
+    longint   record_cycle [$];
+    key_t     record_key [$];
+    action_t  record_action [$];
+    bit [3:0] record_reason [$];
+
+    function void insert_accepted(longint cycle, longint ready, key_t key, action_t action, bit [31:0] seed);
+      bit [31:0] h;
+      h = crc_hash(key, seed);
+      insert_cycle.push_back(cycle);
+      insert_ready.push_back(ready);
+      insert_key.push_back(key);
+      insert_bucket.push_back(int'(h[9:0]));
+      insert_sig.push_back(int'(h[21:10]));
+      version_cycle[{key, action}] = cycle;
+      version_ready[{key, action}] = ready;
+      if (!first_insert.exists(key))
+        first_insert[key] = cycle;
+      last_insert_ready[key] = ready;
+    endfunction
+
+    function void tick(longint cycle, longint ready);
+      while (ready_at.size() < cycle)
+        ready_at.push_back(0);
+      ready_at.push_back(ready);
+    endfunction
+
+    function void stash_hit(longint cycle, key_t key);
+      if (!first_stash_hit.exists(key))
+        first_stash_hit[key] = cycle;
+    endfunction
+
+    function void record_delivered(longint cycle, record_t record);
+      record_cycle.push_back(cycle);
+      record_key.push_back(record.key);
+      record_action.push_back(record.action);
+      record_reason.push_back(record.reason);
+    endfunction
+
+    // Earliest edge at which record r can have been written.
+    function longint earliest_write(int r, bit [31:0] seed);
+      bit [31:0] h;
+      longint    placed;
+      longint    placed_ready;
+      int        first;
+      placed = 0;
+      placed_ready = 0;
+      if (version_cycle.exists({record_key[r], record_action[r]})) begin
+        placed = version_cycle[{record_key[r], record_action[r]}];
+        placed_ready = version_ready[{record_key[r], record_action[r]}];
+      end
+      h = crc_hash(record_key[r], seed);
+
+      // Inserts of one partition run in acceptance order, so a cold victim
+      // is evicted by an insert accepted after the one that placed it. A
+      // stash entry can be replaced by an insert of another partition that
+      // was accepted earlier but not yet done, at most SETTLE_CYCLES ready
+      // cycles earlier.
+      first = 0;
+      while (first < insert_cycle.size() &&
+             (record_reason[r] == 4'd1 ? insert_cycle[first] <= placed
+                                        : insert_ready[first] + SETTLE_CYCLES < placed_ready))
+        first++;
+      for (int i = first; i < insert_cycle.size() && insert_cycle[i] <= record_cycle[r]; i++) begin
+        if (insert_key[i] == record_key[r])
+          continue;
+        if (record_reason[r] == 4'd1 && insert_bucket[i] != int'(h[9:0]))
+          continue;
+        if (record_reason[r] == 4'd3 && insert_sig[i] != int'(h[21:10]))
+          continue;
+        return insert_cycle[i];
+      end
+      return placed;
+    endfunction
+
+    // bound[t - first] for every edge t from first to last.
+    function void held_bounds(longint first, longint last, bit [31:0] seed, ref int bound [$]);
+      int     change [$];
+      longint earliest;
+      longint previous;
+      longint from;
+      int     running;
+      change.delete();
+      for (longint t = first; t <= last + 1; t++)
+        change.push_back(0);
+      previous = 0;
+      foreach (record_cycle[r]) begin
+        earliest = earliest_write(r, seed);
+        if (earliest < previous)
+          earliest = previous;
+        previous = earliest;
+        from = (earliest < first) ? first : earliest;
+        if (from < record_cycle[r] && from <= last) begin
+          change[from - first]++;
+          if (record_cycle[r] <= last)
+            change[record_cycle[r] - first]--;
+        end
+      end
+      bound.delete();
+      running = 0;
+      for (longint t = first; t <= last; t++) begin
+        running += change[t - first];
+        bound.push_back(running);
+      end
+    endfunction
+
+    // Stash bounds from the keys found in the stash once traffic stopped.
+    // An entry held at edge t either stays to the end, and was spilled by an
+    // insert of its key accepted by t, or is replaced later with a record
+    // delivered after t. An entry that stays was held at t, but for the dip
+    // of a replacement, once it was hit as a stash entry or once the last
+    // insert of its key had SETTLE_CYCLES ready cycles to finish.
+    function void stash_bounds(longint first, longint last, key_t stayed [$], ref int low [$], ref int high [$]);
+      int rise [$];
+      int seen [$];
+      int leave [$];
+      longint held;
+      int later;
+      int dip;
+      int up;
+      int known;
+      rise.delete();
+      seen.delete();
+      leave.delete();
+      for (longint t = first; t <= last + 1; t++) begin
+        rise.push_back(0);
+        seen.push_back(0);
+        leave.push_back(0);
+      end
+      foreach (stayed[i]) begin
+        if (first_insert.exists(stayed[i]))
+          rise[(first_insert[stayed[i]] < first) ? 0 : first_insert[stayed[i]] - first]++;
+        else
+          rise[0]++;
+        held = last + 1;
+        if (first_stash_hit.exists(stayed[i]))
+          held = first_stash_hit[stayed[i]];
+        if (last_insert_ready.exists(stayed[i]))
+          for (longint t = first; t < held && t < ready_at.size(); t++)
+            if (ready_at[t] >= last_insert_ready[stayed[i]] + SETTLE_CYCLES)
+              held = t;
+        if (held <= last)
+          seen[(held < first) ? 0 : held - first]++;
+      end
+      later = 0;
+      foreach (record_reason[r]) begin
+        if (record_reason[r] != 4'd1 && record_cycle[r] > first) begin
+          later++;
+          if (record_cycle[r] <= last)
+            leave[record_cycle[r] - first]++;
+        end
+      end
+      dip = (later > 0) ? 1 : 0;
+      low.delete();
+      high.delete();
+      up = 0;
+      known = 0;
+      for (longint t = first; t <= last; t++) begin
+        up += rise[t - first];
+        known += seen[t - first];
+        later -= leave[t - first];
+        high.push_back((up + later > STASH_DEPTH) ? STASH_DEPTH : up + later);
+        low.push_back((known - dip < 0) ? 0 : known - dip);
+      end
+    endfunction
+  endclass
+
 endpackage

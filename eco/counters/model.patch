--- a/tb/pfc_model_pkg.sv
+++ b/tb/pfc_model_pkg.sv
@@ -961,6 +961,157 @@
     endfunction
   endclass
 
+  // EVENT COUNTERS
+  // Each counter holds the events since its last read or the last core
+  // reset, and stops at 0xFFFF. The ports show neither the edge at which the
+  // core takes a read nor the edge at which an event reaches its counter, so
+  // the events that the reads have taken so far are kept as a range. A read
+  // under traffic moves the range by exactly the value read, and its window
+  // bounds it. With the core quiet the range closes to one value again.
+  localparam int     COUNTERS     = 4;
+  localparam int     COUNT_LOOKUP = 0;
+  localparam int     COUNT_HIT    = 1;
+  localparam int     COUNT_INSERT = 2;
+  localparam int     COUNT_EVICT  = 3;
+  localparam longint COUNT_MAX    = 64'hFFFF;
+  localparam int     COUNT_LAG    = 8;              // edges from a port transfer to its count, allowed
+
+  class pfc_counters;
+    longint seen [COUNTERS];                        // events shown at the ports
+    longint seen_at [COUNTERS][$];                  // seen, by edge
+    longint ahead_at [COUNTERS][$];                 // events that can have been counted, by edge
+    longint taken_low [COUNTERS];                   // events taken by reads and resets
+    longint taken_high [COUNTERS];
+    longint reset_edge;                             // last core reset
+    longint inserts;                                // since the reset, or since all records left
+    longint records;
+    int     reads [COUNTERS];
+    longint read_sum [COUNTERS];
+    string  reason;
+
+    function new();
+      foreach (seen[k]) begin
+        seen[k] = 0;
+        taken_low[k] = 0;
+        taken_high[k] = 0;
+        reads[k] = 0;
+        read_sum[k] = 0;
+      end
+      reset_edge = -1;
+      inserts = 0;
+      records = 0;
+    endfunction
+
+    // A response is counted once it is taken, or earlier, and a record once
+    // it is written, which is after its insert and before it leaves.
+    function void tick(longint now, bit lookup, bit hit, bit insert, bit record, int in_flight);
+      seen[COUNT_LOOKUP] += lookup;
+      seen[COUNT_HIT] += hit;
+      seen[COUNT_INSERT] += insert;
+      seen[COUNT_EVICT] += record;
+      inserts += insert;
+      records += record;
+      for (int k = 0; k < COUNTERS; k++) begin
+        while (seen_at[k].size() < now) begin
+          seen_at[k].push_back((seen_at[k].size() > 0) ? seen_at[k][$] : 0);
+          ahead_at[k].push_back((ahead_at[k].size() > 0) ? ahead_at[k][$] : 0);
+        end
+        seen_at[k].push_back(seen[k]);
+      end
+      ahead_at[COUNT_LOOKUP].push_back(seen[COUNT_LOOKUP]);
+      ahead_at[COUNT_HIT].push_back(seen[COUNT_HIT] + in_flight);
+      ahead_at[COUNT_INSERT].push_back(seen[COUNT_INSERT]);
+      ahead_at[COUNT_EVICT].push_back(seen[COUNT_EVICT] + inserts - records);
+    endfunction
+
+    function void core_reset(longint now);
+      foreach (seen[k]) begin
+        taken_low[k] = seen[k];
+        taken_high[k] = seen[k];
+      end
+      reset_edge = now;
+      inserts = 0;
+      records = 0;
+    endfunction
+
+    // Every insert is done and every record has left.
+    function void drained();
+      inserts = 0;
+      records = 0;
+    endfunction
+
+    function int at(int k, longint now);
+      if (now < 0)
+        return 0;
+      if (now >= seen_at[k].size())
+        return seen_at[k].size() - 1;
+      return int'(now);
+    endfunction
+
+    // Events surely counted since the last read, once the core is quiet.
+    function longint since(int k);
+      return seen[k] - taken_high[k];
+    endfunction
+
+    // The least value that the next read can return, once the core is quiet.
+    function longint least(int k);
+      return (since(k) > COUNT_MAX) ? COUNT_MAX : since(k);
+    endfunction
+
+    // A read answered without error, whose header entered the node at edge
+    // first and whose answer had left by edge last. A read sent before the
+    // last core reset is not judged, since the reset cleared its counter.
+    function bit read(int k, longint value, longint first, longint last);
+      longint low;
+      longint high;
+      longint lower;
+      longint upper;
+      if (first <= reset_edge)
+        return 1;
+      lower = seen_at[k][at(k, first - COUNT_LAG - 1)];
+      upper = ahead_at[k][at(k, last - 1)];
+      if (value < COUNT_MAX) begin
+        low = taken_low[k] + value;
+        high = taken_high[k] + value;
+      end else begin
+        low = taken_low[k] + COUNT_MAX;
+        high = upper;
+      end
+      if (low < lower)
+        low = lower;
+      if (high > upper)
+        high = upper;
+      if (low > high) begin
+        lower = (lower < taken_high[k]) ? 0 : lower - taken_high[k];
+        upper = upper - taken_low[k];
+        lower = (lower > COUNT_MAX) ? COUNT_MAX : lower;
+        upper = (upper > COUNT_MAX) ? COUNT_MAX : upper;
+        reason = (lower == upper) ? $sformatf("%0d", lower) : $sformatf("%0d to %0d", lower, upper);
+        return 0;
+      end
+      taken_low[k] = low;
+      taken_high[k] = high;
+      reads[k]++;
+      read_sum[k] += value;
+      return 1;
+    endfunction
+
+    // A read whose answer a ring reset dropped was done once or not at all.
+    function void lost(int k, longint first, longint last);
+      longint upper;
+      if (first <= reset_edge)
+        return;
+      upper = ahead_at[k][at(k, last - 1)];
+      if (upper > taken_high[k])
+        taken_high[k] = upper;
+    endfunction
+
+    // An event at every edge from first to last.
+    function bit every_edge(int k, longint first, longint last);
+      return seen_at[k][at(k, last)] - seen_at[k][at(k, first - 1)] == last - first + 1;
+    endfunction
+  endclass
+
   // RECORD WRITE TIMES
   // Under traffic whose outcomes are not known, each delivered record is
   // matched with the earliest insert that could have caused it, which bounds

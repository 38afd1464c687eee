--- a/rtl/ctrl/pfc_regs.sv
+++ b/rtl/ctrl/pfc_regs.sv
@@ -179,6 +179,22 @@
   end
 
   // EVENT COUNTERS
+  // A read takes the count and restarts it at the same edge, so an event
+  // sampled at that edge opens the next interval. A count holds at 0xFFFF.
+  logic read_access;
+
+  assign read_access = access_valid && !access_write;
+
+  function automatic logic [15:0] next_count(logic [15:0] count, logic event_seen, logic taken);
+    if (taken) begin
+      return 16'(event_seen);
+    end
+    if (&count) begin
+      return count;
+    end
+    return count + 16'(event_seen);
+  endfunction
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lookup_count <= '0;
@@ -186,10 +202,10 @@
       insert_count <= '0;
       evict_count  <= '0;
     end else begin
-      lookup_count <= lookup_count + 16'(lookup_event);
-      hit_count    <= hit_count + 16'(hit_event);
-      insert_count <= insert_count + 16'(insert_event);
-      evict_count  <= evict_count + 16'(evict_event);
+      lookup_count <= next_count(lookup_count, lookup_event, read_access && access_address == ADDR_LOOKUP_COUNT);
+      hit_count    <= next_count(hit_count, hit_event, read_access && access_address == ADDR_HIT_COUNT);
+      insert_count <= next_count(insert_count, insert_event, read_access && access_address == ADDR_INSERT_COUNT);
+      evict_count  <= next_count(evict_count, evict_event, read_access && access_address == ADDR_EVICT_COUNT);
     end
   end
 

diff -ruN a/rtl/ctrl/pfc_ctrl.sv b/rtl/ctrl/pfc_ctrl.sv
--- a/rtl/ctrl/pfc_ctrl.sv	2026-12-24 06:45:58.825792254 +0000
+++ b/rtl/ctrl/pfc_ctrl.sv	2026-12-24 06:46:04.363990378 +0000
@@ -28,6 +28,8 @@
   input  logic              count_hit,
   input  logic              count_insert,
   input  logic              count_evict,
+  input  logic [6:0]        stash_level,
+  input  logic [6:0]        evict_level,
 
   // MEMORY BIST
   output logic              bist_valid,
@@ -174,6 +176,8 @@
     .count_hit           (count_hit),
     .count_insert        (count_insert),
     .count_evict         (count_evict),
+    .stash_occupancy     (stash_level),
+    .evict_occupancy     (evict_level),
     .mbist_mode          (mbist_mode),
     .bist_fail           (bist_fail),
     .mbist_busy          (mbist_busy),
diff -ruN a/rtl/ctrl/pfc_regs.sv b/rtl/ctrl/pfc_regs.sv
--- a/rtl/ctrl/pfc_regs.sv	2026-12-24 06:45:58.825927547 +0000
+++ b/rtl/ctrl/pfc_regs.sv	2026-12-24 06:46:04.363379192 +0000
@@ -24,6 +24,8 @@
   input  logic              count_hit,
   input  logic              count_insert,
   input  logic              count_evict,
+  input  logic [6:0]        stash_occupancy,
+  input  logic [6:0]        evict_occupancy,
 
   // MEMORY BIST
   input  logic              mbist_mode,
@@ -49,6 +51,8 @@
   localparam logic [RING_W-1:0] ADDR_INSERT_COUNT   = 16'h000A;
   localparam logic [RING_W-1:0] ADDR_EVICT_COUNT    = 16'h000B;
   localparam logic [RING_W-1:0] ADDR_MBIST_CYCLES   = 16'h000C;
+  localparam logic [RING_W-1:0] ADDR_STASH_LEVEL    = 16'h000D;
+  localparam logic [RING_W-1:0] ADDR_EVICT_LEVEL    = 16'h000E;
 
   // RESET VALUES
   localparam logic [15:0] BLOCK_ID              = 16'h5046;
@@ -69,6 +73,8 @@
   logic        evict_event;
   logic        clearing;
   logic [23:0] fail_bits;
+  logic [6:0]  stash_level;
+  logic [6:0]  evict_level;
 
   logic        write_access;
   logic        read_only;
@@ -107,6 +113,8 @@
       ADDR_INSERT_COUNT:   read_data = insert_count;
       ADDR_EVICT_COUNT:    read_data = evict_count;
       ADDR_MBIST_CYCLES:   read_data = mbist_cycles;
+      ADDR_STASH_LEVEL:    read_data = {9'd0, stash_level};
+      ADDR_EVICT_LEVEL:    read_data = {9'd0, evict_level};
       default:             mapped    = 1'b0;
     endcase
   end
@@ -145,8 +153,9 @@
   assign mbist_start_checker = access_data[1];
 
   // INPUT SAMPLING
-  // Events, the clearing flag and the collar fail bits come from across the
-  // top, so each is registered before it reaches a counter or the read mux.
+  // Events, the clearing flag, the collar fail bits and the levels come from
+  // across the top, so each is registered before it reaches a counter or the
+  // read mux.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lookup_event <= 1'b0;
@@ -155,6 +164,8 @@
       evict_event  <= 1'b0;
       clearing     <= 1'b0;
       fail_bits    <= '0;
+      stash_level  <= '0;
+      evict_level  <= '0;
     end else begin
       lookup_event <= count_lookup;
       hit_event    <= count_hit;
@@ -162,6 +173,8 @@
       evict_event  <= count_evict;
       clearing     <= status_clearing;
       fail_bits    <= bist_fail;
+      stash_level  <= stash_occupancy;
+      evict_level  <= evict_occupancy;
     end
   end
 
diff -ruN a/rtl/top/pfc_stash.sv b/rtl/top/pfc_stash.sv
--- a/rtl/top/pfc_stash.sv	2026-12-24 06:45:58.827452367 +0000
+++ b/rtl/top/pfc_stash.sv	2026-12-24 06:46:09.509318308 +0000
@@ -32,6 +32,7 @@
   output logic [KEY_W-1:0]    record_key,
   output logic [ACTION_W-1:0] record_action,
   output logic [3:0]          record_reason,
+  output logic [6:0]          level,              // entries in the CAM
 
   input  logic                bist_valid,
   input  logic                bist_write,
@@ -307,6 +308,26 @@
     end
   end
 
+  // LEVEL
+  // The count follows occupied. It falls at the DECIDE edge that takes an
+  // entry out of the CAM for a replacement and rises at the write of a spilled
+  // entry, and the two never come in one cycle.
+  logic level_down;
+  logic level_up;
+
+  assign level_down = state == DECIDE && spill && (found || !free);
+  assign level_up   = write_go && spill;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      level <= '0;
+    end else if (level_down) begin
+      level <= level - 1'b1;
+    end else if (level_up) begin
+      level <= level + 1'b1;
+    end
+  end
+
   // STARVATION HOLD
   // A transaction that has found the port taken by lookups for eight cycles
   // holds dispatch for one cycle, which frees the port two cycles later.
@@ -346,6 +367,9 @@
   a_unique_signature: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !(write_go && spill) || owner_match == '0);
 
+  a_level: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    level == 7'($countones(occupied)));
+
   a_lookup_index: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
     !lkp_valid || (lookup_match & (lookup_match - 1'b1)) == '0);
 
diff -ruN a/rtl/top/pfc_top.sv b/rtl/top/pfc_top.sv
--- a/rtl/top/pfc_top.sv	2026-12-24 06:45:58.827517809 +0000
+++ b/rtl/top/pfc_top.sv	2026-12-24 06:46:04.365530265 +0000
@@ -71,6 +71,9 @@
   logic        bist_clear;
   logic [23:0] bist_fail;
 
+  logic [6:0] stash_level;
+  logic [6:0] evict_level;
+
   pfc_ctrl #(
     .RING_NODE (RING_NODE)
   ) u_ctrl (
@@ -94,6 +97,8 @@
     .count_hit          (hit_taken),
     .count_insert       (insert_accepted),
     .count_evict        (record_written_any),
+    .stash_level        (stash_level),
+    .evict_level        (evict_level),
     .bist_valid         (bist_valid),
     .bist_write         (bist_write),
     .bist_addr          (bist_addr),
@@ -302,6 +307,7 @@
     .record_key    (record_key),
     .record_action (record_action),
     .record_reason (record_reason),
+    .level         (stash_level),
     .bist_valid    (bist_valid),
     .bist_write    (bist_write),
     .bist_addr     (bist_addr),
@@ -313,6 +319,8 @@
 
   // INSERT ENGINE
   logic [6:0]          queued;
+
+  assign evict_level = queued;
   logic [3:0]          record_written;
   logic [KEY_W-1:0]    stage_key [4];
   logic [ACTION_W-1:0] stage_action [4];

diff --git a/rtl/walker/jloc_walker.sv b/rtl/walker/jloc_walker.sv
index 1ff4189..5bf30e7 100644
--- a/rtl/walker/jloc_walker.sv
+++ b/rtl/walker/jloc_walker.sv
@@ -110,6 +110,8 @@ module jloc_walker
   logic [ROW_W-1:0]       dollar_row;
   logic [LINE_ADDR_W-1:0] ring_index_base;
   logic [ROW_W-1:0]       ring_dollar_row;
+  logic [4:0]             ring_miss_limit;
+  logic [4:0]             miss_limit;
 
   logic                   input_pending;
   logic                   new_valid;
@@ -220,6 +222,7 @@ module jloc_walker
     .read_busy        (w1_valid),
     .ring_index_base  (ring_index_base),
     .ring_dollar_row  (ring_dollar_row),
+    .ring_miss_limit  (ring_miss_limit),
     .root_enable      (root_enable),
     .enabled          (enabled),
     .sweeping         (sweeping),
@@ -228,6 +231,7 @@ module jloc_walker
     .quiet            (quiet),
     .index_base       (index_base),
     .dollar_row       (dollar_row),
+    .miss_limit       (miss_limit),
     .walk_credit      (walk_credit)
   );
 
@@ -423,6 +427,7 @@ module jloc_walker
   ) u_mshr (
     .clk           (core_gated_clk),
     .rst_n         (core_rst_n_q),
+    .miss_limit    (miss_limit),
     .lookup_valid  (w3_miss),
     .lookup_bucket (w3_bucket),
     .lookup_park   (lookup_park),
@@ -554,7 +559,8 @@ module jloc_walker
     .core_status      ({mbist_fail, mbist_done, sweeping, enabled, ~core_rst_n_q}),
     .snapshot_pending (snapshot_pending),
     .index_base       (ring_index_base),
-    .dollar_row       (ring_dollar_row)
+    .dollar_row       (ring_dollar_row),
+    .miss_limit       (ring_miss_limit)
   );
 
 endmodule
diff --git a/rtl/walker/jloc_walker_control.sv b/rtl/walker/jloc_walker_control.sv
index 86e8dc7..7c2ec2e 100644
--- a/rtl/walker/jloc_walker_control.sv
+++ b/rtl/walker/jloc_walker_control.sv
@@ -18,6 +18,7 @@ module jloc_walker_control
   input  logic                   read_busy,
   input  logic [LINE_ADDR_W-1:0] ring_index_base,
   input  logic [ROW_W-1:0]       ring_dollar_row,
+  input  logic [4:0]             ring_miss_limit,
   output logic                   root_enable,
   output logic                   enabled,
   output logic                   sweeping,
@@ -26,6 +27,7 @@ module jloc_walker_control
   output logic                   quiet,
   output logic [LINE_ADDR_W-1:0] index_base,
   output logic [ROW_W-1:0]       dollar_row,
+  output logic [4:0]             miss_limit,
   output logic                   walk_credit
 );
 
@@ -47,6 +49,7 @@ module jloc_walker_control
   logic                   walk_credit_q;
   logic [LINE_ADDR_W-1:0] index_base_q;
   logic [ROW_W-1:0]       dollar_row_q;
+  logic [4:0]             miss_limit_q;
 
   // enable edge
   always_ff @(posedge clk) begin
@@ -68,9 +71,11 @@ module jloc_walker_control
     if (!rst_n) begin
       index_base_q <= '0;
       dollar_row_q <= '0;
+      miss_limit_q <= '0;
     end else if (enable_rise) begin
       index_base_q <= ring_index_base;
       dollar_row_q <= ring_dollar_row;
+      miss_limit_q <= ring_miss_limit;
     end
   end
 
@@ -159,6 +164,7 @@ module jloc_walker_control
   assign sweep_line = sweep_line_q;
   assign index_base = index_base_q;
   assign dollar_row = dollar_row_q;
+  assign miss_limit = miss_limit_q;
   assign walk_credit = walk_credit_q;
 
 endmodule
diff --git a/rtl/walker/jloc_walker_mshr.sv b/rtl/walker/jloc_walker_mshr.sv
index 4cf86ac..42aff2d 100644
--- a/rtl/walker/jloc_walker_mshr.sv
+++ b/rtl/walker/jloc_walker_mshr.sv
@@ -11,6 +11,7 @@ module jloc_walker_mshr
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic [4:0]          miss_limit,
   input  logic                lookup_valid,
   input  logic [BUCKET_W-1:0] lookup_bucket,
   output logic                lookup_park,
@@ -60,6 +61,13 @@ module jloc_walker_mshr
   logic                park_match;
   logic                stage_line_match;
   logic                park_line_match_q;
+  logic [4:0]          live_count_q;
+  logic                alloc_q;
+  logic [4:0]          live_entries;
+  logic                at_limit;
+  logic                room;
+  logic [ENTRIES-1:0]  free_hit;
+  logic                entry_freed;
 
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
@@ -89,10 +97,20 @@ module jloc_walker_mshr
   assign found_pending = |(match & is_pending);
   assign free_any = |is_free;
 
+  // live entry limit
+  // The count takes each allocation a cycle late, from a register, so the
+  // lookup result only feeds a flop. The registered allocation is added back
+  // for the compare, which thus works on registers alone and leaves the
+  // allocate decision one gate longer. A free shows one cycle later, which
+  // only delays the next allocation.
+  assign live_entries = live_count_q + {4'd0, alloc_q};
+  assign at_limit = (miss_limit != 5'd0) & (live_entries >= miss_limit);
+  assign room = free_any & ~at_limit;
+
   // A miss parks on a pending entry of its line index, whatever its bucket,
-  // and retries later when that entry is filled or no entry is free.
-  assign lookup_alloc = lookup_valid & ~found & free_any;
-  assign lookup_park = lookup_valid & (found ? found_pending : free_any);
+  // and retries later when that entry is filled or no entry may be allocated.
+  assign lookup_alloc = lookup_valid & ~found & room;
+  assign lookup_park = lookup_valid & (found ? found_pending : room);
   assign lookup_entry = found ? found_entry : free_entry;
 
   // W5 check
@@ -168,6 +186,25 @@ module jloc_walker_mshr
   assign issue_valid = |request_q;
   assign issue = issue_valid & issue_ready;
 
+  // live entry count
+  always_comb begin
+    for (int i = 0; i < ENTRIES; i++) begin
+      free_hit[i] = replay_hit[i] & (state_q[i] == FILLED) & (parked_q[i] == PARKED_W'(1));
+    end
+  end
+
+  assign entry_freed = |free_hit;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alloc_q <= 1'b0;
+      live_count_q <= '0;
+    end else begin
+      alloc_q <= lookup_alloc;
+      live_count_q <= live_count_q + {4'd0, alloc_q} - {4'd0, entry_freed};
+    end
+  end
+
   // entry state
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/rtl/walker/jloc_walker_node.sv b/rtl/walker/jloc_walker_node.sv
index 2c93c13..92c7208 100644
--- a/rtl/walker/jloc_walker_node.sv
+++ b/rtl/walker/jloc_walker_node.sv
@@ -19,7 +19,8 @@ module jloc_walker_node
   input  logic [4:0]        core_status,
   output logic              snapshot_pending,
   output logic [29:0]       index_base,
-  output logic [ROW_W-1:0]  dollar_row
+  output logic [ROW_W-1:0]  dollar_row,
+  output logic [4:0]        miss_limit
 );
 
   localparam int COUNTERS = 9;
@@ -28,6 +29,7 @@ module jloc_walker_node
   localparam logic [7:0] ADDR_INDEX_BASE = 8'h08;
   localparam logic [7:0] ADDR_DOLLAR_LO = 8'h09;
   localparam logic [7:0] ADDR_DOLLAR_HI = 8'h0A;
+  localparam logic [7:0] ADDR_MISS_LIMIT = 8'h0B;
   localparam logic [7:0] ADDR_SNAPSHOT = 8'h0F;
   localparam logic [7:0] ADDR_COUNTERS = 8'h10;
 
@@ -73,6 +75,7 @@ module jloc_walker_node
     if (!ring_rst_n) begin
       index_base <= '0;
       dollar_row <= '0;
+      miss_limit <= '0;
     end else if (access_write) begin
       if (access_address == ADDR_INDEX_BASE) begin
         index_base <= access_data[29:0];
@@ -83,6 +86,9 @@ module jloc_walker_node
       if (access_address == ADDR_DOLLAR_HI) begin
         dollar_row[ROW_W-1:32] <= access_data[ROW_W-33:0];
       end
+      if (access_address == ADDR_MISS_LIMIT) begin
+        miss_limit <= access_data[4:0];
+      end
     end
   end
 
@@ -214,6 +220,9 @@ module jloc_walker_node
       ADDR_DOLLAR_HI: begin
         read_data = {29'd0, dollar_row[ROW_W-1:32]};
       end
+      ADDR_MISS_LIMIT: begin
+        read_data = {27'd0, miss_limit};
+      end
       default: begin
         if (counter_read && snapshot_ready && !core_in_reset) begin
           read_data = counter_value;

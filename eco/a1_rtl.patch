--- a/rtl/rmac.sv
+++ b/rtl/rmac.sv
@@ -317,6 +317,7 @@
     .c_in_range            (c_in_range),
     .c_line                (c_line),
     .c_ctx                 (c_ctx),
+    .c_tc                  (c_tc),
     .c_epoch               (c_epoch),
     .c_id                  (c_id),
     .install_commit        (install_commit),
--- a/rtl/rmac_fill_tracker.sv
+++ b/rtl/rmac_fill_tracker.sv
@@ -23,6 +23,7 @@
   input  logic        c_in_range,
   input  logic [41:0] c_line,
   input  logic [7:0]  c_ctx,
+  input  logic [1:0]  c_tc,
   input  logic [3:0]  c_epoch,
   input  logic [5:0]  c_id,
   output logic        install_commit,
@@ -93,8 +94,11 @@
   logic [5:0]       free_index;
   logic             free_found;
   logic             permit;                // allocate permit, from the next-state count
+  logic             reserve;               // fewer than four entries free, from the next-state count
+  logic             allocate_permit;       // permit after the class 3 reserve
   logic [5:0]       free_kept;             // next count without an allocation
   logic [5:0]       free_taken;            // next count with one
+  logic [6:0]       free_sum;              // count and install, without wrap
   logic             miss;
   logic             merge;
   logic             allocate;
@@ -166,15 +170,19 @@
     end
   end
 
+  // CLASS 3 RESERVE
+  // Both inputs come from registers, so the gate stays off the compare path.
+  assign allocate_permit = permit && (!reserve || c_tc == 2'd3);
+
   // MERGE OR ALLOCATE
   assign miss = c_lookup && !c_hit;
   assign merge = miss && any_live;
-  assign allocate = miss && !any_live && permit;
-  assign nonalloc = miss && !any_live && !permit;
+  assign allocate = miss && !any_live && allocate_permit;
+  assign nonalloc = miss && !any_live && !allocate_permit;
   assign allocate_onehot = allocate ? free_onehot : '0;
 
   assign request_push = allocate || nonalloc;
-  assign request_tag = permit ? {1'b0, free_index} : {1'b1, c_id};
+  assign request_tag = allocate_permit ? {1'b0, free_index} : {1'b1, c_id};
 
   // POISON AND INSTALL
   assign poison_set = (c_wt_read || c_flush) ? match_now : '0;
@@ -235,12 +243,27 @@
     end
   end
 
+  // The reserve compares both outcomes before the late allocate selects one.
+  // The sum is one bit wider than the count, so neither compare wraps and the
+  // spare-cell version of the compare stays small.
+  assign free_sum = {1'b0, free_entries} + {6'b0, c_install};
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reserve <= 1'b0;
+    end else if (allocate) begin
+      reserve <= free_sum < 7'd5;
+    end else begin
+      reserve <= free_sum < 7'd4;
+    end
+  end
+
   // REQUEST TABLE
   always_ff @(posedge clk) begin
     for (int i = 0; i < 64; i++) begin
       if (c_lookup && c_id == 6'(i)) begin
         request_entry[i] <= any_live ? live_index : free_index;
-        request_nonalloc[i] <= !any_live && !permit;
+        request_nonalloc[i] <= !any_live && !allocate_permit;
       end
     end
   end
@@ -378,6 +401,7 @@
   a_one_live: assert property (@(posedge clk) disable iff (rst) !(c_lookup || c_wt_read || c_install) || (live_match & (live_match - 1'b1)) == '0);
   a_permit: assert property (@(posedge clk) disable iff (rst) permit == (free_entries != 6'd0));
   a_permit_free: assert property (@(posedge clk) disable iff (rst) permit == free_found);
+  a_reserve: assert property (@(posedge clk) disable iff (rst) reserve == (free_entries < 6'd4));
   // The engine drops its lookups when core_rst_n falls and may reuse their IDs
   // before the reset acts, so the ID check stops at the early reset.
   a_id_idle: assert property (@(posedge clk) disable iff (rst || early_rst) !c_lookup || !request_busy[c_id]);
--- a/rtl/rmac_regs.sv
+++ b/rtl/rmac_regs.sv
@@ -72,7 +72,7 @@
   logic        count_enable;
   logic [COUNTERS-1:0] events;
   logic [31:0] counts [COUNTERS];
-  logic        reserved_status;
+  logic        poisoned_flag;     // sticky until a core reset
   logic [31:0] config_word;
   logic [31:0] status_word;
   logic [31:0] read_word;
@@ -234,16 +234,22 @@
     assign counts[index] = count;
   end
 
-  // READ MUX
+  // POISONED FILL FLAG
+  // Set whether or not counting is enabled, and kept through clear_counters.
+  always_ff @(posedge core_clk) begin
+    if (core_rst)
+      poisoned_flag <= 1'b0;
+    else if (ev_poisoned_discarded)
+      poisoned_flag <= 1'b1;
+  end
 
-  // Spare status bit for the sticky poisoned-fill flag of revision A1.
-  assign reserved_status = 1'b0;
+  // READ MUX
 
   assign config_word = {8'd0, 8'(HOST_QUEUE_DEPTH), 8'(RESPONSE_DEPTH), 2'd0, 6'(TRACKER_DEPTH)};
 
   assign status_word = {
     15'd0,
-    reserved_status,
+    poisoned_flag,
     status_bumps,
     1'b0,
     status_flush_waiting,

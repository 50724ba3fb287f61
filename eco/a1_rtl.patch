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
@@ -93,6 +94,8 @@
   logic [5:0]       free_index;
   logic             free_found;
   logic             permit;                // allocate permit, from the next-state count
+  logic             reserve;               // fewer than four entries free
+  logic             allocate_permit;       // permit after the class 3 reserve
   logic [5:0]       free_kept;             // next count without an allocation
   logic [5:0]       free_taken;            // next count with one
   logic             miss;
@@ -166,15 +169,20 @@
     end
   end
 
+  // CLASS 3 RESERVE
+  // Both inputs come from registers, so the gate stays off the compare path.
+  assign reserve = free_entries[5:2] == 4'd0;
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
@@ -240,7 +248,7 @@
     for (int i = 0; i < 64; i++) begin
       if (c_lookup && c_id == 6'(i)) begin
         request_entry[i] <= any_live ? live_index : free_index;
-        request_nonalloc[i] <= !any_live && !permit;
+        request_nonalloc[i] <= !any_live && !allocate_permit;
       end
     end
   end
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

diff -ru a/rtl/lsu_port.sv b/rtl/lsu_port.sv
--- a/rtl/lsu_port.sv
+++ b/rtl/lsu_port.sv
@@ -1,6 +1,6 @@
 // Load-store port
 //
-// Request rows from the collector's port register pass through a three-entry queue whose first entry
+// Request rows from the collector's port register pass through a five-entry queue whose first entry
 // drives the ls_req outputs, so the east edge sees only flops. The collector holds one credit per
 // entry. The load table keeps warp, destination, mask and the rows still to be written of each load,
 // indexed by tag. Returns enter a staging register and a two-entry queue, and ls_ret_ready is computed
@@ -73,7 +73,7 @@
   // ---------------------------------------------------------------------------------------------
   // Port clock
 
-  logic [2:0] queue_open;
+  logic [LS_QUEUE-1:0] queue_open;
   logic [7:0] table_valid;
   logic       port_clk;
 
@@ -99,30 +99,30 @@
     logic [127:0] data;
   } request_t;
 
-  logic [2:0]     queue_valid;
-  request_t [2:0] queue;
-  request_t [2:0] queue_next;
-  request_t       incoming;
-  logic           push;
-  logic           pop;
-  logic [2:0]     shifted;
-  logic [2:0]     valid_next;
-  logic [2:0]     valid_kept;
+  logic [LS_QUEUE-1:0]     queue_valid;
+  request_t [LS_QUEUE-1:0] queue;
+  request_t [LS_QUEUE-1:0] queue_next;
+  request_t                incoming;
+  logic                    push;
+  logic                    pop;
+  logic [LS_QUEUE-1:0]     shifted;
+  logic [LS_QUEUE-1:0]     valid_next;
+  logic [LS_QUEUE-1:0]     valid_kept;
 
   assign incoming = '{store: mem_st, tag: mem_tag, warp: mem_warp, row: mem_row, mask: mem_mask,
                       addr: mem_addr, data: mem_data};
   assign push = mem_valid & (mem_ld | mem_st);
   assign pop = queue_valid[0] & ls_req_ready;
-  assign shifted = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
-  assign valid_next = push ? (shifted | (~shifted & {shifted[1:0], 1'b1})) : shifted;
-  assign valid_kept = push ? (queue_valid | (~queue_valid & {queue_valid[1:0], 1'b1})) : queue_valid;
+  assign shifted = pop ? {1'b0, queue_valid[LS_QUEUE-1:1]} : queue_valid;
+  assign valid_next = push ? (shifted | (~shifted & {shifted[LS_QUEUE-2:0], 1'b1})) : shifted;
+  assign valid_kept = push ? (queue_valid | (~queue_valid & {queue_valid[LS_QUEUE-2:0], 1'b1})) : queue_valid;
 
   always_comb begin
-    for (int e = 0; e < 3; e++) begin
+    for (int e = 0; e < LS_QUEUE; e++) begin
       if (push & ~shifted[e] & (e == 0 || shifted[e == 0 ? 0 : e - 1])) begin
         queue_next[e] = incoming;
-      end else if (pop & (e < 2) & queue_valid[e == 2 ? 2 : e + 1]) begin
-        queue_next[e] = queue[e == 2 ? 2 : e + 1];
+      end else if (pop & (e < LS_QUEUE - 1) & queue_valid[e == LS_QUEUE - 1 ? e : e + 1]) begin
+        queue_next[e] = queue[e == LS_QUEUE - 1 ? e : e + 1];
       end else begin
         queue_next[e] = queue[e];
       end
@@ -138,13 +138,13 @@
       queue_valid <= valid_next;
       credit <= pop;
       // the gates ignore ls_req_ready, so an entry may be clocked once more after a pop
-      for (int e = 0; e < 3; e++) begin
+      for (int e = 0; e < LS_QUEUE; e++) begin
         queue_open[e] <= (|(valid_kept >> e)) | mem_coming;
       end
     end
   end
 
-  for (genvar e = 0; e < 3; e++) begin : g_request
+  for (genvar e = 0; e < LS_QUEUE; e++) begin : g_request
     logic entry_clk;
 
     // An entry is clocked while it or one behind it holds a row, or while a row is on its way. Reset
@@ -378,7 +378,7 @@
   always_comb begin
     for (int w = 0; w < 8; w++) begin
       warp_busy[w] = 1'b0;
-      for (int e = 0; e < 3; e++) begin
+      for (int e = 0; e < LS_QUEUE; e++) begin
         warp_busy[w] = warp_busy[w] | (queue_valid[e] & (queue[e].warp == 3'(w)));
       end
       for (int e = 0; e < 8; e++) begin
diff -ru a/rtl/operand_collector.sv b/rtl/operand_collector.sv
--- a/rtl/operand_collector.sv
+++ b/rtl/operand_collector.sv
@@ -96,7 +96,7 @@
 
   logic [2:0] cu_valid;
   logic [3:0] wb_count;
-  logic [1:0] lsu_count;
+  logic [2:0] lsu_count;
   logic       bra_free;
   logic       collector_clk;
 
@@ -105,7 +105,7 @@
   // and the branch unit. Reset opens the gate.
   clock_gate u_collector_gate (
     .clk         (clk),
-    .enable      (issue_open | (|cu_valid) | (wb_count != 4'd0) | mem_valid | (lsu_count != 2'd3) | ~bra_free | rst),
+    .enable      (issue_open | (|cu_valid) | (wb_count != 4'd0) | mem_valid | (lsu_count != 3'(LS_QUEUE)) | ~bra_free | rst),
     .test_enable (scan_en),
     .gated_clk   (collector_clk)
   );
@@ -366,7 +366,7 @@
     mem_go = 1'b0;
     for (int u = 0; u < 3; u++) begin
       mem_go = mem_go | (mem_current[u] & unit_ready[u]
-             & (((cu[u].ld | cu[u].st) & (lsu_count != 2'd0))
+             & (((cu[u].ld | cu[u].st) & (lsu_count != 3'd0))
               | (cu[u].bra & (~unit_first[u] | bra_free))));
     end
 
@@ -600,13 +600,13 @@
       mem_dispatch <= 1'b0;
       mem_addr_enable <= '0;
       mem_data_enable <= '0;
-      lsu_count <= 2'd3;
+      lsu_count <= 3'(LS_QUEUE);
       bra_free <= 1'b1;
     end else begin
       mem_dispatch <= mem_go;
       mem_addr_enable <= mem_go ? mem_row_mask : 4'd0;
       mem_data_enable <= !mem_go ? 4'd0 : (mem_kind_st ? mem_row_mask : (mem_kind_bra ? 4'b0011 : 4'b0000));
-      lsu_count <= lsu_count - {1'b0, lsu_take} + {1'b0, lsu_credit};
+      lsu_count <= lsu_count - 3'(lsu_take) + 3'(lsu_credit);
       if (mem_go & mem_kind_bra & mem_unit_first) begin
         bra_free <= 1'b0;
       end else if (bra_credit) begin
diff -ru a/rtl/ossa_pkg.sv b/rtl/ossa_pkg.sv
--- a/rtl/ossa_pkg.sv
+++ b/rtl/ossa_pkg.sv
@@ -9,6 +9,10 @@
   localparam logic [5:0] OP_SYNC = 6'h31;
   localparam logic [5:0] OP_EXIT = 6'h32;
 
+  // request queue entries of the load-store port, one credit each: enough to cover the five-cycle
+  // credit loop, so that a row can be sent every cycle
+  localparam int LS_QUEUE = 5;
+
   // reconvergence PC of the launch entry
   localparam logic [15:0] PC_NONE = 16'hFFFF;
 

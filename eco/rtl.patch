diff -ru a/rtl/lsu_port.sv b/rtl/lsu_port.sv
--- a/rtl/lsu_port.sv	2026-12-20 14:39:14.284330086 +0000
+++ b/rtl/lsu_port.sv	2026-12-20 14:52:19.044183373 +0000
@@ -1,9 +1,10 @@
 // Load-store port
 //
-// Request rows from the collector's port register pass through a three-entry queue whose first entry
-// drives the ls_req outputs, so the east edge sees only flops. The collector holds one credit per
-// entry. The load table keeps warp, destination, mask and the rows still to be written of each load,
-// indexed by tag. Returns enter a staging register and a two-entry queue, and ls_ret_ready is computed
+// Request rows from the collector's port register wait in a five-entry queue: a head register that
+// drives the ls_req outputs, so the east edge sees only flops, and a four-entry ring behind it that is
+// written in place. ls_req_ready reloads only the head and moves the ring's read pointer, never the
+// ring's rows. The collector holds one credit per entry. The load table keeps warp, destination, mask
+// and the rows still to be written of each load, indexed by tag. Returns enter a staging register and a two-entry queue, and ls_ret_ready is computed
 // a cycle ahead so that a return it admits always finds room. The port is clocked only while a row, a
 // load or a return is on its way.
 module lsu_port
@@ -73,7 +74,7 @@
   // ---------------------------------------------------------------------------------------------
   // Port clock
 
-  logic [2:0] queue_open;
+  logic       head_open;
   logic [7:0] table_valid;
   logic       port_clk;
 
@@ -81,7 +82,7 @@
   // is in the table, and while ls_ret_ready is low. Reset opens the gate.
   clock_gate u_port_gate (
     .clk         (clk),
-    .enable      (queue_open[0] | mem_coming | issue_open | (|table_valid) | load_clear | ~ls_ret_ready | rst),
+    .enable      (head_open | mem_coming | issue_open | (|table_valid) | load_clear | ~ls_ret_ready | rst),
     .test_enable (scan_en),
     .gated_clk   (port_clk)
   );
@@ -99,69 +100,101 @@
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
+  // entry 0 is the head, entries 1 to RING form the ring behind it
+  localparam int RING = LS_QUEUE - 1;
+  localparam int POINTER = RING > 1 ? $clog2(RING) : 1;
+
+  logic [LS_QUEUE-1:0]     queue_valid;
+  request_t [LS_QUEUE-1:0] queue;
+  request_t                head_next;
+  request_t                incoming;
+  logic [POINTER-1:0]      ring_read;
+  logic [POINTER-1:0]      ring_write;
+  logic [LS_QUEUE-1:0]     ring_load;
+  logic                    ring_any;
+  logic                    ring_take;
+  logic                    push;
+  logic                    pop;
+  logic                    advance;
+
+  function automatic logic [POINTER-1:0] ring_step(logic [POINTER-1:0] pointer);
+    return pointer == POINTER'(RING - 1) ? '0 : pointer + 1'b1;
+  endfunction
 
   assign incoming = '{store: mem_st, tag: mem_tag, warp: mem_warp, row: mem_row, mask: mem_mask,
                       addr: mem_addr, data: mem_data};
   assign push = mem_valid & (mem_ld | mem_st);
   assign pop = queue_valid[0] & ls_req_ready;
-  assign shifted = pop ? {1'b0, queue_valid[2:1]} : queue_valid;
-  assign valid_next = push ? (shifted | (~shifted & {shifted[1:0], 1'b1})) : shifted;
-  assign valid_kept = push ? (queue_valid | (~queue_valid & {queue_valid[1:0], 1'b1})) : queue_valid;
+  assign advance = ~queue_valid[0] | pop;
+  assign ring_any = |queue_valid[LS_QUEUE-1:1];
 
+  // A row goes straight to the head only when the head takes a row and the ring is empty.
+  assign ring_take = push & ~(advance & ~ring_any);
+
+  // The ring entry under the write pointer is loaded on every push behind a valid head, before
+  // ls_req_ready is known, and holds a row only when ring_take marks it valid.
   always_comb begin
-    for (int e = 0; e < 3; e++) begin
-      if (push & ~shifted[e] & (e == 0 || shifted[e == 0 ? 0 : e - 1])) begin
-        queue_next[e] = incoming;
-      end else if (pop & (e < 2) & queue_valid[e == 2 ? 2 : e + 1]) begin
-        queue_next[e] = queue[e == 2 ? 2 : e + 1];
-      end else begin
-        queue_next[e] = queue[e];
-      end
+    ring_load[0] = 1'b0;
+    for (int e = 1; e < LS_QUEUE; e++) begin
+      ring_load[e] = push & queue_valid[0] & (ring_write == POINTER'(e - 1));
     end
   end
 
+  // ls_req_ready only chooses between the held head and the row that is waiting for it.
+  always_comb begin
+    request_t waiting;
+    waiting = queue[0];
+    if (ring_any) begin
+      waiting = queue[int'(ring_read) + 1];
+    end else if (push) begin
+      waiting = incoming;
+    end
+    head_next = advance ? waiting : queue[0];
+  end
+
   always_ff @(posedge port_clk) begin
     if (rst) begin
       queue_valid <= '0;
-      queue_open <= '0;
+      ring_read <= '0;
+      ring_write <= '0;
+      head_open <= 1'b0;
       credit <= 1'b0;
     end else begin
-      queue_valid <= valid_next;
-      credit <= pop;
-      // the gates ignore ls_req_ready, so an entry may be clocked once more after a pop
-      for (int e = 0; e < 3; e++) begin
-        queue_open[e] <= (|(valid_kept >> e)) | mem_coming;
+      queue_valid[0] <= ~advance | ring_any | push;
+      for (int e = 1; e < LS_QUEUE; e++) begin
+        queue_valid[e] <= (queue_valid[e] & ~(advance & (ring_read == POINTER'(e - 1))))
+                        | (ring_take & (ring_write == POINTER'(e - 1)));
+      end
+      if (advance & ring_any) begin
+        ring_read <= ring_step(ring_read);
       end
+      if (ring_take) begin
+        ring_write <= ring_step(ring_write);
+      end
+      credit <= pop;
+      // the head's gate ignores ls_req_ready, so the head may be clocked once more after a pop
+      head_open <= (|queue_valid) | push | mem_coming;
     end
   end
 
-  for (genvar e = 0; e < 3; e++) begin : g_request
+  for (genvar e = 0; e < LS_QUEUE; e++) begin : g_request
     logic entry_clk;
 
-    // An entry is clocked while it or one behind it holds a row, or while a row is on its way. Reset
-    // opens the gate.
+    // The head is clocked while the queue holds a row or a row is on its way, and reset opens its gate.
+    // A ring entry is clocked only when it is loaded.
     clock_gate u_entry_gate (
       .clk         (port_clk),
-      .enable      (queue_open[e] | rst),
+      .enable      (e == 0 ? (head_open | rst) : ring_load[e]),
       .test_enable (scan_en),
       .gated_clk   (entry_clk)
     );
 
     request_t held;
 
-    // An entry takes only rows that are held, and the head's control fields are reset, so that the
-    // ls_req outputs other than address and data are known from reset on.
+    // The head's control fields are reset, so that the ls_req outputs other than address and data are
+    // known from reset on.
     always_ff @(posedge entry_clk) begin
-      held <= queue_next[e];
+      held <= e == 0 ? head_next : incoming;
       if (rst && e == 0) begin
         held.store <= 1'b0;
         held.tag <= '0;
@@ -378,7 +411,7 @@
   always_comb begin
     for (int w = 0; w < 8; w++) begin
       warp_busy[w] = 1'b0;
-      for (int e = 0; e < 3; e++) begin
+      for (int e = 0; e < LS_QUEUE; e++) begin
         warp_busy[w] = warp_busy[w] | (queue_valid[e] & (queue[e].warp == 3'(w)));
       end
       for (int e = 0; e < 8; e++) begin
diff -ru a/rtl/operand_collector.sv b/rtl/operand_collector.sv
--- a/rtl/operand_collector.sv	2026-12-20 14:39:14.284616973 +0000
+++ b/rtl/operand_collector.sv	2026-12-20 14:39:14.293333080 +0000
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
--- a/rtl/ossa_pkg.sv	2026-12-20 14:39:14.284686502 +0000
+++ b/rtl/ossa_pkg.sv	2026-12-20 14:39:14.293748512 +0000
@@ -9,6 +9,10 @@
   localparam logic [5:0] OP_SYNC = 6'h31;
   localparam logic [5:0] OP_EXIT = 6'h32;
 
+  // request queue entries of the load-store port, one credit each: enough to cover the five-cycle
+  // credit loop, so that a row can be sent every cycle
+  localparam int LS_QUEUE = 5;
+
   // reconvergence PC of the launch entry
   localparam logic [15:0] PC_NONE = 16'hFFFF;
 

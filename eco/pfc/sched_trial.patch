--- a/rtl/egr.sv
+++ b/rtl/egr.sv
@@ -209,6 +209,10 @@
     .ca_class(ca_class),
     .ca_copies(ca_copies),
     .crd_inc(crd_inc),
+    .crd_valid(crd_valid),
+    .crd_port(crd_port),
+    .crd_code(crd_code),
+    .crd_arg(crd_arg),
     .fr_valid(fr_valid),
     .fr_entry(fr_entry),
     .share_wait(share_wait),
--- a/rtl/egr_sched.sv
+++ b/rtl/egr_sched.sv
@@ -13,14 +13,15 @@
   input  logic [PORT_W-1:0] ca_port,
   input  logic [HANDLE_W-1:0] ca_handle,
   input  logic [CELL_W-1:0] ca_ncells,
-  // the class is stored only once paused classes enter the pick
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic [CLASS_W-1:0] ca_class,
-  /* verilator lint_on UNUSEDSIGNAL */
   input  logic [COPIES_W-1:0] ca_copies,
 
   // credit return and reorder store
   input  logic [PORTS-1:0][CREDIT_W-1:0] crd_inc,
+  input  logic crd_valid,
+  input  logic [PORT_W-1:0] crd_port,
+  input  logic [3:0] crd_code,
+  input  logic [15:0] crd_arg,
   input  logic fr_valid,
   input  logic [ENTRY_W-1:0] fr_entry,
   input  logic [7:0] share_wait,
@@ -48,6 +49,7 @@
 );
 
   localparam int N = CONTEXTS;
+  localparam int LOSSLESS = 4;
 
   // context flags
   logic [N-1:0] open_q;
@@ -62,6 +64,7 @@
   logic [N-1:0][HANDLE_W-1:0] handle_of;
   logic [N-1:0][CELL_W-1:0] ncells_of;
   logic [N-1:0][COPIES_W-1:0] copies_of;
+  logic [N-1:0][CLASS_W-1:0] class_of;
   logic [PORTS-1:0][N-1:0] port_column;
 
   // older[c][j]: j was opened before c for the same port
@@ -93,6 +96,7 @@
     logic [HANDLE_W-1:0] handle_r;
     logic [CELL_W-1:0] ncells_r;
     logic [COPIES_W-1:0] copies_r;
+    logic [CLASS_W-1:0] class_r;
 
     egr_clock_gate u_field_gate (
       .clk(clk),
@@ -106,12 +110,14 @@
       handle_r <= ca_handle;
       ncells_r <= ca_ncells;
       copies_r <= ca_copies;
+      class_r <= ca_class;
     end
 
     assign port_of[c] = port_r;
     assign handle_of[c] = handle_r;
     assign ncells_of[c] = ncells_r;
     assign copies_of[c] = copies_r;
+    assign class_of[c] = class_r;
 
     // A row is rewritten when its own context opens, and the bit of any other
     // context is cleared when that one opens, so a reused context never
@@ -142,6 +148,77 @@
     end
   end
 
+  // pause events, credit codes 8 to 11
+  logic pause_valid_q;
+  logic [PORT_W-1:0] pause_port_q;
+  logic [1:0] pause_class_q;
+  logic pause_on_q;
+  logic [PORTS-1:0][LOSSLESS-1:0] class_paused;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pause_valid_q <= 1'b0;
+    end else begin
+      pause_valid_q <= crd_valid && crd_code[3:2] == 2'b10;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pause_port_q <= crd_port;
+    pause_class_q <= crd_code[1:0];
+    pause_on_q <= crd_arg != '0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      class_paused <= '0;
+    end else if (pause_valid_q) begin
+      class_paused[pause_port_q][pause_class_q] <= pause_on_q;
+    end
+  end
+
+  // Paused bit of each context. Classes 4 to 7 are lossless classes 0 to 3,
+  // and the lower classes are never paused. A pause event sets the bit of the
+  // open contexts of its port and class in the cycle it reaches class_paused.
+  logic [N-1:0] paused_q;
+  logic [N-1:0] pause_hit;
+  logic [N-1:0] pause_keep;
+  logic [PORTS-1:0] pause_port;
+  logic [CLASS_W-1:0] pause_class;
+  logic paused_new;
+  logic [PORTS-1:0] refresh_next;
+  logic [PORTS-1:0] refresh_q;
+
+  always_comb begin
+    pause_port = PORTS'(1) << pause_port_q;
+    pause_class = {1'b1, pause_class_q};
+    if (pause_valid_q && ca_port == pause_port_q && ca_class == pause_class) begin
+      paused_new = pause_on_q;
+    end else begin
+      paused_new = ca_class[2] & class_paused[ca_port][ca_class[1:0]];
+    end
+    for (int c = 0; c < N; c++) begin
+      pause_hit[c] = pause_valid_q & open_q[c] & |(port_of[c] & pause_port) & class_of[c] == pause_class;
+    end
+    for (int q = 0; q < PORTS; q++) begin
+      refresh_next[q] = pause_port[q] & |(unstarted_q & pause_hit & (paused_q ^ {N{pause_on_q}}));
+    end
+    pause_keep = paused_q & ~pause_hit & ~open_now;
+  end
+
+  // A port whose unstarted contexts changed their paused bit takes its head
+  // afresh in the next cycle and starts nothing in it, so the pause never
+  // reaches the start order inside the pick loop.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      paused_q <= '0;
+      refresh_q <= '0;
+    end else begin
+      paused_q <= pause_keep | ({N{pause_on_q}} & pause_hit) | ({N{paused_new}} & open_now);
+      refresh_q <= refresh_next;
+    end
+  end
+
   // per port state of the started context
   logic [PORTS-1:0] run_q;
   logic [PORTS-1:0][CELL_W-1:0] run_cell_q;
@@ -164,30 +241,44 @@
   logic [CTX_W-1:0] last_pick;
 
   // Candidates. A port offers its started context, else its oldest unstarted
-  // one (the head), so at most one context of a port is ever eligible and the
-  // round robin over contexts reduces to an order among eight candidates.
-  logic [N-1:0] second_head;
+  // one whose class is not paused (the head), so at most one context of a port
+  // is ever eligible and the round robin over contexts reduces to an order
+  // among eight candidates.
+  //
+  // The next head comes from registered state alone: the oldest ready context
+  // other than the head, or on a port being refreshed the oldest ready one.
+  // Only the select by leave stays in the loop.
+  logic [N-1:0] ready;
+  logic [N-1:0] refresh_of;
+  logic [N-1:0] head_kept;
+  logic [N-1:0] next_head;
   logic [N-1:0] candidate;
   logic [N-1:0] one_cell;
   logic [N-1:0] two_cells;
   logic [PORTS-1:0][N-1:0] head_of;
   logic [PORTS-1:0][CTX_W-1:0] head_index_q;
   logic [PORTS-1:0][CTX_W-1:0] run_index_q;
-  logic [PORTS-1:0][CTX_W-1:0] second_index;
+  logic [PORTS-1:0][CTX_W-1:0] next_index;
   logic [PORTS-1:0][CTX_W-1:0] cand_index;
   logic [PORTS-1:0] cand_upper;
   logic [PORTS-1:0] has_head;
-  logic [PORTS-1:0] has_second;
+  logic [PORTS-1:0] has_next;
+  logic [PORTS-1:0] has_kept;
   logic [PORTS-1:0] head_armed;
   logic [PORTS-1:0] head_one;
   logic [PORTS-1:0] head_two;
   logic [PORTS-1:0][HANDLE_W-1:0] head_handle_q;
-  logic [PORTS-1:0][HANDLE_W-1:0] second_handle;
+  logic [PORTS-1:0][HANDLE_W-1:0] next_handle;
   logic [PORTS-1:0] head_candidate_q;
 
   always_comb begin
+    ready = unstarted_q & ~paused_q;
+    for (int c = 0; c < N; c++) begin
+      refresh_of[c] = |(port_of[c] & refresh_q);
+      head_kept[c] = head_q[c] & ~refresh_of[c];
+    end
     for (int c = 0; c < N; c++) begin
-      second_head[c] = unstarted_q[c] & ~head_q[c] & ~|(older[c] & unstarted_q & ~head_q);
+      next_head[c] = ready[c] & ~head_kept[c] & ~|(older[c] & ready & ~head_kept);
       candidate[c] = started_q[c] | (head_q[c] & ~|(port_of[c] & run_q));
       one_cell[c] = ncells_of[c] == CELL_W'(1);
       two_cells[c] = ncells_of[c] == CELL_W'(2);
@@ -197,15 +288,16 @@
       cand_index[q] = run_q[q] ? run_index_q[q] : head_index_q[q];
       cand_upper[q] = cand_index[q] > last_pick;
       has_head[q] = |head_of[q];
-      has_second[q] = |(second_head & port_column[q]);
-      head_armed[q] = |(head_of[q] & armed_q);
+      has_next[q] = |(next_head & port_column[q]);
+      has_kept[q] = refresh_q[q] ? has_next[q] : has_head[q];
+      head_armed[q] = |(head_of[q] & armed_q) & ~refresh_q[q];
       head_one[q] = |(head_of[q] & one_cell);
       head_two[q] = |(head_of[q] & two_cells);
-      second_index[q] = '0;
-      second_handle[q] = '0;
+      next_index[q] = '0;
+      next_handle[q] = '0;
       for (int c = 0; c < N; c++) begin
-        second_index[q] = second_index[q] | ({CTX_W{second_head[c] & port_of[c][q]}} & CTX_W'(c));
-        second_handle[q] = second_handle[q] | ({HANDLE_W{second_head[c] & port_of[c][q]}} & handle_of[c]);
+        next_index[q] = next_index[q] | ({CTX_W{next_head[c] & port_of[c][q]}} & CTX_W'(c));
+        next_handle[q] = next_handle[q] | ({HANDLE_W{next_head[c] & port_of[c][q]}} & handle_of[c]);
       end
     end
   end
@@ -340,14 +432,14 @@
     end
   end
 
-  // The head of a port moves to the next oldest unstarted context when it
-  // starts, and a context opened on a port without unstarted contexts is the
-  // head at once.
+  // The head of a port moves to the next oldest ready context when it starts
+  // or when the port is refreshed, and a context opened unpaused on a port
+  // without a head is the head at once.
   logic [PORTS-1:0] head_free;
   logic head_new;
 
-  assign head_free = (leave & ~has_second) | (~leave & ~has_head);
-  assign head_new = |(port_new & head_free);
+  assign head_free = (leave & ~has_next) | (~leave & ~has_kept);
+  assign head_new = |(port_new & head_free) & ~paused_new;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -357,7 +449,9 @@
         if (open_now[c]) begin
           head_q[c] <= head_new;
         end else if (|(port_of[c] & leave)) begin
-          head_q[c] <= second_head[c];
+          head_q[c] <= next_head[c];
+        end else if (refresh_of[c]) begin
+          head_q[c] <= next_head[c];
         end
       end
     end
@@ -383,12 +477,12 @@
 
   for (genvar q = 0; q < PORTS; q++) begin : g_index
     always_ff @(posedge clk) begin
-      if (ca_open && port_new[q] && head_free[q]) begin
+      if (ca_open && port_new[q] && head_free[q] && !paused_new) begin
         head_index_q[q] <= ca_ctx;
         head_handle_q[q] <= ca_handle;
-      end else if (leave[q]) begin
-        head_index_q[q] <= second_index[q];
-        head_handle_q[q] <= second_handle[q];
+      end else if (leave[q] || refresh_q[q]) begin
+        head_index_q[q] <= next_index[q];
+        head_handle_q[q] <= next_handle[q];
       end
       if (leave[q]) begin
         run_index_q[q] <= head_index_q[q];
@@ -403,7 +497,7 @@
       head_candidate_q <= '0;
     end else begin
       run_q <= (run_q & ~taken) | (taken & {PORTS{~pick_last}});
-      head_candidate_q <= ~run_q & has_head & ~taken;
+      head_candidate_q <= ~run_q & has_kept & ~taken;
     end
   end
 
@@ -623,7 +717,8 @@
   always_comb begin
     for (int c = 0; c < N; c++) begin
       eligible[c] = open_q[c] & (started_q[c] ? |(port_of[c] & go_run)
-                                              : armed_q[c] & ~|(older[c] & unstarted_q) & |(port_of[c] & go_new));
+                                              : armed_q[c] & ~paused_q[c] & ~|(older[c] & ready)
+                                                & |(port_of[c] & go_new));
     end
     for (int c = 0; c < N; c++) begin
       after_last[c] = CTX_W'(c) > last_pick;
@@ -639,6 +734,7 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (started_q & ~open_q) == '0);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) unstarted_q == (open_q & ~started_q));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (armed_q & ~open_q) == '0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) (member_new & paused_q) == '0);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (pending_q & ~open_q) == '0);
 
   logic [PORTS-1:0][HANDLE_W-1:0] head_handle;
@@ -663,9 +759,23 @@
       !head_candidate_q[q] || (!run_q[q] && has_head[q]));
   end
 
+  logic [N-1:0] paused_view;
+
+  always_comb begin
+    for (int c = 0; c < N; c++) begin
+      paused_view[c] = 1'b0;
+      for (int q = 0; q < PORTS; q++) begin
+        paused_view[c] = paused_view[c] | (port_of[c][q] & class_paused[q][class_of[c][1:0]]);
+      end
+      paused_view[c] = paused_view[c] & class_of[c][2];
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) (paused_q & open_q) == (paused_view & open_q));
+
   for (genvar c = 0; c < N; c++) begin : g_check_context
     assert property (@(posedge clk) disable iff (rst !== 1'b0)
-      head_q[c] == (unstarted_q[c] & ~|(older[c] & unstarted_q)));
+      refresh_of[c] || head_q[c] == (ready[c] & ~|(older[c] & ready)));
   end
 
   for (genvar q = 0; q < PORTS; q++) begin : g_check_port

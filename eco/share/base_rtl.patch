diff -ruN a/rtl/egr_sched.sv b/rtl/egr_sched.sv
--- a/rtl/egr_sched.sv
+++ b/rtl/egr_sched.sv
@@ -183,7 +183,6 @@
   logic [PORTS-1:0] head_two;
   logic [PORTS-1:0][HANDLE_W-1:0] head_handle_q;
   logic [PORTS-1:0][HANDLE_W-1:0] second_handle;
-  logic [PORTS-1:0] head_candidate_q;
 
   always_comb begin
     for (int c = 0; c < N; c++) begin
@@ -212,9 +211,10 @@
 
   // Lockstep of sibling candidates at the same cell. A started candidate
   // waits for the started siblings in step with it, and a head waits for the
-  // heads of its own packet. The sibling's head bit is the registered one of
-  // the last cycle, and head handles are kept per port, so the start order
-  // and the context select stay out of this compare.
+  // heads of its own packet. A sibling's head is its candidate whenever its
+  // port has no started context, from its first cycle as head on, and head
+  // handles are kept per port, so the start order and the context select
+  // stay out of this compare.
   logic [PORTS-1:0][PORTS-1:0] in_step;
   logic [PORTS-1:0][PORTS-1:0] run_sibling;
   logic [PORTS-1:0][PORTS-1:0] head_pair;
@@ -230,7 +230,7 @@
     for (int q = 0; q < PORTS; q++) begin
       for (int r = 0; r < PORTS; r++) begin
         head_pair[q][r] = q != r && has_head[q] && has_head[r] && head_handle_q[q] == head_handle_q[r];
-        waits_for[q][r] = run_q[q] ? in_step[q][r] : head_pair[q][r] & head_candidate_q[r];
+        waits_for[q][r] = run_q[q] ? in_step[q][r] : head_pair[q][r] & ~run_q[r];
       end
       sibling_blocked[q] = |(waits_for[q] & ~credit_ok_q);
       hold[q] = sibling_blocked[q] & wait_ok_q[q];
@@ -396,14 +396,12 @@
     end
   end
 
-  // started context of each port, and a head that stays the candidate
+  // started context of each port
   always_ff @(posedge clk) begin
     if (rst) begin
       run_q <= '0;
-      head_candidate_q <= '0;
     end else begin
       run_q <= (run_q & ~taken) | (taken & {PORTS{~pick_last}});
-      head_candidate_q <= ~run_q & has_head & ~taken;
     end
   end
 
@@ -659,8 +657,6 @@
       (started_q & port_column[q]) == (run_q[q] ? N'(1) << run_index_q[q] : '0));
     assert property (@(posedge clk) disable iff (rst !== 1'b0)
       !has_head[q] || head_handle_q[q] == head_handle[q]);
-    assert property (@(posedge clk) disable iff (rst !== 1'b0)
-      !head_candidate_q[q] || (!run_q[q] && has_head[q]));
   end
 
   for (genvar c = 0; c < N; c++) begin : g_check_context
diff -ruN a/model/murphi/egr_pipeline.m b/model/murphi/egr_pipeline.m
--- a/model/murphi/egr_pipeline.m
+++ b/model/murphi/egr_pipeline.m
@@ -27,8 +27,8 @@
   LOCKSTEP: true;
   WAIT_UNSTARTED: true;
 
-  -- the sibling's candidate bit from this cycle instead of the registered one
-  CANDIDATE_NOW: false;
+  -- the sibling's candidate bit from this cycle, not the registered one of the last
+  CANDIDATE_NOW: true;
 
   -- the lockstep check also covers a sibling's first cycle as a candidate
   SHARE_FROM_FIRST_CYCLE: CANDIDATE_NOW;

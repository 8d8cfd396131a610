diff -ruN a/rtl/egr.sv b/rtl/egr.sv
--- a/rtl/egr.sv
+++ b/rtl/egr.sv
@@ -111,7 +111,8 @@
   logic [PORTS-1:0] ga_mask;
   logic [HANDLE_W-1:0] ga_handle;
   logic [CELL_W-1:0] ga_ncells;
-  logic [CLASS_W-1:0] ga_class;
+  logic [LOSSLESS_W-1:0] ga_lossless;
+  logic [CLASSES-1:0][LOSSLESS_W-1:0] class_map;
 
   egr_group_table u_group_table (
     .clk(clk),
@@ -124,6 +125,7 @@
     .lk_ncells(lk_ncells),
     .lk_class(lk_class),
     .lk_zero(lk_zero),
+    .class_map(class_map),
     .gt_req(gt_req),
     .gt_write(gt_write),
     .gt_index(gt_index),
@@ -135,7 +137,7 @@
     .ga_mask(ga_mask),
     .ga_handle(ga_handle),
     .ga_ncells(ga_ncells),
-    .ga_class(ga_class)
+    .ga_lossless(ga_lossless)
   );
 
   // copy allocator to scheduler
@@ -146,7 +148,7 @@
   logic [PORT_W-1:0] ca_port;
   logic [HANDLE_W-1:0] ca_handle;
   logic [CELL_W-1:0] ca_ncells;
-  logic [CLASS_W-1:0] ca_class;
+  logic [LOSSLESS_W-1:0] ca_lossless;
   logic [COPIES_W-1:0] ca_copies;
   logic ca_rel_valid;
   logic [HANDLE_W-1:0] ca_rel_handle;
@@ -162,7 +164,7 @@
     .ga_mask(ga_mask),
     .ga_handle(ga_handle),
     .ga_ncells(ga_ncells),
-    .ga_class(ga_class),
+    .ga_lossless(ga_lossless),
     .ctx_free(ctx_free),
     .ca_open(ca_open),
     .ca_ctx(ca_ctx),
@@ -170,7 +172,7 @@
     .ca_port(ca_port),
     .ca_handle(ca_handle),
     .ca_ncells(ca_ncells),
-    .ca_class(ca_class),
+    .ca_lossless(ca_lossless),
     .ca_copies(ca_copies),
     .ca_rel_valid(ca_rel_valid),
     .ca_rel_handle(ca_rel_handle),
@@ -194,6 +196,9 @@
   logic [7:0] st_free_entries;
   logic [CTX_W:0] st_open_contexts;
   logic [PORTS-1:0][CREDIT_W-1:0] st_credits;
+  logic [CTX_W-1:0] st_paused_contexts;
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_paused;
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_status;
 
   egr_sched u_sched (
     .clk(clk),
@@ -206,9 +211,10 @@
     .ca_port(ca_port),
     .ca_handle(ca_handle),
     .ca_ncells(ca_ncells),
-    .ca_class(ca_class),
+    .ca_lossless(ca_lossless),
     .ca_copies(ca_copies),
     .crd_inc(crd_inc),
+    .pair_paused(pair_paused),
     .fr_valid(fr_valid),
     .fr_entry(fr_entry),
     .share_wait(share_wait),
@@ -226,7 +232,9 @@
     .al_copies(al_copies),
     .st_free_entries(st_free_entries),
     .st_open_contexts(st_open_contexts),
-    .st_credits(st_credits)
+    .st_credits(st_credits),
+    .st_paused_contexts(st_paused_contexts),
+    .st_pair_paused(pair_status)
   );
 
   // reorder store
@@ -318,9 +326,12 @@
     .st_release(st_release)
   );
 
-  // credit return
+  // credit return and pause events
   logic st_crd_rsvd;
   logic st_crd_bad;
+  logic pause_event;
+  logic [PAIR_W-1:0] pause_pair;
+  logic [QUANTA_W-1:0] pause_quanta;
 
   egr_credit u_credit (
     .clk(clk),
@@ -331,10 +342,31 @@
     .crd_code(crd_code),
     .crd_arg(crd_arg),
     .crd_inc(crd_inc),
+    .pause_event(pause_event),
+    .pause_pair(pause_pair),
+    .pause_quanta(pause_quanta),
     .st_crd_rsvd(st_crd_rsvd),
     .st_crd_bad(st_crd_bad)
   );
 
+  // pause timers
+  logic st_pause;
+  logic st_resume;
+  logic [PAIR_W:0] st_expire;
+
+  egr_pause u_pause (
+    .clk(clk),
+    .rst(rst),
+    .scan_en(scan_en),
+    .pause_event(pause_event),
+    .pause_pair(pause_pair),
+    .pause_quanta(pause_quanta),
+    .pair_paused(pair_paused),
+    .st_pause(st_pause),
+    .st_resume(st_resume),
+    .st_expire(st_expire)
+  );
+
   // register access, fabric side to core side
   logic ra_req;
   logic ra_write;
@@ -383,6 +415,7 @@
     .gt_rdata(gt_rdata),
     .gt_done(gt_done),
     .share_wait(share_wait),
+    .class_map(class_map),
     .st_clear_done(clear_done),
     .st_dsc_accept(st_dsc_accept),
     .st_dsc_zero(st_dsc_zero),
@@ -395,7 +428,12 @@
     .st_crd_bad(st_crd_bad),
     .st_free_entries(st_free_entries),
     .st_open_contexts(st_open_contexts),
-    .st_credits(st_credits)
+    .st_credits(st_credits),
+    .st_pause(st_pause),
+    .st_resume(st_resume),
+    .st_expire(st_expire),
+    .st_pair_paused(pair_status),
+    .st_paused_contexts(st_paused_contexts)
   );
 
 endmodule
diff -ruN a/rtl/egr_copy_alloc.sv b/rtl/egr_copy_alloc.sv
--- a/rtl/egr_copy_alloc.sv
+++ b/rtl/egr_copy_alloc.sv
@@ -14,7 +14,7 @@
   input  logic [PORTS-1:0] ga_mask,
   input  logic [HANDLE_W-1:0] ga_handle,
   input  logic [CELL_W-1:0] ga_ncells,
-  input  logic [CLASS_W-1:0] ga_class,
+  input  logic [LOSSLESS_W-1:0] ga_lossless,
 
   // context open
   input  logic [CONTEXTS-1:0] ctx_free,
@@ -24,7 +24,7 @@
   output logic [PORT_W-1:0] ca_port,
   output logic [HANDLE_W-1:0] ca_handle,
   output logic [CELL_W-1:0] ca_ncells,
-  output logic [CLASS_W-1:0] ca_class,
+  output logic [LOSSLESS_W-1:0] ca_lossless,
   output logic [COPIES_W-1:0] ca_copies,
 
   // release of a descriptor without copies
@@ -73,7 +73,7 @@
   assign ca_last = remaining == port_bit;
   assign ca_handle = ga_handle;
   assign ca_ncells = ga_ncells;
-  assign ca_class = ga_class;
+  assign ca_lossless = ga_lossless;
 
   // an empty mask goes straight to the release queue
   assign ca_rel_valid = ~rst & ga_valid & empty & rel_can_take;
diff -ruN a/rtl/egr_credit.sv b/rtl/egr_credit.sv
--- a/rtl/egr_credit.sv
+++ b/rtl/egr_credit.sv
@@ -11,6 +11,9 @@
   input  logic [15:0] crd_arg,
 
   output logic [PORTS-1:0][CREDIT_W-1:0] crd_inc,
+  output logic pause_event,
+  output logic [PAIR_W-1:0] pause_pair,
+  output logic [QUANTA_W-1:0] pause_quanta,
   output logic st_crd_rsvd,
   output logic st_crd_bad
 );
@@ -45,10 +48,12 @@
 
   // code decode
   logic cell_code;
+  logic pause_code;
   logic count_ok;
   logic credit_ok;
 
   assign cell_code = return_code == 4'd0;
+  assign pause_code = return_code[3:2] == 2'b10;
   assign count_ok = return_arg[15:6] == '0 && return_arg[5:0] != '0 && return_arg[5:0] <= 6'(CREDITS);
   assign credit_ok = return_valid & cell_code & count_ok;
 
@@ -61,9 +66,14 @@
       for (int p = 0; p < PORTS; p++) begin
         crd_inc[p] <= (credit_ok && return_port == PORT_W'(p)) ? return_arg[CREDIT_W-1:0] : '0;
       end
-      st_crd_rsvd <= return_valid & ~cell_code;
+      st_crd_rsvd <= return_valid & ~cell_code & ~pause_code;
       st_crd_bad <= return_valid & cell_code & ~count_ok;
     end
   end
 
+  // pause events of codes 8 to 11, pair index 4 * port + lossless class
+  assign pause_event = return_valid & pause_code;
+  assign pause_pair = {return_port, return_code[1:0]};
+  assign pause_quanta = return_arg;
+
 endmodule
diff -ruN a/rtl/egr_group_table.sv b/rtl/egr_group_table.sv
--- a/rtl/egr_group_table.sv
+++ b/rtl/egr_group_table.sv
@@ -14,6 +14,9 @@
   input  logic [CLASS_W-1:0] lk_class,
   input  logic lk_zero,
 
+  // class map
+  input  logic [CLASSES-1:0][LOSSLESS_W-1:0] class_map,
+
   // register access
   input  logic gt_req,
   input  logic gt_write,
@@ -28,11 +31,11 @@
   output logic [PORTS-1:0] ga_mask,
   output logic [HANDLE_W-1:0] ga_handle,
   output logic [CELL_W-1:0] ga_ncells,
-  output logic [CLASS_W-1:0] ga_class
+  output logic [LOSSLESS_W-1:0] ga_lossless
 );
 
   localparam int DEPTH = 3;
-  localparam int RESULT_W = PORTS + HANDLE_W + CELL_W + CLASS_W;
+  localparam int RESULT_W = PORTS + HANDLE_W + CELL_W + LOSSLESS_W;
 
   // A lookup enters the macro only when the result buffer has room for it
   // and for the one still in the macro, counted without this cycle's pop, so
@@ -112,7 +115,7 @@
   assign ga_valid = count != '0;
   assign pop = ga_valid & ga_ready;
   assign write_index = count - 2'(pop);
-  assign result_in = {mask, read_handle, read_ncells, read_class};
+  assign result_in = {mask, read_handle, read_ncells, class_map[read_class]};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -149,7 +152,7 @@
     assign result[e] = fields;
   end
 
-  assign {ga_mask, ga_handle, ga_ncells, ga_class} = result[0];
+  assign {ga_mask, ga_handle, ga_ncells, ga_lossless} = result[0];
 
   assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 2'(DEPTH));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) !read_valid || count != 2'(DEPTH) || pop);
diff -ruN a/rtl/egr_pause.sv b/rtl/egr_pause.sv
--- a/rtl/egr_pause.sv
+++ b/rtl/egr_pause.sv
@@ -0,0 +1,126 @@
+module egr_pause
+  import egr_pkg::*;
+(
+  input  logic clk,
+  input  logic rst,
+  input  logic scan_en,
+
+  // pause events from the credit decode
+  input  logic pause_event,
+  input  logic [PAIR_W-1:0] pause_pair,
+  input  logic [QUANTA_W-1:0] pause_quanta,
+
+  // pair state, bit 4 * port + lossless class
+  output logic [PAIRS-1:0] pair_paused,
+
+  // status
+  output logic st_pause,
+  output logic st_resume,
+  output logic [PAIR_W:0] st_expire
+);
+
+  // A pause ends on a free-running cycle count. A load stores the count at
+  // which its pair resumes, 12 cycles a quantum after the load, and each pair
+  // compares it with the count. The count wraps after 2^20 cycles, above the
+  // longest pause of 0xFFFF quanta (786,420 cycles), so a paused pair meets its
+  // resume time once, and exactly then.
+  localparam int TIME_W = 20;
+  localparam logic [TIME_W-1:0] LONGEST = TIME_W'(QUANTUM_CYCLES) * TIME_W'({QUANTA_W{1'b1}});
+
+  logic [TIME_W-1:0] now_q;
+  logic [TIME_W-1:0] due;
+  logic quanta_zero;
+  logic [PAIRS-1:0] hit;
+  logic [PAIRS-1:0] expire;
+
+  assign quanta_zero = pause_quanta == '0;
+  assign due = now_q + TIME_W'(pause_quanta) * TIME_W'(QUANTUM_CYCLES);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      now_q <= '0;
+    end else begin
+      now_q <= now_q + 1'b1;
+    end
+  end
+
+  // A load takes the pair whatever it holds, so a load wins over an expiry in
+  // the same cycle and the pause counts from the load.
+  for (genvar k = 0; k < PAIRS; k++) begin : g_timer
+    logic timer_clk;
+    logic [TIME_W-1:0] due_q;
+
+    assign hit[k] = pause_event && pause_pair == PAIR_W'(k);
+    assign expire[k] = pair_paused[k] & ~hit[k] & (due_q == now_q);
+
+    egr_clock_gate u_timer_gate (
+      .clk(clk),
+      .en(hit[k]),
+      .test_en(scan_en),
+      .gclk(timer_clk)
+    );
+
+    // No reset: the resume time is read only while the pair is paused, and
+    // only a load pauses it.
+    always_ff @(posedge timer_clk) begin
+      due_q <= due;
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        pair_paused[k] <= 1'b0;
+      end else begin
+        pair_paused[k] <= hit[k] ? !quanta_zero : pair_paused[k] & ~expire[k];
+      end
+    end
+
+    // Checks against a plain count of each pause, in quanta and cycles since
+    // its load, as the specification times it.
+    logic [QUANTA_W-1:0] quanta_was;
+    logic [TIME_W-1:0] cycles_q;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        quanta_was <= '0;
+        cycles_q <= '0;
+      end else if (hit[k]) begin
+        quanta_was <= pause_quanta;
+        cycles_q <= TIME_W'(1);
+      end else if (pair_paused[k]) begin
+        cycles_q <= cycles_q + 1'b1;
+      end
+    end
+
+    assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      !pair_paused[k] || TIME_W'(due_q - now_q) < LONGEST);
+    assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      !pair_paused[k] || quanta_was != '0);
+    assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      !pair_paused[k] || hit[k] || expire[k] == (cycles_q == TIME_W'(quanta_was) * TIME_W'(QUANTUM_CYCLES)));
+    assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      !pair_paused[k] || cycles_q <= TIME_W'(quanta_was) * TIME_W'(QUANTUM_CYCLES));
+  end
+
+  // event counts
+  logic [PAIR_W:0] expire_count;
+
+  always_comb begin
+    expire_count = '0;
+    for (int k = 0; k < PAIRS; k++) begin
+      expire_count = expire_count + (PAIR_W + 1)'(expire[k]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      st_pause <= 1'b0;
+      st_resume <= 1'b0;
+      st_expire <= '0;
+    end else begin
+      st_pause <= pause_event & ~quanta_zero;
+      st_resume <= pause_event & quanta_zero;
+      st_expire <= expire_count;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/egr_pkg.sv b/rtl/egr_pkg.sv
--- a/rtl/egr_pkg.sv
+++ b/rtl/egr_pkg.sv
@@ -14,6 +14,13 @@
   localparam int CELL_W = 8;
   localparam int GROUP_W = 10;
   localparam int CLASS_W = 3;
+  localparam int CLASSES = 8;
+  localparam int LOSSLESS = 4;
+  localparam int LOSSLESS_W = 3;
+  localparam int PAIRS = PORTS * LOSSLESS;
+  localparam int PAIR_W = 5;
+  localparam int QUANTA_W = 16;
+  localparam int QUANTUM_CYCLES = 12;
   localparam int COPIES_W = 4;
   localparam int SLICES = 8;
   localparam int SLICE_W = 64;
@@ -35,9 +42,15 @@
   localparam logic [11:0] REG_CRD_BAD_COUNT = 12'h030;
   localparam logic [11:0] REG_CREDITS0 = 12'h034;
   localparam logic [11:0] REG_CREDITS1 = 12'h038;
+  localparam logic [11:0] REG_CLASS_MAP = 12'h040;
+  localparam logic [11:0] REG_PAUSE_STATUS = 12'h044;
+  localparam logic [11:0] REG_PAUSE_COUNT = 12'h048;
+  localparam logic [11:0] REG_RESUME_COUNT = 12'h04C;
+  localparam logic [11:0] REG_EXPIRE_COUNT = 12'h050;
+  localparam logic [11:0] REG_PAUSED_CONTEXTS = 12'h054;
 
   // ID value, low byte is the revision (0 base, 1 pfc)
-  localparam logic [31:0] EGR_ID = 32'h4547_5200;
+  localparam logic [31:0] EGR_ID = 32'h4547_5201;
 
   localparam logic [7:0] SHARE_WAIT_RESET = 8'd64;
 
diff -ruN a/rtl/egr_regs.sv b/rtl/egr_regs.sv
--- a/rtl/egr_regs.sv
+++ b/rtl/egr_regs.sv
@@ -23,6 +23,7 @@
 
   // configuration
   output logic [7:0] share_wait,
+  output logic [CLASSES-1:0][LOSSLESS_W-1:0] class_map,
 
   // status
   input  logic st_clear_done,
@@ -37,7 +38,12 @@
   input  logic st_crd_bad,
   input  logic [7:0] st_free_entries,
   input  logic [CTX_W:0] st_open_contexts,
-  input  logic [PORTS-1:0][CREDIT_W-1:0] st_credits
+  input  logic [PORTS-1:0][CREDIT_W-1:0] st_credits,
+  input  logic st_pause,
+  input  logic st_resume,
+  input  logic [PAIR_W:0] st_expire,
+  input  logic [PAIRS-1:0] st_pair_paused,
+  input  logic [CTX_W-1:0] st_paused_contexts
 );
 
   localparam int COUNTERS = 9;
@@ -146,10 +152,12 @@
   // register writes
   logic config_write;
   logic errors_write;
+  logic class_map_write;
   logic share_wait_clk;
 
   assign config_write = state == EXEC && cmd_write && cmd_addr == REG_CONFIG;
   assign errors_write = state == EXEC && cmd_write && cmd_addr == REG_ERRORS;
+  assign class_map_write = state == EXEC && cmd_write && cmd_addr == REG_CLASS_MAP;
 
   egr_clock_gate u_share_wait_gate (
     .clk(clk),
@@ -166,6 +174,26 @@
     end
   end
 
+  // class map, bit 4i + 3 of class i is not kept
+  logic class_map_clk;
+
+  egr_clock_gate u_class_map_gate (
+    .clk(clk),
+    .en(class_map_write || rst),
+    .test_en(scan_en),
+    .gclk(class_map_clk)
+  );
+
+  always_ff @(posedge class_map_clk) begin
+    if (rst) begin
+      class_map <= '0;
+    end else begin
+      for (int i = 0; i < CLASSES; i++) begin
+        class_map[i] <= cmd_wdata[4*i +: LOSSLESS_W];
+      end
+    end
+  end
+
   // sticky errors, an event wins over a clear in the same cycle
   logic [3:0] error_event;
   logic [3:0] errors;
@@ -217,8 +245,36 @@
     end
   end
 
+  // pause event counters, several timers can expire in one cycle
+  logic [2:0] pause_event;
+  logic [2:0][31:0] pause_count;
+  logic [2:0][PAIR_W:0] pause_step;
+
+  assign pause_event = {st_expire != '0, st_resume, st_pause};
+  assign pause_step = {st_expire, (PAIR_W + 1)'(1), (PAIR_W + 1)'(1)};
+
+  for (genvar i = 0; i < 3; i++) begin : g_pause_count
+    logic count_clk;
+
+    egr_clock_gate u_gate (
+      .clk(clk),
+      .en(pause_event[i] || rst),
+      .test_en(scan_en),
+      .gclk(count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
+      if (rst) begin
+        pause_count[i] <= '0;
+      end else begin
+        pause_count[i] <= pause_count[i] + 32'(pause_step[i]);
+      end
+    end
+  end
+
   // read data
   logic [31:0] read_value;
+  logic [31:0] class_map_value;
   logic [31:0] credits_low;
   logic [31:0] credits_high;
 
@@ -230,6 +286,12 @@
   end
 
   always_comb begin
+    for (int i = 0; i < CLASSES; i++) begin
+      class_map_value[4*i +: 4] = {1'b0, class_map[i]};
+    end
+  end
+
+  always_comb begin
     case (cmd_addr)
       REG_ID: read_value = EGR_ID;
       REG_CONFIG: read_value = {24'd0, share_wait};
@@ -246,6 +308,12 @@
       REG_CRD_BAD_COUNT: read_value = count[8];
       REG_CREDITS0: read_value = credits_low;
       REG_CREDITS1: read_value = credits_high;
+      REG_CLASS_MAP: read_value = class_map_value;
+      REG_PAUSE_STATUS: read_value = st_pair_paused;
+      REG_PAUSE_COUNT: read_value = pause_count[0];
+      REG_RESUME_COUNT: read_value = pause_count[1];
+      REG_EXPIRE_COUNT: read_value = pause_count[2];
+      REG_PAUSED_CONTEXTS: read_value = {{(32-CTX_W){1'b0}}, st_paused_contexts};
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/egr_sched.sv b/rtl/egr_sched.sv
--- a/rtl/egr_sched.sv
+++ b/rtl/egr_sched.sv
@@ -13,14 +13,14 @@
   input  logic [PORT_W-1:0] ca_port,
   input  logic [HANDLE_W-1:0] ca_handle,
   input  logic [CELL_W-1:0] ca_ncells,
-  // the class is stored only once paused classes enter the pick
-  /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [CLASS_W-1:0] ca_class,
-  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [LOSSLESS_W-1:0] ca_lossless,
   input  logic [COPIES_W-1:0] ca_copies,
 
   // credit return and reorder store
   input  logic [PORTS-1:0][CREDIT_W-1:0] crd_inc,
+
+  // pair state from the pause timers
+  input  logic [PORTS-1:0][LOSSLESS-1:0] pair_paused,
   input  logic fr_valid,
   input  logic [ENTRY_W-1:0] fr_entry,
   input  logic [7:0] share_wait,
@@ -44,7 +44,9 @@
   // status
   output logic [7:0] st_free_entries,
   output logic [CTX_W:0] st_open_contexts,
-  output logic [PORTS-1:0][CREDIT_W-1:0] st_credits
+  output logic [PORTS-1:0][CREDIT_W-1:0] st_credits,
+  output logic [CTX_W-1:0] st_paused_contexts,
+  output logic [PORTS-1:0][LOSSLESS-1:0] st_pair_paused
 );
 
   localparam int N = CONTEXTS;
@@ -62,6 +64,7 @@
   logic [N-1:0][HANDLE_W-1:0] handle_of;
   logic [N-1:0][CELL_W-1:0] ncells_of;
   logic [N-1:0][COPIES_W-1:0] copies_of;
+  logic [N-1:0][LOSSLESS_W-1:0] lossless_of;
   logic [PORTS-1:0][N-1:0] port_column;
 
   // older[c][j]: j was opened before c for the same port
@@ -93,6 +96,7 @@
     logic [HANDLE_W-1:0] handle_r;
     logic [CELL_W-1:0] ncells_r;
     logic [COPIES_W-1:0] copies_r;
+    logic [LOSSLESS_W-1:0] lossless_r;
 
     egr_clock_gate u_field_gate (
       .clk(clk),
@@ -106,12 +110,14 @@
       handle_r <= ca_handle;
       ncells_r <= ca_ncells;
       copies_r <= ca_copies;
+      lossless_r <= ca_lossless;
     end
 
     assign port_of[c] = port_r;
     assign handle_of[c] = handle_r;
     assign ncells_of[c] = ncells_r;
     assign copies_of[c] = copies_r;
+    assign lossless_of[c] = lossless_r;
 
     // A row is rewritten when its own context opens, and the bit of any other
     // context is cleared when that one opens, so a reused context never
@@ -142,6 +148,69 @@
     end
   end
 
+  // Pair state, registered again beside the contexts, and its value of the
+  // cycle before. The older copy needs no reset of its own, because it
+  // follows the cleared state in the second cycle of a core reset.
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_west_q;
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_last_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      pair_west_q <= '0;
+    end else begin
+      pair_west_q <= pair_paused;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    pair_last_q <= pair_west_q;
+  end
+
+  assign st_pair_paused = pair_west_q;
+
+  // Paused bit of each context, taken afresh every cycle from the lossless
+  // class latched at open. An opening context takes it from the incoming
+  // fields, so a copy of a paused pair never becomes a head. The bit of a
+  // closed context is left as it falls, because every use masks it.
+  logic [N-1:0] paused_q;
+  logic [N-1:0] paused_next;
+  logic [N-1:0][LOSSLESS-1:0] class_paused;
+  logic paused_new;
+  logic [LOSSLESS-1:0][PORTS-1:0] pair_column;
+  logic [PORTS-1:0] refresh_next;
+  logic [PORTS-1:0] refresh_q;
+
+  always_comb begin
+    for (int l = 0; l < LOSSLESS; l++) begin
+      for (int q = 0; q < PORTS; q++) begin
+        pair_column[l][q] = pair_west_q[q][l];
+      end
+    end
+    paused_new = ca_lossless[2] & pair_west_q[ca_port][ca_lossless[1:0]];
+    for (int c = 0; c < N; c++) begin
+      for (int l = 0; l < LOSSLESS; l++) begin
+        class_paused[c][l] = lossless_of[c] == {1'b1, 2'(l)} && |(port_of[c] & pair_column[l]);
+      end
+      paused_next[c] = open_now[c] ? paused_new : |class_paused[c];
+    end
+    for (int q = 0; q < PORTS; q++) begin
+      refresh_next[q] = pair_west_q[q] != pair_last_q[q];
+    end
+  end
+
+  // A port whose pair state changed takes its head afresh from the new paused
+  // bits in the next cycle and starts nothing in it, so the pause never
+  // reaches the start order inside the pick loop.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      paused_q <= '0;
+      refresh_q <= '0;
+    end else begin
+      paused_q <= paused_next;
+      refresh_q <= refresh_next;
+    end
+  end
+
   // per port state of the started context
   logic [PORTS-1:0] run_q;
   logic [PORTS-1:0][CELL_W-1:0] run_cell_q;
@@ -164,30 +233,44 @@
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
     for (int c = 0; c < N; c++) begin
-      second_head[c] = unstarted_q[c] & ~head_q[c] & ~|(older[c] & unstarted_q & ~head_q);
+      refresh_of[c] = |(port_of[c] & refresh_q);
+      head_kept[c] = head_q[c] & ~refresh_of[c];
+    end
+    for (int c = 0; c < N; c++) begin
+      next_head[c] = ready[c] & ~head_kept[c] & ~|(older[c] & ready & ~head_kept);
       candidate[c] = started_q[c] | (head_q[c] & ~|(port_of[c] & run_q));
       one_cell[c] = ncells_of[c] == CELL_W'(1);
       two_cells[c] = ncells_of[c] == CELL_W'(2);
@@ -197,15 +280,16 @@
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
@@ -340,14 +424,14 @@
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
@@ -357,7 +441,9 @@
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
@@ -383,12 +469,12 @@
 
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
@@ -403,7 +489,7 @@
       head_candidate_q <= '0;
     end else begin
       run_q <= (run_q & ~taken) | (taken & {PORTS{~pick_last}});
-      head_candidate_q <= ~run_q & has_head & ~taken;
+      head_candidate_q <= ~run_q & has_kept & ~taken;
     end
   end
 
@@ -604,6 +690,26 @@
     end
   end
 
+  // open contexts held by a pause
+  logic [N-1:0] paused_open;
+  logic [CTX_W-1:0] paused_count;
+
+  always_comb begin
+    paused_open = paused_q & open_q;
+    paused_count = '0;
+    for (int c = 0; c < N; c++) begin
+      paused_count = paused_count + CTX_W'(paused_open[c]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      st_paused_contexts <= '0;
+    end else begin
+      st_paused_contexts <= paused_count;
+    end
+  end
+
   // invariants, and the pick against the plain rule over contexts
   function automatic logic [N-1:0] set_below(input logic [N-1:0] value);
     logic [N-1:0] spread;
@@ -623,7 +729,8 @@
   always_comb begin
     for (int c = 0; c < N; c++) begin
       eligible[c] = open_q[c] & (started_q[c] ? |(port_of[c] & go_run)
-                                              : armed_q[c] & ~|(older[c] & unstarted_q) & |(port_of[c] & go_new));
+                                              : armed_q[c] & ~paused_q[c] & ~|(older[c] & ready)
+                                                & |(port_of[c] & go_new));
     end
     for (int c = 0; c < N; c++) begin
       after_last[c] = CTX_W'(c) > last_pick;
@@ -639,6 +746,7 @@
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (started_q & ~open_q) == '0);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) unstarted_q == (open_q & ~started_q));
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (armed_q & ~open_q) == '0);
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) (member_new & paused_q) == '0);
   assert property (@(posedge clk) disable iff (rst !== 1'b0) (pending_q & ~open_q) == '0);
 
   logic [PORTS-1:0][HANDLE_W-1:0] head_handle;
@@ -663,9 +771,46 @@
       !head_candidate_q[q] || (!run_q[q] && has_head[q]));
   end
 
+  // The paused bits follow the pair state of two cycles before, and a port is
+  // refreshed with them whenever its pair state changed. A changed paused bit
+  // of an unstarted context always comes with a refresh of its port.
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_was;
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_seen;
+  logic [PORTS-1:0][LOSSLESS-1:0] pair_seen_before;
+  logic [N-1:0] paused_view;
+  logic [N-1:0] paused_was;
+  logic [N-1:0] unstarted_was;
+
+  always_ff @(posedge clk) begin
+    pair_was <= pair_paused;
+    pair_seen <= pair_was;
+    pair_seen_before <= pair_seen;
+    paused_was <= paused_q;
+    unstarted_was <= unstarted_q;
+  end
+
+  always_comb begin
+    for (int c = 0; c < N; c++) begin
+      paused_view[c] = 1'b0;
+      for (int q = 0; q < PORTS; q++) begin
+        paused_view[c] = paused_view[c] | (port_of[c][q] & pair_seen[q][lossless_of[c][1:0]]);
+      end
+      paused_view[c] = paused_view[c] & lossless_of[c][2];
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (rst !== 1'b0) (paused_q & open_q) == (paused_view & open_q));
+
+  for (genvar q = 0; q < PORTS; q++) begin : g_check_refresh
+    assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      refresh_q[q] == (pair_seen[q] != pair_seen_before[q]));
+    assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      refresh_q[q] || (unstarted_was & port_column[q] & (paused_was ^ paused_q)) == '0);
+  end
+
   for (genvar c = 0; c < N; c++) begin : g_check_context
     assert property (@(posedge clk) disable iff (rst !== 1'b0)
-      head_q[c] == (unstarted_q[c] & ~|(older[c] & unstarted_q)));
+      refresh_of[c] || head_q[c] == (ready[c] & ~|(older[c] & ready)));
   end
 
   for (genvar q = 0; q < PORTS; q++) begin : g_check_port

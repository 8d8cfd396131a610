diff -ruN a/tb/egr_tb.sv b/tb/egr_tb.sv
--- a/tb/egr_tb.sv
+++ b/tb/egr_tb.sv
@@ -39,6 +39,10 @@
   localparam bit [31:0] STANDARD_WORDS [5] = '{32'h0804_0201, 32'h8040_2010, 32'hf00f_00ff, 32'h3c81_aa55,
                                                32'hc030_0c03};
 
+  // group of the share tests, ports 1 and 6
+  localparam int GROUP_SHARE = 24;
+  localparam bit [31:0] SHARE_WORD = 32'h0000_0042;
+
   localparam bit [1:0] HTRANS_IDLE = 2'b00;
   localparam bit [1:0] HTRANS_BUSY = 2'b01;
   localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
@@ -1879,6 +1883,93 @@
     check_registers("limits");
   endtask
 
+  // Two packets on ports 1 and 6, the blocked port with credits for the first one only. Its last shared read
+  // closes both copies, so the copies of the second become heads in the next cycle, the blocked one without a
+  // credit. The credits come back within the share wait, and cell 0 of the second packet is read once.
+  task automatic share_after_last_case(int blocked, string what);
+    localparam int FIRST_CELLS = 8;
+    int first;
+    int handle;
+    int waited;
+    leave_credits(blocked, FIRST_CELLS, what);
+    first = send(GROUP_SHARE, FIRST_CELLS);
+    handle = send(GROUP_SHARE, 3);
+    waited = 0;
+    while (!model.read_count.exists(model.key_of(first, FIRST_CELLS - 1)) && waited < 500) begin
+      @(sampled);
+      waited++;
+    end
+    wait_cycles(20);
+    if (model.read_count.exists(model.key_of(handle, 0))) begin
+      model.fail($sformatf("%s: cell 0 of 0x%03h read alone within the share wait", what, handle));
+    end
+    u_mac.return_held(blocked, FIRST_CELLS);
+    wait_cells_out(1000, what);
+    for (int c = 0; c < FIRST_CELLS; c++) begin
+      if (model.read_count[model.key_of(first, c)] != 1) begin
+        model.fail($sformatf("bench: cell %0d of 0x%03h read %0d times, the case needs the first packet shared", c,
+                             first, model.read_count[model.key_of(first, c)]));
+      end
+    end
+    if (model.read_count[model.key_of(handle, 0)] != 1) begin
+      model.fail($sformatf("%s: cell 0 of 0x%03h read %0d times, once expected", what, handle,
+                           model.read_count[model.key_of(handle, 0)]));
+    end
+    u_mac.set_mode(blocked, MODE_IMMEDIATE);
+    wait_idle(1000, what);
+  endtask
+
+  // One packet on ports 1 and 6, both idle, port 6 without credit. Its copy opens one cycle after port 1's,
+  // so it is a head for the first time in the cycle in which both are armed. Port 6's credits come back within
+  // the share wait, and cell 0 is read once.
+  task automatic share_first_cycle_case(int cells, string what);
+    int handle;
+    int waited;
+    leave_credits(6, 0, what);
+    handle = send(GROUP_SHARE, cells);
+    waited = 0;
+    while (u_qm.queue.size() != 0 && waited < 200) begin
+      @(sampled);
+      waited++;
+    end
+    wait_cycles(20);
+    if (model.read_count.exists(model.key_of(handle, 0))) begin
+      model.fail($sformatf("%s: cell 0 of 0x%03h read alone within the share wait", what, handle));
+    end
+    u_mac.return_held(6, cells);
+    wait_cells_out(1000, what);
+    if (model.read_count[model.key_of(handle, 0)] != 1) begin
+      model.fail($sformatf("%s: cell 0 of 0x%03h read %0d times, once expected", what, handle,
+                           model.read_count[model.key_of(handle, 0)]));
+    end
+    u_mac.set_mode(6, MODE_IMMEDIATE);
+    wait_idle(1000, what);
+  endtask
+
+  // setup of the share tests
+  task automatic share_setup();
+    standard_groups();
+    write_group_word(GROUP_SHARE / 4, SHARE_WORD);
+    reg_write(CONFIG, 32'd64);
+    u_mac.set_all(MODE_IMMEDIATE);
+    u_pbuf.latency_min = 16;
+    u_pbuf.latency_max = 96;
+  endtask
+
+  task automatic test_share_after_last();
+    share_setup();
+    share_after_last_case(6, "share after the last read, port 6 without credit");
+    share_after_last_case(1, "share after the last read, port 1 without credit");
+    check_registers("share_after_last");
+  endtask
+
+  task automatic test_share_first_cycle();
+    share_setup();
+    share_first_cycle_case(1, "share in port 6's first cycle, one cell");
+    share_first_cycle_case(3, "share in port 6's first cycle, three cells");
+    check_registers("share_first_cycle");
+  endtask
+
   // error inputs and their records
   task automatic test_errors();
     int handle;
@@ -2218,6 +2309,29 @@
     check_registers("registers");
   endtask
 
+  // share cases after a run's own test, named in +share= and joined by +
+  task automatic run_share_cases();
+    string list;
+    string name;
+    if (!$value$plusargs("share=%s", list)) begin
+      return;
+    end
+    list = {list, "+"};
+    name = "";
+    for (int i = 0; i < list.len(); i++) begin
+      if (list[i] != "+") begin
+        name = {name, string'(list[i])};
+        continue;
+      end
+      case (name)
+        "after_last": test_share_after_last();
+        "first_cycle": test_share_first_cycle();
+        default: model.fail($sformatf("unknown share case %s", name));
+      endcase
+      name = "";
+    end
+  endtask
+
   // test
   initial begin : test_main
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2248,8 +2362,11 @@
       "errors": test_errors();
       "random": test_random();
       "registers": test_registers();
+      "share_after_last": test_share_after_last();
+      "share_first_cycle": test_share_first_cycle();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
+    run_share_cases();
     $display("%s: %0d cycles, %0d descriptors, %0d reads, %0d cells, %0d releases since the last core reset", test_name,
              cycle, model.dsc_count, model.read_total, model.cell_total, model.release_total);
     finish_run();

diff -ruN a/tb/egr_tb.sv b/tb/egr_tb.sv
--- a/tb/egr_tb.sv
+++ b/tb/egr_tb.sv
@@ -1274,6 +1274,222 @@
     end
   endtask
 
+  // Core resets whose rst_n falls in 300 ps steps across a STATUS read, a CONFIG write and a GROUP write, in two
+  // passes 150 ps apart. A transfer still waiting at the first edge on which the slave refuses transfers for the
+  // reset must end with ERROR. That edge may come 2 or 3 hclk edges after edge A+2, so the bench finds it at the
+  // pins. Each point that ended with OKAY is repeated one common period of the two clocks later, and a read whose
+  // address phase falls on the edge of the OKAY must then be taken.
+  task automatic test_ahb_reset_wait();
+    localparam int OFFSETS = 40;
+    localparam int PASSES = 2;
+    localparam real STEP_NS = 0.3;
+    realtime clk_ns;
+    realtime hclk_ns;
+    realtime clk_rise;
+    realtime base;
+    realtime address_time;
+    realtime fall_time;
+    realtime fall_offset [$];
+    real offset;
+    string names [$];
+    string kind_name [3];
+    int waits [$];
+    bit okay [$];
+    int clk_ps;
+    int hclk_ps;
+    int repeat_edges;
+    int slot;
+    int lag;
+    int rest;
+    int points;
+    int point;
+    int kind;
+    int phase_ps;
+    int ended [3][2];
+    int late;
+    bit refused;
+    bit [31:0] group_value;
+    kind_name = '{"STATUS read", "CONFIG write", "GROUP write"};
+
+    // clock periods and their common period in hclk cycles
+    @(posedge clk);
+    clk_rise = $realtime;
+    @(posedge clk);
+    clk_ns = $realtime - clk_rise;
+    @(posedge hclk);
+    base = $realtime;
+    @(posedge hclk);
+    hclk_ns = $realtime - base;
+    clk_ps = int'(clk_ns * 1000.0);
+    hclk_ps = int'(hclk_ns * 1000.0);
+    repeat_edges = clk_ps / greatest_common_divisor(clk_ps, hclk_ps);
+
+    // each slot starts one point, and from its edge rest repeats the point lag edges earlier
+    slot = 0;
+    for (int copies = 1; copies * repeat_edges <= 4000 && slot == 0; copies++) begin
+      for (int length = 90; length <= 240 && slot == 0; length++) begin
+        rest = (copies * repeat_edges) % length;
+        if (copies * repeat_edges > length && rest >= 50 && length - rest >= 40) begin
+          slot = length;
+          lag = copies * repeat_edges;
+        end
+      end
+    end
+    if (slot == 0) begin
+      model.fail($sformatf("bench: no schedule for clocks that repeat every %0d hclk cycles", repeat_edges));
+      return;
+    end
+
+    group_value = 32'h3c3c_c3c3;
+    write_group_word(SWEEP_WORD, group_value);
+    ended = '{'{0, 0}, '{0, 0}, '{0, 0}};
+    late = 0;
+    points = PASSES * OFFSETS * 3;
+    u_ahb.wait_bound = 24 + int'($ceil(MIN_RESET * period_ns / 2.5));
+    cycle_limit = cycle + longint'((points + lag / slot + 2) * slot * hclk_ns / period_ns) + 2000;
+    @(posedge hclk);
+    base = $realtime + 4 * hclk_ns;
+
+    for (int s = 0; s < points + lag / slot + 1; s++) begin
+      address_time = base + s * slot * hclk_ns;
+      if (s < points) begin
+        kind = s % 3;
+        offset = STEP_NS * ((s / 3) % OFFSETS + 1) - STEP_NS / 2 * (s / (3 * OFFSETS));
+        names.push_back($sformatf("%s with rst_n falling %.2f ns after its address phase", kind_name[kind], offset));
+
+        // rst_n is kept off the clk edges, where the edge that samples it would be left to the simulator
+        fall_time = address_time + offset;
+        phase_ps = int'((fall_time - clk_rise) * 1000.0) % clk_ps;
+        if (phase_ps < 5 || phase_ps > clk_ps - 5) begin
+          fall_time += 0.01;
+        end
+        fall_offset.push_back(fall_time - address_time);
+        okay.push_back(1'b0);
+        waits.push_back(0);
+        after_hclk_edge(address_time - hclk_ns, names[s]);
+        reset_wait_point(kind, names[s], fall_time, 8'(s), group_value, okay[s], waits[s]);
+        ended[kind][okay[s]]++;
+      end
+
+      // the repeat, at the same phase of the clocks and of rst_n
+      point = s - lag / slot;
+      address_time += (lag % slot) * hclk_ns;
+      if (point >= 0 && point < points && okay[point]) begin
+        after_hclk_edge(address_time - hclk_ns, $sformatf("repeat of the %s", names[point]));
+        reset_wait_repeat(address_time + fall_offset[point], address_time + (waits[point] - 1) * hclk_ns, refused);
+        if (refused) begin
+          late++;
+          model.fail($sformatf("%s: OKAY after %0d wait states, on an edge at which the slave refuses transfers %s",
+                               names[point], waits[point], "for the core reset"));
+        end
+      end
+    end
+    u_ahb.wait_bound = 0;
+
+    for (int i = 0; i < 3; i++) begin
+      if (ended[i][0] == 0 || ended[i][1] == 0) begin
+        model.fail($sformatf("bench: the sweep of the %s needs both responses, %0d OKAY and %0d ERROR", kind_name[i],
+                             ended[i][1], ended[i][0]));
+      end
+    end
+    $display("ahb_reset_wait: %0d points, OKAY and ERROR %0d and %0d for STATUS reads, %0d and %0d for CONFIG %s",
+             points, ended[0][1], ended[0][0], ended[1][1], ended[1][0],
+             $sformatf("writes, %0d and %0d for GROUP writes, %0d OKAY too late", ended[2][1], ended[2][0], late));
+    wait (core_ready);
+    reg_expect(STATUS, 32'h0000_8001, "after the resets in wait states");
+  endtask
+
+  function automatic int greatest_common_divisor(int first, int second);
+    int rest;
+    while (second != 0) begin
+      rest = first % second;
+      first = second;
+      second = rest;
+    end
+    return first;
+  endfunction
+
+  task automatic after_hclk_edge(realtime edge_time, string what);
+    if (edge_time - $realtime < 0.5) begin
+      model.fail($sformatf("bench: %s started late", what));
+    end else begin
+      #(edge_time - $realtime - 0.5);
+    end
+    @(posedge hclk);
+  endtask
+
+  task automatic drop_rst_n(realtime fall_time);
+    #(fall_time - $realtime);
+    rst_n = 1'b0;
+    start_core_reset(MIN_RESET);
+  endtask
+
+  // one transfer with rst_n falling in it, then the first accesses once the slave is out of the reset
+  task automatic reset_wait_point(int kind, string what, realtime fall_time, bit [7:0] fresh,
+                                  inout bit [31:0] group_value, output bit okay, output int waits);
+    bit [31:0] group_new;
+    bit [31:0] value;
+    bit ready;
+    group_new = ~group_value;
+    ready = core_ready;
+    u_ahb.clear();
+    case (kind)
+      0: u_ahb.add(1'b0, STATUS);
+      1: u_ahb.add(1'b1, CONFIG, {24'h0, 1'b1, fresh[6:0]});
+      default: u_ahb.add(1'b1, SWEEP_ADDR, group_new);
+    endcase
+    fork
+      u_ahb.run();
+      drop_rst_n(fall_time);
+    join
+    okay = !u_ahb.result_error[0] && !u_ahb.aborted;
+    waits = u_ahb.result_waits[0];
+    value = u_ahb.result_data[0];
+    if (!okay && waits == 1) begin
+      model.fail($sformatf("%s: ERROR at its address phase, before rst_n fell", what));
+    end
+    if (kind == 0 && okay && value !== 32'h0000_8001 && (ready || value !== 32'h0000_8000)) begin
+      model.fail($sformatf("%s: OKAY with 0x%08h, 0x00008001 expected%s", what, value,
+                           ready ? "" : " or 0x00008000 in the clear"));
+    end
+
+    wait_slave_out_of_reset();
+    u_ahb.clear();
+    if (kind == 2) begin
+      u_ahb.add_checked(1'b0, SWEEP_ADDR, '0, 3'b010, u_ahb.CHECK_OKAY, '0, what);
+    end
+    u_ahb.add_checked(1'b0, CONFIG, '0, 3'b010, u_ahb.CHECK_VALUE, 32'd64, what);
+    u_ahb.add_checked(1'b1, CONFIG, {24'h0, fresh[6:0], 1'b1}, 3'b010, u_ahb.CHECK_OKAY, '0, what);
+    u_ahb.add_checked(1'b0, CONFIG, '0, 3'b010, u_ahb.CHECK_VALUE, {24'h0, fresh[6:0], 1'b1}, what);
+    u_ahb.run();
+    if (kind == 2 && !u_ahb.aborted) begin
+      value = u_ahb.result_data[0];
+      if (okay && value !== group_new) begin
+        model.fail($sformatf("%s: OKAY, but the word reads 0x%08h, 0x%08h expected", what, value, group_new));
+      end else if (value !== group_value && value !== group_new) begin
+        model.fail($sformatf("%s: the word reads 0x%08h, 0x%08h or 0x%08h expected", what, value, group_value,
+                             group_new));
+      end else begin
+        group_value = value;
+      end
+    end
+  endtask
+
+  // rst_n as at an earlier point, and a read whose address phase is refused only if the slave sees the reset
+  task automatic reset_wait_repeat(realtime fall_time, realtime probe_launch, output bit refused);
+    fork
+      begin
+        after_hclk_edge(probe_launch, "probe read");
+        u_ahb.clear();
+        u_ahb.add(1'b0, ID);
+        u_ahb.run();
+      end
+      drop_rst_n(fall_time);
+    join
+    refused = u_ahb.result_error[0] && u_ahb.result_waits[0] == 1;
+    wait_slave_out_of_reset();
+  endtask
+
   // fabric reset alone in mid-traffic and mid-access
   task automatic test_fabric_reset();
     bit [31:0] data;
@@ -3822,10 +4038,14 @@
       "registers": test_registers();
       "share_after_last": test_share_after_last();
       "share_first_cycle": test_share_first_cycle();
+      "ahb_reset_wait": test_ahb_reset_wait();
       default: model.fail($sformatf("unknown test %s", test_name));
     endcase
     run_pfc_cases();
     run_share_cases();
+    if ($test$plusargs("ahb_reset_wait")) begin
+      test_ahb_reset_wait();
+    end
     $display("%s: %0d cycles, %0d descriptors, %0d reads, %0d cells, %0d releases since the last core reset", test_name,
              cycle, model.dsc_count, model.read_total, model.cell_total, model.release_total);
     finish_run();

`timescale 1ns/1ps

module egr_tb;

  import egr_ref_model_pkg::*;

  // register map
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] CONFIG = 12'h004;
  localparam bit [11:0] STATUS = 12'h008;
  localparam bit [11:0] ERRORS = 12'h00c;
  localparam bit [11:0] DSC_COUNT = 12'h010;
  localparam bit [11:0] READ_COUNT = 12'h014;
  localparam bit [11:0] CELL_COUNT = 12'h018;
  localparam bit [11:0] RELEASE_COUNT = 12'h01c;
  localparam bit [11:0] EMPTY_COUNT = 12'h020;
  localparam bit [11:0] BAD_TAG_COUNT = 12'h024;
  localparam bit [11:0] ZERO_COUNT = 12'h028;
  localparam bit [11:0] CRD_RSVD_COUNT = 12'h02c;
  localparam bit [11:0] CRD_BAD_COUNT = 12'h030;
  localparam bit [11:0] CREDITS0 = 12'h034;
  localparam bit [11:0] CREDITS1 = 12'h038;
  localparam bit [11:0] GROUP_BASE = 12'h400;
  localparam bit [31:0] ID_VALUE = 32'h4547_5200;
  localparam int CUT_WORD = 255;
  localparam bit [11:0] CUT_ADDR = 12'h7fc;
  localparam bit [31:0] CUT_START = 32'h5a5a_5a5a;

  // every byte has bits both inside and outside 0xa5, so none is a part of 0xa5a5a5a5 or its complement
  localparam bit [31:0] ALIAS_VALUES [9] = '{32'h0306_0c09, 32'h1141_8288, 32'h9028_1444, 32'h2230_60c0,
                                            32'h0ff0_3cc3, 32'h9669_33cc, 32'h9966_55aa, 32'h7ee7_dbbd,
                                            32'h0804_0201};
  localparam int SWEEP_WORD = 254;
  localparam bit [11:0] SWEEP_ADDR = 12'h7f8;

  // groups written by every test
  localparam int GROUP_ALL = 8;
  localparam int GROUP_EMPTY = 9;
  localparam bit [31:0] STANDARD_WORDS [5] = '{32'h0804_0201, 32'h8040_2010, 32'hf00f_00ff, 32'h3c81_aa55,
                                               32'hc030_0c03};

  localparam bit [1:0] HTRANS_IDLE = 2'b00;
  localparam bit [1:0] HTRANS_BUSY = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ = 2'b11;

  localparam int MODE_IMMEDIATE = 0;
  localparam int MODE_PACED = 1;
  localparam int MODE_HOLD = 2;
  localparam int MODE_RANDOM = 3;

  localparam int FEED_UNICAST = 0;
  localparam int FEED_MIXED = 1;
  localparam int FEED_MULTICAST = 2;
  localparam int FEED_RANDOM = 3;
  localparam int FEED_LOOKUP = 4;

  localparam int PHASE_RUN = 0;
  localparam int PHASE_ASSERT = 1;
  localparam int PHASE_HELD = 2;
  localparam int PHASE_CLEAR = 3;

  localparam int MIN_RESET = 16;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rdreq_valid;
  logic [11:0] rdreq_handle;
  logic [7:0] rdreq_cell;
  logic [6:0] rdreq_tag;
  logic rdret_valid;
  logic [6:0] rdret_tag;
  logic [511:0] rdret_data;
  logic cout_valid;
  logic [2:0] cout_port;
  logic cout_sop;
  logic cout_eop;
  logic [511:0] cout_data;
  logic crd_valid;
  logic [2:0] crd_port;
  logic [3:0] crd_code;
  logic [15:0] crd_arg;
  logic dsc_valid;
  logic [63:0] dsc_data;
  logic dsc_ready;
  logic rel_valid;
  logic [11:0] rel_handle;
  logic hclk = 1'b0;
  logic hresetn;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  egr dut (
    .clk(clk),
    .rst_n(rst_n),
    .rdreq_valid(rdreq_valid),
    .rdreq_handle(rdreq_handle),
    .rdreq_cell(rdreq_cell),
    .rdreq_tag(rdreq_tag),
    .rdret_valid(rdret_valid),
    .rdret_tag(rdret_tag),
    .rdret_data(rdret_data),
    .cout_valid(cout_valid),
    .cout_port(cout_port),
    .cout_sop(cout_sop),
    .cout_eop(cout_eop),
    .cout_data(cout_data),
    .crd_valid(crd_valid),
    .crd_port(crd_port),
    .crd_code(crd_code),
    .crd_arg(crd_arg),
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .rel_valid(rel_valid),
    .rel_handle(rel_handle),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  egr_tb_pbuf u_pbuf (
    .rdreq_valid(rdreq_valid),
    .rdreq_handle(rdreq_handle),
    .rdreq_cell(rdreq_cell),
    .rdreq_tag(rdreq_tag),
    .rdret_valid(rdret_valid),
    .rdret_tag(rdret_tag),
    .rdret_data(rdret_data)
  );

  egr_tb_mac u_mac (
    .cout_valid(cout_valid),
    .cout_port(cout_port),
    .cout_sop(cout_sop),
    .cout_eop(cout_eop),
    .cout_data(cout_data),
    .crd_valid(crd_valid),
    .crd_port(crd_port),
    .crd_code(crd_code),
    .crd_arg(crd_arg)
  );

  egr_tb_qm u_qm (
    .dsc_valid(dsc_valid),
    .dsc_data(dsc_data),
    .dsc_ready(dsc_ready),
    .rel_valid(rel_valid),
    .rel_handle(rel_handle)
  );

  egr_tb_ahb u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  egr_ref_model model = new("egr");

  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.853;
  longint cycle = 0;
  longint cycle_limit = 40000;
  event sampled;

  // core reset sequence, run by the cycle loop
  int reset_phase = PHASE_ASSERT;
  bit reset_request = 1'b0;
  int requested_length = 30;
  int reset_length = 30;
  longint reset_start = 0;
  longint reset_end = 0;
  longint ready_cycle = 0;
  bit ready_accept = 1'b0;
  bit core_ready = 1'b0;
  bit judge = 1'b0;
  bit quiet = 1'b0;
  bit rdreq_quiet = 1'b0;
  bit release_credits = 1'b0;

  // measurements
  longint reads_seen = 0;
  longint cells_seen = 0;

  // descriptor feeder
  bit feeding = 1'b0;
  int feed_kind = FEED_UNICAST;
  int feed_depth = 8;
  int feed_left = -1;
  int feed_max_cells = 16;

  initial begin
    u_pbuf.model = model;
    u_mac.model = model;
    u_qm.model = model;
    u_ahb.model = model;
  end

  // clocks
  initial begin
    int period_ps;
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.853;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'((period_ps + 1) / 2) / 1000.0;
    low_ns = real'(period_ps - (period_ps + 1) / 2) / 1000.0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    #0.7;
    forever begin
      hclk = 1'b1;
      #1.25;
      hclk = 1'b0;
      #1.25;
    end
  end

  function automatic void finish_run(string reason = "");
    if (reason != "") begin
      model.fail(reason);
    end
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
      $error("test %s failed", test_name);
    end
    $finish;
  endfunction

  // inputs change on the falling edge, outputs are judged just after it
  initial begin : cycle_loop
    forever begin
      @(negedge clk);
      cycle++;
      model.now = cycle;

      if (reset_request) begin
        reset_request = 1'b0;
        rst_n = 1'b0;
        reset_start = cycle;
        reset_length = requested_length;
        reset_phase = PHASE_ASSERT;
        core_ready = 1'b0;
        u_mac.enabled = 1'b0;
      end
      if (reset_phase == PHASE_ASSERT && (cycle == reset_start + 4 || cycle == reset_start + reset_length)) begin
        model.core_reset();
        u_mac.reset();
        u_pbuf.mark_stale();
        u_pbuf.count_stale = 1'b0;
        judge = 1'b1;
        quiet = 1'b1;
        reset_phase = PHASE_HELD;
      end
      if (reset_phase == PHASE_HELD) begin
        u_pbuf.window_hold = (cycle >= reset_start + reset_length - 2);
        if (cycle == reset_start + reset_length) begin
          if (cycle - reset_start < MIN_RESET) begin
            model.fail($sformatf("bench: rst_n driven low for %0d cycles, the interface needs at least %0d",
                                 cycle - reset_start, MIN_RESET));
          end
          rst_n = 1'b1;
          reset_end = cycle;
          reset_phase = PHASE_CLEAR;

          // credit returns at edges B to B+2 meet the internal reset and are lost
          if (release_credits) begin
            release_credits = 1'b0;
            u_mac.inject_credit(0, 0, 1);
            u_mac.inject_credit(1, 0, 1);
            u_mac.inject_credit(0, 0, 2);
          end
        end
      end
      if (reset_phase == PHASE_CLEAR) begin
        u_pbuf.window_hold = (cycle <= reset_end + 4);
        u_pbuf.count_stale = (cycle > reset_end + 4);
      end

      u_qm.drive(cycle);
      u_pbuf.drive(cycle);
      u_mac.drive(cycle);
      #0.01;

      if (judge && quiet) begin
        if ($isunknown({rdreq_valid, cout_valid, rel_valid, dsc_ready})) begin
          model.fail("control output unknown in core reset");
        end else if (rdreq_valid || cout_valid || rel_valid) begin
          model.fail($sformatf("output active in core reset (rdreq %0b cout %0b rel %0b)", rdreq_valid,
                               cout_valid, rel_valid));
        end
        if (reset_phase == PHASE_CLEAR && dsc_ready === 1'b1) begin
          if (cycle < reset_end + 131 || cycle > reset_end + 134) begin
            model.fail($sformatf("dsc_ready rose at edge B+%0d, expected B+131 to B+134", cycle - reset_end));
          end
          quiet = 1'b0;
          core_ready = 1'b1;
          ready_cycle = cycle;
          u_mac.enabled = 1'b1;
          reset_phase = PHASE_RUN;
        end else if (dsc_ready !== 1'b0) begin
          model.fail("dsc_ready high in core reset");
        end else if (reset_phase == PHASE_CLEAR && cycle == reset_end + 200) begin
          finish_run("dsc_ready never rose after the core reset");
        end
      end
      if (judge && !quiet) begin
        if (reset_phase == PHASE_ASSERT && cycle == reset_start + 3 && dsc_ready !== 1'b0) begin
          model.fail("dsc_ready not low at edge A+3");
        end
        u_qm.sample_release(cycle);
        u_mac.sample(cycle);
        u_pbuf.sample(cycle);
        u_qm.sample(cycle);
        model.end_sample();
        if (cycle == ready_cycle) begin
          ready_accept = (u_qm.last_accept == cycle);
        end
        if (rdreq_valid === 1'b1) begin
          reads_seen++;
        end
        if (cout_valid === 1'b1) begin
          cells_seen++;
        end
      end

      if (model.errors >= model.error_limit) begin
        finish_run("too many errors");
      end
      if (cycle > cycle_limit) begin
        finish_run($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
      end
      -> sampled;
    end
  end

  // descriptor feeder
  function automatic int pick_group(int kind);
    int choice;
    case (kind)
      FEED_UNICAST: return $urandom_range(7, 0);
      FEED_MULTICAST: return GROUP_ALL;
      FEED_LOOKUP: begin
        choice = $urandom_range(13, 0);
        return choice < 9 ? choice : choice + 3;
      end
      FEED_MIXED: begin
        choice = $urandom_range(19, 0);
        if (choice < 10) begin
          return choice % 8;
        end
        return choice == 10 ? GROUP_ALL : choice;
      end
      default: begin
        choice = $urandom_range(99, 0);
        if (choice < 40) begin
          return $urandom_range(7, 0);
        end else if (choice < 50) begin
          return GROUP_ALL;
        end else if (choice < 55) begin
          return GROUP_EMPTY;
        end else if (choice < 75) begin
          return $urandom_range(19, 10);
        end
        return 400 + $urandom_range(31, 0);
      end
    endcase
  endfunction

  function automatic int pick_cells(int kind);
    int choice;
    if (kind != FEED_RANDOM) begin
      return $urandom_range(feed_max_cells, 1);
    end
    choice = $urandom_range(99, 0);
    if (choice < 3) begin
      return 0;
    end else if (choice < 60) begin
      return $urandom_range(4, 1);
    end else if (choice < 95) begin
      return $urandom_range(24, 5);
    end else if (choice < 99) begin
      return $urandom_range(96, 25);
    end
    return 255;
  endfunction

  function automatic void feed_step();
    while (feed_left != 0 && u_qm.queue.size() < feed_depth) begin
      int handle;
      int group;
      int cells;
      bit [30:0] reserved;
      handle = u_qm.allocate_handle();
      if (handle < 0) begin
        break;
      end
      group = pick_group(feed_kind);
      cells = pick_cells(feed_kind);
      reserved = (feed_kind == FEED_RANDOM && $urandom_range(3, 0) == 0) ? 31'($urandom()) : '0;
      u_qm.push(handle, cells, group, $urandom_range(7, 0), reserved);
      if (feed_left > 0) begin
        feed_left--;
      end
    end
  endfunction

  always @(sampled) begin
    if (feeding) begin
      feed_step();
    end
  end

  // common tasks
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  function automatic bit drained();
    return model.idle() && u_qm.queue.size() == 0 && !u_pbuf.busy() && u_mac.settled();
  endfunction

  task automatic wait_idle(int timeout, string what);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: traffic not drained after %0d cycles", what, timeout));
        model.report_pending();
        finish_run();
      end
    end
  endtask

  // register accesses, checked by the AHB agent
  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    u_ahb.clear();
    u_ahb.add_checked(1'b1, addr, data, 3'b010, u_ahb.CHECK_OKAY, '0, "register write");
    u_ahb.run();
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    u_ahb.clear();
    u_ahb.add_checked(1'b0, addr, '0, 3'b010, u_ahb.CHECK_OKAY, '0, "register read");
    u_ahb.run();
    data = u_ahb.result_data[0];
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
    u_ahb.clear();
    u_ahb.add_checked(1'b0, addr, '0, 3'b010, u_ahb.CHECK_VALUE, expected, what);
    u_ahb.run();
  endtask

  task automatic expect_error(bit write, bit [11:0] addr, bit [31:0] wdata, bit [2:0] size, string what,
                              bit immediate);
    u_ahb.clear();
    u_ahb.add_checked(write, addr, wdata, size, immediate ? u_ahb.CHECK_ERROR_NOW : u_ahb.CHECK_ERROR, '0, what);
    u_ahb.run();
  endtask

  task automatic write_group_word(int word, bit [31:0] value);
    reg_write(GROUP_BASE + 12'(4 * word), value);
  endtask

  task automatic standard_groups();
    for (int i = 0; i < 5; i++) begin
      write_group_word(i, STANDARD_WORDS[i]);
    end
  endtask

  function automatic bit [31:0] credits_word(int first);
    bit [31:0] word;
    word = '0;
    for (int i = 0; i < 4; i++) begin
      word[8 * i +: 6] = 6'(u_mac.credit_view[first + i]);
    end
    return word;
  endfunction

  // counters, flags and status against the bench's own counts, on a quiet block
  task automatic check_registers(string what);
    wait_cycles(8);
    u_ahb.clear();
    u_ahb.add_checked(1'b0, DSC_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.dsc_count, what);
    u_ahb.add_checked(1'b0, READ_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.read_total, what);
    u_ahb.add_checked(1'b0, CELL_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.cell_total, what);
    u_ahb.add_checked(1'b0, RELEASE_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.release_total, what);
    u_ahb.add_checked(1'b0, EMPTY_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.empty_count, what);
    u_ahb.add_checked(1'b0, BAD_TAG_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.bad_tag_count, what);
    u_ahb.add_checked(1'b0, ZERO_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.zero_count, what);
    u_ahb.add_checked(1'b0, CRD_RSVD_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.crd_rsvd_count, what);
    u_ahb.add_checked(1'b0, CRD_BAD_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.crd_bad_count, what);
    u_ahb.add_checked(1'b0, ERRORS, '0, 3'b010, u_ahb.CHECK_VALUE, {28'h0, model.error_bits}, what);
    u_ahb.add_checked(1'b0, STATUS, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h0000_8001, what);
    u_ahb.add_checked(1'b0, CREDITS0, '0, 3'b010, u_ahb.CHECK_VALUE, credits_word(0), what);
    u_ahb.add_checked(1'b0, CREDITS1, '0, 3'b010, u_ahb.CHECK_VALUE, credits_word(4), what);
    u_ahb.run();
  endtask

  function automatic int send(int group, int cells, int handle = -1, int class_code = 0);
    if (handle < 0) begin
      handle = u_qm.allocate_handle();
    end
    if (handle < 0) begin
      return -1;
    end
    u_qm.push(handle, cells, group, class_code);
    return handle;
  endfunction

  task automatic wait_reads(int count, int timeout, string what);
    int waited;
    waited = 0;
    while (u_pbuf.live_count() < count) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: %0d reads expected, %0d seen", what, count, u_pbuf.live_count()));
        finish_run();
      end
    end
  endtask

  // the slave answers normally from 2 to 3 hclk edges after edge B+2, while the clear still runs
  task automatic wait_slave_out_of_reset();
    wait ((reset_phase == PHASE_CLEAR || reset_phase == PHASE_RUN) && cycle >= reset_end + 12);
  endtask

  task automatic start_core_reset(int length);
    requested_length = length;
    reset_request = 1'b1;
    wait (!reset_request);
  endtask

  task automatic note_latency(int handle, int cell_index, inout longint worst);
    int key;
    key = model.key_of(handle, cell_index);
    if (!model.latency_of.exists(key) || model.latency_of[key] < 0) begin
      model.fail($sformatf("no return-to-out time for handle 0x%03h cell %0d", handle, cell_index));
    end else begin
      if (model.latency_of[key] > worst) begin
        worst = model.latency_of[key];
      end
    end
  endtask

  // workload: unicast on every port at full rate
  task automatic test_workload();
    longint reads_start;
    longint cells_start;
    longint reads;
    longint cells;
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;
    feed_kind = FEED_UNICAST;
    feed_max_cells = 16;
    feed_depth = 8;
    feeding = 1'b1;
    wait (reads_seen > 0);
    wait_cycles(1000);
    reads_start = reads_seen;
    cells_start = cells_seen;
    wait_cycles(4000);
    reads = reads_seen - reads_start;
    cells = cells_seen - cells_start;
    $display("FIGURE reads_per_kcycle %0d", reads / 4);
    $display("FIGURE cells_out_per_kcycle %0d", cells / 4);
    if (reads / 4 < 990 || cells / 4 < 990) begin
      model.fail($sformatf("workload: %0d reads and %0d cells in 4,000 cycles, at least 3,960 each expected", reads,
                           cells));
    end
    feeding = 1'b0;
    wait_idle(3000, "workload");
    check_registers("workload");
  endtask

  // latency: return to cell out with nothing else in flight
  task automatic test_latency();
    longint worst;
    int handle;
    worst = 0;
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 20;
    u_pbuf.latency_max = 20;

    // one cell on each port
    for (int p = 0; p < 8; p++) begin
      handle = send(p, 1);
      wait_idle(500, "latency");
      note_latency(handle, 0, worst);
    end

    // returns one a cycle
    handle = send(6, 8);
    wait_idle(500, "latency");
    for (int c = 0; c < 8; c++) begin
      note_latency(handle, c, worst);
    end

    // first cell returned last
    u_pbuf.hold = 1'b1;
    handle = send(3, 4);
    wait_reads(4, 200, "latency");
    for (int c = 3; c >= 1; c--) begin
      u_pbuf.directed.push_back(u_pbuf.tag_of(handle, c));
    end
    wait_cycles(12);
    u_pbuf.directed.push_back(u_pbuf.tag_of(handle, 0));
    wait_cycles(2);
    u_pbuf.hold = 1'b0;
    wait_idle(500, "latency");
    note_latency(handle, 0, worst);

    $display("FIGURE return_to_out_cycles %0d", worst);
    if (worst > 6) begin
      model.fail($sformatf("return to cell out took %0d cycles, at most 6 allowed", worst));
    end
    check_registers("latency");
  endtask

  // multicast: eight copies with every MAC draining at 50 Gb/s
  task automatic test_multicast();
    longint figure;
    standard_groups();
    u_mac.set_all(MODE_PACED, 12);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;
    feed_kind = FEED_MULTICAST;
    feed_max_cells = 24;
    feed_depth = 4;
    feed_left = 30;
    feeding = 1'b1;
    wait (feed_left == 0);
    feeding = 1'b0;
    wait_idle(20000, "multicast");
    figure = (longint'(model.read_total) * 1000 + model.cell_total / 2) / model.cell_total;
    $display("multicast: %0d reads for %0d cells", model.read_total, model.cell_total);
    $display("FIGURE multicast_reads_per_kcell %0d", figure);
    if (figure > 130) begin
      model.fail($sformatf("multicast took %0d reads per 1,000 cells, the bound is 130", figure));
    end
    check_registers("multicast");
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    standard_groups();
    for (int round = 0; round < 2; round++) begin
      core_reset_round(round);
    end
    reset_credit_case();
    stale_count_case('h123, "count memory cleared");
    stale_count_case('h923, "count memory cleared, macro 1");
    late_return_case();
    latest_return_case();
    reset_at_ack_case();
    short_reset_sweep();
  endtask

  // a register access with a core reset started offset cycles after it
  task automatic reset_in_access(int offset, bit write, output bit error);
    bit [31:0] data;
    fork
      u_ahb.access(write, CONFIG, 32'h40 + offset, 3'b010, data, error);
      begin
        wait_cycles(offset);
        start_core_reset(16);
      end
    join
    if (!write && !error && data !== 32'd64) begin
      model.fail($sformatf("CONFIG read 0x%08h as a core reset began, 64 expected", data));
    end
    wait_slave_out_of_reset();
    reg_expect(CONFIG, 32'd64, "CONFIG after a core reset at the acknowledge");
  endtask

  // Core resets swept across a register access. A reset started with the access or one cycle later reaches
  // the core before the request, so the access must end with ERROR. Offsets around the first OKAY are taken
  // again, because there the slave can see the acknowledge and the reset in one cycle.
  task automatic reset_at_ack_case();
    bit error;
    int boundary;
    u_mac.set_all(MODE_IMMEDIATE);
    wait_idle(2000, "reset at the acknowledge");
    boundary = -1;
    for (int offset = 0; offset < 24 && boundary < 0; offset++) begin
      reset_in_access(offset, offset[0], error);
      if (!error && offset < 2) begin
        model.fail($sformatf("%s with a core reset started %0d cycles after it ended with OKAY",
                             offset[0] ? "write" : "read", offset));
      end else if (!error) begin
        boundary = offset;
      end
    end
    if (boundary < 0) begin
      model.fail("bench: no access in the reset sweep ended with OKAY");
      return;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int offset = boundary - 2; offset <= boundary + 1; offset++) begin
        reset_in_access(offset, pass[0] ^ offset[0], error);
      end
    end
    wait (core_ready);
  endtask

  // one core reset in mid-traffic, the register write in flight started some cycles before it
  task automatic core_reset_round(int round);
    bit [31:0] data;
    bit error;
    u_mac.set_all(MODE_IMMEDIATE);
    u_mac.set_mode(7, MODE_PACED, 6);
    u_pbuf.latency_min = 60;
    u_pbuf.latency_max = 120;
    feed_kind = FEED_MIXED;
    feed_max_cells = 12;
    feed_depth = 6;
    feeding = 1'b1;
    wait_cycles(500);
    reg_write(CONFIG, 32'h10);

    // the reset starts while a register write waits
    fork
      u_ahb.access(1'b1, CONFIG, 32'h33, 3'b010, data, error);
      begin
        wait_cycles(round == 0 ? 3 : 10);
        start_core_reset(60);
      end
    join

    // accesses while the slave sees the reset
    wait (cycle >= reset_start + 16);
    expect_error(1'b1, CONFIG, 32'h77, 3'b010, "core reset", 1'b1);
    expect_error(1'b1, GROUP_BASE + 12'hc, 32'hdead_beef, 3'b010, "core reset", 1'b1);
    expect_error(1'b0, ID, 32'h0, 3'b010, "core reset", 1'b1);

    // error inputs while the core is in reset are not recorded
    u_mac.count_injected = 1'b0;
    u_pbuf.count_injected = 1'b0;
    u_mac.inject_credit(4, 5, 1);
    u_mac.inject_credit(4, 0, 0);
    u_pbuf.inject_return(17, '1);
    wait_cycles(4);
    u_mac.count_injected = 1'b1;
    u_pbuf.count_injected = 1'b1;
    if (reset_phase != PHASE_HELD) begin
      model.fail("bench: accesses in core reset ran past rst_n");
    end
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;

    // state during the clear
    wait (reset_phase == PHASE_CLEAR && cycle >= reset_end + 12);
    u_ahb.clear();
    u_ahb.add_checked(1'b0, STATUS, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h0000_8000, "core_reset clear");
    u_ahb.add_checked(1'b0, CONFIG, '0, 3'b010, u_ahb.CHECK_VALUE, 32'd64, "core_reset clear");
    u_ahb.add_checked(1'b0, CREDITS0, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h2020_2020, "core_reset clear");
    u_ahb.add_checked(1'b0, CREDITS1, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h2020_2020, "core_reset clear");
    u_ahb.run();
    if (core_ready) begin
      model.fail("bench: checks of the clear ran past its end");
    end

    // a descriptor and a register access in the first cycle after the clear
    wait (core_ready);
    reg_write(CONFIG, 32'h22);
    if (!ready_accept) begin
      model.fail($sformatf("descriptor offered through the reset not taken when dsc_ready rose at %0d", ready_cycle));
    end
    reg_expect(CONFIG, 32'h22, "core_reset first access");
    reg_expect(GROUP_BASE + 12'hc, STANDARD_WORDS[3], "core_reset group word kept");

    // every port goes past its 32 credits
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 40));
    end
    wait_cycles(800);
    feeding = 1'b0;
    wait_idle(6000, "core_reset");
    for (int p = 0; p < 8; p++) begin
      if (model.port_cells[p] < 40) begin
        model.fail($sformatf("port %0d sent only %0d cells after the core reset", p, model.port_cells[p]));
      end
    end
    if (u_pbuf.stale_counted == 0) begin
      model.fail("bench: no return of an earlier read came after the reset");
    end
    check_registers("core_reset");
  endtask

  // credit returns that meet the internal reset are lost, and the counters start at 32
  task automatic reset_credit_case();
    u_mac.set_all(MODE_IMMEDIATE);
    wait_idle(2000, "credits at reset end");
    release_credits = 1'b1;
    start_core_reset(16);
    wait (core_ready);
    reg_expect(CREDITS0, 32'h2020_2020, "credits after returns at reset end");
    reg_expect(CREDITS1, 32'h2020_2020, "credits after returns at reset end");
    void'(send(0, 1));
    wait_idle(500, "credits at reset end");
    if (model.port_cells[0] != 1) begin
      model.fail($sformatf("port 0 sent %0d cells of a one-cell packet after the core reset", model.port_cells[0]));
    end
    check_registers("credits at reset end");
  endtask

  // one copy of a two-copy handle has left when a core reset drops the other, and the handle comes again
  task automatic stale_count_case(int handle, string what);
    int blocker;
    int ends;
    int releases;
    int waited;
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.hold = 1'b1;
    blocker = send(1, 1);
    void'(send(16, 1, handle));
    wait_reads(2, 200, what);
    ends = model.end_time_log.size();
    u_pbuf.directed.push_back(u_pbuf.tag_of(handle, 0));
    waited = 0;
    while (model.end_time_log.size() == ends && waited < 100) begin
      @(sampled);
      waited++;
    end
    if (model.end_time_log.size() != ends + 1 || model.end_port_log[ends] != 0) begin
      model.fail($sformatf("%s: bench expected one end cell on port 0 before the reset", what));
    end
    wait_cycles(4);
    start_core_reset(16);
    u_pbuf.hold = 1'b0;
    wait (core_ready);

    // port 1 waits behind a blocker again, so the two end cells leave far apart
    u_pbuf.hold = 1'b1;
    blocker = send(1, 1);
    void'(send(16, 1, handle));
    wait_reads(2, 200, what);
    releases = model.release_time_log.size();
    u_pbuf.directed.push_back(u_pbuf.tag_of(handle, 0));
    wait_cycles(30);
    if (model.release_time_log.size() != releases) begin
      model.fail($sformatf("%s: handle 0x%03h released after its first copy", what, handle));
    end
    u_pbuf.directed.push_back(u_pbuf.tag_of(blocker, 0));
    u_pbuf.hold = 1'b0;
    wait_idle(500, what);
  endtask

  // reads issued up to the reset return from 10 to 100 cycles after it ends, within the clear
  task automatic late_return_case();
    int stale;
    longint counted;
    longint longest;
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.hold = 1'b1;
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 12));
    end
    wait_reads(40, 400, "late returns");
    start_core_reset(16);
    wait (cycle >= reset_start + 5);
    stale = u_pbuf.stale_count();
    longest = u_pbuf.spread_stale(reset_start + reset_length + 10, reset_start + reset_length + 100);
    if (longest >= 128) begin
      model.fail($sformatf("bench: a return %0d cycles after its read, the packet buffer keeps under 128", longest));
    end
    counted = u_pbuf.stale_counted;
    wait (core_ready);
    u_pbuf.hold = 1'b0;
    if (u_pbuf.stale_counted - counted != stale) begin
      model.fail($sformatf("bench: %0d of %0d returns from before the reset came during the clear",
                           u_pbuf.stale_counted - counted, stale));
    end
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 6));
    end
    void'(send(GROUP_ALL, 3));
    void'(send(16, 2));
    wait_idle(3000, "late returns");
    $display("core_reset: %0d returns of earlier reads dropped in the clear, the latest %0d cycles after its read",
             stale, longest);
    check_registers("late returns");
  endtask

  // words that the cut write reaches with one address bit cleared, and word 0 (a standard word)
  function automatic int alias_word(int index);
    return index < 8 ? CUT_WORD & ~(1 << index) : 0;
  endfunction

  task automatic cut_setup();
    u_ahb.clear();
    for (int i = 0; i < 8; i++) begin
      u_ahb.add_checked(1'b1, GROUP_BASE + 12'(4 * alias_word(i)), ALIAS_VALUES[i], 3'b010, u_ahb.CHECK_OKAY, '0,
                        "cut setup");
    end
    u_ahb.add_checked(1'b1, CUT_ADDR, CUT_START, 3'b010, u_ahb.CHECK_OKAY, '0, "cut setup");
    u_ahb.run();
  endtask

  task automatic cut_aliases_check();
    u_ahb.clear();
    for (int i = 0; i < 9; i++) begin
      u_ahb.add_checked(1'b0, GROUP_BASE + 12'(4 * alias_word(i)), '0, 3'b010, u_ahb.CHECK_VALUE, ALIAS_VALUES[i],
                        $sformatf("group word %0d after the cut writes to word %0d", alias_word(i), CUT_WORD));
    end
    u_ahb.run();
  endtask

  // A fabric reset of one or two cycles at every edge of a group write to word 255, up to the first edge after
  // its response, each followed by a write on the first edge out of reset. The core side must never take an
  // address or data that the reset is clearing, so word 255 holds the old or the new value and the words it can
  // alias keep theirs.
  task automatic cut_group_write_case();
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit [31:0] value;
    bit ended;
    int done;
    int offset;
    old_value = CUT_START;
    done = 0;
    ended = 1'b0;
    for (offset = 0; offset <= 16 && !ended; offset++) begin
      new_value = ~old_value;
      u_ahb.clear();
      u_ahb.add(1'b1, CUT_ADDR, new_value);
      fork
        u_ahb.run();
        u_ahb.cut(offset, 1 + offset % 2);
      join
      ended = !u_ahb.aborted;
      u_ahb.release_reset = 1'b1;
      u_ahb.clear();
      u_ahb.add_checked(1'b1, CONFIG, 32'h80 + offset, 3'b010, u_ahb.CHECK_OKAY, '0, "first write out of reset");
      u_ahb.add(1'b0, CUT_ADDR);
      u_ahb.add_checked(1'b0, CONFIG, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h80 + offset, "first write out of reset");
      u_ahb.run();
      value = u_ahb.result_data[1];
      if (u_ahb.result_error[1] || (value !== old_value && value !== new_value)) begin
        model.fail($sformatf("group word %0d read 0x%08h after a fabric reset %0d edges into its write, %s",
                             CUT_WORD, value, offset, $sformatf("0x%08h or 0x%08h expected", old_value, new_value)));
      end else begin
        done += (value === new_value);
        old_value = value;
      end

      // A write through a cleared address bit would fill a whole word with bytes of the target's data, which
      // no byte of the aliased words matches, so a lookup of one group in each finds it. Handle 0xe00 + 8 x
      // offset + i in a failure names the case and the word.
      for (int i = 0; i < 8; i++) begin
        void'(send(4 * alias_word(i) + offset % 4, 1, 12'he00 + 8 * offset + i));
      end
    end
    if (!ended) begin
      model.fail($sformatf("group write to word %0d still waiting %0d edges after its address phase", CUT_WORD,
                           offset - 1));
    end
    $display("fabric_reset: group write cut at edges 0 to %0d of its transfer, done in %0d cases", offset - 1, done);
  endtask

  // Reads issued just before a 16-cycle reset come back 127 cycles after their request, late in the clear.
  // New packets offered from the first cycle of dsc_ready take every tag again, so a return that came after
  // its tag was reused would put old data into a new cell.
  task automatic latest_return_case();
    int stale;
    int late;
    longint counted;
    longint last;
    u_mac.set_all(MODE_IMMEDIATE);

    // A reset leaves the free list in tag order, and 64 reads then move tags 0 to 63 to its back. The reads
    // before the next reset thus end with low tags, which are the first that new reads take after it.
    start_core_reset(MIN_RESET);
    wait (core_ready);
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 8));
    end
    wait_idle(1000, "latest returns");

    u_pbuf.hold = 1'b1;
    u_pbuf.latency_min = 127;
    u_pbuf.latency_max = 127;
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 13));
    end
    wait_reads(104, 400, "latest returns");
    start_core_reset(MIN_RESET);
    wait (cycle >= reset_start + 5);
    stale = u_pbuf.stale_count();
    late = u_pbuf.age_stale(127, reset_start + reset_length + 5, cycle);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;
    last = 0;
    foreach (u_pbuf.pending[i]) begin
      if (u_pbuf.pending[i].stale && u_pbuf.pending[i].due > last) begin
        last = u_pbuf.pending[i].due;
      end
    end
    counted = u_pbuf.stale_counted;
    u_pbuf.hold = 1'b0;

    // offered through the clear, taken when dsc_ready rises
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 16));
    end
    wait (core_ready);
    if (!ready_accept) begin
      model.fail($sformatf("latest returns: descriptor offered through the reset not taken at dsc_ready, %0d",
                           ready_cycle));
    end
    wait_idle(3000, "latest returns");
    if (u_pbuf.stale_counted - counted != late) begin
      model.fail($sformatf("latest returns: %0d returns of earlier reads came after the reset, %0d expected",
                           u_pbuf.stale_counted - counted, late));
    end
    if (u_pbuf.reused != stale) begin
      model.fail($sformatf("bench: new reads took %0d of the %0d tags returned from before the reset", u_pbuf.reused,
                           stale));
    end
    if (u_pbuf.reuse_gap > 64) begin
      model.fail($sformatf("bench: the closest reuse of a tag came %0d cycles after its old return, at most 64 wanted",
                           u_pbuf.reuse_gap));
    end
    $display("core_reset: %0d returns 127 cycles after their read, the last at B+%0d, dsc_ready at B+%0d, %s", late,
             last - reset_end, ready_cycle - reset_end,
             $sformatf("tags taken again from %0d cycles after their old return", u_pbuf.reuse_gap));
    u_ahb.clear();
    u_ahb.add_checked(1'b0, BAD_TAG_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.bad_tag_count, "latest returns");
    u_ahb.add_checked(1'b0, ERRORS, '0, 3'b010, u_ahb.CHECK_VALUE, {28'h0, model.error_bits}, "latest returns");
    u_ahb.add_checked(1'b0, READ_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.read_total, "latest returns");
    u_ahb.add_checked(1'b0, CELL_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.cell_total, "latest returns");
    u_ahb.run();
  endtask

  // Core resets of the minimum width started at every hclk edge of a CONFIG write, a GROUP write and a counter
  // read, and zero to two clk cycles later for other phases of the two clocks. Each reset comes as soon as the
  // slave is out of the last one, during the clear.
  task automatic short_reset_sweep();
    bit [31:0] group_value;
    int refused [3];
    int longest;
    u_mac.set_all(MODE_IMMEDIATE);
    wait_idle(2000, "short resets");
    group_value = 32'h3c3c_c3c3;
    write_group_word(SWEEP_WORD, group_value);
    refused = '{0, 0, 0};
    longest = 0;
    u_ahb.wait_bound = 24 + int'($ceil(MIN_RESET * period_ns / 2.5));
    for (int offset = 0; offset <= 10; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        short_reset_point(kind, offset, (offset + kind) % 3, group_value, refused[kind], longest);
      end
    end
    u_ahb.wait_bound = 0;
    $display("core_reset: short resets ended %0d CONFIG writes, %0d GROUP writes and %0d counter reads of 11 %s",
             refused[0], refused[1], refused[2], $sformatf("with ERROR, the longest after %0d wait states", longest));
    wait (core_ready);
    u_ahb.clear();
    u_ahb.add_checked(1'b0, STATUS, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h0000_8001, "after the short resets");
    u_ahb.add_checked(1'b0, CRD_RSVD_COUNT, '0, 3'b010, u_ahb.CHECK_VALUE, model.crd_rsvd_count,
                      "after the short resets");
    u_ahb.run();
  endtask

  // one access of the sweep, then the first accesses once the slave is out of the reset
  task automatic short_reset_point(int kind, int offset, int delay, inout bit [31:0] group_value, inout int refused,
                                   inout int longest);
    bit [31:0] count;
    bit [31:0] group_new;
    bit [31:0] value;
    bit error;
    bit hung;
    string kind_name [3];
    string what;
    kind_name = '{"CONFIG write", "GROUP write", "counter read"};
    what = $sformatf("%s with a core reset %0d hclk edges and %0d cycles after its address phase", kind_name[kind],
                     offset, delay);
    count = model.crd_rsvd_count;
    group_new = ~group_value;
    u_ahb.clear();
    case (kind)
      0: u_ahb.add(1'b1, CONFIG, 32'h80 + offset);
      1: u_ahb.add(1'b1, SWEEP_ADDR, group_new);
      default: u_ahb.add(1'b0, CRD_RSVD_COUNT);
    endcase
    fork
      u_ahb.run();
      begin
        @(u_ahb.address_out);
        @(posedge hclk);
        repeat (offset) @(posedge hclk);
        repeat (delay) @(sampled);
        start_core_reset(MIN_RESET);
      end
    join
    error = u_ahb.result_error[0];
    hung = u_ahb.aborted;
    refused += error;
    if (u_ahb.result_waits[0] > longest) begin
      longest = u_ahb.result_waits[0];
    end
    if (kind == 2 && !error && !hung && u_ahb.result_data[0] !== count) begin
      model.fail($sformatf("%s: OKAY with 0x%08h, the count before the reset was %0d", what, u_ahb.result_data[0],
                           count));
    end

    // a reserved credit code makes the next counter read nonzero
    wait_slave_out_of_reset();
    u_mac.inject_credit(offset % 8, 1 + kind, 0);
    u_ahb.clear();
    case (kind)
      0: u_ahb.add_checked(1'b0, CONFIG, '0, 3'b010, u_ahb.CHECK_VALUE, 32'd64, what);
      1: u_ahb.add_checked(1'b0, SWEEP_ADDR, '0, 3'b010, u_ahb.CHECK_OKAY, '0, what);
      default: begin
        u_ahb.add_checked(1'b1, CONFIG, 32'h90 + offset, 3'b010, u_ahb.CHECK_OKAY, '0, what);
        u_ahb.add_checked(1'b0, CONFIG, '0, 3'b010, u_ahb.CHECK_VALUE, 32'h90 + offset, what);
      end
    endcase
    u_ahb.run();
    if (kind == 1 && !hung && !u_ahb.aborted) begin
      value = u_ahb.result_data[0];
      if (!error && value !== group_new) begin
        model.fail($sformatf("%s: OKAY, but the word reads 0x%08h, 0x%08h expected", what, value, group_new));
      end else if (value !== group_value && value !== group_new) begin
        model.fail($sformatf("%s: the word reads 0x%08h, 0x%08h or 0x%08h expected", what, value, group_value,
                             group_new));
      end else begin
        group_value = value;
      end
    end
  endtask

  // fabric reset alone in mid-traffic and mid-access
  task automatic test_fabric_reset();
    bit [31:0] data;
    bit error;
    longint start;
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_mac.set_mode(2, MODE_PACED, 3);
    u_mac.set_mode(5, MODE_RANDOM);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;
    feed_kind = FEED_MIXED;
    feed_max_cells = 12;
    feed_depth = 6;
    feeding = 1'b1;
    start = cycle;
    cut_setup();
    wait (cycle >= start + 300);

    // resets at every point of a register write, each followed by a write on the first edge out of reset
    for (int offset = 1; offset < 9; offset++) begin
      fork
        u_ahb.access(1'b1, CONFIG, 32'h60 + offset, 3'b010, data, error);
        begin
          repeat (offset) @(negedge hclk);
          u_ahb.hold_reset(2);
        end
      join
      u_ahb.release_reset = 1'b1;
      reg_write(GROUP_BASE + 12'd804, 32'h100 + offset);
      reg_expect(GROUP_BASE + 12'd804, 32'h100 + offset, "write after a fabric reset");
    end

    // reset in the wait states of a read, a write on the first edge out of reset
    fork
      u_ahb.access(1'b0, DSC_COUNT, 32'h0, 3'b010, data, error);
      begin
        repeat (2) @(negedge hclk);
        u_ahb.hold_reset(3);
      end
    join
    if (!u_ahb.aborted) begin
      model.fail("bench: read ended before the fabric reset");
    end
    u_ahb.release_reset = 1'b1;
    reg_write(CONFIG, 32'h5a);
    reg_expect(CONFIG, 32'h5a, "fabric_reset");

    cut_group_write_case();
    reg_write(CONFIG, 32'ha5);

    // no transfer is taken while hresetn is low
    u_ahb.hold_reset(2);
    @(negedge hclk);
    hsel_force(1'b1);
    @(negedge hclk);
    hsel_force(1'b0);
    u_ahb.release_reset = 1'b1;
    reg_expect(CONFIG, 32'ha5, "write offered in fabric reset");

    // short reset on an idle bus, a read on the first edge
    repeat (4) @(negedge hclk);
    u_ahb.hold_reset(2);
    u_ahb.release_reset = 1'b1;
    reg_expect(ID, ID_VALUE, "first read after fabric reset");
    reg_expect(CONFIG, 32'ha5, "fabric_reset");

    start = cycle;
    cut_aliases_check();
    wait (cycle >= start + 300);
    feeding = 1'b0;
    wait_idle(4000, "fabric_reset");
    check_registers("fabric_reset");
  endtask

  // end cells on one reference-count word in consecutive cycles
  task automatic forward_case(int handles[$], int groups[$], string what);
    int first;
    int events;
    u_pbuf.hold = 1'b1;
    events = 0;
    foreach (handles[i]) begin
      void'(send(groups[i], 1, handles[i]));
      events += $countones(model.group_mask(groups[i]));
    end
    while (u_qm.queue.size() != 0) begin
      @(sampled);
    end
    wait_cycles(40);
    first = model.end_time_log.size();
    foreach (handles[i]) begin
      foreach (u_pbuf.pending[j]) begin
        if (u_pbuf.pending[j].handle == handles[i] && !u_pbuf.pending[j].stale) begin
          u_pbuf.directed.push_back(u_pbuf.pending[j].tag);
        end
      end
    end
    wait_cycles(30);
    u_pbuf.hold = 1'b0;
    wait_idle(400, what);
    if (model.end_time_log.size() - first != events) begin
      model.fail($sformatf("%s: %0d end cells, expected %0d", what, model.end_time_log.size() - first, events));
    end
    for (int i = first + 1; i < model.end_time_log.size(); i++) begin
      if (model.end_time_log[i] != model.end_time_log[i - 1] + 1) begin
        model.fail($sformatf("%s: end cells of 0x%03h and 0x%03h %0d cycles apart, the case needs consecutive cycles",
                             what, model.end_handle_log[i - 1], model.end_handle_log[i],
                             model.end_time_log[i] - model.end_time_log[i - 1]));
      end
    end
  endtask

  // a two-copy handle whose first copy ended long ago, its second end cell right after blockers on port 1
  task automatic stored_case(int blockers[$], int handle, string what);
    int first;
    u_pbuf.hold = 1'b1;
    foreach (blockers[i]) begin
      void'(send(1, 1, blockers[i]));
    end
    void'(send(16, 1, handle));
    while (u_qm.queue.size() != 0) begin
      @(sampled);
    end
    wait_cycles(40);
    foreach (u_pbuf.pending[j]) begin
      if (u_pbuf.pending[j].handle == handle && !u_pbuf.pending[j].stale) begin
        u_pbuf.directed.push_back(u_pbuf.pending[j].tag);
      end
    end
    wait_cycles(20);
    first = model.end_time_log.size();
    foreach (blockers[i]) begin
      u_pbuf.directed.push_back(u_pbuf.tag_of(blockers[i], 0));
    end
    wait_cycles(20);
    u_pbuf.hold = 1'b0;
    wait_idle(400, what);
    if (model.end_time_log.size() - first != blockers.size() + 1) begin
      model.fail($sformatf("%s: %0d end cells, expected %0d", what, model.end_time_log.size() - first,
                           blockers.size() + 1));
    end else begin
      for (int i = first + 1; i < model.end_time_log.size(); i++) begin
        if (model.end_time_log[i] != model.end_time_log[i - 1] + 1) begin
          model.fail($sformatf("%s: end cells of 0x%03h and 0x%03h not in consecutive cycles", what,
                               model.end_handle_log[i - 1], model.end_handle_log[i]));
        end
      end
    end
  endtask

  // h on port 0, then h+1 on port 1 and on port 0, in consecutive cycles
  task automatic forward_order_case(int handle, string what);
    int first;
    int releases;
    longint start;
    first = model.end_time_log.size();
    releases = model.release_time_log.size();
    forward_case('{handle, handle + 1}, '{0, 16}, what);
    if (model.end_time_log.size() - first != 3) begin
      return;
    end
    start = model.end_time_log[first];
    if (model.end_port_log[first] != 0 || model.end_port_log[first + 1] != 1 || model.end_port_log[first + 2] != 0 ||
        model.end_handle_log[first] != handle || model.end_handle_log[first + 1] != handle + 1 ||
        model.end_handle_log[first + 2] != handle + 1) begin
      model.fail($sformatf("%s: end cells 0x%03h on %0d, 0x%03h on %0d, 0x%03h on %0d, expected %0s", what,
                           model.end_handle_log[first], model.end_port_log[first],
                           model.end_handle_log[first + 1], model.end_port_log[first + 1],
                           model.end_handle_log[first + 2], model.end_port_log[first + 2],
                           $sformatf("0x%03h on 0, 0x%03h on 1 and 0", handle, handle + 1)));
    end
    if (model.release_time_log.size() - releases != 2 || model.release_handle_log[releases] != handle ||
        model.release_time_log[releases] != start + 2 || model.release_handle_log[releases + 1] != handle + 1 ||
        model.release_time_log[releases + 1] != start + 4) begin
      model.fail($sformatf("%s: %0d releases after the end cells at T = %0d, expected 0x%03h at T+2 and 0x%03h at T+4",
                           what, model.release_time_log.size() - releases, start, handle, handle + 1));
    end
  endtask

  task automatic test_refcount_forward();
    int handles [$];
    int groups [$];
    int case_size [11];
    string case_name [11];
    int all_handles [25];
    int all_groups [25];
    case_size = '{2, 2, 2, 2, 2, 2, 1, 1, 2, 8, 3};
    case_name = '{"h and h+1", "h and h+16", "pair on macro 1", "one word index on both macros",
                  "neighbours across a word", "two copies and a neighbour", "two copies", "eight copies",
                  "two words alternating", "eight handles on four words", "copies on macro 1"};
    all_handles = '{'h010, 'h011, 'h020, 'h030, 'h810, 'h811, 'h7f5, 'hff5, 'h01f, 'h020, 'h100, 'h101, 'h200, 'h300,
                    'h500, 'h510, 'h400, 'h401, 'h402, 'h403, 'h410, 'h411, 'h800, 'h801, 'h8a0};
    all_groups = '{0, 1, 2, 3, 4, 5, 6, 7, 0, 1, 16, 2, 16, GROUP_ALL, 16, 17, 0, 1, 2, 3, 4, 5, 6, 7, 17};
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      int offset;
      offset = 0;
      for (int k = 0; k < 11; k++) begin
        handles.delete();
        groups.delete();
        for (int i = 0; i < case_size[k]; i++) begin
          if (offset + i < 25) begin
            handles.push_back(all_handles[offset + i]);
            groups.push_back(all_groups[offset + i]);
          end else begin
            handles.push_back('h8a0 + offset + i - 24);
            groups.push_back(17 + offset + i - 24);
          end
        end
        offset += case_size[k];
        forward_case(handles, groups, case_name[k]);
      end
      stored_case('{'h7f5}, 'hff5, "stored count, same word index on the other macro");
      stored_case('{'hff6}, 'h7f6, "stored count, same word index on the other macro");
      stored_case('{'h2a1, 'h2a3}, 'h2a0, "stored count in a forwarded word");
      forward_order_case('h0c4, "h on port 0, then h+1 on ports 1 and 0");
      forward_order_case('h8c4, "h on port 0, then h+1 on ports 1 and 0, macro 1");
      forward_order_case('h03e, "h on port 0, then h+1 on ports 1 and 0, last nibbles");
    end
    check_registers("refcount_forward");
  endtask

  // one-cell unicast on the first ports, returned in consecutive cycles, and empty-mask descriptors
  // offered a given number of cycles after the first return
  task automatic empty_align_case(int ports, int empties, int offset);
    int handles [$];
    u_pbuf.hold = 1'b1;
    for (int p = 0; p < ports; p++) begin
      handles.push_back(send(p, 1));
    end
    wait_reads(ports, 200, "empty mask alignment");
    while (u_qm.queue.size() != 0) begin
      @(sampled);
    end
    u_qm.paused = 1'b1;
    for (int i = 0; i < empties; i++) begin
      void'(send(GROUP_EMPTY, 1));
    end
    foreach (handles[i]) begin
      u_pbuf.directed.push_back(u_pbuf.tag_of(handles[i], 0));
    end
    wait_cycles(offset);
    u_qm.paused = 1'b0;
    u_pbuf.hold = 1'b0;
    wait_idle(500, "empty mask alignment");
  endtask

  // empty masks and zero lengths between copy-done releases
  task automatic test_empty_mask();
    int first;
    int behind;
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 40;
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 48; i++) begin
        void'(send(i % 8, 1));
      end
      for (int i = 0; i < 24; i++) begin
        void'(send(GROUP_EMPTY, 1 + i % 3));
      end
      for (int i = 0; i < 8; i++) begin
        void'(send(i == 0 ? 1000 : GROUP_ALL, 0));
      end
      for (int i = 0; i < 30; i++) begin
        case (i % 3)
          0: void'(send(i % 8, 1));
          1: void'(send(GROUP_EMPTY, 2));
          default: void'(send(GROUP_ALL, 0));
        endcase
      end
      wait_idle(3000, "empty_mask");
    end

    // every alignment of an empty mask with one copy-done release, then with a burst of them
    first = model.release_time_log.size();
    for (int offset = 0; offset < 12; offset++) begin
      empty_align_case(1, 1, offset);
    end
    for (int offset = 0; offset < 16; offset++) begin
      empty_align_case(8, 4, offset);
    end
    behind = 0;
    for (int i = first + 1; i < model.release_time_log.size(); i++) begin
      if (model.release_empty_log[i] && !model.release_empty_log[i - 1] &&
          model.release_time_log[i] == model.release_time_log[i - 1] + 1) begin
        behind++;
      end
    end
    $display("empty_mask: %0d empty-mask releases right behind a copy-done release", behind);
    if (behind == 0) begin
      model.fail("bench: no empty-mask release came right behind a copy-done release");
    end
    check_registers("empty_mask");
  endtask

  // the group table takes word accesses only
  task automatic test_group_access();
    bit [31:0] value;
    int old_handles [4];
    int waited;
    standard_groups();
    write_group_word(5, 32'h1122_4488);
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;

    expect_error(1'b1, 12'h405, 32'hffff_ffff, 3'b000, "byte write to group 5", 1'b1);
    expect_error(1'b1, 12'h404, 32'hffff_ffff, 3'b000, "byte write to group 4", 1'b1);
    expect_error(1'b1, 12'h406, 32'hffff_ffff, 3'b001, "halfword write to groups 6 and 7", 1'b1);
    expect_error(1'b1, 12'h404, 32'hffff_ffff, 3'b001, "halfword write to groups 4 and 5", 1'b1);
    expect_error(1'b1, 12'h405, 32'hffff_ffff, 3'b010, "misaligned word write", 1'b1);
    expect_error(1'b1, 12'h404, 32'hffff_ffff, 3'b011, "doubleword write", 1'b1);
    expect_error(1'b0, 12'h405, 32'h0, 3'b000, "byte read of group 5", 1'b1);
    reg_expect(12'h404, STANDARD_WORDS[1], "groups 4 to 7 after partial writes");
    reg_expect(12'h400, STANDARD_WORDS[0], "groups 0 to 3 after partial writes");
    reg_expect(12'h408, STANDARD_WORDS[2], "groups 8 to 11 after partial writes");

    // groups 4 to 7 still expand to one port each
    for (int i = 0; i < 16; i++) begin
      void'(send(4 + i % 4, 1 + i % 5));
    end
    wait_idle(2000, "group_access");

    // register accesses between lookups
    feed_kind = FEED_LOOKUP;
    feed_max_cells = 4;
    feed_depth = 8;
    feeding = 1'b1;
    for (int i = 0; i < 20; i++) begin
      value = $urandom();
      write_group_word(32 + i, value);
      reg_expect(GROUP_BASE + 12'(4 * (32 + i)), value, "group word between lookups");
      write_group_word(i % 5, STANDARD_WORDS[i % 5]);
      reg_expect(GROUP_BASE + 12'(4 * (i % 5)), STANDARD_WORDS[i % 5], "group word in use");
    end

    // back to back on the bus
    u_ahb.clear();
    u_ahb.add(1'b1, GROUP_BASE + 12'd240, 32'hcafe_f00d);
    u_ahb.add(1'b0, GROUP_BASE + 12'd240);
    u_ahb.add(1'b1, GROUP_BASE + 12'd244, 32'h0bad_beef);
    u_ahb.add(1'b0, GROUP_BASE + 12'd240);
    u_ahb.add(1'b0, GROUP_BASE + 12'd244);
    u_ahb.add(1'b0, GROUP_BASE + 12'd4);
    u_ahb.run();
    for (int i = 0; i < 6; i++) begin
      if (u_ahb.result_error[i]) begin
        model.fail($sformatf("back-to-back group access %0d ended with ERROR", i));
      end
    end
    if (u_ahb.result_data[1] !== 32'hcafe_f00d || u_ahb.result_data[3] !== 32'hcafe_f00d ||
        u_ahb.result_data[4] !== 32'h0bad_beef || u_ahb.result_data[5] !== STANDARD_WORDS[1]) begin
      model.fail($sformatf("back-to-back group reads gave 0x%08h 0x%08h 0x%08h 0x%08h", u_ahb.result_data[1],
                           u_ahb.result_data[3], u_ahb.result_data[4], u_ahb.result_data[5]));
    end

    // a descriptor accepted after the write's last edge uses the new word
    for (int i = 0; i < 4; i++) begin
      old_handles[i] = send(20 + i, 2);
    end
    for (int i = 0; i < 4; i++) begin
      waited = 0;
      while (!model.read_count.exists(model.key_of(old_handles[i], 0)) && waited < 2000) begin
        @(sampled);
        waited++;
      end
    end
    write_group_word(5, 32'h8142_2418);
    for (int i = 0; i < 8; i++) begin
      void'(send(20 + i % 4, 2));
    end
    wait_cycles(200);
    feeding = 1'b0;
    wait_idle(3000, "group_access");

    // a changed mapping, and the last word of the table
    write_group_word(1, 32'h0c03_c030);
    write_group_word(255, 32'h8001_ff7e);
    for (int i = 0; i < 16; i++) begin
      void'(send(4 + i % 4, 2));
      void'(send(1020 + i % 4, 1));
    end
    wait_idle(3000, "group_access");
    reg_expect(12'h7fc, 32'h8001_ff7e, "last group word");
    check_registers("group_access");
  endtask

  // a port whose MAC holds its credits is left with count of them once its unicast cells are out
  task automatic leave_credits(int port, int count, string what);
    int cells;
    int waited;
    u_mac.set_mode(port, MODE_HOLD);
    cells = u_mac.credit_view[port] - count;
    if (cells > 0) begin
      void'(send(port, cells));
    end else if (cells < 0) begin
      u_mac.return_held(port, -cells);
    end
    waited = 0;
    while ((u_qm.queue.size() != 0 || model.port_queue[port].size() != 0 || !u_mac.settled()) && waited < 2000) begin
      @(sampled);
      waited++;
    end
    wait_cycles(8);
    if (u_mac.credit_view[port] != count) begin
      model.fail($sformatf("%s: bench left port %0d with %0d credits, %0d wanted", what, port, u_mac.credit_view[port],
                           count));
    end
  endtask

  task automatic wait_cells_out(int timeout, string what);
    int waited;
    waited = 0;
    while (model.cells_expected() != 0 || u_qm.queue.size() != 0) begin
      @(sampled);
      waited++;
      if (waited > timeout) begin
        model.fail($sformatf("%s: cells still expected after %0d cycles", what, timeout));
        model.report_pending();
        finish_run();
      end
    end
  endtask

  // two copies of two cells on the two ports of a pair group, the blocked one with one credit: the shared
  // read of cell 0 leaves it without, and its credit comes back 20 cycles later
  task automatic lockstep_case(int share_wait, int group, int blocked, string what);
    int handle;
    int waited;
    int expected;
    longint start_reads;
    reg_write(CONFIG, share_wait);
    leave_credits(blocked, 1, what);
    start_reads = model.read_total;
    handle = send(group, 2);
    waited = 0;
    while (!model.read_count.exists(model.key_of(handle, 0)) && waited < 500) begin
      @(sampled);
      waited++;
    end
    wait_cycles(20);
    if (share_wait == 0 && !model.read_count.exists(model.key_of(handle, 1))) begin
      model.fail($sformatf("%s: cell 1 not read alone while port %0d had no credit", what, blocked));
    end
    if (share_wait != 0 && model.read_count.exists(model.key_of(handle, 1))) begin
      model.fail($sformatf("%s: cell 1 read alone within the share wait of %0d", what, share_wait));
    end
    u_mac.return_held(blocked, 1);
    wait_cells_out(1000, what);
    expected = share_wait == 0 ? 3 : 2;
    if (model.read_total - start_reads != expected) begin
      model.fail($sformatf("%s: %0d reads for two cells on two ports, %0d expected", what,
                           model.read_total - start_reads, expected));
    end
    if (model.read_count[model.key_of(handle, 0)] != 1) begin
      model.fail($sformatf("%s: cell 0 read %0d times, once expected", what,
                           model.read_count[model.key_of(handle, 0)]));
    end
  endtask

  // two copies of one cell whose ports both have no credit when they are armed, the credits come back
  // a few cycles apart
  task automatic first_cell_case(int early_port, string what);
    int handle;
    longint start_reads;
    leave_credits(0, 0, what);
    leave_credits(1, 0, what);
    start_reads = model.read_total;
    handle = send(16, 1);
    wait_cycles(30);
    if (model.read_total != start_reads) begin
      model.fail($sformatf("%s: read issued with both ports out of credits", what));
    end
    u_mac.return_held(early_port, 1);
    wait_cycles(6);
    u_mac.return_held(1 - early_port, 1);
    wait_cells_out(1000, what);
    if (model.read_total - start_reads != 1) begin
      model.fail($sformatf("%s: cell 0 read %0d times for two copies, once expected", what,
                           model.read_total - start_reads));
    end
  endtask

  // A port stopped without credit at cell 1 of a two-cell packet, while packets whose handles differ from
  // its handle in one bit start on the neighbour port. They are not its siblings, so none waits for it,
  // and none shares a read with it once its credit is back.
  task automatic neighbour_start_case(int stuck, int handle, string what);
    int other;
    int variant;
    int waited;
    other = stuck ^ 1;
    leave_credits(stuck, 1, what);
    void'(send(stuck, 2, handle));
    waited = 0;
    while (!model.read_count.exists(model.key_of(handle, 0)) && waited < 200) begin
      @(sampled);
      waited++;
    end
    wait_cycles(4);
    for (int b = 0; b < 12; b++) begin
      variant = handle ^ (1 << b);
      void'(send(other, 3, variant));
      waited = 0;
      while ((u_qm.queue.size() != 0 || !model.read_count.exists(model.key_of(variant, 2))) && waited < 40) begin
        @(sampled);
        waited++;
      end
      if (!model.read_count.exists(model.key_of(variant, 2))) begin
        model.fail($sformatf("%s: handle 0x%03h on port %0d not read within 40 cycles beside 0x%03h", what, variant,
                             other, handle));
      end
    end
    u_mac.return_held(stuck, 1);
    wait_cells_out(1000, what);
    if (model.read_count[model.key_of(handle, 1)] != 1) begin
      model.fail($sformatf("%s: cell 1 of 0x%03h read %0d times", what, handle,
                           model.read_count[model.key_of(handle, 1)]));
    end
    u_mac.set_mode(stuck, MODE_IMMEDIATE);
    wait_idle(1000, what);
  endtask

  // Unicast copies that wait on ports without credit fill the contexts, so that a packet of port 0 opens in
  // context high after one in context low + 1, and a later packet of port 0 reuses context low once a copy
  // of port 3 has left it. One more open follows. Port 0 must then start its packets in descriptor order.
  task automatic reused_context_case(int low, int high, string what);
    int filler;
    int waited;
    filler = 12'ha00;
    leave_credits(0, 0, what);
    leave_credits(1, 0, what);
    leave_credits(3, 0, what);
    for (int i = 0; i <= high; i++) begin
      if (i == low) begin
        void'(send(3, 1, 12'hac0));
      end else if (i == low + 1) begin
        void'(send(0, 1, 12'hac4));
      end else if (i == high) begin
        void'(send(0, 2, 12'hac5));
      end else begin
        void'(send(1, 1, filler++));
      end
    end
    waited = 0;
    while (u_qm.queue.size() != 0 && waited < 400) begin
      @(sampled);
      waited++;
    end
    wait_cycles(10);
    u_mac.return_held(3, 1);
    waited = 0;
    while (!model.read_count.exists(model.key_of(12'hac0, 0)) && waited < 200) begin
      @(sampled);
      waited++;
    end
    wait_cycles(4);

    // 0xac5 | 0xac6 is never in flight
    void'(send(0, 2, 12'hac6));
    void'(send(1, 1, filler++));
    waited = 0;
    while (u_qm.queue.size() != 0 && waited < 200) begin
      @(sampled);
      waited++;
    end
    wait_cycles(10);
    u_mac.return_held(0, 5);
    waited = 0;
    while (model.port_queue[0].size() != 0 && waited < 400) begin
      @(sampled);
      waited++;
    end
    if (model.port_queue[0].size() != 0) begin
      model.fail($sformatf("%s: port 0 still expects %0d cells", what, model.port_queue[0].size()));
    end
    u_mac.set_all(MODE_IMMEDIATE);
    wait_idle(3000, what);
  endtask

  // limits: credits of one port, all contexts, 255-cell packets
  task automatic test_limits();
    longint reads_before;
    longint credit_cycle;
    int status;
    bit [31:0] data;
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;

    // a port whose MAC returns nothing sends exactly 32 cells
    u_mac.set_mode(2, MODE_HOLD);
    for (int i = 0; i < 3; i++) begin
      void'(send(2, 20));
    end
    for (int i = 0; i < 2; i++) begin
      void'(send(3, 30));
    end
    wait_cycles(600);
    if (model.port_cells[2] != 32) begin
      model.fail($sformatf("port 2 sent %0d cells on 32 credits", model.port_cells[2]));
    end
    if (model.port_queue[3].size() != 0) begin
      model.fail("port 3 held up by port 2 without credits");
    end
    reg_read(CREDITS0, data);
    if (data[21:16] !== 6'd0 || data[29:24] !== 6'd32) begin
      model.fail($sformatf("CREDITS0 0x%08h with port 2 out of credits", data));
    end

    // one credit back, its read at the pins four cycles later
    reads_before = reads_seen;
    credit_cycle = u_mac.last_credit;
    u_mac.return_held(2, 1);
    while (u_mac.last_credit == credit_cycle) begin
      @(sampled);
    end
    credit_cycle = u_mac.last_credit;
    while (reads_seen == reads_before && cycle < credit_cycle + 40) begin
      @(sampled);
    end
    if (cycle != credit_cycle + 4) begin
      model.fail($sformatf("read request %0d cycles after the credit return, expected 4", cycle - credit_cycle));
    end
    u_mac.set_mode(2, MODE_IMMEDIATE);
    wait_idle(3000, "limits");

    // lockstep at cell 1 with one port short of a credit, and at cell 0 with both ports short
    u_mac.set_mode(0, MODE_HOLD);
    lockstep_case(64, 16, 1, "lockstep, share wait 64");
    lockstep_case(0, 16, 1, "lockstep, share wait 0");
    reg_write(CONFIG, 32'd64);
    first_cell_case(0, "first cell, credits to port 0 first");
    first_cell_case(1, "first cell, credits to port 1 first");
    u_mac.set_mode(0, MODE_IMMEDIATE);
    u_mac.set_mode(1, MODE_IMMEDIATE);
    wait_idle(3000, "limits");

    // every port waits once for its pair sibling without a credit
    for (int port = 0; port < 8; port++) begin
      lockstep_case(64, 16 + port / 2, port ^ 1, $sformatf("lockstep, port %0d waits for port %0d", port, port ^ 1));
      u_mac.set_mode(port ^ 1, MODE_IMMEDIATE);
      wait_idle(1000, "limits");
    end

    // unrelated packets beside a port stopped in a packet, and a reused context younger than its neighbours
    for (int port = 0; port < 8; port++) begin
      neighbour_start_case(port, 12'h2c0 + 12'(port), $sformatf("packets beside port %0d stopped at cell 1", port));
    end
    reused_context_case(35, 39, "context 35 reused behind context 39");
    reused_context_case(4, 46, "context 4 reused behind context 46");

    // every entry and every context taken, with returns held back: a packet on each port uses the 128 entries,
    // and eight-copy packets of 255 cells and shorter ones wait behind them
    u_pbuf.hold = 1'b1;
    reads_before = model.read_total;
    for (int p = 0; p < 8; p++) begin
      void'(send(p, 40));
    end
    void'(send(GROUP_ALL, 255));
    void'(send(GROUP_ALL, 4));
    void'(send(GROUP_ALL, 2));
    void'(send(GROUP_ALL, 1));
    void'(send(GROUP_ALL, 1));
    void'(send(GROUP_ALL, 1));
    for (int i = 0; i < 12; i++) begin
      void'(send(i % 8, 1));
    end
    wait_cycles(400);
    $display("limits: %0d descriptors wait with every context open", u_qm.queue.size());
    if (model.read_total - reads_before != 128) begin
      model.fail($sformatf("%0d reads with every return held, 128 entries expected", model.read_total - reads_before));
    end
    if (dsc_ready !== 1'b0 || u_qm.queue.size() == 0) begin
      model.fail($sformatf("dsc_ready %0b with every context open, %0d descriptors waiting", dsc_ready, u_qm.queue.size()));
    end
    reg_read(STATUS, data);
    $display("limits: STATUS 0x%08h with every context open", data);
    if (data[0] !== 1'b1 || data[15:8] !== 8'd0 || data[23:16] < 24 || data[23:16] > 48 || data[31:24] !== 8'h0 ||
        data[7:1] !== 7'h0) begin
      model.fail($sformatf("STATUS 0x%08h with every context open, expected READY, no free entry and 24 to 48 contexts",
                           data));
    end
    status = data;
    wait_cycles(20);
    reg_expect(STATUS, status, "limits with every context open");
    u_pbuf.hold = 1'b0;
    wait_idle(12000, "limits");
    check_registers("limits");
  endtask

  // error inputs and their records
  task automatic test_errors();
    int handle;
    int tag0;
    int tag1;
    bit [31:0] data;
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 40;

    // returns whose tag is not outstanding
    u_pbuf.inject_return(5, {16{32'hdead_0005}});
    u_pbuf.inject_return(77, {16{32'hdead_0077}});
    u_pbuf.inject_return(127, {16{32'hdead_0127}});
    wait_cycles(20);

    // a second return of one tag while its cell waits
    u_pbuf.hold = 1'b1;
    handle = send(0, 2);
    wait_reads(2, 200, "errors");
    tag0 = u_pbuf.tag_of(handle, 0);
    tag1 = u_pbuf.tag_of(handle, 1);
    u_pbuf.directed.push_back(tag1);
    wait_cycles(3);
    u_pbuf.inject_return(tag1, {16{32'hbad0_0001}});
    u_pbuf.inject_return((tag0 + 64) % 128 == tag1 ? (tag0 + 65) % 128 : (tag0 + 64) % 128, {16{32'hbad0_0002}});
    wait_cycles(5);
    u_pbuf.directed.push_back(tag0);
    wait_cycles(3);
    u_pbuf.hold = 1'b0;
    wait_idle(500, "errors");

    // reserved codes and bad counts give no credit
    u_mac.set_mode(3, MODE_HOLD);
    void'(send(3, 48));
    wait_cycles(400);
    for (int code = 1; code < 16; code++) begin
      u_mac.inject_credit(3, code, 5);
    end
    u_mac.inject_credit(3, 0, 0);
    u_mac.inject_credit(3, 0, 33);
    u_mac.inject_credit(3, 0, 63);
    u_mac.inject_credit(3, 0, 16'h0041);
    u_mac.inject_credit(3, 0, 16'h8001);
    u_mac.inject_credit(3, 0, 16'hffff);
    wait_cycles(150);
    if (model.port_cells[3] != 32) begin
      model.fail($sformatf("port 3 sent %0d cells on 32 credits and ignored returns", model.port_cells[3]));
    end
    reg_read(CREDITS0, data);
    if (data[29:24] !== 6'd0) begin
      model.fail($sformatf("CREDITS0 0x%08h after ignored returns to port 3", data));
    end
    u_mac.return_held(3, 8);
    wait_cycles(200);
    if (model.port_cells[3] != 40) begin
      model.fail($sformatf("port 3 sent %0d cells after 8 more credits, 40 expected", model.port_cells[3]));
    end
    u_mac.set_mode(3, MODE_IMMEDIATE);
    wait_idle(1000, "errors");

    // credits beyond 32 saturate
    u_mac.inject_credit(6, 0, 32);
    u_mac.inject_credit(6, 0, 1);
    wait_cycles(10);
    reg_read(CREDITS1, data);
    if (data[21:16] !== 6'd32) begin
      model.fail($sformatf("CREDITS1 0x%08h after returns beyond 32 on port 6", data));
    end
    u_mac.set_mode(6, MODE_HOLD);
    void'(send(6, 40));
    wait_cycles(400);
    if (model.port_cells[6] != 32) begin
      model.fail($sformatf("port 6 sent %0d cells after saturated returns, 32 expected", model.port_cells[6]));
    end
    u_mac.set_mode(6, MODE_IMMEDIATE);
    wait_idle(1000, "errors");

    // zero-length descriptors
    for (int i = 0; i < 4; i++) begin
      void'(send(i, 0));
    end
    wait_idle(500, "errors");
    check_registers("errors");

    // flags clear bit by bit
    reg_write(ERRORS, 32'h1);
    reg_expect(ERRORS, 32'he, "ERRORS after clearing BAD_TAG");
    reg_write(ERRORS, 32'h0);
    reg_expect(ERRORS, 32'he, "ERRORS after writing 0");
    reg_write(ERRORS, 32'h4);
    reg_expect(ERRORS, 32'ha, "ERRORS after clearing CRD_RSVD");
    reg_write(ERRORS, 32'hffff_fff0);
    reg_expect(ERRORS, 32'ha, "ERRORS after writing unlisted bits");
    reg_write(ERRORS, 32'hffff_ffff);
    reg_expect(ERRORS, 32'h0, "ERRORS after clearing all");
  endtask

  // random mixed traffic
  task automatic test_random();
    int choice;
    standard_groups();
    for (int i = 0; i < 8; i++) begin
      write_group_word(100 + i, $urandom());
    end
    u_qm.random_handles = 1'b1;
    u_qm.gap_percent = 10;
    u_qm.withdraw_percent = 10;
    feed_kind = FEED_RANDOM;
    feed_depth = 6;
    feeding = 1'b1;
    for (int phase = 0; phase < 12; phase++) begin
      bit [31:0] data;
      for (int p = 0; p < 8; p++) begin
        choice = $urandom_range(9, 0);
        if (choice < 4) begin
          u_mac.set_mode(p, MODE_IMMEDIATE);
        end else if (choice < 7) begin
          u_mac.set_mode(p, MODE_PACED, $urandom_range(16, 2));
        end else if (choice < 9) begin
          u_mac.set_mode(p, MODE_RANDOM);
        end else begin
          u_mac.set_mode(p, MODE_HOLD);
        end
      end
      case ($urandom_range(3, 0))
        0: begin
          u_pbuf.latency_min = 1;
          u_pbuf.latency_max = 8;
        end
        1: begin
          u_pbuf.latency_min = 1;
          u_pbuf.latency_max = 120;
        end
        2: begin
          u_pbuf.latency_min = 40;
          u_pbuf.latency_max = 120;
        end
        default: begin
          u_pbuf.latency_min = 16;
          u_pbuf.latency_max = 96;
        end
      endcase
      case ($urandom_range(4, 0))
        0: reg_write(CONFIG, 32'd0);
        1: reg_write(CONFIG, 32'd1);
        2: reg_write(CONFIG, 32'd8);
        3: reg_write(CONFIG, 32'd255);
        default: reg_write(CONFIG, 32'd64);
      endcase
      if ($urandom_range(1, 0) == 0) begin
        u_mac.inject_credit($urandom_range(7, 0), $urandom_range(15, 1), $urandom());
      end
      reg_read(STATUS, data);
      if (data[0] !== 1'b1 || data[15:8] > 128 || data[23:16] > 48 || data[31:24] !== 8'h0 ||
          data[7:1] !== 7'h0) begin
        model.fail($sformatf("STATUS 0x%08h in traffic", data));
      end
      wait_cycles(900);
    end
    feeding = 1'b0;
    u_mac.set_all(MODE_IMMEDIATE);
    wait_idle(12000, "random");
    check_registers("random");
  endtask

  // every register
  task automatic test_registers();
    bit [31:0] data;
    bit [11:0] read_only [15];
    bit [11:0] unmapped [10];
    read_only = '{ID, STATUS, DSC_COUNT, READ_COUNT, CELL_COUNT, RELEASE_COUNT, EMPTY_COUNT, BAD_TAG_COUNT, ZERO_COUNT,
                  CRD_RSVD_COUNT, CRD_BAD_COUNT, CREDITS0, CREDITS1, 12'h038, 12'h010};
    unmapped = '{12'h03c, 12'h040, 12'h0fc, 12'h100, 12'h3fc, 12'h800, 12'h804, 12'hc00, 12'hffc, 12'h9f0};

    // reset values
    reg_expect(ID, ID_VALUE, "reset value");
    reg_expect(CONFIG, 32'd64, "reset value");
    reg_expect(STATUS, 32'h0000_8001, "reset value");
    reg_expect(ERRORS, 32'h0, "reset value");
    for (int addr = 'h10; addr <= 'h30; addr += 4) begin
      reg_expect(12'(addr), 32'h0, "counter reset value");
    end
    reg_expect(CREDITS0, 32'h2020_2020, "reset value");
    reg_expect(CREDITS1, 32'h2020_2020, "reset value");

    // CONFIG holds its field only
    reg_write(CONFIG, 32'hffff_ff5a);
    reg_expect(CONFIG, 32'h5a, "CONFIG unlisted bits");
    reg_write(CONFIG, 32'h0);
    reg_expect(CONFIG, 32'h0, "CONFIG");
    reg_write(CONFIG, 32'h0000_00ff);
    reg_expect(CONFIG, 32'hff, "CONFIG");

    // read-only registers ignore writes
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hffff_ffff);
    end
    reg_expect(ID, ID_VALUE, "ID after write");
    reg_expect(STATUS, 32'h0000_8001, "STATUS after write");
    for (int addr = 'h10; addr <= 'h30; addr += 4) begin
      reg_expect(12'(addr), 32'h0, "counter after write");
    end
    reg_expect(CREDITS0, 32'h2020_2020, "CREDITS0 after write");
    reg_expect(CREDITS1, 32'h2020_2020, "CREDITS1 after write");

    // unmapped addresses read 0 and alias nothing
    write_group_word(0, STANDARD_WORDS[0]);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_expect(ID, ID_VALUE, "ID after unmapped writes");
    reg_expect(CONFIG, 32'hff, "CONFIG after unmapped writes");
    reg_expect(GROUP_BASE, STANDARD_WORDS[0], "group word 0 after unmapped writes");

    // misaligned and non-word transfers
    expect_error(1'b0, 12'h001, 32'h0, 3'b010, "misaligned read", 1'b1);
    expect_error(1'b0, 12'h006, 32'h0, 3'b010, "misaligned read", 1'b1);
    expect_error(1'b1, 12'h005, 32'h11, 3'b010, "misaligned write", 1'b1);
    expect_error(1'b1, 12'h007, 32'h11, 3'b010, "misaligned write", 1'b1);
    expect_error(1'b1, CONFIG, 32'h11, 3'b000, "byte write", 1'b1);
    expect_error(1'b1, CONFIG, 32'h11, 3'b001, "halfword write", 1'b1);
    expect_error(1'b1, CONFIG, 32'h11, 3'b011, "doubleword write", 1'b1);
    expect_error(1'b1, CONFIG, 32'h11, 3'b111, "wide write", 1'b1);
    expect_error(1'b0, ID, 32'h0, 3'b000, "byte read", 1'b1);
    expect_error(1'b0, ID, 32'h0, 3'b001, "halfword read", 1'b1);
    expect_error(1'b1, 12'h03d, 32'h11, 3'b000, "byte write to an unmapped address", 1'b1);
    expect_error(1'b1, ERRORS, 32'hf, 3'b000, "byte write to ERRORS", 1'b1);
    reg_expect(CONFIG, 32'hff, "CONFIG after refused writes");

    // idle, busy, unselected and hready-low cycles do nothing
    u_ahb.clear();
    u_ahb.add(1'b1, CONFIG, 32'h11, 3'b010, HTRANS_IDLE);
    u_ahb.add(1'b1, CONFIG, 32'h12, 3'b010, HTRANS_BUSY);
    u_ahb.add(1'b1, CONFIG, 32'h13, 3'b010, HTRANS_NONSEQ, 1'b0);
    u_ahb.add(1'b1, CONFIG, 32'h14, 3'b010, HTRANS_SEQ, 1'b0);
    u_ahb.add(1'b1, CONFIG, 32'h15, 3'b010, HTRANS_NONSEQ, 1'b1, 1'b1);
    u_ahb.add(1'b1, CONFIG, 32'h16, 3'b000, HTRANS_IDLE);
    u_ahb.run();
    reg_expect(CONFIG, 32'hff, "CONFIG after non-transfers");

    // back-to-back transfers, an ERROR among them
    u_ahb.clear();
    u_ahb.add(1'b1, CONFIG, 32'h21);
    u_ahb.add(1'b0, CONFIG);
    u_ahb.add(1'b1, GROUP_BASE + 12'h14, 32'ha5a5_5a5a);
    u_ahb.add(1'b0, GROUP_BASE + 12'h14);
    u_ahb.add(1'b1, CONFIG, 32'h31, 3'b001);
    u_ahb.add(1'b0, ID);
    u_ahb.add(1'b0, 12'h3fc);
    u_ahb.add(1'b1, CONFIG, 32'h41, 3'b010, HTRANS_SEQ);
    u_ahb.add(1'b0, CONFIG, 32'h0, 3'b010, HTRANS_SEQ);
    u_ahb.run();
    for (int i = 0; i < 9; i++) begin
      if (u_ahb.result_error[i] != (i == 4)) begin
        model.fail($sformatf("back-to-back transfer %0d response %0b", i, u_ahb.result_error[i]));
      end
    end
    if (u_ahb.result_data[1] !== 32'h21 || u_ahb.result_data[3] !== 32'ha5a5_5a5a ||
        u_ahb.result_data[5] !== ID_VALUE || u_ahb.result_data[6] !== 32'h0 || u_ahb.result_data[8] !== 32'h41) begin
      model.fail($sformatf("back-to-back reads 0x%08h 0x%08h 0x%08h 0x%08h 0x%08h", u_ahb.result_data[1],
                           u_ahb.result_data[3], u_ahb.result_data[5], u_ahb.result_data[6], u_ahb.result_data[8]));
    end
    reg_write(CONFIG, 32'd64);

    // group words take any pattern
    write_group_word(0, 32'hffff_ffff);
    reg_expect(GROUP_BASE, 32'hffff_ffff, "group word 0");
    write_group_word(0, 32'h0);
    reg_expect(GROUP_BASE, 32'h0, "group word 0");
    write_group_word(255, 32'h5555_aaaa);
    reg_expect(12'h7fc, 32'h5555_aaaa, "group word 255");
    write_group_word(128, 32'haaaa_5555);
    reg_expect(12'h600, 32'haaaa_5555, "group word 128");
    reg_expect(12'h7fc, 32'h5555_aaaa, "group word 255");

    // every counter and flag from traffic
    standard_groups();
    u_mac.set_all(MODE_IMMEDIATE);
    u_pbuf.latency_min = 16;
    u_pbuf.latency_max = 96;
    for (int i = 0; i < 10; i++) begin
      void'(send(i % 8, 1 + i));
    end
    void'(send(GROUP_ALL, 3));
    void'(send(14, 2));
    void'(send(GROUP_EMPTY, 2));
    void'(send(GROUP_EMPTY, 1));
    void'(send(2, 0));
    void'(send(3, 0));
    wait_idle(2000, "registers");
    u_pbuf.inject_return(9, '0);
    u_pbuf.inject_return(99, '1);
    u_mac.inject_credit(1, 3, 1);
    u_mac.inject_credit(2, 15, 0);
    u_mac.inject_credit(4, 9, 16'hffff);
    u_mac.inject_credit(5, 0, 0);
    u_mac.inject_credit(0, 0, 40);
    wait_cycles(20);
    check_registers("registers");
    reg_write(DSC_COUNT, 32'h0);
    reg_expect(DSC_COUNT, model.dsc_count, "DSC_COUNT after write");

    // flags clear bit by bit
    reg_write(ERRORS, 32'h1);
    reg_expect(ERRORS, 32'he, "ERRORS");
    reg_write(ERRORS, 32'h2);
    reg_expect(ERRORS, 32'hc, "ERRORS");
    reg_write(ERRORS, 32'h0);
    reg_expect(ERRORS, 32'hc, "ERRORS");
    reg_write(ERRORS, 32'h8);
    reg_expect(ERRORS, 32'h4, "ERRORS");
    reg_write(ERRORS, 32'h4);
    reg_expect(ERRORS, 32'h0, "ERRORS");

    // credits and status with cells held at the MAC and returns held back
    u_mac.set_mode(1, MODE_HOLD);
    u_mac.set_mode(6, MODE_HOLD);
    void'(send(1, 5));
    void'(send(6, 9));
    wait_idle(1000, "registers");
    reg_expect(CREDITS0, credits_word(0), "CREDITS0 with port 1 held");
    reg_expect(CREDITS1, credits_word(4), "CREDITS1 with port 6 held");
    u_mac.set_mode(4, MODE_HOLD);
    void'(send(4, 40));
    wait_cycles(300);
    u_pbuf.hold = 1'b1;
    void'(send(10, 6));
    void'(send(0, 3));
    wait_cycles(100);
    reg_expect(STATUS, 32'h1 | ((128 - u_pbuf.live_count()) << 8) | (1 << 16), "STATUS with returns held");
    u_pbuf.hold = 1'b0;
    u_mac.set_all(MODE_IMMEDIATE);
    wait_idle(2000, "registers");
    check_registers("registers");
  endtask

  // test
  initial begin : test_main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // fabric reset at power-up
    repeat (3) @(negedge hclk);
    u_ahb.monitor_on = 1'b1;
    repeat (3) @(negedge hclk);
    hresetn_release();

    wait (core_ready);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "multicast": test_multicast();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "refcount_forward": test_refcount_forward();
      "empty_mask": test_empty_mask();
      "group_access": test_group_access();
      "limits": test_limits();
      "errors": test_errors();
      "random": test_random();
      "registers": test_registers();
      default: model.fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d cycles, %0d descriptors, %0d reads, %0d cells, %0d releases since the last core reset", test_name,
             cycle, model.dsc_count, model.read_total, model.cell_total, model.release_total);
    finish_run();
  end

  // a write offered to the slave while it is in reset
  function automatic void hsel_force(bit on);
    u_ahb.hsel = on;
    u_ahb.htrans = on ? HTRANS_NONSEQ : HTRANS_IDLE;
    u_ahb.hwrite = on;
    u_ahb.haddr = CONFIG;
    u_ahb.hsize = 3'b010;
    u_ahb.hwdata = 32'h99;
  endfunction

  task automatic hresetn_release();
    u_ahb.hresetn = 1'b1;
  endtask

endmodule

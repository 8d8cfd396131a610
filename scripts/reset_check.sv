`timescale 1ns/100fs

module egr_reset_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic rdreq_valid;
  logic [11:0] rdreq_handle;
  logic [7:0] rdreq_cell;
  logic [6:0] rdreq_tag;
  logic cout_valid;
  logic [2:0] cout_port;
  logic cout_sop;
  logic cout_eop;
  logic [511:0] cout_data;
  logic dsc_ready;
  logic rel_valid;
  logic [11:0] rel_handle;
  logic hreadyout;
  logic hresp;
  logic [31:0] hrdata;
  logic [15:0] scan_out;

  int core_hold = 48;
  int fabric_hold = 16;
  int check_from = 16;
  int core_after = 400;
  int core_cycle = 0;
  int fabric_cycle = 0;
  int ready_cycle = -1;

  always #0.4265 clk = ~clk;
  always #1.25 hclk = ~hclk;

  // every input quiet, scan off
  egr dut (
    .clk(clk),
    .rst_n(rst_n),
    .rdreq_valid(rdreq_valid),
    .rdreq_handle(rdreq_handle),
    .rdreq_cell(rdreq_cell),
    .rdreq_tag(rdreq_tag),
    .rdret_valid(1'b0),
    .rdret_tag('0),
    .rdret_data('0),
    .cout_valid(cout_valid),
    .cout_port(cout_port),
    .cout_sop(cout_sop),
    .cout_eop(cout_eop),
    .cout_data(cout_data),
    .crd_valid(1'b0),
    .crd_port('0),
    .crd_code('0),
    .crd_arg('0),
    .dsc_valid(1'b0),
    .dsc_data('0),
    .dsc_ready(dsc_ready),
    .rel_valid(rel_valid),
    .rel_handle(rel_handle),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata('0),
    .hready(1'b1),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // every output but the data buses that a valid qualifies (rdreq_handle, rdreq_cell, rdreq_tag,
  // cout_data, rel_handle, hrdata)
  task automatic show(string name, logic [15:0] value, int width, int cycle);
    string bits = "";
    for (int i = width - 1; i >= 0; i--) begin
      bits = {bits, value[i] === 1'b0 ? "0" : value[i] === 1'b1 ? "1" : value[i] === 1'bz ? "z" : "x"};
    end
    if ($isunknown(value & ((16'd1 << width) - 16'd1))) begin
      $display("UNKNOWN %s %0d %s", name, cycle, bits);
    end
  endtask

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == core_hold) begin
      rst_n <= 1'b1;
    end
    if (core_cycle >= check_from) begin
      show("rdreq_valid", 16'(rdreq_valid), 1, core_cycle);
      show("cout_valid", 16'(cout_valid), 1, core_cycle);
      show("cout_port", 16'(cout_port), 3, core_cycle);
      show("cout_sop", 16'(cout_sop), 1, core_cycle);
      show("cout_eop", 16'(cout_eop), 1, core_cycle);
      show("dsc_ready", 16'(dsc_ready), 1, core_cycle);
      show("rel_valid", 16'(rel_valid), 1, core_cycle);
      show("scan_out", scan_out, 16, core_cycle);
    end
    if (ready_cycle < 0 && dsc_ready === 1'b1) begin
      ready_cycle = core_cycle;
      $display("READY %0d", core_cycle - core_hold);
    end
    if (core_cycle == core_hold + core_after) begin
      $display("RESET CHECK DONE %0d %0d", core_cycle, fabric_cycle);
      $finish;
    end
  end

  // hresetn changes between rising edges of hclk, a synchronous release
  always @(negedge hclk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_cycle == fabric_hold) begin
      hresetn <= 1'b1;
    end
    if (fabric_cycle >= check_from / 2) begin
      show("hreadyout", 16'(hreadyout), 1, fabric_cycle);
      show("hresp", 16'(hresp), 1, fabric_cycle);
    end
  end

  initial begin
    void'($value$plusargs("core_hold=%d", core_hold));
    void'($value$plusargs("fabric_hold=%d", fabric_hold));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("core_after=%d", core_after));
  end

endmodule

`timescale 1ns/1ps

module egr_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string path;
  int cycles;

  // shift clocks, 10 ns
  always #5 clk = ~clk;
  always #5 hclk = ~hclk;

  egr dut (
    .clk(clk),
    .rst_n(1'b0),
    .rdret_valid(1'b0),
    .rdret_tag('0),
    .rdret_data('0),
    .crd_valid(1'b0),
    .crd_port('0),
    .crd_code('0),
    .crd_arg('0),
    .dsc_valid(1'b0),
    .dsc_data('0),
    .hclk(hclk),
    .hresetn(1'b0),
    .hsel(1'b0),
    .haddr('0),
    .htrans('0),
    .hwrite(1'b0),
    .hsize(3'b010),
    .hwdata('0),
    .hready(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // scan_out is sampled before each new scan_in bit goes on
  initial begin
    if (!$value$plusargs("patterns=%s", path) || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $error("no pattern file or cycle count");
      $finish;
    end
    $readmemb(path, pattern, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule

module egr_credit
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic crd_valid,
  input  logic [PORT_W-1:0] crd_port,
  input  logic [3:0] crd_code,
  input  logic [15:0] crd_arg,

  output logic [PORTS-1:0][CREDIT_W-1:0] crd_inc,
  output logic st_crd_rsvd,
  output logic st_crd_bad
);

  // input register
  logic return_valid;
  logic [PORT_W-1:0] return_port;
  logic [3:0] return_code;
  logic [15:0] return_arg;
  logic input_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= crd_valid;
    end
  end

  egr_clock_gate u_input_gate (
    .clk(clk),
    .en(crd_valid),
    .test_en(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    return_port <= crd_port;
    return_code <= crd_code;
    return_arg <= crd_arg;
  end

  // code decode
  logic cell_code;
  logic count_ok;
  logic credit_ok;

  assign cell_code = return_code == 4'd0;
  assign count_ok = return_arg[15:6] == '0 && return_arg[5:0] != '0 && return_arg[5:0] <= 6'(CREDITS);
  assign credit_ok = return_valid & cell_code & count_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      crd_inc <= '0;
      st_crd_rsvd <= 1'b0;
      st_crd_bad <= 1'b0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        crd_inc[p] <= (credit_ok && return_port == PORT_W'(p)) ? return_arg[CREDIT_W-1:0] : '0;
      end
      st_crd_rsvd <= return_valid & ~cell_code;
      st_crd_bad <= return_valid & cell_code & ~count_ok;
    end
  end

endmodule

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [31:0] wd_in,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic ce_in,
  input  logic clk
);

  logic [31:0] mem [256];

  // write takes the whole word, read output holds otherwise
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule

module egr_dsc_in
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic accept_en,

  // queue manager
  input  logic dsc_valid,
  // bits 63:33 are reserved and not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] dsc_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic dsc_ready,

  // group table lookup
  output logic lk_valid,
  input  logic lk_ready,
  output logic [GROUP_W-1:0] lk_group,
  output logic [HANDLE_W-1:0] lk_handle,
  output logic [CELL_W-1:0] lk_ncells,
  output logic [CLASS_W-1:0] lk_class,
  output logic lk_zero,

  // status
  output logic st_dsc_accept,
  output logic st_dsc_zero
);

  localparam int DEPTH = 2;
  localparam int FIELDS_W = GROUP_W + HANDLE_W + CELL_W + CLASS_W + 1;

  // descriptor fields
  logic [FIELDS_W-1:0] fields_in;
  logic zero_in;

  assign zero_in = dsc_data[19:12] == '0;
  assign fields_in = {dsc_data[29:20], dsc_data[11:0], dsc_data[19:12], dsc_data[32:30], zero_in};

  // Skid buffer of two entries. The registered ready only says that an entry
  // will be free, so rst and the end of the memory clear are applied after it:
  // the first cycle of a reset must not take a descriptor.
  logic ready_q;
  logic push;
  logic pop;
  logic [1:0] count;
  logic [1:0] count_next;
  logic write_ptr;
  logic read_ptr;
  logic [FIELDS_W-1:0] entry [DEPTH];

  assign dsc_ready = ready_q & accept_en & ~rst;
  assign push = dsc_valid & dsc_ready;
  assign lk_valid = count != '0;
  assign pop = lk_valid & lk_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= count_next < 2'(DEPTH);
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop) begin
        read_ptr <= ~read_ptr;
      end
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;
    logic [FIELDS_W-1:0] fields;

    egr_clock_gate u_entry_gate (
      .clk(clk),
      .en(push && write_ptr == 1'(e)),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields <= fields_in;
    end

    assign entry[e] = fields;
  end

  assign {lk_group, lk_handle, lk_ncells, lk_class, lk_zero} = entry[read_ptr];

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      st_dsc_accept <= 1'b0;
      st_dsc_zero <= 1'b0;
    end else begin
      st_dsc_accept <= push;
      st_dsc_zero <= push & zero_in;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 2'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || count != 2'(DEPTH) || pop);

endmodule

module egr_copy_alloc
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  // no register here is wide enough for a clock gate
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // group table result
  input  logic ga_valid,
  output logic ga_ready,
  input  logic [PORTS-1:0] ga_mask,
  input  logic [HANDLE_W-1:0] ga_handle,
  input  logic [CELL_W-1:0] ga_ncells,
  input  logic [CLASS_W-1:0] ga_class,

  // context open
  input  logic [CONTEXTS-1:0] ctx_free,
  output logic ca_open,
  output logic [CTX_W-1:0] ca_ctx,
  output logic ca_last,
  output logic [PORT_W-1:0] ca_port,
  output logic [HANDLE_W-1:0] ca_handle,
  output logic [CELL_W-1:0] ca_ncells,
  output logic [CLASS_W-1:0] ca_class,
  output logic [COPIES_W-1:0] ca_copies,

  // release of a descriptor without copies
  output logic ca_rel_valid,
  output logic [HANDLE_W-1:0] ca_rel_handle,
  input  logic rel_can_take,

  // status
  output logic st_empty_mask
);

  // ports of the descriptor at the head that already have a context
  logic [PORTS-1:0] opened;
  logic [PORTS-1:0] remaining;
  logic [PORTS-1:0] port_bit;
  logic empty;
  logic any_free;

  assign remaining = ga_mask & ~opened;
  assign port_bit = remaining & ~(remaining - 1'b1);
  assign empty = ga_mask == '0;
  assign any_free = ctx_free != '0;

  // lowest set port, lowest free context
  always_comb begin
    ca_port = '0;
    for (int q = PORTS - 1; q >= 0; q--) begin
      if (remaining[q]) begin
        ca_port = PORT_W'(q);
      end
    end
    ca_ctx = '0;
    for (int c = CONTEXTS - 1; c >= 0; c--) begin
      if (ctx_free[c]) begin
        ca_ctx = CTX_W'(c);
      end
    end
    ca_copies = '0;
    for (int q = 0; q < PORTS; q++) begin
      ca_copies = ca_copies + COPIES_W'(ga_mask[q]);
    end
  end

  // one copy a cycle
  assign ca_open = ~rst & ga_valid & ~empty & any_free;
  assign ca_last = remaining == port_bit;
  assign ca_handle = ga_handle;
  assign ca_ncells = ga_ncells;
  assign ca_class = ga_class;

  // an empty mask goes straight to the release queue
  assign ca_rel_valid = ~rst & ga_valid & empty & rel_can_take;
  assign ca_rel_handle = ga_handle;

  assign ga_ready = (ca_open & ca_last) | ca_rel_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      opened <= '0;
      st_empty_mask <= 1'b0;
    end else begin
      if (ca_open) begin
        opened <= ca_last ? '0 : opened | port_bit;
      end
      st_empty_mask <= ca_rel_valid;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !ga_valid || (opened & ~ga_mask) == '0);

endmodule

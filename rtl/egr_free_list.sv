module egr_free_list
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic pop,
  output logic [ENTRY_W-1:0] head,
  output logic not_empty,
  output logic [ENTRY_W:0] count
);

  logic [ENTRY_W-1:0] read_ptr;
  logic [ENTRY_W-1:0] write_ptr;
  logic first_pass;
  logic [ENTRY_W-1:0] slot [ENTRIES];

  // The list holds 0 to 127 after reset without resetting the slots: in the
  // first pass of the read pointer every slot is read before it is written,
  // so the pointer itself is the entry.
  assign head = first_pass ? read_ptr : slot[read_ptr];

  // slots
  for (genvar s = 0; s < ENTRIES; s++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_W-1:0] entry;

    egr_clock_gate u_slot_gate (
      .clk(clk),
      .en(push && write_ptr == ENTRY_W'(s)),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
    end

    assign slot[s] = entry;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      first_pass <= 1'b1;
    end else begin
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (pop && read_ptr == ENTRY_W'(ENTRIES - 1)) begin
        first_pass <= 1'b0;
      end
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // count and its non-zero flag, with the late pop applied last
  logic [ENTRY_W:0] count_kept;
  logic [ENTRY_W:0] count_popped;

  assign count_kept = count + (ENTRY_W + 1)'(push);
  assign count_popped = count_kept - 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= (ENTRY_W + 1)'(ENTRIES);
      not_empty <= 1'b1;
    end else if (pop) begin
      count <= count_popped;
      not_empty <= count_popped != '0;
    end else begin
      count <= count_kept;
      not_empty <= count_kept != '0;
    end
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst !== 1'b0) not_empty == (count != '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) count[ENTRY_W-1:0] == write_ptr - read_ptr);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !pop || not_empty);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !push || count != (ENTRY_W + 1)'(ENTRIES));

endmodule

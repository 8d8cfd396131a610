module egr_port_ring
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [ENTRY_W-1:0] push_entry,
  input  logic pop,
  input  logic [ENTRIES-1:0] filled,
  output logic ready,
  output logic [ENTRY_W-1:0] head
);

  localparam int PTR_W = $clog2(RING_DEPTH);
  localparam int LOW = 16;
  localparam int HIGH = ENTRIES / LOW;

  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0] count;
  logic [RING_DEPTH-1:0][ENTRY_W-1:0] slot;
  logic occupied;
  logic several;

  assign occupied = count != '0;
  assign several = count > (PTR_W + 1)'(1);

  // pointers, with the late pop choosing between values prepared without it
  logic [PTR_W-1:0] read_next;
  logic [PTR_W:0] count_popped;
  logic [PTR_W:0] count_kept;

  assign read_next = read_ptr + PTR_W'(1);
  assign count_popped = push ? count : count - (PTR_W + 1)'(1);
  assign count_kept = push ? count + (PTR_W + 1)'(1) : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      read_ptr <= pop ? read_next : read_ptr;
      count <= pop ? count_popped : count_kept;
    end
  end

  // ring slots
  for (genvar j = 0; j < RING_DEPTH; j++) begin : g_slot
    logic slot_clk;
    logic [ENTRY_W-1:0] entry;

    egr_clock_gate u_slot_gate (
      .clk(clk),
      .en(push & (write_ptr == PTR_W'(j))),
      .test_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push_entry;
    end

    assign slot[j] = entry;
  end

  // The head entry is kept in its own register, in binary for the read
  // address and decoded in two one-hot groups for the filled lookup, so
  // that the output pick starts from flops.
  logic [ENTRY_W-1:0] popped_head;
  logic [ENTRY_W-1:0] kept_head;
  logic [HIGH-1:0] head_high;
  logic [LOW-1:0] head_low;
  logic [HIGH-1:0] popped_high;
  logic [LOW-1:0] popped_low;
  logic [HIGH-1:0] kept_high;
  logic [LOW-1:0] kept_low;

  assign popped_head = several ? slot[read_next] : push_entry;
  assign kept_head = occupied ? head : push_entry;

  for (genvar i = 0; i < HIGH; i++) begin : g_high
    assign popped_high[i] = popped_head[ENTRY_W-1:4] == 3'(i);
    assign kept_high[i] = occupied ? head_high[i] : push_entry[ENTRY_W-1:4] == 3'(i);
  end

  for (genvar i = 0; i < LOW; i++) begin : g_low
    assign popped_low[i] = popped_head[3:0] == 4'(i);
    assign kept_low[i] = occupied ? head_low[i] : push_entry[3:0] == 4'(i);
  end

  always_ff @(posedge clk) begin
    head <= pop ? popped_head : kept_head;
    head_high <= pop ? popped_high : kept_high;
    head_low <= pop ? popped_low : kept_low;
  end

  // head filled
  logic [HIGH-1:0] group_filled;

  for (genvar i = 0; i < HIGH; i++) begin : g_group
    assign group_filled[i] = (head_low & filled[LOW*i +: LOW]) != '0;
  end

  assign ready = occupied & ((head_high & group_filled) != '0);

  a_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && !pop && count == (PTR_W + 1)'(RING_DEPTH)));

  a_pop_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !pop || ready);

endmodule

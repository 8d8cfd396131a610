module egr_group_table
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // lookup from descriptor intake
  input  logic lk_valid,
  output logic lk_ready,
  input  logic [GROUP_W-1:0] lk_group,
  input  logic [HANDLE_W-1:0] lk_handle,
  input  logic [CELL_W-1:0] lk_ncells,
  input  logic [CLASS_W-1:0] lk_class,
  input  logic lk_zero,

  // register access
  input  logic gt_req,
  input  logic gt_write,
  input  logic [7:0] gt_index,
  input  logic [31:0] gt_wdata,
  output logic [31:0] gt_rdata,
  output logic gt_done,

  // result to the copy allocator
  output logic ga_valid,
  input  logic ga_ready,
  output logic [PORTS-1:0] ga_mask,
  output logic [HANDLE_W-1:0] ga_handle,
  output logic [CELL_W-1:0] ga_ncells,
  output logic [CLASS_W-1:0] ga_class
);

  localparam int DEPTH = 3;
  localparam int RESULT_W = PORTS + HANDLE_W + CELL_W + CLASS_W;

  // A lookup enters the macro only when the result buffer has room for it
  // and for the one still in the macro, counted without this cycle's pop, so
  // that lk_ready comes from registers.
  logic lookup;
  logic [1:0] count;
  logic read_valid;

  assign lk_ready = ~rst & ~gt_req & (2'(read_valid) + count <= 2'(DEPTH - 1));
  assign lookup = lk_valid & lk_ready;

  // macro port, a register access takes it for its cycle
  logic [31:0] word;

  egr_sp_256x32 u_ram (
    .clk(clk),
    .ce(lookup | gt_req),
    .we(gt_req & gt_write),
    .addr(gt_req ? gt_index : lk_group[GROUP_W-1:2]),
    .wdata(gt_wdata),
    .rdata(word)
  );

  assign gt_rdata = word;

  always_ff @(posedge clk) begin
    if (rst) begin
      gt_done <= 1'b0;
    end else begin
      gt_done <= gt_req;
    end
  end

  // fields beside the macro read
  logic read_clk;
  logic [1:0] read_lane;
  logic read_zero;
  logic [HANDLE_W-1:0] read_handle;
  logic [CELL_W-1:0] read_ncells;
  logic [CLASS_W-1:0] read_class;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= lookup;
    end
  end

  egr_clock_gate u_read_gate (
    .clk(clk),
    .en(lookup),
    .test_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_lane <= lk_group[1:0];
    read_zero <= lk_zero;
    read_handle <= lk_handle;
    read_ncells <= lk_ncells;
    read_class <= lk_class;
  end

  // port mask of the group, forced empty for a descriptor without cells
  logic [PORTS-1:0] mask;

  assign mask = read_zero ? '0 : word[8 * read_lane +: PORTS];

  // Result buffer, shifting toward entry 0 so that ga_* come straight from
  // registers into the copy allocator.
  logic pop;
  logic [1:0] write_index;
  logic [RESULT_W-1:0] result_in;
  logic [DEPTH-1:0][RESULT_W-1:0] result;

  assign ga_valid = count != '0;
  assign pop = ga_valid & ga_ready;
  assign write_index = count - 2'(pop);
  assign result_in = {mask, read_handle, read_ncells, read_class};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 2'(read_valid) - 2'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_result
    logic result_clk;
    logic write_here;
    logic [RESULT_W-1:0] fields;

    assign write_here = read_valid && write_index == 2'(e);

    egr_clock_gate u_result_gate (
      .clk(clk),
      .en(pop | write_here),
      .test_en(scan_en),
      .gclk(result_clk)
    );

    if (e == DEPTH - 1) begin : g_last
      always_ff @(posedge result_clk) begin
        fields <= result_in;
      end
    end else begin : g_inner
      always_ff @(posedge result_clk) begin
        fields <= write_here ? result_in : result[e + 1];
      end
    end

    assign result[e] = fields;
  end

  assign {ga_mask, ga_handle, ga_ncells, ga_class} = result[0];

  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= 2'(DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !read_valid || count != 2'(DEPTH) || pop);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(lookup && gt_req));

endmodule

module egr_reorder
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic rdret_valid,
  input  logic [ENTRY_W-1:0] rdret_tag,
  input  logic [DATA_W-1:0] rdret_data,

  input  logic al_valid,
  input  logic [ENTRY_W-1:0] al_entry,
  input  logic [COPIES_W-1:0] al_share,
  input  logic al_sop,
  input  logic al_eop,
  input  logic [HANDLE_W-1:0] al_handle,
  input  logic [COPIES_W-1:0] al_copies,

  output logic [ENTRIES-1:0] filled,
  input  logic rd_valid,
  input  logic [ENTRY_W-1:0] rd_entry,
  output logic [DATA_W-1:0] rd_data,
  output logic rd_sop,
  output logic rd_eop,
  output logic [HANDLE_W-1:0] rd_handle,
  output logic [COPIES_W-1:0] rd_copies,

  output logic fr_valid,
  output logic [ENTRY_W-1:0] fr_entry,
  output logic st_bad_tag
);

  localparam int STATE_W = 2 + HANDLE_W + COPIES_W;

  // return input register
  logic return_valid;
  logic [ENTRY_W-1:0] return_tag;
  logic [SLICES-1:0][SLICE_W-1:0] return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= rdret_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= rdret_tag;
  end

  // tag check
  logic [ENTRIES-1:0] outstanding;
  logic return_hit;
  logic write_en;

  assign return_hit = outstanding[return_tag];
  assign write_en = return_valid & return_hit & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_bad_tag <= 1'b0;
    end else begin
      st_bad_tag <= return_valid & ~return_hit;
    end
  end

  // read stage, one cycle behind the output pick
  logic read_valid;
  logic [ENTRY_W-1:0] read_entry;
  logic [SLICES-1:0][SLICE_W-1:0] macro_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= rd_entry;
  end

  // slice input and read data registers
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic input_clk;
    logic read_clk;
    logic [SLICE_W-1:0] input_word;
    logic [SLICE_W-1:0] read_word;

    egr_clock_gate u_input_gate (
      .clk(clk),
      .en(rdret_valid),
      .test_en(scan_en),
      .gclk(input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_word <= rdret_data[s*SLICE_W +: SLICE_W];
    end

    assign return_data[s] = input_word;

    egr_clock_gate u_read_gate (
      .clk(clk),
      .en(read_valid),
      .test_en(scan_en),
      .gclk(read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_word <= macro_data[s];
    end

    assign rd_data[s*SLICE_W +: SLICE_W] = read_word;
  end

  // reorder macros, one 64-bit slice each
  egr_rf_128x64 u_slice0 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[0]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[0]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice1 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[1]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[1]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice2 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[2]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[2]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice3 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[3]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[3]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice4 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[4]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[4]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice5 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[5]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[5]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice6 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[6]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[6]),
    .wmask({SLICE_W{1'b1}})
  );

  egr_rf_128x64 u_slice7 (
    .clk(clk),
    .ren(rd_valid),
    .raddr(rd_entry),
    .rdata(macro_data[7]),
    .wen(write_en),
    .waddr(return_tag),
    .wdata(return_data[7]),
    .wmask({SLICE_W{1'b1}})
  );

  // entry state and share counts
  logic [ENTRIES-1:0][STATE_W-1:0] entry_state;
  logic [ENTRIES-1:0][COPIES_W-1:0] share;
  logic [COPIES_W-1:0] read_share;
  logic last_read;

  assign read_share = share[read_entry];
  assign last_read = read_share == COPIES_W'(1);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic allocate;
    logic consume;
    logic state_clk;
    logic share_clk;
    logic [STATE_W-1:0] state;
    logic [COPIES_W-1:0] count;

    assign allocate = al_valid & (al_entry == ENTRY_W'(e));
    assign consume = read_valid & (read_entry == ENTRY_W'(e));

    egr_clock_gate u_state_gate (
      .clk(clk),
      .en(allocate),
      .test_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge state_clk) begin
      state <= {al_sop, al_eop, al_handle, al_copies};
    end

    assign entry_state[e] = state;

    egr_clock_gate u_share_gate (
      .clk(clk),
      .en(allocate | consume),
      .test_en(scan_en),
      .gclk(share_clk)
    );

    always_ff @(posedge share_clk) begin
      if (allocate) begin
        count <= al_share;
      end else begin
        count <= read_share - COPIES_W'(1);
      end
    end

    assign share[e] = count;
  end

  // outstanding and filled flags
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else begin
      if (al_valid) begin
        outstanding[al_entry] <= 1'b1;
      end
      if (write_en) begin
        outstanding[return_tag] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      if (write_en) begin
        filled[return_tag] <= 1'b1;
      end
      if (read_valid & last_read) begin
        filled[read_entry] <= 1'b0;
      end
    end
  end

  // cell state beside the read data
  logic side_clk;

  egr_clock_gate u_side_gate (
    .clk(clk),
    .en(read_valid),
    .test_en(scan_en),
    .gclk(side_clk)
  );

  always_ff @(posedge side_clk) begin
    {rd_sop, rd_eop, rd_handle, rd_copies} <= entry_state[read_entry];
  end

  // free after the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      fr_valid <= 1'b0;
    end else begin
      fr_valid <= read_valid & last_read;
    end
  end

  always_ff @(posedge clk) begin
    fr_entry <= read_entry;
  end

  // invariants
  a_alloc_free : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !al_valid || (!outstanding[al_entry] && !filled[al_entry] && al_share != '0));

  a_read_filled : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !rd_valid || filled[rd_entry]);

  a_no_collision : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(write_en && rd_valid && return_tag == rd_entry));

  a_share_underflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !read_valid || read_share != '0);

endmodule

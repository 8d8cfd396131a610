module egr_refcount
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic cd_valid,
  input  logic [HANDLE_W-1:0] cd_handle,
  input  logic [COPIES_W-1:0] cd_copies,

  input  logic ca_rel_valid,
  input  logic [HANDLE_W-1:0] ca_rel_handle,
  output logic rel_can_take,

  output logic rel_valid,
  output logic [HANDLE_W-1:0] rel_handle,
  output logic clear_done,
  output logic st_release
);

  localparam int WORD_W = 64;
  localparam int ADDR_W = 7;
  localparam int NIBBLES = WORD_W / 4;
  localparam int QUEUE = 4;

  function automatic logic [3:0] nibble_of(input logic [WORD_W-1:0] word, input logic [NIBBLES-1:0] select);
    logic [3:0] count;
    count = '0;
    for (int n = 0; n < NIBBLES; n++) begin
      count = count | (word[4*n +: 4] & {4{select[n]}});
    end
    return count;
  endfunction

  // memory clear after reset, word i in the i-th cycle
  logic [ADDR_W-1:0] clear_addr;
  logic clearing;

  assign clearing = ~clear_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_addr <= clear_addr + ADDR_W'(1);
      if (clear_addr == '1) begin
        clear_done <= 1'b1;
      end
    end
  end

  // event stage
  logic [NIBBLES-1:0] event_nibble;
  logic same_word;

  for (genvar n = 0; n < NIBBLES; n++) begin : g_decode
    assign event_nibble[n] = cd_handle[3:0] == 4'(n);
  end

  // update stage registers
  logic update_valid;
  logic [HANDLE_W-1:0] update_handle;
  logic [COPIES_W-1:0] update_others;
  logic [NIBBLES-1:0] update_nibble;
  logic [1:0] update_bank;
  logic update_forward;

  // The word written in the update stage is forwarded to the next event on
  // that word, and its macro read is suppressed because it would collide
  // with the write.
  assign same_word = update_valid & (cd_handle[HANDLE_W-1:4] == update_handle[HANDLE_W-1:4]);

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= cd_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_handle <= cd_handle;
    update_others <= cd_copies - COPIES_W'(1);
    update_nibble <= event_nibble;
    update_bank <= {cd_handle[HANDLE_W-1], ~cd_handle[HANDLE_W-1]};
    update_forward <= same_word;
  end

  // count memories
  logic [1:0] read_en;
  logic [1:0] write_en;
  logic [1:0][WORD_W-1:0] bank_word;
  logic [ADDR_W-1:0] write_addr;
  logic [WORD_W-1:0] write_data;
  logic [WORD_W-1:0] write_mask;
  logic [WORD_W-1:0] nibble_mask;
  logic [3:0] count_next;

  assign read_en[0] = cd_valid & ~cd_handle[HANDLE_W-1] & ~same_word;
  assign read_en[1] = cd_valid & cd_handle[HANDLE_W-1] & ~same_word;

  for (genvar n = 0; n < NIBBLES; n++) begin : g_mask
    assign nibble_mask[4*n +: 4] = {4{update_nibble[n]}};
  end

  assign write_en[0] = clearing | (update_valid & update_bank[0]);
  assign write_en[1] = clearing | (update_valid & update_bank[1]);
  assign write_addr = clearing ? clear_addr : update_handle[HANDLE_W-2:4];
  assign write_data = {NIBBLES{count_next & {4{~clearing}}}};
  assign write_mask = clearing ? {WORD_W{1'b1}} : nibble_mask;

  egr_rf_128x64 u_bank0 (
    .clk(clk),
    .ren(read_en[0]),
    .raddr(cd_handle[HANDLE_W-2:4]),
    .rdata(bank_word[0]),
    .wen(write_en[0]),
    .waddr(write_addr),
    .wdata(write_data),
    .wmask(write_mask)
  );

  egr_rf_128x64 u_bank1 (
    .clk(clk),
    .ren(read_en[1]),
    .raddr(cd_handle[HANDLE_W-2:4]),
    .rdata(bank_word[1]),
    .wen(write_en[1]),
    .waddr(write_addr),
    .wdata(write_data),
    .wmask(write_mask)
  );

  // read-modify-write, one cycle
  logic [WORD_W-1:0] forward_word;
  logic [3:0] forward_count;
  logic [WORD_W-1:0] read_word;
  logic [WORD_W-1:0] word;
  logic [3:0] count;
  logic release_done;

  assign read_word = (bank_word[0] & {WORD_W{update_bank[0]}}) | (bank_word[1] & {WORD_W{update_bank[1]}});
  assign word = update_forward ? forward_word : read_word;
  assign count = update_forward ? forward_count : nibble_of(read_word, update_nibble);
  assign count_next = (count == 4'd0) ? update_others : count - 4'd1;
  assign release_done = update_valid & ((count == 4'd0) ? update_others == '0 : count == 4'd1);

  // The forwarding register keeps the whole written word, and beside it the
  // nibble that the next event will read, so that a forwarded count skips
  // the nibble multiplexer.
  logic forward_clk;

  egr_clock_gate u_forward_gate (
    .clk(clk),
    .en(update_valid),
    .test_en(scan_en),
    .gclk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= (word & ~nibble_mask) | ({NIBBLES{count_next}} & nibble_mask);
    forward_count <= (event_nibble == update_nibble) ? count_next : nibble_of(word, event_nibble);
  end

  // release queue, head in slot 0
  logic [QUEUE-1:0] queue_valid;
  logic [QUEUE-1:0][HANDLE_W-1:0] queue_handle;
  logic [QUEUE-1:0] shifted_valid;
  logic [QUEUE-1:0] target;
  logic [QUEUE-1:0] load;
  logic offer;
  logic push;
  logic pop;
  logic [HANDLE_W-1:0] push_handle;

  // A copy-done event in the update stage keeps the allocator out, so the
  // handle to push is chosen by update_valid rather than by the late count.
  assign rel_can_take = ~rst & ~queue_valid[QUEUE-1] & ~update_valid;
  assign offer = update_valid | ca_rel_valid;
  assign push = release_done | (ca_rel_valid & rel_can_take);
  assign push_handle = update_valid ? update_handle : ca_rel_handle;
  assign pop = queue_valid[0];
  assign shifted_valid = pop ? queue_valid >> 1 : queue_valid;

  always_comb begin
    target[0] = ~shifted_valid[0];
    for (int i = 1; i < QUEUE; i++) begin
      target[i] = ~shifted_valid[i] & shifted_valid[i-1];
    end
  end

  assign load = target & {QUEUE{offer}};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | (target & {QUEUE{push}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_handle[0] <= '0;
    end else if (load[0]) begin
      queue_handle[0] <= push_handle;
    end else if (pop) begin
      queue_handle[0] <= queue_handle[1];
    end
  end

  for (genvar i = 1; i < QUEUE - 1; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (load[i]) begin
        queue_handle[i] <= push_handle;
      end else if (pop) begin
        queue_handle[i] <= queue_handle[i+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load[QUEUE-1]) begin
      queue_handle[QUEUE-1] <= push_handle;
    end
  end

  assign rel_valid = queue_valid[0];
  assign rel_handle = queue_handle[0];
  assign st_release = rel_valid;

  // invariants
  a_no_collision0 : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_en[0] && write_en[0] && cd_handle[HANDLE_W-2:4] == write_addr));

  a_no_collision1 : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_en[1] && write_en[1] && cd_handle[HANDLE_W-2:4] == write_addr));

  a_no_event_in_clear : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !cd_valid || clear_done);

  a_copies : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !cd_valid || cd_copies != '0);

  a_queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && queue_valid[QUEUE-1] && !pop));

  a_one_push : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(release_done && ca_rel_valid && rel_can_take));

endmodule

`timescale 1ns/1ps

module egr_tb_qm (
  output logic dsc_valid,
  output logic [63:0] dsc_data,
  input  logic dsc_ready,
  input  logic rel_valid,
  input  logic [11:0] rel_handle
);

  import egr_ref_model_pkg::*;

  typedef struct {
    int handle;
    int ncells;
    int group;
    int class_code;
    bit [30:0] reserved;
  } descriptor_t;

  egr_ref_model model;

  descriptor_t queue [$];

  // percentage of cycles in which a waiting descriptor is not offered, or an offer is taken back
  int gap_percent = 0;
  int withdraw_percent = 0;
  bit paused = 1'b0;

  bit taken = 1'b0;
  longint accepted = 0;
  longint last_accept = 0;
  int next_handle = 0;
  bit random_handles = 1'b0;

  initial begin
    dsc_valid = 1'b0;
    dsc_data = '0;
  end

  function automatic int allocate_handle();
    if (random_handles) begin
      for (int i = 0; i < 16; i++) begin
        int handle;
        handle = $urandom_range(4095, 0);
        if (model.handle_free(handle)) begin
          return handle;
        end
      end
    end
    for (int i = 0; i < HANDLES; i++) begin
      int handle;
      handle = (next_handle + i) % HANDLES;
      if (model.handle_free(handle)) begin
        next_handle = (handle + 1) % HANDLES;
        return handle;
      end
    end
    return -1;
  endfunction

  function automatic void push(int handle, int ncells, int group, int class_code = 0, bit [30:0] reserved = '0);
    descriptor_t item;
    model.reserve(handle);
    item.handle = handle;
    item.ncells = ncells;
    item.group = group;
    item.class_code = class_code;
    item.reserved = reserved;
    queue.push_back(item);
  endfunction

  function automatic bit [63:0] encode(descriptor_t item);
    bit [63:0] data;
    data[11:0] = item.handle[11:0];
    data[19:12] = item.ncells[7:0];
    data[29:20] = item.group[9:0];
    data[32:30] = item.class_code[2:0];
    data[63:33] = item.reserved;
    return data;
  endfunction

  // An offer normally stays until it is taken. Withdrawn offers and noise on dsc_data between transfers
  // are allowed by the interface, so the random run uses them.
  function automatic void drive(longint now);
    if (dsc_valid && !taken && !(withdraw_percent > 0 && $urandom_range(99, 0) < withdraw_percent)) begin
      return;
    end
    taken = 1'b0;
    dsc_valid = 1'b0;
    if (withdraw_percent > 0) begin
      dsc_data = {$urandom(), $urandom()};
    end
    if (queue.size() == 0 || paused) begin
      return;
    end
    if (gap_percent > 0 && $urandom_range(99, 0) < gap_percent) begin
      return;
    end
    dsc_valid = 1'b1;
    dsc_data = encode(queue[0]);
  endfunction

  function automatic void sample(longint now);
    descriptor_t item;
    if ($isunknown(dsc_ready)) begin
      model.fail("dsc_ready is unknown");
      return;
    end
    if (!(dsc_valid && dsc_ready && !taken)) begin
      return;
    end
    item = queue.pop_front();
    model.accept(item.handle, item.ncells, item.group);
    accepted++;
    last_accept = now;
    taken = 1'b1;
  endfunction

  function automatic void sample_release(longint now);
    if ($isunknown(rel_valid)) begin
      model.fail("rel_valid is unknown");
      return;
    end
    if (!rel_valid) begin
      return;
    end
    if ($isunknown(rel_handle)) begin
      model.fail("rel_handle is unknown");
      return;
    end
    model.release_seen(rel_handle);
  endfunction

endmodule

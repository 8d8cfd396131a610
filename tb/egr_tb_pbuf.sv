`timescale 1ns/1ps

module egr_tb_pbuf (
  input  logic rdreq_valid,
  input  logic [11:0] rdreq_handle,
  input  logic [7:0] rdreq_cell,
  input  logic [6:0] rdreq_tag,
  output logic rdret_valid,
  output logic [6:0] rdret_tag,
  output logic [511:0] rdret_data
);

  import egr_ref_model_pkg::*;

  typedef struct {
    int tag;
    int handle;
    int cell_index;
    longint requested;
    longint due;
    bit [511:0] data;
    bit stale;
  } read_t;

  typedef struct {
    int tag;
    bit [511:0] data;
  } inject_t;

  egr_ref_model model;

  read_t pending [$];
  bit outstanding [128];

  // latency in cycles from the request's sample to the return's sample
  int latency_min = 16;
  int latency_max = 96;

  // hold keeps every return back except directed ones
  bit hold = 1'b0;
  bit window_hold = 1'b0;
  bit count_stale = 1'b0;
  bit count_injected = 1'b1;
  int directed [$];
  inject_t inject [$];

  longint requests = 0;
  longint returns = 0;
  longint stale_counted = 0;

  // when each tag last came back from before a core reset, and how soon a new read took it
  longint stale_time [128];
  int reused = 0;
  longint reuse_gap = -1;

  initial begin
    rdret_valid = 1'b0;
    rdret_tag = '0;
    rdret_data = '0;
    for (int i = 0; i < 128; i++) begin
      outstanding[i] = 1'b0;
      stale_time[i] = -1;
    end
  end

  function automatic void deliver(int index, longint now);
    read_t item;
    item = pending[index];
    pending.delete(index);
    rdret_valid = 1'b1;
    rdret_tag = item.tag[6:0];
    rdret_data = item.data;
    returns++;
    if (item.stale) begin
      stale_time[item.tag] = now;
      if (count_stale) begin
        model.count_bad_tag();
        stale_counted++;
      end
    end else begin
      outstanding[item.tag] = 1'b0;
      model.note_return(item.handle, item.cell_index);
    end
  endfunction

  function automatic void drive(longint now);
    int chosen;
    rdret_valid = 1'b0;
    if (window_hold) begin
      return;
    end

    // raw returns first
    if (inject.size() > 0) begin
      inject_t item;
      item = inject.pop_front();
      rdret_valid = 1'b1;
      rdret_tag = item.tag[6:0];
      rdret_data = item.data;
      if (count_injected) begin
        model.count_bad_tag();
      end
      return;
    end

    // directed tags in the order given
    if (directed.size() > 0) begin
      int tag;
      tag = directed.pop_front();
      foreach (pending[i]) begin
        if (pending[i].tag == tag && !pending[i].stale) begin
          deliver(i, now);
          return;
        end
      end
      model.fail($sformatf("bench directed return of tag %0d, which is not pending", tag));
      return;
    end

    // due returns from before a core reset go first, then the earliest due
    chosen = -1;
    foreach (pending[i]) begin
      if (pending[i].stale && pending[i].due <= now) begin
        chosen = i;
        break;
      end
    end
    if (chosen < 0 && !hold) begin
      longint best;
      best = now + 1;
      foreach (pending[i]) begin
        if (pending[i].due <= now && pending[i].due < best) begin
          best = pending[i].due;
          chosen = i;
        end
      end
    end
    if (chosen >= 0) begin
      deliver(chosen, now);
    end
  endfunction

  function automatic void sample(longint now);
    read_t item;
    if ($isunknown(rdreq_valid)) begin
      model.fail("rdreq_valid is unknown");
      return;
    end
    if (!rdreq_valid) begin
      return;
    end
    if ($isunknown({rdreq_handle, rdreq_cell, rdreq_tag})) begin
      model.fail("read request fields are unknown");
      return;
    end
    requests++;
    if (outstanding[rdreq_tag]) begin
      model.fail($sformatf("read tag %0d issued again before its return", rdreq_tag));
    end
    foreach (pending[i]) begin
      if (pending[i].stale && pending[i].tag == int'(rdreq_tag)) begin
        model.fail($sformatf("bench still holds a return from before the reset for tag %0d", rdreq_tag));
      end
    end
    if (stale_time[rdreq_tag] >= 0) begin
      if (reuse_gap < 0 || now - stale_time[rdreq_tag] < reuse_gap) begin
        reuse_gap = now - stale_time[rdreq_tag];
      end
      stale_time[rdreq_tag] = -1;
      reused++;
    end
    model.read_request(rdreq_handle, rdreq_cell);
    item.tag = rdreq_tag;
    item.handle = rdreq_handle;
    item.cell_index = rdreq_cell;
    item.requested = now;
    item.due = now + $urandom_range(latency_max, latency_min);
    item.data = model.cell_data(rdreq_handle, rdreq_cell);
    item.stale = 1'b0;
    pending.push_back(item);
    outstanding[rdreq_tag] = 1'b1;
  endfunction

  // reads issued before a core reset still come back
  function automatic void mark_stale();
    foreach (pending[i]) begin
      pending[i].stale = 1'b1;
    end
    for (int i = 0; i < 128; i++) begin
      outstanding[i] = 1'b0;
      stale_time[i] = -1;
    end
    directed.delete();
    reused = 0;
    reuse_gap = -1;
  endfunction

  // Returns of reads from before a core reset, each latency cycles after its request. One that would come
  // before cycle first is sent at once instead, while the block still ignores returns.
  function automatic int age_stale(int latency, longint first, longint now);
    int late;
    late = 0;
    foreach (pending[i]) begin
      if (pending[i].stale) begin
        pending[i].due = pending[i].requested + latency;
        if (pending[i].due < first) begin
          pending[i].due = now;
        end else begin
          late++;
        end
      end
    end
    return late;
  endfunction

  // returns of reads from before a core reset, spread from first to last in request order; gives the
  // longest latency that results
  function automatic longint spread_stale(longint first, longint last);
    int count;
    int index;
    longint longest;
    count = 0;
    foreach (pending[i]) begin
      if (pending[i].stale) begin
        count++;
      end
    end
    index = 0;
    longest = 0;
    foreach (pending[i]) begin
      if (pending[i].stale) begin
        pending[i].due = first + (count > 1 ? (last - first) * index / (count - 1) : 0);
        if (pending[i].due - pending[i].requested > longest) begin
          longest = pending[i].due - pending[i].requested;
        end
        index++;
      end
    end
    return longest;
  endfunction

  function automatic int stale_count();
    int total;
    total = 0;
    foreach (pending[i]) begin
      if (pending[i].stale) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int tag_of(int handle, int cell_index);
    foreach (pending[i]) begin
      if (!pending[i].stale && pending[i].handle == handle && pending[i].cell_index == cell_index) begin
        return pending[i].tag;
      end
    end
    return -1;
  endfunction

  function automatic int live_count();
    int total;
    total = 0;
    foreach (pending[i]) begin
      if (!pending[i].stale) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic bit busy();
    return pending.size() > 0 || inject.size() > 0 || directed.size() > 0;
  endfunction

  function automatic void inject_return(int tag, bit [511:0] data);
    inject_t item;
    item.tag = tag;
    item.data = data;
    inject.push_back(item);
  endfunction

endmodule

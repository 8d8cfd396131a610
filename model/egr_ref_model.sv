package egr_ref_model_pkg;

  localparam int PORTS = 8;
  localparam int HANDLES = 4096;
  localparam int GROUP_WORDS = 256;
  localparam int CREDITS = 32;

  typedef enum int {
    HANDLE_FREE,
    HANDLE_QUEUED,
    HANDLE_FLIGHT,
    HANDLE_DONE
  } handle_state_t;

  typedef struct {
    int handle;
    int cell_index;
  } cell_ref_t;

  typedef struct {
    int handle;
    longint due;
  } release_due_t;

  typedef struct {
    int port;
    int handle;
    int cell_index;
    longint due;
  } cell_due_t;

  class egr_ref_model;

    longint now;
    int errors;
    int error_limit;
    string name;

    // group table as written by software
    bit [31:0] group_word [GROUP_WORDS];
    bit group_written [GROUP_WORDS];

    // handle state
    handle_state_t state [HANDLES];
    int unsigned serial [HANDLES];
    int ncells [HANDLES];
    int copies [HANDLES];
    int copies_left [HANDLES];
    bit [7:0] mask [HANDLES];
    longint accept_time [HANDLES];
    longint done_time [HANDLES];
    bit empty_release [HANDLES];
    int unsigned read_count [int];
    longint return_time [int];
    longint latency_of [int];
    int open_handles;

    // expected cells of every port, in order
    cell_ref_t port_queue [PORTS][$];

    // copy-done releases due at the pins
    release_due_t release_due [$];

    // unicast cells returned while next in order on their port
    cell_due_t cell_due [$];

    // counts since the last core reset, as the registers keep them
    int unsigned dsc_count;
    int unsigned read_total;
    int unsigned cell_total;
    int unsigned release_total;
    int unsigned empty_count;
    int unsigned zero_count;
    int unsigned bad_tag_count;
    int unsigned crd_rsvd_count;
    int unsigned crd_bad_count;
    int unsigned port_cells [PORTS];
    bit [3:0] error_bits;

    // end cells and releases in order, for directed cases that arrange them
    longint end_time_log [$];
    int end_handle_log [$];
    int end_port_log [$];
    longint release_time_log [$];
    int release_handle_log [$];
    bit release_empty_log [$];

    // latency of the last cell out, from its return sample
    longint last_latency;
    int last_port;
    int last_handle;
    int last_cell;

    function new(string name = "model");
      this.name = name;
      now = 0;
      errors = 0;
      error_limit = 20;
      open_handles = 0;
      for (int i = 0; i < GROUP_WORDS; i++) begin
        group_word[i] = '0;
        group_written[i] = 1'b0;
      end
      for (int h = 0; h < HANDLES; h++) begin
        state[h] = HANDLE_FREE;
        serial[h] = 0;
        ncells[h] = 0;
        copies[h] = 0;
        copies_left[h] = 0;
        mask[h] = '0;
        accept_time[h] = 0;
        done_time[h] = 0;
        empty_release[h] = 1'b0;
      end
      clear_counts();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) begin
        $display("error cycle %0d: %s", now, message);
      end
    endfunction

    function void clear_counts();
      dsc_count = 0;
      read_total = 0;
      cell_total = 0;
      release_total = 0;
      empty_count = 0;
      zero_count = 0;
      bad_tag_count = 0;
      crd_rsvd_count = 0;
      crd_bad_count = 0;
      error_bits = '0;
      for (int p = 0; p < PORTS; p++) begin
        port_cells[p] = 0;
      end
    endfunction

    // error events that the bench causes on purpose
    function void count_bad_tag();
      bad_tag_count++;
      error_bits[0] = 1'b1;
    endfunction

    function void count_crd_rsvd();
      crd_rsvd_count++;
      error_bits[2] = 1'b1;
    endfunction

    function void count_crd_bad();
      crd_bad_count++;
      error_bits[3] = 1'b1;
    endfunction

    // group table
    function void write_group(int word, bit [31:0] value);
      group_word[word] = value;
      group_written[word] = 1'b1;
    endfunction

    function bit group_known(int group);
      return group_written[group >> 2];
    endfunction

    function bit [7:0] group_mask(int group);
      bit [31:0] word;
      word = group_word[group >> 2];
      return word[8 * (group % 4) +: 8];
    endfunction

    // cell contents: word 0 names the cell, the others are hashed from it
    function bit [31:0] mix(bit [31:0] value);
      bit [31:0] x;
      x = value;
      x = x ^ (x >> 16);
      x = x * 32'h85eb_ca6b;
      x = x ^ (x >> 13);
      x = x * 32'hc2b2_ae35;
      x = x ^ (x >> 16);
      return x;
    endfunction

    function bit [511:0] cell_data(int handle, int cell_index);
      bit [511:0] data;
      bit [31:0] key;
      key = {serial[handle][11:0], handle[11:0], cell_index[7:0]};
      data[31:0] = {8'hc3, handle[11:0], cell_index[7:0], serial[handle][3:0]};
      for (int i = 1; i < 16; i++) begin
        data[32 * i +: 32] = mix(key + 32'h9e37_79b9 * i);
      end
      return data;
    endfunction

    function string describe(bit [511:0] data);
      if (data[31:24] == 8'hc3) begin
        return $sformatf("handle 0x%03h cell %0d", data[23:12], data[11:4]);
      end
      return $sformatf("unknown data 0x%08h", data[31:0]);
    endfunction

    function int key_of(int handle, int cell_index);
      return handle * 256 + cell_index;
    endfunction

    // handle life
    function bit handle_free(int handle);
      return state[handle] == HANDLE_FREE;
    endfunction

    function void reserve(int handle);
      if (state[handle] != HANDLE_FREE) begin
        fail($sformatf("bench reserved handle 0x%03h in use", handle));
      end
      state[handle] = HANDLE_QUEUED;
    endfunction

    function void accept(int handle, int cells, int group);
      bit [7:0] ports;
      if (state[handle] != HANDLE_QUEUED) begin
        fail($sformatf("descriptor handle 0x%03h accepted but not queued by the bench", handle));
        return;
      end
      if (cells != 0 && !group_known(group)) begin
        fail($sformatf("bench sent group %0d before writing its word", group));
      end
      ports = (cells == 0) ? 8'h00 : group_mask(group);
      serial[handle]++;
      state[handle] = HANDLE_FLIGHT;
      ncells[handle] = cells;
      mask[handle] = ports;
      copies[handle] = $countones(ports);
      copies_left[handle] = copies[handle];
      accept_time[handle] = now;
      empty_release[handle] = (ports == 0);
      dsc_count++;
      open_handles++;
      if (cells == 0) begin
        zero_count++;
        error_bits[1] = 1'b1;
      end
      for (int c = 0; c < cells; c++) begin
        read_count.delete(key_of(handle, c));
        return_time.delete(key_of(handle, c));
      end
      if (ports == 0) begin
        state[handle] = HANDLE_DONE;
        done_time[handle] = now;
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (ports[p]) begin
          for (int c = 0; c < cells; c++) begin
            cell_ref_t item;
            item.handle = handle;
            item.cell_index = c;
            port_queue[p].push_back(item);
          end
        end
      end
    endfunction

    function void read_request(int handle, int cell_index);
      int key;
      read_total++;
      if (state[handle] != HANDLE_FLIGHT) begin
        fail($sformatf("read of handle 0x%03h cell %0d, which is not in flight", handle, cell_index));
        return;
      end
      if (cell_index >= ncells[handle]) begin
        fail($sformatf("read of handle 0x%03h cell %0d beyond its %0d cells", handle, cell_index, ncells[handle]));
        return;
      end
      key = key_of(handle, cell_index);
      if (cell_index > 0 && !read_count.exists(key_of(handle, cell_index - 1))) begin
        fail($sformatf("read of handle 0x%03h cell %0d before any read of cell %0d", handle, cell_index, cell_index - 1));
      end
      if (!read_count.exists(key)) begin
        read_count[key] = 0;
      end
      read_count[key]++;
      if (read_count[key] > copies[handle]) begin
        fail($sformatf("handle 0x%03h cell %0d read %0d times for %0d copies", handle, cell_index, read_count[key],
                       copies[handle]));
      end
    endfunction

    // the output round robin sends a cell next in order within 12 cycles of its return
    function void note_return(int handle, int cell_index);
      return_time[key_of(handle, cell_index)] = now;
      if (state[handle] != HANDLE_FLIGHT || copies[handle] != 1) begin
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (mask[handle][p] && port_queue[p].size() > 0 && port_queue[p][0].handle == handle &&
            port_queue[p][0].cell_index == cell_index) begin
          cell_due_t due;
          due.port = p;
          due.handle = handle;
          due.cell_index = cell_index;
          due.due = now + 12;
          cell_due.push_back(due);
        end
      end
    endfunction

    function void cell_out(int port, bit sop, bit eop, bit [511:0] data);
      cell_ref_t item;
      bit [511:0] expected;
      bit expected_sop;
      bit expected_eop;
      int key;
      cell_total++;
      port_cells[port]++;
      if (port_queue[port].size() == 0) begin
        fail($sformatf("port %0d sent a cell that no packet expects (%s)", port, describe(data)));
        return;
      end
      item = port_queue[port].pop_front();
      expected = cell_data(item.handle, item.cell_index);
      expected_sop = (item.cell_index == 0);
      expected_eop = (item.cell_index == ncells[item.handle] - 1);
      if (data !== expected || sop !== expected_sop || eop !== expected_eop) begin
        fail($sformatf("port %0d expected handle 0x%03h cell %0d sop %0b eop %0b, saw %s sop %0b eop %0b%s", port,
                       item.handle, item.cell_index, expected_sop, expected_eop, describe(data), sop, eop,
                       (data[31:0] == expected[31:0] && data !== expected) ? " (payload differs)" : ""));
      end
      key = key_of(item.handle, item.cell_index);
      if (!read_count.exists(key)) begin
        fail($sformatf("port %0d sent handle 0x%03h cell %0d without a read", port, item.handle, item.cell_index));
      end
      foreach (cell_due[i]) begin
        if (cell_due[i].port == port && cell_due[i].handle == item.handle && cell_due[i].cell_index == item.cell_index) begin
          cell_due.delete(i);
          break;
        end
      end
      last_port = port;
      last_handle = item.handle;
      last_cell = item.cell_index;
      last_latency = return_time.exists(key) ? now - return_time[key] : -1;
      latency_of[key] = last_latency;
      if (expected_eop) begin
        end_time_log.push_back(now);
        end_handle_log.push_back(item.handle);
        end_port_log.push_back(port);
        copies_left[item.handle]--;
        if (copies_left[item.handle] == 0) begin
          release_due_t due;
          state[item.handle] = HANDLE_DONE;
          done_time[item.handle] = now;
          due.handle = item.handle;
          due.due = now + 2;
          release_due.push_back(due);
        end
      end
    endfunction

    // a copy-done release is at the pins exactly two cycles after the end cell
    function void release_seen(int handle);
      release_total++;
      release_time_log.push_back(now);
      release_handle_log.push_back(handle);
      release_empty_log.push_back(state[handle] == HANDLE_DONE && empty_release[handle]);
      if (state[handle] != HANDLE_DONE) begin
        fail($sformatf("release of handle 0x%03h, which has copies left or is not in flight (state %s)", handle,
                       state[handle].name()));
        return;
      end
      if (empty_release[handle]) begin
        if (done_time[handle] >= now) begin
          fail($sformatf("release of empty handle 0x%03h in its accept cycle", handle));
        end
        empty_count++;
      end else begin
        int index;
        index = -1;
        foreach (release_due[i]) begin
          if (release_due[i].handle == handle) begin
            index = i;
          end
        end
        if (index < 0) begin
          fail($sformatf("release of handle 0x%03h not expected", handle));
        end else begin
          if (release_due[index].due != now) begin
            fail($sformatf("release of handle 0x%03h %0d cycles after its last end cell, expected 2", handle,
                           now - done_time[handle]));
          end
          release_due.delete(index);
        end
      end
      state[handle] = HANDLE_FREE;
      open_handles--;
    endfunction

    function void end_sample();
      for (int i = cell_due.size() - 1; i >= 0; i--) begin
        if (cell_due[i].due < now) begin
          fail($sformatf("port %0d cell %0d of handle 0x%03h, next in order, not out 12 cycles after its return",
                         cell_due[i].port, cell_due[i].cell_index, cell_due[i].handle));
          cell_due.delete(i);
        end
      end
      while (release_due.size() > 0 && release_due[0].due < now) begin
        fail($sformatf("no release of handle 0x%03h two cycles after its last end cell", release_due[0].handle));
        state[release_due[0].handle] = HANDLE_FREE;
        open_handles--;
        void'(release_due.pop_front());
      end
    endfunction

    // packets in flight are dropped without release, the group table stays
    function void core_reset();
      for (int h = 0; h < HANDLES; h++) begin
        if (state[h] == HANDLE_FLIGHT || state[h] == HANDLE_DONE) begin
          state[h] = HANDLE_FREE;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        port_queue[p].delete();
      end
      release_due.delete();
      cell_due.delete();
      open_handles = 0;
      clear_counts();
    endfunction

    function int cells_expected();
      int total;
      total = 0;
      for (int p = 0; p < PORTS; p++) begin
        total += port_queue[p].size();
      end
      return total;
    endfunction

    function bit idle();
      return cells_expected() == 0 && open_handles == 0;
    endfunction

    function void report_pending();
      int shown;
      for (int p = 0; p < PORTS; p++) begin
        if (port_queue[p].size() > 0) begin
          fail($sformatf("port %0d still expects %0d cells, next handle 0x%03h cell %0d", p, port_queue[p].size(),
                         port_queue[p][0].handle, port_queue[p][0].cell_index));
        end
      end
      shown = 0;
      for (int h = 0; h < HANDLES; h++) begin
        if ((state[h] == HANDLE_FLIGHT || state[h] == HANDLE_DONE) && shown < 8) begin
          fail($sformatf("handle 0x%03h not released (state %s, %0d of %0d copies left)", h, state[h].name(),
                         copies_left[h], copies[h]));
          shown++;
        end
      end
    endfunction

  endclass

endpackage

module egr_sched
  import egr_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // copy allocator
  output logic [CONTEXTS-1:0] ctx_free,
  input  logic ca_open,
  input  logic [CTX_W-1:0] ca_ctx,
  input  logic ca_last,
  input  logic [PORT_W-1:0] ca_port,
  input  logic [HANDLE_W-1:0] ca_handle,
  input  logic [CELL_W-1:0] ca_ncells,
  // the class is stored only once paused classes enter the pick
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CLASS_W-1:0] ca_class,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COPIES_W-1:0] ca_copies,

  // credit return and reorder store
  input  logic [PORTS-1:0][CREDIT_W-1:0] crd_inc,
  input  logic fr_valid,
  input  logic [ENTRY_W-1:0] fr_entry,
  input  logic [7:0] share_wait,

  // read request
  output logic rdreq_valid,
  output logic [HANDLE_W-1:0] rdreq_handle,
  output logic [CELL_W-1:0] rdreq_cell,
  output logic [ENTRY_W-1:0] rdreq_tag,

  // allocation event
  output logic al_valid,
  output logic [ENTRY_W-1:0] al_entry,
  output logic [PORTS-1:0] al_ports,
  output logic [COPIES_W-1:0] al_share,
  output logic al_sop,
  output logic al_eop,
  output logic [HANDLE_W-1:0] al_handle,
  output logic [COPIES_W-1:0] al_copies,

  // status
  output logic [7:0] st_free_entries,
  output logic [CTX_W:0] st_open_contexts,
  output logic [PORTS-1:0][CREDIT_W-1:0] st_credits
);

  localparam int N = CONTEXTS;

  // context flags
  logic [N-1:0] open_q;
  logic [N-1:0] armed_q;
  logic [N-1:0] pending_q;
  logic [N-1:0] started_q;
  logic [N-1:0] unstarted_q;
  logic [N-1:0] head_q;

  // context fields, written at open
  logic [N-1:0][PORTS-1:0] port_of;
  logic [N-1:0][HANDLE_W-1:0] handle_of;
  logic [N-1:0][CELL_W-1:0] ncells_of;
  logic [N-1:0][COPIES_W-1:0] copies_of;
  logic [PORTS-1:0][N-1:0] port_column;

  // older[c][j]: j was opened before c for the same port
  logic [N-1:0][N-1:0] older;

  // open decode
  logic [N-1:0] open_now;
  logic [PORTS-1:0] port_new;
  logic [N-1:0] same_port_new;

  always_comb begin
    port_new = PORTS'(1) << ca_port;
    for (int c = 0; c < N; c++) begin
      open_now[c] = ca_open && ca_ctx == CTX_W'(c);
      same_port_new[c] = |(port_of[c] & port_new);
      for (int q = 0; q < PORTS; q++) begin
        port_column[q][c] = port_of[c][q];
      end
    end
  end

  assign ctx_free = ~open_q;

  // context fields and age rows
  for (genvar c = 0; c < N; c++) begin : g_context
    logic field_clk;
    logic row_clk;
    logic [PORTS-1:0] port_r;
    logic [HANDLE_W-1:0] handle_r;
    logic [CELL_W-1:0] ncells_r;
    logic [COPIES_W-1:0] copies_r;

    egr_clock_gate u_field_gate (
      .clk(clk),
      .en(open_now[c]),
      .test_en(scan_en),
      .gclk(field_clk)
    );

    always_ff @(posedge field_clk) begin
      port_r <= port_new;
      handle_r <= ca_handle;
      ncells_r <= ca_ncells;
      copies_r <= ca_copies;
    end

    assign port_of[c] = port_r;
    assign handle_of[c] = handle_r;
    assign ncells_of[c] = ncells_r;
    assign copies_of[c] = copies_r;

    // A row is rewritten when its own context opens, and the bit of any other
    // context is cleared when that one opens, so a reused context never
    // inherits the age of the one before it.
    egr_clock_gate u_row_gate (
      .clk(clk),
      .en(ca_open),
      .test_en(scan_en),
      .gclk(row_clk)
    );

    for (genvar j = 0; j < N; j++) begin : g_older
      if (j == c) begin : g_self
        assign older[c][j] = 1'b0;
      end else begin : g_other
        logic older_r;

        always_ff @(posedge row_clk) begin
          if (open_now[c]) begin
            older_r <= open_q[j] & same_port_new[j];
          end else if (open_now[j]) begin
            older_r <= 1'b0;
          end
        end

        assign older[c][j] = older_r;
      end
    end
  end

  // per port state of the started context
  logic [PORTS-1:0] run_q;
  logic [PORTS-1:0][CELL_W-1:0] run_cell_q;
  logic [PORTS-1:0] run_last_q;
  logic [PORTS-1:0][CELL_W-1:0] run_ncells_q;
  logic [PORTS-1:0][HANDLE_W-1:0] run_handle_q;

  // lockstep wait of each port's candidate
  logic [PORTS-1:0][7:0] wait_q;
  logic [PORTS-1:0] wait_ok_q;

  // credits and free entries
  logic [PORTS-1:0][CREDIT_W-1:0] credit_q;
  logic [PORTS-1:0] credit_ok_q;
  logic free_ok;
  logic [ENTRY_W-1:0] free_head;
  logic [ENTRY_W:0] free_count;

  // round robin position, the last pick
  logic [CTX_W-1:0] last_pick;

  // Candidates. A port offers its started context, else its oldest unstarted
  // one (the head), so at most one context of a port is ever eligible and the
  // round robin over contexts reduces to an order among eight candidates.
  logic [N-1:0] second_head;
  logic [N-1:0] candidate;
  logic [N-1:0] one_cell;
  logic [N-1:0] two_cells;
  logic [PORTS-1:0][N-1:0] head_of;
  logic [PORTS-1:0][CTX_W-1:0] head_index_q;
  logic [PORTS-1:0][CTX_W-1:0] run_index_q;
  logic [PORTS-1:0][CTX_W-1:0] second_index;
  logic [PORTS-1:0][CTX_W-1:0] cand_index;
  logic [PORTS-1:0] cand_upper;
  logic [PORTS-1:0] has_head;
  logic [PORTS-1:0] has_second;
  logic [PORTS-1:0] head_armed;
  logic [PORTS-1:0] head_one;
  logic [PORTS-1:0] head_two;
  logic [PORTS-1:0][HANDLE_W-1:0] head_handle_q;
  logic [PORTS-1:0][HANDLE_W-1:0] second_handle;
  logic [PORTS-1:0] head_candidate_q;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      second_head[c] = unstarted_q[c] & ~head_q[c] & ~|(older[c] & unstarted_q & ~head_q);
      candidate[c] = started_q[c] | (head_q[c] & ~|(port_of[c] & run_q));
      one_cell[c] = ncells_of[c] == CELL_W'(1);
      two_cells[c] = ncells_of[c] == CELL_W'(2);
    end
    for (int q = 0; q < PORTS; q++) begin
      head_of[q] = head_q & port_column[q];
      cand_index[q] = run_q[q] ? run_index_q[q] : head_index_q[q];
      cand_upper[q] = cand_index[q] > last_pick;
      has_head[q] = |head_of[q];
      has_second[q] = |(second_head & port_column[q]);
      head_armed[q] = |(head_of[q] & armed_q);
      head_one[q] = |(head_of[q] & one_cell);
      head_two[q] = |(head_of[q] & two_cells);
      second_index[q] = '0;
      second_handle[q] = '0;
      for (int c = 0; c < N; c++) begin
        second_index[q] = second_index[q] | ({CTX_W{second_head[c] & port_of[c][q]}} & CTX_W'(c));
        second_handle[q] = second_handle[q] | ({HANDLE_W{second_head[c] & port_of[c][q]}} & handle_of[c]);
      end
    end
  end

  // Lockstep of sibling candidates at the same cell. A started candidate
  // waits for the started siblings in step with it, and a head waits for the
  // heads of its own packet. The sibling's head bit is the registered one of
  // the last cycle, and head handles are kept per port, so the start order
  // and the context select stay out of this compare.
  logic [PORTS-1:0][PORTS-1:0] in_step;
  logic [PORTS-1:0][PORTS-1:0] run_sibling;
  logic [PORTS-1:0][PORTS-1:0] head_pair;
  logic [PORTS-1:0][PORTS-1:0] waits_for;
  logic [PORTS-1:0] sibling_blocked;
  logic [PORTS-1:0] hold;
  logic [PORTS-1:0] held_only;
  logic [PORTS-1:0] go_run;
  logic [PORTS-1:0] go_new;
  logic [PORTS-1:0] go;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int r = 0; r < PORTS; r++) begin
        head_pair[q][r] = q != r && has_head[q] && has_head[r] && head_handle_q[q] == head_handle_q[r];
        waits_for[q][r] = run_q[q] ? in_step[q][r] : head_pair[q][r] & head_candidate_q[r];
      end
      sibling_blocked[q] = |(waits_for[q] & ~credit_ok_q);
      hold[q] = sibling_blocked[q] & wait_ok_q[q];
      go_run[q] = run_q[q] & credit_ok_q[q] & free_ok & ~hold[q];
      go_new[q] = ~run_q[q] & credit_ok_q[q] & free_ok & head_armed[q] & ~hold[q];
      held_only[q] = credit_ok_q[q] & free_ok & (run_q[q] | head_armed[q]) & hold[q];
    end
    go = go_run | go_new;
  end

  // round robin among the eligible candidates, beaten_by[q][r]: the candidate
  // of r comes first after the last pick
  logic [PORTS-1:0][PORTS-1:0] beaten_by;
  logic [PORTS-1:0] win;
  logic pick_any;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int r = 0; r < PORTS; r++) begin
        beaten_by[r][q] = q != r && ((cand_upper[q] && !cand_upper[r])
                                  || (cand_upper[q] == cand_upper[r] && cand_index[q] < cand_index[r]));
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      win[q] = go[q] & ~|(go & beaten_by[q]);
    end
    pick_any = |go;
  end

  // Share set. A started pick takes along the eligible started contexts in
  // step with it; an unstarted pick takes along the eligible heads of the
  // same packet, which all stand at cell 0. Handles are unique in flight.
  logic [PORTS-1:0][PORTS-1:0] join_column;
  logic [PORTS-1:0] taken;

  always_comb begin
    for (int r = 0; r < PORTS; r++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q == r) begin
          join_column[r][q] = 1'b1;
        end else if (run_q[q]) begin
          join_column[r][q] = in_step[q][r] & go_run[r];
        end else begin
          join_column[r][q] = go_new[r] & head_pair[q][r];
        end
      end
      taken[r] = |(win & join_column[r]);
    end
  end

  // fields of the pick
  logic [N-1:0] pick;
  logic [N-1:0] member;
  logic [N-1:0] member_new;
  logic [N-1:0] closing;
  logic [PORTS-1:0] leave;
  logic pick_started;
  logic pick_last;
  logic pick_two;
  logic [HANDLE_W-1:0] pick_handle;
  logic [CELL_W-1:0] pick_cell;
  logic [CELL_W-1:0] pick_ncells;
  logic [COPIES_W-1:0] pick_copies;

  always_comb begin
    pick_started = |(win & run_q);
    pick_last = |(win & ((run_q & run_last_q) | (~run_q & head_one)));
    pick_two = |(win & head_two);
    pick_handle = '0;
    pick_cell = '0;
    for (int q = 0; q < PORTS; q++) begin
      pick_handle = pick_handle | ({HANDLE_W{win[q]}} & (run_q[q] ? run_handle_q[q] : head_handle_q[q]));
      pick_cell = pick_cell | ({CELL_W{win[q] & run_q[q]}} & run_cell_q[q]);
    end
    pick_ncells = '0;
    pick_copies = '0;
    for (int c = 0; c < N; c++) begin
      pick[c] = candidate[c] & |(port_of[c] & win);
      member[c] = candidate[c] & |(port_of[c] & taken);
      pick_ncells = pick_ncells | ({CELL_W{pick[c]}} & ncells_of[c]);
      pick_copies = pick_copies | ({COPIES_W{pick[c]}} & copies_of[c]);
    end
    member_new = member & ~started_q;
    closing = member & {N{pick_last}};
    leave = taken & ~run_q;
  end

  // context flags
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      armed_q <= '0;
      pending_q <= '0;
      started_q <= '0;
      unstarted_q <= '0;
    end else begin
      open_q <= (open_q & ~closing) | open_now;
      started_q <= (started_q | member_new) & ~closing;
      unstarted_q <= (unstarted_q & ~member_new) | open_now;
      if (ca_open && ca_last) begin
        armed_q <= (armed_q & ~closing) | pending_q | open_now;
        pending_q <= '0;
      end else begin
        armed_q <= armed_q & ~closing;
        pending_q <= pending_q | open_now;
      end
    end
  end

  // The head of a port moves to the next oldest unstarted context when it
  // starts, and a context opened on a port without unstarted contexts is the
  // head at once.
  logic [PORTS-1:0] head_free;
  logic head_new;

  assign head_free = (leave & ~has_second) | (~leave & ~has_head);
  assign head_new = |(port_new & head_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
    end else begin
      for (int c = 0; c < N; c++) begin
        if (open_now[c]) begin
          head_q[c] <= head_new;
        end else if (|(port_of[c] & leave)) begin
          head_q[c] <= second_head[c];
        end
      end
    end
  end

  // candidate indices of each port and the round robin position
  logic [CTX_W-1:0] pick_index;

  always_comb begin
    pick_index = '0;
    for (int q = 0; q < PORTS; q++) begin
      pick_index = pick_index | ({CTX_W{win[q]}} & cand_index[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pick <= CTX_W'(N - 1);
    end else if (pick_any) begin
      last_pick <= pick_index;
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_index
    always_ff @(posedge clk) begin
      if (ca_open && port_new[q] && head_free[q]) begin
        head_index_q[q] <= ca_ctx;
        head_handle_q[q] <= ca_handle;
      end else if (leave[q]) begin
        head_index_q[q] <= second_index[q];
        head_handle_q[q] <= second_handle[q];
      end
      if (leave[q]) begin
        run_index_q[q] <= head_index_q[q];
      end
    end
  end

  // started context of each port, and a head that stays the candidate
  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= '0;
      head_candidate_q <= '0;
    end else begin
      run_q <= (run_q & ~taken) | (taken & {PORTS{~pick_last}});
      head_candidate_q <= ~run_q & has_head & ~taken;
    end
  end

  // A port has one candidate at a time and only issuing replaces it, so the
  // wait of the candidate is kept per port and cleared when the port issues.
  for (genvar q = 0; q < PORTS; q++) begin : g_wait
    always_ff @(posedge clk) begin
      if (rst) begin
        wait_q[q] <= '0;
        wait_ok_q[q] <= 1'b0;
      end else if (taken[q]) begin
        wait_q[q] <= '0;
        wait_ok_q[q] <= share_wait != '0;
      end else if (held_only[q]) begin
        wait_q[q] <= wait_q[q] + 1'b1;
        wait_ok_q[q] <= wait_q[q] + 1'b1 < share_wait;
      end else begin
        wait_ok_q[q] <= wait_q[q] < share_wait;
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_port
    logic [CELL_W:0] cell_after_next;

    assign cell_after_next = {1'b0, run_cell_q[q]} + (CELL_W + 1)'(2);

    always_ff @(posedge clk) begin
      if (taken[q]) begin
        run_cell_q[q] <= run_q[q] ? run_cell_q[q] + 1'b1 : CELL_W'(1);
        run_last_q[q] <= run_q[q] ? cell_after_next == {1'b0, run_ncells_q[q]} : pick_two;
      end
      if (leave[q]) begin
        run_ncells_q[q] <= pick_ncells;
        run_handle_q[q] <= pick_handle;
      end
    end

    // credit counter, saturating at the ring depth
    logic [CREDIT_W:0] credit_sum;
    logic [CREDIT_W:0] credit_less;
    logic [CREDIT_W-1:0] credit_kept;
    logic [CREDIT_W-1:0] credit_spent;

    assign credit_sum = (CREDIT_W + 1)'(credit_q[q]) + (CREDIT_W + 1)'(crd_inc[q]);
    assign credit_less = credit_sum - 1'b1;
    assign credit_kept = credit_sum > (CREDIT_W + 1)'(CREDITS) ? CREDIT_W'(CREDITS) : credit_sum[CREDIT_W-1:0];
    assign credit_spent = credit_less > (CREDIT_W + 1)'(CREDITS) ? CREDIT_W'(CREDITS) : credit_less[CREDIT_W-1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        credit_q[q] <= CREDIT_W'(CREDITS);
        credit_ok_q[q] <= 1'b1;
      end else if (taken[q]) begin
        credit_q[q] <= credit_spent;
        credit_ok_q[q] <= credit_sum > (CREDIT_W + 1)'(1);
      end else begin
        credit_q[q] <= credit_kept;
        credit_ok_q[q] <= credit_sum != '0;
      end
    end

    assign st_credits[q] = credit_q[q];
  end

  // Port pairs. in_step and run_sibling are kept from next-state values to
  // keep the handle and cell compares out of the pick loop: a pair stays in
  // step when both ports take part in a pick, and one that advances alone
  // falls out of step or catches up with a sibling one cell ahead.
  logic [PORTS-1:0][PORTS-1:0] ahead;
  logic [PORTS-1:0] pick_match;
  logic [PORTS-1:0] at_second;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      pick_match[q] = run_handle_q[q] == pick_handle;
      at_second[q] = run_q[q] && run_cell_q[q] == CELL_W'(1);
      for (int r = 0; r < PORTS; r++) begin
        ahead[q][r] = run_sibling[q][r] && run_q[q] && run_q[r]
                      && run_cell_q[q] + 1'b1 == run_cell_q[r];
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_pair_row
    assign in_step[q][q] = 1'b0;
    assign run_sibling[q][q] = 1'b0;

    for (genvar r = q + 1; r < PORTS; r++) begin : g_pair
      logic in_step_r;
      logic sibling_r;

      always_ff @(posedge clk) begin
        if (rst) begin
          in_step_r <= 1'b0;
        end else if (taken[q] && taken[r]) begin
          in_step_r <= ~pick_last;
        end else if (taken[q]) begin
          in_step_r <= ~pick_last & (run_q[q] ? ahead[q][r] : pick_match[r] & at_second[r]);
        end else if (taken[r]) begin
          in_step_r <= ~pick_last & (run_q[r] ? ahead[r][q] : pick_match[q] & at_second[q]);
        end
      end

      always_ff @(posedge clk) begin
        if (taken[q] && taken[r]) begin
          sibling_r <= 1'b1;
        end else if (leave[q]) begin
          sibling_r <= pick_match[r];
        end else if (leave[r]) begin
          sibling_r <= pick_match[q];
        end
      end

      assign in_step[q][r] = in_step_r;
      assign in_step[r][q] = in_step_r;
      assign run_sibling[q][r] = sibling_r;
      assign run_sibling[r][q] = sibling_r;
    end
  end

  // free list
  egr_free_list u_free_list (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(fr_valid),
    .push_entry(fr_entry),
    .pop(pick_any),
    .head(free_head),
    .not_empty(free_ok),
    .count(free_count)
  );

  assign st_free_entries = 8'(free_count);

  // read request and allocation event
  logic issue_q;
  logic [ENTRY_W-1:0] entry_q;
  logic [HANDLE_W-1:0] handle_q;
  logic [COPIES_W-1:0] share_count;

  // the size of each port's share set is counted before the pick
  logic [PORTS-1:0][COPIES_W-1:0] join_count;

  always_comb begin
    share_count = '0;
    for (int q = 0; q < PORTS; q++) begin
      join_count[q] = '0;
      for (int r = 0; r < PORTS; r++) begin
        join_count[q] = join_count[q] + COPIES_W'(join_column[r][q]);
      end
      share_count = share_count | ({COPIES_W{win[q]}} & join_count[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    entry_q <= free_head;
    handle_q <= pick_handle;
    rdreq_cell <= pick_cell;
    al_ports <= taken;
    al_share <= share_count;
    al_sop <= ~pick_started;
    al_eop <= pick_last;
    al_copies <= pick_copies;
  end

  assign rdreq_valid = issue_q;
  assign rdreq_handle = handle_q;
  assign rdreq_tag = entry_q;
  assign al_valid = issue_q;
  assign al_entry = entry_q;
  assign al_handle = handle_q;

  // open contexts
  logic [CTX_W:0] open_count;

  always_comb begin
    open_count = '0;
    for (int c = 0; c < N; c++) begin
      open_count = open_count + (CTX_W + 1)'(open_q[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      st_open_contexts <= '0;
    end else begin
      st_open_contexts <= open_count;
    end
  end

  // invariants, and the pick against the plain rule over contexts
  function automatic logic [N-1:0] set_below(input logic [N-1:0] value);
    logic [N-1:0] spread;
    spread = value;
    for (int step = 1; step < N; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread << 1;
  endfunction

  logic [N-1:0] eligible;
  logic [N-1:0] after_last;
  logic [N-1:0] eligible_upper;
  logic [N-1:0] first_upper;
  logic [N-1:0] first_any;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      eligible[c] = open_q[c] & (started_q[c] ? |(port_of[c] & go_run)
                                              : armed_q[c] & ~|(older[c] & unstarted_q) & |(port_of[c] & go_new));
    end
    for (int c = 0; c < N; c++) begin
      after_last[c] = CTX_W'(c) > last_pick;
    end
    eligible_upper = eligible & after_last;
    first_upper = eligible_upper & ~set_below(eligible_upper);
    first_any = eligible & ~set_below(eligible);
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pick == (eligible_upper != '0 ? first_upper : first_any));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !ca_open || ctx_free[ca_ctx]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (started_q & ~open_q) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) unstarted_q == (open_q & ~started_q));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (armed_q & ~open_q) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (pending_q & ~open_q) == '0);

  logic [PORTS-1:0][HANDLE_W-1:0] head_handle;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      head_handle[q] = '0;
      for (int c = 0; c < N; c++) begin
        head_handle[q] = head_handle[q] | ({HANDLE_W{head_of[q][c]}} & handle_of[c]);
      end
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_check_index
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      head_of[q] == (has_head[q] ? N'(1) << head_index_q[q] : '0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (started_q & port_column[q]) == (run_q[q] ? N'(1) << run_index_q[q] : '0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !has_head[q] || head_handle_q[q] == head_handle[q]);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !head_candidate_q[q] || (!run_q[q] && has_head[q]));
  end

  for (genvar c = 0; c < N; c++) begin : g_check_context
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      head_q[c] == (unstarted_q[c] & ~|(older[c] & unstarted_q)));
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_check_port
    assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_ok_q[q] == (credit_q[q] != '0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) credit_q[q] <= CREDIT_W'(CREDITS));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !taken[q] || credit_ok_q[q]);

    for (genvar r = 0; r < PORTS; r++) begin : g_check_pair
      assert property (@(posedge clk) disable iff (rst !== 1'b0)
        in_step[q][r] == (q != r && run_q[q] && run_q[r] && run_handle_q[q] == run_handle_q[r]
                          && run_cell_q[q] == run_cell_q[r]));
    end
  end

endmodule

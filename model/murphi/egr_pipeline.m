const
  PORTS: 2;
  HANDLES: 3;
  CONTEXTS: 2;
  ENTRIES: 2;
  CREDITS: 2;
  MAX_CELLS: 2;
  SHARE_WAIT: 2;
  RELEASE_DEPTH: 4;

  -- port 1 has fewer credits and a shorter ring than port 0, to keep the run short
  CREDITS_PORT1: 1;

  -- packets the queue manager keeps in flight
  IN_FLIGHT: 2;

  -- handles 0 and 1 share count word 0, handle 2 is alone on word 1
  NIBBLES: 2;
  WORDS: 2;

  -- a read that meets a write of its word returns any count up to this
  MAX_COUNT: 2;

  -- design switches, all true for the reviewed design
  FORWARD_BY_WORD: true;
  EMPTY_WAITS_FOR_COPY_DONE: true;
  LOCKSTEP: true;
  WAIT_UNSTARTED: true;

  -- the sibling's candidate bit from this cycle instead of the registered one
  CANDIDATE_NOW: false;

  -- the lockstep check also covers a sibling's first cycle as a candidate
  SHARE_FROM_FIRST_CYCLE: CANDIDATE_NOW;

  SHARE_WAIT_REG: LOCKSTEP ? SHARE_WAIT : 0;

  -- descriptor kinds for one word: three masks times the lengths, and the empty mask
  KINDS: 3 * MAX_CELLS + 1;

type
  port_t: 0..PORTS-1;
  handle_t: 0..HANDLES-1;
  ctx_t: 0..CONTEXTS-1;
  entry_t: 0..ENTRIES-1;
  cell_t: 0..MAX_CELLS-1;
  ncells_t: 1..MAX_CELLS;
  copies_t: 0..PORTS;
  credit_t: 0..CREDITS;
  wait_t: 0..SHARE_WAIT_REG;
  lag_t: 0..SHARE_WAIT;
  word_t: 0..WORDS-1;
  nibble_t: 0..NIBBLES-1;
  count_t: 0..MAX_COUNT;
  mask_t: array [port_t] of boolean;
  word_data_t: array [nibble_t] of count_t;
  handle_state_t: enum { IDLE, BUSY, QUEUED };

  cell_id_t: record
    handle: handle_t;
    cell: cell_t;
  end;

  lookup_t: record
    valid: boolean;
    handle: handle_t;
    ncells: ncells_t;
    left: mask_t;
    copies: copies_t;
  end;

  context_t: record
    open: boolean;
    armed: boolean;
    started: boolean;
    port: port_t;
    handle: handle_t;
    ncells: ncells_t;
    cell: cell_t;
    copies: copies_t;
    wait: wait_t;
    was_candidate: boolean;
  end;

  allocation_t: record
    valid: boolean;
    entry: entry_t;
    ports: mask_t;
    share: copies_t;
    sop: boolean;
    eop: boolean;
    handle: handle_t;
    cell: cell_t;
    copies: copies_t;
  end;

  entry_state_t: record
    outstanding: boolean;
    filled: boolean;
    share: copies_t;
    sop: boolean;
    eop: boolean;
    handle: handle_t;
    copies: copies_t;
    data: cell_id_t;
  end;

  buffer_read_t: record
    valid: boolean;
    data: cell_id_t;
  end;

  free_t: record
    valid: boolean;
    entry: entry_t;
  end;

  free_list_t: record
    count: 0..ENTRIES;
    entry: array [0..ENTRIES-1] of entry_t;
  end;

  ring_t: record
    count: credit_t;
    entry: array [0..CREDITS-1] of entry_t;
  end;

  macro_read_t: record
    valid: boolean;
    port: port_t;
    entry: entry_t;
    data: cell_id_t;
  end;

  out_cell_t: record
    valid: boolean;
    port: port_t;
    data: cell_id_t;
    sop: boolean;
    eop: boolean;
    handle: handle_t;
    copies: copies_t;
  end;

  credit_inc_t: record
    valid: boolean;
    port: port_t;
  end;

  refcount_stage_t: record
    valid: boolean;
    handle: handle_t;
    copies: copies_t;
    forward: boolean;
    collided: boolean;
    rdata: word_data_t;
  end;

  release_queue_t: record
    count: 0..RELEASE_DEPTH;
    handle: array [0..RELEASE_DEPTH-1] of handle_t;
  end;

  handle_info_t: record
    state: handle_state_t;
    ncells: ncells_t;
    copies: copies_t;
    done: copies_t;
    lag: lag_t;
  end;

  port_expect_t: record
    count: 0..HANDLES;
    handle: array [0..HANDLES-1] of handle_t;
    cell: cell_t;
  end;

var
  -- copy allocator and scheduler
  lookup: lookup_t;
  ctx: array [ctx_t] of context_t;
  older: array [ctx_t] of array [ctx_t] of boolean;
  pick_last: ctx_t;
  credit: array [port_t] of credit_t;
  free_list: free_list_t;
  al: allocation_t;

  -- reorder store and port output
  entry: array [entry_t] of entry_state_t;
  fr: free_t;
  ring: array [port_t] of ring_t;
  out_last: port_t;
  rd_macro: macro_read_t;
  cout: out_cell_t;
  crd_inc: credit_inc_t;

  -- reference count
  mem: array [word_t] of word_data_t;
  rc: refcount_stage_t;
  fwd: word_data_t;
  relq: release_queue_t;

  -- packet buffer, MAC side, queue manager and buffer manager
  buffer: array [entry_t] of buffer_read_t;
  owed: array [port_t] of credit_t;
  hs: array [handle_t] of handle_info_t;
  expect: array [port_t] of port_expect_t;
  drain: boolean;

function depth(p: port_t): credit_t;
begin
  return p = 0 ? CREDITS : CREDITS_PORT1;
end;

function word_of(h: handle_t): word_t;
begin
  return h / NIBBLES;
end;

function nibble_of(h: handle_t): nibble_t;
begin
  return h % NIBBLES;
end;

function mask_bit(m: 0..3; p: port_t): boolean;
begin
  return (m / (p = 0 ? 1 : 2)) % 2 = 1;
end;

function mask_count(m: 0..3): copies_t;
begin
  return (mask_bit(m, 0) ? 1 : 0) + (mask_bit(m, 1) ? 1 : 0);
end;

-- candidates and lockstep
function candidate(c: ctx_t): boolean;
begin
  return ctx[c].open & (ctx[c].started | !exists d: ctx_t do
    d != c & ctx[d].open & ctx[d].port = ctx[c].port & (ctx[d].started | older[d][c])
  end);
end;

function ready_but_hold(c: ctx_t): boolean;
begin
  return candidate(c) & ctx[c].armed & credit[ctx[c].port] != 0 & free_list.count != 0;
end;

-- copies at one cell are all started or all unstarted, so the old rule needs only c started
function lockstep_hold(c: ctx_t): boolean;
begin
  return (WAIT_UNSTARTED | ctx[c].started) & ctx[c].wait < SHARE_WAIT_REG &
    exists s: ctx_t do
      s != c & ctx[s].open & ctx[s].handle = ctx[c].handle & ctx[s].cell = ctx[c].cell &
      (CANDIDATE_NOW ? candidate(s) : ctx[s].was_candidate) & credit[ctx[s].port] = 0
    end;
end;

-- release queue
function rel_can_take(): boolean;
begin
  return relq.count < RELEASE_DEPTH & (!EMPTY_WAITS_FOR_COPY_DONE | !rc.valid);
end;

function free_context_exists(): boolean;
begin
  return exists c: ctx_t do !ctx[c].open end;
end;

function lookup_done(): boolean;
begin
  if !lookup.valid then
    return true;
  end;
  if lookup.copies = 0 then
    return rel_can_take();
  end;
  return (lookup.left[0] != lookup.left[1]) & free_context_exists();
end;

function in_flight(): 0..HANDLES;
var
  n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if hs[h].state != IDLE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- the queue manager takes the lowest idle handle of a word, because handles of one word are alike
function idle_handle_on(w: word_t): boolean;
begin
  return exists h: handle_t do word_of(h) = w & hs[h].state = IDLE end;
end;

function lowest_idle_on(w: word_t): handle_t;
begin
  for h: handle_t do
    if word_of(h) = w & hs[h].state = IDLE then
      return h;
    end;
  end;
  error "no idle handle";
end;

procedure push_release(h: handle_t; var pushes: 0..2);
begin
  assert pushes = 0 "release queue written twice in one cycle";
  pushes := pushes + 1;
  assert relq.count < RELEASE_DEPTH "release queue overflow";
  assert hs[h].state = BUSY "handle released twice";
  assert hs[h].done = hs[h].copies "handle released before its last copy left";
  relq.handle[relq.count] := h;
  relq.count := relq.count + 1;
  hs[h].state := QUEUED;
end;

function ring_holds(p: port_t; e: entry_t): 0..1;
begin
  for i := 0 to CREDITS-1 do
    if i < ring[p].count then
      if ring[p].entry[i] = e then
        return 1;
      end;
    end;
  end;
  return 0;
end;

function ring_uses(e: entry_t): copies_t;
begin
  return ring_holds(0, e) + ring_holds(1, e);
end;

function in_free_list(e: entry_t): 0..1;
begin
  for i := 0 to ENTRIES-1 do
    if i < free_list.count then
      if free_list.entry[i] = e then
        return 1;
      end;
    end;
  end;
  return 0;
end;

function cells_held(p: port_t): 0..CREDITS*5;
var
  n: 0..CREDITS*5;
begin
  n := ring[p].count + owed[p];
  if rd_macro.valid then
    if rd_macro.port = p then n := n + 1; end;
  end;
  if cout.valid then
    if cout.port = p then n := n + 1; end;
  end;
  if crd_inc.valid then
    if crd_inc.port = p then n := n + 1; end;
  end;
  if al.valid then
    if al.ports[p] then n := n + 1; end;
  end;
  return n;
end;

startstate "reset"
begin
  undefine lookup;
  lookup.valid := false;
  undefine ctx;
  for c: ctx_t do
    ctx[c].open := false;
    for d: ctx_t do
      older[c][d] := false;
    end;
  end;
  pick_last := CONTEXTS - 1;

  undefine ring;
  undefine expect;
  for p: port_t do
    credit[p] := depth(p);
    ring[p].count := 0;
    owed[p] := 0;
    expect[p].count := 0;
  end;
  out_last := PORTS - 1;

  undefine free_list;
  undefine entry;
  undefine buffer;
  free_list.count := ENTRIES;
  for e: entry_t do
    free_list.entry[e] := e;
    entry[e].outstanding := false;
    entry[e].filled := false;
    entry[e].share := 0;
    buffer[e].valid := false;
  end;

  undefine al;
  al.valid := false;
  undefine fr;
  fr.valid := false;
  undefine rd_macro;
  rd_macro.valid := false;
  undefine cout;
  cout.valid := false;
  undefine crd_inc;
  crd_inc.valid := false;

  for w: word_t do
    for n: nibble_t do
      mem[w][n] := 0;
    end;
  end;
  undefine rc;
  rc.valid := false;
  undefine fwd;
  undefine relq;
  relq.count := 0;

  undefine hs;
  for h: handle_t do
    hs[h].state := IDLE;
  end;
  drain := false;
end;

-- the value read when a count read meets a write of the same word
ruleset x: 0..(MAX_COUNT+1)*(MAX_COUNT+1)-1 do
rule "undefined count read"
  rc.valid & rc.collided
==>
begin
  rc.rdata[0] := x % (MAX_COUNT+1);
  rc.rdata[1] := x / (MAX_COUNT+1);
  rc.collided := false;
end;
end;

-- the queue manager stops sending, so everything in flight must drain
rule "stop descriptors"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & forall h: handle_t do hs[h].state = IDLE end
==>
begin
  drain := false;
end;

-- one firing is one clock cycle, with the inputs of that cycle as parameters
ruleset dsc: 0..WORDS*KINDS; ret_sel: 0..ENTRIES; crd_sel: 0..PORTS do
rule "cycle"
  !(rc.valid & rc.collided) &
  (crd_sel = 0 | owed[crd_sel-1] != 0) &
  (ret_sel = 0 | buffer[ret_sel-1].valid) &
  (dsc = 0 | (!drain & idle_handle_on((dsc-1) / KINDS) & in_flight() < IN_FLIGHT & lookup_done()))
==>
var
  pushes: 0..2;
  freed: boolean;
  dsc_handle: handle_t;
  dsc_ncells: ncells_t;
  dsc_mask: 0..3;
  can_take: boolean;
  offered: array [ctx_t] of boolean;
  ready: array [ctx_t] of boolean;
  hold: array [ctx_t] of boolean;
  member: array [ctx_t] of boolean;
  taken: array [port_t] of 0..1;
  picked: boolean;
  p: ctx_t;
  pick_entry: entry_t;
  share: copies_t;
  out_found: boolean;
  q: port_t;
  out_entry: entry_t;
  open_ctx: boolean;
  release_empty: boolean;
  c: ctx_t;
  port: port_t;
  alloc_ctx: ctx_t;
  alloc_port: port_t;
  last: boolean;
  prev_valid: boolean;
  prev_handle: handle_t;
  found: boolean;
  lag_seen: array [handle_t] of boolean;
  e: entry_t;
  h: handle_t;
  i: cell_t;
  v: count_t;
  result: count_t;
  merged: word_data_t;
  count: 0..CREDITS+1;
begin
  -- decisions from the registers at the start of the cycle

  if dsc != 0 then
    dsc_handle := lowest_idle_on((dsc-1) / KINDS);
    if (dsc-1) % KINDS = KINDS-1 then
      dsc_mask := 0;
      dsc_ncells := 1;
    else
      dsc_mask := ((dsc-1) % KINDS) / MAX_CELLS + 1;
      dsc_ncells := ((dsc-1) % KINDS) % MAX_CELLS + 1;
    end;
  end;

  can_take := rel_can_take();

  -- copy scheduler pick and share set
  for k: ctx_t do
    offered[k] := candidate(k);
    ready[k] := ready_but_hold(k);
    hold[k] := false;
    if ready[k] then
      hold[k] := lockstep_hold(k);
    end;
    member[k] := false;
  end;
  picked := false;
  for k := 1 to CONTEXTS do
    c := (pick_last + k) % CONTEXTS;
    if !picked & ready[c] & !hold[c] then
      picked := true;
      p := c;
    end;
  end;
  share := 0;
  if picked then
    h := ctx[p].handle;
    i := ctx[p].cell;
    for k: ctx_t do
      if k = p then
        member[k] := true;
      elsif ready[k] & !hold[k] then
        member[k] := ctx[k].handle = h & ctx[k].cell = i;
      end;
      if member[k] then
        share := share + 1;
      end;
    end;
    pick_entry := free_list.entry[0];

    -- sibling candidates may part only after the share wait
    for k: ctx_t do
      if !member[k] & offered[k] then
        if ctx[k].handle = h & ctx[k].cell = i & (SHARE_FROM_FIRST_CYCLE | ctx[k].was_candidate) then
          assert hs[h].lag >= SHARE_WAIT "copies parted before the share wait ran out";
        end;
      end;
    end;
  end;

  -- lockstep observer: one candidate has a credit, its sibling candidate at the same cell has none
  for g: handle_t do
    lag_seen[g] := false;
  end;
  for a: ctx_t do
    for b: ctx_t do
      if a < b & offered[a] & offered[b] & !member[a] & !member[b] then
        if ctx[a].armed & ctx[b].armed & ctx[a].handle = ctx[b].handle &
           ctx[a].cell = ctx[b].cell &
           ((credit[ctx[a].port] = 0) != (credit[ctx[b].port] = 0)) then
          lag_seen[ctx[a].handle] := true;
        end;
      end;
    end;
  end;

  -- output pick
  out_found := false;
  for k := 1 to PORTS do
    port := (out_last + k) % PORTS;
    if !out_found & ring[port].count > 0 then
      if entry[ring[port].entry[0]].filled then
        out_found := true;
        q := port;
        out_entry := ring[port].entry[0];
      end;
    end;
  end;

  -- copy allocator
  open_ctx := false;
  release_empty := false;
  last := false;
  if lookup.valid then
    if lookup.copies = 0 then
      release_empty := can_take;
      last := can_take;
    elsif free_context_exists() then
      open_ctx := true;
      found := false;
      for k: ctx_t do
        if !found & !ctx[k].open then
          found := true;
          alloc_ctx := k;
        end;
      end;
      alloc_port := lookup.left[0] ? 0 : 1;
      last := !(lookup.left[0] & lookup.left[1]);
    end;
  end;

  prev_valid := rc.valid;
  if prev_valid then
    prev_handle := rc.handle;
  end;

  -- register updates at the end of the cycle

  pushes := 0;
  freed := false;

  -- release queue head to the buffer manager
  if relq.count > 0 then
    h := relq.handle[0];
    assert hs[h].state = QUEUED "release of a handle that was not queued";
    undefine hs[h];
    hs[h].state := IDLE;
    for k := 0 to RELEASE_DEPTH-1 do
      if k + 1 < relq.count then
        relq.handle[k] := relq.handle[k+1];
      end;
    end;
    undefine relq.handle[relq.count-1];
    relq.count := relq.count - 1;
  end;

  -- reference count read-modify-write of last cycle's copy-done event
  if rc.valid then
    h := rc.handle;
    if rc.forward then
      merged := fwd;
    else
      merged := rc.rdata;
    end;
    v := merged[nibble_of(h)];
    if v = 0 then
      result := rc.copies - 1;
    else
      result := v - 1;
    end;
    merged[nibble_of(h)] := result;
    mem[word_of(h)][nibble_of(h)] := result;
    fwd := merged;
    if result = 0 then
      push_release(h, pushes);
    end;
  end;
  undefine rc;
  rc.valid := false;

  -- cell at the pins: MAC side checks, copy-done event and count read
  if cout.valid then
    port := cout.port;
    assert expect[port].count > 0 "cell sent to a port that expects none";
    h := expect[port].handle[0];
    i := expect[port].cell;
    assert cout.data.handle = h & cout.data.cell = i "port received the wrong cell";
    assert cout.handle = h & cout.copies = hs[h].copies "cell sent with another packet's entry state";
    assert cout.sop = (i = 0) & cout.eop = (i = hs[h].ncells - 1) "wrong start or end flag";
    assert owed[port] < depth(port) "cell sent without a credit";
    owed[port] := owed[port] + 1;
    if cout.eop then
      for k := 0 to HANDLES-1 do
        if k + 1 < expect[port].count then
          expect[port].handle[k] := expect[port].handle[k+1];
        end;
      end;
      undefine expect[port].handle[expect[port].count-1];
      expect[port].count := expect[port].count - 1;
      if expect[port].count = 0 then
        undefine expect[port].cell;
      else
        expect[port].cell := 0;
      end;
      hs[h].done := hs[h].done + 1;

      rc.valid := true;
      rc.handle := h;
      rc.copies := cout.copies;
      rc.collided := false;
      if prev_valid then
        rc.forward := FORWARD_BY_WORD ? word_of(prev_handle) = word_of(h) : prev_handle = h;
      else
        rc.forward := false;
      end;
      if rc.forward then
        undefine rc.rdata;
      elsif prev_valid & word_of(prev_handle) = word_of(h) then
        rc.collided := true;
        undefine rc.rdata;
      else
        rc.rdata := mem[word_of(h)];
      end;
    else
      expect[port].cell := i + 1;
    end;
  end;
  if !rc.valid | !rc.forward then
    undefine fwd;
  end;

  -- read data and output register, share count
  if rd_macro.valid then
    e := rd_macro.entry;
    cout.valid := true;
    cout.port := rd_macro.port;
    cout.data := rd_macro.data;
    cout.sop := entry[e].sop;
    cout.eop := entry[e].eop;
    cout.handle := entry[e].handle;
    cout.copies := entry[e].copies;
    entry[e].share := entry[e].share - 1;
    if entry[e].share = 0 then
      entry[e].filled := false;
      undefine entry[e].data;
      freed := true;
    end;
  else
    undefine cout;
    cout.valid := false;
  end;

  -- allocation event from last cycle's pick: entry state, rings, read request
  if al.valid then
    e := al.entry;
    assert !entry[e].outstanding & !entry[e].filled & entry[e].share = 0 &
      isundefined(entry[e].handle) & ring_uses(e) = 0 & in_free_list(e) = 0 &
      !(fr.valid & fr.entry = e) & !(rd_macro.valid & rd_macro.entry = e) "entry allocated while still in use";
    assert !buffer[e].valid "tag reused while its read is in the packet buffer";
    entry[e].outstanding := true;
    entry[e].share := al.share;
    entry[e].sop := al.sop;
    entry[e].eop := al.eop;
    entry[e].handle := al.handle;
    entry[e].copies := al.copies;
    for k: port_t do
      if al.ports[k] then
        assert ring[k].count < depth(k) "ring overflow";
        ring[k].entry[ring[k].count] := e;
        ring[k].count := ring[k].count + 1;
      end;
    end;
    buffer[e].valid := true;
    buffer[e].data.handle := al.handle;
    buffer[e].data.cell := al.cell;
  end;

  -- entry freed last cycle goes back to the free list
  if fr.valid then
    e := fr.entry;
    undefine entry[e];
    entry[e].outstanding := false;
    entry[e].filled := false;
    entry[e].share := 0;
    free_list.entry[free_list.count] := e;
    free_list.count := free_list.count + 1;
  end;
  undefine fr;
  fr.valid := false;
  if freed then
    fr.valid := true;
    fr.entry := rd_macro.entry;
  end;

  -- output pick: macro read and ring pop
  undefine rd_macro;
  rd_macro.valid := false;
  if out_found then
    for k := 0 to CREDITS-1 do
      if k + 1 < ring[q].count then
        ring[q].entry[k] := ring[q].entry[k+1];
      end;
    end;
    undefine ring[q].entry[ring[q].count-1];
    ring[q].count := ring[q].count - 1;
    rd_macro.valid := true;
    rd_macro.port := q;
    rd_macro.entry := out_entry;
    rd_macro.data := entry[out_entry].data;
    out_last := q;
  end;

  -- read return: tag check and store write
  if ret_sel != 0 then
    e := ret_sel - 1;
    if entry[e].outstanding then
      entry[e].outstanding := false;
      entry[e].filled := true;
      entry[e].data := buffer[e].data;
    else
      error "read return for a tag that is not outstanding";
    end;
    undefine buffer[e];
    buffer[e].valid := false;
  end;

  -- scheduler: allocation event, copies advance, free list pop
  for k: port_t do
    taken[k] := 0;
  end;
  undefine al;
  al.valid := false;
  if picked then
    al.valid := true;
    al.entry := pick_entry;
    al.share := share;
    al.sop := ctx[p].cell = 0;
    al.eop := ctx[p].cell = ctx[p].ncells - 1;
    al.handle := ctx[p].handle;
    al.cell := ctx[p].cell;
    al.copies := ctx[p].copies;
    for k: port_t do
      al.ports[k] := false;
    end;
    for k: ctx_t do
      if member[k] then
        al.ports[ctx[k].port] := true;
        taken[ctx[k].port] := 1;
        if ctx[k].cell = ctx[k].ncells - 1 then
          undefine ctx[k];
          ctx[k].open := false;
          for d: ctx_t do
            older[k][d] := false;
            older[d][k] := false;
          end;
        else
          ctx[k].cell := ctx[k].cell + 1;
          ctx[k].started := true;
          ctx[k].wait := 0;
        end;
      end;
    end;
    for k := 0 to ENTRIES-1 do
      if k + 1 < free_list.count then
        free_list.entry[k] := free_list.entry[k+1];
      end;
    end;
    undefine free_list.entry[free_list.count-1];
    free_list.count := free_list.count - 1;
    pick_last := p;
  end;

  -- share wait counters
  for k: ctx_t do
    if ready[k] & hold[k] then
      ctx[k].wait := ctx[k].wait + 1;
    end;
  end;

  -- registered candidate bits
  for k: ctx_t do
    if ctx[k].open then
      ctx[k].was_candidate := offered[k];
    end;
  end;

  -- observer count of cycles apart
  for g: handle_t do
    if hs[g].state = BUSY then
      if lag_seen[g] then
        if hs[g].lag < SHARE_WAIT then
          hs[g].lag := hs[g].lag + 1;
        end;
      else
        hs[g].lag := 0;
      end;
    end;
  end;

  -- credit counters
  for k: port_t do
    count := credit[k] - taken[k];
    if crd_inc.valid then
      if crd_inc.port = k then
        count := count + 1;
      end;
    end;
    assert count <= depth(k) "credit counter above the ring depth";
    credit[k] := count;
  end;

  -- copy allocator: open one copy, arm the descriptor's copies with its last one
  if release_empty then
    push_release(lookup.handle, pushes);
  end;
  if open_ctx then
    h := lookup.handle;
    lookup.left[alloc_port] := false;
    ctx[alloc_ctx].open := true;
    ctx[alloc_ctx].armed := false;
    ctx[alloc_ctx].started := false;
    ctx[alloc_ctx].port := alloc_port;
    ctx[alloc_ctx].handle := h;
    ctx[alloc_ctx].ncells := lookup.ncells;
    ctx[alloc_ctx].cell := 0;
    ctx[alloc_ctx].copies := lookup.copies;
    ctx[alloc_ctx].wait := 0;
    ctx[alloc_ctx].was_candidate := false;
    for d: ctx_t do
      older[alloc_ctx][d] := false;
      older[d][alloc_ctx] := d != alloc_ctx & ctx[d].open;
    end;
    if last then
      for d: ctx_t do
        if ctx[d].open then
          if ctx[d].handle = h then
            ctx[d].armed := true;
          end;
        end;
      end;
    end;
  end;

  -- queue manager and group lookup
  if !lookup.valid | last then
    undefine lookup;
    lookup.valid := false;
    if dsc != 0 then
      lookup.valid := true;
      lookup.handle := dsc_handle;
      lookup.ncells := dsc_ncells;
      lookup.copies := mask_count(dsc_mask);
      hs[dsc_handle].state := BUSY;
      hs[dsc_handle].ncells := dsc_ncells;
      hs[dsc_handle].copies := mask_count(dsc_mask);
      hs[dsc_handle].done := 0;
      hs[dsc_handle].lag := 0;
      for k: port_t do
        lookup.left[k] := mask_bit(dsc_mask, k);
        if mask_bit(dsc_mask, k) then
          if expect[k].count = 0 then
            expect[k].cell := 0;
          end;
          expect[k].handle[expect[k].count] := dsc_handle;
          expect[k].count := expect[k].count + 1;
        end;
      end;
    end;
  end;

  -- credit return from the MAC side
  undefine crd_inc;
  crd_inc.valid := false;
  if crd_sel != 0 then
    crd_inc.valid := true;
    crd_inc.port := crd_sel - 1;
    owed[crd_sel-1] := owed[crd_sel-1] - 1;
  end;
end;
end;

invariant "credits conserved"
  forall p: port_t do cells_held(p) + credit[p] = depth(p) end;

invariant "entry owned exactly once"
  forall e: entry_t do
    in_free_list(e) + (fr.valid ? (fr.entry = e ? 1 : 0) : 0) + (al.valid ? (al.entry = e ? 1 : 0) : 0) +
    (entry[e].outstanding | entry[e].filled | entry[e].share != 0 ? 1 : 0) = 1
  end;

invariant "share count matches the reads still to come"
  forall e: entry_t do entry[e].share = ring_uses(e) + (rd_macro.valid ? (rd_macro.entry = e ? 1 : 0) : 0) end;

invariant "release queue holds at most one handle"
  relq.count <= 1;

invariant "queued handle has no copy left"
  forall h: handle_t do hs[h].state = QUEUED -> hs[h].done = hs[h].copies end;

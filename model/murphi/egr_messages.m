const
  PORTS: 2;
  HANDLES: 3;
  CONTEXTS: 2;
  ENTRIES: 2;
  CREDITS: 2;
  MAX_CELLS: 2;
  RELEASE_DEPTH: 4;
  DONE_DEPTH: HANDLES * PORTS;
  RESETS: true;

  -- design switches, all true for the reviewed design
  CREDITS_SET_AT_RESET: true;
  REFCOUNT_CLEARED: true;
  RETURNS_END_IN_CLEAR: true;
  START_SKIPS_PAUSED: true;

  -- pfc: traffic classes, a pause of one lossless class on each port, the class map
  PFC: false;
  CLASSES: 1;
  MAP_CHANGES: true;

  -- queue manager and map change switches, all true for the integration notes' rules
  LOSSLESS_TOTAL: 1;
  PAIR_LIMIT: 1;
  QM_LIMITS: true;
  MAP_SEQUENCE: true;
  MAP_WRITE_WAITS: true;

type
  handle_t: scalarset(HANDLES);
  ctx_t: scalarset(CONTEXTS);
  entry_t: scalarset(ENTRIES);
  port_t: 0..PORTS-1;
  cell_t: 0..MAX_CELLS-1;
  class_t: 0..CLASSES-1;
  ncells_t: 1..MAX_CELLS;
  copies_t: 0..PORTS;
  credit_t: 0..CREDITS;
  mask_t: array [port_t] of boolean;
  phase_t: enum { RESET, CLEARING, RUN };
  entry_state_t: enum { FREE, WAITING, FILLED };
  handle_state_t: enum { IDLE, BUSY, QUEUED };

  cell_id_t: record
    handle: handle_t;
    cell: cell_t;
  end;

  descriptor_t: record
    valid: boolean;
    handle: handle_t;
    ncells: ncells_t;
    left: mask_t;
    copies: copies_t;
    class: class_t;
    mapped: boolean;
    lossless: boolean;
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
    lossless: boolean;
  end;

  entry_rec_t: record
    state: entry_state_t;
    share: copies_t;
    sop: boolean;
    eop: boolean;
    handle: handle_t;
    copies: copies_t;
    data: cell_id_t;
  end;

  ring_t: record
    count: credit_t;
    entry: array [0..CREDITS-1] of entry_t;
  end;

  read_t: record
    valid: boolean;
    data: cell_id_t;
  end;

  copy_done_t: record
    handle: handle_t;
    copies: copies_t;
  end;

  done_queue_t: record
    count: 0..DONE_DEPTH;
    event: array [0..DONE_DEPTH-1] of copy_done_t;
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
    class: class_t;
    mask: mask_t;
    counted: boolean;
  end;

  port_expect_t: record
    count: 0..HANDLES;
    handle: array [0..HANDLES-1] of handle_t;
    cell: cell_t;
  end;

var
  phase: phase_t;

  -- intake, copy allocator, contexts and credits
  dsc: descriptor_t;
  ctx: array [ctx_t] of context_t;
  older: array [ctx_t] of array [ctx_t] of boolean;
  credit: array [port_t] of credit_t;

  -- reorder store and rings
  entry: array [entry_t] of entry_rec_t;
  ring: array [port_t] of ring_t;

  -- reference count
  count: array [handle_t] of copies_t;
  done_queue: done_queue_t;
  relq: release_queue_t;

  -- packet buffer: reads in flight by tag, and those issued before the last reset
  reads: array [entry_t] of read_t;
  stale: array [entry_t] of read_t;

  -- MAC side: cells received and not yet credited, credits on their way back
  owed: array [port_t] of credit_t;
  crd: array [port_t] of credit_t;

  -- queue manager and buffer manager
  hs: array [handle_t] of handle_info_t;
  expect: array [port_t] of port_expect_t;
  drain: boolean;

  -- pfc: pair state, the block's class map and the classes that the queue manager counts as lossless
  paused: array [port_t] of boolean;
  class_map: array [class_t] of boolean;
  qm_map: array [class_t] of boolean;

function mask_bit(m: 0..3; p: port_t): boolean;
begin
  return (m / (p = 0 ? 1 : 2)) % 2 = 1;
end;

function mask_count(m: 0..3): copies_t;
begin
  return (mask_bit(m, 0) ? 1 : 0) + (mask_bit(m, 1) ? 1 : 0);
end;

function held(c: ctx_t): boolean;
begin
  return PFC & ctx[c].open & !ctx[c].started & ctx[c].lossless & paused[ctx[c].port];
end;

-- no started copy on the port and no older unstarted one that is not paused
function start_ok(c: ctx_t): boolean;
begin
  return !exists d: ctx_t do
    d != c & ctx[d].open & ctx[d].port = ctx[c].port
    & (ctx[d].started | (older[d][c] & !(START_SKIPS_PAUSED & held(d))))
  end;
end;

function eligible(c: ctx_t): boolean;
begin
  return ctx[c].open & ctx[c].armed & credit[ctx[c].port] != 0 & (ctx[c].started | (!held(c) & start_ok(c)));
end;

-- queue manager's lossless copies in flight, from transfer to release
function qm_count(p: port_t): 0..HANDLES;
var
  n: 0..HANDLES;
begin
  n := 0;
  for h: handle_t do
    if hs[h].state != IDLE then
      if hs[h].counted then
        if hs[h].mask[p] then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function qm_total(): 0..HANDLES*PORTS;
begin
  return qm_count(0) + qm_count(1);
end;

function within_limits(m: 0..3): boolean;
begin
  return qm_total() + mask_count(m) <= LOSSLESS_TOTAL
       & forall p: port_t do !mask_bit(m, p) | qm_count(p) < PAIR_LIMIT end;
end;

function counts_within(): boolean;
begin
  return qm_total() <= LOSSLESS_TOTAL & forall p: port_t do qm_count(p) <= PAIR_LIMIT end;
end;

-- a handle that may wait for as long as a pause lasts
function waits_for_pause(h: handle_t): boolean;
begin
  return exists c: ctx_t do held(c) & ctx[c].handle = h end;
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

function stale_in_flight(): boolean;
begin
  return exists e: entry_t do stale[e].valid end;
end;

procedure push_release(h: handle_t);
begin
  assert relq.count < RELEASE_DEPTH "release queue overflow";
  relq.handle[relq.count] := h;
  relq.count := relq.count + 1;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].share := 0;
end;

startstate "power up"
begin
  phase := RUN;
  undefine dsc;
  dsc.valid := false;
  undefine ctx;
  for c: ctx_t do
    ctx[c].open := false;
    for d: ctx_t do
      older[c][d] := false;
    end;
  end;
  undefine entry;
  undefine reads;
  undefine stale;
  for e: entry_t do
    free_entry(e);
    reads[e].valid := false;
    stale[e].valid := false;
  end;
  undefine ring;
  undefine expect;
  for p: port_t do
    credit[p] := CREDITS;
    ring[p].count := 0;
    owed[p] := 0;
    crd[p] := 0;
    expect[p].count := 0;
  end;
  undefine hs;
  for h: handle_t do
    count[h] := 0;
    hs[h].state := IDLE;
  end;
  undefine done_queue;
  done_queue.count := 0;
  undefine relq;
  relq.count := 0;
  drain := false;
  for p: port_t do
    paused[p] := false;
  end;
  -- without map changes the last class is lossless from the start
  for t: class_t do
    class_map[t] := PFC & !MAP_CHANGES & t = CLASSES-1;
    qm_map[t] := class_map[t];
  end;
end;

-- queue manager: a descriptor for an idle handle, accepted only when ready
ruleset h: handle_t; n: ncells_t; m: 0..3; t: class_t do
rule "descriptor"
  phase = RUN & !drain & !dsc.valid & hs[h].state = IDLE & (m != 0 | n = 1)
  & (!PFC | !QM_LIMITS | !qm_map[t] | within_limits(m))
==>
begin
  dsc.valid := true;
  dsc.handle := h;
  dsc.ncells := n;
  dsc.copies := mask_count(m);
  dsc.class := t;
  dsc.mapped := false;
  dsc.lossless := false;
  hs[h].state := BUSY;
  hs[h].ncells := n;
  hs[h].copies := mask_count(m);
  hs[h].done := 0;
  hs[h].class := t;
  hs[h].counted := PFC & qm_map[t] & m != 0;
  for p: port_t do
    dsc.left[p] := mask_bit(m, p);
    if PFC then
      hs[h].mask[p] := mask_bit(m, p);
    end;
    -- without pauses a port's copies leave in descriptor order
    if mask_bit(m, p) & !PFC then
      if expect[p].count = 0 then
        expect[p].cell := 0;
      end;
      expect[p].handle[expect[p].count] := h;
      expect[p].count := expect[p].count + 1;
    end;
  end;
end;
end;

-- copy allocator: one copy into a free context, lowest port first, armed together with the last
ruleset c: ctx_t do
rule "open copy"
  phase != RESET & dsc.valid & dsc.copies != 0 & !ctx[c].open
==>
var
  port: port_t;
begin
  port := dsc.left[0] ? 0 : 1;
  dsc.left[port] := false;
  if PFC & !dsc.mapped then
    dsc.mapped := true;
    dsc.lossless := class_map[dsc.class];
  end;
  ctx[c].open := true;
  ctx[c].armed := false;
  ctx[c].started := false;
  ctx[c].port := port;
  ctx[c].handle := dsc.handle;
  ctx[c].ncells := dsc.ncells;
  ctx[c].cell := 0;
  ctx[c].copies := dsc.copies;
  ctx[c].lossless := dsc.lossless;
  for d: ctx_t do
    older[c][d] := false;
    older[d][c] := d != c & ctx[d].open;
  end;
  if !dsc.left[0] & !dsc.left[1] then
    for d: ctx_t do
      if ctx[d].open then
        if ctx[d].handle = dsc.handle then
          ctx[d].armed := true;
        end;
      end;
    end;
    undefine dsc;
    dsc.valid := false;
  end;
end;
end;

rule "release empty descriptor"
  phase != RESET & dsc.valid & dsc.copies = 0 & relq.count < RELEASE_DEPTH
==>
begin
  push_release(dsc.handle);
  hs[dsc.handle].state := QUEUED;
  undefine dsc;
  dsc.valid := false;
end;

-- scheduler: pick one context, share the read with eligible siblings at the same cell
ruleset c: ctx_t; e: entry_t do
rule "tagged read"
  phase != RESET & eligible(c) & entry[e].state = FREE
==>
var
  member: array [ctx_t] of boolean;
  share: copies_t;
  h: handle_t;
  i: cell_t;
begin
  h := ctx[c].handle;
  i := ctx[c].cell;
  share := 0;
  for k: ctx_t do
    member[k] := k = c | (eligible(k) & ctx[k].handle = h & ctx[k].cell = i);
    if member[k] then
      share := share + 1;
    end;
  end;

  assert !reads[e].valid "tag reused while its read is in flight";
  reads[e].valid := true;
  reads[e].data.handle := h;
  reads[e].data.cell := i;

  entry[e].state := WAITING;
  entry[e].share := share;
  entry[e].sop := i = 0;
  entry[e].eop := i = ctx[c].ncells - 1;
  entry[e].handle := h;
  entry[e].copies := ctx[c].copies;

  for k: ctx_t do
    if member[k] & PFC & !ctx[k].started then
      assert !exists d: ctx_t do
        d != k & ctx[d].open & ctx[d].port = ctx[k].port & older[d][k] & !held(d)
      end "copy started ahead of an older copy of its port that is not paused";
      if expect[ctx[k].port].count = 0 then
        expect[ctx[k].port].cell := 0;
      end;
      expect[ctx[k].port].handle[expect[ctx[k].port].count] := h;
      expect[ctx[k].port].count := expect[ctx[k].port].count + 1;
    end;
  end;
  for k: ctx_t do
    if member[k] then
      assert ring[ctx[k].port].count < CREDITS "ring overflow";
      ring[ctx[k].port].entry[ring[ctx[k].port].count] := e;
      ring[ctx[k].port].count := ring[ctx[k].port].count + 1;
      credit[ctx[k].port] := credit[ctx[k].port] - 1;
    end;
  end;
  for k: ctx_t do
    if member[k] then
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
      end;
    end;
  end;
end;
end;

-- packet buffer: any read returns at any time
ruleset e: entry_t do
rule "read return"
  reads[e].valid
==>
begin
  assert hs[reads[e].data.handle].state = BUSY "read of a handle that was released";
  if phase != RESET then
    switch entry[e].state
    case WAITING:
      entry[e].state := FILLED;
      entry[e].data := reads[e].data;
    else
      error "read return for an entry that is not waiting";
    end;
  end;
  undefine reads[e];
  reads[e].valid := false;
end;
end;

-- a return of a read issued before the last core reset
ruleset e: entry_t do
rule "old read return"
  stale[e].valid
==>
begin
  if phase != RESET then
    if entry[e].state = WAITING then
      entry[e].state := FILLED;
      entry[e].data := stale[e].data;
    end;
  end;
  undefine stale[e];
  stale[e].valid := false;
end;
end;

-- output: a port whose ring head is filled sends that cell
ruleset p: port_t do
rule "cell out"
  phase != RESET & ring[p].count != 0 & entry[ring[p].entry[0]].state = FILLED
==>
var
  e: entry_t;
  h: handle_t;
  i: cell_t;
begin
  e := ring[p].entry[0];
  assert expect[p].count > 0 "cell sent to a port that expects none";
  h := expect[p].handle[0];
  i := expect[p].cell;
  assert entry[e].data.handle = h & entry[e].data.cell = i "port received the wrong cell";
  assert entry[e].handle = h & entry[e].copies = hs[h].copies "cell sent with another packet's entry state";
  assert entry[e].sop = (i = 0) & entry[e].eop = (i = hs[h].ncells - 1) "wrong start or end flag";
  assert owed[p] < CREDITS "cell sent without a credit";
  owed[p] := owed[p] + 1;

  for k := 0 to CREDITS-1 do
    if k + 1 < ring[p].count then
      ring[p].entry[k] := ring[p].entry[k+1];
    end;
  end;
  undefine ring[p].entry[ring[p].count-1];
  ring[p].count := ring[p].count - 1;

  if entry[e].eop then
    assert done_queue.count < DONE_DEPTH "copy-done queue overflow";
    done_queue.event[done_queue.count].handle := h;
    done_queue.event[done_queue.count].copies := entry[e].copies;
    done_queue.count := done_queue.count + 1;
    hs[h].done := hs[h].done + 1;
    for k := 0 to HANDLES-1 do
      if k + 1 < expect[p].count then
        expect[p].handle[k] := expect[p].handle[k+1];
      end;
    end;
    undefine expect[p].handle[expect[p].count-1];
    expect[p].count := expect[p].count - 1;
    if expect[p].count = 0 then
      undefine expect[p].cell;
    else
      expect[p].cell := 0;
    end;
  else
    expect[p].cell := i + 1;
  end;

  entry[e].share := entry[e].share - 1;
  if entry[e].share = 0 then
    free_entry(e);
  end;
end;
end;

-- MAC side returns credits for cells it has received, several in one return
ruleset p: port_t; n: 1..CREDITS do
rule "credit return sent"
  owed[p] >= n
==>
begin
  owed[p] := owed[p] - n;
  crd[p] := crd[p] + n;
end;
end;

-- a return that arrives in reset is lost
ruleset p: port_t; n: 1..CREDITS do
rule "credit return"
  crd[p] >= n
==>
begin
  crd[p] := crd[p] - n;
  if phase != RESET then
    if credit[p] + n > CREDITS then
      error "credit return beyond the ring depth";
    end;
    credit[p] := credit[p] + n;
  end;
end;
end;

-- reference count: one copy-done event, in order
rule "copy done"
  phase != RESET & done_queue.count != 0
==>
var
  h: handle_t;
  k: copies_t;
  result: copies_t;
begin
  h := done_queue.event[0].handle;
  k := done_queue.event[0].copies;
  for j := 0 to DONE_DEPTH-1 do
    if j + 1 < done_queue.count then
      done_queue.event[j] := done_queue.event[j+1];
    end;
  end;
  undefine done_queue.event[done_queue.count-1];
  done_queue.count := done_queue.count - 1;

  if hs[h].state != BUSY then
    error "copy-done for a handle that is not in flight";
  end;
  if count[h] = 0 then
    result := k - 1;
  else
    result := count[h] - 1;
  end;
  count[h] := result;
  if result = 0 then
    assert hs[h].done = hs[h].copies "handle released before its last copy left";
    push_release(h);
    hs[h].state := QUEUED;
  end;
end;

-- buffer manager takes a release
rule "release"
  relq.count != 0
==>
var
  h: handle_t;
begin
  h := relq.handle[0];
  for j := 0 to RELEASE_DEPTH-1 do
    if j + 1 < relq.count then
      relq.handle[j] := relq.handle[j+1];
    end;
  end;
  undefine relq.handle[relq.count-1];
  relq.count := relq.count - 1;
  if hs[h].state != QUEUED then
    error "release of a handle that is not in use";
  end;
  undefine hs[h];
  hs[h].state := IDLE;
end;

-- core reset with the slice: MAC side and buffer manager are reset too, reads in flight still return
rule "core reset"
  RESETS & phase = RUN & !drain & !stale_in_flight()
==>
begin
  phase := RESET;
  undefine dsc;
  dsc.valid := false;
  for c: ctx_t do
    undefine ctx[c];
    ctx[c].open := false;
    for d: ctx_t do
      older[c][d] := false;
    end;
  end;
  for e: entry_t do
    free_entry(e);
    stale[e] := reads[e];
    undefine reads[e];
    reads[e].valid := false;
  end;
  for p: port_t do
    undefine ring[p];
    ring[p].count := 0;
    owed[p] := 0;
    undefine expect[p];
    expect[p].count := 0;
    if CREDITS_SET_AT_RESET then
      credit[p] := CREDITS;
      crd[p] := 0;
    else
      credit[p] := 0;
      crd[p] := CREDITS;
    end;
  end;
  undefine done_queue;
  done_queue.count := 0;
  undefine relq;
  relq.count := 0;
  for h: handle_t do
    undefine hs[h];
    hs[h].state := IDLE;
  end;
  for p: port_t do
    paused[p] := false;
  end;
  for t: class_t do
    class_map[t] := false;
    qm_map[t] := false;
  end;
end;

rule "reset ends"
  phase = RESET
==>
begin
  phase := CLEARING;
end;

-- the count memory clear takes 128 cycles, longer than any read latency
rule "clear done"
  phase = CLEARING & (!RETURNS_END_IN_CLEAR | !stale_in_flight())
==>
begin
  phase := RUN;
  if REFCOUNT_CLEARED then
    for h: handle_t do
      count[h] := 0;
    end;
  end;
end;

-- MAC side: a pause event, then a resume or the timer's expiry
ruleset p: port_t do
rule "pause"
  PFC & phase != RESET & !drain & !paused[p]
==>
begin
  paused[p] := true;
end;

rule "pause ends"
  PFC & phase != RESET & !drain & paused[p]
==>
begin
  paused[p] := false;
end;
end;

-- Class map change of class 0, the others keep their reset value. The queue manager counts the class
-- as lossless, its copies in flight included, from before the write that makes it lossless until after
-- the write that makes it lossy. Copies sent while the class was lossy bypassed the limits, so that
-- write waits until the counts are back within them.
ruleset t: 0..0 do
rule "queue manager counts class as lossless"
  PFC & MAP_CHANGES & MAP_SEQUENCE & phase = RUN & !drain & !qm_map[t] & !class_map[t]
==>
begin
  qm_map[t] := true;
  for h: handle_t do
    if hs[h].state != IDLE & hs[h].class = t & hs[h].copies != 0 then
      hs[h].counted := true;
    end;
  end;
end;

rule "class map write, lossless"
  PFC & MAP_CHANGES & MAP_SEQUENCE & phase = RUN & !drain & qm_map[t] & !class_map[t]
  & (!MAP_WRITE_WAITS | counts_within())
==>
begin
  class_map[t] := true;
end;

rule "class map write, lossy"
  PFC & MAP_CHANGES & MAP_SEQUENCE & phase = RUN & !drain & class_map[t]
==>
begin
  class_map[t] := false;
end;

rule "queue manager counts class as lossy"
  PFC & MAP_CHANGES & MAP_SEQUENCE & phase = RUN & !drain & qm_map[t] & !class_map[t]
==>
begin
  qm_map[t] := false;
end;

rule "class map write with the count changed at once"
  PFC & MAP_CHANGES & !MAP_SEQUENCE & phase = RUN & !drain
==>
begin
  class_map[t] := !class_map[t];
  qm_map[t] := class_map[t];
end;
end;

-- the queue manager stops sending, so everything in flight must drain
rule "stop descriptors"
  phase = RUN & !drain
==>
begin
  drain := true;
end;

-- pauses keep their state while draining, so a paused copy may wait for ever
rule "drained"
  drain & forall h: handle_t do hs[h].state = IDLE | waits_for_pause(h) end
==>
begin
  drain := false;
end;

-- a lost credit is not caught here but as a deadlock once the queue manager stops
invariant "no credit beyond the ring depth"
  forall p: port_t do credit[p] + ring[p].count + owed[p] + crd[p] <= CREDITS end;

invariant "share count matches the rings"
  forall e: entry_t do entry[e].share = ring_uses(e) end;

invariant "waiting entry has its read in flight"
  forall e: entry_t do entry[e].state = WAITING -> reads[e].valid | stale[e].valid end;

invariant "lossless context counted by the queue manager"
  forall c: ctx_t do ctx[c].open & ctx[c].lossless -> hs[ctx[c].handle].counted end;

invariant "queued handle has no copy left"
  forall h: handle_t do hs[h].state = QUEUED -> hs[h].done = hs[h].copies end;

-- Slice pipeline, cycle by cycle

const
  FLOWS: 2;
  SLOTS: 2;
  ENTRIES: 3;
  PAGES: 2;
  WAYS: 2;
  BOUND: 2;

  -- left to the message model, to keep the run short
  KEY_FAULTS: false;
  FAILED_FILLS: false;
  KEY_WRITES: false;

  -- rule changes that the model found necessary, false for the rules as first written
  READY_COUNTS_ADMITTED: true;
  SAME_CYCLE_FILL_IS_STALE: true;

type
  Flow: scalarset(FLOWS);
  Slot: scalarset(SLOTS);
  Entry: scalarset(ENTRIES);
  Page: scalarset(PAGES);
  Way: 0..WAYS - 1;
  Rank: 0..ENTRIES - 1;
  Count: 0..ENTRIES;
  Load: 0..ENTRIES + 2;
  Age: 0..2;

  -- age counts the rewrites of its leaf entry since the copy was read
  Copy: record
    page: Page;
    age: Age;
  end;

  -- key_ok stands for the key table's contents, which the sender picks
  Request: record
    flow: Flow;
    page: Page;
    key_ok: boolean;
    ahead: Load;
  end;

  OpKind: enum { NO_OP, OP_CACHE_WRITE, OP_RELOOKUP, OP_KEY_WRITE, OP_INVALIDATE };

  -- a way's tag as read in S1, kept only where it matches the page looked up
  Tag: record
    match: boolean;
    copy: Copy;
  end;

  -- one pipeline register: an op, a request, or an op with the request it displaced
  Stage: record
    op: OpKind;
    slot: Slot;
    way: Way;
    entry: Entry;
    has_request: boolean;
    displaced: boolean;
    request: Request;
    tags: array [Way] of Tag;
  end;

  EntryState: enum { ORDERED, WAITING, SLOTLESS };
  Relook: enum { NO_RELOOK, RELOOK_PENDING, RELOOK_ISSUED };

  QueueEntry: record
    valid: boolean;
    request: Request;
    state: EntryState;
    slot: Slot;
    pred: Entry;
    rank: Rank;
    relook: Relook;
    drain: boolean;
    copy: Copy;
  end;

  SlotState: enum { FREE, WALKING, FILLED };
  WriteState: enum { NO_WRITE, WRITE_PENDING, WRITE_ISSUED };

  PageSlot: record
    state: SlotState;
    page: Page;
    stale: boolean;
    waiters: Count;
    copy: Copy;
    failed: boolean;
    write: WriteState;
    held: boolean;
    holder: Entry;
  end;

  Walk: record
    slot: Slot;
    copy: Copy;
  end;

  CacheWay: record
    valid: boolean;
    content: Copy;
  end;

  -- a pending op in the lane that waits for S1, oldest first
  Op: record
    kind: OpKind;
    slot: Slot;
    entry: Entry;
  end;

  FillInput: enum { NO_FILL, FILL_OK, FILL_FAILED };
  RingInput: enum { NO_ACCESS, KEY_ACCESS, INVALIDATE_ACCESS };
  CfgState: enum { CFG_IDLE, CFG_PENDING, CFG_ISSUED, CFG_DRAINING };

var
  s0: Stage;
  s1: Stage;
  s2: Stage;
  ready: boolean;
  ops: array [0..2 * SLOTS] of Op;
  op_count: 0..2 * SLOTS + 1;
  wait: 0..BOUND;
  queue: array [Entry] of QueueEntry;
  slots: array [Slot] of PageSlot;
  cache: array [Way] of CacheWay;
  replace: Way;
  walker: array [0..SLOTS - 1] of Walk;
  walker_count: 0..SLOTS;
  cfg: CfgState;
  cfg_kind: RingInput;
  page_pending: array [Page] of boolean;
  inflight: array [Flow] of Load;


-- searches on the state as it stands before the edge

function used(): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if queue[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function requests_in_flight(): Count;
var n: Count;
begin
  n := 0;
  if s0.has_request then n := n + 1; endif;
  if s1.has_request then n := n + 1; endif;
  if s2.has_request then n := n + 1; endif;
  return n;
end;

function flow_parked(f: Flow): boolean;
begin
  return exists e: Entry do queue[e].valid & queue[e].request.flow = f endexists;
end;

function flow_slotless(f: Flow): boolean;
begin
  return exists e: Entry do
    queue[e].valid & queue[e].request.flow = f & queue[e].state = SLOTLESS
  endexists;
end;

function is_head(e: Entry): boolean;
begin
  return queue[e].valid & isundefined(queue[e].pred);
end;

function replay_ready(e: Entry): boolean;
begin
  return is_head(e)
    & (queue[e].state = ORDERED
       | (queue[e].state = WAITING & slots[queue[e].slot].state = FILLED));
end;

function slot_hit(s: Slot; p: Page): boolean;
begin
  return slots[s].state = FILLED & !slots[s].stale & slots[s].page = p;
end;

function slot_match(s: Slot; p: Page): boolean;
begin
  return slots[s].state != FREE & slots[s].page = p;
end;

-- op lane

procedure op_push(kind: OpKind);
begin
  undefine ops[op_count];
  ops[op_count].kind := kind;
  op_count := op_count + 1;
end;

procedure op_remove(i: 0..2 * SLOTS);
begin
  for j: 0..2 * SLOTS - 1 do
    if j >= i & j + 1 < op_count then ops[j] := ops[j + 1]; endif;
  endfor;
  op_count := op_count - 1;
  undefine ops[op_count];
end;


-- delivery at S4 and its checks

procedure deliver(r: Request; copy: Copy);
begin
  assert r.ahead = 0 "delivered ahead of an older request of its flow";
  assert inflight[r.flow] > 0 "delivered twice";
  if r.key_ok then
    assert copy.page = r.page "translation of another page";
    assert copy.age = 0 | (copy.age = 1 & page_pending[copy.page])
      "translation used after its invalidation was answered";
  endif;

  inflight[r.flow] := inflight[r.flow] - 1;
  if s0.has_request then
    if s0.request.flow = r.flow then s0.request.ahead := s0.request.ahead - 1; endif;
  endif;
  if s1.has_request then
    if s1.request.flow = r.flow then s1.request.ahead := s1.request.ahead - 1; endif;
  endif;
  if s2.has_request then
    if s2.request.flow = r.flow then s2.request.ahead := s2.request.ahead - 1; endif;
  endif;
  for e: Entry do
    if queue[e].valid then
      if queue[e].request.flow = r.flow then
        queue[e].request.ahead := queue[e].request.ahead - 1;
      endif;
    endif;
  endfor;
end;


-- queue updates

procedure clear_entry(e: Entry);
begin
  queue[e].valid := false;
  undefine queue[e].request;
  undefine queue[e].state;
  undefine queue[e].slot;
  undefine queue[e].pred;
  undefine queue[e].rank;
  undefine queue[e].relook;
  undefine queue[e].drain;
  undefine queue[e].copy;
end;

-- a successor's link is cleared as its predecessor leaves
procedure remove_entry(e: Entry);
var rank: Rank;
begin
  rank := queue[e].rank;
  for x: Entry do
    if queue[x].valid & x != e then
      if !isundefined(queue[x].pred) then
        if queue[x].pred = e then undefine queue[x].pred; endif;
      endif;
      if queue[x].rank > rank then
        queue[x].rank := queue[x].rank - 1;
      endif;
    endif;
  endfor;
  clear_entry(e);
end;

procedure stage_clear(var stage: Stage);
begin
  undefine stage;
  stage.op := NO_OP;
  stage.has_request := false;
end;

procedure clear_slot(s: Slot);
begin
  slots[s].state := FREE;
  slots[s].waiters := 0;
  undefine slots[s].page;
  undefine slots[s].stale;
  undefine slots[s].copy;
  undefine slots[s].failed;
  slots[s].write := NO_WRITE;
  slots[s].held := false;
  undefine slots[s].holder;
end;

procedure push_walk(s: Slot; p: Page);
begin
  assert walker_count < SLOTS "walk sent while the slot's walk is outstanding";
  walker[walker_count].slot := s;
  walker[walker_count].copy.page := p;
  walker[walker_count].copy.age := 0;
  walker_count := walker_count + 1;
end;

procedure read_tags(p: Page; var stage: Stage);
begin
  for w: Way do
    stage.tags[w].match := false;
    undefine stage.tags[w].copy;
    if !isundefined(cache[w].content.page) then
      if cache[w].content.page = p then
        stage.tags[w].match := true;
        stage.tags[w].copy := cache[w].content;
      endif;
    endif;
  endfor;
end;

-- the compare in S3 uses the tags read in S1 and the valid flops as they are now
function tag_hit(stage: Stage): boolean;
begin
  return exists w: Way do stage.tags[w].match & cache[w].valid endexists;
end;

function tag_copy(stage: Stage): Copy;
var c: Copy;
begin
  for w: Way do
    if stage.tags[w].match & cache[w].valid then c := stage.tags[w].copy; endif;
  endfor;
  return c;
end;


-- one clock edge

procedure clock(send: boolean; var rf: Flow; var rp: Page; rkey: boolean; fill: FillInput);
var
  pick: boolean; pick_entry: Entry; found: boolean;
  pick_request: Request; pick_copy: Copy; pick_slot: Slot;
  issue: OpKind; issue_index: 0..2 * SLOTS; issue_op: Op; forced: boolean; displace: boolean;
  relookup_in_s3: boolean;

  -- S3 outcome
  out_valid: boolean; out_request: Request; out_copy: Copy;
  park_valid: boolean; park_request: Request; park_state: EntryState;
  park_slot: Slot; park_copy: Copy;
  relook_leave: boolean; relook_entry: Entry;
  take: boolean; take_slot: Slot; take_page: Page;
  join: boolean; join_slot: Slot;
  release: boolean; release_slot: Slot;
  invalidate: boolean; drain_now: boolean;
  write_done: boolean; write_slot: Slot; write_way: Way;
  r: Request; hit: boolean; copy: Copy; slot: Slot;

  -- fill
  fill_slot: Slot; fill_copy: Copy; was_stale: boolean;

  pending_before: boolean; new_entry: Entry; way: Way; next_s1: Stage;
  n: Count; in_use: Count; valid_before: array [Way] of boolean; issue_copy: Copy;
begin
  pending_before := op_count > 0;
  n := requests_in_flight();
  in_use := used();
  for w: Way do valid_before[w] := cache[w].valid; endfor;

  -- replay pick: the oldest flow head that is ordered or waits on a filled slot
  relookup_in_s3 := s2.op = OP_RELOOKUP;
  found := false;
  for e: Entry do
    if replay_ready(e) then
      if !found then
        pick_entry := e;
        found := true;
      elsif queue[e].rank < queue[pick_entry].rank then
        pick_entry := e;
      endif;
    endif;
  endfor;
  pick := found & !relookup_in_s3;
  if found then
    pick_request := queue[pick_entry].request;
    if queue[pick_entry].state = ORDERED then
      if pick_request.key_ok then pick_copy := queue[pick_entry].copy; endif;
    else
      pick_slot := queue[pick_entry].slot;
      pick_copy := slots[pick_slot].copy;
    endif;
  endif;

  -- op lane: the oldest op takes an idle S1. A relookup also needs the read port, which a replay
  -- normally has, so a younger op may go first.
  issue := NO_OP;
  forced := op_count > 0 & s0.has_request & wait = BOUND;
  if forced then
    issue_index := 0;
    issue := ops[0].kind;
    if issue = OP_RELOOKUP then pick := false; endif;
  elsif !s0.has_request then
    for i: 0..2 * SLOTS do
      if issue = NO_OP & i < op_count then
        if ops[i].kind != OP_RELOOKUP | !pick then
          issue_index := i;
          issue := ops[i].kind;
        endif;
      endif;
    endfor;
  endif;
  displace := forced;
  if issue != NO_OP then
    issue_op := ops[issue_index];
    if issue = OP_CACHE_WRITE then issue_copy := slots[issue_op.slot].copy; endif;
  endif;

  -- S3 decision on the S2 register
  out_valid := false;
  park_valid := false;
  relook_leave := false;
  take := false;
  join := false;
  release := false;
  invalidate := false;
  drain_now := false;
  write_done := false;

  switch s2.op
  case OP_CACHE_WRITE:
    if slots[s2.slot].write = WRITE_ISSUED & slots[s2.slot].state = FILLED then
      write_done := true;
      write_slot := s2.slot;
      write_way := s2.way;
    endif;
  case OP_KEY_WRITE:
    assert cfg = CFG_ISSUED "unexpected key write";
    drain_now := true;
  case OP_INVALIDATE:
    assert cfg = CFG_ISSUED "unexpected invalidation";
    invalidate := true;
    drain_now := true;
  case OP_RELOOKUP:
    relook_entry := s2.entry;
    assert queue[relook_entry].valid & queue[relook_entry].state = SLOTLESS
      & queue[relook_entry].relook = RELOOK_ISSUED "unexpected relookup";
    assert is_head(relook_entry) "relookup of an entry that is not its flow head";
    found := false;
    for s: Slot do
      if slots[s].held then
        if slots[s].holder = relook_entry then
          release_slot := s;
          found := true;
        endif;
      endif;
    endfor;
    assert found "relookup without a held slot";
    release := true;
    r := queue[relook_entry].request;
    if !r.key_ok then
      relook_leave := true;
      out_valid := true;
      out_request := r;
    else
      hit := tag_hit(s2);
      if hit then copy := tag_copy(s2); endif;
      for s: Slot do
        if slot_hit(s, r.page) then
          hit := true;
          copy := slots[s].copy;
        endif;
      endfor;
      if hit then
        relook_leave := true;
        out_valid := true;
        out_request := r;
        out_copy := copy;
      else
        found := false;
        for s: Slot do
          if slot_match(s, r.page) then
            join := true;
            join_slot := s;
            found := true;
          endif;
        endfor;
        if !found then
          take := true;
          take_slot := release_slot;
          take_page := r.page;
          join_slot := release_slot;
        endif;
      endif;
    endif;
  else
  endswitch;

  if s2.has_request then
    r := s2.request;
    park_request := r;
    if s2.displaced then
      park_valid := true;
      park_state := SLOTLESS;
    elsif !r.key_ok then
      if flow_parked(r.flow) then
        park_valid := true;
        park_state := ORDERED;
      else
        out_valid := true;
        out_request := r;
      endif;
    else
      hit := tag_hit(s2);
      if hit then copy := tag_copy(s2); endif;
      for s: Slot do
        if slot_hit(s, r.page) then
          hit := true;
          copy := slots[s].copy;
        endif;
      endfor;
      if hit then
        if flow_parked(r.flow) then
          park_valid := true;
          park_state := ORDERED;
          park_copy := copy;
        else
          out_valid := true;
          out_request := r;
          out_copy := copy;
        endif;
      elsif flow_slotless(r.flow) then
        park_valid := true;
        park_state := SLOTLESS;
      else
        park_valid := true;
        park_state := WAITING;
        found := false;
        for s: Slot do
          if slot_match(s, r.page) then
            join := true;
            join_slot := s;
            found := true;
          endif;
        endfor;
        if !found then
          for s: Slot do
            if !found & slots[s].state = FREE & !slots[s].held then
              take := true;
              take_slot := s;
              take_page := r.page;
              found := true;
            endif;
          endfor;
        endif;
        if found then
          park_slot := take ? take_slot : join_slot;
        else
          park_state := SLOTLESS;
        endif;
      endif;
    endif;
  endif;

  s2.has_request := false;

  -- S4: a replay goes ahead of a request that would leave from S3, which parks as ordered
  if pick & out_valid then
    assert !relook_leave "relookup met a replay at S4";
    park_valid := true;
    park_request := out_request;
    park_state := ORDERED;
    park_copy := out_copy;
    out_valid := false;
  endif;
  if park_valid then
    assert used() < ENTRIES "request parked with the queue full";
  endif;

  -- fill from the walker, judged on the slot as it stands before the edge
  if fill != NO_FILL then
    fill_slot := walker[0].slot;
    fill_copy := walker[0].copy;
    for i: 0..SLOTS - 1 do
      if i + 1 < walker_count then walker[i] := walker[i + 1]; endif;
    endfor;
    walker_count := walker_count - 1;
    undefine walker[walker_count];
    assert slots[fill_slot].state = WALKING "fill for a slot that is not walking";
    was_stale := slots[fill_slot].stale | (SAME_CYCLE_FILL_IS_STALE & invalidate);
  endif;

  -- apply the edge

  if issue != NO_OP then op_remove(issue_index); endif;

  -- slots: S3 effects, read against the slots before the edge
  if invalidate then
    for s: Slot do
      if slots[s].state = WALKING then
        slots[s].stale := true;
      elsif slots[s].state = FILLED then
        if slots[s].write = WRITE_PENDING then
          for i: 0..2 * SLOTS do
            if i < op_count then
              if ops[i].kind = OP_CACHE_WRITE then
                if ops[i].slot = s then op_remove(i); endif;
              endif;
            endif;
          endfor;
        endif;
        slots[s].write := NO_WRITE;
        if slots[s].waiters > 0 then
          slots[s].state := WALKING;
          slots[s].stale := false;
          undefine slots[s].copy;
          undefine slots[s].failed;
          push_walk(s, slots[s].page);
        else
          clear_slot(s);
        endif;
      endif;
    endfor;
    for w: Way do
      cache[w].valid := false;
    endfor;
  endif;

  if write_done then
    assert !slots[write_slot].failed "failed fill written to the cache";
    cache[write_way].valid := true;
    slots[write_slot].write := NO_WRITE;
  endif;

  if release then
    slots[release_slot].held := false;
    undefine slots[release_slot].holder;
  endif;

  if take then
    assert slots[take_slot].state = FREE "slot taken while busy";
    slots[take_slot].state := WALKING;
    slots[take_slot].page := take_page;
    slots[take_slot].stale := false;
    slots[take_slot].waiters := 1;
    slots[take_slot].write := NO_WRITE;
    push_walk(take_slot, take_page);
  elsif join then
    slots[join_slot].waiters := slots[join_slot].waiters + 1;
  endif;

  -- fill: a stale slot drops it and walks again, or frees once nobody waits
  if fill != NO_FILL then
    if was_stale then
      if slots[fill_slot].waiters > 0 then
        slots[fill_slot].stale := false;
        push_walk(fill_slot, slots[fill_slot].page);
      else
        clear_slot(fill_slot);
      endif;
    else
      slots[fill_slot].state := FILLED;
      slots[fill_slot].copy := fill_copy;
      slots[fill_slot].failed := fill = FILL_FAILED;
      slots[fill_slot].write := (fill = FILL_FAILED) ? NO_WRITE : WRITE_PENDING;
      if fill = FILL_OK then
        op_push(OP_CACHE_WRITE);
        ops[op_count - 1].slot := fill_slot;
      endif;
    endif;
  endif;

  -- queue: drain marks, the S3 write, the relookup's entry, the replay's leave
  if drain_now then
    for e: Entry do
      if queue[e].valid then queue[e].drain := true; endif;
    endfor;
    cfg := CFG_DRAINING;
  endif;

  if park_valid then
    found := false;
    for e: Entry do
      if !found & !queue[e].valid then
        new_entry := e;
        found := true;
      endif;
    endfor;
    undefine queue[new_entry].pred;
    for e: Entry do
      if queue[e].valid then
        if queue[e].request.flow = park_request.flow then
          if isundefined(queue[new_entry].pred) then
            queue[new_entry].pred := e;
          elsif queue[e].rank > queue[queue[new_entry].pred].rank then
            queue[new_entry].pred := e;
          endif;
        endif;
      endif;
    endfor;
    queue[new_entry].valid := true;
    queue[new_entry].request := park_request;
    queue[new_entry].state := park_state;
    queue[new_entry].rank := used() - 1;
    queue[new_entry].relook := NO_RELOOK;
    queue[new_entry].drain := false;
    if park_state = WAITING then queue[new_entry].slot := park_slot; endif;
    if park_state = ORDERED & park_request.key_ok then queue[new_entry].copy := park_copy; endif;
  endif;

  if s2.op = OP_RELOOKUP & !relook_leave then
    queue[relook_entry].relook := NO_RELOOK;
    queue[relook_entry].state := WAITING;
    queue[relook_entry].slot := join_slot;
  endif;

  if relook_leave then
    remove_entry(relook_entry);
    deliver(out_request, out_copy);
  elsif out_valid then
    deliver(out_request, out_copy);
  endif;

  if pick then
    if queue[pick_entry].state = WAITING then
      slots[pick_slot].waiters := slots[pick_slot].waiters - 1;
    endif;
    remove_entry(pick_entry);
    deliver(pick_request, pick_copy);
  endif;

  -- a filled slot frees when nobody waits and its cache write is done or dropped
  for s: Slot do
    if slots[s].state = FILLED & slots[s].waiters = 0 & slots[s].write = NO_WRITE then
      clear_slot(s);
    endif;
  endfor;

  -- S1: the SRAM port goes to the op, or to the lookup of the request in S0
  stage_clear(next_s1);
  if issue != NO_OP then
    next_s1.op := issue;
    switch issue
    case OP_CACHE_WRITE:
      found := false;
      for w: Way do
        if !found & !valid_before[w] then
          way := w;
          found := true;
        endif;
      endfor;
      if !found then way := replace; endif;
      replace := (way = 0) ? 1 : 0;
      cache[way].content := issue_copy;
      next_s1.slot := issue_op.slot;
      next_s1.way := way;
      -- an invalidation in S3 at this edge has already dropped the write
      if slots[issue_op.slot].write = WRITE_PENDING then
        slots[issue_op.slot].write := WRITE_ISSUED;
      endif;
    case OP_RELOOKUP:
      next_s1.entry := issue_op.entry;
      queue[issue_op.entry].relook := RELOOK_ISSUED;
      if queue[issue_op.entry].request.key_ok then
        read_tags(queue[issue_op.entry].request.page, next_s1);
      endif;
    else
      cfg := CFG_ISSUED;
    endswitch;
  endif;
  if s0.has_request then
    next_s1.has_request := true;
    next_s1.request := s0.request;
    next_s1.displaced := displace;
    if !displace & s0.request.key_ok then
      read_tags(s0.request.page, next_s1);
    endif;
  endif;

  -- op lane wait count
  if issue != NO_OP then
    wait := 0;
  elsif pending_before & wait < BOUND then
    wait := wait + 1;
  elsif !pending_before then
    wait := 0;
  endif;

  -- a free slot is held for the oldest slotless flow head, whose relookup then waits for S1
  found := true;
  while found do
    found := false;
    for s: Slot do
      if !found & slots[s].state = FREE & !slots[s].held then
        slot := s;
        found := true;
      endif;
    endfor;
    if found then
      found := false;
      for e: Entry do
        if is_head(e) & queue[e].state = SLOTLESS & queue[e].relook = NO_RELOOK then
          if !found then
            new_entry := e;
            found := true;
          elsif queue[e].rank < queue[new_entry].rank then
            new_entry := e;
          endif;
        endif;
      endfor;
      if found then
        slots[slot].held := true;
        slots[slot].holder := new_entry;
        queue[new_entry].relook := RELOOK_PENDING;
        op_push(OP_RELOOKUP);
        ops[op_count - 1].entry := new_entry;
      endif;
    endif;
  endwhile;

  -- ring: a table change is answered once every entry older than it has left
  if cfg = CFG_DRAINING & !exists e: Entry do queue[e].valid & queue[e].drain endexists then
    if cfg_kind = INVALIDATE_ACCESS then
      for p: Page do page_pending[p] := false; endfor;
    endif;
    cfg := CFG_IDLE;
    undefine cfg_kind;
  endif;

  -- pipeline registers
  s2 := s1;
  s1 := next_s1;
  stage_clear(s0);
  if send then
    assert ready "request sent without ready";
    s0.has_request := true;
    s0.request.flow := rf;
    s0.request.page := rp;
    s0.request.key_ok := rkey;
    if !rkey then undefine s0.request.page; endif;
    s0.request.ahead := inflight[rf];
    inflight[rf] := inflight[rf] + 1;
  endif;
  -- ready: the entries in use (less the one picked now), the requests in S0 to S2 and the one that
  -- the present ready admits must leave a free entry for the one that the next ready admits
  if READY_COUNTS_ADMITTED then
    ready := in_use - (pick ? 1 : 0) + n + (ready ? 1 : 0) <= ENTRIES - 1;
  else
    ready := in_use - (pick ? 1 : 0) + n <= ENTRIES - 1;
  endif;
end;


-- inputs of one cycle: a request and a fill

function fill_allowed(fill: FillInput): boolean;
begin
  return fill = NO_FILL | (walker_count > 0 & (fill = FILL_OK | FAILED_FILLS));
end;

ruleset fill: FillInput do
  rule "cycle"
    fill_allowed(fill)
  ==>
  var f: Flow; p: Page;
  begin
    undefine f;
    undefine p;
    clock(false, f, p, false, fill);
  end;

  ruleset f: Flow; p: Page; key_ok: boolean do
    rule "cycle with a request"
      ready & (key_ok | KEY_FAULTS) & fill_allowed(fill)
    ==>
    var rf: Flow; rp: Page;
    begin
      rf := f;
      rp := p;
      clock(true, rf, rp, key_ok, fill);
    end;
  end;
end;


-- ring accesses arrive between edges and wait in the op lane

rule "key write"
  KEY_WRITES & cfg = CFG_IDLE
==>
begin
  cfg := CFG_PENDING;
  cfg_kind := KEY_ACCESS;
  op_push(OP_KEY_WRITE);
end;

-- software rewrites one leaf entry and then invalidates
ruleset q: Page do
  rule "rewrite and invalidate"
    cfg = CFG_IDLE
  ==>
  begin
    cfg := CFG_PENDING;
    cfg_kind := INVALIDATE_ACCESS;
    op_push(OP_INVALIDATE);
    page_pending[q] := true;
    for w: Way do
      if !isundefined(cache[w].content.page) then
        if cache[w].content.page = q & cache[w].content.age < 2 then
          cache[w].content.age := cache[w].content.age + 1;
        endif;
      endif;
    endfor;
    for s: Slot do
      if slots[s].state = FILLED then
        if slots[s].copy.page = q & slots[s].copy.age < 2 then
          slots[s].copy.age := slots[s].copy.age + 1;
        endif;
      endif;
    endfor;
    for i: 0..SLOTS - 1 do
      if i < walker_count then
        if walker[i].copy.page = q & walker[i].copy.age < 2 then
          walker[i].copy.age := walker[i].copy.age + 1;
        endif;
      endif;
    endfor;
    for e: Entry do
      if queue[e].valid then
        if queue[e].state = ORDERED & queue[e].request.key_ok then
          if queue[e].copy.page = q & queue[e].copy.age < 2 then
            queue[e].copy.age := queue[e].copy.age + 1;
          endif;
        endif;
      endif;
    endfor;
    for w: Way do
      if !isundefined(s1.tags[w].match) then
        if s1.tags[w].match then
          if s1.tags[w].copy.page = q & s1.tags[w].copy.age < 2 then
            s1.tags[w].copy.age := s1.tags[w].copy.age + 1;
          endif;
        endif;
      endif;
      if !isundefined(s2.tags[w].match) then
        if s2.tags[w].match then
          if s2.tags[w].copy.page = q & s2.tags[w].copy.age < 2 then
            s2.tags[w].copy.age := s2.tags[w].copy.age + 1;
          endif;
        endif;
      endif;
    endfor;
  end;
end;


startstate
begin
  stage_clear(s0);
  stage_clear(s1);
  stage_clear(s2);
  ready := true;
  undefine ops;
  op_count := 0;
  wait := 0;
  for e: Entry do clear_entry(e); endfor;
  for s: Slot do clear_slot(s); endfor;
  for w: Way do
    cache[w].valid := false;
    undefine cache[w].content;
  endfor;
  replace := 0;
  undefine walker;
  walker_count := 0;
  cfg := CFG_IDLE;
  undefine cfg_kind;
  for p: Page do page_pending[p] := false; endfor;
  for f: Flow do inflight[f] := 0; endfor;
end;


-- ownership

function waiting_count(s: Slot): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if queue[e].valid & queue[e].state = WAITING then
      if queue[e].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function walks_of(s: Slot): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for i: 0..SLOTS - 1 do
    if i < walker_count then
      if walker[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "waiter count matches the waiting entries"
  forall s: Slot do slots[s].waiters = waiting_count(s) endforall;

invariant "a waiting entry owns a busy slot and passed its key check"
  forall e: Entry do
    (queue[e].valid & queue[e].state = WAITING) ->
      (slots[queue[e].slot].state != FREE & queue[e].request.key_ok)
  endforall;

invariant "a walking slot has exactly one walk outstanding"
  forall s: Slot do walks_of(s) = (slots[s].state = WALKING ? 1 : 0) endforall;

invariant "a held slot is free and held for a slotless head"
  forall s: Slot do
    slots[s].held ->
      (slots[s].state = FREE & is_head(slots[s].holder)
       & queue[slots[s].holder].state = SLOTLESS & queue[slots[s].holder].relook != NO_RELOOK)
  endforall;

invariant "one busy slot per page"
  forall s: Slot do forall t: Slot do
    (s != t & slots[s].state != FREE & slots[t].state != FREE) -> slots[s].page != slots[t].page
  endforall endforall;

function pending_ops(): 0..2 * SLOTS + 1;
var n: 0..2 * SLOTS + 1;
begin
  n := (cfg = CFG_PENDING) ? 1 : 0;
  for s: Slot do
    if slots[s].write = WRITE_PENDING then n := n + 1; endif;
  endfor;
  for e: Entry do
    if queue[e].valid then
      if queue[e].relook = RELOOK_PENDING then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every pending op is in the lane"
  op_count = pending_ops();

invariant "one valid way per page"
  !(cache[0].valid & cache[1].valid & cache[0].content.page = cache[1].content.page);


-- order

function records_of(f: Flow): Load;
var n: Load;
begin
  n := 0;
  if s0.has_request then
    if s0.request.flow = f then n := n + 1; endif;
  endif;
  if s1.has_request then
    if s1.request.flow = f then n := n + 1; endif;
  endif;
  if s2.has_request then
    if s2.request.flow = f then n := n + 1; endif;
  endif;
  for e: Entry do
    if queue[e].valid then
      if queue[e].request.flow = f then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "every accepted request is held exactly once"
  forall f: Flow do records_of(f) = inflight[f] endforall;

invariant "a parked entry follows an older entry of its flow"
  forall e: Entry do
    (queue[e].valid & !isundefined(queue[e].pred)) ->
      (queue[queue[e].pred].valid
       & queue[queue[e].pred].request.flow = queue[e].request.flow
       & queue[queue[e].pred].rank < queue[e].rank)
  endforall;

invariant "one head per flow and one successor per entry"
  forall e: Entry do forall x: Entry do
    (e != x & queue[e].valid & queue[x].valid & queue[e].request.flow = queue[x].request.flow) ->
      ((isundefined(queue[e].pred) -> !isundefined(queue[x].pred))
       & (!isundefined(queue[e].pred) & !isundefined(queue[x].pred) -> queue[e].pred != queue[x].pred))
  endforall endforall;


-- deadlock: from every state the slice can drain once requests stop

liveness "drains"
  !s0.has_request & !s1.has_request & !s2.has_request
  & s1.op = NO_OP & s2.op = NO_OP
  & walker_count = 0 & cfg = CFG_IDLE
  & forall e: Entry do !queue[e].valid endforall
  & forall s: Slot do slots[s].state = FREE endforall;

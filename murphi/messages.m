-- Slice miss handling as messages between intake, miss queue, page slots and walker

const
  FLOWS: 2;
  SLOTS: 2;
  ENTRIES: 3;
  PAGES: 3;
  WAYS: 2;

type
  Flow: scalarset(FLOWS);
  Slot: scalarset(SLOTS);
  Entry: scalarset(ENTRIES);
  Page: scalarset(PAGES);
  Way: scalarset(WAYS);
  Rank: 0..ENTRIES - 1;
  Count: 0..ENTRIES;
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
    ahead: Count;
  end;

  EntryState: enum { ORDERED, WAITING, SLOTLESS };
  Relook: enum { NO_RELOOK, RELOOK_PENDING };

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

  PageSlot: record
    state: SlotState;
    page: Page;
    stale: boolean;
    waiters: Count;
    copy: Copy;
    failed: boolean;
    write_pending: boolean;
    held: boolean;
    holder: Entry;
  end;

  Walk: record
    slot: Slot;
    copy: Copy;
  end;

  CacheWay: record
    valid: boolean;
    copy: Copy;
  end;

  CfgState: enum { CFG_IDLE, CFG_PENDING, CFG_DRAINING };
  CfgKind: enum { CFG_KEY, CFG_INVALIDATE };

var
  queue: array [Entry] of QueueEntry;
  used: Count;
  slots: array [Slot] of PageSlot;
  cache: array [Way] of CacheWay;
  walker: array [0..SLOTS - 1] of Walk;
  walker_count: 0..SLOTS;
  page_pending: array [Page] of boolean;
  cfg: CfgState;
  cfg_kind: CfgKind;
  inflight: array [Flow] of Count;


-- flow state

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


-- delivery and its checks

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
  for e: Entry do
    if queue[e].valid then
      if queue[e].request.flow = r.flow then
        queue[e].request.ahead := queue[e].request.ahead - 1;
      endif;
    endif;
  endfor;
end;


-- queue entries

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

-- the successor's link is cleared in the same step, before the entry can be reused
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
  used := used - 1;
end;

procedure park(r: Request; state: EntryState; var entry: Entry);
var found: boolean;
begin
  assert used < ENTRIES "request parked with the queue full";

  found := false;
  for e: Entry do
    if !found & !queue[e].valid then
      entry := e;
      found := true;
    endif;
  endfor;

  undefine queue[entry].pred;
  for e: Entry do
    if queue[e].valid then
      if queue[e].request.flow = r.flow then
        if isundefined(queue[entry].pred) then
          queue[entry].pred := e;
        elsif queue[e].rank > queue[queue[entry].pred].rank then
          queue[entry].pred := e;
        endif;
      endif;
    endif;
  endfor;

  queue[entry].valid := true;
  queue[entry].request := r;
  queue[entry].state := state;
  queue[entry].rank := used;
  queue[entry].relook := NO_RELOOK;
  queue[entry].drain := false;
  used := used + 1;
end;


-- page slots

procedure free_slot(s: Slot);
begin
  assert slots[s].waiters = 0 "slot freed with waiters";
  assert !exists i: 0..SLOTS - 1 do i < walker_count & walker[i].slot = s endexists
    "slot freed with its walk outstanding";
  slots[s].state := FREE;
  undefine slots[s].page;
  undefine slots[s].stale;
  undefine slots[s].copy;
  undefine slots[s].failed;
  slots[s].write_pending := false;
  slots[s].held := false;
  undefine slots[s].holder;
end;

procedure send_walk(s: Slot);
begin
  slots[s].state := WALKING;
  slots[s].stale := false;
  undefine slots[s].copy;
  undefine slots[s].failed;
  slots[s].write_pending := false;
  walker[walker_count].slot := s;
  walker[walker_count].copy.page := slots[s].page;
  walker[walker_count].copy.age := 0;
  walker_count := walker_count + 1;
end;

procedure take_slot(s: Slot; p: Page);
begin
  assert slots[s].state = FREE "slot taken while busy";
  slots[s].held := false;
  undefine slots[s].holder;
  slots[s].page := p;
  slots[s].waiters := 1;
  send_walk(s);
end;

procedure release_hold(s: Slot);
begin
  slots[s].held := false;
  undefine slots[s].holder;
end;

-- whenever a slot is free, it is held for the oldest slotless flow head, whose relookup starts
procedure start_relookups();
var best: Entry; found: boolean; slot_found: boolean; slot: Slot;
begin
  found := true;
  while found do
    found := false;
    slot_found := false;
    for s: Slot do
      if !slot_found & slots[s].state = FREE & !slots[s].held then
        slot := s;
        slot_found := true;
      endif;
    endfor;
    if slot_found then
      for e: Entry do
        if is_head(e) & queue[e].state = SLOTLESS & queue[e].relook = NO_RELOOK then
          if !found then
            best := e;
            found := true;
          elsif queue[e].rank < queue[best].rank then
            best := e;
          endif;
        endif;
      endfor;
    endif;
    if found then
      slots[slot].held := true;
      slots[slot].holder := best;
      queue[best].relook := RELOOK_PENDING;
    endif;
  endwhile;
end;


-- lookup

function cache_hit(p: Page): boolean;
begin
  return exists w: Way do cache[w].valid & cache[w].copy.page = p endexists;
end;

function slot_hit(p: Page): boolean;
begin
  return exists s: Slot do slots[s].state = FILLED & slots[s].page = p endexists;
end;

function lookup_copy(p: Page): Copy;
var c: Copy;
begin
  for w: Way do
    if cache[w].valid & cache[w].copy.page = p then c := cache[w].copy; endif;
  endfor;
  for s: Slot do
    if slots[s].state = FILLED & slots[s].page = p then c := slots[s].copy; endif;
  endfor;
  return c;
end;


-- decisions

procedure decide_request(r: Request);
var entry: Entry; copy: Copy; slot: Slot; found: boolean;
begin
  if !r.key_ok then
    if flow_parked(r.flow) then
      park(r, ORDERED, entry);
    else
      deliver(r, copy);
    endif;
    return;
  endif;

  if cache_hit(r.page) | slot_hit(r.page) then
    copy := lookup_copy(r.page);
    if flow_parked(r.flow) then
      park(r, ORDERED, entry);
      queue[entry].copy := copy;
    else
      deliver(r, copy);
    endif;
    return;
  endif;

  if flow_slotless(r.flow) then
    park(r, SLOTLESS, entry);
    return;
  endif;

  found := false;
  for s: Slot do
    if slots[s].state = WALKING & slots[s].page = r.page then
      slot := s;
      found := true;
    endif;
  endfor;
  if found then
    slots[slot].waiters := slots[slot].waiters + 1;
  else
    for s: Slot do
      if !found & slots[s].state = FREE & !slots[s].held then
        slot := s;
        found := true;
      endif;
    endfor;
    if found then take_slot(slot, r.page); endif;
  endif;

  if found then
    park(r, WAITING, entry);
    queue[entry].slot := slot;
  else
    park(r, SLOTLESS, entry);
  endif;
end;

procedure decide_relookup(e: Entry);
var held: Slot; found: boolean; copy: Copy; r: Request;
begin
  assert queue[e].valid & queue[e].state = SLOTLESS & queue[e].relook = RELOOK_PENDING
    "unexpected relookup";
  assert is_head(e) "relookup of an entry that is not its flow head";
  found := false;
  for s: Slot do
    if slots[s].held then
      if slots[s].holder = e then
        held := s;
        found := true;
      endif;
    endif;
  endfor;
  assert found "relookup without a held slot";
  r := queue[e].request;

  if !r.key_ok then
    release_hold(held);
    remove_entry(e);
    deliver(r, copy);
    return;
  endif;

  if cache_hit(r.page) | slot_hit(r.page) then
    copy := lookup_copy(r.page);
    release_hold(held);
    remove_entry(e);
    deliver(r, copy);
    return;
  endif;

  queue[e].relook := NO_RELOOK;
  queue[e].state := WAITING;
  release_hold(held);
  found := false;
  for s: Slot do
    if slots[s].state = WALKING & slots[s].page = r.page then
      slots[s].waiters := slots[s].waiters + 1;
      queue[e].slot := s;
      found := true;
    endif;
  endfor;
  if !found then
    take_slot(held, r.page);
    queue[e].slot := held;
  endif;
end;

procedure decide_cache_write(s: Slot; w: Way);
begin
  assert slots[s].state = FILLED & slots[s].write_pending "unexpected cache write";
  assert !slots[s].failed "failed fill written to the cache";
  cache[w].valid := true;
  cache[w].copy := slots[s].copy;
  slots[s].write_pending := false;
  if slots[s].waiters = 0 then free_slot(s); endif;
end;

procedure mark_drain();
begin
  for e: Entry do
    if queue[e].valid then queue[e].drain := true; endif;
  endfor;
  cfg := CFG_DRAINING;
end;

procedure decide_invalidate();
begin
  for w: Way do
    cache[w].valid := false;
    undefine cache[w].copy;
  endfor;

  for s: Slot do
    if slots[s].state = WALKING then
      slots[s].stale := true;
    elsif slots[s].state = FILLED then
      slots[s].write_pending := false;
      if slots[s].waiters > 0 then
        send_walk(s);
      else
        free_slot(s);
      endif;
    endif;
  endfor;

  mark_drain();
end;

-- the key table's contents are the sender's choice, so a key write only drains
procedure decide_ring_access();
begin
  assert cfg = CFG_PENDING "unexpected ring access";
  if cfg_kind = CFG_INVALIDATE then
    decide_invalidate();
  else
    mark_drain();
  endif;
end;


-- requests, decided as they arrive

procedure accept(f: Flow; p: Page; key_ok: boolean; var r: Request);
begin
  r.flow := f;
  r.page := p;
  r.key_ok := key_ok;
  r.ahead := inflight[f];
  inflight[f] := inflight[f] + 1;
  if !key_ok then undefine r.page; endif;
end;

ruleset f: Flow; p: Page; key_ok: boolean do
  rule "request"
    used < ENTRIES
  ==>
  var r: Request;
  begin
    accept(f, p, key_ok, r);
    decide_request(r);
    start_relookups();
  end;
end;


-- op lane: a table write or relookup takes its turn in the decision

function victim(w: Way): boolean;
begin
  return !cache[w].valid | forall x: Way do cache[x].valid endforall;
end;

ruleset s: Slot; w: Way do
  rule "cache write"
    slots[s].write_pending & victim(w)
  ==>
  begin
    decide_cache_write(s, w);
    start_relookups();
  end;
end;

ruleset e: Entry do
  rule "relookup"
    queue[e].valid & queue[e].relook = RELOOK_PENDING
  ==>
  begin
    decide_relookup(e);
    start_relookups();
  end;
end;

rule "ring access"
  cfg = CFG_PENDING
==>
begin
  decide_ring_access();
  start_relookups();
end;

-- An op that has waited too long takes the turn of a new request, which then parks slotless
-- without a lookup. The model lets it park while the op is still pending, so the op may
-- decide before or after it.
function op_pending(): boolean;
begin
  return cfg = CFG_PENDING
    | exists s: Slot do slots[s].write_pending endexists
    | exists e: Entry do queue[e].valid & queue[e].relook = RELOOK_PENDING endexists;
end;

ruleset f: Flow; p: Page; key_ok: boolean do
  rule "displaced request"
    used < ENTRIES & op_pending()
  ==>
  var r: Request; entry: Entry;
  begin
    accept(f, p, key_ok, r);
    park(r, SLOTLESS, entry);
    start_relookups();
  end;
end;


-- replay engine: a flow head that is ordered or whose slot is filled leaves

ruleset e: Entry do
  rule "replay"
    is_head(e)
    & (queue[e].state = ORDERED
       | (queue[e].state = WAITING & slots[queue[e].slot].state = FILLED))
  ==>
  var r: Request; copy: Copy; s: Slot;
  begin
    r := queue[e].request;
    if queue[e].state = ORDERED then
      if r.key_ok then copy := queue[e].copy; endif;
      remove_entry(e);
    else
      s := queue[e].slot;
      copy := slots[s].copy;
      remove_entry(e);
      slots[s].waiters := slots[s].waiters - 1;
      if slots[s].waiters = 0 & !slots[s].write_pending then free_slot(s); endif;
    endif;
    deliver(r, copy);
    start_relookups();
  end;
end;


-- walker: fills return in the order of the walk requests, some with an error status

ruleset failed: boolean do
  rule "fill"
    walker_count > 0
  ==>
  var s: Slot; copy: Copy;
  begin
    s := walker[0].slot;
    copy := walker[0].copy;
    for i: 0..SLOTS - 1 do
      if i + 1 < walker_count then walker[i] := walker[i + 1]; endif;
    endfor;
    walker_count := walker_count - 1;
    undefine walker[walker_count];

    assert slots[s].state = WALKING "fill for a slot that is not walking";
    if slots[s].stale then
      if slots[s].waiters > 0 then
        send_walk(s);
      else
        free_slot(s);
      endif;
    else
      slots[s].state := FILLED;
      slots[s].copy := copy;
      slots[s].failed := failed;
      slots[s].write_pending := !failed;
    endif;
    start_relookups();
  end;
end;


-- register ring: one access at a time

rule "key write"
  cfg = CFG_IDLE
==>
begin
  cfg := CFG_PENDING;
  cfg_kind := CFG_KEY;
end;

-- software rewrites one leaf entry and then invalidates
ruleset p: Page do
  rule "rewrite and invalidate"
    cfg = CFG_IDLE
  ==>
  begin
    page_pending[p] := true;
    for w: Way do
      if cache[w].valid then
        if cache[w].copy.page = p & cache[w].copy.age < 2 then
          cache[w].copy.age := cache[w].copy.age + 1;
        endif;
      endif;
    endfor;
    for s: Slot do
      if slots[s].state = FILLED then
        if slots[s].copy.page = p & slots[s].copy.age < 2 then
          slots[s].copy.age := slots[s].copy.age + 1;
        endif;
      endif;
    endfor;
    for i: 0..SLOTS - 1 do
      if i < walker_count then
        if walker[i].copy.page = p & walker[i].copy.age < 2 then
          walker[i].copy.age := walker[i].copy.age + 1;
        endif;
      endif;
    endfor;
    for e: Entry do
      if queue[e].valid then
        if queue[e].state = ORDERED & queue[e].request.key_ok then
          if queue[e].copy.page = p & queue[e].copy.age < 2 then
            queue[e].copy.age := queue[e].copy.age + 1;
          endif;
        endif;
      endif;
    endfor;
    cfg := CFG_PENDING;
    cfg_kind := CFG_INVALIDATE;
  end;
end;

rule "answer"
  cfg = CFG_DRAINING & !exists e: Entry do queue[e].valid & queue[e].drain endexists
==>
begin
  if cfg_kind = CFG_INVALIDATE then
    for p: Page do page_pending[p] := false; endfor;
  endif;
  cfg := CFG_IDLE;
  undefine cfg_kind;
end;


startstate
begin
  undefine walker;
  walker_count := 0;
  for e: Entry do clear_entry(e); endfor;
  used := 0;
  for s: Slot do
    slots[s].waiters := 0;
    free_slot(s);
  endfor;
  for w: Way do
    cache[w].valid := false;
    undefine cache[w].copy;
  endfor;
  for p: Page do page_pending[p] := false; endfor;
  cfg := CFG_IDLE;
  undefine cfg_kind;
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

invariant "a held slot is free and held for a relooking head"
  forall s: Slot do
    slots[s].held ->
      (slots[s].state = FREE & is_head(slots[s].holder)
       & queue[slots[s].holder].state = SLOTLESS & queue[slots[s].holder].relook = RELOOK_PENDING)
  endforall;

invariant "one busy slot per page"
  forall s: Slot do forall t: Slot do
    (s != t & slots[s].state != FREE & slots[t].state != FREE) -> slots[s].page != slots[t].page
  endforall endforall;

invariant "one valid way per page"
  forall w: Way do forall x: Way do
    (w != x & cache[w].valid & cache[x].valid) -> cache[w].copy.page != cache[x].copy.page
  endforall endforall;


-- order

function records_of(f: Flow): Count;
var n: Count;
begin
  n := 0;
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
  walker_count = 0 & cfg = CFG_IDLE & used = 0
  & forall s: Slot do slots[s].state = FREE endforall;

const
  CLUSTERS: 2;
  ENTRIES: 2;
  KEYS: 2;
  WAYS: 2;
  PPAGES: 2;
  RATES: 2;
  FRAMES: 2;
  CREDITS: 1;

  -- true lets a completion of a request from before a main reset reach the
  -- slice after it listens again, which the scheduler is not allowed to do
  LATE_COMPLETION: false;

  -- true frees a failed entry before its last requester is looked up again,
  -- so that the lookup can take the same entry
  RETIRE_BEFORE_RELOOK: true;

type
  cluster_t: scalarset(CLUSTERS);
  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  ppage_t: 0..PPAGES-1;
  rate_t: 0..RATES-1;
  frame_t: 0..FRAMES-1;
  credit_t: 0..CREDITS;
  entry_or_none: -1..ENTRIES-1;
  way_or_none: -1..WAYS-1;

  shading_t: record
    frame: frame_t;
    ppage: ppage_t;
    rate: rate_t;
  end;

  tag_t: record
    valid: boolean;
    key: key_t;
    rate: rate_t;
    epoch: frame_t;
    shading: shading_t;
  end;

  page_t: record
    resident: boolean;
    ppage: ppage_t;
  end;

  entry_state_t: enum { E_FREE, E_SENDING, E_WAITING, E_FILLING, E_REPLAYING, E_FAILED };

  pmt_t: record
    state: entry_state_t;
    key: key_t;
    way: way_t;
    ppage: ppage_t;
    resident: boolean;
    filled_rate: rate_t;
    shading: shading_t;
    listed: array [cluster_t] of boolean;
  end;

  quad_state_t: enum { Q_IDLE, Q_REQUEST, Q_LISTED, Q_REPLAY, Q_RELOOK };

  quad_t: record
    state: quad_state_t;
    key: key_t;
    frame: frame_t;
    entry: entry_t;
  end;

  completion_t: record
    valid: boolean;
    entry: entry_t;
    key: key_t;
    rate: rate_t;
    failed: boolean;
    shading: shading_t;
  end;

  change_t: enum { C_NONE, C_EPOCH, C_CLEAR };

var
  epoch: frame_t;
  frame: frame_t;
  change: change_t;
  page: page_t;
  mapped: boolean;
  tags: array [way_t] of tag_t;
  pmt: array [entry_t] of pmt_t;
  quads: array [cluster_t] of quad_t;
  credits: credit_t;
  returns: credit_t;
  scheduler: array [entry_t] of boolean;
  wire: completion_t;
  latest: array [key_t] of shading_t;

-- lookup helpers

function Merging(e: entry_t): boolean;
begin
  return pmt[e].state = E_SENDING | pmt[e].state = E_WAITING
       | pmt[e].state = E_FILLING | pmt[e].state = E_REPLAYING;
end;

function Match(k: key_t): entry_or_none;
begin
  for e: entry_t do
    if Merging(e) & pmt[e].key = k then
      return e;
    end;
  end;
  return -1;
end;

function Hit(k: key_t): way_or_none;
begin
  if !page.resident then
    return -1;
  end;
  for w: way_t do
    if tags[w].valid & tags[w].key = k & tags[w].epoch = epoch then
      return w;
    end;
  end;
  return -1;
end;

function FreeEntry(): entry_or_none;
begin
  for e: entry_t do
    if pmt[e].state = E_FREE then
      return e;
    end;
  end;
  return -1;
end;

-- a way that an entry will fill
function Taken(w: way_t): boolean;
begin
  for e: entry_t do
    if (pmt[e].state = E_SENDING | pmt[e].state = E_WAITING | pmt[e].state = E_FILLING)
       & pmt[e].way = w then
      return true;
    end;
  end;
  return false;
end;

function AllTaken(): boolean;
begin
  for w: way_t do
    if !Taken(w) then
      return false;
    end;
  end;
  return true;
end;

-- the key's current way wins even over a pending entry, so that the key never
-- hits in two ways, and every other choice leaves out the ways of pending entries
function Victim(k: key_t): way_or_none;
begin
  for w: way_t do
    if tags[w].valid & tags[w].key = k & tags[w].epoch = epoch then
      return w;
    end;
  end;
  for w: way_t do
    if tags[w].valid & tags[w].key = k & !Taken(w) then
      return w;
    end;
  end;
  for w: way_t do
    if (!tags[w].valid | tags[w].epoch != epoch) & !Taken(w) then
      return w;
    end;
  end;
  return -1;
end;

function Busy(e: entry_t): boolean;
begin
  for c: cluster_t do
    if pmt[e].listed[c] then
      return true;
    end;
    if (quads[c].state = Q_REPLAY | quads[c].state = Q_RELOOK) & quads[c].entry = e then
      return true;
    end;
  end;
  return false;
end;

function Outstanding(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if scheduler[e] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ClearEntry(e: entry_t);
begin
  undefine pmt[e];
  pmt[e].state := E_FREE;
  for c: cluster_t do
    pmt[e].listed[c] := false;
  end;
end;

procedure ClearQuad(c: cluster_t);
begin
  undefine quads[c];
  quads[c].state := Q_IDLE;
end;

procedure ClearTag(w: way_t);
begin
  undefine tags[w];
  tags[w].valid := false;
end;

-- an answer must come from the shading that is current for its key and frame
procedure Answer(c: cluster_t; ppage: ppage_t; rate: rate_t; shading: shading_t);
begin
  assert shading.frame = quads[c].frame "answered from the shading of another frame";
  assert ppage = shading.ppage "answered in a physical page that does not hold the shading";
  assert rate = shading.rate "answered with a rate other than the shaded rate";
  assert !isundefined(latest[quads[c].key].frame) & latest[quads[c].key] = shading
    "answered from an older shading of its key";
  ClearQuad(c);
end;

-- the decision of a lookup is fixed except for a pseudo-random victim and,
-- on a filled entry, answering at once or joining its replays
function Choice(c: cluster_t; v: way_t; now: boolean): boolean;
var m: entry_or_none;
begin
  m := Match(quads[c].key);
  if m != -1 then
    if pmt[m].state = E_FILLING | pmt[m].state = E_REPLAYING then
      return v = 0;
    end;
    return v = 0 & !now;
  end;
  if Hit(quads[c].key) != -1 | FreeEntry() = -1 | Victim(quads[c].key) != -1 then
    return v = 0 & !now;
  end;
  return !now & (AllTaken() | !Taken(v));
end;

procedure Lookup(c: cluster_t; v: way_t; now: boolean);
var m: entry_or_none;
var w: way_or_none;
var f: entry_or_none;
var k: key_t;
begin
  k := quads[c].key;
  m := Match(k);
  if m != -1 then
    if (pmt[m].state = E_FILLING | pmt[m].state = E_REPLAYING) & now then
      Answer(c, pmt[m].ppage, pmt[m].filled_rate, pmt[m].shading);
      return;
    end;
    pmt[m].listed[c] := true;
    quads[c].state := Q_LISTED;
    quads[c].entry := m;
    return;
  end;

  w := Hit(k);
  if w != -1 then
    Answer(c, page.ppage, tags[w].rate, tags[w].shading);
    return;
  end;

  f := FreeEntry();
  assert f != -1 "an admitted quad finds no free pending-miss entry";
  w := Victim(k);
  if w = -1 then
    w := v;
  end;
  pmt[f].state := E_SENDING;
  pmt[f].key := k;
  pmt[f].way := w;
  pmt[f].resident := page.resident;
  if page.resident then
    pmt[f].ppage := page.ppage;
  end;
  pmt[f].listed[c] := true;
  quads[c].state := Q_LISTED;
  quads[c].entry := f;
end;

-- clusters

ruleset c: cluster_t; k: key_t do
  rule "request"
    quads[c].state = Q_IDLE & change = C_NONE
  ==>
  begin
    quads[c].state := Q_REQUEST;
    quads[c].key := k;
    quads[c].frame := frame;
  end;
end;

ruleset c: cluster_t; v: way_t; now: boolean do
  rule "lookup"
    quads[c].state = Q_REQUEST & Choice(c, v, now)
  ==>
  begin
    Lookup(c, v, now);
  end;

  rule "relook"
    quads[c].state = Q_RELOOK & Choice(c, v, now)
  ==>
  var e: entry_t;
  begin
    e := quads[c].entry;
    assert pmt[e].state = E_FAILED "relook from an entry that has not failed";
    quads[c].state := Q_REQUEST;
    undefine quads[c].entry;
    if RETIRE_BEFORE_RELOOK & !Busy(e) then
      ClearEntry(e);
    end;
    Lookup(c, v, now);
    if pmt[e].state = E_FAILED & !Busy(e) then
      ClearEntry(e);
    end;
  end;
end;

-- pending-miss table and tag fill

ruleset e: entry_t do
  rule "send shading request"
    pmt[e].state = E_SENDING & credits > 0
  ==>
  begin
    assert !scheduler[e] "shading request for an entry that the scheduler holds";
    credits := credits - 1;
    scheduler[e] := true;
    pmt[e].state := E_WAITING;
  end;

  rule "fill"
    pmt[e].state = E_FILLING
  ==>
  var w: way_t;
  begin
    w := pmt[e].way;
    tags[w].valid := true;
    tags[w].key := pmt[e].key;
    tags[w].rate := pmt[e].filled_rate;
    tags[w].epoch := epoch;
    tags[w].shading := pmt[e].shading;
    pmt[e].state := E_REPLAYING;
  end;

end;

-- re-issue walker

ruleset e: entry_t; c: cluster_t do
  rule "replay"
    pmt[e].state = E_REPLAYING & pmt[e].listed[c]
  ==>
  begin
    assert quads[c].state = Q_LISTED & quads[c].entry = e "replay of a requester that is not listed";
    pmt[e].listed[c] := false;
    quads[c].state := Q_REPLAY;
  end;

  rule "send back to lookup"
    pmt[e].state = E_FAILED & pmt[e].listed[c]
  ==>
  begin
    assert quads[c].state = Q_LISTED & quads[c].entry = e "relook of a requester that is not listed";
    pmt[e].listed[c] := false;
    quads[c].state := Q_RELOOK;
  end;
end;

ruleset c: cluster_t do
  rule "replay answer"
    quads[c].state = Q_REPLAY
  ==>
  var e: entry_t;
  begin
    e := quads[c].entry;
    assert pmt[e].state = E_REPLAYING "replay of an entry that is not filled";
    Answer(c, pmt[e].ppage, pmt[e].filled_rate, pmt[e].shading);
    if !Busy(e) then
      ClearEntry(e);
    end;
  end;
end;

-- shading scheduler

rule "credit"
  returns > 0
==>
begin
  returns := returns - 1;
  if credits < CREDITS then
    credits := credits + 1;
  end;
end;

ruleset e: entry_t; r: rate_t; failed: boolean do
  rule "completion"
    scheduler[e] & !wire.valid & (pmt[e].resident | page.resident)
  ==>
  begin
    assert pmt[e].state = E_WAITING "the scheduler holds a request of an entry that is not waiting";
    wire.valid := true;
    wire.entry := e;
    wire.key := pmt[e].key;
    wire.rate := r;
    wire.failed := failed;
    wire.shading.frame := frame;
    wire.shading.rate := r;
    if pmt[e].resident then
      wire.shading.ppage := pmt[e].ppage;
    else
      wire.shading.ppage := page.ppage;
    end;
    scheduler[e] := false;
    returns := returns + 1;
  end;
end;

rule "take completion"
  wire.valid
==>
var e: entry_t;
begin
  e := wire.entry;
  if pmt[e].state = E_WAITING & pmt[e].key = wire.key then
    if wire.failed then
      pmt[e].state := E_FAILED;
    else
      pmt[e].state := E_FILLING;
      pmt[e].filled_rate := wire.rate;
      pmt[e].shading := wire.shading;
      if !pmt[e].resident then
        pmt[e].ppage := page.ppage;
      end;
      latest[pmt[e].key] := wire.shading;
    end;
  end;
  undefine wire;
  wire.valid := false;
end;

-- software

-- tags do not hold the physical page, so a page keeps its physical page from
-- the time it is resident until the next epoch change or clear
ruleset resident: boolean; p: ppage_t do
  rule "page-table write"
    p = page.ppage | !mapped
  ==>
  begin
    page.resident := resident;
    page.ppage := p;
    if resident then
      mapped := true;
    end;
  end;
end;

rule "epoch write"
  change = C_NONE & frame < FRAMES - 1
==>
begin
  change := C_EPOCH;
end;

rule "clear command"
  change = C_NONE
==>
begin
  change := C_CLEAR;
end;

rule "apply after drain"
  change != C_NONE
  & forall c: cluster_t do quads[c].state = Q_IDLE end
  & forall e: entry_t do pmt[e].state = E_FREE end
==>
begin
  if change = C_EPOCH then
    epoch := epoch + 1;
    frame := frame + 1;
  else
    for w: way_t do
      ClearTag(w);
    end;
  end;
  mapped := page.resident;
  change := C_NONE;
end;

rule "main reset"
  frame < FRAMES - 1
==>
begin
  frame := frame + 1;
  epoch := 0;
  change := C_NONE;
  page.resident := false;
  page.ppage := 0;
  mapped := false;
  for w: way_t do
    ClearTag(w);
  end;
  for e: entry_t do
    ClearEntry(e);
    scheduler[e] := false;
  end;
  for c: cluster_t do
    ClearQuad(c);
  end;
  for k: key_t do
    undefine latest[k];
  end;
  credits := 0;
  returns := CREDITS;
  if !LATE_COMPLETION then
    undefine wire;
    wire.valid := false;
  end;
end;

startstate
begin
  epoch := 0;
  frame := 0;
  change := C_NONE;
  page.resident := false;
  page.ppage := 0;
  mapped := false;
  for w: way_t do
    ClearTag(w);
  end;
  for e: entry_t do
    ClearEntry(e);
    scheduler[e] := false;
  end;
  for c: cluster_t do
    ClearQuad(c);
  end;
  for k: key_t do
    undefine latest[k];
  end;
  credits := 0;
  returns := CREDITS;
  undefine wire;
  wire.valid := false;
end;

-- properties

invariant "one merging entry per key"
  forall a: entry_t do forall b: entry_t do
    (a != b & Merging(a) & Merging(b)) -> pmt[a].key != pmt[b].key
  end end;

invariant "one current way per key"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].valid & tags[b].valid & tags[a].epoch = epoch & tags[b].epoch = epoch)
    -> tags[a].key != tags[b].key
  end end;

invariant "credits are conserved"
  credits + returns + Outstanding() = CREDITS;

invariant "a listed requester is in its entry's list"
  forall c: cluster_t do
    quads[c].state = Q_LISTED -> pmt[quads[c].entry].listed[c]
  end;

invariant "an entry lists only its own requesters"
  forall e: entry_t do forall c: cluster_t do
    pmt[e].listed[c] -> (quads[c].state = Q_LISTED & quads[c].entry = e)
  end end;

liveness "every admitted quad is answered and every entry retires"
  forall c: cluster_t do quads[c].state = Q_IDLE end
  & forall e: entry_t do pmt[e].state = E_FREE end;

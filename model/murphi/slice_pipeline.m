const
  CLUSTERS: 2;
  KEYS: 3;
  WAYS: 2;
  ENTRIES: 2;
  WORDS: 2;
  CAP: 1;
  CAP_LAST: 1;
  FIFO_DEPTH: 1;

  -- a cluster that may hold rsp_ready low forever from any cycle on, or
  -- CLUSTERS for none
  STUCK: CLUSTERS;

  -- the last requester of a failed entry frees the entry at stage 4 before
  -- its own match and allocation
  RETIRE_BEFORE_RELOOK: true;

  -- false lets every miss without its own tag take the first invalid way, which
  -- changes nothing that a run with one key checks
  ANY_WAY: true;

type
  cluster_t: 0..CLUSTERS-1;
  slot_t: 0..CAP_LAST-1;
  key_t: 0..KEYS-1;
  way_t: 0..WAYS-1;
  entry_t: 0..ENTRIES-1;
  word_t: 0..WORDS-1;
  way_or_none: -1..WAYS-1;
  entry_or_none: -1..ENTRIES-1;
  word_or_none: -1..WORDS-1;
  count_t: 0..CAP_LAST;
  depth_t: 0..FIFO_DEPTH;

  kind_t: enum { K_NONE, K_QUAD, K_REPLAY, K_RELOOK, K_FILL, K_PAGE };

  stage_t: record
    kind: kind_t;
    cluster: cluster_t;
    slot: slot_t;
    key: key_t;
    entry: entry_t;
    hit: boolean;
    victim: way_or_none;
  end;

  out_kind_t: enum { O_NONE, O_VALID, O_MISS };

  out_t: record
    kind: out_kind_t;
    cluster: cluster_t;
  end;

  tag_t: record
    valid: boolean;
    key: key_t;
  end;

  entry_state_t: enum { E_FREE, E_SENDING, E_WAITING, E_FILLING, E_REPLAYING, E_FAILED };

  pmt_t: record
    state: entry_state_t;
    key: key_t;
    way: way_t;
    head: array [cluster_t] of word_or_none;
  end;

  word_rec_t: record
    valid: boolean;
    cluster: cluster_t;
    slot: slot_t;
    link: word_or_none;
  end;

  queue_t: record
    valid: boolean;
    slot: slot_t;
    entry: entry_t;
    relook: boolean;
  end;

  window_t: record
    count: count_t;
    key: array [slot_t] of key_t;
    slot: array [slot_t] of slot_t;
  end;

  offer_t: record
    valid: boolean;
    key: key_t;
  end;

  completion_t: record
    valid: boolean;
    entry: entry_t;
    failed: boolean;
  end;

  bubble_t: record
    kind: kind_t;
    entry: entry_t;
  end;

var
  -- top
  offer: array [cluster_t] of offer_t;
  req_ready: array [cluster_t] of boolean;
  window: array [cluster_t] of window_t;
  fifo: array [cluster_t] of depth_t;
  reserved: array [cluster_t] of depth_t;
  drain: array [cluster_t] of boolean;
  stopped: boolean;
  outstanding: array [cluster_t] of array [slot_t] of boolean;

  -- slice
  in_ready: boolean;
  bubble: bubble_t;
  s1: stage_t;
  s2: stage_t;
  s3: stage_t;
  out: out_t;
  tags: array [way_t] of tag_t;
  resident: boolean;
  page_request: boolean;
  pmt: array [entry_t] of pmt_t;
  words: array [word_t] of word_rec_t;
  queue: array [cluster_t] of queue_t;
  completion: completion_t;
  -- an entry was pending, or stage 4 held a lookup that missed its tags, at the last edge
  crowded: boolean;

-- helpers

procedure ClearStage(var s: stage_t);
begin
  undefine s;
  s.kind := K_NONE;
end;

procedure ClearEntry(e: entry_t);
begin
  undefine pmt[e];
  pmt[e].state := E_FREE;
  for c: cluster_t do
    pmt[e].head[c] := -1;
  end;
end;

procedure ClearWord(w: word_t);
begin
  undefine words[w];
  words[w].valid := false;
end;

procedure ClearQueue(c: cluster_t);
begin
  undefine queue[c];
  queue[c].valid := false;
end;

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

function FreeEntry(): entry_or_none;
begin
  for e: entry_t do
    if pmt[e].state = E_FREE then
      return e;
    end;
  end;
  return -1;
end;

function FreeWord(): word_or_none;
begin
  for w: word_t do
    if !words[w].valid then
      return w;
    end;
  end;
  return -1;
end;

function InStage(s: stage_t; e: entry_t): boolean;
begin
  return (s.kind = K_REPLAY | s.kind = K_RELOOK) & s.entry = e;
end;

-- an entry is busy while a requester of it is listed, queued or in stages
-- 1 to 3
function Busy(e: entry_t): boolean;
begin
  for c: cluster_t do
    if pmt[e].head[c] != -1 then
      return true;
    end;
    if queue[c].valid & queue[c].entry = e then
      return true;
    end;
  end;
  return InStage(s1, e) | InStage(s2, e) | InStage(s3, e);
end;

function Held(c: cluster_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if outstanding[c][s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function Cap(c: cluster_t): count_t;
begin
  if c = CLUSTERS - 1 then
    return CAP_LAST;
  end;
  return CAP;
end;

function Room(c: cluster_t): boolean;
begin
  return fifo[c] + reserved[c] < FIFO_DEPTH;
end;

-- allocator choice: 0 none, 1 to CLUSTERS a quad of cluster choice-1, above
-- that a replay of cluster choice-1-CLUSTERS
function Claimable(choice: 0..2*CLUSTERS): boolean;
var c: cluster_t;
begin
  if choice = 0 then
    return true;
  end;
  if !in_ready then
    return false;
  end;
  if choice <= CLUSTERS then
    c := choice - 1;
    return window[c].count > 0 & Room(c);
  end;
  c := choice - 1 - CLUSTERS;
  return queue[c].valid & Room(c);
end;

function Walkable(e: entry_t; c: cluster_t): boolean;
begin
  return (pmt[e].state = E_REPLAYING | pmt[e].state = E_FAILED)
       & pmt[e].head[c] != -1 & !queue[c].valid;
end;

-- the walker reads any list whose replay queue has room, in an order that
-- is left open
function WalkChoice(e: entry_t; c: cluster_t): boolean;
begin
  if exists i: entry_t do exists j: cluster_t do Walkable(i, j) end end then
    return Walkable(e, c);
  end;
  return e = 0 & c = 0;
end;

-- the slice fills its filled entries in a rotating order, which is left open
function FillChoice(e: entry_t): boolean;
begin
  if completion.valid | exists i: entry_t do pmt[i].state = E_FILLING end then
    return true;
  end;
  return e = 0;
end;

-- the slice leaves out the ways of pending entries and of the lookup ahead in
-- stage 4, so while either exists a miss here may take any way, and otherwise
-- the first invalid way, as in the slice
function Own(s: stage_t): boolean;
begin
  return s.victim != -1 & tags[s.victim].valid & tags[s.victim].key = s.key;
end;

function NeedsRandom(): boolean;
var m: entry_or_none;
begin
  if s3.kind != K_QUAD & s3.kind != K_RELOOK then
    return false;
  end;
  m := Match(s3.key);
  return m = -1 & !s3.hit & (s3.victim = -1 | (ANY_WAY & crowded & !Own(s3)));
end;

procedure Answer(c: cluster_t; s: slot_t);
begin
  assert outstanding[c][s] "answer for a requester that is not outstanding";
  outstanding[c][s] := false;
  out.kind := O_VALID;
  out.cluster := c;
end;

function Read(s: stage_t): stage_t;
var r: stage_t;
begin
  r := s;
  if s.kind = K_QUAD | s.kind = K_RELOOK then
    r.hit := false;
    r.victim := -1;
    for w: way_t do
      if tags[w].valid & tags[w].key = s.key then
        r.hit := resident;
        r.victim := w;
      end;
    end;
    if r.victim = -1 then
      for w: way_t do
        if r.victim = -1 & !tags[w].valid then
          r.victim := w;
        end;
      end;
    end;
  end;
  return r;
end;

procedure Resolve(s: stage_t; v: way_t);
var m: entry_or_none;
var f: entry_or_none;
var w: word_or_none;
var e: entry_t;
var retired: boolean;
begin
  switch s.kind
  case K_REPLAY:
    e := s.entry;
    assert pmt[e].state = E_REPLAYING "replay of an entry that is not filled";
    Answer(s.cluster, s.slot);
    if !Busy(e) then
      ClearEntry(e);
    end;

  case K_QUAD, K_RELOOK:
    retired := false;
    if s.kind = K_RELOOK then
      assert pmt[s.entry].state = E_FAILED "relook of an entry that has not failed";
      if RETIRE_BEFORE_RELOOK & !Busy(s.entry) then
        ClearEntry(s.entry);
        retired := true;
      end;
    end;

    m := Match(s.key);
    if m != -1 & (pmt[m].state = E_FILLING | pmt[m].state = E_REPLAYING) then
      Answer(s.cluster, s.slot);
    elsif m != -1 then
      w := FreeWord();
      assert w != -1 "a merge finds no free miss-list word";
      words[w].valid := true;
      words[w].cluster := s.cluster;
      words[w].slot := s.slot;
      words[w].link := pmt[m].head[s.cluster];
      pmt[m].head[s.cluster] := w;
      out.kind := O_MISS;
      out.cluster := s.cluster;
    elsif s.hit then
      Answer(s.cluster, s.slot);
    else
      f := FreeEntry();
      assert f != -1 "an admitted quad finds no free pending-miss entry";
      w := FreeWord();
      assert w != -1 "a miss finds no free miss-list word";
      pmt[f].state := E_SENDING;
      pmt[f].key := s.key;
      if s.victim != -1 & (!ANY_WAY | !crowded | Own(s)) then
        pmt[f].way := s.victim;
      else
        pmt[f].way := v;
      end;
      pmt[f].head[s.cluster] := w;
      words[w].valid := true;
      words[w].cluster := s.cluster;
      words[w].slot := s.slot;
      words[w].link := -1;
      out.kind := O_MISS;
      out.cluster := s.cluster;
    end;

    if s.kind = K_RELOOK & !retired then
      if pmt[s.entry].state = E_FAILED & !Busy(s.entry) then
        ClearEntry(s.entry);
      end;
    end;

  else
  end;
end;

ruleset choice: 0..2*CLUSTERS; v: way_t; we: entry_t; wc: cluster_t; fe: entry_t do
  rule "clock edge"
    Claimable(choice) & (NeedsRandom() | v = 0) & WalkChoice(we, wc) & FillChoice(fe)
  ==>
  var old_s1: stage_t;
  var old_s2: stage_t;
  var old_s3: stage_t;
  var old_out: out_t;
  var claim: stage_t;
  var walk_entry: entry_or_none;
  var walk_cluster: cluster_t;
  var walk_word: word_t;
  var c: cluster_t;
  var e: entry_t;
  var pending: boolean;
  begin
    pending := exists i: entry_t do
      pmt[i].state = E_SENDING | pmt[i].state = E_WAITING | pmt[i].state = E_FILLING
    end;
    old_s1 := s1;
    old_s2 := s2;
    old_s3 := s3;
    old_out := out;

    -- response fifos and reservations
    for i: cluster_t do
      if drain[i] then
        fifo[i] := fifo[i] - 1;
        drain[i] := false;
      end;
    end;
    if old_out.kind != O_NONE then
      c := old_out.cluster;
      assert reserved[c] > 0 "stage 4 output without a reservation";
      reserved[c] := reserved[c] - 1;
      if old_out.kind = O_VALID then
        assert fifo[c] < FIFO_DEPTH "response fifo overflow";
        fifo[c] := fifo[c] + 1;
      end;
    end;
    undefine out;
    out.kind := O_NONE;

    -- walker picks a list whose replay queue has room
    walk_entry := -1;
    if Walkable(we, wc) then
      walk_entry := we;
      walk_cluster := wc;
      walk_word := pmt[we].head[wc];
    end;

    -- stage 1 claims
    ClearStage(claim);
    if bubble.kind != K_NONE then
      claim.kind := bubble.kind;
      if bubble.kind = K_FILL then
        claim.entry := bubble.entry;
      end;
    end;
    if choice != 0 then
      assert claim.kind = K_NONE "two claims on the slice input in one cycle";
      if choice <= CLUSTERS then
        c := choice - 1;
        claim.kind := K_QUAD;
        claim.cluster := c;
        claim.slot := window[c].slot[0];
        claim.key := window[c].key[0];
        for i: slot_t do
          if i + 1 < window[c].count then
            window[c].slot[i] := window[c].slot[i + 1];
            window[c].key[i] := window[c].key[i + 1];
          end;
        end;
        window[c].count := window[c].count - 1;
        undefine window[c].slot[window[c].count];
        undefine window[c].key[window[c].count];
      else
        c := choice - 1 - CLUSTERS;
        if queue[c].relook then
          claim.kind := K_RELOOK;
        else
          claim.kind := K_REPLAY;
        end;
        claim.cluster := c;
        claim.slot := queue[c].slot;
        claim.entry := queue[c].entry;
        claim.key := pmt[queue[c].entry].key;
        ClearQueue(c);
      end;
      reserved[c] := reserved[c] + 1;
    end;
    undefine bubble;
    bubble.kind := K_NONE;

    -- walker read
    if walk_entry != -1 then
      queue[walk_cluster].valid := true;
      queue[walk_cluster].slot := words[walk_word].slot;
      queue[walk_cluster].entry := walk_entry;
      queue[walk_cluster].relook := pmt[walk_entry].state = E_FAILED;
      pmt[walk_entry].head[walk_cluster] := words[walk_word].link;
    end;

    -- stages 1 to 3, with the macro access of stage 1
    s3 := old_s2;
    s2 := Read(old_s1);
    s1 := claim;
    switch old_s1.kind
    case K_FILL:
      e := old_s1.entry;
      assert pmt[e].state = E_FILLING "tag fill for an entry that is not filled";
      tags[pmt[e].way].valid := true;
      tags[pmt[e].way].key := pmt[e].key;
      pmt[e].state := E_REPLAYING;
      ClearStage(s2);
    case K_PAGE:
      resident := !resident;
      page_request := false;
      ClearStage(s2);
    else
    end;

    -- stage 4
    Resolve(old_s3, v);
    crowded := pending | ((old_s3.kind = K_QUAD | old_s3.kind = K_RELOOK) & !old_s3.hit);
    if walk_entry != -1 then
      ClearWord(walk_word);
    end;

    -- completion
    if completion.valid then
      e := completion.entry;
      assert pmt[e].state = E_WAITING "completion for an entry that is not waiting";
      if completion.failed then
        pmt[e].state := E_FAILED;
      else
        pmt[e].state := E_FILLING;
      end;
      undefine completion;
      completion.valid := false;
    end;

    -- quad ports
    for i: cluster_t do
      if offer[i].valid then
        for j: slot_t do
          if offer[i].valid & !outstanding[i][j] & j < Cap(i) then
            outstanding[i][j] := true;
            window[i].key[window[i].count] := offer[i].key;
            window[i].slot[window[i].count] := j;
            window[i].count := window[i].count + 1;
            undefine offer[i];
            offer[i].valid := false;
          end;
        end;
        assert !offer[i].valid "a quad accepted without a free slot";
      end;
      req_ready[i] := Held(i) < Cap(i);
    end;

    -- slice bubbles for the next edge
    if pmt[fe].state = E_FILLING & !(s1.kind = K_FILL & s1.entry = fe) then
      bubble.kind := K_FILL;
      bubble.entry := fe;
    end;
    for i: entry_t do
      if bubble.kind = K_NONE & pmt[i].state = E_FILLING
         & !(s1.kind = K_FILL & s1.entry = i) then
        bubble.kind := K_FILL;
        bubble.entry := i;
      end;
    end;
    if bubble.kind = K_NONE & page_request & s1.kind != K_PAGE then
      bubble.kind := K_PAGE;
    end;
    in_ready := bubble.kind = K_NONE;

    -- only a lookup that can allocate an invalid way at the next edge reads it
    if s3.kind != K_QUAD & s3.kind != K_RELOOK then
      crowded := false;
    elsif s3.hit | s3.victim = -1 | Match(s3.key) != -1 then
      crowded := false;
    end;
  end;
end;

-- clusters, scheduler and software

ruleset c: cluster_t; k: key_t do
  rule "offer quad"
    req_ready[c] & !offer[c].valid
  ==>
  begin
    offer[c].valid := true;
    offer[c].key := k;
  end;
end;

ruleset c: cluster_t do
  rule "rsp_ready"
    !(c = STUCK & stopped) & fifo[c] > 0 & !drain[c]
  ==>
  begin
    drain[c] := true;
  end;
end;

ruleset e: entry_t do
  rule "shading request leaves"
    pmt[e].state = E_SENDING
  ==>
  begin
    pmt[e].state := E_WAITING;
  end;
end;

ruleset e: entry_t; failed: boolean do
  rule "completion arrives"
    pmt[e].state = E_WAITING & !completion.valid
  ==>
  begin
    completion.valid := true;
    completion.entry := e;
    completion.failed := failed;
  end;
end;

-- answers from the other slices share the response fifo, which lets the
-- cluster that stops fill it while its requesters still wait here
rule "answer from another slice"
  STUCK < CLUSTERS & !stopped & Room(STUCK)
==>
begin
  fifo[STUCK] := fifo[STUCK] + 1;
end;

rule "rsp_ready held low"
  STUCK < CLUSTERS & !stopped
==>
begin
  stopped := true;
end;

rule "page-table write"
  !page_request
==>
begin
  page_request := true;
end;

startstate
begin
  for c: cluster_t do
    undefine offer[c];
    offer[c].valid := false;
    req_ready[c] := true;
    undefine window[c];
    window[c].count := 0;
    fifo[c] := 0;
    reserved[c] := 0;
    drain[c] := false;
    for s: slot_t do
      outstanding[c][s] := false;
    end;
    ClearQueue(c);
  end;
  stopped := false;
  in_ready := true;
  undefine bubble;
  bubble.kind := K_NONE;
  ClearStage(s1);
  ClearStage(s2);
  ClearStage(s3);
  undefine out;
  out.kind := O_NONE;
  for w: way_t do
    undefine tags[w];
    tags[w].valid := false;
  end;
  crowded := false;
  resident := true;
  page_request := false;
  for e: entry_t do
    ClearEntry(e);
  end;
  for w: word_t do
    ClearWord(w);
  end;
  undefine completion;
  completion.valid := false;
end;

-- properties

function Places(c: cluster_t; s: slot_t): 0..16;
var n: 0..16;
begin
  n := 0;
  for i: slot_t do
    if i < window[c].count then
      if window[c].slot[i] = s then
        n := n + 1;
      end;
    end;
  end;
  if (s1.kind = K_QUAD | s1.kind = K_REPLAY | s1.kind = K_RELOOK) & s1.cluster = c & s1.slot = s then
    n := n + 1;
  end;
  if (s2.kind = K_QUAD | s2.kind = K_REPLAY | s2.kind = K_RELOOK) & s2.cluster = c & s2.slot = s then
    n := n + 1;
  end;
  if (s3.kind = K_QUAD | s3.kind = K_REPLAY | s3.kind = K_RELOOK) & s3.cluster = c & s3.slot = s then
    n := n + 1;
  end;
  for w: word_t do
    if words[w].valid then
      if words[w].cluster = c & words[w].slot = s then
        n := n + 1;
      end;
    end;
  end;
  if queue[c].valid then
    if queue[c].slot = s then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every outstanding requester is held in exactly one place"
  forall c: cluster_t do forall s: slot_t do
    outstanding[c][s] ? Places(c, s) = 1 : Places(c, s) = 0
  end end;

invariant "one merging entry per key"
  forall a: entry_t do forall b: entry_t do
    (a != b & Merging(a) & Merging(b)) -> pmt[a].key != pmt[b].key
  end end;

invariant "one way per key"
  forall a: way_t do forall b: way_t do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].key != tags[b].key
  end end;

invariant "a list head points to a word of its cluster"
  forall e: entry_t do forall c: cluster_t do
    pmt[e].head[c] != -1 ->
      (words[pmt[e].head[c]].valid & words[pmt[e].head[c]].cluster = c)
  end end;

invariant "response fifo reservations cover every answer in flight"
  forall c: cluster_t do fifo[c] + reserved[c] <= FIFO_DEPTH end;

function Pointers(w: word_t): 0..ENTRIES*CLUSTERS+WORDS;
var n: 0..ENTRIES*CLUSTERS+WORDS;
begin
  n := 0;
  for e: entry_t do
    for c: cluster_t do
      if pmt[e].head[c] = w then
        n := n + 1;
      end;
    end;
  end;
  for i: word_t do
    if words[i].valid then
      if words[i].link = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "every miss-list word is on exactly one list"
  forall w: word_t do
    words[w].valid ? Pointers(w) = 1 : Pointers(w) = 0
  end;

liveness "every requester of cluster 0 is answered"
  Held(0) = 0;

liveness "every requester of cluster 1 is answered unless it holds rsp_ready low"
  (STUCK = 1 & stopped) | Held(1) = 0;

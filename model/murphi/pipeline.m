-- Tracker pipeline of one set, cycle by cycle, against a sequential reference

const
  WAYS: 2;
  FRAMES: 3;
  ENGINES: 2;
  REQUEST_DEPTH: 5;
  WRITE_DEPTH: 4;
  ISSUE_LIMIT: 8;
  OPS: 4;
  DRAIN_ENDS: 1;

  -- switches for the mutation runs
  FORWARD_ONE_AHEAD: true;
  FORWARD_TWO_AHEAD: true;
  FORWARD_RANKS: true;
  WRITE_BYPASS: true;
  REPLAY_PARTIAL_MISS: true;
  WRITE_ROOM_FOR_FLIGHT: true;

type
  Way: 0..WAYS-1;
  Rank: 0..WAYS-1;
  Frame: scalarset(FRAMES);
  Engine: scalarset(ENGINES);
  OpCount: 0..OPS;

  Kind: enum { LOOKUP, CHECK, DRAIN_END };
  Op: record
    kind: Kind;
    engine: Engine;
    frame: Frame;
    way: Way;
  end;

  EntryState: enum { INVALID, VALID, DRAINING };
  Entry: record
    state: EntryState;
    frame: Frame;
    mask: array [Engine] of boolean;
  end;
  Set: array [Way] of Entry;
  Known: array [Way] of boolean;
  Ranks: array [Way] of Rank;

  View: record
    entry: Set;
    known: Known;
    read_all: boolean;
    ranks: Ranks;
  end;

  Slot: record
    busy: boolean;
    op: Op;
  end;

  Stage: record
    busy: boolean;
    op: Op;
    view: View;
  end;

  Write: record
    way: Way;
    entry: Entry;
  end;

  Decided: record
    busy: boolean;
    writes: boolean;
    write: Write;
    ranked: boolean;
    ranks: Ranks;
  end;

  Outcome: enum { ALLOW, DENY, COMPLETE, WAIT, REPLAY, DONE };
  Result: record
    outcome: Outcome;
    way: Way;
    writes: boolean;
    write: Write;
    ranked: boolean;
    ranks: Ranks;
  end;

var
  -- lookups between issue and the request queue
  lookup_stage: array [1..4] of Slot;
  replay: Slot;

  request_queue: array [0..REQUEST_DEPTH-1] of Op;
  request_count: 0..REQUEST_DEPTH;

  read_stage: Stage;
  compare_stage: Stage;
  decision_stage: Decided;
  queued_stage: Decided;
  ranked_stage: Decided;

  write_queue: array [0..WRITE_DEPTH-1] of Write;
  write_count: 0..WRITE_DEPTH;

  macro: Set;
  lru: Ranks;

  reference: Set;
  reference_ranks: Ranks;

  issued: OpCount;
  decided: OpCount;
  drain_ends: 0..DRAIN_ENDS;

--------------------------------------------------------------------------
-- the tracker's rules, shared by the pipeline and the reference

function MaskCount(e: Entry): 0..ENGINES;
var n: 0..ENGINES;
begin
  n := 0;
  for i: Engine do
    if e.mask[i] then n := n + 1; endif;
  endfor;
  return n;
end;

function MostRecent(r: Ranks; w: Way): Ranks;
var result: Ranks;
begin
  for i: Way do
    if i = w then
      result[i] := WAYS - 1;
    elsif r[i] > r[w] then
      result[i] := r[i] - 1;
    else
      result[i] := r[i];
    endif;
  endfor;
  return result;
end;

function Decide(op: Op; s: Set; known: Known; read_all: boolean; r: Ranks): Result;
var result: Result;
var hit: boolean;
var h: Way;
var found: boolean;
var best: Way;
var score: 0..WAYS+ENGINES;
var e: Entry;
begin
  undefine result;
  result.writes := false;
  result.ranked := false;

  if op.kind = DRAIN_END then
    undefine e;
    e.state := INVALID;
    result.outcome := DONE;
    result.writes := true;
    result.write.way := op.way;
    result.write.entry := e;
    return result;
  endif;

  hit := false;
  for w: Way do
    if known[w] & s[w].state != INVALID & s[w].frame = op.frame then
      hit := true;
      h := w;
    endif;
  endfor;

  if hit then
    result.way := h;
    if op.kind = LOOKUP & s[h].state = DRAINING then
      result.outcome := WAIT;
      return result;
    endif;
    if op.kind = CHECK then result.outcome := ALLOW; else result.outcome := COMPLETE; endif;
    if !s[h].mask[op.engine] then
      e := s[h];
      e.mask[op.engine] := true;
      result.writes := true;
      result.write.way := h;
      result.write.entry := e;
    endif;
    if s[h].state = VALID then
      result.ranked := true;
      result.ranks := MostRecent(r, h);
    endif;
    return result;
  endif;

  if op.kind = CHECK then
    result.outcome := DENY;
    return result;
  endif;

  if !read_all then
    result.outcome := REPLAY;
    return result;
  endif;

  -- victim: lowest invalid way, else lowest rank plus mask count, never a draining way
  found := false;
  for w: Way do
    if !found & known[w] & s[w].state = INVALID then
      found := true;
      best := w;
    endif;
  endfor;
  if !found then
    for w: Way do
      if known[w] & s[w].state = VALID then
        if !found | r[w] + MaskCount(s[w]) < score then
          found := true;
          best := w;
          score := r[w] + MaskCount(s[w]);
        endif;
      endif;
    endfor;
  endif;

  if !found then
    result.outcome := WAIT;
    return result;
  endif;

  result.way := best;
  result.writes := true;
  result.write.way := best;
  if s[best].state = VALID & MaskCount(s[best]) > 0 then
    e := s[best];
    e.state := DRAINING;
    result.outcome := WAIT;
  else
    undefine e;
    e.state := VALID;
    e.frame := op.frame;
    for i: Engine do e.mask[i] := (i = op.engine); endfor;
    result.outcome := COMPLETE;
    result.ranked := true;
    result.ranks := MostRecent(r, best);
  endif;
  result.write.entry := e;
  return result;
end;

--------------------------------------------------------------------------
-- helpers

function Same(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then return false; endif;
  if a.state = INVALID then return true; endif;
  return a.frame = b.frame & forall i: Engine do a.mask[i] = b.mask[i] endforall;
end;

function SameSet(a: Set; b: Set): boolean;
begin
  return forall w: Way do Same(a[w], b[w]) endforall;
end;

function WriteWaiting(w: Way): boolean;
begin
  return exists i: 0..WRITE_DEPTH-1 do i < write_count & write_queue[i].way = w endexists;
end;

function InFlight(): 0..OPS;
var n: 0..OPS;
begin
  n := request_count;
  for i: 1..4 do
    if lookup_stage[i].busy then n := n + 1; endif;
  endfor;
  if replay.busy then n := n + 1; endif;
  if read_stage.busy then n := n + 1; endif;
  if compare_stage.busy then n := n + 1; endif;
  return n;
end;

procedure Enqueue(op: Op);
begin
  assert request_count < REQUEST_DEPTH "tracker request queue overflow";
  request_queue[request_count] := op;
  request_count := request_count + 1;
end;

procedure PushWrite(w: Write);
begin
  assert write_count < WRITE_DEPTH "tracker write queue overflow";
  write_queue[write_count] := w;
  write_count := write_count + 1;
end;

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.busy := false;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.busy := false;
end;

procedure ClearDecided(var d: Decided);
begin
  undefine d;
  d.busy := false;
end;

-- newest forwarded write for a way, two stages deep
procedure Forward(var v: View; d: Decided);
begin
  if d.busy & d.writes then
    v.entry[d.write.way] := d.write.entry;
    v.known[d.write.way] := true;
  endif;
  if FORWARD_RANKS & d.busy & d.ranked then
    v.ranks := d.ranks;
  endif;
end;

--------------------------------------------------------------------------
-- one core clock edge

procedure Edge(new_op: Slot; drain_end: boolean; drain_way: Way);
var view: View;
var result: Result;
var reference_result: Result;
var head: Op;
var reads: array [Way] of boolean;
var took_head: boolean;
var rank_write: boolean;
var rank_value: Ranks;
var d: Decided;
var i: 0..WRITE_DEPTH;
var performed: array [Way] of boolean;
var all_ways: Known;
begin
  for w: Way do all_ways[w] := true; endfor;

  -- decision stage, from the compare register and the two decisions ahead
  ClearDecided(d);
  if compare_stage.busy then
    view := compare_stage.view;
    if FORWARD_RANKS & ranked_stage.busy & ranked_stage.ranked then
      view.ranks := ranked_stage.ranks;
    endif;
    if FORWARD_TWO_AHEAD then
      Forward(view, queued_stage);
    elsif FORWARD_RANKS & queued_stage.busy & queued_stage.ranked then
      view.ranks := queued_stage.ranks;
    endif;
    if FORWARD_ONE_AHEAD then
      Forward(view, decision_stage);
    elsif FORWARD_RANKS & decision_stage.busy & decision_stage.ranked then
      view.ranks := decision_stage.ranks;
    endif;

    result := Decide(compare_stage.op, view.entry, view.known, view.read_all, view.ranks);

    if result.outcome != REPLAY then
      for w: Way do
        if view.known[w] then
          assert Same(view.entry[w], reference[w]) "decision saw a stale tracker entry";
        endif;
      endfor;
      assert view.ranks = reference_ranks "decision saw stale LRU ranks";
      reference_result := Decide(compare_stage.op, reference, all_ways, true, reference_ranks);
      assert result.outcome = reference_result.outcome
             & result.writes = reference_result.writes
             & (!result.writes
                | (result.write.way = reference_result.write.way
                   & Same(result.write.entry, reference_result.write.entry)))
        "decision differs from the reference";
      if reference_result.writes then
        reference[reference_result.write.way] := reference_result.write.entry;
      endif;
      if reference_result.ranked then
        reference_ranks := reference_result.ranks;
      endif;
      decided := decided + 1;
    else
      assert !replay.busy "second replay pending";
      replay.busy := true;
      replay.op := compare_stage.op;
    endif;

    d.busy := true;
    d.writes := result.writes;
    if result.writes then d.write := result.write; endif;
    d.ranked := result.ranked;
    if result.ranked then d.ranks := result.ranks; endif;
  endif;

  -- ranks are written three cycles after their read
  rank_write := decision_stage.busy & decision_stage.ranked;
  if rank_write then rank_value := decision_stage.ranks; endif;

  -- write queue takes the decision that is a cycle old
  ranked_stage := queued_stage;
  queued_stage := decision_stage;
  decision_stage := d;

  -- compare register
  compare_stage := read_stage;

  -- read stage: pick the ways, then let the writes use the free macros
  took_head := request_count > 0;
  if took_head then
    head := request_queue[0];
    for j: 0..REQUEST_DEPTH-2 do
      if j + 1 < request_count then request_queue[j] := request_queue[j + 1]; endif;
    endfor;
    request_count := request_count - 1;
    undefine request_queue[request_count];
    for w: Way do
      if head.kind = LOOKUP then
        reads[w] := !WriteWaiting(w) | w = head.way;
      elsif head.kind = CHECK then
        reads[w] := true;
      else
        reads[w] := false;
      endif;
    endfor;
  else
    for w: Way do reads[w] := false; endfor;
  endif;

  for w: Way do performed[w] := false; endfor;
  i := 0;
  while i < write_count do
    if !reads[write_queue[i].way] & !performed[write_queue[i].way] then
      performed[write_queue[i].way] := true;
      macro[write_queue[i].way] := write_queue[i].entry;
      for j: 0..WRITE_DEPTH-2 do
        if j >= i & j + 1 < write_count then write_queue[j] := write_queue[j + 1]; endif;
      endfor;
      write_count := write_count - 1;
      undefine write_queue[write_count];
    else
      i := i + 1;
    endif;
  endwhile;

  if queued_stage.busy & queued_stage.writes then
    PushWrite(queued_stage.write);
  endif;

  ClearStage(read_stage);
  if took_head then
    read_stage.busy := true;
    read_stage.op := head;
    undefine view;
    view.read_all := true;
    for w: Way do
      if reads[w] then
        view.entry[w] := macro[w];
        view.known[w] := true;
      else
        view.known[w] := false;
        if head.kind != DRAIN_END then view.read_all := false; endif;
      endif;
    endfor;
    if WRITE_BYPASS then
      for j: 0..WRITE_DEPTH-1 do
        if j < write_count then
          view.entry[write_queue[j].way] := write_queue[j].entry;
          view.known[write_queue[j].way] := true;
        endif;
      endfor;
    endif;
    view.ranks := lru;
    if !REPLAY_PARTIAL_MISS then view.read_all := true; endif;
    for w: Way do
      if !view.known[w] then undefine view.entry[w]; endif;
    endfor;
    read_stage.view := view;
  endif;

  -- the oldest stage keeps only its ranks, for the read that missed their write
  if rank_write then lru := rank_value; endif;
  if !(ranked_stage.busy & ranked_stage.ranked) then ClearDecided(ranked_stage); endif;
  if ranked_stage.busy then
    ranked_stage.writes := false;
    undefine ranked_stage.write;
  endif;

  -- lookups reach the queue four cycles after issue, checks and drain ends at once
  if lookup_stage[4].busy then Enqueue(lookup_stage[4].op); endif;
  lookup_stage[4] := lookup_stage[3];
  lookup_stage[3] := lookup_stage[2];
  lookup_stage[2] := lookup_stage[1];
  ClearSlot(lookup_stage[1]);

  if new_op.busy then
    if new_op.op.kind = LOOKUP then
      lookup_stage[1] := new_op;
    else
      Enqueue(new_op.op);
    endif;
  endif;
  if drain_end then
    undefine head;
    head.kind := DRAIN_END;
    head.way := drain_way;
    Enqueue(head);
    drain_ends := drain_ends + 1;
  endif;
end;

--------------------------------------------------------------------------
-- front end

-- Every operation in flight can still queue one write, so the write queue needs a place for
-- each of them. A check stopped only on a full queue overflows it behind the checks in flight.
function CanIssue(): boolean;
var pending: 0..OPS+WRITE_DEPTH+1;
begin
  pending := write_count + InFlight();
  if decision_stage.busy then pending := pending + 1; endif;
  return InFlight() < ISSUE_LIMIT & (!WRITE_ROOM_FOR_FLIGHT | pending < WRITE_DEPTH);
end;

procedure IssueReplay();
var s: Slot;
begin
  s := replay;
  ClearSlot(replay);
  Edge(s, false, 0);
end;

rule "edge, nothing issued"
  !(replay.busy & CanIssue())
==>
var s: Slot;
begin
  ClearSlot(s);
  Edge(s, false, 0);
end;

rule "edge, replay issued"
  replay.busy & CanIssue()
==>
begin
  IssueReplay();
end;

ruleset e: Engine; f: Frame; h: Way do
  rule "edge, lookup issued"
    !replay.busy & CanIssue() & issued < OPS
  ==>
  var s: Slot;
  begin
    s.busy := true;
    s.op.kind := LOOKUP;
    s.op.engine := e;
    s.op.frame := f;
    s.op.way := h;
    issued := issued + 1;
    Edge(s, false, 0);
  end;
endruleset;

ruleset e: Engine; f: Frame do
  rule "edge, check issued"
    !replay.busy & CanIssue() & issued < OPS
    & write_count < WRITE_DEPTH
  ==>
  var s: Slot;
  begin
    s.busy := true;
    s.op.kind := CHECK;
    s.op.engine := e;
    s.op.frame := f;
    undefine s.op.way;
    issued := issued + 1;
    Edge(s, false, 0);
  end;
endruleset;

-- the invalidation engine ends a drain in a cycle the front end leaves free
ruleset w: Way do
  rule "edge, drain end enters"
    !replay.busy & CanIssue() & issued < OPS & drain_ends < DRAIN_ENDS
    & reference[w].state = DRAINING
    & !(exists i: 0..REQUEST_DEPTH-1 do
          i < request_count & request_queue[i].kind = DRAIN_END
        endexists)
    & !(read_stage.busy & read_stage.op.kind = DRAIN_END)
    & !(compare_stage.busy & compare_stage.op.kind = DRAIN_END)
  ==>
  var s: Slot;
  begin
    ClearSlot(s);
    issued := issued + 1;
    Edge(s, true, w);
  end;
endruleset;

--------------------------------------------------------------------------
-- start

startstate
begin
  for i: 1..4 do ClearSlot(lookup_stage[i]); endfor;
  ClearSlot(replay);
  undefine request_queue;
  request_count := 0;
  ClearStage(read_stage);
  ClearStage(compare_stage);
  ClearDecided(decision_stage);
  ClearDecided(queued_stage);
  ClearDecided(ranked_stage);
  undefine write_queue;
  write_count := 0;
  for w: Way do
    undefine macro[w];
    macro[w].state := INVALID;
    lru[w] := w;
  endfor;
  reference := macro;
  reference_ranks := lru;
  issued := 0;
  decided := 0;
  drain_ends := 0;
end;

--------------------------------------------------------------------------
-- properties

invariant "every issued operation is in flight or decided"
  issued = decided + InFlight();

invariant "macro and queued writes agree with the reference when idle"
  (InFlight() = 0 & !decision_stage.busy & !queued_stage.busy & write_count = 0)
  -> SameSet(macro, reference);

liveness "every operation is decided and every write reaches its macro"
  issued = OPS & decided = OPS & write_count = 0;

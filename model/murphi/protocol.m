-- Tracker inclusion protocol of the slice, at the smallest size where requests collide

const
  ENGINES: 2;
  VPNS: 2;
  FRAMES: 2;
  WAYS: 1;
  BINVQ_DEPTH: 2;
  CHANNEL_DEPTH: 2;
  ACK_DEPTH: 1;
  CPLQ_DEPTH: 2;
  HOST_OPS: 1;
  LOOKUPS: 2;

  -- both pages start on frame 0
  SHARED_FRAME: false;

  -- engine 1 may stop acknowledging for good
  ROGUE_ENGINE: true;

  -- the liveness proof is slow, so it runs on a smaller configuration
  PROGRESS: false;

  -- rules the model settles
  FLUSH_TAKEN_OWES: true;
  REPEAT_FLUSH: true;

  -- switches for the mutation runs
  COMPLETION_WAIT: true;
  MARK_WALKS: true;
  QUARANTINE_CHECKS: true;
  DRAIN_ON_HOST_PA: true;

type
  Engine: 0..ENGINES-1;
  Vpn: 0..VPNS-1;
  Frame: 0..FRAMES-1;
  Way: 0..WAYS-1;
  Slot: 0..BINVQ_DEPTH-1;
  SlotCount: 0..BINVQ_DEPTH;
  CplCount: 0..CPLQ_DEPTH;
  HostCount: 0..HOST_OPS;
  Access: enum { READ, WRITE };

  Perm: record
    rd: boolean;
    wr: boolean;
  end;
  PermVector: array [Engine] of Perm;
  EngineSet: array [Engine] of boolean;

  Mapping: record
    valid: boolean;
    frame: Frame;
    perm: PermVector;
  end;

  EntryState: enum { INVALID, VALID, DRAINING };
  TrackerEntry: record
    state: EntryState;
    ppn: Frame;
    vpn: Vpn;
    perm: PermVector;
    mask: EngineSet;
    aliased: boolean;
    holds_host: boolean;
  end;

  BinvEntry: record
    valid: boolean;
    vpn: Vpn;
    flush: boolean;
    way: Way;
    owed: EngineSet;
    taken: boolean;
    drained: boolean;
    generation: boolean;
  end;

  PortKind: enum { PORT_EMPTY, PORT_PAGE, PORT_FLUSH };
  BinvPort: record
    kind: PortKind;
    targets: EngineSet;
    vpn: Vpn;
    flush: boolean;
    slot: Slot;
    generation: boolean;
    cpl_ahead: CplCount;
  end;

  Completion: record
    engine: Engine;
    vpn: Vpn;
    ok: boolean;
    frame: Frame;
    perm: Perm;
  end;

  MessageKind: enum { MSG_CPL, MSG_PAGE, MSG_FLUSH };
  Message: record
    kind: MessageKind;
    vpn: Vpn;
    ok: boolean;
    frame: Frame;
    perm: Perm;
    all: boolean;
    slot: Slot;
    generation: boolean;
  end;
  ChannelIndex: 0..CHANNEL_DEPTH-1;
  ChannelCount: 0..CHANNEL_DEPTH;
  Channel: record
    count: ChannelCount;
    item: array [ChannelIndex] of Message;
  end;

  Ack: record
    flush: boolean;
    slot: Slot;
    generation: boolean;
  end;
  AckIndex: 0..ACK_DEPTH-1;
  AckCount: 0..ACK_DEPTH;
  AckChannel: record
    count: AckCount;
    item: array [AckIndex] of Ack;
  end;

  RequestState: enum { IDLE, ISSUED, LEAF, WAIT_DRAIN, WAIT_ROOM, COMPLETING };
  Request: record
    state: RequestState;
    vpn: Vpn;
    marked: boolean;
    leaf: Mapping;
    wait_way: Way;
    wait_any: boolean;
  end;

  FlushState: enum { FLUSH_NONE, FLUSH_OWED, FLUSH_IN_PORT, FLUSH_SENT };
  EngineStatus: record
    quarantined: boolean;
    flush: FlushState;
    reflush: boolean;
    rogue: boolean;
    lookups: 0..LOOKUPS;
  end;

  HostKind: enum { HOST_IDLE, HOST_BY_VA, HOST_BY_PA };
  HostPhase: enum { PHASE_ACCEPTED, PHASE_APPLIED };
  Host: record
    kind: HostKind;
    phase: HostPhase;
    vpn: Vpn;
    frame: Frame;
    ops: HostCount;
  end;

var
  page_table: array [Vpn] of Mapping;
  revoked: array [Vpn] of Mapping;
  tlb: array [Vpn] of Mapping;
  tracker: array [Way] of TrackerEntry;
  binvq: array [Slot] of BinvEntry;
  binvq_head: Slot;
  binvq_count: SlotCount;
  port: BinvPort;
  cplq: array [0..CPLQ_DEPTH-1] of Completion;
  cplq_count: CplCount;
  channel: array [Engine] of Channel;
  acks: array [Engine] of AckChannel;
  request: array [Engine] of Request;
  held: array [Engine] of array [Vpn] of Mapping;
  status: array [Engine] of EngineStatus;
  host: Host;

-- permissions

function Permits(p: Perm; a: Access): boolean;
begin
  if a = READ then return p.rd; else return p.wr; endif;
end;

function Covers(big: Perm; small: Perm): boolean;
begin
  return (big.rd | !small.rd) & (big.wr | !small.wr);
end;

function Any(p: Perm): boolean;
begin
  return p.rd | p.wr;
end;

function Granted(f: Frame; e: Engine; a: Access): boolean;
begin
  return exists v: Vpn do
    (page_table[v].valid & page_table[v].frame = f & Permits(page_table[v].perm[e], a))
    | (revoked[v].valid & revoked[v].frame = f & Permits(revoked[v].perm[e], a))
  endexists;
end;

function GrantedPerm(f: Frame; e: Engine; p: Perm): boolean;
begin
  return (!p.rd | Granted(f, e, READ)) & (!p.wr | Granted(f, e, WRITE));
end;

-- small helpers

function Live(w: Way): boolean;
begin
  return tracker[w].state != INVALID;
end;

function MaskEmpty(m: EngineSet): boolean;
begin
  return forall e: Engine do !m[e] endforall;
end;

function Honest(e: Engine): boolean;
begin
  return !status[e].rogue;
end;

function BinvqSlot(i: SlotCount): Slot;
begin
  return (binvq_head + i) % BINVQ_DEPTH;
end;

procedure ClearMapping(var m: Mapping);
begin
  m.valid := false;
  undefine m.frame;
  undefine m.perm;
end;

procedure ClearEntry(var t: TrackerEntry);
begin
  undefine t;
  t.state := INVALID;
  t.holds_host := false;
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.state := IDLE;
end;

procedure ClearPort();
begin
  undefine port;
  port.kind := PORT_EMPTY;
end;

procedure Send(e: Engine; m: Message);
begin
  assert channel[e].count < CHANNEL_DEPTH "engine channel overflow";
  channel[e].item[channel[e].count] := m;
  channel[e].count := channel[e].count + 1;
end;

procedure PopChannel(e: Engine);
begin
  for i: ChannelIndex do
    if i + 1 < channel[e].count then
      channel[e].item[i] := channel[e].item[i + 1];
    endif;
  endfor;
  channel[e].count := channel[e].count - 1;
  undefine channel[e].item[channel[e].count];
end;

procedure PopAck(e: Engine);
begin
  for i: AckIndex do
    if i + 1 < acks[e].count then
      acks[e].item[i] := acks[e].item[i + 1];
    endif;
  endfor;
  acks[e].count := acks[e].count - 1;
  undefine acks[e].item[acks[e].count];
end;

procedure PushAck(e: Engine; flush: boolean; s: Slot; g: boolean);
begin
  acks[e].item[acks[e].count].flush := flush;
  if !flush then
    acks[e].item[acks[e].count].slot := s;
    acks[e].item[acks[e].count].generation := g;
  endif;
  acks[e].count := acks[e].count + 1;
end;

-- drains

procedure EndDrain(s: Slot);
begin
  ClearEntry(tracker[binvq[s].way]);
  binvq[s].drained := true;
  undefine binvq[s].vpn;
  undefine binvq[s].flush;
  undefine binvq[s].way;
  undefine binvq[s].owed;
  undefine binvq[s].taken;
end;

procedure Release(e: Engine);
begin
  for s: Slot do
    if binvq[s].valid & !binvq[s].drained & binvq[s].owed[e] then
      binvq[s].owed[e] := false;
      if MaskEmpty(binvq[s].owed) then EndDrain(s); endif;
    endif;
  endfor;
end;

procedure Quarantine(e: Engine);
begin
  status[e].quarantined := true;
  -- A flush already taken can reach the engine ahead of completions that this timeout
  -- revokes, so its acknowledgment must not end the quarantine.
  if REPEAT_FLUSH & (status[e].flush = FLUSH_SENT | status[e].flush = FLUSH_IN_PORT) then
    status[e].reflush := true;
  else
    status[e].flush := FLUSH_OWED;
  endif;
  Release(e);
end;

-- An engine whose full flush is still queued is not owed, since the flush covers it. Once the
-- port has taken the flush, later completions can reach the engine after it, so the engine is owed.
procedure QueueDrain(w: Way);
var s: Slot;
begin
  assert binvq_count < BINVQ_DEPTH "back-invalidation queue overflow";
  s := BinvqSlot(binvq_count);
  binvq_count := binvq_count + 1;
  binvq[s].generation := !binvq[s].generation;
  binvq[s].valid := true;
  binvq[s].vpn := tracker[w].vpn;
  binvq[s].flush := tracker[w].aliased;
  binvq[s].way := w;
  binvq[s].taken := false;
  binvq[s].drained := false;
  for e: Engine do
    binvq[s].owed[e] := tracker[w].mask[e]
                        & status[e].flush != FLUSH_OWED
                        & (FLUSH_TAKEN_OWES | status[e].flush != FLUSH_IN_PORT);
  endfor;
  tracker[w].state := DRAINING;
  if MaskEmpty(binvq[s].owed) then EndDrain(s); endif;
end;

-- lookups

procedure Complete(e: Engine; f: Frame; p: Perm);
begin
  assert cplq_count < CPLQ_DEPTH "completion queue overflow";
  cplq[cplq_count].engine := e;
  cplq[cplq_count].vpn := request[e].vpn;
  cplq[cplq_count].ok := true;
  cplq[cplq_count].frame := f;
  cplq[cplq_count].perm := p;
  cplq_count := cplq_count + 1;
  request[e].state := COMPLETING;
  undefine request[e].marked;
  undefine request[e].leaf;
  undefine request[e].wait_way;
  undefine request[e].wait_any;
end;

procedure Fault(e: Engine);
begin
  assert cplq_count < CPLQ_DEPTH "completion queue overflow";
  undefine cplq[cplq_count];
  cplq[cplq_count].engine := e;
  cplq[cplq_count].vpn := request[e].vpn;
  cplq[cplq_count].ok := false;
  cplq_count := cplq_count + 1;
  request[e].state := COMPLETING;
  undefine request[e].marked;
  undefine request[e].leaf;
  undefine request[e].wait_way;
  undefine request[e].wait_any;
end;

procedure Fill(e: Engine; w: Way);
var v: Vpn;
begin
  v := request[e].vpn;
  tracker[w].state := VALID;
  tracker[w].ppn := tlb[v].frame;
  tracker[w].vpn := v;
  tracker[w].perm := tlb[v].perm;
  for i: Engine do tracker[w].mask[i] := (i = e); endfor;
  tracker[w].aliased := false;
  Complete(e, tlb[v].frame, tlb[v].perm[e]);
end;

procedure Park(e: Engine; state: RequestState; w: Way; any: boolean);
begin
  request[e].state := state;
  if state = WAIT_DRAIN then
    request[e].wait_any := any;
    if !any then request[e].wait_way := w; endif;
  endif;
end;

function HitWay(f: Frame): Way;
begin
  for w: Way do
    if Live(w) & tracker[w].ppn = f then return w; endif;
  endfor;
  error "no hit";
end;

function Hits(f: Frame): boolean;
begin
  return exists w: Way do Live(w) & tracker[w].ppn = f endexists;
end;

function InvalidWay(): boolean;
begin
  return exists w: Way do !Live(w) endexists;
end;

function TlbUsable(e: Engine): boolean;
var v: Vpn;
begin
  v := request[e].vpn;
  return tlb[v].valid & Any(tlb[v].perm[e]);
end;

function LookupsHeld(): boolean;
begin
  return host.kind != HOST_IDLE & host.phase = PHASE_ACCEPTED;
end;

-- host invalidations

function HostMatches(w: Way): boolean;
begin
  if host.kind = HOST_BY_VA then
    return tracker[w].vpn = host.vpn | tracker[w].aliased;
  else
    return tracker[w].ppn = host.frame;
  endif;
end;

function HostDrainsNeeded(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  for w: Way do
    if tracker[w].state = VALID & HostMatches(w) & !MaskEmpty(tracker[w].mask) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure StartHost(kind: HostKind; v: Vpn; f: Frame);
begin
  host.kind := kind;
  host.phase := PHASE_ACCEPTED;
  if kind = HOST_BY_VA then host.vpn := v; else host.frame := f; endif;
  host.ops := host.ops + 1;
end;

procedure Remember(v: Vpn);
begin
  assert !revoked[v].valid "two revocations of one mapping in flight";
  revoked[v] := page_table[v];
end;

--------------------------------------------------------------------------
-- engines

-- an engine asks only for translations that its own TLB lacks
ruleset e: Engine; v: Vpn do
  rule "engine issues a lookup"
    request[e].state = IDLE & !LookupsHeld() & !held[e][v].valid
    & status[e].lookups < LOOKUPS
  ==>
  begin
    status[e].lookups := status[e].lookups + 1;
    request[e].state := ISSUED;
    request[e].vpn := v;
    request[e].marked := false;
  end;
endruleset;

ruleset e: Engine do
  rule "engine applies its next message"
    channel[e].count > 0
    & (status[e].rogue | acks[e].count < ACK_DEPTH)
  ==>
  var m: Message;
  begin
    m := channel[e].item[0];
    PopChannel(e);
    switch m.kind
    case MSG_CPL:
      assert request[e].state = COMPLETING & request[e].vpn = m.vpn "unexpected completion";
      if m.ok then
        held[e][m.vpn].valid := true;
        held[e][m.vpn].frame := m.frame;
        for i: Engine do undefine held[e][m.vpn].perm[i]; endfor;
        held[e][m.vpn].perm[e] := m.perm;
      endif;
      ClearRequest(request[e]);
    case MSG_PAGE:
      if m.all then
        for u: Vpn do ClearMapping(held[e][u]); endfor;
      else
        ClearMapping(held[e][m.vpn]);
      endif;
      if !status[e].rogue then PushAck(e, false, m.slot, m.generation); endif;
    case MSG_FLUSH:
      for u: Vpn do ClearMapping(held[e][u]); endfor;
      if !status[e].rogue then PushAck(e, true, 0, false); endif;
    endswitch;
  end;

  rule "engine turns rogue"
    ROGUE_ENGINE & e = ENGINES - 1 & !status[e].rogue
  ==>
  begin
    status[e].rogue := true;
  end;
endruleset;

function Judge(e: Engine; f: Frame; a: Access): boolean;
var w: Way;
begin
  if (QUARANTINE_CHECKS & status[e].quarantined) | !Hits(f) then return false; endif;
  w := HitWay(f);
  if !Permits(tracker[w].perm[e], a) then return false; endif;
  tracker[w].mask[e] := true;
  return true;
end;

-- an honest engine checks through a translation it holds, and that page must still grant it
ruleset e: Engine; v: Vpn; a: Access do
  rule "engine makes an access check"
    !status[e].rogue
    & held[e][v].valid & Permits(held[e][v].perm[e], a)
  ==>
  begin
    if Judge(e, held[e][v].frame, a) then
      assert (page_table[v].valid & page_table[v].frame = held[e][v].frame
              & Permits(page_table[v].perm[e], a))
             | (revoked[v].valid & revoked[v].frame = held[e][v].frame
                & Permits(revoked[v].perm[e], a))
        "check allowed a translation the host has revoked";
    endif;
  end;
endruleset;

ruleset e: Engine; f: Frame; a: Access do
  rule "rogue engine makes an access check"
    status[e].rogue
  ==>
  begin
    if Judge(e, f, a) then
      assert Granted(f, e, a) "check allowed a permission the host has revoked";
    endif;
  end;
endruleset;

--------------------------------------------------------------------------
-- TLB, walker and tracker decision

ruleset e: Engine do
  rule "walker ends the walk"
    request[e].state = LEAF & !LookupsHeld()
  ==>
  var v: Vpn;
  begin
    v := request[e].vpn;
    if request[e].marked then
      request[e].state := ISSUED;
      request[e].marked := false;
      undefine request[e].leaf;
    elsif !request[e].leaf.valid | !Any(request[e].leaf.perm[e]) then
      Fault(e);
    else
      tlb[v] := request[e].leaf;
      request[e].state := ISSUED;
      undefine request[e].leaf;
    endif;
  end;

  rule "parked lookup replays"
    !LookupsHeld()
    & ((request[e].state = WAIT_ROOM & binvq_count < BINVQ_DEPTH)
       | (request[e].state = WAIT_DRAIN
          & (request[e].wait_any -> InvalidWay() | exists w: Way do tracker[w].state = VALID endexists)
          & (!request[e].wait_any -> tracker[request[e].wait_way].state != DRAINING)))
  ==>
  begin
    request[e].state := ISSUED;
    undefine request[e].wait_way;
    undefine request[e].wait_any;
  end;

  -- every outcome except a miss that must pick among ways
  rule "tracker decides a lookup"
    request[e].state = ISSUED
    & !(TlbUsable(e) & !Hits(tlb[request[e].vpn].frame) & !InvalidWay())
  ==>
  var v: Vpn;
  var f: Frame;
  var w: Way;
  begin
    v := request[e].vpn;
    if !tlb[v].valid then
      request[e].leaf := page_table[v];
      request[e].state := LEAF;
    elsif !Any(tlb[v].perm[e]) then
      Fault(e);
    else
      f := tlb[v].frame;
      if Hits(f) then
        w := HitWay(f);
        if tracker[w].state = DRAINING then
          Park(e, WAIT_DRAIN, w, false);
        else
          tracker[w].mask[e] := true;
          if tracker[w].vpn != v then
            tracker[w].aliased := true;
            for i: Engine do
              tracker[w].perm[i].rd := tracker[w].perm[i].rd | tlb[v].perm[i].rd;
              tracker[w].perm[i].wr := tracker[w].perm[i].wr | tlb[v].perm[i].wr;
            endfor;
          endif;
          Complete(e, f, tlb[v].perm[e]);
        endif;
      else
        for i: Way do
          if !Live(i) then w := i; endif;
        endfor;
        Fill(e, w);
      endif;
    endif;
  end;
endruleset;

-- victim choice is left free among the ways that are not draining
ruleset e: Engine; w: Way do
  rule "tracker decides a miss on a full set"
    request[e].state = ISSUED
    & TlbUsable(e) & !Hits(tlb[request[e].vpn].frame) & !InvalidWay()
    & (tracker[w].state = VALID | forall i: Way do tracker[i].state = DRAINING endforall)
  ==>
  begin
    if tracker[w].state = DRAINING then
      Park(e, WAIT_DRAIN, w, true);
    elsif MaskEmpty(tracker[w].mask) then
      ClearEntry(tracker[w]);
      Fill(e, w);
    elsif binvq_count = BINVQ_DEPTH then
      Park(e, WAIT_ROOM, w, false);
    else
      QueueDrain(w);
      Park(e, WAIT_DRAIN, w, false);
    endif;
  end;
endruleset;

--------------------------------------------------------------------------
-- output ports

rule "completion handshake"
  cplq_count > 0 & channel[cplq[0].engine].count < CHANNEL_DEPTH
==>
var m: Message;
begin
  undefine m;
  m.kind := MSG_CPL;
  m.vpn := cplq[0].vpn;
  m.ok := cplq[0].ok;
  if m.ok then
    m.frame := cplq[0].frame;
    m.perm := cplq[0].perm;
  endif;
  Send(cplq[0].engine, m);
  for i: 0..CPLQ_DEPTH-2 do
    if i + 1 < cplq_count then cplq[i] := cplq[i + 1]; endif;
  endfor;
  cplq_count := cplq_count - 1;
  undefine cplq[cplq_count];
  if port.kind != PORT_EMPTY & port.cpl_ahead > 0 then
    port.cpl_ahead := port.cpl_ahead - 1;
  endif;
end;

-- a pending full flush goes ahead of queued page entries
rule "back-invalidation port takes a full flush"
  port.kind = PORT_EMPTY
  & exists e: Engine do status[e].flush = FLUSH_OWED endexists
==>
begin
  port.kind := PORT_FLUSH;
  for e: Engine do
    port.targets[e] := status[e].flush = FLUSH_OWED;
    if port.targets[e] then status[e].flush := FLUSH_IN_PORT; endif;
  endfor;
  port.cpl_ahead := cplq_count;
end;

rule "back-invalidation port takes the oldest page entry"
  port.kind = PORT_EMPTY
  & !(exists e: Engine do status[e].flush = FLUSH_OWED endexists)
  & exists i: SlotCount do
      i < binvq_count & !binvq[BinvqSlot(i)].drained & !binvq[BinvqSlot(i)].taken
    endexists
==>
var s: Slot;
var found: boolean;
begin
  found := false;
  for i: SlotCount do
    if !found & i < binvq_count then
      s := BinvqSlot(i);
      if !binvq[s].drained & !binvq[s].taken then found := true; endif;
    endif;
  endfor;
  binvq[s].taken := true;
  port.kind := PORT_PAGE;
  port.targets := binvq[s].owed;
  port.vpn := binvq[s].vpn;
  port.flush := binvq[s].flush;
  port.slot := s;
  port.generation := binvq[s].generation;
  port.cpl_ahead := cplq_count;
end;

rule "back-invalidation handshake"
  port.kind != PORT_EMPTY
  & (port.cpl_ahead = 0 | !COMPLETION_WAIT)
  & forall e: Engine do !port.targets[e] | channel[e].count < CHANNEL_DEPTH endforall
==>
var m: Message;
begin
  undefine m;
  if port.kind = PORT_FLUSH then
    m.kind := MSG_FLUSH;
  else
    m.kind := MSG_PAGE;
    m.vpn := port.vpn;
    m.all := port.flush;
    m.slot := port.slot;
    m.generation := port.generation;
  endif;
  for e: Engine do
    if port.targets[e] then
      Send(e, m);
      if port.kind = PORT_FLUSH & status[e].flush = FLUSH_IN_PORT then
        status[e].flush := FLUSH_SENT;
      endif;
    endif;
  endfor;
  ClearPort();
end;

--------------------------------------------------------------------------
-- acknowledgments, timeouts and retirement

ruleset e: Engine do
  rule "slice takes an acknowledgment"
    acks[e].count > 0
  ==>
  var a: Ack;
  var counted: boolean;
  begin
    a := acks[e].item[0];
    PopAck(e);
    counted := false;
    if a.flush then
      if status[e].quarantined & status[e].flush = FLUSH_SENT & status[e].reflush then
        status[e].flush := FLUSH_OWED;
        status[e].reflush := false;
        counted := true;
      elsif status[e].quarantined & status[e].flush = FLUSH_SENT then
        status[e].quarantined := false;
        status[e].flush := FLUSH_NONE;
        counted := true;
      endif;
      assert counted | status[e].quarantined "unexpected flush acknowledgment";
    elsif !status[e].quarantined then
      if binvq[a.slot].valid & !binvq[a.slot].drained & binvq[a.slot].owed[e] then
        assert binvq[a.slot].generation = a.generation
          "acknowledgment counted for a newer back-invalidation with the same tag";
        binvq[a.slot].owed[e] := false;
        if MaskEmpty(binvq[a.slot].owed) then EndDrain(a.slot); endif;
        counted := true;
      endif;
      assert counted "unexpected acknowledgment from an engine in good standing";
    endif;
  end;
endruleset;

rule "oldest back-invalidation times out"
  binvq_count > 0
  & !binvq[binvq_head].drained
==>
var s: Slot;
begin
  s := binvq_head;
  for e: Engine do
    if !binvq[s].drained & binvq[s].owed[e] then Quarantine(e); endif;
  endfor;
  if !binvq[s].drained then EndDrain(s); endif;
end;

rule "oldest back-invalidation retires"
  binvq_count > 0
  & binvq[binvq_head].drained
  & !(port.kind = PORT_PAGE & port.slot = binvq_head)
==>
var g: boolean;
begin
  g := binvq[binvq_head].generation;
  undefine binvq[binvq_head];
  binvq[binvq_head].valid := false;
  binvq[binvq_head].generation := g;
  binvq_head := (binvq_head + 1) % BINVQ_DEPTH;
  binvq_count := binvq_count - 1;
end;

--------------------------------------------------------------------------
-- host

ruleset v: Vpn do
  rule "host remaps a page to the other frame"
    host.kind = HOST_IDLE & host.ops < HOST_OPS & page_table[v].valid
  ==>
  begin
    Remember(v);
    page_table[v].frame := (page_table[v].frame + 1) % FRAMES;
    StartHost(HOST_BY_VA, v, 0);
  end;
endruleset;

ruleset v: Vpn; e: Engine do
  rule "host takes write permission away"
    host.kind = HOST_IDLE & host.ops < HOST_OPS
    & page_table[v].valid & page_table[v].perm[e].wr
  ==>
  begin
    Remember(v);
    page_table[v].perm[e].wr := false;
    StartHost(HOST_BY_VA, v, 0);
  end;
endruleset;

ruleset f: Frame do
  rule "host unmaps a frame"
    host.kind = HOST_IDLE & host.ops < HOST_OPS
    & exists v: Vpn do page_table[v].valid & page_table[v].frame = f endexists
  ==>
  begin
    for v: Vpn do
      if page_table[v].valid & page_table[v].frame = f then
        Remember(v);
        ClearMapping(page_table[v]);
      endif;
    endfor;
    StartHost(HOST_BY_PA, 0, f);
  end;
endruleset;

-- lookups accepted before the invalidation must have decided before it is applied
rule "host invalidation is applied"
  host.kind != HOST_IDLE & host.phase = PHASE_ACCEPTED
  & !(exists e: Engine do request[e].state = ISSUED endexists)
  & binvq_count + HostDrainsNeeded() <= BINVQ_DEPTH
==>
begin
  for v: Vpn do
    if tlb[v].valid
       & ((host.kind = HOST_BY_VA & v = host.vpn)
          | (host.kind = HOST_BY_PA & tlb[v].frame = host.frame)) then
      ClearMapping(tlb[v]);
    endif;
  endfor;

  for e: Engine do
    if MARK_WALKS & request[e].state = LEAF then
      request[e].marked := true;
    endif;
  endfor;

  for w: Way do
    if tracker[w].state = VALID & HostMatches(w)
       & (DRAIN_ON_HOST_PA | host.kind = HOST_BY_VA) then
      if MaskEmpty(tracker[w].mask) then
        ClearEntry(tracker[w]);
      else
        QueueDrain(w);
      endif;
    endif;
    if tracker[w].state = DRAINING then tracker[w].holds_host := true; endif;
  endfor;

  host.phase := PHASE_APPLIED;
end;

rule "host invalidation completes"
  host.kind != HOST_IDLE & host.phase = PHASE_APPLIED
  & forall w: Way do !tracker[w].holds_host endforall
==>
begin
  for v: Vpn do ClearMapping(revoked[v]); endfor;
  host.kind := HOST_IDLE;
  undefine host.phase;
  undefine host.vpn;
  undefine host.frame;
end;

--------------------------------------------------------------------------
-- start

startstate "page tables"
begin
  undefine page_table;
  page_table[0].valid := true;
  page_table[0].frame := 0;
  page_table[0].perm[0].rd := true;
  page_table[0].perm[0].wr := true;
  page_table[0].perm[1].rd := true;
  page_table[0].perm[1].wr := false;
  page_table[1].valid := true;
  page_table[1].frame := (SHARED_FRAME ? 0 : 1);
  page_table[1].perm[0].rd := true;
  page_table[1].perm[0].wr := false;
  page_table[1].perm[1].rd := false;
  page_table[1].perm[1].wr := true;

  for v: Vpn do
    ClearMapping(revoked[v]);
    ClearMapping(tlb[v]);
  endfor;
  for w: Way do ClearEntry(tracker[w]); endfor;
  for s: Slot do
    undefine binvq[s];
    binvq[s].valid := false;
    binvq[s].generation := false;
  endfor;
  binvq_head := 0;
  binvq_count := 0;
  ClearPort();
  undefine cplq;
  cplq_count := 0;
  for e: Engine do
    undefine channel[e].item;
    channel[e].count := 0;
    undefine acks[e].item;
    acks[e].count := 0;
    ClearRequest(request[e]);
    for v: Vpn do ClearMapping(held[e][v]); endfor;
    status[e].quarantined := false;
    status[e].flush := FLUSH_NONE;
    status[e].reflush := false;
    status[e].lookups := 0;
    status[e].rogue := false;
  endfor;
  undefine host;
  host.kind := HOST_IDLE;
  host.ops := 0;
end;

--------------------------------------------------------------------------
-- properties

invariant "inclusion"
  forall e: Engine do forall v: Vpn do
    (Honest(e) & !status[e].quarantined & held[e][v].valid)
    -> exists w: Way do
         Live(w) & tracker[w].ppn = held[e][v].frame & tracker[w].mask[e]
         & Covers(tracker[w].perm[e], held[e][v].perm[e])
       endexists
  endforall endforall;

invariant "tracker grants no more than the page tables"
  forall w: Way do forall e: Engine do
    Live(w) -> GrantedPerm(tracker[w].ppn, e, tracker[w].perm[e])
  endforall endforall;

invariant "drain state agrees with the queue"
  forall w: Way do
    tracker[w].state = DRAINING
    -> exists s: Slot do binvq[s].valid & !binvq[s].drained & binvq[s].way = w endexists
  endforall;

ruleset e: Engine do
  liveness "every lookup is answered"
    !PROGRESS | request[e].state = IDLE;
endruleset;

liveness "every host invalidation completes"
  !PROGRESS | host.kind = HOST_IDLE;

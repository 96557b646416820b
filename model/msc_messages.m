-- Jarrah-MSC messages: NoC requests, one slice at transaction level, the
-- outbound queue, the controller link and a core reset.
--
-- Data is tracked by age: every copy of a line carries how many accepted
-- writes to that line are newer than it (saturating at MAX_AGE), so the
-- latest value of a line always has age 0.

const
  LINES: 3;
  WAYS: 2;
  MSHRS: 2;
  SLOTS: 3;
  PER_LINE: 2;
  RQ_DEPTH: 1;
  WQ_DEPTH: 2;
  VWQ_DEPTH: 2;
  RSP_DEPTH: 1;
  TX_CREDITS: 2;
  RX_CREDITS: 1;
  FILL_CREDITS: 1;
  MAX_AGE: 2;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Mshr: 0..MSHRS-1;
  Slot: 0..SLOTS-1;
  Age: 0..MAX_AGE;

  Request: record
    valid: boolean;
    write: boolean;
    line: Line;
    age: Age;
    ahead: 0..SLOTS-1;
  end;

  WayState: record
    valid: boolean;
    dirty: boolean;
    pending: boolean;
    tag: Line;
    age: Age;
  end;

  MshrEntry: record
    busy: boolean;
    line: Line;
    way: Way;
    slot: Slot;
  end;

  WaitEntry: record
    slot: Slot;
    armed: boolean;
  end;

  Flit: record
    write: boolean;
    line: Line;
    age: Age;
    mshr: Mshr;
  end;

  Fill: record
    valid: boolean;
    mshr: Mshr;
    line: Line;
    age: Age;
  end;

  Response: record
    slot: Slot;
    age: Age;
  end;

var
  -- requesters
  board: array [Slot] of Request;

  -- slice
  requestQueue: array [0..RQ_DEPTH-1] of Slot;
  requestCount: 0..RQ_DEPTH;
  ways: array [Way] of WayState;
  plru: Way;
  mshrs: array [Mshr] of MshrEntry;
  waitQueue: array [0..WQ_DEPTH-1] of WaitEntry;
  waitCount: 0..WQ_DEPTH;
  vwq: array [0..VWQ_DEPTH-1] of Flit;
  vwqCount: 0..VWQ_DEPTH;
  responses: array [0..RSP_DEPTH-1] of Response;
  responseCount: 0..RSP_DEPTH;
  fillBuffer: Fill;

  -- top
  txCredits: 0..TX_CREDITS;
  receiveBuffer: Fill;
  fillCredits: 0..FILL_CREDITS;

  -- controller
  controllerQueue: array [0..TX_CREDITS-1] of Flit;
  controllerCount: 0..TX_CREDITS;
  fillPool: array [Mshr] of Fill;
  owedCredits: 0..TX_CREDITS;
  rxCredits: 0..RX_CREDITS;
  withholdCredits: boolean;
  dram: array [Line] of Age;

  -- reset
  resetsLeft: 0..1;
  lateFill: Fill;

-- procedures

function Older(a: Age): Age;
begin
  if a < MAX_AGE then return a + 1; else return a; endif;
end;

function OutstandingFor(l: Line): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if board[s].valid & board[s].line = l then n := n + 1; endif;
  endfor;
  return n;
end;

function BoardFull(): boolean;
begin
  return forall s: Slot do board[s].valid endforall;
end;

function SlotLine(s: Slot): Line;
begin
  return board[s].line;
end;

procedure AgeFill(var f: Fill; l: Line);
begin
  if f.valid & f.line = l then f.age := Older(f.age); endif;
end;

-- a new write to line l makes every existing copy of l one write older
procedure AgeLine(l: Line);
begin
  dram[l] := Older(dram[l]);
  for w: Way do
    if ways[w].valid & ways[w].tag = l then ways[w].age := Older(ways[w].age); endif;
  endfor;
  for i: 0..VWQ_DEPTH-1 do
    if i < vwqCount & vwq[i].write & vwq[i].line = l then vwq[i].age := Older(vwq[i].age); endif;
  endfor;
  for i: 0..TX_CREDITS-1 do
    if i < controllerCount & controllerQueue[i].write & controllerQueue[i].line = l then
      controllerQueue[i].age := Older(controllerQueue[i].age);
    endif;
  endfor;
  for m: Mshr do AgeFill(fillPool[m], l); endfor;
  AgeFill(receiveBuffer, l);
  AgeFill(fillBuffer, l);
  AgeFill(lateFill, l);
  for i: 0..RSP_DEPTH-1 do
    if i < responseCount & !board[responses[i].slot].write & board[responses[i].slot].line = l then
      responses[i].age := Older(responses[i].age);
    endif;
  endfor;
  for s: Slot do
    if board[s].valid & board[s].line = l then board[s].age := Older(board[s].age); endif;
  endfor;
end;

procedure ClearFill(var f: Fill);
begin
  undefine f;
  f.valid := false;
end;

procedure PushVwq(write: boolean; l: Line; a: Age; m: Mshr);
begin
  assert vwqCount < VWQ_DEPTH "outbound flit without a reserved place";
  vwq[vwqCount].write := write;
  vwq[vwqCount].line := l;
  if write then vwq[vwqCount].age := a; else vwq[vwqCount].mshr := m; endif;
  vwqCount := vwqCount + 1;
end;

procedure PushResponse(s: Slot; a: Age; hasData: boolean);
begin
  assert responseCount < RSP_DEPTH "response without a reserved place";
  responses[responseCount].slot := s;
  if hasData then responses[responseCount].age := a; endif;
  responseCount := responseCount + 1;
end;

procedure MakeRecent(w: Way);
begin
  plru := 1 - w;
end;

function WaitingOn(l: Line): boolean;
begin
  return exists i: 0..WQ_DEPTH-1 do i < waitCount & SlotLine(waitQueue[i].slot) = l endexists;
end;

function MshrBusyFor(l: Line): boolean;
begin
  return exists m: Mshr do mshrs[m].busy & mshrs[m].line = l endexists;
end;

function HitWay(l: Line): 0..WAYS;
begin
  for w: Way do
    if ways[w].valid & ways[w].tag = l then return w; endif;
  endfor;
  return WAYS;
end;

-- lowest invalid way that is not pending, else the LRU way, else the other
function Victim(): 0..WAYS;
begin
  for w: Way do
    if !ways[w].valid & !ways[w].pending then return w; endif;
  endfor;
  if !ways[plru].pending then return plru; endif;
  if !ways[1 - plru].pending then return 1 - plru; endif;
  return WAYS;
end;

function FreeMshr(): 0..MSHRS;
begin
  for m: Mshr do
    if !mshrs[m].busy then return m; endif;
  endfor;
  return MSHRS;
end;

procedure EvictDirty(w: Way);
begin
  if ways[w].valid & ways[w].dirty then
    PushVwq(true, ways[w].tag, ways[w].age, 0);
  endif;
end;

-- the S1 outcome of a request or replay; returns false when it must wait
function Serve(s: Slot; replay: boolean): boolean;
var l: Line; w: 0..WAYS; m: 0..MSHRS;
begin
  l := board[s].line;

  if !replay & WaitingOn(l) then return false; endif;
  if MshrBusyFor(l) then return false; endif;

  w := HitWay(l);
  if w < WAYS then
    MakeRecent(w);
    if board[s].write then
      ways[w].dirty := true;
      ways[w].age := board[s].age;
      PushResponse(s, 0, false);
    else
      PushResponse(s, ways[w].age, true);
    endif;
    return true;
  endif;

  w := Victim();
  if w = WAYS then return false; endif;

  if board[s].write then
    EvictDirty(w);
    ways[w].valid := true;
    ways[w].dirty := true;
    ways[w].pending := false;
    ways[w].tag := l;
    ways[w].age := board[s].age;
    MakeRecent(w);
    PushResponse(s, 0, false);
    return true;
  endif;

  m := FreeMshr();
  if m = MSHRS then return false; endif;
  EvictDirty(w);
  undefine ways[w];
  ways[w].valid := false;
  ways[w].dirty := false;
  ways[w].pending := true;
  ways[w].tag := l;
  MakeRecent(w);
  mshrs[m].busy := true;
  mshrs[m].line := l;
  mshrs[m].way := w;
  mshrs[m].slot := s;
  PushVwq(false, l, 0, m);
  return true;
end;

procedure PopRequest();
begin
  for i: 0..RQ_DEPTH-1 do
    if i + 1 < requestCount then requestQueue[i] := requestQueue[i + 1]; endif;
  endfor;
  requestCount := requestCount - 1;
  undefine requestQueue[requestCount];
end;

procedure PopWait();
begin
  for i: 0..WQ_DEPTH-1 do
    if i + 1 < waitCount then waitQueue[i] := waitQueue[i + 1]; endif;
  endfor;
  waitCount := waitCount - 1;
  undefine waitQueue[waitCount];
end;

procedure PopVwq();
begin
  for i: 0..VWQ_DEPTH-1 do
    if i + 1 < vwqCount then vwq[i] := vwq[i + 1]; endif;
  endfor;
  vwqCount := vwqCount - 1;
  undefine vwq[vwqCount];
end;

procedure PopResponse();
begin
  for i: 0..RSP_DEPTH-1 do
    if i + 1 < responseCount then responses[i] := responses[i + 1]; endif;
  endfor;
  responseCount := responseCount - 1;
  undefine responses[responseCount];
end;

-- The idle check is made as the fill is written into the fill buffer. Made
-- later, a new miss could take the mshr while the fill waits there.
procedure TakeFill(f: Fill);
begin
  if mshrs[f.mshr].busy then
    fillBuffer := f;
    fillCredits := fillCredits - 1;
  endif;
end;

-- slice operation priority: fill, replay, request, scan step

function FillReady(): boolean;
begin
  return fillBuffer.valid & responseCount < RSP_DEPTH;
end;

function ReplayReady(): boolean;
begin
  return waitCount > 0 & waitQueue[0].armed
         & vwqCount + 2 <= VWQ_DEPTH & responseCount < RSP_DEPTH;
end;

function RequestReady(): boolean;
begin
  return requestCount > 0 & !lateFill.valid & waitCount < WQ_DEPTH
         & vwqCount + 2 <= VWQ_DEPTH & responseCount < RSP_DEPTH;
end;

procedure ResetAll();
begin
  for s: Slot do undefine board[s]; board[s].valid := false; endfor;
  undefine requestQueue;
  requestCount := 0;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].dirty := false;
    ways[w].pending := false;
  endfor;
  plru := 0;
  for m: Mshr do undefine mshrs[m]; mshrs[m].busy := false; endfor;
  undefine waitQueue;
  waitCount := 0;
  undefine vwq;
  vwqCount := 0;
  undefine responses;
  responseCount := 0;
  ClearFill(fillBuffer);
  txCredits := TX_CREDITS;
  ClearFill(receiveBuffer);
  fillCredits := FILL_CREDITS;
  undefine controllerQueue;
  controllerCount := 0;
  for m: Mshr do ClearFill(fillPool[m]); endfor;
  owedCredits := 0;
  rxCredits := RX_CREDITS;
  ClearFill(lateFill);
end;

startstate "power up"
  ResetAll();
  for l: Line do dram[l] := 0; endfor;
  withholdCredits := true;
  resetsLeft := 1;
end;

-- NoC requester

ruleset l: Line; write: boolean do
  rule "noc request"
    !BoardFull() & OutstandingFor(l) < PER_LINE & requestCount < RQ_DEPTH
  ==>
  var s: Slot; found: boolean;
  begin
    found := false;
    for i: Slot do
      if !found & !board[i].valid then s := i; found := true; endif;
    endfor;
    if write then AgeLine(l); endif;
    board[s].ahead := OutstandingFor(l);
    board[s].valid := true;
    board[s].write := write;
    board[s].line := l;
    board[s].age := 0;
    requestQueue[requestCount] := s;
    requestCount := requestCount + 1;
  end;
end;

rule "noc takes response"
  responseCount > 0
==>
var s: Slot;
begin
  s := responses[0].slot;
  assert board[s].valid "response for a request that is not outstanding";
  assert board[s].ahead = 0 "same-line responses out of acceptance order";
  if !board[s].write then
    assert responses[0].age = board[s].age "read returned stale or future data";
  endif;
  for i: Slot do
    if i != s & board[i].valid & board[i].line = board[s].line then
      board[i].ahead := board[i].ahead - 1;
    endif;
  endfor;
  undefine board[s];
  board[s].valid := false;
  PopResponse();
end;

-- slice operations

rule "fill"
  FillReady()
==>
var m: Mshr; w: Way;
begin
  m := fillBuffer.mshr;
  w := mshrs[m].way;
  assert fillBuffer.line = mshrs[m].line "fill data for another line";
  assert ways[w].pending & ways[w].tag = mshrs[m].line "fill for a way that is not pending";
  ways[w].valid := true;
  ways[w].pending := false;
  ways[w].dirty := false;
  ways[w].age := fillBuffer.age;
  MakeRecent(w);
  PushResponse(mshrs[m].slot, fillBuffer.age, true);
  undefine mshrs[m];
  mshrs[m].busy := false;
  for i: 0..WQ_DEPTH-1 do
    if i < waitCount then waitQueue[i].armed := true; endif;
  endfor;
  ClearFill(fillBuffer);
  fillCredits := fillCredits + 1;
end;

rule "replay"
  !FillReady() & ReplayReady()
==>
begin
  if Serve(waitQueue[0].slot, true) then
    PopWait();
  else
    waitQueue[0].armed := false;
  endif;
end;

rule "request"
  !FillReady() & !ReplayReady() & RequestReady()
==>
var s: Slot;
begin
  s := requestQueue[0];
  PopRequest();
  if !Serve(s, false) then
    waitQueue[waitCount].slot := s;
    waitQueue[waitCount].armed := WaitingOn(board[s].line);
    waitCount := waitCount + 1;
  endif;
end;

ruleset w: Way do
  rule "scan clean"
    !FillReady() & !ReplayReady() & !RequestReady()
    & ways[w].valid & ways[w].dirty & vwqCount < VWQ_DEPTH
  ==>
  begin
    ways[w].dirty := false;
    PushVwq(true, ways[w].tag, ways[w].age, 0);
  end;
end;

-- link

rule "link sends flit"
  vwqCount > 0 & txCredits > 0
==>
begin
  assert controllerCount < TX_CREDITS "flit sent without a transmit credit";
  controllerQueue[controllerCount] := vwq[0];
  controllerCount := controllerCount + 1;
  txCredits := txCredits - 1;
  PopVwq();
end;

-- the controller serves any flit with no older flit to the same line
ruleset i: 0..TX_CREDITS-1 do
  rule "controller serves flit"
    i < controllerCount
    & !(exists j: 0..TX_CREDITS-1 do
          j < i & controllerQueue[j].line = controllerQueue[i].line endexists)
  ==>
  var f: Flit;
  begin
    f := controllerQueue[i];
    if f.write then
      assert f.age <= dram[f.line] "an older writeback overwrote newer data";
      dram[f.line] := f.age;
    else
      assert !fillPool[f.mshr].valid "two reads outstanding for one mshr";
      fillPool[f.mshr].valid := true;
      fillPool[f.mshr].mshr := f.mshr;
      fillPool[f.mshr].line := f.line;
      fillPool[f.mshr].age := dram[f.line];
    endif;
    for j: 0..TX_CREDITS-2 do
      if j >= i & j + 1 < controllerCount then controllerQueue[j] := controllerQueue[j + 1]; endif;
    endfor;
    controllerCount := controllerCount - 1;
    undefine controllerQueue[controllerCount];
    owedCredits := owedCredits + 1;
  end;
end;

rule "controller returns transmit credit"
  owedCredits > 0
  & (!withholdCredits | forall m: Mshr do !fillPool[m].valid endforall)
==>
begin
  assert txCredits < TX_CREDITS "transmit credit overflow";
  txCredits := txCredits + 1;
  owedCredits := owedCredits - 1;
end;

ruleset m: Mshr do
  rule "controller sends fill"
    fillPool[m].valid & rxCredits > 0
  ==>
  begin
    assert !receiveBuffer.valid "fill sent without a receive credit";
    receiveBuffer := fillPool[m];
    ClearFill(fillPool[m]);
    rxCredits := rxCredits - 1;
  end;
end;

rule "top forwards fill"
  receiveBuffer.valid & fillCredits > 0
==>
begin
  assert !fillBuffer.valid "fill beat without a fill-buffer place";
  TakeFill(receiveBuffer);
  ClearFill(receiveBuffer);
  rxCredits := rxCredits + 1;
end;

-- core reset

ruleset keep: boolean do
  rule "core reset"
    resetsLeft > 0
  ==>
  var late: Fill; m: 0..MSHRS;
  begin
    ClearFill(late);
    if keep then
      if receiveBuffer.valid then
        late := receiveBuffer;
      else
        m := MSHRS;
        for i: Mshr do
          if m = MSHRS & fillPool[i].valid then m := i; endif;
        endfor;
        if m < MSHRS then late := fillPool[m]; endif;
      endif;
    endif;
    ResetAll();
    for l: Line do dram[l] := 0; endfor;
    resetsLeft := resetsLeft - 1;
    lateFill := late;
  end;
end;

-- a fill that was on its way across the reset reaches the slice before any
-- new request does
rule "late fill reaches slice"
  lateFill.valid & !fillBuffer.valid & fillCredits > 0
==>
begin
  TakeFill(lateFill);
  ClearFill(lateFill);
end;

-- invariants

invariant "one way per line"
  forall a: Way do forall b: Way do
    (a != b & (ways[a].valid | ways[a].pending) & (ways[b].valid | ways[b].pending))
    -> ways[a].tag != ways[b].tag
  endforall endforall;

invariant "one mshr per line"
  forall a: Mshr do forall b: Mshr do
    (a != b & mshrs[a].busy & mshrs[b].busy) -> mshrs[a].line != mshrs[b].line
  endforall endforall;

invariant "busy mshr owns a pending way"
  forall m: Mshr do
    mshrs[m].busy -> (ways[mshrs[m].way].pending & ways[mshrs[m].way].tag = mshrs[m].line)
  endforall;

invariant "pending way has an mshr"
  forall w: Way do
    ways[w].pending -> exists m: Mshr do mshrs[m].busy & mshrs[m].way = w endexists
  endforall;

invariant "credits conserved"
  txCredits + controllerCount + owedCredits = TX_CREDITS;

liveness "every accepted request is answered"
  forall s: Slot do !board[s].valid endforall;

-- Jarrah-MSC slice tag pipeline, cycle by cycle, for one set.
--
-- One "clock" rule moves S0 to S3 and the arbiter by one cycle. All other
-- rules are the environment (NoC, link, controller, scanner row choice) and
-- fire between clock edges in any number and order.
--
-- Data is tracked by age as in the message model: a copy of a line carries
-- the number of accepted writes to that line that are newer than it.

const
  LINES: 2;
  WAYS: 1;
  MSHRS: 1;
  SLOTS: 3;
  PER_LINE: 3;
  RQ_DEPTH: 1;
  WQ_DEPTH: 2;
  VWQ_DEPTH: 4;
  RSP_DEPTH: 2;
  TWQ_DEPTH: 2;
  TX_CREDITS: 2;
  MAX_AGE: 2;
  REQUESTS: 4;
  SCANS: 1;

type
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Mshr: 0..MSHRS-1;
  Slot: 0..SLOTS-1;
  Age: 0..MAX_AGE;

  OpKind: enum { IDLE, REQUEST, REPLAY, FILL, SCAN, TAG_WRITE, SECOND_HALF };
  Access: enum { NO_ACCESS, READ_LINE, WRITE_LINE, READ_VICTIM, WRITE_FILL };
  FillState: enum { EMPTY, READY, ISSUED };
  TagWord: array [Way] of Line;

  Request: record
    valid: boolean;
    write: boolean;
    line: Line;
    age: Age;
    ahead: 0..SLOTS-1;
  end;

  Op: record
    kind: OpKind;
    slot: Slot;
    mshr: Mshr;
    line: Line;
    way: Way;
    access: Access;
    respond: boolean;
    writeback: boolean;
    victimLine: Line;
    miss: boolean;
    dataAge: Age;
    word: TagWord;
  end;

  BankLine: record
    line: Line;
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
    state: FillState;
    mshr: Mshr;
    line: Line;
    age: Age;
  end;

  Response: record
    slot: Slot;
    age: Age;
  end;

var
  board: array [Slot] of Request;

  requestQueue: array [0..RQ_DEPTH-1] of Slot;
  requestCount: 0..RQ_DEPTH;

  s0: Op;
  s1: Op;
  s2: Op;
  s3: Op;

  valid: array [Way] of boolean;
  dirty: array [Way] of boolean;
  pending: array [Way] of boolean;
  plru: Way;
  owner: array [Way] of Line;

  macro: TagWord;
  tagWrites: array [0..TWQ_DEPTH-1] of TagWord;
  tagWriteCount: 0..TWQ_DEPTH;

  bank: array [Way] of BankLine;

  mshrs: array [Mshr] of MshrEntry;
  waitQueue: array [0..WQ_DEPTH-1] of WaitEntry;
  waitCount: 0..WQ_DEPTH;
  waitReserved: 0..WQ_DEPTH;

  vwq: array [0..VWQ_DEPTH-1] of Flit;
  vwqCount: 0..VWQ_DEPTH;
  vwqReserved: 0..VWQ_DEPTH;

  responses: array [0..RSP_DEPTH-1] of Response;
  responseCount: 0..RSP_DEPTH;
  responseReserved: 0..RSP_DEPTH;

  fillBuffer: Fill;

  scanValid: boolean;
  scanLine: Line;

  txCredits: 0..TX_CREDITS;
  controllerQueue: array [0..TX_CREDITS-1] of Flit;
  controllerCount: 0..TX_CREDITS;
  fillPool: array [Mshr] of Fill;
  owedCredits: 0..TX_CREDITS;
  withholdCredits: boolean;
  dram: array [Line] of Age;

  requestsLeft: 0..REQUESTS;
  scansLeft: 0..SCANS;

-- procedures

function Older(a: Age): Age;
begin
  if a < MAX_AGE then return a + 1; else return a; endif;
end;

procedure ClearOp(var op: Op);
begin
  undefine op;
  op.kind := IDLE;
end;

procedure ClearFill(var f: Fill);
begin
  undefine f;
  f.state := EMPTY;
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

procedure AgeOp(var op: Op; l: Line);
begin
  if op.kind != IDLE & !isundefined(op.dataAge) then
    if (op.writeback & op.victimLine = l) | (!op.writeback & op.line = l) then
      op.dataAge := Older(op.dataAge);
    endif;
  endif;
end;

procedure AgeFill(var f: Fill; l: Line);
begin
  if f.state != EMPTY & f.line = l then f.age := Older(f.age); endif;
end;

procedure AgeLine(l: Line);
begin
  dram[l] := Older(dram[l]);
  for w: Way do
    if !isundefined(bank[w].line) & bank[w].line = l then bank[w].age := Older(bank[w].age); endif;
  endfor;
  AgeOp(s0, l);
  AgeOp(s1, l);
  AgeOp(s2, l);
  AgeOp(s3, l);
  for i: 0..VWQ_DEPTH-1 do
    if i < vwqCount & vwq[i].write & vwq[i].line = l then vwq[i].age := Older(vwq[i].age); endif;
  endfor;
  for i: 0..TX_CREDITS-1 do
    if i < controllerCount & controllerQueue[i].write & controllerQueue[i].line = l then
      controllerQueue[i].age := Older(controllerQueue[i].age);
    endif;
  endfor;
  for m: Mshr do AgeFill(fillPool[m], l); endfor;
  AgeFill(fillBuffer, l);
  for i: 0..RSP_DEPTH-1 do
    if i < responseCount & !board[responses[i].slot].write & board[responses[i].slot].line = l then
      responses[i].age := Older(responses[i].age);
    endif;
  endfor;
  for s: Slot do
    if board[s].valid & board[s].line = l then board[s].age := Older(board[s].age); endif;
  endfor;
end;

-- S1 tag view: newest queued tag write, else the one in S0, else the macro
function TagView(): TagWord;
begin
  if tagWriteCount > 0 then return tagWrites[tagWriteCount - 1]; endif;
  if s0.kind = TAG_WRITE then return s0.word; endif;
  return macro;
end;

function ViewTag(w: Way): Line;
var view: TagWord;
begin
  view := TagView();
  return view[w];
end;

function WaitingOn(l: Line): boolean;
begin
  return exists i: 0..WQ_DEPTH-1 do
    i < waitCount & board[waitQueue[i].slot].line = l endexists;
end;

function MshrBusyFor(l: Line): boolean;
begin
  return exists m: Mshr do mshrs[m].busy & mshrs[m].line = l endexists;
end;

function Victim(): 0..WAYS;
begin
  for w: Way do
    if !valid[w] & !pending[w] then return w; endif;
  endfor;
  if !pending[plru] then return plru; endif;
  if WAYS > 1 then
    if !pending[1 - plru] then return 1 - plru; endif;
  endif;
  return WAYS;
end;

function FreeMshr(): 0..MSHRS;
begin
  for m: Mshr do
    if !mshrs[m].busy then return m; endif;
  endfor;
  return MSHRS;
end;

function VwqFree(n: 0..2): boolean;
begin
  return vwqCount + vwqReserved + n <= VWQ_DEPTH;
end;

function ResponseFree(): boolean;
begin
  return responseCount + responseReserved < RSP_DEPTH;
end;

procedure PushTagWrite(word: TagWord);
begin
  assert tagWriteCount < TWQ_DEPTH "tag-write queue overflow";
  tagWrites[tagWriteCount] := word;
  tagWriteCount := tagWriteCount + 1;
end;

procedure PopTagWrite();
begin
  for i: 0..TWQ_DEPTH-1 do
    if i + 1 < tagWriteCount then tagWrites[i] := tagWrites[i + 1]; endif;
  endfor;
  tagWriteCount := tagWriteCount - 1;
  undefine tagWrites[tagWriteCount];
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

procedure PushVwq(write: boolean; l: Line; a: Age; m: Mshr);
begin
  assert vwqReserved > 0 & vwqCount < VWQ_DEPTH "outbound flit without a reserved place";
  vwqReserved := vwqReserved - 1;
  vwq[vwqCount].write := write;
  vwq[vwqCount].line := l;
  if write then vwq[vwqCount].age := a; else vwq[vwqCount].mshr := m; endif;
  vwqCount := vwqCount + 1;
end;

procedure PushResponse(s: Slot; a: Age; hasData: boolean);
begin
  assert responseReserved > 0 & responseCount < RSP_DEPTH "response without a reserved place";
  responseReserved := responseReserved - 1;
  responses[responseCount].slot := s;
  if hasData then responses[responseCount].age := a; endif;
  responseCount := responseCount + 1;
end;

-- S3: queue writeback, miss and response

procedure StageS3();
begin
  if s3.kind = IDLE then return; endif;
  if s3.writeback then PushVwq(true, s3.victimLine, s3.dataAge, 0); endif;
  if s3.miss then PushVwq(false, s3.line, 0, s3.mshr); endif;
  if s3.respond then
    if board[s3.slot].write then
      PushResponse(s3.slot, 0, false);
    else
      PushResponse(s3.slot, s3.dataAge, true);
    endif;
  endif;
end;

-- S2: one access to the data bank

procedure StageS2();
begin
  if s2.kind = IDLE then return; endif;
  switch s2.access
  case READ_LINE:
    assert bank[s2.way].line = s2.line "read hit on a way holding another line";
    s2.dataAge := bank[s2.way].age;
  case READ_VICTIM:
    assert bank[s2.way].line = s2.victimLine "victim data of another line";
    s2.dataAge := bank[s2.way].age;
  case WRITE_LINE:
    bank[s2.way].line := s2.line;
    bank[s2.way].age := board[s2.slot].age;
  case WRITE_FILL:
    bank[s2.way].line := s2.line;
    bank[s2.way].age := s2.dataAge;
    ClearFill(fillBuffer);
  else
  endswitch;
end;

procedure MakeRecent(w: Way);
begin
  if WAYS > 1 then plru := 1 - w; endif;
end;

-- S1 outcome of a request or replay; hold is set for a write miss with a
-- dirty victim, and the op is left for S2 with its first half
procedure Serve(var op: Op; var waits: boolean; var hold: boolean);
var l: Line; w: 0..WAYS; m: 0..MSHRS; view: TagWord; hit: 0..WAYS; isWrite: boolean;
begin
  waits := false;
  hold := false;
  l := op.line;
  isWrite := board[op.slot].write;
  view := TagView();

  if op.kind = REQUEST & WaitingOn(l) then waits := true; return; endif;
  if MshrBusyFor(l) then waits := true; return; endif;

  hit := WAYS;
  for i: Way do
    if valid[i] & view[i] = l then hit := i; endif;
  endfor;

  if hit < WAYS then
    MakeRecent(hit);
    op.way := hit;
    op.respond := true;
    if isWrite then
      dirty[hit] := true;
      op.access := WRITE_LINE;
    else
      op.access := READ_LINE;
    endif;
    return;
  endif;

  w := Victim();
  if w = WAYS then waits := true; return; endif;
  if !isWrite then
    m := FreeMshr();
    if m = MSHRS then waits := true; return; endif;
  endif;

  op.way := w;
  if valid[w] & dirty[w] then
    op.writeback := true;
    op.victimLine := owner[w];
    op.access := READ_VICTIM;
  endif;

  view[w] := l;
  PushTagWrite(view);
  owner[w] := l;
  MakeRecent(w);

  if isWrite then
    valid[w] := true;
    dirty[w] := true;
    pending[w] := false;
    op.respond := true;
    if op.writeback then
      hold := true;
    else
      op.access := WRITE_LINE;
    endif;
  else
    valid[w] := false;
    dirty[w] := false;
    pending[w] := true;
    mshrs[m].busy := true;
    mshrs[m].line := l;
    mshrs[m].way := w;
    mshrs[m].slot := op.slot;
    op.mshr := m;
    op.miss := true;
  endif;
end;

-- reservations that the S1 outcome does not use are released
procedure Release(op: Op; vwqHeld: 0..2; responseHeld: 0..1);
var used: 0..2;
begin
  used := 0;
  if op.writeback then used := used + 1; endif;
  if op.miss then used := used + 1; endif;
  vwqReserved := vwqReserved - (vwqHeld - used);
  if responseHeld = 1 & !op.respond then responseReserved := responseReserved - 1; endif;
end;

procedure StageS1(var hold: boolean);
var waits: boolean; m: Mshr; w: Way; found: boolean;
begin
  hold := false;
  switch s1.kind
  case REQUEST:
    Serve(s1, waits, hold);
    assert waitReserved > 0 "request without a wait-queue place";
    waitReserved := waitReserved - 1;
    if waits then
      assert waitCount < WQ_DEPTH "wait queue overflow";
      waitQueue[waitCount].slot := s1.slot;
      waitQueue[waitCount].armed := WaitingOn(s1.line);
      waitCount := waitCount + 1;
    endif;
    Release(s1, 2, 1);
  case REPLAY:
    assert waitCount > 0 & waitQueue[0].slot = s1.slot "replay is not the wait-queue head";
    Serve(s1, waits, hold);
    if waits then
      waitQueue[0].armed := false;
    else
      PopWait();
    endif;
    Release(s1, 2, 1);
  case FILL:
    m := s1.mshr;
    assert mshrs[m].busy "fill for an idle mshr";
    w := mshrs[m].way;
    assert s1.line = mshrs[m].line "fill data for another line";
    assert pending[w] & owner[w] = s1.line "fill for a way that is not pending";
    valid[w] := true;
    pending[w] := false;
    dirty[w] := false;
    MakeRecent(w);
    s1.way := w;
    s1.slot := mshrs[m].slot;
    s1.access := WRITE_FILL;
    s1.respond := true;
    undefine mshrs[m];
    mshrs[m].busy := false;
    for i: 0..WQ_DEPTH-1 do
      if i < waitCount then waitQueue[i].armed := true; endif;
    endfor;
  case SCAN:
    found := false;
    for i: Way do
      if !found & valid[i] & dirty[i] & ViewTag(i) = s1.line then
        found := true;
        dirty[i] := false;
        s1.way := i;
        s1.writeback := true;
        s1.victimLine := s1.line;
        s1.access := READ_VICTIM;
      endif;
    endfor;
    Release(s1, 1, 0);
  else
  endswitch;
end;

-- arbiter, from the registers at the start of the cycle
function Choose(): OpKind;
begin
  if tagWriteCount > 0 then return TAG_WRITE; endif;
  if fillBuffer.state = READY & ResponseFree() then return FILL; endif;
  if waitCount > 0 & waitQueue[0].armed & s0.kind != REPLAY & s1.kind != REPLAY
     & VwqFree(2) & ResponseFree() then
    return REPLAY;
  endif;
  if requestCount > 0 & waitCount + waitReserved < WQ_DEPTH & VwqFree(2) & ResponseFree() then
    return REQUEST;
  endif;
  if scanValid & VwqFree(1) then return SCAN; endif;
  return IDLE;
end;

procedure Issue(choice: OpKind);
var op: Op;
begin
  ClearOp(op);
  op.kind := choice;
  op.respond := false;
  op.writeback := false;
  op.miss := false;
  op.access := NO_ACCESS;
  switch choice
  case TAG_WRITE:
    op.word := tagWrites[0];
    PopTagWrite();
  case FILL:
    op.mshr := fillBuffer.mshr;
    op.line := fillBuffer.line;
    op.dataAge := fillBuffer.age;
    fillBuffer.state := ISSUED;
    responseReserved := responseReserved + 1;
  case REPLAY:
    op.slot := waitQueue[0].slot;
    op.line := board[op.slot].line;
    vwqReserved := vwqReserved + 2;
    responseReserved := responseReserved + 1;
  case REQUEST:
    op.slot := requestQueue[0];
    op.line := board[op.slot].line;
    PopRequest();
    waitReserved := waitReserved + 1;
    vwqReserved := vwqReserved + 2;
    responseReserved := responseReserved + 1;
  case SCAN:
    op.line := scanLine;
    undefine scanLine;
    scanValid := false;
    vwqReserved := vwqReserved + 1;
  else
    ClearOp(op);
  endswitch;
  s0 := op;
end;

startstate "power up"
begin
  for s: Slot do undefine board[s]; board[s].valid := false; endfor;
  undefine requestQueue;
  requestCount := 0;
  ClearOp(s0);
  ClearOp(s1);
  ClearOp(s2);
  ClearOp(s3);
  for w: Way do
    valid[w] := false;
    dirty[w] := false;
    pending[w] := false;
  endfor;
  plru := 0;
  undefine owner;
  undefine macro;
  undefine tagWrites;
  tagWriteCount := 0;
  undefine bank;
  for m: Mshr do undefine mshrs[m]; mshrs[m].busy := false; endfor;
  undefine waitQueue;
  waitCount := 0;
  waitReserved := 0;
  undefine vwq;
  vwqCount := 0;
  vwqReserved := 0;
  undefine responses;
  responseCount := 0;
  responseReserved := 0;
  ClearFill(fillBuffer);
  scanValid := false;
  undefine scanLine;
  txCredits := TX_CREDITS;
  undefine controllerQueue;
  controllerCount := 0;
  for m: Mshr do ClearFill(fillPool[m]); endfor;
  owedCredits := 0;
  withholdCredits := true;
  for l: Line do dram[l] := 0; endfor;
  requestsLeft := REQUESTS;
  scansLeft := SCANS;
end;

-- one clock cycle of the slice

rule "clock"
  s0.kind != IDLE | s1.kind != IDLE | s2.kind != IDLE | s3.kind != IDLE
  | Choose() != IDLE
==>
var choice: OpKind; hold: boolean; second: Op;
begin
  choice := Choose();

  StageS3();
  StageS2();
  StageS1(hold);

  if s0.kind = TAG_WRITE then macro := s0.word; endif;

  s3 := s2;
  s2 := s1;
  if hold then
    -- the first half reads the victim; the second writes the new line
    ClearOp(second);
    second.kind := SECOND_HALF;
    second.slot := s1.slot;
    second.line := s1.line;
    second.way := s1.way;
    second.access := WRITE_LINE;
    second.respond := false;
    second.writeback := false;
    second.miss := false;
    s1 := second;
  else
    s1 := s0;
    Issue(choice);
  endif;
end;

-- NoC

ruleset l: Line; write: boolean do
  rule "noc request"
    (exists s: Slot do !board[s].valid endexists)
    & OutstandingFor(l) < PER_LINE & requestCount < RQ_DEPTH & requestsLeft > 0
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
    requestsLeft := requestsLeft - 1;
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

-- scanner

ruleset l: Line do
  rule "scanner offers row"
    !scanValid & scansLeft > 0
  ==>
  begin
    scansLeft := scansLeft - 1;
    scanValid := true;
    scanLine := l;
  end;
end;

-- link and controller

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
      assert fillPool[f.mshr].state = EMPTY "two reads outstanding for one mshr";
      fillPool[f.mshr].state := READY;
      fillPool[f.mshr].mshr := f.mshr;
      fillPool[f.mshr].line := f.line;
      fillPool[f.mshr].age := dram[f.line];
    endif;
    for j: 0..TX_CREDITS-1 do
      if j >= i & j + 1 < controllerCount then controllerQueue[j] := controllerQueue[j + 1]; endif;
    endfor;
    controllerCount := controllerCount - 1;
    undefine controllerQueue[controllerCount];
    owedCredits := owedCredits + 1;
  end;
end;

-- the controller returns no transmit credit while it holds a fill
rule "controller returns transmit credit"
  owedCredits > 0
  & (!withholdCredits | forall m: Mshr do fillPool[m].state = EMPTY endforall)
==>
begin
  txCredits := txCredits + 1;
  owedCredits := owedCredits - 1;
end;

ruleset m: Mshr do
  rule "fill reaches slice"
    fillPool[m].state = READY & fillBuffer.state = EMPTY
  ==>
  begin
    assert mshrs[m].busy "fill for an idle mshr";
    fillBuffer := fillPool[m];
    ClearFill(fillPool[m]);
  end;
end;

-- invariants

function Live(w: Way): boolean;
begin
  return valid[w] | pending[w];
end;

invariant "one way per line"
  forall a: Way do forall b: Way do
    (a != b & Live(a) & Live(b)) -> owner[a] != owner[b]
  endforall endforall;

invariant "S1 sees the allocated tag"
  forall w: Way do Live(w) -> ViewTag(w) = owner[w] endforall;

invariant "one mshr per line"
  forall a: Mshr do forall b: Mshr do
    (a != b & mshrs[a].busy & mshrs[b].busy) -> mshrs[a].line != mshrs[b].line
  endforall endforall;

invariant "busy mshr owns a pending way"
  forall m: Mshr do
    mshrs[m].busy -> (pending[mshrs[m].way] & owner[mshrs[m].way] = mshrs[m].line)
  endforall;

liveness "every accepted request is answered"
  forall s: Slot do !board[s].valid endforall;

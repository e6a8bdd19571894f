-- Fetch, decoder and rename traffic around the micro-op cache, one message at a time.
--
-- The program is three lines. A (entry 0, two micro-ops), B (three micro-ops, a predicted-taken
-- branch after the second) and C (one micro-op). Rename must see A0 A1 B0 B1 C0 and never B2.
-- A lookup may start inside a line after a flush, so every program position is a key of its own.
-- Timing is left out. The cache executes accepted lookups and beats one at a time in acceptance
-- order, and a miss kills every younger lookup accepted before its response, which is what the
-- window a+1 to a+4 gives at the ports. Which lines are cached is free: a beat may or may not be
-- installed and any line may be evicted at any time. Long windows (several beats) are left out.

const
  POSITIONS: 5;
  UOPS: 6;
  CREDITS: 2;
  MAX_OPS: 3;
  RESERVE: 3;
  QUEUE: 9;
  MAX_FLUSHES: 1;
  FILL_BUFFER: 2;

  -- self-test only: a miss spares the youngest lookup in flight
  KILL_SHORT: 0;

type
  Position: 0..POSITIONS;
  Key: 0..POSITIONS-1;
  Uop: 0..UOPS-1;
  Count: 0..3;
  OpKind: enum { Lookup, Beat };
  Op: record
    kind: OpKind;
    key: Key;
    limit: Count;
  end;
  FetchState: enum { Running, WaitBeat, WaitRedirect };
  RenameState: enum { Taking, Draining };

var
  -- cache
  installed: array [Key] of boolean;
  ops: array [0..MAX_OPS-1] of Op;
  opCount: 0..MAX_OPS;
  queue: array [0..QUEUE-1] of Uop;
  queueCount: 0..QUEUE;
  reserved: 0..QUEUE;
  credit: 0..CREDITS;

  -- rn_uop and rn_credit
  wire: array [0..CREDITS-1] of Uop;
  wireCount: 0..CREDITS;
  creditWire: 0..CREDITS;

  -- fetch
  fetchState: FetchState;
  next: Position;
  outstanding: array [0..MAX_OPS-1] of Key;
  outstandingCount: 0..MAX_OPS;
  killed: array [Key] of boolean;
  flushes: 0..MAX_FLUSHES;

  -- fetch to decoder, decoder to fetch
  decodeRequest: Key;
  decodeRequestValid: boolean;
  decoderBusy: boolean;
  decoderKey: Key;
  beatAccepted: boolean;

  -- rename
  renameState: RenameState;
  expected: Position;
  owed: 0..CREDITS;
  redirectValid: boolean;
  redirect: Position;

-- program tables

function UopAt(p: Key): Uop;
begin
  if p = 4 then return 5; endif;
  return p;
end;

function StoredCount(p: Key): Count;
begin
  switch p
    case 0: return 2;
    case 1: return 1;
    case 2: return 3;
    case 3: return 2;
  else
    return 1;
  endswitch;
end;

-- micro-ops fetch takes from the window, cut at B's taken branch
function Limit(p: Key): Count;
begin
  switch p
    case 0: return 2;
    case 2: return 2;
  else
    return 1;
  endswitch;
end;

function Min(a: Count; b: Count): Count;
begin
  if a < b then return a; endif;
  return b;
end;

-- cache side

function FeReqReady(): boolean;
begin
  return opCount < MAX_OPS & queueCount + reserved + RESERVE <= QUEUE;
end;

function BeatsHeld(): 0..MAX_OPS;
var n: 0..MAX_OPS;
begin
  n := 0;
  for i: 0..MAX_OPS-1 do
    if i < opCount & ops[i].kind = Beat then n := n + 1; endif;
  endfor;
  return n;
end;

function FlReady(): boolean;
begin
  return BeatsHeld() < FILL_BUFFER & FeReqReady();
end;

procedure PushOp(kind: OpKind; key: Key; limit: Count);
begin
  assert opCount < MAX_OPS "op list overflow";
  ops[opCount].kind := kind;
  ops[opCount].key := key;
  ops[opCount].limit := limit;
  opCount := opCount + 1;
  reserved := reserved + RESERVE;
end;

procedure DropOp(i: 0..MAX_OPS-1);
begin
  for j: 0..MAX_OPS-2 do
    if j >= i & j + 1 < opCount then ops[j] := ops[j + 1]; endif;
  endfor;
  opCount := opCount - 1;
  undefine ops[opCount];
end;

procedure Deliver(key: Key; n: Count);
begin
  for i: 0..2 do
    if i < n then
      assert queueCount < QUEUE "queue overflow";
      queue[queueCount] := UopAt(key) + i;
      queueCount := queueCount + 1;
    endif;
  endfor;
end;

procedure EmptyCache();
begin
  opCount := 0;
  undefine ops;
  queueCount := 0;
  undefine queue;
  reserved := 0;
end;

-- fetch side

procedure FetchResponse(key: Key; hit: boolean);
begin
  if fetchState != Running | outstandingCount = 0 then
    error "fetch: response it does not expect";
  endif;
  if outstanding[0] != key then
    error "fetch: response out of order";
  endif;

  for i: 0..MAX_OPS-2 do
    if i + 1 < outstandingCount then outstanding[i] := outstanding[i + 1]; endif;
  endfor;
  outstandingCount := outstandingCount - 1;
  undefine outstanding[outstandingCount];

  if !hit then
    for i: 0..MAX_OPS-1 do
      if i < outstandingCount then killed[outstanding[i]] := true; endif;
    endfor;
    outstandingCount := 0;
    undefine outstanding;

    if decodeRequestValid then error "decoder request channel busy"; endif;
    decodeRequestValid := true;
    decodeRequest := key;
    fetchState := WaitBeat;
    next := key + Limit(key);
  endif;
end;

function Done(): boolean;
begin
  return fetchState = Running & next = POSITIONS & outstandingCount = 0
    & expected = POSITIONS & renameState = Taking & !redirectValid
    & opCount = 0 & queueCount = 0 & wireCount = 0;
end;

startstate "reset"
begin
  for k: Key do installed[k] := false; killed[k] := false; endfor;
  opCount := 0;
  undefine ops;
  queueCount := 0;
  undefine queue;
  reserved := 0;
  credit := CREDITS;
  wireCount := 0;
  undefine wire;
  creditWire := 0;
  fetchState := Running;
  next := 0;
  outstandingCount := 0;
  undefine outstanding;
  flushes := 0;
  decodeRequestValid := false;
  undefine decodeRequest;
  decoderBusy := false;
  undefine decoderKey;
  beatAccepted := false;
  renameState := Taking;
  expected := 0;
  owed := 0;
  redirectValid := false;
  undefine redirect;
end;

-- fetch

rule "fetch sends a lookup"
  fetchState = Running & next < POSITIONS & FeReqReady()
==>
begin
  PushOp(Lookup, next, Limit(next));
  outstanding[outstandingCount] := next;
  outstandingCount := outstandingCount + 1;
  killed[next] := false;
  next := next + Limit(next);
end;

rule "fetch sees its beats accepted"
  beatAccepted
==>
begin
  if fetchState != WaitBeat then error "fetch: beat notice it does not expect"; endif;
  beatAccepted := false;
  fetchState := Running;
end;

rule "fetch takes the redirect"
  redirectValid
==>
begin
  if fetchState != WaitRedirect then error "fetch: redirect it does not expect"; endif;
  next := redirect;
  redirectValid := false;
  undefine redirect;
  fetchState := Running;
end;

-- decoder

rule "decoder takes a request"
  decodeRequestValid
==>
begin
  if decoderBusy then error "decoder: request while busy"; endif;
  decoderBusy := true;
  decoderKey := decodeRequest;
  decodeRequestValid := false;
  undefine decodeRequest;
end;

rule "decoder beat accepted"
  decoderBusy & FlReady()
==>
begin
  if beatAccepted then error "beat notice channel busy"; endif;
  PushOp(Beat, decoderKey, Limit(decoderKey));
  decoderBusy := false;
  undefine decoderKey;
  beatAccepted := true;
end;

-- cache

ruleset install: boolean do
  rule "cache executes the oldest op"
    opCount > 0
  ==>
  var op: Op;
      hit: boolean;
      n: Count;
      spared: boolean;
  begin
    op := ops[0];
    DropOp(0);

    if op.kind = Lookup then
      hit := installed[op.key];
      if hit then
        n := Min(StoredCount(op.key), op.limit);
        Deliver(op.key, n);
      else
        n := 0;
        spared := false;
        for i := MAX_OPS-1 to 0 by -1 do
          if i < opCount & ops[i].kind = Lookup then
            if KILL_SHORT = 1 & !spared then
              spared := true;
            else
              reserved := reserved - RESERVE;
              DropOp(i);
            endif;
          endif;
        endfor;
      endif;
      FetchResponse(op.key, hit);
    else
      n := Min(StoredCount(op.key), op.limit);
      Deliver(op.key, n);
      if install then installed[op.key] := true; endif;
    endif;

    reserved := reserved - RESERVE;
  end;
endruleset;

ruleset key: Key do
  rule "line evicted by other traffic"
    installed[key]
  ==>
  begin
    installed[key] := false;
  end;
endruleset;

rule "queue sends a micro-op"
  queueCount > 0 & credit > 0 & wireCount < CREDITS
==>
begin
  wire[wireCount] := queue[0];
  wireCount := wireCount + 1;
  for i: 0..QUEUE-2 do
    if i + 1 < queueCount then queue[i] := queue[i + 1]; endif;
  endfor;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
  credit := credit - 1;
end;

rule "queue takes a credit"
  creditWire > 0
==>
begin
  if credit = CREDITS then error "credit above the initial count"; endif;
  credit := credit + 1;
  creditWire := creditWire - 1;
end;

-- rename

rule "rename takes a micro-op"
  wireCount > 0
==>
begin
  if expected = POSITIONS then error "rename: micro-op after the end of the program"; endif;
  if wire[0] != UopAt(expected) then error "rename: micro-op out of program order"; endif;
  expected := expected + 1;
  owed := owed + 1;
  for i: 0..CREDITS-2 do
    if i + 1 < wireCount then wire[i] := wire[i + 1]; endif;
  endfor;
  wireCount := wireCount - 1;
  undefine wire[wireCount];
end;

rule "rename returns a credit"
  owed > 0
==>
begin
  owed := owed - 1;
  creditWire := creditWire + 1;
end;

-- The backend raises a mispredict and fetch drives fe_flush. Micro-ops already on rn_uop stand,
-- so rename names the restart point only after they are taken. The decoder drops a beat that is
-- not yet accepted, because a beat accepted after the flush would be delivered.
rule "fe_flush"
  renameState = Taking & flushes < MAX_FLUSHES & !Done()
==>
begin
  flushes := flushes + 1;
  EmptyCache();

  for i: 0..MAX_OPS-1 do
    if i < outstandingCount then killed[outstanding[i]] := true; endif;
  endfor;
  outstandingCount := 0;
  undefine outstanding;
  fetchState := WaitRedirect;
  redirectValid := false;
  undefine redirect;

  decodeRequestValid := false;
  undefine decodeRequest;
  decoderBusy := false;
  undefine decoderKey;
  beatAccepted := false;

  renameState := Draining;
end;

rule "rename names the restart point"
  renameState = Draining & wireCount = 0
==>
begin
  redirectValid := true;
  redirect := expected;
  renameState := Taking;
end;

-- properties

invariant "credits conserved"
  credit + wireCount + owed + creditWire = CREDITS;

invariant "killed lookups are sent again"
  Done() -> forall k: Key do !killed[k] endforall;

liveness "program reaches rename"
  Done() & owed = 0 & creditWire = 0;

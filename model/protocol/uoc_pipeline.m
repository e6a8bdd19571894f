-- Lookup pipeline and fill slots of the micro-op cache, cycle by cycle.
--
-- One set of two ways and three keys, so that a third line evicts. Every line holds one micro-op
-- whose value is the key of the beat that wrote it. One domain, no quota, every way usable, no
-- domain commands, power-down, isolation or way disable, fe_req_limit and fl_deliver large.
-- Depth 5 and two credits are the smallest sizes at which a miss and four younger lookups are in
-- flight together. The checker keeps a log of accepted operations and runs them one at a time in
-- acceptance order on a reference copy of the set, four cycles behind, when every kill is known.

const
  WAYS: 2;
  QUEUE: 5;
  CREDITS: 2;
  LOG: 8;
  FILL_BUFFER: 2;

  -- self-tests only
  KILL_SHORT: 0;
  LRU_BYPASS: 1;

type
  Key: scalarset(3);
  Way: 0..WAYS-1;
  Id: 0..LOG-1;
  Age: 0..5;
  Kind: enum { Lookup, Beat };
  FillSlot: 0..3;

  Entry: record
    kind: Kind;
    key: Key;
    age: Age;
    evaluated: boolean;
    specKilled: boolean;
    deliveryKilled: boolean;
    expectHit: boolean;
    expectInstall: boolean;
    expectWay: Way;
    responded: boolean;
    respondedHit: boolean;
    delivered: boolean;
    executed: boolean;
    installed: boolean;
    installWay: Way;
  end;

  Stage: record
    valid: boolean;
    key: Key;
    id: Id;
    dead: boolean;
    hit: boolean;
    way: Way;
  end;

  Line: record
    valid: boolean;
    kind: Kind;
    key: Key;
    id: Id;
    data: Key;
  end;

  Slot: record
    key: Key;
    stale: boolean;
  end;

  Buffered: record
    key: Key;
    id: Id;
    noDelivery: boolean;
  end;

var
  -- set state
  tag: array [Way] of Key;
  data: array [Way] of Key;
  valid: array [Way] of boolean;
  lru: Way;

  -- macro outputs, held between reads
  tagOut: array [Way] of Key;
  dataOut: array [Way] of Key;

  -- lookup stages 1 to 4
  inReg: Stage;
  cmpReg: Stage;
  validRow: array [Way] of boolean;
  selReg: Stage;
  lineReg: Line;
  killNext: boolean;

  -- fill buffer and fill slots
  fillBuffer: array [0..FILL_BUFFER-1] of Buffered;
  fillCount: 0..FILL_BUFFER;
  fillSlot: FillSlot;
  fillKey: Key;
  fillId: Id;
  fillInstall: boolean;
  fillWay: Way;

  -- queue, rn_uop and credits
  edge: array [0..0] of Slot;
  edgeValid: boolean;
  queue: array [0..QUEUE-1] of Slot;
  queueCount: 0..QUEUE;
  rnValid: boolean;
  rn: Slot;
  credit: 0..CREDITS;
  creditPin: 0..CREDITS;
  owed: 0..CREDITS;

  -- checker
  noKey: Key;
  log: array [Id] of Entry;
  logCount: 0..LOG;
  refTag: array [Way] of Key;
  refValid: array [Way] of boolean;
  refLru: Way;

-- helpers

function Away(w: Way): Way;
begin
  return 1 - w;
end;

procedure ClearStage(var s: Stage);
begin
  s.valid := false;
  undefine s.key;
  undefine s.id;
  undefine s.dead;
  undefine s.hit;
  undefine s.way;
end;

procedure ClearLine(var l: Line);
begin
  l.valid := false;
  undefine l.kind;
  undefine l.key;
  undefine l.id;
  undefine l.data;
end;

-- queue entries held or reserved
function Occupied(): 0..QUEUE + 8;
var n: 0..QUEUE + 8;
begin
  n := queueCount;
  if edgeValid then n := n + 1; endif;
  if lineReg.valid then n := n + 1; endif;
  if inReg.valid then n := n + 1; endif;
  if cmpReg.valid then n := n + 1; endif;
  if selReg.valid then
    if selReg.hit & !selReg.dead then n := n + 1; endif;
  endif;
  if fillSlot = 1 | fillSlot = 2 then n := n + 1; endif;
  return n;
end;

function FeReqReady(): boolean;
begin
  return fillCount = 0 & Occupied() + 1 <= QUEUE;
end;

function FlReady(): boolean;
begin
  return fillCount < FILL_BUFFER;
end;

-- checker

procedure Append(kind: Kind; key: Key);
begin
  assert logCount < LOG "log overflow";
  log[logCount].kind := kind;
  log[logCount].key := key;
  log[logCount].age := 0;
  log[logCount].evaluated := false;
  log[logCount].specKilled := false;
  log[logCount].deliveryKilled := false;
  log[logCount].responded := false;
  log[logCount].delivered := false;
  log[logCount].executed := false;
  log[logCount].installed := false;
  logCount := logCount + 1;
end;

procedure Evaluate(i: Id);
var hit: boolean;
    way: Way;
    found: boolean;
begin
  log[i].evaluated := true;

  if log[i].kind = Lookup then
    if log[i].specKilled then
      log[i].expectHit := false;
      return;
    endif;
    hit := false;
    for w: Way do
      if refValid[w] then
        if refTag[w] = log[i].key then hit := true; way := w; endif;
      endif;
    endfor;
    log[i].expectHit := hit;
    if hit then
      refLru := Away(way);
    else
      for j: Id do
        if j > i & j < logCount then
          if log[j].kind = Lookup & log[j].age <= 3 then log[j].specKilled := true; endif;
        endif;
      endfor;
    endif;
    return;
  endif;

  for w: Way do
    if refValid[w] then
      if refTag[w] = log[i].key then
        log[i].expectInstall := false;
        return;
      endif;
    endif;
  endfor;
  found := false;
  for w: Way do
    if !found & !refValid[w] then found := true; way := w; endif;
  endfor;
  if !found then way := refLru; endif;
  log[i].expectInstall := true;
  log[i].expectWay := way;
  refTag[way] := log[i].key;
  refValid[way] := true;
  refLru := Away(way);
end;

function Owes(i: Id): boolean;
begin
  if log[i].delivered | log[i].deliveryKilled then return false; endif;
  if log[i].kind = Beat then return true; endif;
  if log[i].specKilled then return false; endif;
  if !log[i].evaluated then return true; endif;
  return log[i].expectHit;
end;

procedure CheckDelivery(i: Id);
begin
  for j: Id do
    if j < i then
      if Owes(j) then error "delivery overtakes an older hit or beat"; endif;
    endif;
  endfor;
  if log[i].kind = Lookup then
    if !log[i].evaluated | log[i].specKilled | !log[i].expectHit then
      error "delivery of a lookup that must not deliver";
    endif;
  endif;
  log[i].delivered := true;
end;

procedure CheckRetired();
begin
  if log[0].kind = Lookup then
    if log[0].responded = log[0].specKilled then
      error "response of a lookup differs from the kill windows";
    endif;
    if log[0].responded & log[0].respondedHit != log[0].expectHit then
      error "hit or miss differs from execution in acceptance order";
    endif;
    if log[0].delivered != (log[0].expectHit & !log[0].specKilled & !log[0].deliveryKilled) then
      error "hit not delivered";
    endif;
  else
    if !log[0].delivered & !log[0].deliveryKilled then
      error "beat not delivered";
    endif;
    if log[0].installed != log[0].expectInstall then
      error "install differs from execution in acceptance order";
    endif;
    if log[0].installed & log[0].installWay != log[0].expectWay then
      error "victim differs from execution in acceptance order";
    endif;
  endif;
end;

procedure ShiftId(var s: Stage);
begin
  if s.valid then
    assert s.id > 0 "retired entry still in the pipeline";
    s.id := s.id - 1;
  endif;
end;

procedure Retire();
begin
  CheckRetired();
  for j: 0..LOG-2 do
    if j + 1 < logCount then log[j] := log[j + 1]; endif;
  endfor;
  logCount := logCount - 1;
  undefine log[logCount];

  ShiftId(inReg);
  ShiftId(cmpReg);
  ShiftId(selReg);
  if lineReg.valid then
    assert lineReg.id > 0 "retired entry still in the line register";
    lineReg.id := lineReg.id - 1;
  endif;
  for b: 0..FILL_BUFFER-1 do
    if b < fillCount then
      assert fillBuffer[b].id > 0 "retired beat still buffered";
      fillBuffer[b].id := fillBuffer[b].id - 1;
    endif;
  endfor;
  if fillSlot != 0 then
    assert fillId > 0 "retired beat still executing";
    fillId := fillId - 1;
  endif;
end;

function Retirable(): boolean;
begin
  if logCount = 0 then return false; endif;
  if !log[0].evaluated then return false; endif;
  if log[0].kind = Lookup then return log[0].age >= 4; endif;
  return log[0].executed;
end;

startstate "reset"
begin
  undefine tag;
  undefine data;
  for w: Way do valid[w] := false; refValid[w] := false; endfor;
  undefine refTag;
  lru := 0;
  refLru := 0;
  undefine tagOut;
  undefine dataOut;
  ClearStage(inReg);
  ClearStage(cmpReg);
  undefine validRow;
  ClearStage(selReg);
  ClearLine(lineReg);
  killNext := false;
  undefine fillBuffer;
  fillCount := 0;
  fillSlot := 0;
  undefine fillKey;
  undefine fillId;
  undefine fillInstall;
  undefine fillWay;
  undefine edge;
  edgeValid := false;
  undefine queue;
  queueCount := 0;
  rnValid := false;
  undefine rn;
  credit := CREDITS;
  creditPin := 0;
  owed := 0;
  undefine log;
  logCount := 0;
  undefine noKey;
end;

procedure Cycle(feValid: boolean; var feKey: Key; flValid: boolean; var flKey: Key;
                flush: boolean);
var lookupAccepted: boolean;
      beatAccepted: boolean;
      lookupId: Id;
      beatId: Id;
      fillStart: boolean;
      missKill: boolean;
      hitTouch: boolean;
      touchedWay: Way;
      seenLru: Way;
      sent: boolean;
      nextIn: Stage;
      nextCmp: Stage;
      nextSel: Stage;
      nextLine: Line;
      nextValidRow: array [Way] of boolean;
      nextTagOut: array [Way] of Key;
      dup: boolean;
      found: boolean;
      way: Way;
      returned: 0..CREDITS;
  begin
    -- acceptance, lookup before beat
    lookupAccepted := feValid & FeReqReady();
    beatAccepted := flValid & FlReady();
    if lookupAccepted then
      lookupId := logCount;
      Append(Lookup, feKey);
    endif;
    if beatAccepted then
      beatId := logCount;
      Append(Beat, flKey);
    endif;

    -- checker: flush and reference execution
    if flush then
      for j: Id do
        if j < logCount then
          log[j].deliveryKilled := true;
          if log[j].kind = Lookup & log[j].age <= 3 then log[j].specKilled := true; endif;
        endif;
      endfor;
    endif;
    for j: Id do
      if j < logCount then
        if !log[j].evaluated & log[j].age >= 4 then Evaluate(j); endif;
      endif;
    endfor;

    -- stage 4: response and delivery
    if lineReg.valid then
      if lineReg.kind = Lookup then
        assert log[lineReg.id].age = 4 "response not in cycle a+4";
        log[lineReg.id].responded := true;
        log[lineReg.id].respondedHit := true;
      endif;
      if !flush then
        if lineReg.data != lineReg.key then error "delivered line is not the key's own"; endif;
        CheckDelivery(lineReg.id);
      endif;
    endif;

    -- stage 3: line select, LRU touch, miss kill
    ClearLine(nextLine);
    missKill := false;
    hitTouch := false;
    if selReg.valid then
      if !selReg.dead & !flush then
        if selReg.hit then
          hitTouch := true;
          touchedWay := selReg.way;
          nextLine.valid := true;
          nextLine.kind := Lookup;
          nextLine.key := selReg.key;
          nextLine.id := selReg.id;
          nextLine.data := dataOut[selReg.way];
        else
          missKill := true;
          log[selReg.id].responded := true;
          log[selReg.id].respondedHit := false;
        endif;
      endif;
    endif;

    -- A miss is registered at the end of cycle 2, so in its cycle 3 it kills stages 1 and 2 and
    -- the lookup accepted now, and kills the one accepted in the next cycle through killNext.
    ClearStage(nextIn);
    if lookupAccepted then
      nextIn.valid := true;
      nextIn.key := feKey;
      nextIn.id := lookupId;
      nextIn.dead := flush | missKill | killNext;
    endif;
    killNext := missKill & KILL_SHORT = 0;

    -- stage 2: compare and data read
    ClearStage(nextSel);
    if cmpReg.valid then
      if !cmpReg.dead & !missKill & !flush then
        nextSel := cmpReg;
        nextSel.hit := false;
        for w: Way do
          if validRow[w] then
            if tagOut[w] = cmpReg.key then
              assert !nextSel.hit "two ways hold one key";
              nextSel.hit := true;
              nextSel.way := w;
            endif;
          endif;
        endfor;
        if nextSel.hit then
          dataOut[nextSel.way] := data[nextSel.way];
        endif;
      endif;
    endif;

    -- stage 1: tag read, or fill slot k
    fillStart := fillSlot = 0 & fillCount > 0 & !inReg.valid & Occupied() + 1 <= QUEUE;
    nextTagOut := tagOut;
    nextValidRow := validRow;
    ClearStage(nextCmp);
    if inReg.valid then
      assert fillSlot = 0 "lookup tag read in fill slots k+1 to k+3";
      nextTagOut := tag;
      nextValidRow := valid;
      nextCmp := inReg;
      if missKill | flush then nextCmp.dead := true; endif;
    endif;
    if fillStart then
      nextTagOut := tag;
      fillKey := fillBuffer[0].key;
      fillId := fillBuffer[0].id;
    endif;

    -- fill slots k+1 to k+3
    switch fillSlot
    case 1:
      -- A hit in its cycle 3 writes the LRU bit at the end of this cycle, so the victim choice
      -- takes that write forward to match execution in acceptance order.
      seenLru := lru;
      if hitTouch & LRU_BYPASS = 1 then seenLru := Away(touchedWay); endif;
      dup := false;
      for w: Way do
        if valid[w] then
          if tagOut[w] = fillKey then dup := true; endif;
        endif;
      endfor;
      found := false;
      for w: Way do
        if !found & !valid[w] then found := true; way := w; endif;
      endfor;
      if !found then way := seenLru; endif;
      fillInstall := !dup;
      fillWay := way;
    case 2:
      assert !nextLine.valid "line register taken twice";
      if !fillBuffer[0].noDelivery & !flush then
        nextLine.valid := true;
        nextLine.kind := Beat;
        nextLine.key := fillKey;
        nextLine.id := fillId;
        nextLine.data := fillKey;
      endif;
      for b: 0..FILL_BUFFER-2 do
        if b + 1 < fillCount then fillBuffer[b] := fillBuffer[b + 1]; endif;
      endfor;
      fillCount := fillCount - 1;
      undefine fillBuffer[fillCount];
    case 3:
      if fillInstall then
        tag[fillWay] := fillKey;
        data[fillWay] := fillKey;
        valid[fillWay] := true;
        lru := Away(fillWay);
        log[fillId].installed := true;
        log[fillId].installWay := fillWay;
      endif;
      log[fillId].executed := true;
    endswitch;

    if hitTouch then
      assert !(fillSlot = 3 & fillInstall) "LRU written twice";
      lru := Away(touchedWay);
    endif;

    if fillStart then
      fillSlot := 1;
    elsif fillSlot = 3 then
      fillSlot := 0;
      undefine fillKey;
      undefine fillId;
      undefine fillInstall;
      undefine fillWay;
    elsif fillSlot != 0 then
      fillSlot := fillSlot + 1;
    endif;

    -- fill buffer
    if flush then
      for b: 0..FILL_BUFFER-1 do
        if b < fillCount then fillBuffer[b].noDelivery := true; endif;
      endfor;
    endif;
    if beatAccepted then
      fillBuffer[fillCount].key := flKey;
      fillBuffer[fillCount].id := beatId;
      fillBuffer[fillCount].noDelivery := flush;
      fillCount := fillCount + 1;
    endif;

    -- queue: rename takes rn_uop, read to rn_uop, bank write
    if rnValid then
      if rn.stale then error "micro-op of a flushed delivery reached rename"; endif;
      owed := owed + 1;
    endif;
    returned := owed;
    owed := owed - returned;

    sent := queueCount > 0 & credit > 0;
    if sent then
      rnValid := true;
      rn := queue[0];
      for i: 0..QUEUE-2 do
        if i + 1 < queueCount then queue[i] := queue[i + 1]; endif;
      endfor;
      queueCount := queueCount - 1;
      undefine queue[queueCount];
    else
      rnValid := false;
      undefine rn;
    endif;
    credit := credit + creditPin - (sent ? 1 : 0);
    creditPin := returned;

    if edgeValid then
      assert queueCount < QUEUE "queue overflow";
      queue[queueCount] := edge[0];
      queueCount := queueCount + 1;
    endif;
    edgeValid := false;
    undefine edge;
    if lineReg.valid & !flush then
      edgeValid := true;
      edge[0].key := lineReg.data;
      edge[0].stale := false;
    endif;

    -- rn_uop of t+1 was loaded above and stands, the rest of the queue goes
    if flush then
      for i: 0..QUEUE-1 do
        if i < queueCount then queue[i].stale := true; endif;
      endfor;
      queueCount := 0;
      undefine queue;
    endif;

    -- registers
    inReg := nextIn;
    cmpReg := nextCmp;
    selReg := nextSel;
    lineReg := nextLine;
    tagOut := nextTagOut;
    validRow := nextValidRow;

    -- macro outputs nobody reads next
    if !cmpReg.valid then undefine validRow; endif;
    if !cmpReg.valid & fillSlot != 1 then undefine tagOut; endif;
    for w: Way do
      if !selReg.valid then
        undefine dataOut[w];
      elsif !selReg.hit | selReg.way != w then
        undefine dataOut[w];
      endif;
    endfor;

    -- checker: age and retire
    for j: Id do
      if j < logCount then
        if log[j].age < 5 then log[j].age := log[j].age + 1; endif;
      endif;
    endfor;
    while Retirable() do Retire(); endwhile;
  end;

-- Rename returns each credit in the cycle after it takes the micro-op. Inputs that the block
-- cannot accept in this cycle are left out, because they change nothing.
ruleset flush: boolean do
  rule "idle"
    true
  ==>
  begin
    Cycle(false, noKey, false, noKey, flush);
  end;

  ruleset feKey: Key do
    rule "lookup"
      FeReqReady()
    ==>
    var key: Key;
    begin
      key := feKey;
      Cycle(true, key, false, noKey, flush);
    end;
  endruleset;

  ruleset flKey: Key do
    rule "beat"
      FlReady()
    ==>
    var key: Key;
    begin
      key := flKey;
      Cycle(false, noKey, true, key, flush);
    end;
  endruleset;

  ruleset feKey: Key; flKey: Key do
    rule "lookup and beat"
      FeReqReady() & FlReady()
    ==>
    var lookupKey: Key;
        beatKey: Key;
    begin
      lookupKey := feKey;
      beatKey := flKey;
      Cycle(true, lookupKey, true, beatKey, flush);
    end;
  endruleset;
endruleset;

invariant "credits conserved"
  credit + creditPin + owed + (rnValid ? 1 : 0) = CREDITS;

invariant "queue bounded"
  queueCount + (edgeValid ? 1 : 0) <= QUEUE;

liveness "fe_req_ready comes back"
  FeReqReady();

liveness "fl_ready comes back"
  FlReady();

-- Snoop and request order on one line

const
  REQUESTS: 3;
  SNOOPS: 3;
  DEPTH: 3;

type
  meta_t: enum { META_I, META_A, META_S };
  snoop_t: enum { SNOOP_INV, SNOOP_DATA };
  kind_t: enum { MEM_RD, MEM_WR, BI_CONFLICT, BI_RSP, NDR_CMP, DRS_DATA, CONFLICT_ACK, BI_SNP };
  count_t: 0..DEPTH;

  message_t: record
    kind: kind_t;
    meta: meta_t;
    snoop: snoop_t;
  end;

  queue_t: record
    entry: array [0..DEPTH - 1] of message_t;
    count: count_t;
  end;

var
  -- host tracker, shadow meta and snoop table
  issued: 0..REQUESTS;
  busy: boolean;
  request_kind: kind_t;
  issue_meta: meta_t;
  snooped: boolean;
  snoop_result: meta_t;
  shadow: meta_t;
  held: boolean;
  held_snoop: snoop_t;

  -- device memory
  memory: meta_t;
  outstanding: boolean;
  outstanding_snoop: snoop_t;
  holding: boolean;
  held_request: message_t;
  snoops: 0..SNOOPS;

  -- channels
  m2s: queue_t;
  s2m_ndr_drs: queue_t;
  s2m_bisnp: queue_t;

procedure push(var queue: queue_t; kind: kind_t; meta: meta_t; snoop: snoop_t);
begin
  assert queue.count < DEPTH "channel overflow";
  queue.entry[queue.count].kind := kind;
  if kind = MEM_WR | kind = DRS_DATA then
    queue.entry[queue.count].meta := meta;
  end;
  if kind = BI_RSP | kind = BI_CONFLICT | kind = BI_SNP then
    queue.entry[queue.count].snoop := snoop;
  end;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t; var head: message_t);
begin
  head := queue.entry[0];
  for i := 1 to DEPTH - 1 do
    if i < queue.count then
      queue.entry[i - 1] := queue.entry[i];
    end;
  end;
  undefine queue.entry[queue.count - 1];
  queue.count := queue.count - 1;
end;

function result(snoop: snoop_t): meta_t;
begin
  if snoop = SNOOP_INV then
    return META_I;
  else
    return META_S;
  end;
end;

function quiet(): boolean;
begin
  return !busy & !held & !outstanding & !holding
    & m2s.count = 0
    & s2m_ndr_drs.count = 0 & s2m_bisnp.count = 0;
end;

procedure serve(request: message_t);
var
  unused: snoop_t;
begin
  undefine unused;
  if request.kind = MEM_RD then
    push(s2m_ndr_drs, DRS_DATA, memory, unused);
  else
    memory := request.meta;
    push(s2m_ndr_drs, NDR_CMP, memory, unused);
  end;
end;

procedure retire();
begin
  busy := false;
  undefine request_kind;
  undefine issue_meta;
  snooped := false;
  undefine snoop_result;
end;

-- host issues a request on a free line
ruleset write: boolean; meta: meta_t do
  rule "host issue"
    issued < REQUESTS & !busy & !held & (write | meta = META_I)
  ==>
  var
    unused: snoop_t;
  begin
    undefine unused;
    issued := issued + 1;
    busy := true;
    snooped := false;
    if !write then
      request_kind := MEM_RD;
      issue_meta := shadow;
      push(m2s, MEM_RD, shadow, unused);
    else
      request_kind := MEM_WR;
      issue_meta := meta;
      shadow := meta;
      push(m2s, MEM_WR, meta, unused);
    end;
  end;
endruleset;

-- host commits a completion or a conflict acknowledgement
rule "host takes NDR or DRS"
  s2m_ndr_drs.count > 0
==>
var
  head: message_t;
  expected: meta_t;
  unused: meta_t;
begin
  pop(s2m_ndr_drs, head);
  undefine unused;

  switch head.kind
  case NDR_CMP:
    assert busy & request_kind = MEM_WR "Cmp for no MemWr in flight";
    retire();

  case DRS_DATA:
    assert busy & request_kind = MEM_RD "DRS for no MemRd in flight";
    if snooped then
      expected := snoop_result;
    else
      expected := issue_meta;
    end;
    assert head.meta = expected "DRS meta differs from the expected meta";
    retire();

  case CONFLICT_ACK:
    assert held "BIConflictAck for no BIConflict in flight";
    push(m2s, BI_RSP, unused, held_snoop);
    if busy then
      if request_kind = MEM_RD then
        snooped := true;
        snoop_result := result(held_snoop);
        shadow := result(held_snoop);
      end;
    else
      shadow := result(held_snoop);
    end;
    held := false;
    undefine held_snoop;

  else
    error "unexpected message on S2M NDR/DRS";
  end;
end;

-- host commits a snoop
rule "host takes BISnp"
  s2m_bisnp.count > 0
==>
var
  head: message_t;
  unused: meta_t;
begin
  pop(s2m_bisnp, head);
  undefine unused;
  assert head.kind = BI_SNP "unexpected message on S2M BISnp";
  assert !held "BISnp on a line whose snoop is held";

  if busy then
    held := true;
    held_snoop := head.snoop;
    push(m2s, BI_CONFLICT, unused, head.snoop);
  else
    push(m2s, BI_RSP, unused, head.snoop);
    shadow := result(head.snoop);
  end;
end;

-- device sends a snoop
ruleset snoop: snoop_t do
  rule "device BISnp"
    snoops < SNOOPS & !outstanding
  ==>
  var
    unused: meta_t;
  begin
    undefine unused;
    snoops := snoops + 1;
    outstanding := true;
    outstanding_snoop := snoop;
    push(s2m_bisnp, BI_SNP, unused, snoop);
  end;
endruleset;

-- device takes the next M2S message, serving a request at once or holding it behind the snoop
ruleset hold: boolean do
  rule "device takes M2S"
    m2s.count > 0 & (!hold | (outstanding & (m2s.entry[0].kind = MEM_RD | m2s.entry[0].kind = MEM_WR)))
  ==>
  var
    head: message_t;
    unused: meta_t;
  begin
    pop(m2s, head);
    undefine unused;

    switch head.kind
    case MEM_RD, MEM_WR:
      if hold then
        assert !holding "second held request";
        holding := true;
        held_request := head;
      else
        serve(head);
      end;

    case BI_CONFLICT:
      assert outstanding "BIConflict with no snoop outstanding";
      push(s2m_ndr_drs, CONFLICT_ACK, unused, head.snoop);

    case BI_RSP:
      assert outstanding "BIRsp with no snoop outstanding";
      assert head.snoop = outstanding_snoop "BIRsp for another snoop";
      memory := result(head.snoop);
      outstanding := false;
      undefine outstanding_snoop;
      if holding then
        serve(held_request);
        holding := false;
        undefine held_request;
      end;

    else
      error "unexpected message on M2S";
    end;
  end;
endruleset;

rule "finished"
  quiet() & issued = REQUESTS & snoops = SNOOPS
==>
begin
end;

ruleset start: meta_t do
  startstate
  begin
    issued := 0;
    busy := false;
    undefine request_kind;
    undefine issue_meta;
    snooped := false;
    undefine snoop_result;
    shadow := start;
    held := false;
    undefine held_snoop;
    memory := start;
    outstanding := false;
    undefine outstanding_snoop;
    holding := false;
    undefine held_request;
    snoops := 0;
    undefine m2s;
    m2s.count := 0;
    undefine s2m_ndr_drs;
    s2m_ndr_drs.count := 0;
    undefine s2m_bisnp;
    s2m_bisnp.count := 0;
  end;
endruleset;

invariant "shadow meta equals device meta when quiet"
  quiet() -> shadow = memory;

liveness "line returns to quiet"
  quiet();

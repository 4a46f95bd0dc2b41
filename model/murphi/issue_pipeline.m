-- Core issue pipeline, cycle by cycle

const
  LINES: 2;
  TAGS: 3;
  MACRO0_TAGS: 2;
  ISSUES: 2;
  SNOOPS: 2;
  ENTRIES: 4;
  UPDATE_DEPTH: 2;
  META_WRITE_DEPTH: 2;
  BIRSP_DEPTH: 2;
  M2S_DEPTH: 4;
  LINK_DEPTH: 4;
  OUTBOX_DEPTH: 4;
  REQ_CREDITS: 2;
  RWD_CREDITS: 2;
  BIRSP_CREDITS: 1;

  -- rules that remove counterexamples P1 to P6
  RULE_WRITE_BLOCK: true;
  RULE_WRITE_READY: true;
  RULE_COMMIT_ORDER: true;
  RULE_PIPELINE_CONFLICT: true;
  RULE_BIRSP_BLOCK: true;
  RULE_META_WRITE_ORDER: true;

  -- rules of the second commit lane
  RULE_LANE_VIEW: true;
  RULE_SPECIAL_PAIR: true;

type
  line_t: 0..LINES - 1;
  tag_t: 0..TAGS - 1;
  macro_t: 0..1;
  entry_t: 0..ENTRIES - 1;
  token_t: 0..1;
  lane_t: 0..1;
  meta_t: enum { META_I, META_A, META_S };
  snoop_t: enum { SNOOP_INV, SNOOP_DATA };
  kind_t: enum { MEM_RD, MEM_WR, BI_CONFLICT, BI_RSP, NDR_CMP, DRS_DATA, CONFLICT_ACK, BI_SNP };

  message_t: record
    kind: kind_t;
    tag: tag_t;
    line: line_t;
    meta: meta_t;
    snoop: snoop_t;
    token: token_t;
  end;

  m2s_t: record
    entry: array [0..M2S_DEPTH - 1] of message_t;
    count: 0..M2S_DEPTH;
  end;

  link_t: record
    entry: array [0..LINK_DEPTH - 1] of message_t;
    count: 0..LINK_DEPTH;
  end;

  outbox_t: record
    entry: array [0..OUTBOX_DEPTH - 1] of message_t;
    count: 0..OUTBOX_DEPTH;
  end;

  tracker_t: record
    busy: boolean;
    kind: kind_t;
    line: line_t;
    expected: meta_t;
    completed: boolean;
    resolved: boolean;
  end;

  snoop_entry_t: record
    valid: boolean;
    line: line_t;
    snoop: snoop_t;
    conflict_sent: boolean;
    tag: tag_t;
  end;

  table_t: array [entry_t] of snoop_entry_t;

  update_t: record
    line: line_t;
    meta: meta_t;
  end;

  meta_write_t: record
    line: line_t;
    meta: meta_t;
    count: token_t;
  end;

  birsp_t: record
    line: line_t;
    snoop: snoop_t;
  end;

  busy_t: array [tag_t] of boolean;

  stage_t: record
    valid: boolean;
    tag: tag_t;
    check: boolean;
    line: line_t;
    token: token_t;
  end;

var
  -- shadow bank: meta word (meta-state, write count) and line data
  meta_word: array [line_t] of meta_t;
  meta_count: array [line_t] of token_t;
  data_macro: array [line_t] of token_t;
  write_valid: boolean;
  write_line: line_t;
  write_token: token_t;

  -- generator: meta port traffic
  updates: array [0..UPDATE_DEPTH - 1] of update_t;
  update_count: 0..UPDATE_DEPTH;
  modify_pending: boolean;
  modify_count: token_t;
  meta_writes: array [0..META_WRITE_DEPTH - 1] of meta_write_t;
  meta_write_count: 0..META_WRITE_DEPTH;

  -- generator: issue stage (meta read returned, tag taken)
  issue_valid: boolean;
  issue_tag: tag_t;
  issue_kind: kind_t;
  issue_line: line_t;
  issue_meta: meta_t;
  issue_read: meta_t;
  issue_count: token_t;
  issued: 0..ISSUES;

  -- generator: tag pick, credits, BIRsp not yet made
  offer_valid: boolean;
  offer: tag_t;
  taken_valid: boolean;
  taken: tag_t;
  last_macro: macro_t;
  req_credits: 0..REQ_CREDITS;
  rwd_credits: 0..RWD_CREDITS;
  birsp_credits: 0..BIRSP_CREDITS;
  birsps: array [0..BIRSP_DEPTH - 1] of birsp_t;
  birsp_count: 0..BIRSP_DEPTH;

  -- tracker, snoop table, retire pipeline
  tracker: array [tag_t] of tracker_t;
  table: table_t;
  check_stage: array [macro_t] of stage_t;
  retire_stage: array [macro_t] of stage_t;

  -- device
  memory: array [line_t] of meta_t;
  memory_data: array [line_t] of token_t;
  outstanding: array [line_t] of boolean;
  outstanding_snoop: array [line_t] of snoop_t;
  holding: array [line_t] of boolean;
  held_request: array [line_t] of message_t;
  snoops: 0..SNOOPS;

  -- channels
  m2s: m2s_t;
  link: link_t;
  outbox: outbox_t;

  -- reference: meta-state and write count as of the committed messages
  reference_meta: array [line_t] of meta_t;
  reference_count: array [line_t] of token_t;

function macro(tag: tag_t): macro_t;
begin
  if tag < MACRO0_TAGS then
    return 0;
  else
    return 1;
  end;
end;

function result(snoop: snoop_t): meta_t;
begin
  if snoop = SNOOP_INV then
    return META_I;
  else
    return META_S;
  end;
end;

function is_request(kind: kind_t): boolean;
begin
  return kind = MEM_RD | kind = MEM_WR;
end;

-- request in flight for the line, as the tracker's line busy bit shows it
function line_busy(line: line_t): boolean;
begin
  return exists t: tag_t do
    tracker[t].busy & is_request(tracker[t].kind) & tracker[t].line = line
  end;
end;

-- request on the line whose completion is not committed
function request_tag(line: line_t; var found: boolean): tag_t;
begin
  found := false;
  for t: tag_t do
    if tracker[t].busy & is_request(tracker[t].kind) & tracker[t].line = line then
      if !RULE_COMMIT_ORDER | !tracker[t].completed then
        found := true;
        return t;
      end;
    end;
  end;
  return 0;
end;

function held_in(seen: table_t; line: line_t): boolean;
begin
  return exists e: entry_t do seen[e].valid & seen[e].line = line end;
end;

function held(line: line_t): boolean;
begin
  return held_in(table, line);
end;

function update_waiting(line: line_t): boolean;
begin
  return exists i: 0..UPDATE_DEPTH - 1 do i < update_count & updates[i].line = line end;
end;

function birsp_waiting(line: line_t): boolean;
begin
  return exists i: 0..BIRSP_DEPTH - 1 do i < birsp_count & birsps[i].line = line end;
end;

function meta_write_waiting(line: line_t): boolean;
begin
  return exists i: 0..META_WRITE_DEPTH - 1 do i < meta_write_count & meta_writes[i].line = line end;
end;

function in_outbox(kind: kind_t; line: line_t): boolean;
begin
  return exists i: 0..OUTBOX_DEPTH - 1 do
    i < outbox.count & outbox.entry[i].kind = kind & outbox.entry[i].line = line
  end;
end;

procedure push_m2s(message: message_t);
begin
  assert m2s.count < M2S_DEPTH "M2S channel overflow";
  m2s.entry[m2s.count] := message;
  m2s.count := m2s.count + 1;
end;

procedure push_outbox(message: message_t);
begin
  assert outbox.count < OUTBOX_DEPTH "device outbox overflow";
  outbox.entry[outbox.count] := message;
  outbox.count := outbox.count + 1;
end;

procedure push_update(line: line_t; meta: meta_t);
begin
  assert update_count < UPDATE_DEPTH "meta update queue overflow";
  updates[update_count].line := line;
  updates[update_count].meta := meta;
  update_count := update_count + 1;
end;

procedure push_birsp(line: line_t; snoop: snoop_t);
begin
  assert birsp_count < BIRSP_DEPTH "BIRsp queue overflow";
  birsps[birsp_count].line := line;
  birsps[birsp_count].snoop := snoop;
  birsp_count := birsp_count + 1;
end;

procedure pop_update();
begin
  for i := 1 to UPDATE_DEPTH - 1 do
    if i < update_count then
      updates[i - 1] := updates[i];
    end;
  end;
  undefine updates[update_count - 1];
  update_count := update_count - 1;
end;

procedure pop_meta_write();
begin
  for i := 1 to META_WRITE_DEPTH - 1 do
    if i < meta_write_count then
      meta_writes[i - 1] := meta_writes[i];
    end;
  end;
  undefine meta_writes[meta_write_count - 1];
  meta_write_count := meta_write_count - 1;
end;

procedure pop_birsp();
begin
  for i := 1 to BIRSP_DEPTH - 1 do
    if i < birsp_count then
      birsps[i - 1] := birsps[i];
    end;
  end;
  undefine birsps[birsp_count - 1];
  birsp_count := birsp_count - 1;
end;

procedure pop_link();
begin
  for i := 1 to LINK_DEPTH - 1 do
    if i < link.count then
      link.entry[i - 1] := link.entry[i];
    end;
  end;
  undefine link.entry[link.count - 1];
  link.count := link.count - 1;
end;

procedure remove_outbox(index: 0..OUTBOX_DEPTH - 1);
begin
  for i := 1 to OUTBOX_DEPTH - 1 do
    if i > index & i < outbox.count then
      outbox.entry[i - 1] := outbox.entry[i];
    end;
  end;
  undefine outbox.entry[outbox.count - 1];
  outbox.count := outbox.count - 1;
end;

function retires(index: 0..LINK_DEPTH - 1): boolean;
begin
  return link.entry[index].kind != BI_SNP;
end;

-- pair rule of the two commit lanes
function can_commit(count: 0..2): boolean;
var
  first: message_t;
  second: message_t;
begin
  if count = 0 then
    return true;
  end;
  if link.count < count then
    return false;
  end;
  if count = 1 then
    return true;
  end;
  first := link.entry[0];
  second := link.entry[1];

  -- two retires on one macro, which also covers two messages for one tag
  if retires(0) & retires(1) & macro(first.tag) = macro(second.tag) then
    return false;
  end;

  -- BIConflictAck ahead of a DRS on its line
  if first.kind = CONFLICT_ACK & second.kind = DRS_DATA
     & tracker[first.tag].line = tracker[second.tag].line then
    return false;
  end;

  -- two BIConflictAcks
  if RULE_SPECIAL_PAIR & first.kind = CONFLICT_ACK & second.kind = CONFLICT_ACK then
    return false;
  end;
  return true;
end;

-- pick from the busy bits as they stood at the start of the cycle
function lowest_free(busy: busy_t; target: macro_t; exclude_now_valid: boolean; exclude_now: tag_t; var found: boolean): tag_t;
begin
  found := false;
  for t: tag_t do
    if macro(t) = target & !busy[t]
       & !(exclude_now_valid & t = exclude_now)
       & !(taken_valid & t = taken) then
      found := true;
      return t;
    end;
  end;
  return 0;
end;

function snoop_table_slot(seen: table_t): entry_t;
begin
  for e: entry_t do
    if !seen[e].valid then
      return e;
    end;
  end;
  return 0;
end;

function line_quiet(line: line_t): boolean;
begin
  return !line_busy(line) & !held(line) & !outstanding[line] & !holding[line]
    & !update_waiting(line) & !(modify_pending & updates[0].line = line)
    & !birsp_waiting(line) & !meta_write_waiting(line)
    & !(write_valid & write_line = line)
    & !(issue_valid & issue_line = line)
    & !(exists i: 0..M2S_DEPTH - 1 do i < m2s.count & m2s.entry[i].line = line end)
    & !(exists i: 0..LINK_DEPTH - 1 do i < link.count & link.entry[i].line = line end)
    & !(exists i: 0..OUTBOX_DEPTH - 1 do i < outbox.count & outbox.entry[i].line = line end);
end;

function all_quiet(): boolean;
begin
  return (forall l: line_t do line_quiet(l) end)
    & (forall t: tag_t do !tracker[t].busy end)
    & (forall e: entry_t do !table[e].valid end)
    & !check_stage[0].valid & !check_stage[1].valid
    & !retire_stage[0].valid & !retire_stage[1].valid;
end;

procedure free_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.tag;
  undefine stage.check;
  undefine stage.line;
  undefine stage.token;
end;

procedure free_tracker(tag: tag_t);
begin
  tracker[tag].busy := false;
  undefine tracker[tag].kind;
  undefine tracker[tag].line;
  undefine tracker[tag].expected;
  tracker[tag].completed := false;
  tracker[tag].resolved := false;
end;

procedure free_entry(e: entry_t);
begin
  table[e].valid := false;
  undefine table[e].line;
  undefine table[e].snoop;
  table[e].conflict_sent := false;
  undefine table[e].tag;
end;

procedure note_update(lane: lane_t;
                      var update_now: array [lane_t] of boolean; var update_line: array [lane_t] of line_t;
                      line: line_t; meta: meta_t);
begin
  assert !update_now[lane] "two meta updates from one lane";
  reference_meta[line] := meta;
  update_now[lane] := true;
  update_line[lane] := line;
  push_update(line, meta);
end;

-- commit of the oldest received message, against the snoop table as seen
procedure commit(lane: lane_t; seen: table_t;
                 var update_now: array [lane_t] of boolean; var update_line: array [lane_t] of line_t;
                 var ack_now: boolean; var resolve_now: boolean);
var
  head: message_t;
  found: boolean;
  request: tag_t;
  entry: entry_t;
  conflict: boolean;
begin
  head := link.entry[0];
  pop_link();

  switch head.kind
  case NDR_CMP, DRS_DATA:
    assert tracker[head.tag].busy & !tracker[head.tag].completed "completion for a tag not in flight";
    if head.kind = NDR_CMP then
      assert tracker[head.tag].kind = MEM_WR "Cmp for a tag that is not a MemWr";
    else
      assert tracker[head.tag].kind = MEM_RD "DRS for a tag that is not a MemRd";
      assert head.meta = tracker[head.tag].expected "DRS meta differs from the expected meta";
      if tracker[head.tag].resolved then
        note_update(lane, update_now, update_line, tracker[head.tag].line, tracker[head.tag].expected);
      end;
    end;
    tracker[head.tag].completed := true;
    check_stage[macro(head.tag)].valid := true;
    check_stage[macro(head.tag)].tag := head.tag;
    check_stage[macro(head.tag)].check := head.kind = DRS_DATA;
    check_stage[macro(head.tag)].line := tracker[head.tag].line;
    if head.kind = DRS_DATA then
      check_stage[macro(head.tag)].token := head.token;
    end;

  case CONFLICT_ACK:
    assert tracker[head.tag].busy & !tracker[head.tag].completed "BIConflictAck for a tag not in flight";
    assert tracker[head.tag].kind = BI_CONFLICT "BIConflictAck for a tag that is not a BIConflict";
    assert !ack_now "two BIConflictAck answers in one cycle";
    ack_now := true;
    found := false;
    for e: entry_t do
      if seen[e].valid & seen[e].conflict_sent & seen[e].tag = head.tag then
        found := true;
        entry := e;
      end;
    end;
    assert found "BIConflictAck with no held snoop";
    request := request_tag(seen[entry].line, found);
    push_birsp(seen[entry].line, seen[entry].snoop);
    if !found then
      note_update(lane, update_now, update_line, seen[entry].line, result(seen[entry].snoop));
    else
      -- Ack first: the read's DRS makes the update
      assert !resolve_now "two resolves in one cycle";
      resolve_now := true;
      if tracker[request].kind = MEM_RD then
        tracker[request].expected := result(seen[entry].snoop);
        tracker[request].resolved := true;
      end;
    end;
    free_entry(entry);
    tracker[head.tag].completed := true;
    check_stage[macro(head.tag)].valid := true;
    check_stage[macro(head.tag)].tag := head.tag;
    check_stage[macro(head.tag)].check := false;
    check_stage[macro(head.tag)].line := tracker[head.tag].line;

  case BI_SNP:
    assert !held_in(seen, head.line) "BISnp on a line whose snoop is held";
    assert exists e: entry_t do !seen[e].valid end "snoop table full";
    request := request_tag(head.line, found);
    conflict := found;
    if RULE_PIPELINE_CONFLICT & issue_valid & issue_line = head.line then
      conflict := true;
    end;
    if conflict then
      entry := snoop_table_slot(seen);
      table[entry].valid := true;
      table[entry].line := head.line;
      table[entry].snoop := head.snoop;
      table[entry].conflict_sent := false;
    else
      push_birsp(head.line, head.snoop);
      note_update(lane, update_now, update_line, head.line, result(head.snoop));
    end;

  else
    error "unexpected message on the link";
  end;
end;

-- one core clock cycle
ruleset choice: 0..LINES * 3; commits: 0..2; other_check: boolean do
  rule "clock"
    can_commit(commits)
    & (choice = 0 | issued < ISSUES)
  ==>
  var
    update_now: array [lane_t] of boolean;
    update_line: array [lane_t] of line_t;
    fresh: 0..2;
    ack_now: boolean;
    resolve_now: boolean;
    table_before: table_t;
    port_free: boolean;
    read_value: meta_t;
    read_count: token_t;
    line: line_t;
    kind: kind_t;
    write_meta: meta_t;
    blocked: boolean;
    take_valid: boolean;
    take: tag_t;
    conflict_entry: entry_t;
    conflict_found: boolean;
    found: boolean;
    next_offer: tag_t;
    check_busy: boolean;
    message: message_t;
    retire_now: array [macro_t] of stage_t;
    request: tag_t;
    accepted: boolean;
    busy_before: busy_t;
    write_free: boolean;
    write_held: line_t;
  begin
    -- read returned by the issue-time read, against the commits up to the last cycle
    if issue_valid & issue_kind = MEM_RD then
      assert issue_read = reference_meta[issue_line] "issue-time meta read older than a committed update";
    end;
    for t: tag_t do
      busy_before[t] := tracker[t].busy;
    end;
    accepted := false;
    for lane: lane_t do
      update_now[lane] := false;
    end;
    undefine update_line;
    ack_now := false;
    resolve_now := false;
    take_valid := false;
    undefine take;
    undefine message;

    -- decode the drawn request
    if choice > 0 then
      line := (choice - 1) / 3;
      if (choice - 1) % 3 = 0 then
        kind := MEM_RD;
        undefine write_meta;
      else
        kind := MEM_WR;
        if (choice - 1) % 3 = 1 then
          write_meta := META_I;
        else
          write_meta := META_S;
        end;
      end;
    else
      undefine line;
      undefine kind;
      undefine write_meta;
    end;

    -- retire pipeline: check read, then retire
    retire_now := retire_stage;
    check_busy := other_check;
    for m: macro_t do
      if check_stage[m].valid & check_stage[m].check then
        check_busy := true;
        assert check_stage[m].token = data_macro[check_stage[m].line] "DRS data differs from the shadow line";
      end;
      retire_stage[m] := check_stage[m];
      free_stage(check_stage[m]);
    end;

    -- held snoop waiting for its BIConflict, as registered
    conflict_found := false;
    undefine conflict_entry;
    for e: entry_t do
      if !conflict_found & table[e].valid & !table[e].conflict_sent then
        conflict_found := true;
        conflict_entry := e;
      end;
    end;

    -- write ready as registered
    write_free := !write_valid;
    if write_valid then
      write_held := write_line;
    else
      undefine write_held;
    end;

    -- bank write register drains at the end of the cycle when no check read takes the data macros
    if write_valid & !check_busy then
      data_macro[write_line] := write_token;
      write_valid := false;
      undefine write_line;
      undefine write_token;
    end;

    -- verdicts commit the oldest received messages, lane 0 then lane 1
    table_before := table;
    for lane: lane_t do
      if lane < commits then
        if lane = 1 & !RULE_LANE_VIEW then
          commit(lane, table_before, update_now, update_line, ack_now, resolve_now);
        else
          commit(lane, table, update_now, update_line, ack_now, resolve_now);
        end;
      end;
    end;
    fresh := 0;
    for lane: lane_t do
      if update_now[lane] then
        fresh := fresh + 1;
      end;
    end;

    -- meta port: update read-modify-write, MemWr meta write, issue-time read
    port_free := false;
    if modify_pending then
      meta_word[updates[0].line] := updates[0].meta;
      meta_count[updates[0].line] := modify_count;
      modify_pending := false;
      undefine modify_count;
      pop_update();
    elsif update_count > fresh
          & !(RULE_META_WRITE_ORDER & meta_write_waiting(updates[0].line)) then
      modify_pending := true;
      modify_count := meta_count[updates[0].line];
    elsif meta_write_count > 0 then
      meta_word[meta_writes[0].line] := meta_writes[0].meta;
      meta_count[meta_writes[0].line] := meta_writes[0].count;
      pop_meta_write();
    else
      port_free := true;
    end;

    -- issue stage: tracker entry, message, shadow write
    if issue_valid then
      assert !tracker[issue_tag].busy "tag issued twice while in flight";
      tracker[issue_tag].busy := true;
      tracker[issue_tag].kind := issue_kind;
      tracker[issue_tag].line := issue_line;
      tracker[issue_tag].completed := false;
      message.kind := issue_kind;
      message.tag := issue_tag;
      message.line := issue_line;
      if issue_kind = MEM_RD then
        tracker[issue_tag].expected := issue_read;
      else
        tracker[issue_tag].expected := issue_meta;
        message.meta := issue_meta;
        message.token := issue_count;
        reference_meta[issue_line] := issue_meta;
        reference_count[issue_line] := issue_count;
        assert write_free "write to a bank whose write register is full";
        write_valid := true;
        write_line := issue_line;
        write_token := issue_count;
        assert meta_write_count < META_WRITE_DEPTH "MemWr meta write queue overflow";
        meta_writes[meta_write_count].line := issue_line;
        meta_writes[meta_write_count].meta := issue_meta;
        meta_writes[meta_write_count].count := issue_count;
        meta_write_count := meta_write_count + 1;
      end;
      push_m2s(message);
      undefine message;
    end;

    -- BIConflict for a held snoop, when the issue port and a tag are free
    if conflict_found & !issue_valid & offer_valid & req_credits > 0 then
      assert !tracker[offer].busy "tag issued twice while in flight";
      take_valid := true;
      take := offer;
      req_credits := req_credits - 1;
      tracker[offer].busy := true;
      tracker[offer].kind := BI_CONFLICT;
      tracker[offer].line := table[conflict_entry].line;
      tracker[offer].completed := false;
      table[conflict_entry].conflict_sent := true;
      table[conflict_entry].tag := offer;
      message.kind := BI_CONFLICT;
      message.tag := offer;
      message.line := table[conflict_entry].line;
      message.snoop := table[conflict_entry].snoop;
      push_m2s(message);
      undefine message;
    end;

    -- line check and accept of the drawn request
    if choice > 0 & !take_valid & offer_valid & port_free
       & ((kind = MEM_RD & req_credits > 0)
          | (kind = MEM_WR & rwd_credits > 0 & write_free
             & !(RULE_WRITE_READY & issue_valid & issue_kind = MEM_WR))) then
      blocked := line_busy(line) | held(line) | update_waiting(line)
        | (modify_pending & updates[0].line = line)
        | (exists lane: lane_t do update_now[lane] & update_line[lane] = line end)
        | (issue_valid & issue_line = line)
        | (RULE_BIRSP_BLOCK & birsp_waiting(line))
        | (RULE_WRITE_BLOCK & !write_free & write_held = line);
      if !blocked then
        request := request_tag(line, found);
        assert !found & !held(line) & !(issue_valid & issue_line = line)
          "request issued for a line with a request in flight or a held snoop";
        assert !tracker[offer].busy "tag issued twice while in flight";
        take_valid := true;
        take := offer;
        accepted := true;
        issued := issued + 1;
        read_value := meta_word[line];
        read_count := meta_count[line];
        if kind = MEM_RD then
          req_credits := req_credits - 1;
        else
          rwd_credits := rwd_credits - 1;
        end;
      end;
    end;

    -- issue stage register
    if accepted then
      issue_valid := true;
      issue_tag := take;
      issue_kind := kind;
      issue_line := line;
      issue_read := read_value;
      if kind = MEM_WR then
        issue_meta := write_meta;
        issue_count := (read_count + 1) % 2;
      else
        undefine issue_meta;
        undefine issue_count;
      end;
    else
      issue_valid := false;
      undefine issue_tag;
      undefine issue_kind;
      undefine issue_line;
      undefine issue_meta;
      undefine issue_read;
      undefine issue_count;
    end;

    -- BIRsp, when its class has a credit
    if birsp_count > 0 & birsp_credits > 0 then
      message.kind := BI_RSP;
      message.line := birsps[0].line;
      message.snoop := birsps[0].snoop;
      push_m2s(message);
      undefine message;
      birsp_credits := birsp_credits - 1;
      pop_birsp();
    end;


    -- retire clears tag and line busy
    for m: macro_t do
      if retire_now[m].valid then
        free_tracker(retire_now[m].tag);
      end;
    end;

    -- free-tag pick for the next cycle
    if take_valid then
      last_macro := macro(take);
    end;
    next_offer := lowest_free(busy_before, 1 - last_macro, take_valid, take, found);
    if !found then
      next_offer := lowest_free(busy_before, last_macro, take_valid, take, found);
    end;
    offer_valid := found;
    if found then
      offer := next_offer;
    else
      undefine offer;
    end;
    taken_valid := take_valid;
    if take_valid then
      taken := take;
    else
      undefine taken;
    end;
  end;
endruleset;

-- device sends a snoop
ruleset line: line_t; snoop: snoop_t do
  rule "device BISnp"
    snoops < SNOOPS & !outstanding[line] & link.count < LINK_DEPTH
  ==>
  begin
    snoops := snoops + 1;
    outstanding[line] := true;
    outstanding_snoop[line] := snoop;
    link.entry[link.count].kind := BI_SNP;
    link.entry[link.count].line := line;
    link.entry[link.count].snoop := snoop;
    link.count := link.count + 1;
  end;
endruleset;

procedure serve(request: message_t);
var
  response: message_t;
begin
  undefine response;
  response.tag := request.tag;
  response.line := request.line;
  if request.kind = MEM_RD then
    response.kind := DRS_DATA;
    response.meta := memory[request.line];
    response.token := memory_data[request.line];
  else
    memory[request.line] := request.meta;
    memory_data[request.line] := request.token;
    response.kind := NDR_CMP;
  end;
  push_outbox(response);
end;

-- device takes the next M2S message, serving a request at once or holding it behind the snoop
ruleset hold: boolean do
  rule "device takes M2S"
    m2s.count > 0
    & (!hold | (is_request(m2s.entry[0].kind) & outstanding[m2s.entry[0].line]))
  ==>
  var
    head: message_t;
    response: message_t;
  begin
    head := m2s.entry[0];
    for i := 1 to M2S_DEPTH - 1 do
      if i < m2s.count then
        m2s.entry[i - 1] := m2s.entry[i];
      end;
    end;
    undefine m2s.entry[m2s.count - 1];
    m2s.count := m2s.count - 1;

    switch head.kind
    case MEM_RD, MEM_WR:
      if head.kind = MEM_RD then
        req_credits := req_credits + 1;
      else
        rwd_credits := rwd_credits + 1;
      end;
      if hold then
        assert !holding[head.line] "second held request";
        holding[head.line] := true;
        held_request[head.line] := head;
      else
        serve(head);
      end;

    case BI_CONFLICT:
      req_credits := req_credits + 1;
      assert outstanding[head.line] "BIConflict with no snoop outstanding";
      undefine response;
      response.kind := CONFLICT_ACK;
      response.tag := head.tag;
      response.line := head.line;
      push_outbox(response);

    case BI_RSP:
      birsp_credits := birsp_credits + 1;
      assert outstanding[head.line] "BIRsp with no snoop outstanding";
      assert head.snoop = outstanding_snoop[head.line] "BIRsp for another snoop";
      memory[head.line] := result(head.snoop);
      outstanding[head.line] := false;
      undefine outstanding_snoop[head.line];
      if holding[head.line] then
        serve(held_request[head.line]);
        holding[head.line] := false;
        undefine held_request[head.line];
      end;

    else
      error "unexpected message on M2S";
    end;
  end;
endruleset;

-- device sends a response in any order, an Ack only after the completions it has already made
ruleset index: 0..OUTBOX_DEPTH - 1 do
  rule "device sends response"
    index < outbox.count & link.count < LINK_DEPTH
    & !(outbox.entry[index].kind = CONFLICT_ACK
        & (in_outbox(DRS_DATA, outbox.entry[index].line) | in_outbox(NDR_CMP, outbox.entry[index].line)))
  ==>
  begin
    link.entry[link.count] := outbox.entry[index];
    link.count := link.count + 1;
    remove_outbox(index);
  end;
endruleset;

startstate
  begin
    for l: line_t do
      meta_word[l] := META_A;
      meta_count[l] := 0;
      data_macro[l] := 0;
      memory[l] := meta_word[l];
      memory_data[l] := 0;
      outstanding[l] := false;
      undefine outstanding_snoop[l];
      holding[l] := false;
      undefine held_request[l];
      reference_meta[l] := meta_word[l];
      reference_count[l] := 0;
    end;
    write_valid := false;
    undefine write_line;
    undefine write_token;

    undefine updates;
    update_count := 0;
    modify_pending := false;
    undefine modify_count;
    undefine meta_writes;
    meta_write_count := 0;

    issue_valid := false;
    undefine issue_tag;
    undefine issue_kind;
    undefine issue_line;
    undefine issue_meta;
    undefine issue_read;
    undefine issue_count;
    issued := 0;

    offer_valid := true;
    offer := MACRO0_TAGS;
    taken_valid := false;
    undefine taken;
    last_macro := 0;
    req_credits := REQ_CREDITS;
    rwd_credits := RWD_CREDITS;
    birsp_credits := BIRSP_CREDITS;
    undefine birsps;
    birsp_count := 0;

    for t: tag_t do
      free_tracker(t);
    end;
    for e: entry_t do
      free_entry(e);
    end;
    for m: macro_t do
      free_stage(check_stage[m]);
      free_stage(retire_stage[m]);
    end;
    snoops := 0;

    undefine m2s;
    m2s.count := 0;
    undefine link;
    link.count := 0;
    undefine outbox;
    outbox.count := 0;
  end;

invariant "shadow meta and data equal the device's on a quiet line"
  forall l: line_t do
    line_quiet(l) -> (meta_word[l] = memory[l] & data_macro[l] = memory_data[l]
                      & meta_word[l] = reference_meta[l] & meta_count[l] = reference_count[l])
  end;

liveness "every tag, table entry and queue drains"
  all_quiet();

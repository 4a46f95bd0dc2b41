-- Link replay and commit

const
  FLITS: 5;
  -- 8 keeps RETAIN behind and LEAD - 1 ahead in separate halves of the space
  MODULUS: 8;
  LEAD: 3;
  RETAIN: 3;
  CHANNEL: 6;
  REQUESTS: 2;
  CORRUPTIONS: 3;
  REALIGNS: 2;
  MESSAGES: 3 * FLITS;

type
  flit_t: 0..FLITS + LEAD;
  half_t: 0..1;
  entry_t: record
    flit: flit_t;
    half: half_t;
  end;

var
  -- device transmit and retry buffer
  next_new: flit_t;
  send_flit: flit_t;
  send_half: half_t;

  -- lanes to the flit check
  channel: array [0..CHANNEL - 1] of entry_t;
  channel_count: 0..CHANNEL;

  -- replay requests to the device
  request: array [0..REQUESTS - 1] of flit_t;
  request_count: 0..REQUESTS;

  -- flit check
  expected: flit_t;
  pending: boolean;
  consumed: boolean;
  half0_taken: boolean;

  -- commit and fault budget
  committed: 0..MESSAGES;
  corruptions: 0..CORRUPTIONS;
  realigns: 0..REALIGNS;

function seq(flit: flit_t): 0..MODULUS - 1;
begin
  return flit % MODULUS;
end;

-- old copy, less than half the space behind
function behind(flit: flit_t): boolean;
var
  distance: 0..MODULUS - 1;
begin
  distance := (seq(expected) + MODULUS - seq(flit)) % MODULUS;
  return distance >= 1 & distance < MODULUS / 2;
end;

procedure push_request(flit: flit_t);
begin
  -- a full queue keeps its newest entry current, which never names an older flit
  if request_count < REQUESTS then
    request[request_count] := flit;
    request_count := request_count + 1;
  else
    request[REQUESTS - 1] := flit;
  end;
end;

procedure pop_channel();
begin
  for i := 1 to CHANNEL - 1 do
    if i < channel_count then
      channel[i - 1] := channel[i];
    end;
  end;
  undefine channel[channel_count - 1];
  channel_count := channel_count - 1;
end;

procedure commit(message: 0..MESSAGES);
begin
  assert committed = message "message committed out of order or twice";
  committed := committed + 1;
end;

procedure fail_half();
begin
  if !pending then
    pending := true;
    push_request(expected);
  end;
end;

procedure receive_half0(flit: flit_t; bad: boolean);
begin
  -- end a copy whose half 1 never came
  half0_taken := false;

  if bad then
    fail_half();
  elsif seq(flit) = seq(expected) then
    assert flit = expected "sequence number matched the wrong flit";
    pending := false;
    half0_taken := true;
    if flit < FLITS & !consumed then
      commit(3 * flit);
    end;
    -- consumed from acceptance on, so that a half 1 lost in an alignment also skips half 0 on replay
    consumed := true;
  elsif behind(flit) then
    assert flit < expected "flit ahead taken as an old copy";
  else
    assert flit > expected "old copy taken as a flit ahead";
    fail_half();
  end;
end;

procedure receive_half1(flit: flit_t; bad: boolean);
begin
  if !half0_taken then
    assert pending | flit < expected "half 1 without its half 0 outside a replay";
  elsif bad then
    half0_taken := false;
    fail_half();
  else
    assert flit = expected "half 1 of another flit";
    half0_taken := false;
    if flit < FLITS then
      commit(3 * flit + 1);
      commit(3 * flit + 2);
    end;
    expected := expected + 1;
    consumed := false;
  end;
end;

function half0_after(count: 0..CHANNEL): 0..CHANNEL;
var
  position: 0..CHANNEL;
begin
  position := count;
  while position < channel_count & channel[position].half = 1 do
    position := position + 1;
  end;
  return position;
end;

-- retry buffer covers every request on its way
function retained(flit: flit_t): boolean;
begin
  for i := 0 to REQUESTS - 1 do
    if i < request_count & flit >= request[i] + RETAIN then
      return false;
    end;
  end;
  return true;
end;

-- device sends the next half
rule "device send"
  channel_count < CHANNEL
  & (send_half = 1
     | send_flit < next_new
     | (next_new < FLITS + LEAD & next_new < expected + LEAD & retained(next_new)))
==>
begin
  channel[channel_count].flit := send_flit;
  channel[channel_count].half := send_half;
  channel_count := channel_count + 1;

  if send_half = 0 then
    send_half := 1;
    if send_flit = next_new then
      next_new := next_new + 1;
    end;
  else
    send_half := 0;
    send_flit := send_flit + 1;
  end;
end;

-- device goes back to the requested flit
rule "device replay"
  send_half = 0 & request_count > 0
==>
var
  target: flit_t;
  found: boolean;
begin
  target := request[0];
  for i := 1 to REQUESTS - 1 do
    if i < request_count then
      request[i - 1] := request[i];
    end;
  end;
  undefine request[request_count - 1];
  request_count := request_count - 1;

  assert target <= next_new & target + RETAIN >= next_new "replay request outside the retry buffer";

  -- find the retained flit by its sequence number alone
  found := false;
  for candidate := 0 to FLITS + LEAD do
    if candidate <= next_new & candidate + RETAIN >= next_new & seq(candidate) = seq(target) then
      assert !found "two retained flits with one sequence number";
      found := true;
      send_flit := candidate;
    end;
  end;
  assert found & send_flit = target "replay from the wrong flit";
end;

-- flit check takes a half, good or failing its CRC
ruleset bad: boolean do
  rule "receive half"
    channel_count > 0 & (!bad | corruptions < CORRUPTIONS)
  ==>
  var
    head: entry_t;
  begin
    head := channel[0];
    pop_channel();
    if bad then
      corruptions := corruptions + 1;
    end;

    if head.half = 0 then
      receive_half0(head.flit, bad);
    else
      receive_half1(head.flit, bad);
    end;
  end;
endruleset;

-- lane alignment loses halves and restarts at a flit start
ruleset lost: 1..CHANNEL - 1 do
  rule "realign"
    realigns < REALIGNS & lost < channel_count & half0_after(lost) < channel_count
  ==>
  var
    drop: 0..CHANNEL;
  begin
    drop := half0_after(lost);
    for i := 1 to drop do
      pop_channel();
    end;
    realigns := realigns + 1;
  end;
endruleset;

-- replay timeout repeats the request
rule "replay timeout"
  pending & request_count < REQUESTS
==>
begin
  push_request(expected);
end;

rule "finished"
  committed = MESSAGES
==>
begin
end;

startstate
begin
  next_new := 0;
  send_flit := 0;
  send_half := 0;
  undefine channel;
  channel_count := 0;
  undefine request;
  request_count := 0;
  expected := 0;
  pending := false;
  consumed := false;
  half0_taken := false;
  committed := 0;
  corruptions := 0;
  realigns := 0;
end;

invariant "taken half 0 only without a pending replay"
  !(half0_taken & pending);

invariant "expected flit already sent"
  expected <= next_new;

liveness "every message committed"
  committed = MESSAGES;

-- retransmission protocol of one line, message level

const
  NSID: 4;
  WIN: 3;
  RETRY_LIMIT: 2;
  MAX_BITS: 2;

  WRITE_DEPTH: 4;
  NEW_DEPTH: 4;
  QUEUE_DEPTH: 2;
  READ_DEPTH: 1;
  RING_DEPTH: 2;
  FMAX: 4;

  -- fixes that the model needed, kept as switches so that each counterexample
  -- can be reproduced by clearing one of them
  HOLD_PENDING: true;

type
  sid_t: 0..NSID-1;
  lap_t: 0..1;
  pos_t: 0..WIN-1;
  find_t: 0..WIN;
  span_t: 0..WIN;
  retry_t: 0..RETRY_LIMIT;
  tally_t: 0..RETRY_LIMIT+2;

  dtu_t: record
    sid: sid_t;
    lap: lap_t;
    data: lap_t;
  end;

  fifo_t: record
    items: array[0..FMAX-1] of dtu_t;
    count: 0..FMAX;
  end;

  -- nacks and reads are ghost counts for the checks
  entry_t: record
    valid: boolean;
    lap: lap_t;
    written: boolean;
    sent: boolean;
    covered: boolean;
    resend: boolean;
    pending: boolean;
    acked: boolean;
    nacks: tally_t;
    reads: tally_t;
  end;

  desc_t: record
    retry: retry_t;
    lap: lap_t;
  end;

var
  next_sid: sid_t;
  next_lap: lap_t;

  head: sid_t;
  span: span_t;
  win: array[pos_t] of entry_t;

  desc: array[sid_t] of desc_t;
  dram: array[sid_t] of lap_t;

  writes: fifo_t;
  landed: 0..FMAX;
  fresh: fifo_t;
  picked: dtu_t;
  picked_valid: boolean;
  queue: fifo_t;
  reads: fifo_t;
  ring: fifo_t;

  last_new: dtu_t;
  any_new: boolean;

-- fifo procedures

procedure push(var f: fifo_t; sid: sid_t; lap: lap_t);
begin
  f.items[f.count].sid := sid;
  f.items[f.count].lap := lap;
  f.count := f.count + 1;
end;

procedure pop(var f: fifo_t);
begin
  for i: 0..FMAX-2 do
    if i + 1 < f.count then
      f.items[i] := f.items[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.items[f.count];
end;

function holds(f: fifo_t; sid: sid_t; lap: lap_t): 0..FMAX;
var n: 0..FMAX;
begin
  n := 0;
  for i: 0..FMAX-1 do
    if i < f.count then
      if f.items[i].sid = sid & f.items[i].lap = lap then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- window procedures

function find(sid: sid_t): find_t;
var d: 0..NSID-1;
begin
  d := (sid + NSID - head) % NSID;
  if d < span then
    if win[d].valid then
      return d;
    end;
  end;
  return WIN;
end;

procedure shift();
begin
  for p: 0..WIN-2 do
    win[p] := win[p + 1];
  end;
  undefine win[WIN-1];
  head := (head + 1) % NSID;
  span := span - 1;
end;

procedure normalize();
begin
  while span > 0 & !win[0].valid do
    shift();
  end;
end;

procedure retire(p: pos_t);
begin
  undefine win[p];
  win[p].valid := false;
end;

function replays(sid: sid_t; lap: lap_t): 0..4*FMAX+1;
var n: 0..4*FMAX+1;
begin
  n := holds(queue, sid, lap) + holds(reads, sid, lap) + holds(ring, sid, lap);
  if picked_valid then
    if picked.sid = sid & picked.lap = lap then
      n := n + 1;
    end;
  end;
  return n;
end;

function owned(sid: sid_t; lap: lap_t): boolean;
var p: find_t;
begin
  p := find(sid);
  if p = WIN then
    return !HOLD_PENDING;
  end;
  return win[p].lap = lap & win[p].pending;
end;

-- guards of the rules that move work along

function can_land(): boolean;
begin
  return writes.count > landed;
end;

function can_complete(): boolean;
begin
  return landed > 0;
end;

function can_send_new(): boolean;
begin
  return fresh.count > 0 & ring.count = 0;
end;

function can_send_replay(): boolean;
begin
  return ring.count > 0;
end;

function can_pick(): boolean;
begin
  if picked_valid then
    return false;
  end;
  for p: pos_t do
    if p < span then
      if win[p].valid then
        if win[p].resend & win[p].written then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function can_check(): boolean;
begin
  if !picked_valid then
    return false;
  end;
  return queue.count < QUEUE_DEPTH | desc[picked.sid].retry = RETRY_LIMIT;
end;

function can_issue(): boolean;
begin
  return queue.count > 0 & reads.count < READ_DEPTH
         & reads.count + ring.count < RING_DEPTH;
end;

function can_return(): boolean;
begin
  return reads.count > 0;
end;

function busy(): boolean;
begin
  if writes.count > 0 | fresh.count > 0 | picked_valid
     | queue.count > 0 | reads.count > 0 | ring.count > 0 then
    return true;
  end;
  for p: pos_t do
    if p < span then
      if win[p].valid then
        if win[p].resend then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- reset

startstate "reset"
begin
  next_sid := 0;
  next_lap := 0;
  head := 0;
  span := 0;
  undefine win;
  for s: sid_t do
    desc[s].retry := 0;
    desc[s].lap := 0;
  end;
  undefine dram;
  undefine writes;
  writes.count := 0;
  landed := 0;
  undefine fresh;
  fresh.count := 0;
  undefine picked;
  picked_valid := false;
  undefine queue;
  queue.count := 0;
  undefine reads;
  reads.count := 0;
  undefine ring;
  ring.count := 0;
  undefine last_new;
  any_new := false;
end;

-- dtu close

rule "close"
  writes.count < WRITE_DEPTH & fresh.count < NEW_DEPTH
  & !(HOLD_PENDING & span = WIN & win[0].pending)
==>
begin
  if span = WIN then
    shift();
  end;
  win[span].valid := true;
  win[span].lap := next_lap;
  win[span].written := false;
  win[span].sent := false;
  win[span].covered := false;
  win[span].resend := false;
  win[span].pending := false;
  win[span].acked := false;
  win[span].nacks := 0;
  win[span].reads := 0;
  span := span + 1;
  normalize();

  desc[next_sid].retry := 0;
  desc[next_sid].lap := next_lap;
  push(writes, next_sid, next_lap);
  push(fresh, next_sid, next_lap);

  if next_sid = NSID - 1 then
    next_lap := 1 - next_lap;
  end;
  next_sid := (next_sid + 1) % NSID;
end;

-- dram write lands, then its b response

rule "dram write"
  can_land()
==>
begin
  dram[writes.items[landed].sid] := writes.items[landed].lap;
  landed := landed + 1;
end;

rule "written"
  can_complete()
==>
var p: find_t;
begin
  p := find(writes.items[0].sid);
  if p < WIN then
    assert win[p].lap = writes.items[0].lap "written event names a newer dtu";
    assert !win[p].written "second written event";
    win[p].written := true;
  end;
  pop(writes);
  landed := landed - 1;
end;

-- mapper

rule "send new"
  can_send_new()
==>
var p: find_t;
begin
  if any_new then
    assert fresh.items[0].sid = (last_new.sid + 1) % NSID "new dtu out of order";
  end;
  last_new := fresh.items[0];
  any_new := true;
  p := find(fresh.items[0].sid);
  if p < WIN then
    assert win[p].lap = fresh.items[0].lap "new send names a newer dtu";
    assert !win[p].sent & !win[p].pending & !win[p].resend "new send of a sent dtu";
    win[p].sent := true;
  end;
  pop(fresh);
end;

rule "send replay"
  can_send_replay()
==>
var p: find_t;
begin
  assert ring.items[0].data = ring.items[0].lap "replay carries another dtu";
  p := find(ring.items[0].sid);
  if p < WIN then
    assert win[p].lap = ring.items[0].lap "replay start names a newer dtu";
    assert win[p].pending "replay start for an entry that is not pending";
    win[p].pending := false;
    win[p].sent := true;
    win[p].covered := false;
    if win[p].acked then
      retire(p);
      normalize();
    end;
  else
    assert !HOLD_PENDING "replay start for an entry that left the window";
  end;
  pop(ring);
end;

-- far end

rule "upstream start"
  true
==>
begin
  for p: pos_t do
    if p < span then
      if win[p].valid then
        if win[p].sent then
          win[p].covered := true;
        end;
      end;
    end;
  end;
end;

ruleset first: sid_t; count: 1..MAX_BITS; bits: 0..(1 << MAX_BITS) - 1 do
  rule "ack word"
    bits < (1 << count)
  ==>
  var p: find_t;
  begin
    for k: 0..MAX_BITS-1 do
      if k < count then
        p := find((first + k) % NSID);
        if p < WIN then
          if (bits >> k) % 2 = 1 then
            if HOLD_PENDING & win[p].pending then
              win[p].acked := true;
            else
              retire(p);
            end;
          elsif win[p].covered & !win[p].resend & !win[p].pending then
            win[p].resend := true;
            win[p].nacks := win[p].nacks + 1;
          end;
        end;
      end;
    end;
    normalize();
  end;
end;

-- pick and retry check

ruleset p: pos_t do
  rule "pick"
    !picked_valid & p < span & win[p].valid & win[p].resend & win[p].written
  ==>
  begin
    win[p].resend := false;
    win[p].pending := true;
    picked.sid := (head + p) % NSID;
    picked.lap := win[p].lap;
    picked_valid := true;
  end;
end;

rule "retry check"
  can_check()
==>
var p: find_t;
begin
  p := find(picked.sid);
  if p < WIN then
    assert win[p].lap = picked.lap "picked entry replaced";
  else
    assert !HOLD_PENDING "picked entry left the window";
  end;
  assert desc[picked.sid].lap = picked.lap "descriptor of another dtu";
  if desc[picked.sid].retry = RETRY_LIMIT then
    if p < WIN then
      retire(p);
      normalize();
    end;
  else
    desc[picked.sid].retry := desc[picked.sid].retry + 1;
    push(queue, picked.sid, picked.lap);
  end;
  undefine picked;
  picked_valid := false;
end;

-- replay reads

rule "replay read"
  can_issue()
==>
var p: find_t;
begin
  p := find(queue.items[0].sid);
  if p < WIN then
    assert win[p].lap = queue.items[0].lap "replay request names a newer dtu";
    assert win[p].written "replay read before the write completed";
    win[p].reads := win[p].reads + 1;
  else
    assert !HOLD_PENDING "replay request for an entry that left the window";
  end;
  push(reads, queue.items[0].sid, queue.items[0].lap);
  pop(queue);
end;

rule "read returned"
  can_return()
==>
begin
  push(ring, reads.items[0].sid, reads.items[0].lap);
  ring.items[ring.count - 1].data := dram[reads.items[0].sid];
  pop(reads);
end;

-- ownership

invariant "pending entry owns exactly one replay"
  forall p: pos_t do
    p < span ->
      (win[p].valid ->
        replays((head + p) % NSID, win[p].lap) = (win[p].pending ? 1 : 0))
  end;

invariant "replay in flight belongs to a pending entry"
  forall i: 0..FMAX-1 do
    (i < queue.count -> owned(queue.items[i].sid, queue.items[i].lap))
    & (i < reads.count -> owned(reads.items[i].sid, reads.items[i].lap))
    & (i < ring.count -> owned(ring.items[i].sid, ring.items[i].lap))
  end;

invariant "resend and pending exclusive"
  forall p: pos_t do
    p < span -> (win[p].valid -> !(win[p].resend & win[p].pending))
  end;

-- one read per nack, retry count

invariant "one replay read per accepted nack"
  forall p: pos_t do
    p < span ->
      (win[p].valid ->
        win[p].nacks = win[p].reads + (win[p].resend ? 1 : 0)
          + (win[p].pending
             & holds(reads, (head + p) % NSID, win[p].lap) = 0
             & holds(ring, (head + p) % NSID, win[p].lap) = 0 ? 1 : 0))
  end;

invariant "retry count equals replay requests"
  forall p: pos_t do
    p < span ->
      (win[p].valid ->
        desc[(head + p) % NSID].lap = win[p].lap
        & desc[(head + p) % NSID].retry
          = win[p].reads + holds(queue, (head + p) % NSID, win[p].lap))
  end;

-- data

invariant "written only after its own write"
  forall p: pos_t do
    p < span ->
      (win[p].valid ->
        (win[p].written -> holds(writes, (head + p) % NSID, win[p].lap) = 0))
  end;

invariant "replay read sees its own dtu in dram"
  forall i: 0..FMAX-1 do
    i < reads.count -> dram[reads.items[i].sid] = reads.items[i].lap
  end;

-- deadlock

invariant "outstanding work can move"
  busy() -> (can_land() | can_complete() | can_send_new() | can_send_replay()
             | can_pick() | can_check() | can_issue() | can_return());

liveness "quiescent state reachable"
  !busy();

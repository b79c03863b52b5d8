-- ack to replay request pipeline, one rule per clk_sym edge

const
  LINES: 2;
  ENTRIES: 2;
  GROUP: 1;
  GROUPS: 2;
  RETRY_LIMIT: 1;
  QUEUE_DEPTH: 2;

  -- fixes that the model needed, kept as switches so that each counterexample
  -- can be reproduced by clearing one of them
  SELECT_MASK: true;
  QUEUE_CREDIT: true;
  MARK_HOLDS_GATE: true;
  PIPE_HOLDS_GATE: true;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  group_t: 0..GROUPS-1;
  retry_t: 0..RETRY_LIMIT;
  tally_t: 0..RETRY_LIMIT+1;
  vector_t: 0..(1 << ENTRIES) - 1;
  mode_t: enum { quiet, symbol, sleep };

  flags_t: record
    covered: boolean;
    resend: boolean;
    pending: boolean;
    failed: boolean;
    nacks: tally_t;
  end;

  ack_t: record
    valid: boolean;
    line: line_t;
    nack: vector_t;
  end;

  stage_t: record
    valid: boolean;
    line: line_t;
    sid: entry_t;
    retry: retry_t;
    request: boolean;
  end;

  cand_t: record
    valid: boolean;
    sid: entry_t;
  end;

var
  mode: array[line_t] of mode_t;
  enable: array[line_t] of boolean;

  south: ack_t;
  decoded: ack_t;
  window: array[line_t] of array[entry_t] of flags_t;
  cand: array[line_t] of array[group_t] of cand_t;
  rr: line_t;
  s5: stage_t;
  s6: stage_t;
  s7: stage_t;
  s8: stage_t;
  desc: array[line_t] of array[entry_t] of retry_t;

  queue: array[line_t] of array[0..QUEUE_DEPTH-1] of entry_t;
  queued: array[line_t] of 0..QUEUE_DEPTH;
  sent_hold: array[line_t] of array[entry_t] of boolean;

  probe: boolean;
  probe_line: line_t;
  probe_sid: entry_t;
  probe_age: 0..9;

-- procedures

function bit(v: vector_t; e: entry_t): boolean;
begin
  return (v >> e) % 2 = 1;
end;

function holds(s: stage_t; l: line_t; e: entry_t): boolean;
begin
  if !s.valid then
    return false;
  end;
  return s.line = l & s.sid = e;
end;

function in_pipe(l: line_t; e: entry_t): boolean;
begin
  return holds(s5, l, e) | holds(s6, l, e) | holds(s7, l, e)
         | (holds(s8, l, e) & s8.request);
end;

function masked(l: line_t; e: entry_t): boolean;
begin
  return holds(s5, l, e) | holds(s6, l, e) | holds(s7, l, e) | holds(s8, l, e);
end;

function line_busy(l: line_t): boolean;
begin
  return (decoded.valid & decoded.line = l)
         | (s5.valid & s5.line = l) | (s6.valid & s6.line = l)
         | (s7.valid & s7.line = l) | (s8.valid & s8.line = l);
end;

function in_flight(l: line_t): 0..4;
var n: 0..4;
begin
  n := 0;
  if s5.valid & s5.line = l then n := n + 1; end;
  if s6.valid & s6.line = l then n := n + 1; end;
  if s7.valid & s7.line = l then n := n + 1; end;
  if s8.valid & s8.line = l & s8.request then n := n + 1; end;
  return n;
end;

function marked(l: line_t): boolean;
begin
  return exists e: entry_t do window[l][e].resend end;
end;

function holding(l: line_t): boolean;
begin
  return exists e: entry_t do sent_hold[l][e] end;
end;

function queue_holds(l: line_t; e: entry_t): 0..QUEUE_DEPTH;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queued[l] then
      if queue[l][i] = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function gate(l: line_t): boolean;
var any: boolean;
begin
  any := mode[l] = symbol | (south.valid & south.line = l) | line_busy(l)
         | holding(l) | (MARK_HOLDS_GATE & marked(l));
  return (mode[l] != sleep & any) | (PIPE_HOLDS_GATE & line_busy(l));
end;

function idle(): boolean;
begin
  if south.valid | decoded.valid | s5.valid | s6.valid | s7.valid | s8.valid then
    return false;
  end;
  for l: line_t do
    if queued[l] > 0 | marked(l) | holding(l) then
      return false;
    end;
  end;
  return true;
end;

function markable(l: line_t; e: entry_t): boolean;
begin
  return window[l][e].covered & !window[l][e].resend
         & !window[l][e].pending & !window[l][e].failed;
end;

-- reset

startstate "reset"
begin
  for l: line_t do
    mode[l] := quiet;
    enable[l] := false;
    for e: entry_t do
      window[l][e].covered := true;
      window[l][e].resend := false;
      window[l][e].pending := false;
      window[l][e].failed := false;
      window[l][e].nacks := 0;
      desc[l][e] := 0;
      sent_hold[l][e] := false;
    end;
    for g: group_t do
      cand[l][g].valid := false;
      undefine cand[l][g].sid;
    end;
    undefine queue[l];
    queued[l] := 0;
  end;
  rr := 0;
  undefine south;
  south.valid := false;
  undefine decoded;
  decoded.valid := false;
  undefine s5;
  s5.valid := false;
  undefine s6;
  s6.valid := false;
  undefine s7;
  s7.valid := false;
  undefine s8;
  s8.valid := false;
  probe := false;
  undefine probe_line;
  undefine probe_sid;
  probe_age := 0;
end;

-- one clk_sym edge, with or without an ack word at the south pins

ruleset word: 0..LINES; nack: vector_t do
  rule "edge"
    (word = LINES & nack = 0) | (word < LINES & nack != 0 & !south.valid)
  ==>
  var
    next_south, next_decoded: ack_t;
    next_window: array[line_t] of array[entry_t] of flags_t;
    next_cand: array[line_t] of array[group_t] of cand_t;
    next_enable: array[line_t] of boolean;
    next_s5, next_s6, next_s7, next_s8: stage_t;
    next_rr: line_t;
    found: boolean;
    line: line_t;
    pick: entry_t;
    e: entry_t;
  begin
    next_window := window;
    next_cand := cand;

    -- edge 1, south input registers
    undefine next_south;
    next_south.valid := false;
    if word < LINES then
      next_south.valid := true;
      next_south.line := word;
      next_south.nack := nack;
      if probe then
        probe := false;
      elsif idle() & mode[word] != sleep then
        for k: entry_t do
          if nack = (1 << k) & markable(word, k) & desc[word][k] < RETRY_LIMIT
             & queued[word] < QUEUE_DEPTH then
            probe := true;
            probe_line := word;
            probe_sid := k;
            probe_age := 0;
          end;
        end;
      end;
    end;

    -- edge 2, line check and gate enables
    undefine next_decoded;
    next_decoded.valid := false;
    if south.valid then
      if mode[south.line] != sleep then
        next_decoded := south;
      end;
    end;
    for l: line_t do
      next_enable[l] := gate(l);
    end;

    -- edge 3, merge
    if decoded.valid then
      assert enable[decoded.line] "ack word merged into a closed region";
      for k: entry_t do
        if bit(decoded.nack, k) & markable(decoded.line, k) then
          next_window[decoded.line][k].resend := true;
          next_window[decoded.line][k].nacks := window[decoded.line][k].nacks + 1;
        end;
      end;
    end;

    -- held events into the regions
    for l: line_t do
      if enable[l] then
        for k: entry_t do
          if sent_hold[l][k] then
            sent_hold[l][k] := false;
            next_window[l][k].pending := false;
            next_window[l][k].covered := true;
          end;
        end;
      end;
    end;

    -- edge 4, first level in each window
    for l: line_t do
      if enable[l] then
        for g: group_t do
          undefine next_cand[l][g];
          next_cand[l][g].valid := false;
          for k: entry_t do
            if k / GROUP = g & !next_cand[l][g].valid then
              if window[l][k].resend & !masked(l, k) then
                next_cand[l][g].valid := true;
                next_cand[l][g].sid := k;
              end;
            end;
          end;
        end;
      end;
    end;

    -- edge 5, second level over lines and groups
    undefine next_s5;
    next_s5.valid := false;
    next_rr := rr;
    found := false;
    for i: line_t do
      line := (rr + i) % LINES;
      if !found & enable[line]
         & (!QUEUE_CREDIT | queued[line] + in_flight(line) < QUEUE_DEPTH) then
        for g: group_t do
          if !found & cand[line][g].valid then
            if !(SELECT_MASK & masked(line, cand[line][g].sid)) then
              found := true;
              pick := cand[line][g].sid;
              next_rr := (line + 1) % LINES;
              next_s5.valid := true;
              next_s5.line := line;
              next_s5.sid := pick;
              next_s5.request := false;
            end;
          end;
        end;
      end;
    end;
    if found then
      line := next_s5.line;
      assert window[line][pick].resend "picked an entry that is not marked";
      next_window[line][pick].resend := false;
      next_window[line][pick].pending := true;
    end;

    -- edge 6, descriptor sram clocked
    next_s6 := s5;
    if s5.valid then
      next_s6.retry := desc[s5.line][s5.sid];
    end;

    -- edge 7, descriptor word captured, write-back forwarded
    next_s7 := s6;
    if s6.valid then
      if holds(s7, s6.line, s6.sid) & s7.retry < RETRY_LIMIT then
        next_s7.retry := s7.retry + 1;
      elsif holds(s8, s6.line, s6.sid) & s8.request then
        next_s7.retry := s8.retry;
      end;
    end;

    -- edge 8, retry check and write-back
    next_s8 := s7;
    if s7.valid then
      assert s7.retry = desc[s7.line][s7.sid] "retry count skipped or repeated";
      if s7.retry = RETRY_LIMIT then
        assert enable[s7.line] "retirement into a closed region";
        next_s8.request := false;
        next_window[s7.line][s7.sid].pending := false;
        next_window[s7.line][s7.sid].failed := true;
      else
        next_s8.request := true;
        next_s8.retry := s7.retry + 1;
        desc[s7.line][s7.sid] := s7.retry + 1;
      end;
    end;

    -- edge 9, memory request queue
    if s8.valid & s8.request then
      assert queued[s8.line] < QUEUE_DEPTH "request queue overflow";
      queue[s8.line][queued[s8.line]] := s8.sid;
      queued[s8.line] := queued[s8.line] + 1;
      if probe then
        if probe_line = s8.line & probe_sid = s8.sid then
          assert probe_age = 8 "ack to request longer than 9 edges";
          probe := false;
        end;
      end;
    end;

    if probe then
      assert probe_age < 8 "ack to request longer than 9 edges";
      probe_age := probe_age + 1;
    end;
    if !probe then
      undefine probe_line;
      undefine probe_sid;
      probe_age := 0;
    end;

    south := next_south;
    decoded := next_decoded;
    enable := next_enable;
    window := next_window;
    cand := next_cand;
    rr := next_rr;
    s5 := next_s5;
    s6 := next_s6;
    s7 := next_s7;
    s8 := next_s8;
  end;
end;

-- symbol plan and power state, changed between edges

-- only line 0 changes, the other lines stay quiet to keep the state space small
ruleset l: line_t; m: mode_t do
  rule "line mode"
    l = 0 & mode[l] != m
  ==>
  begin
    mode[l] := m;
    if m = sleep & probe then
      probe := false;
      undefine probe_line;
      undefine probe_sid;
      probe_age := 0;
    end;
  end;
end;

-- payload store and mapper: the head request is read and later sent

ruleset l: line_t do
  rule "replay read and send"
    queued[l] > 0
  ==>
  begin
    sent_hold[l][queue[l][0]] := true;
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queued[l] then
        queue[l][i] := queue[l][i + 1];
      end;
    end;
    queued[l] := queued[l] - 1;
    undefine queue[l][queued[l]];
  end;
end;

-- ownership

invariant "pending entry owns exactly one replay"
  forall l: line_t do forall e: entry_t do
    (window[l][e].pending ? 1 : 0)
      = (in_pipe(l, e) ? 1 : 0) + queue_holds(l, e) + (sent_hold[l][e] ? 1 : 0)
  end end;

invariant "one request per accepted nack"
  forall l: line_t do forall e: entry_t do
    window[l][e].nacks
      = desc[l][e] + (window[l][e].failed ? 1 : 0) + (window[l][e].resend ? 1 : 0)
        + (holds(s5, l, e) | holds(s6, l, e) | holds(s7, l, e) ? 1 : 0)
  end end;

invariant "resend and pending exclusive"
  forall l: line_t do forall e: entry_t do
    !(window[l][e].resend & window[l][e].pending)
  end end;

-- deadlock: the pipeline has no stall but the queue credit, so work can only
-- stop behind a gate that stays closed

invariant "work keeps its gate open"
  forall l: line_t do
    mode[l] != sleep & (marked(l) | holding(l) | line_busy(l)) -> gate(l)
  end;

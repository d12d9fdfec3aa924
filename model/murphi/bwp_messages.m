-- Snoop response ordering of BAYBERRY-BWP at the level of whole messages

const
  TENANTS: 2;
  LINES: 2;
  SHARE: 2;
  ENTRIES: 4;
  QUEUE_DEPTH: 2;
  EGRESS_DEPTH: 2;
  TX_DEPTH: 2;
  PENDING_DEPTH: 2;
  SNOOP_DEPTH: 2;
  REQUEST_CREDITS: 3;
  DATA_CREDITS: 1;

  -- Stamp and link-side count wrap at four times the transmit FIFO depth,
  -- as 8-bit counters do against the 64-word FIFO.
  STAMP_MODULUS: 8;

  -- Tenant 1 runs at quota rate zero, so only promotion ever grants it.
  RATE_ZERO_TENANT: 1;

  -- rejected alternatives, switched on by the make fragment
  RETIRE_AT_GRANT: false;
  STAMP_AT_READ: false;
  PROMOTION: true;
  PROMOTED_CREDITS_ONLY: false;

type
  tenant_t: 0..TENANTS-1;
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  kind_t: enum { READ, WRITE };
  responses_t: 0..PENDING_DEPTH+SNOOP_DEPTH;
  ahead_t: 0..TX_DEPTH+1;

  request_t: record
    kind: kind_t;
    tenant: tenant_t;
    entry: entry_t;
    line: line_t;
    has_data: boolean;
    data: entry_t;
    responses_ahead: responses_t;
    pinned: boolean;
  end;

  match_t: record
    valid: boolean;
    line: line_t;
    granted: boolean;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of request_t;
  end;

  pending_t: record
    line: line_t;
    snapshot: array [entry_t] of boolean;
  end;

  snoop_t: record
    line: line_t;
    ahead: ahead_t;
  end;

var
  match: array [entry_t] of match_t;
  queue: array [tenant_t] of queue_t;

  request_credits: 0..REQUEST_CREDITS;
  data_credits: 0..DATA_CREDITS;
  tracked_reads: 0..REQUEST_CREDITS;
  tracked_writes: 0..DATA_CREDITS;

  egress_count: 0..EGRESS_DEPTH;
  egress: array [0..EGRESS_DEPTH-1] of request_t;
  notice_count: 0..EGRESS_DEPTH;
  notice: array [0..EGRESS_DEPTH-1] of entry_t;

  tx_count: 0..TX_DEPTH;
  tx: array [0..TX_DEPTH-1] of request_t;
  read_valid: boolean;
  read_stage: request_t;

  pending_count: 0..PENDING_DEPTH;
  pending: array [0..PENDING_DEPTH-1] of pending_t;
  snoop_count: 0..SNOOP_DEPTH;
  snoop: array [0..SNOOP_DEPTH-1] of snoop_t;

  link_reads: 0..REQUEST_CREDITS;
  link_writes: 0..DATA_CREDITS;

-- match table functions

function tenant_of(e: entry_t): tenant_t;
begin
  return e / SHARE;
end;

function entries_used(t: tenant_t): 0..SHARE;
var used: 0..SHARE;
begin
  used := 0;
  for e: entry_t do
    if tenant_of(e) = t & match[e].valid then
      used := used + 1;
    endif;
  endfor;
  return used;
end;

procedure retire(e: entry_t);
begin
  assert match[e].valid "retire of a free match entry";
  match[e].valid := false;
  undefine match[e].line;
  undefine match[e].granted;
  for p: 0..PENDING_DEPTH-1 do
    if p < pending_count then
      pending[p].snapshot[e] := false;
    endif;
  endfor;
end;

function promoted(t: tenant_t): boolean;
begin
  if !PROMOTION then
    return false;
  endif;
  return exists p: 0..PENDING_DEPTH-1 do
    p < pending_count &
    exists e: entry_t do
      tenant_of(e) = t & pending[p].snapshot[e] & !match[e].granted
    endexists
  endexists;
end;

-- grant eligibility

function head_needs_data(t: tenant_t): boolean;
begin
  return queue[t].slot[0].kind = WRITE;
end;

function resources_ok(t: tenant_t): boolean;
var ok: boolean;
begin
  ok := request_credits >= 1;
  if head_needs_data(t) then
    ok := ok & data_credits >= 1;
  endif;
  if !(PROMOTED_CREDITS_ONLY & promoted(t)) then
    ok := ok & egress_count < EGRESS_DEPTH;
  endif;
  return ok;
end;

function eligible(t: tenant_t): boolean;
begin
  if queue[t].count = 0 then
    return false;
  endif;
  if !resources_ok(t) then
    return false;
  endif;
  return t != RATE_ZERO_TENANT | promoted(t);
end;

function promoted_eligible(): boolean;
begin
  return exists t: tenant_t do promoted(t) & eligible(t) endexists;
end;

-- ghost order check
--
-- Each write in flight counts the snoop responses to its line that were
-- already in flight when it was accepted (they may go first), and is pinned
-- by the first one accepted after it. Responses stay in acceptance order, so
-- a pinned write whose count is zero must reach the link before the next
-- response to its line does.

function responses_to(l: line_t): responses_t;
var n: responses_t;
begin
  n := 0;
  for p: 0..PENDING_DEPTH-1 do
    if p < pending_count & pending[p].line = l then
      n := n + 1;
    endif;
  endfor;
  for s: 0..SNOOP_DEPTH-1 do
    if s < snoop_count & snoop[s].line = l then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure pin(var r: request_t; l: line_t);
begin
  if r.kind = WRITE & r.line = l then
    r.pinned := true;
  endif;
end;

procedure pass(var r: request_t; l: line_t);
begin
  if r.kind = WRITE & r.line = l then
    if r.responses_ahead > 0 then
      r.responses_ahead := r.responses_ahead - 1;
    else
      assert !r.pinned "snoop response reached the link before an earlier write to its line";
    endif;
  endif;
end;

procedure pin_all(l: line_t);
begin
  for t: tenant_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[t].count then
        pin(queue[t].slot[i], l);
      endif;
    endfor;
  endfor;
  for i: 0..EGRESS_DEPTH-1 do
    if i < egress_count then
      pin(egress[i], l);
    endif;
  endfor;
  for i: 0..TX_DEPTH-1 do
    if i < tx_count then
      pin(tx[i], l);
    endif;
  endfor;
  if read_valid then
    pin(read_stage, l);
  endif;
end;

procedure pass_all(l: line_t);
begin
  for t: tenant_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[t].count then
        pass(queue[t].slot[i], l);
      endif;
    endfor;
  endfor;
  for i: 0..EGRESS_DEPTH-1 do
    if i < egress_count then
      pass(egress[i], l);
    endif;
  endfor;
  for i: 0..TX_DEPTH-1 do
    if i < tx_count then
      pass(tx[i], l);
    endif;
  endfor;
  if read_valid then
    pass(read_stage, l);
  endif;
end;

-- link side

procedure snoops_advance();
begin
  for s: 0..SNOOP_DEPTH-1 do
    if s < snoop_count & snoop[s].ahead > 0 then
      snoop[s].ahead := snoop[s].ahead - 1;
    endif;
  endfor;
end;

-- The link side takes the stamp as reached when (count - stamp) modulo
-- STAMP_MODULUS is below half the modulus. Here ahead is stamp - count.
function reached(ahead: ahead_t): boolean;
var a: 0..STAMP_MODULUS-1;
begin
  a := ahead % STAMP_MODULUS;
  return a = 0 | a > STAMP_MODULUS / 2;
end;

function snoop_ready(): boolean;
begin
  return snoop_count > 0 & reached(snoop[0].ahead);
end;

function owners(e: entry_t): 0..QUEUE_DEPTH*TENANTS+EGRESS_DEPTH;
var n: 0..QUEUE_DEPTH*TENANTS+EGRESS_DEPTH;
begin
  n := 0;
  for t: tenant_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[t].count & queue[t].slot[i].kind = WRITE then
        if queue[t].slot[i].entry = e then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  for i: 0..EGRESS_DEPTH-1 do
    if i < egress_count & egress[i].kind = WRITE then
      if egress[i].entry = e & !RETIRE_AT_GRANT then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- reset state

startstate "reset"
begin
  for e: entry_t do
    match[e].valid := false;
    undefine match[e].line;
    undefine match[e].granted;
  endfor;
  for t: tenant_t do
    queue[t].count := 0;
    undefine queue[t].slot;
  endfor;
  request_credits := REQUEST_CREDITS;
  data_credits := DATA_CREDITS;
  tracked_reads := 0;
  tracked_writes := 0;
  egress_count := 0;
  undefine egress;
  notice_count := 0;
  undefine notice;
  tx_count := 0;
  undefine tx;
  read_valid := false;
  undefine read_stage;
  pending_count := 0;
  undefine pending;
  snoop_count := 0;
  undefine snoop;
  link_reads := 0;
  link_writes := 0;
end;

-- fabric requests

ruleset t: tenant_t; l: line_t do
  rule "fabric coherent write"
    queue[t].count < QUEUE_DEPTH & entries_used(t) < SHARE
  ==>
  var e: entry_t;
      found: boolean;
      r: request_t;
  begin
    found := false;
    for k: entry_t do
      if !found & tenant_of(k) = t & !match[k].valid then
        e := k;
        found := true;
      endif;
    endfor;
    assert found "coherent write accepted with no free match entry";
    match[e].valid := true;
    match[e].line := l;
    match[e].granted := false;

    undefine r;
    r.kind := WRITE;
    r.tenant := t;
    r.entry := e;
    r.line := l;
    r.has_data := false;
    r.responses_ahead := responses_to(l);
    r.pinned := false;
    queue[t].slot[queue[t].count] := r;
    queue[t].count := queue[t].count + 1;
  end;
endruleset;

-- Only the rate-zero tenant sends reads, so that a write can wait behind them.
rule "fabric read"
  queue[RATE_ZERO_TENANT].count < QUEUE_DEPTH
==>
var r: request_t;
begin
  undefine r;
  r.kind := READ;
  r.tenant := RATE_ZERO_TENANT;
  queue[RATE_ZERO_TENANT].slot[queue[RATE_ZERO_TENANT].count] := r;
  queue[RATE_ZERO_TENANT].count := queue[RATE_ZERO_TENANT].count + 1;
end;

ruleset l: line_t do
  rule "fabric snoop response"
    pending_count < PENDING_DEPTH
  ==>
  begin
    for e: entry_t do
      pending[pending_count].snapshot[e] := match[e].valid & match[e].line = l;
    endfor;
    pending[pending_count].line := l;
    pin_all(l);
    pending_count := pending_count + 1;
  end;
endruleset;

-- grant

ruleset t: tenant_t do
  rule "grant"
    eligible(t) & (promoted(t) | !promoted_eligible())
  ==>
  var r: request_t;
  begin
    r := queue[t].slot[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue[t].count then
        queue[t].slot[i] := queue[t].slot[i+1];
      else
        undefine queue[t].slot[i];
      endif;
    endfor;
    queue[t].count := queue[t].count - 1;

    request_credits := request_credits - 1;
    if r.kind = WRITE then
      data_credits := data_credits - 1;
      tracked_writes := tracked_writes + 1;
      if RETIRE_AT_GRANT then
        retire(r.entry);
      else
        match[r.entry].granted := true;
      endif;
      notice[notice_count] := r.entry;
      notice_count := notice_count + 1;
    else
      tracked_reads := tracked_reads + 1;
    endif;

    assert egress_count < EGRESS_DEPTH "grant into a full egress";
    egress[egress_count] := r;
    egress_count := egress_count + 1;
  end;
endruleset;

-- fabric write data, in notice order

rule "fabric write data"
  notice_count > 0
==>
var id: entry_t;
    found: boolean;
begin
  id := notice[0];
  for i: 0..EGRESS_DEPTH-1 do
    if i + 1 < notice_count then
      notice[i] := notice[i+1];
    else
      undefine notice[i];
    endif;
  endfor;
  notice_count := notice_count - 1;

  found := false;
  for i: 0..EGRESS_DEPTH-1 do
    if !found & i < egress_count then
      if egress[i].kind = WRITE & !egress[i].has_data then
        egress[i].has_data := true;
        egress[i].data := id;
        found := true;
      endif;
    endif;
  endfor;
  assert found "write data with no write waiting for it";
end;

-- egress to transmit FIFO

rule "transmit FIFO write"
  egress_count > 0 & tx_count < TX_DEPTH &
  (egress[0].kind = READ | egress[0].has_data)
==>
var r: request_t;
begin
  r := egress[0];
  for i: 0..EGRESS_DEPTH-1 do
    if i + 1 < egress_count then
      egress[i] := egress[i+1];
    else
      undefine egress[i];
    endif;
  endfor;
  egress_count := egress_count - 1;

  if r.kind = WRITE then
    assert r.data = r.entry "write merged with the data of another write";
    if !RETIRE_AT_GRANT then
      retire(r.entry);
    endif;
  endif;
  tx[tx_count] := r;
  tx_count := tx_count + 1;
end;

-- snoop response leaves the pending buffer

rule "snoop FIFO write"
  pending_count > 0 & snoop_count < SNOOP_DEPTH &
  forall e: entry_t do !pending[0].snapshot[e] endforall
==>
begin
  snoop[snoop_count].line := pending[0].line;
  if STAMP_AT_READ then
    snoop[snoop_count].ahead := tx_count;
  else
    snoop[snoop_count].ahead := tx_count + (read_valid ? 1 : 0);
  endif;
  snoop_count := snoop_count + 1;

  for p: 0..PENDING_DEPTH-1 do
    if p + 1 < pending_count then
      pending[p] := pending[p+1];
    else
      undefine pending[p];
    endif;
  endfor;
  pending_count := pending_count - 1;
end;

-- link side: FIFO read, then output

rule "link reads transmit FIFO"
  tx_count > 0 & !read_valid
==>
begin
  read_stage := tx[0];
  read_valid := true;
  for i: 0..TX_DEPTH-1 do
    if i + 1 < tx_count then
      tx[i] := tx[i+1];
    else
      undefine tx[i];
    endif;
  endfor;
  tx_count := tx_count - 1;
  if STAMP_AT_READ then
    snoops_advance();
  endif;
end;

rule "link sends request"
  read_valid & !snoop_ready()
==>
begin
  if read_stage.kind = WRITE then
    assert read_stage.data = read_stage.entry "write sent with the data of another write";
    link_writes := link_writes + 1;
  else
    link_reads := link_reads + 1;
  endif;
  read_valid := false;
  undefine read_stage;
  if !STAMP_AT_READ then
    snoops_advance();
  endif;
end;

rule "link sends snoop response"
  snoop_ready()
==>
begin
  pass_all(snoop[0].line);
  for s: 0..SNOOP_DEPTH-1 do
    if s + 1 < snoop_count then
      snoop[s] := snoop[s+1];
    else
      undefine snoop[s];
    endif;
  endfor;
  snoop_count := snoop_count - 1;
end;

-- link responses return credits

rule "link read completion"
  link_reads > 0
==>
begin
  link_reads := link_reads - 1;
  assert tracked_reads > 0 "read completion with no read outstanding";
  tracked_reads := tracked_reads - 1;
  assert request_credits < REQUEST_CREDITS "request credit returned beyond the pool";
  request_credits := request_credits + 1;
end;

rule "link write completion"
  link_writes > 0
==>
begin
  link_writes := link_writes - 1;
  assert tracked_writes > 0 "write completion with no write outstanding";
  tracked_writes := tracked_writes - 1;
  assert request_credits < REQUEST_CREDITS "request credit returned beyond the pool";
  request_credits := request_credits + 1;
  assert data_credits < DATA_CREDITS "data credit returned beyond the pool";
  data_credits := data_credits + 1;
end;

-- ownership

invariant "request credits conserved"
  request_credits + tracked_reads + tracked_writes = REQUEST_CREDITS;

invariant "data credits conserved"
  data_credits + tracked_writes = DATA_CREDITS;

invariant "snapshot bits name valid entries"
  forall p: 0..PENDING_DEPTH-1 do
    p < pending_count ->
      forall e: entry_t do pending[p].snapshot[e] -> match[e].valid endforall
  endforall;

invariant "match entry owned by exactly its write"
  forall e: entry_t do
    owners(e) = (match[e].valid ? 1 : 0)
  endforall;

-- progress

liveness "snoop responses and tenant 0 requests reach the link"
  pending_count = 0 & snoop_count = 0 &
  queue[0].count = 0 &
  forall i: 0..EGRESS_DEPTH-1 do i < egress_count -> egress[i].tenant != 0 endforall &
  forall i: 0..TX_DEPTH-1 do i < tx_count -> tx[i].tenant != 0 endforall &
  (read_valid -> read_stage.tenant != 0);

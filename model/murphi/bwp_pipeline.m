-- Snoop response ordering of BAYBERRY-BWP, cycle by cycle

const
  TENANTS: 2;
  LINES: 2;
  SHARE: 1;
  ENTRIES: 2;
  QUEUE_DEPTH: 2;
  EGRESS_DEPTH: 2;
  TX_DEPTH: 2;
  PENDING_DEPTH: 1;
  SNOOP_DEPTH: 2;
  REQUEST_CREDITS: 2;
  DATA_CREDITS: 2;
  TAGS: 2;
  NO_TENANT: 2;
  BUBBLE_LIMIT: 3;

  -- Only this tenant sends reads, so that a write can wait behind a read.
  READ_TENANT: 1;

  -- rejected alternatives, switched on by the make fragment
  ONE_FLAG_ONLY: false;
  SNAPSHOT_INPUT_BYPASS: true;
  SNAPSHOT_RETIRE_MASK: true;
  READY_COUNTS_INPUT: true;
  LEAVE_IN_RETIRE_CYCLE: false;
  PROMOTED_CREDITS_ONLY: false;

  -- fault that shows the data check at work
  BEAT_TO_YOUNGEST_WRITE: false;

type
  tenant_t: 0..TENANTS-1;
  grant_t: 0..TENANTS;
  line_t: scalarset(LINES);
  entry_t: 0..ENTRIES-1;
  kind_t: enum { READ, WRITE };
  responses_t: 0..PENDING_DEPTH+SNOOP_DEPTH+2;
  ahead_t: 0..TX_DEPTH;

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

  flags_t: record
    one: boolean;
    two: boolean;
  end;

  output_kind_t: enum { IDLE, REQUEST, SNOOP };

  block_t: record
    -- fabric side input registers
    cache_valid: boolean;
    cache: request_t;
    snoop_valid: boolean;
    snoop_line: line_t;
    cache_ready: array [tenant_t] of boolean;
    snoop_ready: boolean;

    -- match table, queues and scheduler
    match: array [entry_t] of match_t;
    queue: array [tenant_t] of queue_t;
    queue_flags: array [tenant_t] of flags_t;
    promoted: array [tenant_t] of boolean;
    last_grant: grant_t;

    -- shared resources
    request_credits: 0..REQUEST_CREDITS;
    data_credits: 0..DATA_CREDITS;
    tags: 0..TAGS;
    egress_space: 0..EGRESS_DEPTH;
    request_flags: flags_t;
    data_flags: flags_t;
    tag_flags: flags_t;
    egress_flags: flags_t;

    -- grant pipeline and egress
    header_valid: boolean;
    header: request_t;
    egress_count: 0..EGRESS_DEPTH;
    egress: array [0..EGRESS_DEPTH-1] of request_t;

    -- snoop path
    pending_count: 0..PENDING_DEPTH;
    pending: array [0..PENDING_DEPTH-1] of pending_t;
    snoop_count: 0..SNOOP_DEPTH;
    snoop: array [0..SNOOP_DEPTH-1] of snoop_t;

    -- transmit FIFO and link side
    tx_count: 0..TX_DEPTH;
    tx: array [0..TX_DEPTH-1] of request_t;
    output: output_kind_t;
    output_request: request_t;
    output_line: line_t;

    -- requests holding a tag
    tracked_reads: 0..REQUEST_CREDITS;
    tracked_writes: 0..DATA_CREDITS;
  end;

var
  b: block_t;

  -- fabric model and drain check
  notice_count: 0..EGRESS_DEPTH;
  notice: array [0..EGRESS_DEPTH-1] of entry_t;
  drain: boolean;
  bubbles: 0..BUBBLE_LIMIT;

-- common functions

function tenant_of(e: entry_t): tenant_t;
begin
  return e / SHARE;
end;

function flags_of(count: 0..7): flags_t;
var f: flags_t;
begin
  f.one := count >= 1;
  f.two := count >= 2;
  return f;
end;

-- Flag offered to this cycle's pick: the at-least-two flag when last
-- cycle's grant drew on the resource, whose counter has not seen it yet.
function offered(f: flags_t; used_last: boolean): boolean;
begin
  if used_last & !ONE_FLAG_ONLY then
    return f.two;
  endif;
  return f.one;
end;

function entries_used(t: tenant_t): 0..SHARE;
var n: 0..SHARE;
begin
  n := 0;
  for e: entry_t do
    if tenant_of(e) = t & b.match[e].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- ghost order check, as in the message model, over every place a write or
-- a snoop response can be

function responses_to(l: line_t): responses_t;
var n: responses_t;
begin
  n := 0;
  if b.snoop_valid then
    if b.snoop_line = l then n := n + 1; endif;
  endif;
  for p: 0..PENDING_DEPTH-1 do
    if p < b.pending_count then
      if b.pending[p].line = l then n := n + 1; endif;
    endif;
  endfor;
  for s: 0..SNOOP_DEPTH-1 do
    if s < b.snoop_count then
      if b.snoop[s].line = l then n := n + 1; endif;
    endif;
  endfor;
  if b.output = SNOOP then
    if b.output_line = l then n := n + 1; endif;
  endif;
  return n;
end;

procedure pin(var r: request_t; l: line_t);
begin
  if r.kind = WRITE then
    if r.line = l then
      r.pinned := true;
    endif;
  endif;
end;

procedure pass(var r: request_t; l: line_t);
begin
  if r.kind = WRITE then
    if r.line = l then
      if r.responses_ahead > 0 then
        r.responses_ahead := r.responses_ahead - 1;
      else
        assert !r.pinned "snoop response reached the link before an earlier write to its line";
      endif;
    endif;
  endif;
end;

procedure pin_all(l: line_t);
begin
  if b.cache_valid then pin(b.cache, l); endif;
  for t: tenant_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < b.queue[t].count then pin(b.queue[t].slot[i], l); endif;
    endfor;
  endfor;
  if b.header_valid then pin(b.header, l); endif;
  for i: 0..EGRESS_DEPTH-1 do
    if i < b.egress_count then pin(b.egress[i], l); endif;
  endfor;
  for i: 0..TX_DEPTH-1 do
    if i < b.tx_count then pin(b.tx[i], l); endif;
  endfor;
  if b.output = REQUEST then pin(b.output_request, l); endif;
end;

procedure pass_all(l: line_t);
begin
  if b.cache_valid then pass(b.cache, l); endif;
  for t: tenant_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < b.queue[t].count then pass(b.queue[t].slot[i], l); endif;
    endfor;
  endfor;
  if b.header_valid then pass(b.header, l); endif;
  for i: 0..EGRESS_DEPTH-1 do
    if i < b.egress_count then pass(b.egress[i], l); endif;
  endfor;
  for i: 0..TX_DEPTH-1 do
    if i < b.tx_count then pass(b.tx[i], l); endif;
  endfor;
end;

function owners(e: entry_t): 0..TENANTS*QUEUE_DEPTH+EGRESS_DEPTH+1;
var n: 0..TENANTS*QUEUE_DEPTH+EGRESS_DEPTH+1;
begin
  n := 0;
  for t: tenant_t do
    for i: 0..QUEUE_DEPTH-1 do
      if i < b.queue[t].count then
        if b.queue[t].slot[i].kind = WRITE then
          if b.queue[t].slot[i].entry = e then n := n + 1; endif;
        endif;
      endif;
    endfor;
  endfor;
  if b.header_valid then
    if b.header.kind = WRITE then
      if b.header.entry = e then n := n + 1; endif;
    endif;
  endif;
  for i: 0..EGRESS_DEPTH-1 do
    if i < b.egress_count then
      if b.egress[i].kind = WRITE then
        if b.egress[i].entry = e then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function drained(): boolean;
begin
  return !b.cache_valid & !b.snoop_valid &
         (forall t: tenant_t do b.queue[t].count = 0 endforall) &
         !b.header_valid & b.egress_count = 0 &
         b.pending_count = 0 & b.snoop_count = 0 &
         b.tx_count = 0 & b.output = IDLE;
end;

-- reset state

startstate "reset"
begin
  undefine b;
  b.cache_valid := false;
  b.snoop_valid := false;
  for t: tenant_t do
    b.cache_ready[t] := true;
    b.queue[t].count := 0;
    b.queue_flags[t].one := false;
    b.queue_flags[t].two := false;
    b.promoted[t] := false;
  endfor;
  b.snoop_ready := true;
  for e: entry_t do
    b.match[e].valid := false;
  endfor;
  b.last_grant := NO_TENANT;

  b.request_credits := REQUEST_CREDITS;
  b.data_credits := DATA_CREDITS;
  b.tags := TAGS;
  b.egress_space := EGRESS_DEPTH;
  b.request_flags := flags_of(REQUEST_CREDITS);
  b.data_flags := flags_of(DATA_CREDITS);
  b.tag_flags := flags_of(TAGS);
  b.egress_flags := flags_of(EGRESS_DEPTH);

  b.header_valid := false;
  b.egress_count := 0;
  b.pending_count := 0;
  b.snoop_count := 0;
  b.tx_count := 0;
  b.output := IDLE;
  b.tracked_reads := 0;
  b.tracked_writes := 0;

  notice_count := 0;
  undefine notice;
  drain := false;
  bubbles := 0;
end;

-- core clock edge
--
-- Every register is computed from its value before the edge, held in o.
-- Inputs: a CXL.cache header (none, a write of tenant t to line l, or a
-- read of READ_TENANT), a snoop response to line sl, a write data beat, and
-- the queue that the round robin and the quotas offer this cycle.

procedure core_edge(header: 0..2; t: tenant_t; l: line_t;
                    snoop_in: boolean; sl: line_t;
                    beat: boolean; pick: grant_t);
var o: block_t;
    r: request_t;
    g: grant_t;
    eligible: array [tenant_t] of boolean;
    any_promoted: boolean;
    retiring: array [entry_t] of boolean;
    allocated: boolean;
    new_entry: entry_t;
    found: boolean;
    target: 0..EGRESS_DEPTH-1;
    popped: boolean;
    leave: boolean;
    used_write: boolean;
    n: 0..7;
begin
  o := b;
  for e: entry_t do
    retiring[e] := false;
  endfor;

  -- grant
  used_write := false;
  if o.header_valid then
    used_write := o.header.kind = WRITE;
  endif;
  any_promoted := false;
  for q: tenant_t do
    eligible[q] := false;
    if o.last_grant = q then
      eligible[q] := o.queue_flags[q].two;
    else
      eligible[q] := o.queue_flags[q].one;
    endif;
    if eligible[q] then
      assert o.queue[q].count > 0 "grant offered from an empty queue";
      r := o.queue[q].slot[0];
      eligible[q] := offered(o.request_flags, o.header_valid);
      if r.kind = WRITE then
        eligible[q] := eligible[q] & offered(o.data_flags, used_write);
      endif;
      if !(PROMOTED_CREDITS_ONLY & o.promoted[q]) then
        eligible[q] := eligible[q] &
                       offered(o.tag_flags, o.header_valid) &
                       offered(o.egress_flags, o.header_valid);
      endif;
    endif;
    if eligible[q] & o.promoted[q] then
      any_promoted := true;
    endif;
  endfor;

  g := NO_TENANT;
  for q: tenant_t do
    if eligible[q] & (any_promoted -> o.promoted[q]) & (any_promoted | pick != NO_TENANT) then
      if g = NO_TENANT | q = pick then
        g := q;
      endif;
    endif;
  endfor;

  if g != NO_TENANT then
    r := o.queue[g].slot[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < o.queue[g].count then
        b.queue[g].slot[i] := o.queue[g].slot[i+1];
      else
        undefine b.queue[g].slot[i];
      endif;
    endfor;
    b.queue[g].count := o.queue[g].count - 1;
    if r.kind = WRITE then
      b.match[r.entry].granted := true;
    endif;
    b.header := r;
    b.header_valid := true;
  else
    b.header_valid := false;
    undefine b.header;
  endif;
  b.last_grant := g;

  -- egress to transmit FIFO, in grant order
  popped := false;
  if o.egress_count > 0 & o.tx_count < TX_DEPTH then
    r := o.egress[0];
    if r.kind = READ | r.has_data then
      popped := true;
      for i: 0..EGRESS_DEPTH-1 do
        if i + 1 < o.egress_count then
          b.egress[i] := o.egress[i+1];
        else
          undefine b.egress[i];
        endif;
      endfor;
      b.egress_count := o.egress_count - 1;
      if r.kind = WRITE then
        assert r.data = r.entry "write merged with the data of another write";
        retiring[r.entry] := true;
        b.match[r.entry].valid := false;
        undefine b.match[r.entry].line;
        undefine b.match[r.entry].granted;
      endif;
      b.tx[b.tx_count] := r;
      b.tx_count := b.tx_count + 1;
    endif;
  endif;

  -- fabric data beat, in notice order, into the oldest write waiting for it
  if beat then
    found := false;
    for i: 0..EGRESS_DEPTH-1 do
      if (!found | BEAT_TO_YOUNGEST_WRITE) & i < b.egress_count then
        if b.egress[i].kind = WRITE & !b.egress[i].has_data then
          found := true;
          target := i;
        endif;
      endif;
    endfor;
    if found then
      b.egress[target].has_data := true;
      b.egress[target].data := notice[0];
    endif;
    assert found "write data with no write waiting for it";
    for i: 0..EGRESS_DEPTH-1 do
      if i + 1 < notice_count then
        notice[i] := notice[i+1];
      else
        undefine notice[i];
      endif;
    endfor;
    notice_count := notice_count - 1;
  endif;

  -- granted header into the egress, notice to the fabric
  assert o.request_credits >= (o.header_valid ? 1 : 0) "request credit pool below zero";
  assert o.data_credits >= (used_write ? 1 : 0) "data credit pool below zero";
  assert o.tags >= (o.header_valid ? 1 : 0) "no free tag for a granted request";
  assert o.egress_space >= (o.header_valid ? 1 : 0) "egress space below zero";
  if o.header_valid then
    assert b.egress_count < EGRESS_DEPTH "grant into a full egress";
    b.egress[b.egress_count] := o.header;
    b.egress_count := b.egress_count + 1;
    if o.header.kind = WRITE then
      b.tracked_writes := b.tracked_writes + 1;
      notice[notice_count] := o.header.entry;
      notice_count := notice_count + 1;
    else
      b.tracked_reads := b.tracked_reads + 1;
    endif;
  endif;

  -- counters take last cycle's grant
  n := o.request_credits - (o.header_valid ? 1 : 0);
  b.request_flags := flags_of(n);
  b.request_credits := b.request_credits - (o.header_valid ? 1 : 0);

  n := o.data_credits - (used_write ? 1 : 0);
  b.data_flags := flags_of(n);
  b.data_credits := b.data_credits - (used_write ? 1 : 0);

  n := o.tags - (o.header_valid ? 1 : 0);
  b.tag_flags := flags_of(n);
  b.tags := b.tags - (o.header_valid ? 1 : 0);

  n := o.egress_space - (o.header_valid ? 1 : 0);
  b.egress_flags := flags_of(n);
  if popped then
    n := n + 1;
  endif;
  b.egress_space := n;

  -- input register: match entry for a coherent write, then enqueue
  allocated := false;
  if o.cache_valid then
    r := o.cache;
    if r.kind = WRITE then
      found := false;
      for e: entry_t do
        if !found & tenant_of(e) = r.tenant & !o.match[e].valid then
          new_entry := e;
          found := true;
        endif;
      endfor;
      assert found "coherent write accepted with no free match entry";
      allocated := true;
      b.match[new_entry].valid := true;
      b.match[new_entry].line := r.line;
      b.match[new_entry].granted := false;
      r.entry := new_entry;
    endif;
    assert b.queue[r.tenant].count < QUEUE_DEPTH "header queue overflow";
    b.queue[r.tenant].slot[b.queue[r.tenant].count] := r;
    b.queue[r.tenant].count := b.queue[r.tenant].count + 1;
    b.cache_valid := false;
    undefine b.cache;
  endif;

  -- pending head into the snoop FIFO, stamped with the transmit FIFO write
  -- index before this edge
  if o.pending_count > 0 & o.snoop_count < SNOOP_DEPTH then
    if LEAVE_IN_RETIRE_CYCLE then
      leave := forall e: entry_t do !o.pending[0].snapshot[e] | retiring[e] endforall;
    else
      leave := forall e: entry_t do !o.pending[0].snapshot[e] endforall;
    endif;
    if leave then
      b.snoop[b.snoop_count].line := o.pending[0].line;
      b.snoop[b.snoop_count].ahead := o.tx_count;
      b.snoop_count := b.snoop_count + 1;
      for p: 0..PENDING_DEPTH-1 do
        if p + 1 < o.pending_count then
          b.pending[p] := o.pending[p+1];
        else
          undefine b.pending[p];
        endif;
      endfor;
      b.pending_count := o.pending_count - 1;
    endif;
  endif;

  for p: 0..PENDING_DEPTH-1 do
    if p < b.pending_count then
      for e: entry_t do
        if retiring[e] then
          b.pending[p].snapshot[e] := false;
        endif;
      endfor;
    endif;
  endfor;

  -- snapshot of the snoop response in its input register
  if o.snoop_valid then
    assert b.pending_count < PENDING_DEPTH "pending buffer overflow";
    for e: entry_t do
      b.pending[b.pending_count].snapshot[e] := false;
      if o.match[e].valid then
        if o.match[e].line = o.snoop_line & !(SNAPSHOT_RETIRE_MASK & retiring[e]) then
          b.pending[b.pending_count].snapshot[e] := true;
        endif;
      endif;
    endfor;
    if SNAPSHOT_INPUT_BYPASS & allocated then
      if o.cache.line = o.snoop_line then
        b.pending[b.pending_count].snapshot[new_entry] := true;
      endif;
    endif;
    b.pending[b.pending_count].line := o.snoop_line;
    b.pending_count := b.pending_count + 1;
    b.snoop_valid := false;
    undefine b.snoop_line;
  endif;

  -- promotion and queue flags for the next cycle
  for q: tenant_t do
    b.promoted[q] := exists p: 0..PENDING_DEPTH-1 do
      p < b.pending_count &
      exists e: entry_t do
        tenant_of(e) = q & b.pending[p].snapshot[e] &
        b.match[e].valid & !b.match[e].granted
      endexists
    endexists;
    n := b.queue[q].count + (g = q ? 1 : 0);
    b.queue_flags[q] := flags_of(n);
  endfor;

  -- fabric pins: the write is ordered ahead of a snoop response at the
  -- same edge
  assert !b.cache_valid & !b.snoop_valid "input register not emptied";
  if header != 0 then
    undefine r;
    r.tenant := t;
    if header = 1 then
      r.kind := WRITE;
      r.line := l;
      r.has_data := false;
      r.responses_ahead := responses_to(l);
      r.pinned := false;
    else
      r.kind := READ;
    endif;
    b.cache := r;
    b.cache_valid := true;
  endif;

  if snoop_in then
    b.snoop_valid := true;
    b.snoop_line := sl;
    pin_all(sl);
  endif;

  -- registered ready bits count what is already in the input registers
  for q: tenant_t do
    n := entries_used(q);
    if READY_COUNTS_INPUT & b.cache_valid then
      if b.cache.tenant = q & b.cache.kind = WRITE then
        n := n + 1;
      endif;
    endif;
    b.cache_ready[q] := n < SHARE;
    n := b.queue[q].count;
    if b.cache_valid then
      if b.cache.tenant = q then
        n := n + 1;
      endif;
    endif;
    b.cache_ready[q] := b.cache_ready[q] & n < QUEUE_DEPTH;
  endfor;
  b.snoop_ready := b.pending_count + (b.snoop_valid ? 1 : 0) < PENDING_DEPTH;
end;

-- link clock edge
--
-- The link side reads the transmit FIFO straight into the output register.
-- A stamp is kept as the number of words still to be read before it. The
-- link answers a request as it takes it, so its credits and tag return
-- between two core edges.

procedure link_edge(ready: boolean);
var loaded: boolean;
begin
  if b.output != IDLE & ready then
    if b.output = REQUEST then
      if b.output_request.kind = WRITE then
        assert b.output_request.data = b.output_request.entry "write sent with the data of another write";
        assert b.tracked_writes > 0 "write completion with no write outstanding";
        b.tracked_writes := b.tracked_writes - 1;
        assert b.data_credits < DATA_CREDITS "data credit returned beyond the pool";
        b.data_credits := b.data_credits + 1;
      else
        assert b.tracked_reads > 0 "read completion with no read outstanding";
        b.tracked_reads := b.tracked_reads - 1;
      endif;
      assert b.request_credits < REQUEST_CREDITS "request credit returned beyond the pool";
      b.request_credits := b.request_credits + 1;
      assert b.tags < TAGS "tag freed twice";
      b.tags := b.tags + 1;
    else
      pass_all(b.output_line);
    endif;
    b.output := IDLE;
    undefine b.output_request;
    undefine b.output_line;
  endif;

  -- merge: a snoop response whose stamp is reached goes first
  if b.output = IDLE then
    loaded := false;
    if b.snoop_count > 0 then
      if b.snoop[0].ahead = 0 then
        b.output := SNOOP;
        b.output_line := b.snoop[0].line;
        for s: 0..SNOOP_DEPTH-1 do
          if s + 1 < b.snoop_count then
            b.snoop[s] := b.snoop[s+1];
          else
            undefine b.snoop[s];
          endif;
        endfor;
        b.snoop_count := b.snoop_count - 1;
        loaded := true;
      endif;
    endif;
    if !loaded & b.tx_count > 0 then
      b.output := REQUEST;
      b.output_request := b.tx[0];
      for i: 0..TX_DEPTH-1 do
        if i + 1 < b.tx_count then
          b.tx[i] := b.tx[i+1];
        else
          undefine b.tx[i];
        endif;
      endfor;
      b.tx_count := b.tx_count - 1;
      for s: 0..SNOOP_DEPTH-1 do
        if s < b.snoop_count then
          if b.snoop[s].ahead > 0 then
            b.snoop[s].ahead := b.snoop[s].ahead - 1;
          endif;
        endif;
      endfor;
    endif;
  endif;
end;

-- progress measure for the drain check: every request and response weighs
-- its distance from the link, and a write still waiting for data one more

function weight(r: request_t; stage: 0..8): 0..9;
begin
  if r.kind = WRITE & stage = 3 then
    if !r.has_data then
      return stage + 1;
    endif;
  endif;
  return stage;
end;

function potential(): 0..255;
var n: 0..255;
begin
  n := 0;
  if b.cache_valid then n := n + 6; endif;
  for q: tenant_t do
    n := n + 5 * b.queue[q].count;
  endfor;
  if b.header_valid then n := n + 4; endif;
  for i: 0..EGRESS_DEPTH-1 do
    if i < b.egress_count then n := n + weight(b.egress[i], 3); endif;
  endfor;
  n := n + 2 * b.tx_count;
  if b.output != IDLE then n := n + 1; endif;
  if b.snoop_valid then n := n + 6; endif;
  n := n + 5 * b.pending_count + 3 * b.snoop_count;
  return n;
end;

-- normal operation: core and link edges in any order

ruleset header: 0..2; t: tenant_t; l: line_t;
        snoop_in: boolean; sl: line_t;
        beat: boolean; pick: grant_t do
rule "core cycle"
  !drain &
  (header = 0 -> t = 0) &
  (header = 2 -> t = READ_TENANT) &
  (header != 1 -> l = sl) &
  (!snoop_in -> sl = l) &
  (header != 0 -> b.cache_ready[t]) &
  (snoop_in -> b.snoop_ready) &
  (beat -> notice_count > 0)
==>
begin
  core_edge(header, t, l, snoop_in, sl, beat, pick);
end;
endruleset;

ruleset ready: boolean do
rule "link cycle"
  !drain & (b.output != IDLE | b.tx_count > 0 | b.snoop_count > 0)
==>
begin
  link_edge(ready);
end;
endruleset;

-- drain: from any state the fabric stops sending, returns data at once and
-- the link is always ready. Each step is one core edge then one link edge.
-- The block must empty, and may go at most BUBBLE_LIMIT steps without
-- moving anything.

rule "start drain"
  !drain & !drained()
==>
begin
  drain := true;
  bubbles := 0;
end;

ruleset dl: line_t do
rule "drain step"
  drain & !drained()
==>
var before: 0..255;
    after: 0..255;
begin
  before := potential();
  core_edge(0, 0, dl, false, dl, notice_count > 0, 0);
  link_edge(true);
  after := potential();
  assert after <= before "drain step moved work away from the link";
  if after < before then
    bubbles := 0;
  else
    assert bubbles < BUBBLE_LIMIT "block stopped making progress while draining";
    bubbles := bubbles + 1;
  endif;
end;
endruleset;

rule "end drain"
  drain & drained()
==>
begin
  drain := false;
  bubbles := 0;
end;

-- ownership

invariant "match entry owned by exactly its write"
  forall e: entry_t do
    owners(e) = (b.match[e].valid ? 1 : 0)
  endforall;

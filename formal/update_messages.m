-- Hitless updates, message model

const
  LOOKUPS: 2;
  WORDS: 2;
  VERSIONS: 5;
  UNWRITTEN: VERSIONS;
  CMD_DEPTH: 2;
  REQ_DEPTH: 4;
  RET_DEPTH: 4;
  SCRIPT_LENGTH: 7;
  SRAM_RESETS: 1;

  -- Planted protocol bug, set by formal/run_models.sh for the negative runs:
  -- 1 publish without the second-pass wait, 2 fence without the drain,
  -- 3 scrub write-back never dropped, 4 no replay after an SRAM reset,
  -- 5 on-chip write not held for SRAM acknowledges, 6 SRAM reset keeps
  -- the acknowledge count but loses the queued writes, 7 pending write-back
  -- not cancelled by a host write, 8 granted write-back issued after its
  -- cancel, 9 on-chip write applied while a second pass is pending.
  PLANT: 0;

type
  word_t: 0..WORDS-1;
  version_t: 0..VERSIONS-1;
  stamp_t: 0..VERSIONS;
  lookup_t: 0..LOOKUPS-1;
  gen_t: 0..1;
  count_t: 0..LOOKUPS+1;
  pc_t: 0..SCRIPT_LENGTH;

  target_t: enum { T_DEFAULT, T_POINTER, T_SRAM, T_FENCE };
  cmd_t: record
    target: target_t;
    word: word_t;
    stamp: stamp_t;
    publish: boolean;
  end;

  req_kind_t: enum { RQ_WRITE, RQ_READ, RQ_SCRUB };
  req_t: record
    kind: req_kind_t;
    word: word_t;
    stamp: stamp_t;
    publish: boolean;
    lookup: lookup_t;
  end;

  ret_kind_t: enum { RT_ACK, RT_DATA, RT_SCRUB_DONE };
  ret_t: record
    kind: ret_kind_t;
    lookup: lookup_t;
    stamp: stamp_t;
  end;

  phase_t: enum { L_IDLE, L_PASS1, L_RECIRC, L_TAIL, L_WAIT };
  lookup_rec_t: record
    phase: phase_t;
    gen: gen_t;
    issued_in: version_t;
    dflt: stamp_t;
    ptr: stamp_t;
    word: word_t;
  end;

  scrub_phase_t: enum { S_IDLE, S_QUEUED };
  scrub_state_t: enum { SC_IDLE, SC_READ, SC_PENDING };
  grant_t: enum { G_NONE, G_HEAD, G_WRITEBACK };

var
  -- host and command queue
  host_pc: pc_t;
  cmd_queue: array [0..CMD_DEPTH-1] of cmd_t;
  cmd_count: 0..CMD_DEPTH;

  -- update engine
  gen: gen_t;
  in_flight: array [gen_t] of count_t;
  passing: array [gen_t] of count_t;
  draining: boolean;
  fence_done: 0..1;
  unacked: array [0..REQ_DEPTH-1] of req_t;
  unacked_count: 0..REQ_DEPTH;

  -- on-chip table
  dflt_stamp: stamp_t;
  ptr_word: word_t;
  ptr_stamp: stamp_t;

  -- lookups and scrubber
  lookup: array [lookup_t] of lookup_rec_t;
  scrub_phase: scrub_phase_t;
  scrub_gen: gen_t;

  -- crossing FIFOs
  req_queue: array [0..REQ_DEPTH-1] of req_t;
  req_count: 0..REQ_DEPTH;
  ret_queue: array [0..RET_DEPTH-1] of ret_t;
  ret_count: 0..RET_DEPTH;

  -- SRAM controller
  sram: array [word_t] of stamp_t;
  host_last: array [word_t] of stamp_t;
  grant: grant_t;
  scrub_state: scrub_state_t;
  scrub_word: word_t;
  scrub_snapshot: stamp_t;
  scrub_hit: boolean;
  resets_left: 0..SRAM_RESETS;

  -- ghost state
  published: version_t;

-- Host script
function script(pc: pc_t): cmd_t;
var c: cmd_t;
begin
  undefine c;
  c.publish := false;
  c.word := 0;
  c.stamp := 0;
  switch pc
  case 0: c.target := T_DEFAULT; c.stamp := 1; c.publish := true;
  case 1: c.target := T_SRAM; c.word := 1; c.stamp := 2;
  case 2: c.target := T_POINTER; c.word := 1; c.stamp := 2; c.publish := true;
  case 3: c.target := T_FENCE;
  case 4: c.target := T_SRAM; c.word := 0; c.stamp := 3;
  case 5: c.target := T_POINTER; c.word := 0; c.stamp := 3; c.publish := true;
  case 6: c.target := T_SRAM; c.word := 0; c.stamp := 4; c.publish := true;
  else error "script read past its end";
  end;
  return c;
end;

-- Table versions of the script
function expect_default(v: version_t): stamp_t;
begin
  if v = 0 then return 0; else return 1; end;
end;

function expect_pointer(v: version_t): stamp_t;
begin
  switch v
  case 0, 1: return 0;
  case 2: return 2;
  else return 3;
  end;
end;

function expect_word(v: version_t): word_t;
begin
  if v = 2 then return 1; else return 0; end;
end;

function expect_tail(v: version_t): stamp_t;
begin
  switch v
  case 0, 1: return 0;
  case 2: return 2;
  case 3: return 3;
  else return 4;
  end;
end;

function owned(l: lookup_rec_t; data: stamp_t): boolean;
begin
  return exists v: version_t do
    expect_pointer(v) = l.ptr & expect_word(v) = l.word & expect_tail(v) = data
  end;
end;

function consistent(l: lookup_rec_t; data: stamp_t): boolean;
begin
  return exists v: version_t do
    l.issued_in <= v & v <= published
    & l.dflt = expect_default(v) & l.ptr = expect_pointer(v) & data = expect_tail(v)
  end;
end;

function holders(g: gen_t): count_t;
var n: count_t;
begin
  n := 0;
  for l: lookup_t do
    if lookup[l].phase != L_IDLE then
      if lookup[l].gen = g then n := n + 1; end;
    end;
  end;
  if scrub_phase != S_IDLE then
    if scrub_gen = g then n := n + 1; end;
  end;
  return n;
end;

function first_passes(g: gen_t): count_t;
var n: count_t;
begin
  n := 0;
  for l: lookup_t do
    if lookup[l].phase = L_PASS1 then
      if lookup[l].gen = g then n := n + 1; end;
    end;
  end;
  return n;
end;

-- On-chip publish wait. This model has no registers, so a pass leaves the
-- count in the step in which its first pass ends and the wait is for zero.
function publish_may_issue(): boolean;
begin
  return passing[1 - gen] = 0 | PLANT = 1;
end;

-- A write slot needs both lanes free of second passes
function recirc_idle(): boolean;
begin
  return forall l: lookup_t do lookup[l].phase != L_RECIRC end;
end;

-- Grant for the next controller cycle, from the state before this cycle's
-- access. A write-back goes ahead of the request FIFO, as in the controller.
function decide(): grant_t;
begin
  if scrub_state = SC_PENDING & grant != G_WRITEBACK then
    return G_WRITEBACK;
  end;
  if req_count > (grant = G_HEAD ? 1 : 0) then
    return G_HEAD;
  end;
  return G_NONE;
end;

-- FIFO functions
procedure push_req(r: req_t);
begin
  assert req_count < REQ_DEPTH "request FIFO overflow";
  req_queue[req_count] := r;
  req_count := req_count + 1;
end;

procedure pop_req();
begin
  for i := 0 to REQ_DEPTH-2 do
    if i + 1 < req_count then req_queue[i] := req_queue[i+1]; end;
  end;
  req_count := req_count - 1;
  undefine req_queue[req_count];
end;

procedure push_ret(kind: ret_kind_t; l: lookup_t; s: stamp_t);
var a: ret_t;
begin
  assert ret_count < RET_DEPTH "return FIFO overflow";
  a.kind := kind;
  a.lookup := l;
  a.stamp := s;
  ret_queue[ret_count] := a;
  ret_count := ret_count + 1;
end;

procedure pop_ret();
begin
  for i := 0 to RET_DEPTH-2 do
    if i + 1 < ret_count then ret_queue[i] := ret_queue[i+1]; end;
  end;
  ret_count := ret_count - 1;
  undefine ret_queue[ret_count];
end;

procedure pop_cmd();
begin
  for i := 0 to CMD_DEPTH-2 do
    if i + 1 < cmd_count then cmd_queue[i] := cmd_queue[i+1]; end;
  end;
  cmd_count := cmd_count - 1;
  undefine cmd_queue[cmd_count];
end;

procedure pop_unacked();
begin
  for i := 0 to REQ_DEPTH-2 do
    if i + 1 < unacked_count then unacked[i] := unacked[i+1]; end;
  end;
  unacked_count := unacked_count - 1;
  undefine unacked[unacked_count];
end;

procedure leave(l: lookup_t);
begin
  in_flight[lookup[l].gen] := in_flight[lookup[l].gen] - 1;
  undefine lookup[l];
  lookup[l].phase := L_IDLE;
end;

procedure scrub_leave();
begin
  in_flight[scrub_gen] := in_flight[scrub_gen] - 1;
  undefine scrub_gen;
  scrub_phase := S_IDLE;
end;

-- End the scrub sequence in the controller
procedure scrub_end();
begin
  scrub_state := SC_IDLE;
  undefine scrub_word;
  undefine scrub_snapshot;
  scrub_hit := false;
  push_ret(RT_SCRUB_DONE, 0, 0);
end;

startstate
begin
  host_pc := 0;
  undefine cmd_queue;
  cmd_count := 0;

  gen := 0;
  for g: gen_t do
    in_flight[g] := 0;
    passing[g] := 0;
  end;
  draining := false;
  fence_done := 0;
  undefine unacked;
  unacked_count := 0;

  dflt_stamp := 0;
  ptr_word := 0;
  ptr_stamp := 0;

  for l: lookup_t do
    undefine lookup[l];
    lookup[l].phase := L_IDLE;
  end;
  scrub_phase := S_IDLE;
  undefine scrub_gen;

  undefine req_queue;
  req_count := 0;
  undefine ret_queue;
  ret_count := 0;

  sram[0] := 0;
  sram[1] := UNWRITTEN;
  host_last[0] := 0;
  host_last[1] := UNWRITTEN;
  grant := G_NONE;
  scrub_state := SC_IDLE;
  undefine scrub_word;
  undefine scrub_snapshot;
  scrub_hit := false;
  resets_left := SRAM_RESETS;

  published := 0;
end;

-- Host sends the next command. It queues the reuse writes behind the fence
-- without reading the fence count.
rule "host sends command"
  host_pc < SCRIPT_LENGTH & cmd_count < CMD_DEPTH
==>
begin
  cmd_queue[cmd_count] := script(host_pc);
  cmd_count := cmd_count + 1;
  host_pc := host_pc + 1;
end;

-- Engine sends an SRAM write. A publish first drains like a fence.
rule "engine sends SRAM write"
  cmd_count > 0 & cmd_queue[0].target = T_SRAM & req_count < REQ_DEPTH
  & (!cmd_queue[0].publish | (draining & in_flight[1 - gen] = 0))
==>
var r: req_t;
begin
  undefine r;
  r.kind := RQ_WRITE;
  r.word := cmd_queue[0].word;
  r.stamp := cmd_queue[0].stamp;
  r.publish := cmd_queue[0].publish;
  r.lookup := 0;
  push_req(r);
  unacked[unacked_count] := r;
  unacked_count := unacked_count + 1;
  draining := false;
  pop_cmd();
end;

-- Engine applies an on-chip write
rule "engine applies on-chip write"
  cmd_count > 0
  & (cmd_queue[0].target = T_DEFAULT | cmd_queue[0].target = T_POINTER)
  & (unacked_count = 0 | PLANT = 5)
  & (recirc_idle() | PLANT = 9)
  & (!cmd_queue[0].publish | publish_may_issue())
==>
begin
  if cmd_queue[0].target = T_DEFAULT then
    dflt_stamp := cmd_queue[0].stamp;
  else
    ptr_word := cmd_queue[0].word;
    ptr_stamp := cmd_queue[0].stamp;
  end;
  if cmd_queue[0].publish then
    gen := 1 - gen;
    published := published + 1;
  end;
  pop_cmd();
end;

-- Fence and SRAM publish wait for the old generation twice
rule "engine flips the generation to drain it"
  cmd_count > 0 & !draining
  & (cmd_queue[0].target = T_FENCE
     | (cmd_queue[0].target = T_SRAM & cmd_queue[0].publish))
  & (in_flight[1 - gen] = 0 | (PLANT = 2 & cmd_queue[0].target = T_FENCE))
==>
begin
  gen := 1 - gen;
  draining := true;
end;

rule "fence completes"
  cmd_count > 0 & cmd_queue[0].target = T_FENCE & draining
  & (in_flight[1 - gen] = 0 | PLANT = 2)
==>
begin
  draining := false;
  fence_done := 1;
  pop_cmd();
end;

-- Lookups
ruleset l: lookup_t do

  rule "lookup issues and reads default"
    lookup[l].phase = L_IDLE
  ==>
  begin
    lookup[l].phase := L_PASS1;
    lookup[l].gen := gen;
    lookup[l].issued_in := published;
    lookup[l].dflt := dflt_stamp;
    in_flight[gen] := in_flight[gen] + 1;
    passing[gen] := passing[gen] + 1;
  end;

  rule "lookup first pass ends"
    lookup[l].phase = L_PASS1
  ==>
  begin
    lookup[l].phase := L_RECIRC;
    passing[lookup[l].gen] := passing[lookup[l].gen] - 1;
  end;

  rule "lookup second pass reads pointer"
    lookup[l].phase = L_RECIRC
  ==>
  begin
    lookup[l].phase := L_TAIL;
    lookup[l].ptr := ptr_stamp;
    lookup[l].word := ptr_word;
  end;

  rule "lookup queues SRAM read"
    lookup[l].phase = L_TAIL & req_count < REQ_DEPTH
  ==>
  var r: req_t;
  begin
    undefine r;
    r.kind := RQ_READ;
    r.word := lookup[l].word;
    r.stamp := 0;
    r.publish := false;
    r.lookup := l;
    push_req(r);
    lookup[l].phase := L_WAIT;
  end;

end;

-- Scrubber
ruleset w: word_t do
  rule "scrubber queues scrub sequence"
    scrub_phase = S_IDLE & req_count < REQ_DEPTH
  ==>
  var r: req_t;
  begin
    undefine r;
    r.kind := RQ_SCRUB;
    r.word := w;
    r.stamp := 0;
    r.publish := false;
    r.lookup := 0;
    push_req(r);
    scrub_phase := S_QUEUED;
    scrub_gen := gen;
    in_flight[gen] := in_flight[gen] + 1;
  end;
end;

-- SRAM controller cycle. It carries out the access granted in the previous
-- cycle and grants the next one from the state as it was before this access,
-- so a scrub return between two cycles is seen one grant late.
rule "SRAM controller cycle"
  (grant != G_NONE | decide() != G_NONE) & ret_count + 2 <= RET_DEPTH
==>
var r: req_t;
var next_grant: grant_t;
begin
  next_grant := decide();
  switch grant
  case G_HEAD:
    r := req_queue[0];
    switch r.kind
    case RQ_WRITE:
      if r.publish & sram[r.word] != r.stamp & published < VERSIONS-1 then
        published := published + 1;
      end;
      sram[r.word] := r.stamp;
      host_last[r.word] := r.stamp;
      push_ret(RT_ACK, 0, 0);

      -- Cancel the scrub write-back of the same word
      if scrub_state != SC_IDLE & scrub_word = r.word & PLANT != 3 then
        if scrub_state = SC_READ then
          scrub_hit := true;
        elsif PLANT != 7 then
          if PLANT = 8 then
            scrub_state := SC_IDLE;
            push_ret(RT_SCRUB_DONE, 0, 0);
          else
            scrub_end();
          end;
        end;
      end;
    case RQ_READ:
      if sram[r.word] != host_last[r.word] then
        error "data: tail read found a scrub write-back over a host write";
      end;
      push_ret(RT_DATA, r.lookup, sram[r.word]);
    case RQ_SCRUB:
      assert scrub_state = SC_IDLE "second scrub sequence in the controller";
      scrub_state := SC_READ;
      scrub_word := r.word;
      scrub_snapshot := sram[r.word];
      scrub_hit := false;
    end;
    pop_req();
  case G_WRITEBACK:
    if scrub_state = SC_PENDING then
      sram[scrub_word] := scrub_snapshot;
      scrub_end();
    elsif PLANT = 8 & !isundefined(scrub_word) then
      sram[scrub_word] := scrub_snapshot;
      undefine scrub_word;
      undefine scrub_snapshot;
    end;
  else
  end;
  grant := next_grant;
end;

-- Every scrub read is taken to find a corrected error, so the write-back is
-- pending unless a host write to the word issued after the read.
rule "SRAM controller returns scrub read"
  scrub_state = SC_READ & ret_count < RET_DEPTH
==>
begin
  if scrub_hit then
    scrub_end();
  else
    scrub_state := SC_PENDING;
  end;
end;

-- Engine receives a return
rule "engine receives return"
  ret_count > 0
==>
var a: ret_t;
var l: lookup_rec_t;
begin
  a := ret_queue[0];
  switch a.kind
  case RT_ACK:
    if unacked_count = 0 then error "acknowledge with no SRAM write outstanding"; end;
    pop_unacked();
  case RT_DATA:
    l := lookup[a.lookup];
    if l.phase != L_WAIT then error "SRAM data for a lookup that is not waiting"; end;
    if !owned(l, a.stamp) then error "ownership: lookup read reused or unwritten SRAM word"; end;
    if !consistent(l, a.stamp) then
      error "data: answer is neither the old nor the new route";
    end;
    leave(a.lookup);
  case RT_SCRUB_DONE:
    if scrub_phase != S_QUEUED then error "scrub completion with no scrub in flight"; end;
    scrub_leave();
  end;
  pop_ret();
end;

-- SRAM domain reset
rule "SRAM domain reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  -- Answer waiting lookups as dropped
  for l: lookup_t do
    if lookup[l].phase = L_WAIT then leave(l); end;
  end;
  if scrub_phase = S_QUEUED then scrub_leave(); end;

  -- Clear both FIFOs, the grant and the scrub sequence
  undefine req_queue;
  req_count := 0;
  undefine ret_queue;
  ret_count := 0;
  grant := G_NONE;
  scrub_state := SC_IDLE;
  undefine scrub_word;
  undefine scrub_snapshot;
  scrub_hit := false;

  -- Replay unacknowledged writes in order
  if PLANT = 4 then
    undefine unacked;
    unacked_count := 0;
  elsif PLANT = 6 then
  else
    for i := 0 to REQ_DEPTH-1 do
      if i < unacked_count then push_req(unacked[i]); end;
    end;
  end;
end;

-- Properties
invariant "in-flight counts match lookups and scrubs"
  forall g: gen_t do
    in_flight[g] = holders(g) & passing[g] = first_passes(g)
  end;

liveness "updates complete"
  host_pc = SCRIPT_LENGTH & cmd_count = 0 & fence_done = 1;

-- Hitless updates, engine pipeline model

const
  DEPTH: 4;
  KEY_LIMIT: 3;
  IPV4_KEYS: true;
  HOST_PACED: true;

  -- rumur proves liveness too slowly for the full state space, so the
  -- deadlock run sets DEADLOCK_CHECK with a smaller configuration.
  DEADLOCK_CHECK: false;
  SRAM_DEPTH: 6;
  SCRIPT_LENGTH: 8;
  SRAM_COMMANDS: 3;
  VERSIONS: 6;

  -- The RTL spaces write slots 8 cycles apart against a pass of about 41
  -- cycles. Four cycles keep a second publish inside one pass of this
  -- four-stage pipeline, which is the case the publish rule exists for.
  WRITE_GAP: 4;

  -- Cycles from a first pass on lane_end to its second pass on recirc. The
  -- engine shows both in one cycle, and the skew runs set 1 and 2.
  RECIRC_DELAY: 0;

  INITIAL: SCRIPT_LENGTH;
  UNWRITTEN: SCRIPT_LENGTH + 1;

  -- Planted bug, set by formal/run_models.sh for the negative runs:
  -- 1 publish without the second-pass wait, 2 pass counted as ended when
  -- the first pass leaves the root stage, 3 SRAM publish sent without the
  -- drain, 4 SRAM publish sent without its second wait, 5 decision taken
  -- while a generation flip is pending, 6 on-chip write not held behind an
  -- offered SRAM write, 7 fence without the drain, 8 table write ahead of
  -- a second pass, 9 publish decided with one pass still counted, 10
  -- publish decided from the unregistered ends, 11 pass counted as ended
  -- again when its second pass issues, 12 fence finished with earlier
  -- commands not applied.
  PLANT: 0;

type
  lane_t: 0..1;
  stage_t: 0..DEPTH-1;
  word_t: 0..1;
  version_t: 0..VERSIONS-1;
  bound_t: 0..VERSIONS;
  pc_t: 0..SCRIPT_LENGTH;
  cmd_t: 0..SCRIPT_LENGTH-1;
  stamp_t: 0..SCRIPT_LENGTH+1;
  gen_t: 0..1;
  count_t: 0..KEY_LIMIT;

  op_t: enum { OP_NONE, OP_V4, OP_V6_SHORT, OP_V6, OP_WRITE };
  key_t: enum { K_NONE, K_V4, K_V6_SHORT, K_V6 };
  target_t: enum { T_ROOT, T_POINTER, T_SRAM, T_FENCE };
  entry_t: enum { E_ROOT, E_POINTER, E_WORD };

  -- A lane slot, or an entry of the SRAM queue (a tail read or a write)
  slot_t: record
    op: op_t;
    second_pass: boolean;
    gen: gen_t;
    low: version_t;
    high: version_t;
    word: word_t;
    pointer: stamp_t;
    cmd: cmd_t;
  end;

var
  -- command path (kp_sched_update)
  written: pc_t;
  cmd_pc: pc_t;
  stored: 0..2;
  cmd_pop: boolean;
  send_go: boolean;
  flip_go: boolean;
  finish_go: boolean;
  write_ok: boolean;
  write_done: boolean;
  fence_second: boolean;
  spacing: 0..WRITE_GAP-1;
  idle_q: boolean;
  settle: 0..3;
  sram_wr_valid: boolean;
  offered: cmd_t;
  left_q: array [gen_t] of 0..3;
  ended_q: array [gen_t] of 0..4;
  in_flight: array [gen_t] of count_t;
  passing: array [gen_t] of count_t;
  gen: gen_t;
  fences: 0..1;
  marks: 0..3;

  -- slot picker (kp_sched)
  recirc_q: array [lane_t] of slot_t;
  issue: array [lane_t] of slot_t;

  -- engine
  pipe: array [stage_t] of array [lane_t] of slot_t;
  lane_end: array [lane_t] of slot_t;
  late: array [0..1] of array [lane_t] of slot_t;
  root: stamp_t;
  pointer: stamp_t;
  pointer_word: word_t;

  -- SRAM port and controller, which serve reads and writes in engine order.
  -- Tail reads wait in order for any number of cycles before they join the
  -- queue, which stands for the stages after the pointer entry.
  tail_wait: array [0..KEY_LIMIT-1] of slot_t;
  tail_count: 0..KEY_LIMIT;
  sram_queue: array [0..SRAM_DEPTH-1] of slot_t;
  sram_count: 0..SRAM_DEPTH;
  sram: array [word_t] of stamp_t;
  sram_done: 0..SRAM_COMMANDS;

-- Host script: new tail into free word 1, default publish, pointer publish
-- to word 1, fence, rewrite of word 0, pointer publish to word 0, default
-- publish, SRAM publish of new data in word 0. The two publishes after the
-- fence leave a lookup two generations old waiting for its tail when the
-- SRAM publish flips.
function target(c: cmd_t): target_t;
begin
  switch c
  case 0, 4, 7: return T_SRAM;
  case 1, 6: return T_ROOT;
  case 2, 5: return T_POINTER;
  else return T_FENCE;
  end;
end;

function word_of(c: cmd_t): word_t;
begin
  if c >= 4 then return 0; else return 1; end;
end;

function publishes(c: cmd_t): boolean;
begin
  return c = 1 | c = 2 | c >= 5;
end;

function sram_before(c: cmd_t): 0..SRAM_COMMANDS;
var n: 0..SRAM_COMMANDS;
begin
  n := 0;
  for i: cmd_t do
    if i < c & target(i) = T_SRAM then n := n + 1; end;
  end;
  return n;
end;

-- Replay the script up to the publish of version v and compare one entry.
-- An SRAM word belongs to a version only while the pointer selects it.
function holds(e: entry_t; w: word_t; s: stamp_t; v: version_t): boolean;
var
  root_value: stamp_t;
  pointer_value: stamp_t;
  pointed: word_t;
  words: array [word_t] of stamp_t;
  version: bound_t;
begin
  root_value := INITIAL;
  pointer_value := INITIAL;
  pointed := 0;
  words[0] := INITIAL;
  words[1] := UNWRITTEN;
  version := 0;
  for c: cmd_t do
    if version < v then
      switch target(c)
      case T_ROOT: root_value := c;
      case T_POINTER: pointer_value := c; pointed := word_of(c);
      case T_SRAM: words[word_of(c)] := c;
      else
      end;
      if publishes(c) then version := version + 1; end;
    end;
  end;
  switch e
  case E_ROOT: return root_value = s;
  case E_POINTER: return pointer_value = s;
  else return pointed = w & words[w] = s;
  end;
end;

-- First and last version that hold a value, VERSIONS and 0 for none
function span_low(e: entry_t; w: word_t; s: stamp_t): bound_t;
begin
  for v: version_t do
    if holds(e, w, s, v) then return v; end;
  end;
  return VERSIONS;
end;

function span_high(e: entry_t; w: word_t; s: stamp_t): bound_t;
begin
  for v := VERSIONS-1 to 0 by -1 do
    if holds(e, w, s, v) then return v; end;
  end;
  return 0;
end;

function empty_slot(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.op := OP_NONE;
  return s;
end;

function is_lookup(s: slot_t): boolean;
begin
  return s.op = OP_V4 | s.op = OP_V6_SHORT | s.op = OP_V6;
end;

function first_pass_v6(s: slot_t): boolean;
begin
  return (s.op = OP_V6_SHORT | s.op = OP_V6) & !s.second_pass;
end;

-- IPv6 first passes of a generation on lane_end this cycle
function lane_ends(g: gen_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for l: lane_t do
    if first_pass_v6(lane_end[l]) & lane_end[l].gen = g then n := n + 1; end;
  end;
  return n;
end;

-- On-chip publish wait. A publish write slot may be decided once the pass
-- count of the other generation falls to zero at the end of this cycle,
-- that is when it equals the registered ends. A different wait replaces
-- this test alone.
function publish_may_issue(): boolean;
begin
  switch PLANT
  case 1: return true;
  case 9: return passing[1 - gen] <= ended_q[1 - gen] + 1;
  case 10: return passing[1 - gen] = ended_q[1 - gen] + lane_ends(1 - gen);
  else return passing[1 - gen] = ended_q[1 - gen];
  end;
end;

function write_taken(): boolean;
begin
  return write_ok
    & ((recirc_q[0].op = OP_NONE & recirc_q[1].op = OP_NONE) | PLANT = 8);
end;

-- Lanes that can take new keys this cycle, capped by the model's key limit
function key_room(): 0..2;
var lanes: 0..2;
begin
  lanes := 0;
  if !write_taken() then
    for l: lane_t do
      if recirc_q[l].op = OP_NONE then lanes := lanes + 1; end;
    end;
  end;
  if in_flight[0] + in_flight[1] + lanes > KEY_LIMIT then
    return KEY_LIMIT - (in_flight[0] + in_flight[1]);
  end;
  return lanes;
end;

function keys(k0: key_t; k1: key_t): 0..2;
begin
  return (k0 = K_NONE ? 0 : 1) + (k1 = K_NONE ? 0 : 1);
end;

-- Lookups of a generation that the in-flight count must still hold
function live(g: gen_t): 0..KEY_LIMIT+4;
var n: 0..KEY_LIMIT+4;
begin
  n := left_q[g];
  for l: lane_t do
    if is_lookup(issue[l]) & issue[l].gen = g then n := n + 1; end;
    if is_lookup(lane_end[l]) & lane_end[l].gen = g then n := n + 1; end;
    if is_lookup(recirc_q[l]) & recirc_q[l].gen = g then n := n + 1; end;
    for d := 0 to 1 do
      if is_lookup(late[d][l]) & late[d][l].gen = g then n := n + 1; end;
    end;
    for s: stage_t do
      if is_lookup(pipe[s][l]) & pipe[s][l].gen = g then n := n + 1; end;
    end;
  end;
  for i := 0 to SRAM_DEPTH-1 do
    if i < sram_count then
      if sram_queue[i].op = OP_V6 & sram_queue[i].gen = g then n := n + 1; end;
    end;
  end;
  for i := 0 to KEY_LIMIT-1 do
    if i < tail_count then
      if tail_wait[i].gen = g then n := n + 1; end;
    end;
  end;
  return n;
end;

function sram_writes_idle(): boolean;
begin
  for i := 0 to SRAM_DEPTH-1 do
    if i < sram_count then
      if sram_queue[i].op = OP_WRITE then return false; end;
    end;
  end;
  return true;
end;

function write_in_pipeline(): boolean;
begin
  for l: lane_t do
    if issue[l].op = OP_WRITE | lane_end[l].op = OP_WRITE then return true; end;
    for s: stage_t do
      if pipe[s][l].op = OP_WRITE then return true; end;
    end;
  end;
  return false;
end;

procedure push_sram(s: slot_t);
begin
  if sram_count = SRAM_DEPTH then
    error "SRAM queue overflow";
  end;
  sram_queue[sram_count] := s;
  sram_count := sram_count + 1;
end;

procedure pop_sram();
begin
  for i := 0 to SRAM_DEPTH-2 do
    if i + 1 < sram_count then sram_queue[i] := sram_queue[i+1]; end;
  end;
  sram_count := sram_count - 1;
  undefine sram_queue[sram_count];
end;

startstate
begin
  written := (HOST_PACED ? 0 : SCRIPT_LENGTH);
  cmd_pc := 0;
  stored := 0;
  cmd_pop := false;
  send_go := false;
  flip_go := false;
  finish_go := false;
  write_ok := false;
  write_done := false;
  fence_second := false;
  spacing := 0;
  idle_q := false;
  settle := 0;
  sram_wr_valid := false;
  undefine offered;
  for g: gen_t do
    left_q[g] := 0;
    ended_q[g] := 0;
    in_flight[g] := 0;
    passing[g] := 0;
  end;
  gen := 0;
  fences := 0;
  marks := 0;

  for l: lane_t do
    recirc_q[l] := empty_slot();
    issue[l] := empty_slot();
    lane_end[l] := empty_slot();
    for d := 0 to 1 do late[d][l] := empty_slot(); end;
    for s: stage_t do pipe[s][l] := empty_slot(); end;
  end;
  root := INITIAL;
  pointer := INITIAL;
  pointer_word := 0;

  undefine tail_wait;
  tail_count := 0;
  undefine sram_queue;
  sram_count := 0;
  sram[0] := INITIAL;
  sram[1] := UNWRITTEN;
  sram_done := 0;
end;

-- One engine clock. The host may write its next command, the parser offers
-- up to two keys, the SRAM port may take an offered write and the SRAM
-- controller may serve the head of its queue.
ruleset host: boolean; key0: key_t; key1: key_t; ready: boolean; serve: boolean;
        post: boolean do
rule "engine cycle"
  (!host | written < SCRIPT_LENGTH)
  & (!post | tail_count > 0)
  & (key0 != K_NONE | key1 = K_NONE)
  & (IPV4_KEYS | (key0 != K_V4 & key1 != K_V4))
  & (!ready | sram_wr_valid)
  & (!serve | sram_count > 0)
  & keys(key0, key1) <= key_room()
==>
var
  head_valid: boolean;
  is_sram: boolean;
  is_fence: boolean;
  on_chip: boolean;
  publish: boolean;
  drains: boolean;
  other_idle: boolean;
  quiet: boolean;
  send_fits: boolean;
  write_fits: boolean;
  flip_fits: boolean;
  finish_fits: boolean;
  taken: boolean;
  consume: boolean;
  flip: boolean;
  cmd_empty: boolean;
  loaded: boolean;
  port_idle: boolean;
  write_ended: boolean;
  busy: array [lane_t] of boolean;
  next_issue: array [lane_t] of slot_t;
  next_recirc: array [lane_t] of slot_t;
  kinds: array [lane_t] of key_t;
  next_key: 0..2;
  issued: 0..2;
  pass_started: 0..2;
  ended: array [gen_t] of 0..4;
  left: array [gen_t] of 0..3;
  slot: slot_t;
  head: slot_t;
  low: bound_t;
  high: bound_t;
  word_low: bound_t;
  word_high: bound_t;
begin
  -- Classify the head command
  head_valid := stored > 0;
  is_sram := false;
  is_fence := false;
  on_chip := false;
  publish := false;
  if head_valid then
    is_sram := target(cmd_pc) = T_SRAM;
    is_fence := target(cmd_pc) = T_FENCE;
    on_chip := !is_sram & !is_fence;
    publish := publishes(cmd_pc);
  end;
  drains := is_fence | (is_sram & publish);
  other_idle := in_flight[1 - gen] = 0 & passing[1 - gen] = 0;

  -- Judge the head from registers, only while no decision is pending
  quiet := !send_go & (!flip_go | PLANT = 5) & !finish_go & !write_ok & !write_done;
  send_fits := head_valid & is_sram & !sram_wr_valid
    & (!publish | (fence_second & (other_idle | PLANT = 4)) | PLANT = 3);
  write_fits := head_valid & on_chip & idle_q & spacing <= 1
    & (!publish | publish_may_issue());
  flip_fits := head_valid & drains & !fence_second
    & (other_idle | (PLANT = 7 & is_fence));
  finish_fits := head_valid & is_fence & fence_second & (other_idle | PLANT = 7)
    & ((marks = 0 & idle_q) | PLANT = 12);

  -- Pick the issue slots: second passes, table write, new keys
  taken := write_taken();
  for l: lane_t do
    busy[l] := recirc_q[l].op != OP_NONE;
    if busy[l] then
      next_issue[l] := recirc_q[l];
    else
      next_issue[l] := empty_slot();
    end;
  end;
  if taken then
    if busy[0] | busy[1] then
      error "pipeline: table write took the lane of a second pass";
    end;
    next_issue[0] := empty_slot();
    next_issue[0].op := OP_WRITE;
    next_issue[0].cmd := cmd_pc;
  end;

  kinds[0] := key0;
  kinds[1] := key1;
  next_key := 0;
  issued := 0;
  pass_started := 0;
  for l: lane_t do
    if !taken & !busy[l] & next_key < keys(key0, key1) then
      slot := empty_slot();
      switch kinds[next_key]
      case K_V4: slot.op := OP_V4;
      case K_V6_SHORT: slot.op := OP_V6_SHORT; pass_started := pass_started + 1;
      else slot.op := OP_V6; pass_started := pass_started + 1;
      end;
      slot.second_pass := false;
      slot.gen := gen;
      next_issue[l] := slot;
      next_key := next_key + 1;
      issued := issued + 1;
    end;
  end;

  -- Count IPv6 first passes as they leave the last stage, and leaving
  -- lookups
  for g: gen_t do
    ended[g] := 0;
    left[g] := 0;
  end;
  for l: lane_t do
    slot := lane_end[l];
    if first_pass_v6(slot) & PLANT != 2 then
      ended[slot.gen] := ended[slot.gen] + 1;
    end;
    if PLANT = 2 & first_pass_v6(pipe[0][l]) then
      ended[pipe[0][l].gen] := ended[pipe[0][l].gen] + 1;
    end;
    if PLANT = 11 & busy[l] then
      ended[recirc_q[l].gen] := ended[recirc_q[l].gen] + 1;
    end;
    if slot.op = OP_V6_SHORT | slot.op = OP_V4 then
      left[slot.gen] := left[slot.gen] + 1;
    end;
  end;

  -- Serve the head of the SRAM queue
  if serve then
    head := sram_queue[0];
    if head.op = OP_WRITE then
      if sram_before(head.cmd) != sram_done then
        error "order: SRAM writes applied out of order";
      end;
      sram[word_of(head.cmd)] := head.cmd;
      sram_done := sram_done + 1;
    else
      word_low := span_low(E_WORD, head.word, sram[head.word]);
      word_high := span_high(E_WORD, head.word, sram[head.word]);
      if word_low > span_high(E_POINTER, 0, head.pointer)
         | span_low(E_POINTER, 0, head.pointer) > word_high then
        error "ownership: lookup read reused or unwritten SRAM word";
      end;
      if word_low > head.high | head.low > word_high then
        error "data: tail belongs to another table than the walk";
      end;
      left[head.gen] := left[head.gen] + 1;
    end;
    pop_sram();
  end;

  -- Read and write the root registers at the front
  for l: lane_t do
    slot := pipe[0][l];
    if slot.op = OP_V6 & !slot.second_pass then
      low := span_low(E_ROOT, 0, root);
      high := span_high(E_ROOT, 0, root);
      if low > high then
        error "data: root default outside every table";
      end;
      pipe[0][l].low := low;
      pipe[0][l].high := high;
    end;
    if slot.op = OP_WRITE & target(slot.cmd) = T_ROOT then
      if sram_done < sram_before(slot.cmd) then
        error "order: on-chip write ahead of an earlier SRAM write";
      end;
      root := slot.cmd;
    end;
  end;

  -- Read and write the pointer entry in the next stage
  for l: lane_t do
    slot := pipe[1][l];
    if slot.op = OP_V6 & slot.second_pass then
      low := span_low(E_POINTER, 0, pointer);
      high := span_high(E_POINTER, 0, pointer);
      if slot.low > low then low := slot.low; end;
      if slot.high < high then high := slot.high; end;
      if low > high then
        error "data: default and chunk belong to different tables";
      end;
      pipe[1][l].low := low;
      pipe[1][l].high := high;
      pipe[1][l].word := pointer_word;
      pipe[1][l].pointer := pointer;
    end;
    if slot.op = OP_WRITE then
      if target(slot.cmd) = T_POINTER then
        if sram_done < sram_before(slot.cmd) then
          error "order: on-chip write ahead of an earlier SRAM write";
        end;
        pointer := slot.cmd;
        pointer_word := word_of(slot.cmd);
      end;
      pipe[1][l] := empty_slot();
      pipe[1][l].op := OP_WRITE;
    end;
  end;

  -- Check that a fence counts only when every earlier command is applied
  if finish_go then
    if write_in_pipeline() | sram_wr_valid | !sram_writes_idle()
       | sram_done != sram_before(cmd_pc) then
      error "applied: fence done ahead of an earlier command";
    end;
  end;

  -- Sort the lanes at the end of the pass. A tail read posted in a cycle
  -- goes ahead of the write that the port takes in that cycle.
  for l: lane_t do
    slot := lane_end[l];
    if slot.op = OP_V6 & !slot.second_pass then
      slot.second_pass := true;
    else
      slot := empty_slot();
    end;

    -- Delay the second pass on its way to recirc
    if RECIRC_DELAY = 0 then
      next_recirc[l] := slot;
    else
      next_recirc[l] := late[RECIRC_DELAY - 1][l];
      late[1][l] := late[0][l];
      late[0][l] := slot;
      if RECIRC_DELAY = 1 then late[1][l] := empty_slot(); end;
    end;
  end;
  if post then
    push_sram(tail_wait[0]);
    for i := 0 to KEY_LIMIT-2 do
      if i + 1 < tail_count then tail_wait[i] := tail_wait[i+1]; end;
    end;
    tail_count := tail_count - 1;
    undefine tail_wait[tail_count];
  end;
  for l: lane_t do
    slot := lane_end[l];
    if slot.op = OP_V6 & slot.second_pass then
      if tail_count = KEY_LIMIT then
        error "tail queue overflow";
      end;
      tail_wait[tail_count] := slot;
      tail_count := tail_count + 1;
    end;
  end;
  port_idle := sram_writes_idle();
  if ready then
    undefine slot;
    slot.op := OP_WRITE;
    slot.cmd := offered;
    push_sram(slot);
  end;

  -- Shift the pipeline
  write_ended := lane_end[0].op = OP_WRITE;
  for l: lane_t do
    lane_end[l] := pipe[DEPTH-1][l];
  end;
  for s := DEPTH-1 to 1 by -1 do
    pipe[s] := pipe[s-1];
  end;
  pipe[0] := issue;
  issue := next_issue;
  recirc_q := next_recirc;

  -- Move the command buffer
  consume := send_go | finish_go | write_done;
  flip := flip_go | ((send_go | taken) & publish);
  cmd_empty := cmd_pc + stored = written;
  loaded := cmd_pop & !cmd_empty;
  if consume & stored = 0 then
    error "command buffer consumed while empty";
  end;
  if loaded & !consume & stored = 2 then
    error "command buffer overflow";
  end;
  cmd_pop := !cmd_empty & !cmd_pop & (stored != 2 | consume);
  stored := stored + (loaded ? 1 : 0) - (consume ? 1 : 0);
  if host then written := written + 1; end;

  -- Register the port idle flag behind its mask
  if PLANT = 6 then
    idle_q := port_idle & settle = 0;
  else
    idle_q := port_idle & !send_go & !sram_wr_valid & settle = 0;
  end;
  if (PLANT != 6 & (send_go | sram_wr_valid)) | (PLANT = 6 & ready) then
    settle := 3;
  elsif settle > 0 then
    settle := settle - 1;
  end;

  -- Offer the SRAM write to the port
  if send_go then
    sram_wr_valid := true;
    offered := cmd_pc;
  elsif ready then
    sram_wr_valid := false;
    undefine offered;
  end;
  if consume then cmd_pc := cmd_pc + 1; end;

  -- Update the generation counts from the registered leaving counts
  for g: gen_t do
    if in_flight[g] + (gen = g ? issued : 0) < left_q[g] then
      error "count: in-flight count below zero";
    end;
    if passing[g] + (gen = g ? pass_started : 0) < ended_q[g] then
      error "count: pass count below zero";
    end;
    in_flight[g] := in_flight[g] + (gen = g ? issued : 0) - left_q[g];
    passing[g] := passing[g] + (gen = g ? pass_started : 0) - ended_q[g];
    left_q[g] := left[g];
    ended_q[g] := ended[g];
  end;
  if flip then gen := 1 - gen; end;
  if flip_go then fence_second := true; end;
  if finish_go | send_go then fence_second := false; end;
  if finish_go then fences := 1; end;
  if write_done & !(write_ended & marks > 0) & marks = 3 then
    error "mark overflow";
  end;
  marks := marks + (write_done ? 1 : 0) - (write_ended & marks > 0 ? 1 : 0);

  -- Register the decisions
  if taken then
    spacing := WRITE_GAP - 1;
  elsif spacing > 0 then
    spacing := spacing - 1;
  end;
  if write_ok then
    write_ok := !taken;
  else
    write_ok := quiet & write_fits;
  end;
  write_done := taken;
  send_go := quiet & send_fits;
  flip_go := quiet & flip_fits;
  finish_go := quiet & finish_fits;
end;
end;

-- Properties
invariant "in-flight counts match lookups"
  forall g: gen_t do in_flight[g] = live(g) end;

invariant "write slot never shares its cycle with a lookup"
  (issue[0].op = OP_WRITE -> issue[1].op = OP_NONE)
  & forall s: stage_t do
      pipe[s][0].op = OP_WRITE -> pipe[s][1].op = OP_NONE
    end;

-- Every state can reach the end of a command, so the script completes
liveness "commands keep moving"
  !DEADLOCK_CHECK
  | send_go | finish_go | write_done
  | (cmd_pc = SCRIPT_LENGTH & fences = 1 & sram_done = SRAM_COMMANDS);

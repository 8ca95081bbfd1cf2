-- Hitless updates, engine pipeline model

const
  LANES: 2;
  DEPTH: 4;
  RECIRC_DEPTH: 4;
  SRAM_DEPTH: 6;
  VERSIONS: 4;
  SCRIPT_LENGTH: 6;
  MAX_IN_FLIGHT: 16;
  KEY_LIMIT: 4;

  -- Planted protocol bug, set by the Makefile for the negative runs:
  -- 1 publish without the generation wait, 2 write eligibility kept
  -- after the write issues, 3 fence without the drain, 4 table writes
  -- ahead of recirculation, 5 on-chip write not held for SRAM
  -- acknowledges.
  PLANT: 0;

type
  lane_t: 0..LANES-1;
  stage_t: 0..DEPTH-1;
  word_t: 0..1;
  version_t: 0..VERSIONS-1;
  stamp_t: 0..VERSIONS;
  gen_t: 0..1;
  count_t: 0..MAX_IN_FLIGHT;
  pc_t: 0..SCRIPT_LENGTH;

  op_t: enum { OP_NONE, OP_V4, OP_V6, OP_WRITE };
  target_t: enum { T_DEFAULT, T_POINTER, T_SRAM, T_FENCE };

  slot_t: record
    op: op_t;
    second_pass: boolean;
    gen: gen_t;
    issued_in: version_t;
    dflt: stamp_t;
    ptr: stamp_t;
    word: word_t;
    cmd: pc_t;
  end;

  sram_req_t: record
    write: boolean;
    word: word_t;
    stamp: stamp_t;
    gen: gen_t;
  end;

  key_t: enum { K_NONE, K_V4, K_V6 };
  fence_t: enum { F_NONE, F_DRAIN_NEW };

var
  -- scheduler
  issue: array [lane_t] of slot_t;
  recirc: array [0..RECIRC_DEPTH-1] of slot_t;
  recirc_count: 0..RECIRC_DEPTH;
  write_ok: boolean;
  cmd_pc: pc_t;
  gen: gen_t;
  in_flight: array [gen_t] of count_t;
  fence_state: fence_t;
  fence_done: 0..1;
  sram_outstanding: 0..2;

  -- engine
  pipe: array [stage_t] of array [lane_t] of slot_t;
  dflt_stamp: stamp_t;
  ptr_word: word_t;
  ptr_stamp: stamp_t;

  -- SRAM controller
  sram_queue: array [0..SRAM_DEPTH-1] of sram_req_t;
  sram_count: 0..SRAM_DEPTH;
  sram: array [word_t] of stamp_t;

  -- ghost state
  published: version_t;

-- Host script, preloaded in the command FIFO
function cmd_target(pc: pc_t): target_t;
begin
  switch pc
  case 0: return T_SRAM;
  case 1: return T_DEFAULT;
  case 2: return T_POINTER;
  case 3: return T_FENCE;
  case 4: return T_SRAM;
  else return T_POINTER;
  end;
end;

function cmd_word(pc: pc_t): word_t;
begin
  if pc = 0 | pc = 2 then return 1; else return 0; end;
end;

function cmd_stamp(pc: pc_t): stamp_t;
begin
  switch pc
  case 0: return 2;
  case 1: return 1;
  case 2: return 2;
  case 4: return 3;
  case 5: return 3;
  else return 0;
  end;
end;

function cmd_publish(pc: pc_t): boolean;
begin
  return pc = 1 | pc = 2 | pc = 5;
end;

-- Expected values per table version
function expect_default(v: version_t): stamp_t;
begin
  if v = 0 then return 0; else return 1; end;
end;

function expect_pointer(v: version_t): stamp_t;
begin
  if v < 2 then return 0; else return v; end;
end;

function consistent(dflt: stamp_t; ptr: stamp_t; v: version_t): boolean;
begin
  return dflt = expect_default(v) & ptr = expect_pointer(v);
end;

function empty_slot(): slot_t;
var s: slot_t;
begin
  undefine s;
  s.op := OP_NONE;
  return s;
end;

function on_chip_head(): boolean;
begin
  return cmd_pc < SCRIPT_LENGTH
    & (cmd_target(cmd_pc) = T_DEFAULT | cmd_target(cmd_pc) = T_POINTER);
end;

function holders(g: gen_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: stage_t do
    for l: lane_t do
      if (pipe[s][l].op = OP_V4 | pipe[s][l].op = OP_V6) then
        if pipe[s][l].gen = g then n := n + 1; end;
      end;
    end;
  end;
  for l: lane_t do
    if (issue[l].op = OP_V4 | issue[l].op = OP_V6) then
      if issue[l].gen = g then n := n + 1; end;
    end;
  end;
  for i := 0 to RECIRC_DEPTH-1 do
    if i < recirc_count then
      if recirc[i].gen = g then n := n + 1; end;
    end;
  end;
  for i := 0 to SRAM_DEPTH-1 do
    if i < sram_count then
      if !sram_queue[i].write & sram_queue[i].gen = g then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure push_sram(r: sram_req_t);
begin
  if sram_count = SRAM_DEPTH then
    error "SRAM queue overflow";
  end;
  sram_queue[sram_count] := r;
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

procedure push_recirc(s: slot_t);
begin
  if recirc_count = RECIRC_DEPTH then
    error "recirculation queue overflow";
  end;
  recirc[recirc_count] := s;
  recirc_count := recirc_count + 1;
end;

procedure pop_recirc();
begin
  for i := 0 to RECIRC_DEPTH-2 do
    if i + 1 < recirc_count then recirc[i] := recirc[i+1]; end;
  end;
  recirc_count := recirc_count - 1;
  undefine recirc[recirc_count];
end;

startstate
begin
  for l: lane_t do issue[l] := empty_slot(); end;
  undefine recirc;
  recirc_count := 0;
  write_ok := false;
  cmd_pc := 0;
  gen := 0;
  for g: gen_t do in_flight[g] := 0; end;
  fence_state := F_NONE;
  fence_done := 0;
  sram_outstanding := 0;

  for s: stage_t do
    for l: lane_t do pipe[s][l] := empty_slot(); end;
  end;
  dflt_stamp := 0;
  ptr_word := 0;
  ptr_stamp := 0;

  undefine sram_queue;
  sram_count := 0;
  sram[0] := 0;
  sram[1] := VERSIONS;

  published := 0;
end;

-- One engine clock cycle. The ruleset chooses what the key source offers
-- to each lane and whether the SRAM controller serves its queue head.
ruleset key0: key_t; key1: key_t; serve: boolean do
rule "engine cycle"
  true
==>
var
  next_issue: array [lane_t] of slot_t;
  slot: slot_t;
  req: sram_req_t;
  free: array [lane_t] of boolean;
  key: key_t;
  picked_write: boolean;
  popped: boolean;
  old_gen: gen_t;
  next_write_ok: boolean;
begin
  old_gen := gen;
  popped := false;
  picked_write := false;

  -- Eligibility for the next cycle comes from this cycle's registers
  next_write_ok := on_chip_head()
    & (sram_outstanding = 0 | PLANT = 5)
    & (!cmd_publish(cmd_pc) | in_flight[1 - gen] = 0 | PLANT = 1);

  -- SRAM controller serves the head of its queue
  if serve & sram_count > 0 then
    req := sram_queue[0];
    if req.write then
      sram[req.word] := req.stamp;
      sram_outstanding := sram_outstanding - 1;
    else
      if sram[req.word] != req.stamp then
        error "ownership: lookup read reused or unwritten SRAM word";
      end;
      in_flight[req.gen] := in_flight[req.gen] - 1;
    end;
    pop_sram();
  end;

  -- Lane end classifies the last stage
  for l: lane_t do
    slot := pipe[DEPTH-1][l];
    switch slot.op
    case OP_V4:
      in_flight[slot.gen] := in_flight[slot.gen] - 1;
    case OP_V6:
      if !slot.second_pass then
        slot.second_pass := true;
        push_recirc(slot);
      else
        undefine req;
        req.write := false;
        req.word := slot.word;
        req.stamp := slot.ptr;
        req.gen := slot.gen;
        push_sram(req);
      end;
    else
    end;
  end;

  -- Shift the pipeline, with reads and writes at their stages
  for s := DEPTH-1 to 1 by -1 do
    pipe[s] := pipe[s-1];
  end;
  pipe[0] := issue;

  -- stage 0 is the front: root default register
  for l: lane_t do
    slot := pipe[0][l];
    if slot.op = OP_V6 & !slot.second_pass then
      pipe[0][l].dflt := dflt_stamp;
    end;
    if slot.op = OP_WRITE then
      if cmd_target(slot.cmd) = T_DEFAULT then dflt_stamp := cmd_stamp(slot.cmd); end;
    end;
  end;

  -- stage 1 holds the pointer entry
  for l: lane_t do
    slot := pipe[1][l];
    if slot.op = OP_V6 & slot.second_pass then
      if !(consistent(slot.dflt, ptr_stamp, slot.issued_in)
           | (slot.issued_in < VERSIONS-1 & consistent(slot.dflt, ptr_stamp, slot.issued_in + 1))) then
        error "data: answer is neither the old nor the new route";
      end;
      pipe[1][l].ptr := ptr_stamp;
      pipe[1][l].word := ptr_word;
      undefine pipe[1][l].dflt;
      undefine pipe[1][l].issued_in;
    end;
    if slot.op = OP_WRITE then
      if cmd_target(slot.cmd) = T_POINTER then
        ptr_word := cmd_word(slot.cmd);
        ptr_stamp := cmd_stamp(slot.cmd);
      end;
      undefine pipe[1][l].cmd;
      pipe[1][l].op := OP_NONE;
    end;
  end;

  -- SRAM writes leave the command FIFO directly
  if cmd_pc < SCRIPT_LENGTH & cmd_target(cmd_pc) = T_SRAM then
    if sram_count < SRAM_DEPTH then
      undefine req;
      req.write := true;
      req.word := cmd_word(cmd_pc);
      req.stamp := cmd_stamp(cmd_pc);
      req.gen := 0;
      push_sram(req);
      sram_outstanding := sram_outstanding + 1;
      cmd_pc := cmd_pc + 1;
      popped := true;
    end;

  -- Fence steps
  elsif cmd_pc < SCRIPT_LENGTH & cmd_target(cmd_pc) = T_FENCE then
    if in_flight[1 - gen] = 0 | PLANT = 3 then
      if fence_state = F_NONE then
        fence_state := F_DRAIN_NEW;
        gen := 1 - gen;
      else
        fence_state := F_NONE;
        fence_done := 1;
        cmd_pc := cmd_pc + 1;
        popped := true;
      end;
    end;
  end;

  -- Pick the next issue slots: recirculation, write, new keys
  for l: lane_t do
    next_issue[l] := empty_slot();
    free[l] := true;
  end;
  if PLANT != 4 | !write_ok then
    for l: lane_t do
      if recirc_count > 0 then
        next_issue[l] := recirc[0];
        free[l] := false;
        pop_recirc();
      end;
    end;
  end;
  if free[0] & free[1] & write_ok & !popped then
    next_issue[0].op := OP_WRITE;
    next_issue[0].cmd := cmd_pc;
    free[0] := false;
    free[1] := false;
    picked_write := true;
    if cmd_publish(cmd_pc) then
      gen := 1 - gen;
      published := published + 1;
    end;
    cmd_pc := cmd_pc + 1;
  end;
  for l: lane_t do
    if l = 0 then key := key0; else key := key1; end;
    if free[l] & key != K_NONE & in_flight[0] + in_flight[1] < KEY_LIMIT then
      next_issue[l].op := (key = K_V4 ? OP_V4 : OP_V6);
      next_issue[l].second_pass := false;
      next_issue[l].gen := old_gen;
      next_issue[l].issued_in := published;
      in_flight[old_gen] := in_flight[old_gen] + 1;
      free[l] := false;
    end;
  end;
  issue := next_issue;

  -- Clear eligibility when the head or the generation changes
  write_ok := next_write_ok & ((!picked_write & !popped & gen = old_gen) | PLANT = 2);
end;
end;

-- Properties
invariant "in-flight counts match lookups"
  forall g: gen_t do in_flight[g] = holders(g) end;

invariant "write slot never shares its cycle with a lookup"
  forall s: stage_t do
    pipe[s][0].op = OP_WRITE -> pipe[s][1].op = OP_NONE
  end;

invariant "second pass issues in the cycle it returns"
  recirc_count = 0;

liveness "updates complete"
  cmd_pc = SCRIPT_LENGTH & fence_done = 1;

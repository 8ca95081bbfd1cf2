// Fault, scrubber and counter scenarios

// Icarus lacks the queues, associative arrays and array ports used here, and
// the netlist lacks the RTL memories that the faults are deposited in. These
// scenarios run on the RTL in Verilator, and elsewhere they fail if called.
`ifdef __ICARUS__
`define KP_NO_FAULT_SCENARIOS
`endif
`ifdef KP_NETLIST
`define KP_NO_FAULT_SCENARIOS
`endif
`ifdef KP_NO_FAULT_SCENARIOS
task automatic run_fault_scenarios();
  sb.fail("the fault scenarios need the RTL in Verilator");
endtask
`else

localparam int SOURCE_SRAM    = 13;
localparam int KIND_LOOKUP    = 1;
localparam int KIND_SCRUB     = 2;
localparam int KIND_CORRECTED = 1;
localparam int KIND_FATAL     = 2;
localparam int TARGET_FENCE   = 15;
localparam real SRAM_CYCLE_PS = 7500.0;

// Table memories are deposited through the RTL hierarchy, because the
// inferred block RAMs have no simulation model of their own. Stage entry a
// sits in the even bank at a/2 when a is even and in the odd bank otherwise.
event        deposit_request;
int          deposit_target;
int          deposit_address;
logic [35:0] deposit_mask;
int          deposits_done = 0;

for (genvar block = 0; block < 64; block++) begin : g_direct_deposit
  always @(deposit_request)
    if (deposit_target == 0 && deposit_address[15:10] == block) begin
      dut.engine.direct.g_block[block].memory[deposit_address[9:0]] =
        dut.engine.direct.g_block[block].memory[deposit_address[9:0]] ^ deposit_mask[17:0];
      deposits_done++;
    end
end

for (genvar stage_index = 0; stage_index < 12; stage_index++) begin : g_stage_deposit
  always @(deposit_request)
    if (deposit_target == stage_index + 1) begin
      if (deposit_address[0])
        dut.engine.g_stage[stage_index].stage.odd_bank[deposit_address[11:1]] =
          dut.engine.g_stage[stage_index].stage.odd_bank[deposit_address[11:1]] ^ deposit_mask;
      else
        dut.engine.g_stage[stage_index].stage.even_bank[deposit_address[11:1]] =
          dut.engine.g_stage[stage_index].stage.even_bank[deposit_address[11:1]] ^ deposit_mask;
      deposits_done++;
    end
end

tb_table_image tables ();

// Host accesses of these scenarios go through one process. Verilator
// inlines every task call, so each call site then stays small.
localparam int ACCESS_READ   = 0;
localparam int ACCESS_WRITE  = 1;
localparam int ACCESS_WORDS  = 2;
localparam int ACCESS_FENCE  = 3;
bit          access_request = 0;
int          access_kind;
logic [15:0] access_address;
logic [31:0] access_value;
int          access_count;

initial begin
  forever begin
    wait (access_request);
    case (access_kind)
      ACCESS_READ:  read_reg(access_address, access_value);
      ACCESS_WRITE: host.write_reg(access_address, access_value);
      ACCESS_WORDS: host.write_words(access_address, access_count);
      default:      host.fence(200.0e6);
    endcase
    access_request = 0;
  end
end

task automatic access(input int kind, input logic [15:0] address, input logic [31:0] value, input int count);
  access_kind = kind;
  access_address = address;
  access_value = value;
  access_count = count;
  access_request = 1;
  wait (!access_request);
endtask

task automatic reg_get(input logic [15:0] address, output logic [31:0] value);
  access(ACCESS_READ, address, 0, 0);
  value = access_value;
endtask

task automatic reg_put(input logic [15:0] address, input logic [31:0] value);
  access(ACCESS_WRITE, address, value, 0);
endtask

// +fault_in_name_only expects every planted fault but plants none, to show
// that the fault checks fail
bit fault_in_name_only = $test$plusargs("fault_in_name_only");

// flip bits of one direct-table or stage entry
task automatic flip_entry(input int target, input int address, input logic [35:0] mask);
  int done_before;
  if (fault_in_name_only) return;
  done_before = deposits_done;
  deposit_target = target;
  deposit_address = address;
  deposit_mask = mask;
  -> deposit_request;
  #1;
  check(deposits_done == done_before + 1, $sformatf("no table memory took the deposit at %0d:%05h", target, address));
  $display("[%0t ps] planted bad parity in table %0d entry %05h", $time, target, address);
endtask

// flip bits of one SRAM word
task automatic flip_word(input int address, input bit [35:0] mask);
  if (fault_in_name_only) return;
  sram.flip(address, mask);
  $display("[%0t ps] flipped bits %09h of SRAM word %05h", $time, mask, address);
endtask

// counters 010 to 01A
localparam int COUNTERS           = 11;
localparam int COUNT_KEYS_V4      = 0;
localparam int COUNT_KEYS_V6      = 1;
localparam int COUNT_RESULTS      = 2;
localparam int COUNT_DROPPED      = 3;
localparam int COUNT_CRC          = 4;
localparam int COUNT_LOCK         = 5;
localparam int COUNT_PARITY       = 6;
localparam int COUNT_CORRECTED    = 7;
localparam int COUNT_FATAL        = 8;
localparam int COUNT_SCRUB_PASSES = 9;
localparam int COUNT_NO_ROUTE     = 10;

string counter_names [0:COUNTERS-1] = '{"CNT_KEYS_V4", "CNT_KEYS_V6", "CNT_RESULTS", "CNT_DROPPED",
                                        "CNT_CRC_ERRORS", "CNT_LOCK_LOSSES", "CNT_PARITY",
                                        "CNT_ECC_CORRECTED", "CNT_ECC_FATAL", "CNT_SCRUB_PASSES",
                                        "CNT_NO_ROUTE"};
logic [31:0] counters_before [0:COUNTERS-1];
logic [31:0] counters_after  [0:COUNTERS-1];
int          counter_step    [0:COUNTERS-1];
int          status_before   [0:3];

task automatic read_counters(output logic [31:0] values [0:COUNTERS-1]);
  for (int i = 0; i < COUNTERS; i++) reg_get(16'(REG_CNT_KEYS_V4 + i), values[i]);
endtask

// start a counted step: counters and the results seen by status
task automatic counters_start();
  read_counters(counters_before);
  for (int status = 0; status < 4; status++) status_before[status] = sb.status_seen[status];
  for (int i = 0; i < COUNTERS; i++) counter_step[i] = 0;
endtask

function automatic int status_step(input int status);
  return sb.status_seen[status] - status_before[status];
endfunction

// Read the counters again after the snapshot delay and compare each step.
// A step of -1 is not checked.
task automatic counters_check(input string what);
  #2000000;
  read_counters(counters_after);
  for (int i = 0; i < COUNTERS; i++)
    if (counter_step[i] >= 0)
      check(counters_after[i] - counters_before[i] == counter_step[i],
            $sformatf("%s: %s grew by %0d, expected %0d", what, counter_names[i],
                      counters_after[i] - counters_before[i], counter_step[i]));
endtask

// set the lookup counters for the results seen since counters_start
task automatic expect_results(input int v4_keys, input int v6_keys);
  counter_step[COUNT_KEYS_V4] = v4_keys;
  counter_step[COUNT_KEYS_V6] = v6_keys;
  counter_step[COUNT_RESULTS] = status_step(0) + status_step(1) + status_step(2) + status_step(3);
  counter_step[COUNT_DROPPED] = status_step(STATUS_DROPPED);
  counter_step[COUNT_NO_ROUTE] = status_step(STATUS_NO_ROUTE);
endtask

function automatic logic [31:0] log_entry(input int source, input int kind, input int address);
  return {4'(source), 4'(kind), 24'(address)};
endfunction

// empty the error log and clear its lost count
task automatic empty_log();
  logic [31:0] count, entry, lost;
  reg_get(REG_ERRLOG_COUNT, count);
  for (int i = 0; i < count[4:0]; i++) reg_get(REG_ERRLOG_POP, entry);
  reg_get(REG_ERRLOG_LOST, lost);
endtask

// pop count entries that must all equal expected, then one from the empty log
task automatic expect_log(input logic [31:0] expected, input int count);
  logic [31:0] value;
  reg_get(REG_ERRLOG_COUNT, value);
  check(value == count, $sformatf("ERRLOG_COUNT %0d, expected %0d", value, count));
  for (int i = 0; i < count; i++) begin
    reg_get(REG_ERRLOG_POP, value);
    check(value == expected, $sformatf("ERRLOG_POP entry %0d reads %08h, expected %08h", i, value, expected));
  end
  reg_get(REG_ERRLOG_POP, value);
  check(value == 0, $sformatf("ERRLOG_POP reads %08h from an empty log", value));
endtask

// Clear the log, the reset flags and every interrupt flag, then set CONTROL
task automatic quiet_faults(input logic [31:0] control);
  logic [31:0] value;
  empty_log();
  reg_get(REG_RESET_FLAGS, value);
  if (value != 0) reg_put(REG_RESET_FLAGS, value);
  reg_put(REG_CONTROL, control);
  reg_put(REG_IRQ_STATUS, 32'hF);
  #200000;
  reg_get(REG_IRQ_STATUS, value);
  check(value == 0, $sformatf("IRQ_STATUS %08h after writing ones to every bit", value));
  check(irq_n !== 1'b0, "irq_n low while IRQ_STATUS is clear");
endtask

// check IRQ_STATUS and the pin, with the interrupt enabled
task automatic expect_irq(input logic [31:0] expected);
  logic [31:0] value;
  reg_get(REG_IRQ_STATUS, value);
  check(value == expected, $sformatf("IRQ_STATUS %08h, expected %08h", value, expected));
  if (expected != 0) check(irq_n === 1'b0, $sformatf("irq_n not low with IRQ_STATUS %08h", value));
  else check(irq_n !== 1'b0, "irq_n low with IRQ_STATUS clear");
endtask

// one table command through TW_PORT
task automatic write_command(input logic [63:0] command);
  host.burst[0] = command[63:32];
  host.burst[1] = command[31:0];
  access(ACCESS_WORDS, REG_TW_PORT, 0, 2);
endtask

// rewrite one entry from the host's copy of the table and wait for it
task automatic rewrite_entry(input int target, input int address);
  write_command(tables.command_for(target, address, 0));
  access(ACCESS_FENCE, 0, 0, 0);
  #1000000;
endtask

// send commands from a list, paced by TW_SPACE
task automatic send_list_commands(ref logic [63:0] batch [$], input int first, input int count);
  logic [31:0] space;
  int index, chunk, polls;
  index = first;
  polls = 0;
  while (index < first + count) begin
    reg_get(REG_TW_SPACE, space);
    if (space == 0) begin
      polls++;
      if (polls > 2000) begin
        sb.fail("TW_SPACE stayed zero");
        return;
      end
      continue;
    end
    polls = 0;
    chunk = (space > host.queue_depth) ? host.queue_depth : space;
    if (chunk > first + count - index) chunk = first + count - index;
    if (chunk > 256) chunk = 256;
    for (int c = 0; c < chunk; c++) begin
      host.burst[2 * c] = batch[index + c][63:32];
      host.burst[2 * c + 1] = batch[index + c][31:0];
    end
    access(ACCESS_WORDS, REG_TW_PORT, 0, 2 * chunk);
    index += chunk;
  end
endtask

// request lists
task automatic send_requests(input int list [$]);
  foreach (list[i]) key_link.push(list[i]);
  key_link.wait_idle();
  sb.drain(20.0e6);
endtask

function automatic bit listed(input int list [$], input int value);
  foreach (list[i]) if (list[i] == value) return 1;
  return 0;
endfunction

function automatic int v4_count(input int list [$]);
  int count;
  count = 0;
  foreach (list[i]) if (!sb.req_v6[list[i]]) count++;
  return count;
endfunction

// requests that the faults of the scenario never meet, both families
task automatic bystanders(input int users [$], input int count, output int list [$]);
  int request;
  request = cursor[ANY];
  list.delete();
  for (int looked = 0; looked < sb.request_count && list.size() < count; looked++) begin
    if (!listed(users, request) && !(v4_only && sb.req_v6[request])) list.push_back(request);
    request = (request + 1) % sb.request_count;
  end
  cursor[ANY] = request;
endtask

// Requests whose walk reads an entry
int location_users [int];

function automatic int location(input int target, input int address, input bit neighbour);
  return target * 2097152 + address * 2 + int'(neighbour);
endfunction

task automatic count_location_users();
  int key;
  location_users.delete();
  for (int request = 0; request < sb.request_count; request++) begin
    for (int i = tables.walk_first[request]; i < tables.walk_first[request] + tables.walk_reads[request]; i++) begin
      key = location(tables.read_target[i], tables.read_address[i], tables.read_below[i]);
      if (location_users.exists(key)) location_users[key]++;
      else location_users[key] = 1;
    end
  end
endtask

task automatic users_of(input int target, input int address, output int users [$]);
  users.delete();
  for (int request = 0; request < sb.request_count; request++) begin
    if (tables.reads(request, target, address, 0) || tables.reads(request, target, address, 1))
      users.push_back(request);
  end
endtask

// Pick an entry of targets low to high that one to four requests with a
// matching answer read, and that no request reads as a neighbour. Large key
// sets read every direct entry many times, so take the entry with the fewest
// readers when none has four or fewer.
task automatic pick_location(input int low, input int high, input int avoid, output int target, output int address);
  logic [40:0] result;
  int key;
  int fewest;
  target = -1;
  address = -1;
  fewest = 0;
  for (int request = 0; request < sb.request_count; request++) begin
    if (v4_only && sb.req_v6[request]) continue;
    result = tables.walk_result[request];
    if (result[28:27] != STATUS_MATCH) continue;
    for (int i = tables.walk_first[request]; i < tables.walk_first[request] + tables.walk_reads[request]; i++) begin
      if (tables.read_below[i] || tables.read_target[i] < low || tables.read_target[i] > high) continue;
      if (tables.read_address[i] == avoid) continue;
      key = location(tables.read_target[i], tables.read_address[i], 0);
      if (location_users.exists(key + 1)) continue;
      if (target >= 0 && location_users[key] >= fewest) continue;
      target = tables.read_target[i];
      address = tables.read_address[i];
      fewest = location_users[key];
      if (fewest <= 4) return;
    end
  end
  if (target >= 0)
    $display("[%0t ps] no entry of targets %0d to %0d is read by four requests or fewer, taking one read by %0d",
             $time, low, high, fewest);
endtask

// the requests that meet a parity or uncorrectable fault are answered with status 3
task automatic expect_table_errors(input int users [$]);
  foreach (users[i]) sb.set_fault_answer(users[i], {sb.req_tag[users[i]], STATUS_ERROR, 27'd0});
endtask

function automatic string list_text(input int list [$]);
  string text;
  text = "";
  foreach (list[i]) text = $sformatf("%s%s%0d", text, i == 0 ? "" : " ", list[i]);
  return text;
endfunction

// table walk against the model
task automatic scenario_table_walk();
  int mismatches;
  begin_scenario("table_walk");
  tables.refresh(sb.version_low);
  tables.check_walks(sb.version_low, mismatches);
  count_location_users();
  end_scenario($sformatf("version %0d, %0d requests walked, %0d differ from the model, %0d SRAM words in use",
                         sb.version_low, sb.request_count, mismatches, tables.sram_words_used));
endtask

// a lookup meets bad parity in the direct table or in a stage
task automatic scenario_lookup_parity(input string name, input int low, input int high);
  int target, address;
  int users [$];
  int others [$];
  int list [$];

  begin_scenario(name);
  pick_location(low, high, -1, target, address);
  if (target < 0) begin
    sb.fail("no table entry read by requests with a matching answer");
    end_scenario("not run");
    return;
  end
  users_of(target, address, users);
  bystanders(users, 24, others);
  $display("[%0t ps] table %0d entry %05h is read by requests %s", $time, target, address, list_text(users));

  // Send two readers at most. The error queue holds two events of a source
  // without a loss, whatever the spacing of the lookups.
  if (users.size() > 2) begin
    $display("[%0t ps] sending 2 of its %0d readers", $time, users.size());
    users = users[0:1];
  end
  quiet_faults(32'h4);
  counters_start();

  // spoil the entry and look up through it among clean requests
  flip_entry(target, address, 36'h2);
  expect_table_errors(users);
  list = users;
  foreach (others[i]) list.push_back(others[i]);
  send_requests(list);

  expect_results(v4_count(list), list.size() - v4_count(list));
  counter_step[COUNT_PARITY] = users.size();
  counters_check(name);
  expect_irq(32'h1);
  expect_log(log_entry(target, KIND_LOOKUP, address), users.size());
  reg_put(REG_IRQ_STATUS, 32'h1);
  #200000;
  expect_irq(32'h0);

  // the host rewrites the entry and the answers return
  sb.clear_fault_answers();
  rewrite_entry(target, address);
  send_requests(users);
  check_clean();
  end_scenario($sformatf("table %0d entry %05h, %0d requests met it, %s", target, address, users.size(), counts()));
endtask

// a lookup meets a single-bit or double-bit error in an SRAM word
task automatic scenario_lookup_ecc(input string name, input bit fatal);
  int target, address;
  int users [$];
  int others [$];
  int list [$];
  bit [35:0] original, mask;

  begin_scenario(name);
  pick_location(SOURCE_SRAM, SOURCE_SRAM, -1, target, address);
  if (target < 0) begin
    sb.fail("no SRAM word read by one to four requests");
    end_scenario("not run");
    return;
  end
  users_of(target, address, users);
  bystanders(users, 24, others);
  original = sram.peek(address);
  check(original[28:0] == tables.value_of(SOURCE_SRAM, address),
        $sformatf("SRAM word %05h holds %09h, the table has data %08h", address, original,
                  tables.value_of(SOURCE_SRAM, address)));
  $display("[%0t ps] SRAM word %05h is read by requests %s", $time, address, list_text(users));
  quiet_faults(32'h4);
  counters_start();

  // flip next-hop bits, so that an uncorrected word gives a wrong answer
  mask = fatal ? 36'h3000 : 36'h1000;
  flip_word(address, mask);
  if (fatal) expect_table_errors(users);
  list = users;
  foreach (others[i]) list.push_back(others[i]);
  send_requests(list);

  expect_results(v4_count(list), list.size() - v4_count(list));
  counter_step[fatal ? COUNT_FATAL : COUNT_CORRECTED] = users.size();
  counters_check(name);
  expect_irq(32'h1);
  expect_log(log_entry(SOURCE_SRAM, fatal ? KIND_FATAL : KIND_CORRECTED, address), users.size());
  check(sram.peek(address) == (original ^ mask),
        $sformatf("SRAM word %05h was rewritten by a lookup: %09h", address, sram.peek(address)));
  reg_put(REG_IRQ_STATUS, 32'h1);

  // the host rewrites the word
  sb.clear_fault_answers();
  rewrite_entry(SOURCE_SRAM, address);
  check(sram.peek(address) == original, $sformatf("SRAM word %05h reads %09h after the host rewrote it, expected %09h",
                                                  address, sram.peek(address), original));
  send_requests(users);
  check_clean();
  end_scenario($sformatf("SRAM word %05h, %0d requests met it, %s", address, users.size(), counts()));
endtask

// every counter and log field against the event that moves it
task automatic scenario_counters_errlog();
  int list [$];
  int users [$];
  int direct_target, direct_address, word_target, corrected_word, fatal_word;
  int queued, sent_before, no_route;
  logic [31:0] value;
  logic [40:0] answer;
  bit [35:0] corrected_original, fatal_original;

  begin_scenario("counters_errlog");
  quiet_faults(32'h4);

  // lookups of both families, some with no route
  counters_start();
  bystanders(users, 40, list);
  no_route = 0;
  for (int request = 0; request < sb.request_count && no_route < 6; request++) begin
    answer = sb.current_answer(request);
    if (answer[28:27] == STATUS_NO_ROUTE && !listed(list, request) && !(v4_only && sb.req_v6[request])) begin
      list.push_back(request);
      no_route++;
    end
  end
  // count the bystanders without a route as well
  no_route = 0;
  foreach (list[i]) begin
    answer = sb.current_answer(list[i]);
    if (answer[28:27] == STATUS_NO_ROUTE) no_route++;
  end
  send_requests(list);
  check(no_route > 0 && status_step(STATUS_NO_ROUTE) == no_route,
        $sformatf("%0d no-route answers for %0d such requests", status_step(STATUS_NO_ROUTE), no_route));
  expect_results(v4_count(list), list.size() - v4_count(list));
  counters_check("lookups");

  // one corrupted word drops the lookups in flight
  counters_start();
  sent_before = sb.sent;
  send(ANY, requests / 4, queued);
  key_link.corrupt_request = cursor[ANY];
  key_link.corrupt_word = 0;
  send(ANY, requests / 4, queued);
  key_link.wait_idle();
  sb.drain(20.0e6);
  #2000000;
  check(status_step(STATUS_DROPPED) > 0, "no lookup answered dropped after the corrupted word");
  expect_results(-1, -1);
  counter_step[COUNT_CRC] = 1;
  counters_check("corrupted word");
  check((counters_after[COUNT_KEYS_V4] - counters_before[COUNT_KEYS_V4]) +
        (counters_after[COUNT_KEYS_V6] - counters_before[COUNT_KEYS_V6]) == sb.sent - sent_before - 1,
        $sformatf("CNT_KEYS_V4 and CNT_KEYS_V6 grew by %0d for %0d requests, one corrupted",
                  (counters_after[COUNT_KEYS_V4] - counters_before[COUNT_KEYS_V4]) +
                  (counters_after[COUNT_KEYS_V6] - counters_before[COUNT_KEYS_V6]), sb.sent - sent_before));

  // Four rejected words take the lock, and words after the loss are not
  // rejected while locked, so a burst of 24 counts four CRC errors.
  counters_start();
  start_background(V4);
  #3000000;
  key_link.corrupt_burst(24);
  wait (key_link.corrupt_words_left == 0);
  #12000000;
  stop_background();
  wait_key_lock(20.0e6);
  expect_results(-1, -1);
  counter_step[COUNT_CRC] = 4;
  counter_step[COUNT_LOCK] = 1;
  counters_check("corrupted burst");
  expect_irq(32'h2);
  reg_put(REG_IRQ_STATUS, 32'h2);
  #200000;
  expect_irq(32'h0);

  // one parity, one corrected and one uncorrectable event by lookups
  pick_location(0, 0, -1, direct_target, direct_address);
  pick_location(SOURCE_SRAM, SOURCE_SRAM, -1, word_target, corrected_word);
  pick_location(SOURCE_SRAM, SOURCE_SRAM, corrected_word, word_target, fatal_word);
  if (direct_target < 0 || word_target < 0) begin
    sb.fail("no table entry or SRAM word to spoil");
    end_scenario("not run");
    return;
  end
  corrected_original = sram.peek(corrected_word);
  fatal_original = sram.peek(fatal_word);
  counters_start();
  flip_entry(0, direct_address, 36'h2);
  users_of(0, direct_address, users);
  expect_table_errors(users);
  list.delete();
  list.push_back(users[0]);
  send_requests(list);
  flip_word(corrected_word, 36'h1000);
  users_of(SOURCE_SRAM, corrected_word, users);
  list.delete();
  list.push_back(users[0]);
  send_requests(list);
  flip_word(fatal_word, 36'h3000);
  users_of(SOURCE_SRAM, fatal_word, users);
  expect_table_errors(users);
  list.delete();
  list.push_back(users[0]);
  send_requests(list);
  expect_results(1, 2);
  counter_step[COUNT_PARITY] = 1;
  counter_step[COUNT_CORRECTED] = 1;
  counter_step[COUNT_FATAL] = 1;
  counters_check("table faults");
  reg_get(REG_ERRLOG_COUNT, value);
  check(value == 3, $sformatf("ERRLOG_COUNT %0d after three events", value));
  reg_get(REG_ERRLOG_POP, value);
  check(value == log_entry(0, KIND_LOOKUP, direct_address), $sformatf("first entry %08h", value));
  reg_get(REG_ERRLOG_POP, value);
  check(value == log_entry(SOURCE_SRAM, KIND_CORRECTED, corrected_word), $sformatf("second entry %08h", value));
  reg_get(REG_ERRLOG_POP, value);
  check(value == log_entry(SOURCE_SRAM, KIND_FATAL, fatal_word), $sformatf("third entry %08h", value));
  reg_get(REG_ERRLOG_POP, value);
  check(value == 0, $sformatf("ERRLOG_POP reads %08h from an empty log", value));
  reg_get(REG_ERRLOG_COUNT, value);
  check(value == 0, $sformatf("ERRLOG_COUNT %0d after every entry was read", value));
  rewrite_entry(SOURCE_SRAM, corrected_word);
  rewrite_entry(SOURCE_SRAM, fatal_word);
  check(sram.peek(corrected_word) == corrected_original && sram.peek(fatal_word) == fatal_original,
        "SRAM words not restored by the host");
  expect_irq(32'h1);
  reg_put(REG_IRQ_STATUS, 32'h1);

  // twenty parity events overflow the 16-entry log
  counters_start();
  users_of(0, direct_address, users);
  list.delete();
  for (int i = 0; i < 20; i++) list.push_back(users[0]);
  send_requests(list);
  expect_results(20, 0);
  counter_step[COUNT_PARITY] = 20;
  counters_check("log overflow");
  expect_irq(32'h9);
  reg_get(REG_ERRLOG_LOST, value);
  check(value == 4, $sformatf("ERRLOG_LOST %0d after 20 events", value));
  reg_get(REG_ERRLOG_LOST, value);
  check(value == 0, $sformatf("ERRLOG_LOST %0d on the second read", value));
  expect_log(log_entry(0, KIND_LOOKUP, direct_address), 16);

  // clear the interrupt flags one at a time
  reg_put(REG_IRQ_STATUS, 32'h8);
  #200000;
  expect_irq(32'h1);
  reg_put(REG_IRQ_STATUS, 32'h1);
  #200000;
  expect_irq(32'h0);
  sb.clear_fault_answers();
  rewrite_entry(0, direct_address);

  // reading never clears a counter
  read_counters(counters_before);
  read_counters(counters_after);
  for (int i = 0; i < COUNTERS; i++)
    check(counters_after[i] == counters_before[i],
          $sformatf("%s read %0d, then %0d", counter_names[i], counters_before[i], counters_after[i]));
  end_scenario(counts());
endtask

// a scrub pass finds bad parity on chip and a single-bit and a double-bit SRAM error
real scrub_limit_us = 4000.0;

task automatic scenario_scrub_pass();
  int direct_target, direct_address, stage_target, stage_address, word_target, corrected_word, fatal_word;
  int words, direct_seen, stage_seen, corrected_seen, fatal_seen, other_seen, lost, entries;
  bit [35:0] corrected_original, fatal_original;
  logic [31:0] value, passes;
  realtime start, limit, pass_time, corrected_time;
  bit alive, counted;

  begin_scenario("scrub_pass");
  pick_location(0, 0, -1, direct_target, direct_address);
  pick_location(1, 12, -1, stage_target, stage_address);
  pick_location(SOURCE_SRAM, SOURCE_SRAM, -1, word_target, corrected_word);
  pick_location(SOURCE_SRAM, SOURCE_SRAM, corrected_word, word_target, fatal_word);
  if (direct_target < 0 || stage_target < 0 || word_target < 0) begin
    sb.fail("no table entries to spoil");
    end_scenario("not run");
    return;
  end

  // cover the SRAM words of the table
  words = tables.sram_words_used;
  sram.clear_unwritten(words);
  reg_put(REG_SCRUB_SRAM_WORDS, words);
  reg_get(REG_SCRUB_SRAM_WORDS, value);
  check(value == words, $sformatf("SCRUB_SRAM_WORDS reads %0d after writing %0d", value, words));
  quiet_faults(32'h4);
  counters_start();

  // plant the faults, then start the scrubber with no lookups running
  flip_entry(0, direct_address, 36'h2);
  flip_entry(stage_target, stage_address, 36'h2);
  corrected_original = sram.peek(corrected_word);
  flip_word(corrected_word, 36'h1000);
  sram.watch(corrected_word);
  reg_put(REG_CONTROL, 32'h5);
  start = $realtime;

  // the SRAM sweep writes the corrected word back
  alive = 0;
  while (!alive && $realtime < start + 100.0e6) begin
    #1000000;
    for (int i = 0; i < sram.watch_count; i++)
      if (sram.watch_write[i] && !alive) begin
        alive = 1;
        corrected_time = sram.watch_time[i];
      end
  end
  check(alive, $sformatf("no write-back of SRAM word %05h within 100 us of scrub enable", corrected_word));
  check(sram.peek(corrected_word) == corrected_original,
        $sformatf("SRAM word %05h holds %09h after the scrub, expected %09h", corrected_word,
                  sram.peek(corrected_word), corrected_original));

  // Pop the log as the host does and rewrite each spoiled entry from the
  // host's copy, until a pass is counted
  direct_seen = 0;
  stage_seen = 0;
  corrected_seen = 0;
  fatal_seen = 0;
  other_seen = 0;
  lost = 0;
  entries = 0;
  counted = 0;
  limit = start + (alive ? scrub_limit_us * 1.0e6 : 0.0);
  while (!counted && $realtime < limit) begin
    #20000000;
    reg_get(REG_CNT_SCRUB_PASSES, passes);
    counted = passes != counters_before[COUNT_SCRUB_PASSES];
    if (counted) pass_time = $realtime - start;
    reg_get(REG_ERRLOG_COUNT, value);
    for (int i = 0; i < value[4:0]; i++) begin
      logic [31:0] entry;
      reg_get(REG_ERRLOG_POP, entry);
      entries++;
      if (entry == log_entry(0, KIND_SCRUB, direct_address)) begin
        direct_seen++;
        rewrite_entry(0, direct_address);
      end else if (entry == log_entry(stage_target, KIND_SCRUB, stage_address)) begin
        stage_seen++;
        rewrite_entry(stage_target, stage_address);
      end else if (entry == log_entry(SOURCE_SRAM, KIND_CORRECTED, corrected_word)) begin
        corrected_seen++;
      end else begin
        other_seen++;
        if (other_seen <= 5) sb.fail($sformatf("unexpected error log entry %08h", entry));
      end
    end
    reg_get(REG_ERRLOG_LOST, value);
    lost += value;
  end
  check(counted, $sformatf("CNT_SCRUB_PASSES did not advance within %0.0f us", ($realtime - start) / 1.0e6));
  check(direct_seen == 1, $sformatf("direct entry %04h logged %0d times by the scrubber", direct_address, direct_seen));
  check(stage_seen == 1, $sformatf("table %0d entry %03h logged %0d times by the scrubber", stage_target, stage_address,
                                   stage_seen));
  check(corrected_seen >= 1, $sformatf("SRAM word %05h not logged as corrected", corrected_word));
  if (direct_seen == 0) rewrite_entry(0, direct_address);
  if (stage_seen == 0) rewrite_entry(stage_target, stage_address);

  // an uncorrectable word is logged and left as it is
  if (counted) begin
    fatal_original = sram.peek(fatal_word);
    flip_word(fatal_word, 36'h3000);
    limit = $realtime + 50.0e6;
    while (fatal_seen == 0 && $realtime < limit) begin
      #2000000;
      reg_get(REG_ERRLOG_COUNT, value);
      for (int i = 0; i < value[4:0]; i++) begin
        logic [31:0] entry;
        reg_get(REG_ERRLOG_POP, entry);
        entries++;
        if (entry == log_entry(SOURCE_SRAM, KIND_FATAL, fatal_word)) fatal_seen++;
        else if (entry[31:24] != {4'(SOURCE_SRAM), 4'(KIND_FATAL)}) other_seen++;
      end
    end
    check(fatal_seen > 0, $sformatf("SRAM word %05h not logged as uncorrectable within 50 us", fatal_word));
    check(sram.peek(fatal_word) == (fatal_original ^ 36'h3000),
          $sformatf("SRAM word %05h with two bad bits was rewritten", fatal_word));
    rewrite_entry(SOURCE_SRAM, fatal_word);
    check(sram.peek(fatal_word) == fatal_original, $sformatf("SRAM word %05h not restored by the host", fatal_word));
  end
  reg_put(REG_CONTROL, 32'h4);
  reg_get(REG_ERRLOG_LOST, value);
  lost += value;
  expect_irq({28'd0, lost != 0, 2'b00, entries > 0});

  // counters follow the events, discarded ones included
  #2000000;
  read_counters(counters_after);
  check(counters_after[COUNT_PARITY] - counters_before[COUNT_PARITY] >= direct_seen + stage_seen,
        $sformatf("CNT_PARITY grew by %0d for %0d logged entries",
                  counters_after[COUNT_PARITY] - counters_before[COUNT_PARITY], direct_seen + stage_seen));
  check((counters_after[COUNT_PARITY] - counters_before[COUNT_PARITY]) +
        (counters_after[COUNT_CORRECTED] - counters_before[COUNT_CORRECTED]) +
        (counters_after[COUNT_FATAL] - counters_before[COUNT_FATAL]) == entries + lost,
        $sformatf("error counters grew by %0d, %0d and %0d for %0d entries and %0d discarded",
                  counters_after[COUNT_PARITY] - counters_before[COUNT_PARITY],
                  counters_after[COUNT_CORRECTED] - counters_before[COUNT_CORRECTED],
                  counters_after[COUNT_FATAL] - counters_before[COUNT_FATAL], entries, lost));
  check(counters_after[COUNT_RESULTS] == counters_before[COUNT_RESULTS], "results sent with no lookups running");
  empty_log();
  reg_put(REG_IRQ_STATUS, 32'hF);
  end_scenario($sformatf("%0d SRAM words, word %05h %s, pass %s, %0d entries, %0d discarded",
                         words, corrected_word,
                         alive ? $sformatf("corrected %0.0f ns after enable", (corrected_time - start) / 1000.0)
                               : "not corrected",
                         counted ? $sformatf("counted after %0.0f us", pass_time / 1.0e6) : "not counted",
                         entries, lost));
endtask

// The scrub write-back must never overwrite a host write that reached the
// word after the scrub read. A single-bit error is kept in one word of a
// short sweep, and the host write is moved one SRAM cycle per try against
// the scrub reads until it lands between a read and its write-back.
task automatic scenario_scrub_collision();
  int word, reads, attempts, collisions, overwrites, host_index, pending, limit_attempts;
  bit [35:0] original, current;
  bit [28:0] old_data, new_data;
  realtime period, first_read, offset;
  realtime limit;
  logic [31:0] value;

  begin_scenario("scrub_collision");
  word = 5;
  original = sram.peek(word);
  reg_put(REG_SCRUB_SRAM_WORDS, 16);
  quiet_faults(32'h0);
  reg_put(REG_CONTROL, 32'h1);

  // measure how often the sweep reads the word
  sram.watch(word);
  limit = $realtime + 50.0e6;
  reads = 0;
  while (reads < 3 && $realtime < limit) begin
    #100000;
    reads = 0;
    for (int i = 0; i < sram.watch_count; i++) if (!sram.watch_write[i]) begin
      if (reads == 0) first_read = sram.watch_time[i];
      reads++;
      if (reads == 3) period = (sram.watch_time[i] - first_read) / 2.0;
    end
  end
  if (reads < 3) begin
    sb.fail($sformatf("no repeated scrub reads of SRAM word %0d within 50 us", word));
    reg_put(REG_CONTROL, 32'h0);
    end_scenario("not run");
    return;
  end
  $display("[%0t ps] scrub reads SRAM word %0d every %0.1f ns", $time, word, period / 1000.0);

  // try each offset of the host write against the scrub reads
  limit_attempts = $rtoi(2.0 * period / SRAM_CYCLE_PS) + 4;
  if (limit_attempts > 400) limit_attempts = 400;
  collisions = 0;
  overwrites = 0;
  for (attempts = 0; attempts < limit_attempts && collisions == 0 && overwrites == 0; attempts++) begin
    current = sram.peek(word);
    old_data = current[28:0];
    new_data = old_data ^ 29'h1000;
    sram.keep_data = old_data;
    sram.keep_mask = 36'h2000;
    flip_word(word, 36'h2000);
    sram.watch(word);
    limit = $realtime + 50.0e6;
    while (sram.watch_count == 0 && $realtime < limit) #1000;
    offset = (attempts * SRAM_CYCLE_PS) - period * $floor(attempts * SRAM_CYCLE_PS / period);
    #(offset);
    write_command({4'(SOURCE_SRAM), 1'b0, 3'd0, 4'd0, 20'(word), 3'd0, new_data});
    #3000000;

    // find the host write and the last scrub read before it
    host_index = -1;
    for (int i = 0; i < sram.watch_count && host_index < 0; i++)
      if (sram.watch_write[i] && sram.watch_data[i][28:0] == new_data) host_index = i;
    if (host_index < 0) begin
      sb.fail($sformatf("host write to SRAM word %0d never reached the SRAM", word));
      break;
    end
    // Each read of the spoiled word owes a write-back. One still owed when
    // the host data lands is a collision.
    pending = 0;
    for (int i = 0; i < host_index; i++)
      if (!sram.watch_write[i] && sram.watch_data[i][28:0] != old_data) pending++;
      else if (sram.watch_write[i] && sram.watch_data[i][28:0] == old_data && pending > 0) pending--;
    if (pending > 0) begin
      collisions++;
      $display("[%0t ps] collision: host write at %0t ps with %0d scrub write-backs owed", $time,
               sram.watch_time[host_index], pending);
    end

    // no write-back after the host write, and the host data stays
    for (int i = host_index + 1; i < sram.watch_count; i++)
      if (sram.watch_write[i] && sram.watch_data[i][28:0] == old_data) begin
        overwrites++;
        sb.fail($sformatf("scrub write-back at %0t ps overwrote the host write at %0t ps", sram.watch_time[i],
                          sram.watch_time[host_index]));
      end
    current = sram.peek(word);
    check(current[28:0] == new_data, $sformatf("SRAM word %0d holds %09h after the host wrote data %08h", word,
                                               current, new_data));
    sram.keep_mask = '0;
  end
  check(collisions > 0, $sformatf("no host write landed between a scrub read and its write-back in %0d tries",
                                  attempts));

  // restore the word and stop the scrubber
  reg_put(REG_CONTROL, 32'h0);
  rewrite_entry(SOURCE_SRAM, word);
  check(sram.peek(word) == original, $sformatf("SRAM word %0d not restored by the host", word));
  reg_put(REG_SCRUB_SRAM_WORDS, 0);
  empty_log();
  reg_put(REG_IRQ_STATUS, 32'hF);
  end_scenario($sformatf("word %0d read every %0.1f ns, %0d tries, %0d collisions, %0d write-backs over host data",
                         word, period / 1000.0, attempts, collisions, overwrites));
endtask

// commands that take the tables from version 4 back to version 3, publish first
task automatic revert_commands(output logic [63:0] list [$]);
  logic [63:0] command;
  list.delete();
  for (int pass = 0; pass < 2; pass++)
    for (int i = sb.set_count[4] - 1; i >= 0; i--) begin
      command = sb.command(4, i);
      if (command[63:60] == TARGET_FENCE || command[59] != (pass == 0)) continue;
      list.push_back(tables.command_for(command[63:60], command[51:32], command[59]));
    end
endtask

// requests whose answer differs between two versions
task automatic changed_requests(input int from, input int to, output int list [$]);
  list.delete();
  for (int request = 0; request < sb.request_count; request++)
    if (sb.expected[from][request] !== sb.expected[to][request] && !(v4_only && sb.req_v6[request]))
      list.push_back(request);
endtask

// After an engine reset in the middle of a batch, TW_APPLIED keeps its
// count and the host sends again every command after it.
task automatic scenario_applied_kept();
  logic [63:0] batch [$];
  logic [63:0] revert [$];
  logic [63:0] command;
  logic [31:0] applied_before, applied_reset, applied_now, applied_end;
  int half, resend_from;
  int changed [$];
  int others [$];

  begin_scenario("applied_kept");
  if (sb.version_count < 5 || sb.version_low != 4) begin
    sb.fail($sformatf("the tables are at version %0d, the scenario needs version 4", sb.version_low));
    end_scenario("not run");
    return;
  end
  reg_put(REG_CONTROL, 32'h0);

  // 192 loaded entries written again, then the way back to version 3
  tables.refresh(4);
  for (int i = 0; i < sb.set_count[0] && batch.size() < 192; i++) begin
    command = sb.command(0, i);
    if (command[63:60] != TARGET_FENCE)
      batch.push_back(tables.command_for(command[63:60], command[51:32], 0));
  end
  tables.refresh(3);
  revert_commands(revert);
  foreach (revert[i]) batch.push_back(revert[i]);
  half = batch.size() / 2;

  start_background(ANY);
  #3000000;
  sb.version_low = 3;
  sb.version_high = 4;
  reg_get(REG_TW_APPLIED, applied_before);

  // reset the engine halfway; the rest is discarded by the closed port
  send_list_commands(batch, 0, half);
  reg_put(REG_SOFT_RESET, 32'h1 << DOM_ENG);
  sb.allow_loss(3.0e6, 1);
  send_list_commands(batch, half, batch.size() - half);
  wait_status(32'h40, 20.0e6);
  reg_get(REG_TW_APPLIED, applied_reset);
  check(applied_reset - applied_before <= half,
        $sformatf("TW_APPLIED went from %0d to %0d across the engine reset, %0d commands sent before it",
                  applied_before, applied_reset, half));
  check_reset_flag(DOM_ENG);

  // send again every command after the applied count
  reg_get(REG_TW_APPLIED, applied_now);
  check(applied_now == applied_reset, $sformatf("TW_APPLIED moved from %0d to %0d with the port closed",
                                                applied_reset, applied_now));
  resend_from = (applied_now - applied_before <= half) ? int'(applied_now - applied_before) : 0;
  send_list_commands(batch, resend_from, batch.size() - resend_from);
  access(ACCESS_FENCE, 0, 0, 0);
  reg_get(REG_TW_APPLIED, applied_end);
  check(applied_end - applied_now == batch.size() - resend_from + 1,
        $sformatf("TW_APPLIED grew by %0d for %0d commands and a fence", applied_end - applied_now,
                  batch.size() - resend_from));
  sb.version_low = 3;
  sb.version_high = 3;
  #3000000;
  stop_background();

  // every answer from version 3 now
  changed_requests(3, 4, changed);
  check(changed.size() > 0, "no request changes its answer between versions 3 and 4");
  bystanders(changed, 64, others);
  foreach (others[i]) changed.push_back(others[i]);
  send_requests(changed);
  end_scenario($sformatf("TW_APPLIED %0d before, %0d after the reset, %0d of %0d commands sent again, %s",
                         applied_before, applied_reset, batch.size() - resend_from, batch.size(), counts()));
endtask

// keep a few requests in flight while a flag is set
bit hammer = 0;
int hammer_list [$];
initial begin
  forever begin
    wait (hammer);
    while (hammer) begin
      if (key_link.queue_tail - key_link.queue_head < 8) foreach (hammer_list[i]) key_link.push(hammer_list[i]);
      #50000;
    end
  end
end

// An SRAM write offered to the port during an SRAM reset holds the publish
// behind it, so no lookup sees the new chunk before its tail word.
task automatic scenario_publish_wait();
  logic [63:0] command;
  logic [63:0] early [$];
  logic [40:0] mixed;
  int publish, last_write, tail_word, telling, count, tail_index;
  int changed [$];
  realtime reset_time, start, publish_arrival, tail_time;
  bit present;

  begin_scenario("publish_wait");
  if (sb.version_count < 5 || sb.version_low != 3 || sb.version_high != 3) begin
    sb.fail($sformatf("the tables are at versions %0d to %0d, the scenario needs version 3", sb.version_low,
                      sb.version_high));
    end_scenario("not run");
    return;
  end

  // the publish of update set 4, and an SRAM write ahead of it that a
  // changed request reads in version 4
  publish = -1;
  for (int i = 0; i < sb.set_count[4] && publish < 0; i++) begin
    command = sb.command(4, i);
    if (command[59]) publish = i;
  end
  changed_requests(3, 4, changed);
  tables.refresh(4);
  last_write = -1;
  for (int i = 0; i < publish && last_write < 0; i++) begin
    command = sb.command(4, i);
    if (command[63:60] == SOURCE_SRAM)
      foreach (changed[r]) if (tables.reads(changed[r], SOURCE_SRAM, command[51:32], 0)) last_write = i;
  end
  if (publish < 0 || last_write < 0) begin
    tables.refresh(3);
    sb.fail("update set 4 has no SRAM write that a changed request reads ahead of a publish");
    end_scenario("not run");
    return;
  end
  command = sb.command(4, last_write);
  tail_word = command[51:32];
  early.delete();
  for (int i = 0; i < publish; i++) if (i != last_write) early.push_back(sb.command(4, i));

  // The answer of a lookup that takes the new pointer before the tail is
  // written must differ from both versions, or the check would be blind.
  tables.refresh(3);
  for (int i = 0; i < sb.set_count[4]; i++) if (i != last_write) tables.apply(sb.command(4, i));
  tables.refresh(-1);
  telling = 0;
  foreach (changed[i]) begin
    mixed = tables.walk_result[changed[i]];
    if (mixed !== sb.expected[3][changed[i]] && mixed !== sb.expected[4][changed[i]]) telling++;
  end
  tables.refresh(3);
  check(telling > 0, "no request would tell a lookup that saw the new pointer before the tail word");

  hammer_list = changed;
  hammer = 1;
  sb.version_low = 3;
  sb.version_high = 4;
  #3000000;

  // every tail word but the last, then the SRAM reset and a burst with the
  // last word and the publish
  send_list_commands(early, 0, early.size());
  #2000000;
  sram.watch(tail_word);
  host.deselect_ps = 20000;
  reg_put(REG_SOFT_RESET, 32'h1 << DOM_SRAM);
  reset_time = $realtime;
  sb.allow_loss(3.0e6, 0);
  count = 2;
  command = sb.command(4, last_write);
  host.burst[0] = command[63:32];
  host.burst[1] = command[31:0];
  command = sb.command(4, publish);
  host.burst[2] = command[63:32];
  host.burst[3] = command[31:0];
  start = $realtime;
  access(ACCESS_WORDS, REG_TW_PORT, 0, 2 * count);
  publish_arrival = start + (6 + 16 * count) * 2.0 * host.half_period_ps;
  host.deselect_ps = 40000;
  host.send_commands(4, publish + 1, sb.set_count[4] - publish - 1);
  access(ACCESS_FENCE, 0, 0, 0);
  wait_status(32'h20, 20.0e6);
  check_reset_flag(DOM_SRAM);
  sb.close_version(4);
  #3000000;
  hammer = 0;
  key_link.wait_idle();
  sb.drain(20.0e6);
  tables.refresh(4);

  // the publish must have reached the FPGA before the tail word was written
  tail_index = -1;
  for (int i = 0; i < sram.watch_count && tail_index < 0; i++) if (sram.watch_write[i]) tail_index = i;
  tail_time = tail_index >= 0 ? sram.watch_time[tail_index] : 0;
  check(tail_index >= 0, $sformatf("tail word %05h never written", tail_word));
  check(tail_index < 0 || tail_time > publish_arrival,
        $sformatf("tail word written %0.0f ns before the publish arrived, so the case was not made",
                  (publish_arrival - tail_time) / 1000.0));
  check(sb.lost == 0, $sformatf("%0d requests never answered", sb.lost));
  end_scenario($sformatf("%0d requests change, %0d would show a mixed table, publish in %0.0f ns after the reset write, tail word written %0.0f ns after that, %s",
                         changed.size(), telling, (publish_arrival - reset_time) / 1000.0,
                         (tail_time - publish_arrival) / 1000.0, counts()));
endtask

// Watch the SRAM crossing of the engine side. A live return taken in the
// cycle in which the crossing closes is the case that the next scenario makes.
int      close_takes = 0;
realtime crossing_closed = 0;
realtime live_take_first = 0;
realtime live_take_last = 0;

always @(posedge dut.eng_clk) begin
  if (dut.sram_port.closing) crossing_closed = $realtime;
  if (dut.sram_port.ret_take
      && (dut.sram_port.next_odd ? dut.sram_port.head_current[1] : dut.sram_port.head_current[0])) begin
    if (dut.sram_port.closing) close_takes++;
    if (live_take_first == 0) live_take_first = $realtime;
    live_take_last = $realtime;
  end
end

// send six tail lookups, one key word apart, and return when the last is out
task automatic send_tail_six();
  int queued;
  send(V6_TAIL, 6, queued);
  check(queued == 6, "the stimulus holds no six IPv6 tail requests");
  key_link.wait_idle();
endtask

// Reset the SRAM domain while six tail returns come back, moving the reset
// in 5 ns steps until one return is taken in the cycle in which the crossing
// closes. Every lookup must be answered once and the fence behind must pass.
task automatic scenario_sram_close_take();
  realtime start, first_take, last_take, closing_delay, offset;
  logic [31:0] fences_before, fences_after, accepted_before, accepted_after, applied_before, applied_after;
  int tries, takes_before;

  begin_scenario("sram_close_take");

  // time the returns, then the reset's way to the crossing
  live_take_first = 0;
  start = $realtime;
  send_tail_six();
  sb.drain(20.0e6);
  first_take = live_take_first - start;
  last_take = live_take_last - start;
  check(live_take_first > start, "no tail return was taken");
  start = $realtime;
  reg_put(REG_SOFT_RESET, 32'h1 << DOM_SRAM);
  wait_status(32'h20, 20.0e6);
  closing_delay = crossing_closed - start;
  check(crossing_closed > start, "the SRAM reset did not close the crossing");
  check_reset_flag(DOM_SRAM);
  $display("[%0t ps] tail returns taken %0.0f to %0.0f ns after the keys, crossing closed %0.0f ns after the reset write",
           $time, first_take / 1000.0, last_take / 1000.0, closing_delay / 1000.0);

  tries = 0;
  takes_before = close_takes;
  while (close_takes == takes_before && tries < 60 && sb.errors == 0) begin
    offset = first_take - closing_delay - 30000.0 + 5000.0 * tries;
    fork
      begin
        if (offset < 0) #(-offset);
        send_tail_six();
        sb.allow_loss(3.0e6, 0);
      end
      begin
        if (offset > 0) #(offset);
        reg_put(REG_SOFT_RESET, 32'h1 << DOM_SRAM);
      end
    join
    sb.drain(20.0e6);
    wait_status(32'h20, 20.0e6);
    check_reset_flag(DOM_SRAM);

    // The fence waits for every lookup issued before it. TW_ACCEPTED restarts
    // at a register reset and TW_APPLIED does not, so their steps are compared.
    reg_get(REG_FENCE_DONE, fences_before);
    reg_get(REG_TW_ACCEPTED, accepted_before);
    reg_get(REG_TW_APPLIED, applied_before);
    access(ACCESS_FENCE, 0, 0, 0);
    reg_get(REG_FENCE_DONE, fences_after);
    reg_get(REG_TW_ACCEPTED, accepted_after);
    reg_get(REG_TW_APPLIED, applied_after);
    check(fences_after == fences_before + 1,
          $sformatf("try %0d: FENCE_DONE went from %0d to %0d for one fence", tries, fences_before, fences_after));
    check(accepted_after - accepted_before == 1 && applied_after - applied_before == 1,
          $sformatf("try %0d: TW_ACCEPTED grew by %0d and TW_APPLIED by %0d for one fence", tries,
                    accepted_after - accepted_before, applied_after - applied_before));
    tries++;
  end
  check(close_takes > takes_before,
        $sformatf("no tail return was taken in the closing cycle in %0d tries", tries));
  check(sb.lost == 0 && sb.answered + sb.dropped == sb.sent,
        $sformatf("%0d lookups sent, %0d answered, %0d dropped, %0d never answered",
                  sb.sent, sb.answered, sb.dropped, sb.lost));
  end_scenario($sformatf("closing-cycle take seen on try %0d, %s", tries, counts()));
endtask

// Write SCRUB_SRAM_WORDS with qspi_sck held low for 4 us after clock pause_after
// and a board reset in the pause. The reset must refuse the rest of the write.
// Frames cut by the reset fail their CRC until the result link has trained.
task automatic paused_write(input int pause_after);
  logic [63:0] nibbles;
  nibbles = {8'h02, REG_SCRUB_SRAM_WORDS, 32'h0000_1234, 8'h00};
  host.qspi_cs_n = 0;
  for (int clock = 1; clock <= 14; clock++) begin
    host.send_nibble(nibbles[63 - 4 * (clock - 1) -: 4]);
    if (clock == pause_after) begin
      #1000000;
      result_mon.disturbed_until = $realtime + 6.0e6;
      rst_n = 0;
      #200000;
      rst_n = 1;
      #2800000;
    end
  end
  host.deselect();
endtask

task automatic scenario_paused_write_reset();
  int cases [$] = '{2, 7, 11, 12, 13};
  logic [31:0] value;
  int tries;
  string taken;

  begin_scenario("paused_write_reset");
  taken = "";
  foreach (cases[i]) begin
    reg_put(REG_SCRUB_SRAM_WORDS, 32'h0);
    paused_write(cases[i]);
    host.wait_id(1000, tries);
    reg_get(REG_SCRUB_SRAM_WORDS, value);
    check(value == 32'h0, $sformatf("pause after clock %0d: SCRUB_SRAM_WORDS reads %08h, the write went through",
                                    cases[i], value));
    taken = {taken, $sformatf(" %0d:%08h", cases[i], value)};
  end
  wait_key_lock(30.0e6);
  end_scenario($sformatf("SCRUB_SRAM_WORDS after each pause (clock:value)%s", taken));
endtask

// bring the tables to version 4 when the earlier scenarios were skipped
task automatic reach_version_four();
  for (int version = 1; version < sb.version_count; version++) begin
    sb.open_version(version);
    host.write_table(version, 0, sb.set_count[version]);
    access(ACCESS_FENCE, 0, 0, 0);
    sb.close_version(version);
  end
endtask

task automatic run_fault_scenarios();
  void'($value$plusargs("scrub_limit_us=%f", scrub_limit_us));
  if (sb.version_low == 0) reach_version_four();
  scenario_table_walk();
  scenario_lookup_parity("direct_parity", 0, 0);
  scenario_lookup_parity("stage_parity", 1, 12);
  scenario_lookup_ecc("sram_corrected", 0);
  scenario_lookup_ecc("sram_fatal", 1);
  scenario_counters_errlog();
  scenario_scrub_pass();
  scenario_scrub_collision();
  scenario_applied_kept();
  scenario_publish_wait();
  scenario_sram_close_take();
  scenario_paused_write_reset();
endtask
`endif

// Full-length rate runs

// The rate runs read queue fills through the RTL hierarchy, which the netlist
// does not have, with part selects that Icarus does not take. Those builds
// carry a stub that fails if called.
`ifdef __ICARUS__
`define KP_NO_RATE_RUNS
`endif
`ifdef KP_NETLIST
`define KP_NO_RATE_RUNS
`endif
`ifdef KP_NO_RATE_RUNS
bit storm_open = 0;

function automatic bit storm_answer_ok(input logic [40:0] result, input int request);
  return 1'b0;
endfunction

task automatic run_rate();
  sb.fail("the rate runs need the RTL");
endtask

task automatic start_fill();
endtask

task automatic stop_fill();
endtask

function automatic string fill_text();
  return "not watched";
endfunction
`else

string rate_stream = "";
int    rate_keys = 1000000;

// Queue high-water marks
bit watch_fill = 0;
int fill_rx_fifo, fill_parser, fill_recirculation, fill_sram_slots_lane0, fill_sram_slots_lane1;
int fill_sram_requests, fill_sram_writes, fill_sram_returns, fill_sram_capture, fill_frames, fill_commands;
int longest_training_hold, training_hold;
int rx_overflows;
bit rx_overflow_before;

task automatic clear_fill();
  fill_rx_fifo = 0;
  fill_parser = 0;
  fill_recirculation = 0;
  fill_sram_slots_lane0 = 0;
  fill_sram_slots_lane1 = 0;
  fill_sram_requests = 0;
  fill_sram_writes = 0;
  fill_sram_returns = 0;
  fill_sram_capture = 0;
  fill_frames = 0;
  fill_commands = 0;
  longest_training_hold = 0;
  rx_overflows = 0;
endtask

task automatic start_fill();
  clear_fill();
  watch_fill = 1;
endtask

task automatic stop_fill();
  watch_fill = 0;
endtask

function automatic int higher(input int mark, input int value);
  return value > mark ? value : mark;
endfunction

// The receive FIFO count means nothing while an overflow resets the FIFO, so count overflows apart
always @(posedge dut.rx_clk) if (watch_fill) begin
  if (dut.rx_fifo.rx_ready)
    fill_rx_fifo <= higher(fill_rx_fifo, int'(dut.rx_fifo.g_bank[0].u_bank.wr_used)
                                         + int'(dut.rx_fifo.g_bank[1].u_bank.wr_used)
                                         + int'(dut.rx_fifo.g_bank[2].u_bank.wr_used)
                                         + int'(dut.rx_fifo.g_bank[3].u_bank.wr_used));
  if (dut.rx_fifo.overflow && !rx_overflow_before) rx_overflows <= rx_overflows + 1;
  rx_overflow_before <= dut.rx_fifo.overflow;
end

always @(posedge dut.eng_clk) if (watch_fill) begin
  fill_parser <= higher(fill_parser, int'(dut.sched.parser.count));
  fill_recirculation <= higher(fill_recirculation, int'(dut.sched.recirc_q[0].op != 0)
                                                   + int'(dut.sched.recirc_q[1].op != 0));
  fill_sram_slots_lane0 <= higher(fill_sram_slots_lane0, $countones(dut.sram_port.busy[kp_pkg::SRAM_SLOTS/2-1:0]));
  fill_sram_slots_lane1 <= higher(fill_sram_slots_lane1,
                                  $countones(dut.sram_port.busy[kp_pkg::SRAM_SLOTS-1:kp_pkg::SRAM_SLOTS/2]));
  fill_sram_requests <= higher(fill_sram_requests, int'(dut.sram_port.u_requests.wr_used));
  fill_sram_writes <= higher(fill_sram_writes, int'(dut.sram_port.u_writes.wr_used));
  fill_frames <= higher(fill_frames, int'(dut.result_asm.u_frames.wr_used));
end

always @(posedge dut.sram_clk) if (watch_fill) begin
  fill_sram_returns <= higher(fill_sram_returns, int'(dut.sram_port.g_returns[0].u_returns.wr_used)
                                                 + int'(dut.sram_port.g_returns[1].u_returns.wr_used));
  fill_sram_capture <= higher(fill_sram_capture, int'(dut.sram_port.u_ctrl.u_capture.wr_used));
end

always @(posedge dut.reg_clk) if (watch_fill)
  fill_commands <= higher(fill_commands, int'(dut.host.u_commands.wr_used));

// Time a training request waits for an empty frame queue, in transmit words
always @(posedge dut.tx_clk) begin
  if (dut.result_asm.u_tx.wanted) training_hold <= training_hold + 1;
  else training_hold <= 0;
  if (watch_fill && training_hold > longest_training_hold) longest_training_hold <= training_hold;
end

function automatic string fill_text();
  string text;
  text = $sformatf("receive FIFO %0d/128, parser %0d/4, recirculation %0d/2, SRAM slots %0d/%0d and %0d/%0d",
                   fill_rx_fifo, fill_parser, fill_recirculation, fill_sram_slots_lane0, kp_pkg::SRAM_SLOTS / 2,
                   fill_sram_slots_lane1, kp_pkg::SRAM_SLOTS / 2);
  text = $sformatf("%s, SRAM requests %0d/%0d, SRAM writes %0d/16, SRAM returns %0d/%0d, SRAM capture %0d/16",
                   text, fill_sram_requests, kp_pkg::SRAM_SLOTS, fill_sram_writes, fill_sram_returns,
                   kp_pkg::SRAM_SLOTS, fill_sram_capture);
  return $sformatf("%s, frame queue %0d/64, table commands %0d/32, %0d receive FIFO overflows", text, fill_frames,
                   fill_commands, rx_overflows);
endfunction

// Answer history of the storm, from the model's steps files. Keys sent before the closing
// fence completes are checked against it for the rest of the run.
localparam int STORM_CHANGES = 262144;
localparam int STORM_UPDATES = 65536;
logic [95:0] storm_changes [0:STORM_CHANGES-1];
logic [23:0] storm_ends [0:STORM_UPDATES-1];
int storm_first [];
int storm_change_count = 0;
int storm_update_count = 0;
int storm_written = 0;
int storm_updates_written = 0;
bit storm_open = 0;

task automatic load_storm_steps(input string dir);
  int request;
  for (int i = 0; i < STORM_CHANGES; i++) storm_changes[i] = '1;
  for (int i = 0; i < STORM_UPDATES; i++) storm_ends[i] = '1;
  $readmemh({dir, "/changes.hex"}, storm_changes);
  $readmemh({dir, "/update_ends.hex"}, storm_ends);
  while (storm_change_count < STORM_CHANGES && storm_changes[storm_change_count] !== '1) storm_change_count++;
  while (storm_update_count < STORM_UPDATES && storm_ends[storm_update_count] !== '1) storm_update_count++;
  if (storm_update_count == 0) sb.fail({"no update steps in ", dir});
  if (storm_change_count == STORM_CHANGES || storm_update_count == STORM_UPDATES)
    sb.fail($sformatf("%s holds more than %0d answer changes or %0d updates", dir, STORM_CHANGES, STORM_UPDATES));

  // index the changes by request
  storm_first = new[sb.request_count + 1];
  request = 0;
  for (int i = 0; i < storm_change_count; i++)
    while (request <= int'(storm_changes[i][95:72])) begin
      storm_first[request] = i;
      request++;
    end
  while (request <= sb.request_count) begin
    storm_first[request] = storm_change_count;
    request++;
  end
  $display("[%0t ps] storm: %0d updates, %0d answer changes", $time, storm_update_count, storm_change_count);
endtask

// The commands up to written may be applied from now on
task automatic note_storm_written(input int written);
  storm_written = written;
  while (storm_updates_written < storm_update_count
         && int'(storm_ends[storm_updates_written]) <= storm_written)
    storm_updates_written++;
endtask

// An answer during the storm must be the key's answer after one of the updates written so far
function automatic bit storm_answer_ok(input logic [40:0] result, input int request);
  for (int i = storm_first[request]; i < storm_first[request + 1]; i++)
    if (int'(storm_changes[i][71:48]) <= storm_updates_written && storm_changes[i][40:0] === result) return 1;
  return 0;
endfunction

// Keep the key link queue full, cycling through the request pool
int rate_pushed = 0;
int rate_slots = 0;

task automatic rate_feed(input int total);
  rate_pushed = 0;
  rate_slots = 0;
  while (rate_pushed < total) begin
    while (rate_pushed < total && key_link.queue_tail - key_link.queue_head < 4096) begin
      key_link.push(rate_pushed % sb.request_count);
      rate_slots += sb.req_v6[rate_pushed % sb.request_count] ? 2 : 1;
      rate_pushed++;
    end
    #1000000;
  end
endtask

// Ask for result-link training through CONTROL bit 1 every 2 to 40 us, so that bursts meet
// full traffic and some requests arrive while the frame queue still holds a backlog
bit rate_training = 0;
int training_requests = 0;

task automatic rate_train();
  logic [31:0] control;
  logic [31:0] random;
  read_reg(REG_CONTROL, control);
  random = seed | 32'h1;
  while (rate_training) begin
    random = xorshift(random);
    #(2000000 + (random % 38000) * 1000);
    if (!rate_training) break;
    host.write_reg(REG_CONTROL, control | 32'h2);
    training_requests++;
  end
endtask

// Write the storm back to back at the full host clock, paced only by TW_SPACE.
// With full_rate set, the storm holds one-write changes, each a publishing
// write in place. The host sends them in bursts of 16 and after each burst
// stays idle for as long as the burst took, the time that the chunk write of
// each change would take. The changes then come at the rate that changes of a
// chunk write and its publish give at the port's full rate, and every read
// that finds less room than a burst is an error. A host that sent whatever
// TW_SPACE offered would slow itself to the engine's rate and never read zero.
real storm_waited_ps, storm_elapsed_ps;
int  storm_polls, storm_empty_polls, storm_short_polls;

task automatic rate_storm(input bit full_rate, output logic [31:0] applied);
  logic [31:0] space, applied_before, accepted_before, accepted, flags, applied_total;
  logic [63:0] command;
  realtime start, poll_start, burst_start;
  int total, index, chunk;

  total = sb.set_count[1];
  read_reg(REG_TW_APPLIED, applied_before);
  read_reg(REG_TW_ACCEPTED, accepted_before);
  storm_waited_ps = 0;
  storm_polls = 0;
  storm_empty_polls = 0;
  storm_short_polls = 0;
  storm_open = 1;
  start = $realtime;
  $display("[%0t ps] storm: writing %0d commands", $time, total);

  index = 0;
  while (index < total) begin
    poll_start = $realtime;
    read_reg(REG_TW_SPACE, space);
    storm_polls++;
    chunk = space > total - index ? total - index : space;
    if (full_rate) chunk = 16 > total - index ? total - index : 16;
    if (space == 0) storm_empty_polls++;
    if (space < chunk || space == 0) begin
      storm_short_polls++;
      storm_waited_ps += $realtime - poll_start;
      if (full_rate && storm_short_polls <= 5)
        sb.fail($sformatf("TW_SPACE read %0d before a burst of %0d, after %0d of %0d commands", space, chunk, index,
                          total));
      if (storm_short_polls > 200000) begin
        sb.fail("TW_SPACE stayed low during the storm");
        break;
      end
      continue;
    end
    if (chunk > 512) chunk = 512;
    for (int c = 0; c < chunk; c++) begin
      command = sb.command(1, index + c);
      host.burst[2 * c] = command[63:32];
      host.burst[2 * c + 1] = command[31:0];
    end
    note_storm_written(index + chunk);
    burst_start = $realtime;
    host.write_words(REG_TW_PORT, 2 * chunk);
    if (full_rate) #($realtime - burst_start);
    index += chunk;
    if (index / 4096 != (index - chunk) / 4096) begin
      $display("[%0t ps] storm: %0d of %0d commands written, %0d TW_SPACE reads short of a burst, %0d of zero", $time,
               index, total, storm_short_polls, storm_empty_polls);
      $fflush();
    end
  end

  // Wait for every storm command to be applied before the closing fence. The storm holds
  // fences of its own, and a closing fence that read FENCE_DONE while one of them was still
  // queued would take that fence's step as its own.
  poll_start = $realtime;
  do read_reg(REG_TW_APPLIED, applied_total);
  while (applied_total - applied_before < total && $realtime - poll_start < 200.0e6);
  check(applied_total - applied_before == total,
        $sformatf("%0d of %0d storm commands applied before the closing fence", applied_total - applied_before, total));

  // a fence behind the storm ends the old answers
  host.fence(200.0e6);
  storm_elapsed_ps = $realtime - start;
  sb.close_version(1);

  // counters are snapshots, so allow them a microsecond
  #2000000;
  read_reg(REG_TW_APPLIED, applied_total);
  read_reg(REG_TW_ACCEPTED, accepted);
  read_reg(REG_RESET_FLAGS, flags);
  applied = applied_total - applied_before;
  check(accepted - accepted_before == total + 1 && applied == total + 1,
        $sformatf("TW_ACCEPTED grew by %0d and TW_APPLIED by %0d for %0d commands and a fence",
                  accepted - accepted_before, applied, total));

  // no register reset ran since the board reset, so both counts started at zero
  check(applied_total == accepted, $sformatf("TW_APPLIED %0d but TW_ACCEPTED %0d after the closing fence",
                                             applied_total, accepted));
  check(flags == 0, $sformatf("RESET_FLAGS %03h after the storm", flags));
endtask

// One stream: offered and answered keys, rate, queue fill and worst answer
task automatic scenario_rate(input string stream, input real target, input bit in_slots);
  realtime first_sent, last_sent;
  int sent_before, slots_last;
  real rate, elapsed;
  logic [31:0] applied, log_count, log_lost;
  int table_errors;
  bit storm_stream;
  string storm_text, unit;

  begin_scenario({"rate_", stream});
  if (stream == "v6_tail") begin
    key_link.pace_every = 5;
    key_link.pace_gap = 2;
  end
  clear_fill();
  watch_fill = 1;
  sent_before = key_link.requests_sent;
  table_errors = sb.status_seen[STATUS_ERROR];
  storm_stream = stream == "storm" || stream == "storm1";
  storm_text = "";
  unit = in_slots ? "slots" : "keys";
  $display("[%0t ps] rate: %0d keys from a pool of %0d, target %0.1f M %s per second", $time, rate_keys,
           sb.request_count, target / 1.0e6, unit);

  training_requests = 0;
  rate_training = stream == "mixed" || stream == "collide";
  fork
    rate_feed(rate_keys);
    rate_train();
  join_none
  wait (key_link.requests_sent > sent_before);
  first_sent = $realtime;

  // run the storm in the middle of the stream
  if (storm_stream) begin
    #1000000000;
    rate_storm(stream == "storm1", applied);
    storm_text = $sformatf(", storm %0d commands in %0.0f us, %0.3f M applied per second, TW_SPACE %0d polls, %0d short, %0d empty, host waited %0.1f us",
                           sb.set_count[1], storm_elapsed_ps / 1.0e6, applied / (storm_elapsed_ps * 1.0e-12) / 1.0e6,
                           storm_polls, storm_short_polls, storm_empty_polls, storm_waited_ps / 1.0e6);
  end

  // report progress every 100,000 keys
  for (int mark = 100000; mark <= rate_keys; mark += 100000) begin
    wait (key_link.requests_sent - sent_before >= mark);
    $display("[%0t ps] rate: %0d keys sent, %0d answered, max latency %0.0f ns", $time, mark, sb.answered,
             sb.max_latency / 1000.0);
    $fflush();
  end
  wait (key_link.requests_sent - sent_before >= rate_keys);
  last_sent = $realtime;
  rate_training = 0;
  slots_last = sb.req_v6[(rate_keys - 1) % sb.request_count] ? 2 : 1;
  key_link.wait_idle();
  sb.drain(20.0e6);
  watch_fill = 0;
  key_link.pace_every = 0;

  // rate over the first word of the first key to the first word of the last
  elapsed = (last_sent - first_sent) * 1.0e-12;
  rate = in_slots ? (rate_slots - slots_last) / elapsed : (rate_keys - 1) / elapsed;
  check(rate >= target, $sformatf("sustained %0.3f M per second, below %0.1f M", rate / 1.0e6, target / 1.0e6));
  check(key_link.tag_stalls == 0, $sformatf("%0d words held back for a busy tag", key_link.tag_stalls));
  check_clean();

  // A lookup that found no SRAM slot shows as status 3, or as no answer and a log entry
  table_errors = sb.status_seen[STATUS_ERROR] - table_errors;
  check(table_errors == 0, $sformatf("%0d answers with the table-error status", table_errors));
  read_reg(REG_ERRLOG_COUNT, log_count);
  read_reg(REG_ERRLOG_LOST, log_lost);
  check(log_count == 0 && log_lost == 0,
        $sformatf("error log holds %0d entries and lost %0d events", log_count, log_lost));
  $display("[%0t ps] rate: %0d table errors, error log %0d entries, %0d lost", $time, table_errors, log_count,
           log_lost);
  $display("[%0t ps] rate: fill %s", $time, fill_text());
  $display("[%0t ps] rate: longest training hold %0d words, %0d training requests, %0d result bursts", $time,
           longest_training_hold, training_requests, result_mon.training_bursts);
  unit = in_slots ? "slots" : "keys";
  end_scenario($sformatf("%0d offered, %0d answered, %0.3f M %s per second, max latency %0.0f ns%s",
                         sb.sent, sb.answered, rate / 1.0e6, unit, sb.max_latency / 1000.0, storm_text));
endtask

task automatic run_rate();
  real value;

  // Offset the key clock fast and the reference slow, the hardest pairing for the engine
  key_link.ppm = 100.0;
  ref_ppm = -100.0;
  if ($value$plusargs("key_ppm=%f", value)) key_link.ppm = value;
  if ($value$plusargs("ref_ppm=%f", value)) ref_ppm = value;
  void'($value$plusargs("rate=%s", rate_stream));
  void'($value$plusargs("rate_keys=%d", rate_keys));
  key_link.random_state = seed | 32'h1;
  key_link.randomize_lanes(seed);
  key_link.start_clock();

  if (rate_stream == "storm" || rate_stream == "storm1") load_storm_steps(stim_dir);
  scenario_load_tables();

  case (rate_stream)
    "v4":      scenario_rate("v4", 120.0e6, 0);
    "v6_tail": scenario_rate("v6_tail", 50.0e6, 0);
    "mixed":   scenario_rate("mixed", 120.0e6, 1);
    "collide": scenario_rate("collide", 120.0e6, 1);
    "storm":   scenario_rate("storm", 120.0e6, 1);
    "exhaust": scenario_rate("exhaust", 120.0e6, 1);
    "storm1":  scenario_rate("storm1", 120.0e6, 1);
    default: begin
      begin_scenario("rate");
      sb.fail({"unknown rate stream ", rate_stream});
      end_scenario("not run");
    end
  endcase
endtask
`endif

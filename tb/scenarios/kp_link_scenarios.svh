// Link fault and backlog scenarios

// wait until the monitor has counted a given number of result-link bursts
task automatic wait_result_bursts(input int count, input real timeout_ps, output realtime seen);
  realtime limit;
  limit = $realtime + timeout_ps;
  while (result_mon.training_bursts < count && $realtime < limit) #2000;
  seen = (result_mon.training_bursts >= count) ? $realtime : 0;
endtask

// traffic with no fault, whose every request must be answered from the model
task automatic check_tables_intact(input int count);
  int sent_before, answered_before, other_before;
  sent_before = sb.sent;
  answered_before = sb.answered;
  other_before = sb.dropped + sb.held + sb.lost + sb.corrupt_unanswered;
  send_and_drain(ANY, count);
  check(sb.answered - answered_before == sb.sent - sent_before
        && sb.dropped + sb.held + sb.lost + sb.corrupt_unanswered == other_before,
        $sformatf("%0d of %0d requests answered after relock", sb.answered - answered_before,
                  sb.sent - sent_before));
endtask

// Put a fault on lanes first_lane to last_lane for 2 us of full-rate
// traffic, then release them and expect relock with no host write.
task automatic scenario_lane_fault(input string name, input int first_lane, input int last_lane, input int kind,
                                   input bit aligned);
  logic [31:0] crc_before, crc_after, losses_before, losses_after, status, epoch;
  int damaged_before;
  realtime relock;

  begin_scenario(name);
  read_reg(REG_CNT_CRC_ERRORS, crc_before);
  read_reg(REG_CNT_LOCK_LOSSES, losses_before);
  damaged_before = key_link.damaged_requests;
  start_background(ANY);
  #4000000;

  // apply the fault and look at STATUS while it lasts
  $display("[%0t ps] lanes %0d to %0d faulted", $time, first_lane, last_lane);
  for (int lane = first_lane; lane <= last_lane; lane++) key_link.set_fault(lane, kind, aligned);
  #1500000;
  read_reg(REG_STATUS, status);
  check(status[1:0] != 2'd2, $sformatf("STATUS %08h shows the key link locked during the fault", status));
  #500000;

  // release the lanes and give the link 15 us
  key_link.clear_faults();
  $display("[%0t ps] lanes released", $time);
  sb.first_answer_after = key_link.fault_end_time;
  sb.first_answered_sent = 0;
  #15000000;
  stop_background();
  relock = sb.first_answered_sent - key_link.fault_end_time;
  check(sb.first_answered_sent > 0, "no request answered after the lanes returned");
  check(sb.first_answered_sent == 0 || relock < relock_limit_ns * 1000.0,
        $sformatf("relock took %0.0f ns", relock / 1000.0));
  check(sb.epoch_changes >= 1, "key epoch did not advance");
  check(key_link.damaged_requests > damaged_before, "the fault damaged no request");

  // send clean traffic on the tables as they stand
  check_tables_intact(64);

  // counters are snapshots, so allow them a microsecond
  #2000000;
  read_reg(REG_CNT_CRC_ERRORS, crc_after);
  read_reg(REG_CNT_LOCK_LOSSES, losses_after);
  read_reg(REG_KEY_EPOCH, epoch);
  check(crc_after != crc_before, "CNT_CRC_ERRORS did not count the rejected words");
  check(losses_after != losses_before, "CNT_LOCK_LOSSES did not count the fault");
  check(epoch[3:0] == sb.last_epoch, $sformatf("KEY_EPOCH %0d, frames carry %0d", epoch[3:0], sb.last_epoch));
  end_scenario($sformatf("relock %s, %0d damaged keys, %0d CRC errors, %0d lock losses, %s", relock_text(relock),
                         key_link.damaged_requests - damaged_before, crc_after - crc_before,
                         losses_after - losses_before, counts()));
endtask

// Two result-link bursts 256 words apart, then a CONTROL request at the end
// of a burst, all in full-rate traffic.
task automatic scenario_stacked_bursts();
  logic [31:0] control;
  int bursts_before, finished_before;
  realtime edge_time, reply, start [0:3], target, write_time, limit;

  begin_scenario("stacked_result_bursts");
  bursts_before = result_mon.training_bursts;
  finished_before = result_mon.finished_bursts;
  read_reg(REG_CONTROL, control);
  start_background(ANY);
  #4000000;

  // time the reply to one retrain edge
  edge_time = $realtime;
  key_link.retrain_edges(1);
  wait_result_bursts(bursts_before + 1, 5.0e6, start[0]);
  check(start[0] > 0, "no result-link burst after a retrain edge");
  reply = start[0] - edge_time;

  // Send edges every 8 words from 4 words before the guard ends, so that
  // the first one it takes starts the second burst 256 words after the
  // first one ends. Frames can split a burst, so its end is taken from the
  // start of its last piece.
  limit = $realtime + 5.0e6;
  while (result_mon.finished_bursts < finished_before + 1 && $realtime < limit) #2000;
  check(result_mon.finished_bursts > finished_before, "the first result-link burst did not finish");
  target = result_mon.last_piece_time + (RESULT_PIECE_WORDS + RETRAIN_HOLDOFF_WORDS - 4) * KEY_WORD_PS - reply;
  if (target > $realtime) #(target - $realtime);
  for (int i = 0; i < 4; i++) begin
    key_link.retrain_edges(1);
    #(8 * KEY_WORD_PS);
  end
  wait_result_bursts(bursts_before + 2, 5.0e6, start[1]);
  check(start[1] > 0, "no second result-link burst after the guard");

  // third burst on an edge, then a CONTROL request timed to land as it ends
  #6000000;
  key_link.retrain_edges(1);
  wait_result_bursts(bursts_before + 3, 5.0e6, start[2]);
  check(start[2] > 0, "no third result-link burst");
  write_time = 14 * 2 * host.half_period_ps + host.half_period_ps;
  target = start[2] + (TRAINING_WORDS - 1) * KEY_WORD_PS - write_time;
  if (target > $realtime) #(target - $realtime);
  host.write_reg(REG_CONTROL, control | 32'h2);
  wait_result_bursts(bursts_before + 4, 5.0e6, start[3]);
  check(start[3] > 0, "no result-link burst after CONTROL bit 1");

  #10000000;
  stop_background();
  read_reg(REG_CONTROL, control);
  check(!control[1], "CONTROL bit 1 did not clear itself");
  check(sb.epoch_changes == 0, $sformatf("the key epoch changed %0d times", sb.epoch_changes));
  check_clean();
  end_scenario($sformatf("edge reply %0.0f ns, burst gaps %0.0f and %0.0f words, %s", reply / 1000.0,
                         start[1] > 0 ? (start[1] - start[0]) / KEY_WORD_PS - TRAINING_WORDS : -1.0,
                         start[3] > 0 ? (start[3] - start[2]) / KEY_WORD_PS - TRAINING_WORDS : -1.0, counts()));
endtask

// The far end loses its result receiver after the key link broke and then
// sends key bursts with no gap, so the key receiver is never locked when one
// starts. Only a result burst started by the FPGA ends this.
task automatic scenario_bursts_back_to_back();
  logic [31:0] losses_before, losses_after;
  int key_bursts, result_bursts, bursts_before_reply;
  realtime reply, relock;
  bit locked;

  begin_scenario("far_end_bursts_back_to_back");
  read_reg(REG_CNT_LOCK_LOSSES, losses_before);
  key_bursts = key_link.training_bursts;
  result_bursts = result_mon.training_bursts;
  start_background(V4);
  #4000000;

  // break the key link first, then the far end's result receiver
  key_link.burst_guard_words = 0;
  key_link.corrupt_burst(12);
  wait (key_link.corrupt_words_left == 0);
  result_mon.drop_alignment(20.0e6);
  sb.first_answer_after = key_link.corrupt_end_time;
  sb.first_answered_sent = 0;

  // the FPGA must answer with a result burst
  wait_result_bursts(result_bursts + 1, 10.0e6, reply);
  bursts_before_reply = key_link.training_bursts - key_bursts;
  #10000000;
  key_link.burst_guard_words = RETRAIN_HOLDOFF_WORDS;
  stop_background();
  relock = sb.first_answered_sent - key_link.corrupt_end_time;
  check(reply > 0, $sformatf("no result-link burst in 10 us of back-to-back key bursts (%0d key bursts)",
                             key_link.training_bursts - key_bursts));
  check(sb.first_answered_sent > 0, "no request answered after the key bursts");
  check(sb.first_answered_sent == 0 || relock < relock_limit_ns * 1000.0,
        $sformatf("relock took %0.0f ns", relock / 1000.0));

  // A design that missed the burst is brought back by the host for the
  // scenarios that follow.
  wait_frames_locked(2.0e6, locked);
  if (!locked) begin
    logic [31:0] control;
    $display("[%0t ps] result link recovered with CONTROL bit 1", $time);
    read_reg(REG_CONTROL, control);
    host.write_reg(REG_CONTROL, control | 32'h2);
    wait_key_lock(20.0e6);
  end
  #2000000;
  read_reg(REG_CNT_LOCK_LOSSES, losses_after);
  check(losses_after != losses_before, "the bad words did not break the key link before the bursts");
  end_scenario($sformatf("%s, relock %s, %s",
                         reply > 0 ? $sformatf("result burst %0.0f ns after the key link broke, %0d key bursts before it",
                                               (reply - key_link.corrupt_end_time) / 1000.0, bursts_before_reply)
                                   : $sformatf("no result burst in %0d key bursts", bursts_before_reply),
                         relock_text(relock), counts()));
endtask

// The receiver asks for training and gets its lock back on data words
// before the far end's burst arrives. That burst must not start a result
// burst.
task automatic scenario_late_requested_burst();
  int result_bursts, requested, key_bursts;
  realtime limit, burst_time, relock;
  bit locked_at_burst;

  begin_scenario("requested_burst_after_lock");
  result_bursts = result_mon.training_bursts;
  requested = key_link.bursts_on_request;
  key_bursts = key_link.training_bursts;
  start_background(V4);
  #4000000;

  // 100 bad words keep the receiver hunting past 64 words, and the far end
  // answers its request 200 words late
  key_link.request_delay_words = 200;
  key_link.corrupt_burst(100);
  limit = $realtime + 10.0e6;
  while (key_link.training_bursts == key_bursts && $realtime < limit) #(KEY_WORD_PS);
  burst_time = $realtime;
  locked_at_burst = key_link.burst_started_locked;
  key_link.request_delay_words = 0;
  sb.first_answer_after = burst_time + TRAINING_WORDS * KEY_WORD_PS;
  sb.first_answered_sent = 0;
  #12000000;
  stop_background();
  relock = sb.first_answered_sent - sb.first_answer_after;

  check(key_link.bursts_on_request > requested, "the receiver did not ask for a key-link burst");
  check(key_link.training_bursts > key_bursts && locked_at_burst,
        "the requested key burst did not arrive while the frames showed the link locked");
  check(result_mon.training_bursts == result_bursts,
        $sformatf("%0d result-link bursts after a key burst that the receiver asked for",
                  result_mon.training_bursts - result_bursts));
  check(sb.first_answered_sent > 0, "no request answered after the key burst");
  check(sb.first_answered_sent == 0 || relock < relock_limit_ns * 1000.0,
        $sformatf("relock took %0.0f ns after the key burst", relock / 1000.0));
  end_scenario($sformatf("key burst %0.0f ns after the bad words, relock %s, %s",
                         (burst_time - key_link.corrupt_end_time) / 1000.0, relock_text(relock), counts()));
endtask

// choose on-chip commands of the load set that no later set rewrites
int rewrite_index [0:63];

task automatic pick_rewrites(input int wanted, output int found);
  logic [63:0] command, later;
  bit rewritten;

  found = 0;
  for (int i = 0; i < sb.set_count[0] && found < wanted; i++) begin
    command = sb.command(0, i);
    if (command[63:60] == 13 || command[63:60] == 15 || command[59]) continue;
    rewritten = 0;
    for (int set = 1; set < sb.version_count; set++)
      for (int j = 0; j < sb.set_count[set]; j++) begin
        later = sb.command(set, j);
        if (later[63:60] == command[63:60] && later[51:32] == command[51:32]) rewritten = 1;
      end
    if (rewritten) continue;
    rewrite_index[found] = i;
    found++;
  end
endtask

// Hold on-chip writes behind a chain of publishes and fences, so that they
// are released together in full-rate traffic, and train the result link
// as the keys that they delayed are answered. Each link of the chain waits for
// the lookups of the one before it to leave the engine, and a fence waits
// twice. The load set has no publish, so the chain writes one of its
// entries again with the publish bit set.
task automatic scenario_write_backlog();
  logic [31:0] accepted_before, applied_before, accepted, applied, space, control;
  logic [63:0] command, publish;
  int found, sent, chunk, polls, chain, write_count;
  real train_delay_ns;
  realtime released;

  begin_scenario("write_backlog");
  chain = 24;
  write_count = 30;
  void'($value$plusargs("backlog_chain=%d", chain));
  void'($value$plusargs("backlog_writes=%d", write_count));

  // Write CONTROL 2.3 us after the chain is seen to end. At 72 MHz this
  // gave the longest answers of the delays tried (1.9 to 3.0 us), because
  // the burst then meets the results of the keys that waited longest.
  train_delay_ns = 2300.0;
  void'($value$plusargs("backlog_train_ns=%f", train_delay_ns));
  pick_rewrites(write_count + 1, found);
  check(found == write_count + 1, $sformatf("load set offers %0d on-chip writes that no update rewrites", found));
  if (found < write_count + 1) begin
    end_scenario("not run");
    return;
  end
  read_reg(REG_CONTROL, control);
  start_background(ANY);
  #3000000;
  read_reg(REG_TW_ACCEPTED, accepted_before);
  read_reg(REG_TW_APPLIED, applied_before);

  // send the chain in one transfer, publishes and fences in turn
  publish = sb.command(0, rewrite_index[write_count]);
  publish[59] = 1;
  for (int i = 0; i < chain; i++) begin
    command = (i % 2 == 0) ? publish : 64'hF000_0000_0000_0000;
    host.burst[2 * i] = command[63:32];
    host.burst[2 * i + 1] = command[31:0];
  end
  host.write_words(REG_TW_PORT, 2 * chain);

  // send the writes, paced by TW_SPACE
  sent = 0;
  polls = 0;
  while (sent < write_count && polls < 200) begin
    read_reg(REG_TW_SPACE, space);
    polls++;
    if (space == 0) continue;
    chunk = (space < write_count - sent) ? space : write_count - sent;
    for (int c = 0; c < chunk; c++) begin
      command = sb.command(0, rewrite_index[sent + c]);
      host.burst[2 * c] = command[63:32];
      host.burst[2 * c + 1] = command[31:0];
    end
    host.write_words(REG_TW_PORT, 2 * chunk);
    sent += chunk;
  end
  check(sent == write_count, "TW_SPACE stayed zero");

  // the writes must be waiting behind the chain
  read_reg(REG_TW_ACCEPTED, accepted);
  read_reg(REG_TW_APPLIED, applied);
  // TW_APPLIED survives a register reset and TW_ACCEPTED does not, so compare their steps
  $display("[%0t ps] %0d commands queued, %0d of the chain applied", $time,
           (accepted - accepted_before) - (applied - applied_before), applied - applied_before);
  check(accepted - accepted_before == chain + write_count,
        $sformatf("TW_ACCEPTED grew by %0d for %0d commands", accepted - accepted_before, chain + write_count));
  check((accepted - accepted_before) - (applied - applied_before) >= 28,
        $sformatf("only %0d commands queued when the last write was accepted",
                  (accepted - accepted_before) - (applied - applied_before)));

  // wait for the chain to end, then train the result link as the delayed keys come out
  released = 0;
  for (int tries = 0; tries < 100 && released == 0; tries++) begin
    read_reg(REG_TW_APPLIED, applied);
    if (applied - applied_before >= chain) released = $realtime;
  end
  check(released > 0, "the chain was not released");
  #(train_delay_ns * 1000.0);
  host.write_reg(REG_CONTROL, control | 32'h2);

  host.fence(100.0e6);
  #5000000;
  stop_background();
  read_reg(REG_TW_APPLIED, applied);
  check(applied - applied_before == chain + write_count + 1,
        $sformatf("TW_APPLIED grew by %0d for %0d commands and a fence", applied - applied_before,
                  chain + write_count));
  check(sb.epoch_changes == 0, $sformatf("the key epoch changed %0d times", sb.epoch_changes));
  check_clean();
  end_scenario($sformatf("%0d writes behind a chain of %0d, engine clock %0d MHz, %s", write_count, chain,
                         `KP_ENG_MHZ, counts()));
endtask

// Runs of IPv6 keys and IPv4 keys at the link rate, each followed by every
// SRAM tail request of the stimulus. At 72 MHz the second passes of the IPv6
// run take lanes from the IPv4 run and build a receive backlog, so the tail
// run leaves the FIFO two first passes a cycle and both lanes then ask for
// tails in every cycle. A tail request that finds no free slot must wait and
// never answer status 3.
task automatic scenario_sram_exhaust(input int rounds);
  logic [31:0] log_count, log_lost;
  int queued, tails, table_errors;

  begin_scenario("sram_exhaust");
  table_errors = sb.status_seen[STATUS_ERROR];
  start_fill();

  // queue every round at once so that the link never idles
  tails = 0;
  for (int round = 0; round < rounds; round++) begin
    send(V6, 30, queued);
    send(V4, 120, queued);
    send(V6_TAIL, 20, queued);
    tails += queued;
  end
  check(tails >= rounds * 8, $sformatf("stimulus holds only %0d tail requests", tails / rounds));
  key_link.wait_idle();
  sb.drain(20.0e6);
  stop_fill();
  check_clean();

  table_errors = sb.status_seen[STATUS_ERROR] - table_errors;
  check(table_errors == 0, $sformatf("%0d answers with the table-error status", table_errors));
  read_reg(REG_ERRLOG_COUNT, log_count);
  read_reg(REG_ERRLOG_LOST, log_lost);
  check(log_count == 0 && log_lost == 0,
        $sformatf("error log holds %0d entries and lost %0d events", log_count, log_lost));
  $display("[%0t ps] sram_exhaust: fill %s", $time, fill_text());
  end_scenario($sformatf("%0d rounds, %0d tail requests, %s", rounds, tails, counts()));
endtask

// count the frames decoded between two times and those that showed the key link locked
task automatic frames_between(input realtime from, input realtime to_time, output int frames, output int locked);
  int seen;
  frames = 0;
  locked = 0;
  if (from > $realtime) #(from - $realtime);
  seen = result_mon.frames;
  while ($realtime < to_time) begin
    #4000;
    if (result_mon.frames != seen) begin
      seen = result_mon.frames;
      frames++;
      if (sb.last_locked) locked++;
    end
  end
endtask

// Wait for the frames to show the key link unlocked and then locked again.
// When they never show it unlocked, the lock time is taken as latest.
task automatic wait_relock(input real timeout_ps, input realtime latest, output realtime lock_time,
                           output bit unlocked_seen);
  realtime limit;
  limit = $realtime + timeout_ps;
  unlocked_seen = 0;
  lock_time = 0;
  while ($realtime < limit) begin
    if (!sb.last_locked) unlocked_seen = 1;
    if (unlocked_seen && sb.last_locked) begin
      lock_time = $realtime;
      return;
    end
    if (!unlocked_seen && $realtime >= latest) begin
      lock_time = $realtime;
      return;
    end
    #4000;
  end
endtask

// Every key sent after lock_time must be answered, so none may be held by a
// later epoch change. The ASIC discards the answer to a held key.
int relock_held;
bit relock_watch = 0;
bit relock_counted [0:4095];

task automatic watch_held_after(input realtime lock_time);
  for (int tag = 0; tag < 4096; tag++) relock_counted[tag] = 0;
  relock_held = 0;
  while (relock_watch) begin
    for (int tag = 0; tag < 4096; tag++)
      if ((sb.tag_state[tag] == sb.TAG_HELD || sb.tag_state[tag] == sb.TAG_DISCARDED)
          && sb.tag_sent[tag] >= lock_time && !relock_counted[tag]) begin
        relock_counted[tag] = 1;
        relock_held++;
        if (relock_held <= 5)
          sb.fail($sformatf("request %0d sent %0.0f ns after the frames showed lock was held by an epoch change",
                            sb.tag_request[tag], (sb.tag_sent[tag] - lock_time) / 1000.0));
      end
    #50000;
  end
endtask

// Stop the key stream by an engine reset, a key clock stop or a burst of bad
// words in mid-traffic. The ASIC sends keys from the first word after a
// frame shows lock again, and every one of them must be answered.
localparam int RELOCK_ENGINE = 0;
localparam int RELOCK_CLOCK  = 1;
localparam int RELOCK_CRC    = 2;

task automatic scenario_keys_after_relock(input string name, input int cause);
  realtime cause_end, lock_time, write_done;
  int frames, locked_frames, sent_before, sent_after_lock;
  bit unlocked_seen;
  logic [31:0] flags;
  string window_text;

  begin_scenario(name);
  window_text = "";

  // clear flags left by earlier clock stops, so that the reset flag check sees this scenario alone
  read_reg(REG_RESET_FLAGS, flags);
  if (flags != 0) host.write_reg(REG_RESET_FLAGS, flags);
  start_background(ANY);
  #3000000;

  // break the key stream
  if (cause == RELOCK_ENGINE) begin
    host.write_reg(REG_SOFT_RESET, 32'h1 << DOM_ENG);
    write_done = $realtime;
    cause_end = write_done;

    // The reset starts within 0.2 us of the write and lasts at least 640 ns,
    // so frames that leave 0.5 to 0.7 us after the write were made in it.
    frames_between(write_done + 500000, write_done + 700000, frames, locked_frames);
    check(frames >= 3, $sformatf("only %0d frames seen during the engine reset", frames));
    check(locked_frames == 0, $sformatf("%0d of %0d frames showed the key link locked during the engine reset",
                                        locked_frames, frames));
    window_text = $sformatf("%0d of %0d frames locked in the reset, ", locked_frames, frames);
  end else if (cause == RELOCK_CLOCK) begin
    key_link.stop_clock();
    #3000000;
    key_link.start_clock();
    cause_end = $realtime;
  end else begin
    key_link.corrupt_burst(24);
    wait (key_link.corrupt_words_left == 0);
    cause_end = key_link.corrupt_end_time;
  end

  // find the first frame that shows lock again
  wait_relock(12.0e6, cause == RELOCK_ENGINE ? write_done + 700000 : $realtime + 12.0e6, lock_time, unlocked_seen);
  check(lock_time > 0, "the frames did not show the key link locked again");
  if (cause == RELOCK_ENGINE)
    check(unlocked_seen, "the frames never showed the key link unlocked through the engine reset");
  check(lock_time == 0 || lock_time - cause_end < relock_limit_ns * 1000.0,
        $sformatf("lock shown %0.0f ns after the key stream broke", (lock_time - cause_end) / 1000.0));

  // keys flow from the next word, and every one must be answered
  sent_before = key_link.requests_sent;
  relock_watch = 1;
  fork
    watch_held_after(lock_time);
  join_none
  #12000000;
  sent_after_lock = key_link.requests_sent - sent_before;
  stop_background();
  #4000000;
  relock_watch = 0;
  #100000;
  check(sent_after_lock > 0, "no key sent after the frames showed lock");
  check(relock_held == 0, $sformatf("%0d keys sent after the frames showed lock were held", relock_held));

  // clear the flags of the reset so that the next scenarios can write tables
  if (cause == RELOCK_ENGINE) begin
    wait_status(32'h40, 20.0e6);
    check_reset_flag(DOM_ENG);
  end else if (cause == RELOCK_CLOCK) begin
    check_reset_flag(DOM_RX);
  end
  end_scenario($sformatf("%slock shown %0.0f ns after the break, %0d keys sent after it, %0d of them held, %s",
                         window_text, (lock_time - cause_end) / 1000.0, sent_after_lock, relock_held, counts()));
endtask

task automatic run_link_scenarios();
  // Every lane stuck turns each word into an all-zero or all-ones word. The
  // fault is aligned to the words so that no part-faulted word fails its
  // CRC and gives the receiver an easier case.
  scenario_lane_fault("lane_stuck_low", 0, 0, FAULT_STUCK0, 0);
  scenario_lane_fault("lane_stuck_high", 12, 12, FAULT_STUCK1, 0);
  scenario_lane_fault("lanes_stuck_low", 0, 19, FAULT_STUCK0, 1);
  scenario_lane_fault("lanes_stuck_high", 0, 19, FAULT_STUCK1, 1);
  scenario_lane_fault("lane_inverted", 5, 5, FAULT_INVERT, 0);
  scenario_stacked_bursts();
  scenario_bursts_back_to_back();
  scenario_late_requested_burst();
  scenario_write_backlog();
  scenario_sram_exhaust(6);
  scenario_keys_after_relock("engine_reset_relock", RELOCK_ENGINE);
  scenario_keys_after_relock("clock_return_relock", RELOCK_CLOCK);
  scenario_keys_after_relock("crc_error_relock", RELOCK_CRC);
endtask

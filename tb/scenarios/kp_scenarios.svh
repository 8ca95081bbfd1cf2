// Scenario sequence

task automatic check(input bit condition, input string message);
  if (!condition) sb.fail(message);
endtask

// poll STATUS until every bit of mask is set
task automatic wait_status(input logic [31:0] mask, input real timeout_ps);
  logic [31:0] value;
  realtime limit;
  limit = $realtime + timeout_ps;
  do read_reg(REG_STATUS, value);
  while ((value & mask) != mask && $realtime < limit);
  check((value & mask) == mask, $sformatf("STATUS %08h lacks bits %08h", value, mask));
endtask

function automatic string relock_text(input realtime relock);
  string text;
  text = "not seen";
  if (sb.first_answered_sent > 0) text = $sformatf("%0.0f ns", relock / 1000.0);
  return text;
endfunction

// check that no request needed the dropped or lost allowance
task automatic check_clean();
  check(sb.dropped == 0 && sb.lost == 0 && sb.held == 0,
        $sformatf("%0d dropped, %0d held and %0d retired in clean traffic", sb.dropped, sb.held, sb.lost));
  check(sb.answered == sb.sent, $sformatf("%0d of %0d requests answered", sb.answered, sb.sent));
endtask

// read RESET_FLAGS, check the expected domain bit and clear the flags
task automatic check_reset_flag(input int domain);
  logic [31:0] flags;
  read_reg(REG_RESET_FLAGS, flags);
  check(flags[domain], $sformatf("RESET_FLAGS %03h lacks bit %0d", flags, domain));
  for (int other = 0; other <= 4; other++)
    if (other != domain) check(!flags[other], $sformatf("RESET_FLAGS %03h shows another domain reset", flags));
  if (flags != 0) host.write_reg(REG_RESET_FLAGS, flags);
endtask

// first run of target commands in the load set, at most limit long
task automatic find_commands(input int target, input int limit, output int first, output int count);
  logic [63:0] command;
  first = 0;
  count = 0;
  for (int i = 0; i < sb.set_count[0] && count < limit; i++) begin
    command = sb.command(0, i);
    if (target < 0 || command[63:60] == target) begin
      if (count == 0) first = i;
      count++;
    end else if (count > 0) begin
      break;
    end
  end
endtask

task automatic scenario_load_tables();
  logic [31:0] value;
  logic [31:0] accepted;
  logic [31:0] applied;
  int tries;

  begin_scenario("load_tables");

  // release board reset and wait for the host port
  #1000000;
  rst_n = 1;
  host.wait_id(400, tries);
  read_reg(REG_VERSION, value);
  $display("[%0t ps] ID after %0d reads, VERSION %0d.%0d", $time, tries, value[15:8], value[7:0]);

  // wait for PLLs and domains, then watch the outputs
  wait_status(32'h78, 100.0e6);
  watch_outputs = 1;
  sram.checking = 1;

  // capacity registers
  read_reg(REG_CAP_STAGES, value);
  check(value == 12, $sformatf("CAP_STAGES %0d", value));
  read_reg(REG_CAP_STAGE_ENTRIES, value);
  check(value == 4096, $sformatf("CAP_STAGE_ENTRIES %0d", value));
  read_reg(REG_CAP_DIRECT, value);
  check(value == 65536, $sformatf("CAP_DIRECT_ENTRIES %0d", value));
  read_reg(REG_CAP_SRAM_WORDS, value);
  check(value == 524288, $sformatf("CAP_SRAM_WORDS %0d", value));
  read_reg(REG_CAP_TW_QUEUE, value);
  check(value > 0 && value <= 4096, $sformatf("CAP_TW_QUEUE %0d", value));
  if (value > 0 && value <= 4096) host.queue_depth = value;

  // load the tables and wait for a fence behind them
  check(sb.set_count[0] > 0, "no table commands to load");
  host.write_table(0, 0, sb.set_count[0]);
  host.fence(500.0e6);
  read_reg(REG_TW_ACCEPTED, accepted);
  read_reg(REG_TW_APPLIED, applied);
  check(accepted == applied, $sformatf("TW_ACCEPTED %0d but TW_APPLIED %0d", accepted, applied));
  read_reg(REG_RESET_FLAGS, value);
  check(value[FLAG_TW_OVERFLOW] == 0, "table command overflow flagged");

  wait_key_lock(40.0e6);
  end_scenario($sformatf("%0d commands, %0d batches sent again, %0d key training bursts",
                         sb.set_count[0], host.retries, key_link.training_bursts));
endtask

task automatic scenario_traffic(input string name, input int kind, input int count, input int stall_percent);
  logic [31:0] keys_before [0:1];
  logic [31:0] keys_after [0:1];
  logic [31:0] results_before, results_after;
  int v4_sent;

  begin_scenario(name);
  read_reg(REG_CNT_KEYS_V4, keys_before[0]);
  read_reg(REG_CNT_KEYS_V6, keys_before[1]);
  read_reg(REG_CNT_RESULTS, results_before);
  v4_sent = key_link.requests_sent;

  key_link.stall_percent = stall_percent;
  key_link.stall_max = 6;
  send_and_drain(kind, count);
  key_link.stall_percent = 0;
  check_clean();

  // counters are snapshots, so allow them a microsecond
  #2000000;
  read_reg(REG_CNT_KEYS_V4, keys_after[0]);
  read_reg(REG_CNT_KEYS_V6, keys_after[1]);
  read_reg(REG_CNT_RESULTS, results_after);
  check(results_after - results_before == sb.sent,
        $sformatf("CNT_RESULTS grew by %0d for %0d requests", results_after - results_before, sb.sent));
  check((keys_after[0] - keys_before[0]) + (keys_after[1] - keys_before[1]) == sb.sent,
        $sformatf("CNT_KEYS_V4 and CNT_KEYS_V6 grew by %0d and %0d for %0d requests",
                  keys_after[0] - keys_before[0], keys_after[1] - keys_before[1], sb.sent));
  end_scenario(counts());
endtask

task automatic scenario_single_corrupt();
  logic [31:0] crc_before, crc_after, losses_before, losses_after, epoch;
  int queued;

  begin_scenario("single_corrupt");
  read_reg(REG_CNT_CRC_ERRORS, crc_before);
  read_reg(REG_CNT_LOCK_LOSSES, losses_before);

  // spoil one request in the middle of a full-rate stream
  send(ANY, requests / 2, queued);
  key_link.corrupt_request = cursor[ANY];
  key_link.corrupt_word = 0;
  send(ANY, requests / 2, queued);
  key_link.wait_idle();
  sb.drain(20.0e6);

  #2000000;
  read_reg(REG_CNT_CRC_ERRORS, crc_after);
  read_reg(REG_CNT_LOCK_LOSSES, losses_after);
  read_reg(REG_KEY_EPOCH, epoch);
  check(sb.corrupt_unanswered == 1, $sformatf("%0d corrupted requests retired", sb.corrupt_unanswered));
  check(sb.epoch_changes >= 1, "key epoch did not advance");
  check(crc_after - crc_before == 1, $sformatf("CNT_CRC_ERRORS grew by %0d", crc_after - crc_before));
  check(losses_after == losses_before, "lock lost on a single bad word");
  check(epoch[3:0] == sb.last_epoch, $sformatf("KEY_EPOCH %0d, frames carry %0d", epoch[3:0], sb.last_epoch));
  end_scenario(counts());
endtask

task automatic scenario_burst_relock();
  logic [31:0] losses_before, losses_after;
  realtime relock;

  begin_scenario("burst_relock");
  read_reg(REG_CNT_LOCK_LOSSES, losses_before);
  start_background(V4);
  #5000000;

  // 24 bad words (200 ns) at full rate
  key_link.corrupt_burst(24);
  wait (key_link.corrupt_words_left == 0);
  sb.first_answer_after = key_link.corrupt_end_time;
  sb.first_answered_sent = 0;
  #15000000;
  stop_background();

  relock = sb.first_answered_sent - key_link.corrupt_end_time;
  check(sb.first_answered_sent > 0, "no request answered after the burst");
  check(relock < relock_limit_ns * 1000.0, $sformatf("relock took %0.0f ns", relock / 1000.0));
  read_reg(REG_CNT_LOCK_LOSSES, losses_after);
  check(losses_after != losses_before, "CNT_LOCK_LOSSES did not count the burst");
  check(sb.corrupt_unanswered > 0, "no request fell inside the burst");
  end_scenario($sformatf("relock %s, %s", relock_text(relock), counts()));
endtask

task automatic scenario_clock_stop();
  logic [31:0] status;
  realtime relock;

  begin_scenario("clock_stop");
  start_background(ANY);
  #5000000;

  // stop the key clock and look at STATUS while it is away
  key_link.stop_clock();
  #3000000;
  read_reg(REG_STATUS, status);
  check(status[2] == 0, "STATUS reports the key clock present while stopped");
  check(status[1:0] != 2'd2, "STATUS reports the key link locked while the clock is stopped");

  // restart with new lane skews, which the training burst must teach
  key_link.randomize_lanes(seed ^ 32'h5a5a_0001);
  sb.first_answer_after = $realtime;
  sb.first_answered_sent = 0;
  key_link.start_clock();
  #15000000;
  stop_background();

  relock = sb.first_answered_sent - key_link.clock_start_time;
  check(sb.first_answered_sent > 0, "no request answered after the clock returned");
  check(relock < relock_limit_ns * 1000.0, $sformatf("relock took %0.0f ns", relock / 1000.0));
  end_scenario($sformatf("relock %s after clock return, %s", relock_text(relock), counts()));
endtask

task automatic scenario_rx_reset();
  realtime unlock_time;
  realtime relock;
  realtime limit;

  begin_scenario("rx_reset");
  start_background(ANY);
  #5000000;

  // measure relock from the first frame that shows the link down
  host.write_reg(REG_SOFT_RESET, 32'h1 << DOM_RX);
  limit = $realtime + 5.0e6;
  while (sb.last_locked && $realtime < limit) #10000;
  check(!sb.last_locked, "the receive reset never showed in the result frames");
  unlock_time = $realtime;
  sb.first_answer_after = unlock_time;
  sb.first_answered_sent = 0;
  #15000000;
  stop_background();

  relock = sb.first_answered_sent - unlock_time;
  check(sb.first_answered_sent > 0, "no request answered after the receive reset");
  check(relock < relock_limit_ns * 1000.0, $sformatf("relock took %0.0f ns", relock / 1000.0));
  check_reset_flag(DOM_RX);
  end_scenario($sformatf("relock %s after the frames showed the link down, %s", relock_text(relock), counts()));
endtask

// A receive reset leaves the link untrained, and the retrain request must
// stay raised until a burst answers it. The far end answers 300 words late,
// well after the reset has ended and before the 512-word hold runs out.
task automatic scenario_rx_reset_request();
  logic [31:0] status;
  realtime limit, write_time, reset_end, status_start, status_done, burst_time, lock_time, relock;
  int key_bursts, requested;
  bit down_seen, locked;

  begin_scenario("rx_reset_request");

  // retrain on a fresh burst so that no earlier scenario sets the lock state
  key_bursts = key_link.training_bursts;
  key_link.burst_delay_left = 0;
  key_link.burst_wanted = 1;
  limit = $realtime + 2.0e6;
  while (key_link.training_bursts == key_bursts && $realtime < limit) #(KEY_WORD_PS);
  check(key_link.training_bursts != key_bursts, "the far end sent no training burst");

  // wait for the frames to show the link down and locked again
  limit = $realtime + relock_limit_ns * 1000.0;
  down_seen = 0;
  while (!(down_seen && sb.last_locked) && $realtime < limit) begin
    if (!sb.last_locked) down_seen = 1;
    #4000;
  end
  check(down_seen && sb.last_locked, "the frames did not show the key link down and locked again after the burst");

  // let the far end's guard after the burst run out
  #(RETRAIN_HOLDOFF_WORDS * KEY_WORD_PS);
  check(key_link.training_left == 0 && !key_link.burst_wanted
        && key_link.words_since_burst >= key_link.burst_guard_words,
        "the far end is still in its guard after the burst");

  // slow the far end and thin the traffic to about one key in eight words
  key_link.request_delay_words = 300;
  key_link.pace_every = 1;
  key_link.pace_gap = 7;
  start_background(ANY);
  #2000000;
  check(sb.last_locked, "the frames do not show the key link locked before the reset");

  // reset the receive domain and check every frame from the first that asks
  requested = key_link.bursts_on_request;
  key_bursts = key_link.training_bursts;
  sb.request_frames = 0;
  sb.request_missing = 0;
  sb.request_watch = 1;
  host.write_reg(REG_SOFT_RESET, 32'h1 << DOM_RX);
  write_time = $realtime;

  // The reset ends at the latest 0.2 us plus 72 ref_clk cycles after the
  // write. A burst later than 512 words after that would meet the drop of the
  // request, so that is the limit.
  reset_end = write_time + 200000 + 72 * 10000;
  limit = reset_end + 512 * KEY_WORD_PS;

  // read STATUS once and stop counting at the burst
  fork
    begin
      #(reset_end + 280000 - $realtime);
      status_start = $realtime;
      read_reg(REG_STATUS, status);
      status_done = $realtime;
    end
    begin
      while (key_link.training_bursts == key_bursts && $realtime < limit) #1000;
      sb.request_watch = 0;
      burst_time = $realtime;
    end
  join
  key_link.request_delay_words = 0;

  check(key_link.training_bursts != key_bursts,
        $sformatf("no training burst within %0.0f ns of the reset write", (limit - write_time) / 1000.0));
  check(key_link.bursts_on_request > requested, "the far end saw no rising edge of the retrain request");
  check(sb.request_frames > 0, "no frame showed the retrain request after the reset write");
  check(sb.request_missing == 0,
        $sformatf("%0d of %0d frames lacked the retrain request before the burst, the first %0.0f ns after the write",
                  sb.request_missing, sb.request_frames, (sb.request_first_missing - write_time) / 1000.0));
  check(status[1:0] == 2'd0, $sformatf("STATUS %08h does not show the key link untrained after the reset", status));
  check(status_done < burst_time, "STATUS was read after the burst had started");

  // check lock and answers after the burst
  sb.first_answer_after = burst_time;
  sb.first_answered_sent = 0;
  wait_frames_locked(relock_limit_ns * 1000.0, locked);
  lock_time = $realtime;
  check(locked, "the frames did not show the key link locked after the burst");
  #10000000;
  stop_background();
  key_link.pace_every = 0;
  key_link.pace_gap = 0;

  relock = sb.first_answered_sent - burst_time;
  check(sb.first_answered_sent > 0, "no request answered after the burst");
  check(sb.first_answered_sent == 0 || relock < relock_limit_ns * 1000.0,
        $sformatf("relock took %0.0f ns after the burst", relock / 1000.0));
  check_reset_flag(DOM_RX);
  end_scenario($sformatf("%0d frames checked from %0.0f ns after the write, %0d without the request, STATUS state %0d in a read from %0.0f to %0.0f ns, burst %0.0f ns after the write, lock shown %0.0f ns and relock %s after the burst, %s",
                         sb.request_frames, (sb.request_first - write_time) / 1000.0, sb.request_missing,
                         status[1:0], (status_start - write_time) / 1000.0, (status_done - write_time) / 1000.0,
                         (burst_time - write_time) / 1000.0,
                         (lock_time - burst_time) / 1000.0, relock_text(relock), counts()));
endtask

// reset the engine or SRAM domain in the middle of lookups and table writes
task automatic scenario_domain_reset(input string name, input int domain, input int traffic, input int target);
  int first, count;
  logic [31:0] ready_bit;

  begin_scenario(name);
  find_commands(target, 256, first, count);
  check(count > 1, "no table commands to rewrite");
  start_background(traffic);
  #3000000;

  // rewrite part of the loaded table, reset, then write again at once
  // An engine reset clears lookups and advances the epoch. An SRAM reset
  // answers the lookups waiting for the SRAM with the dropped status.
  host.send_commands(0, first, count / 2);
  host.write_reg(REG_SOFT_RESET, 32'h1 << domain);
  sb.allow_loss(3.0e6, domain == DOM_ENG);
  host.send_commands(0, first + count / 2, count - count / 2);

  ready_bit = (domain == DOM_ENG) ? 32'h40 : 32'h20;
  wait_status(ready_bit, 20.0e6);
  check_reset_flag(domain);

  // send the whole batch again with the accepted-count check
  host.write_table(0, first, count);
  host.fence(200.0e6);
  #5000000;
  stop_background();
  end_scenario($sformatf("%0d commands rewritten, SRAM %0d writes %0d reads, %s",
                         count, sram.writes, sram.reads, counts()));
endtask

task automatic scenario_reg_reset();
  logic [31:0] value;
  bit known;
  int first, count, index, tries, released;

  begin_scenario("reg_reset");
  find_commands(-1, 128, first, count);
  check(count > 1, "no table commands to rewrite");
  start_background(ANY);
  #3000000;

  // reset in the middle of the storm
  host.send_commands(0, first, count / 2);
  host.write_reg(REG_SOFT_RESET, 32'h1 << DOM_REG);

  // Probe ID between storm writes until it answers. The first read may be
  // cut by the reset itself, so only later reads must be whole.
  index = first + count / 2;
  tries = 0;
  released = 0;
  do begin
    host.read_reg(REG_ID, value, known);
    tries++;
    if (known && value == ID_VALUE) break;
    if (known && value == 32'hFFFF_FFFF) released++;
    else if (tries > 1) sb.fail($sformatf("ID read %0d returned %08h", tries, value));
    host.burst[0] = sb.command(0, index) >> 32;
    host.burst[1] = sb.command(0, index);
    host.write_words(REG_TW_PORT, 2);
    if (index + 1 < first + count) index++;
  end while (tries < 100);
  check(known && value == ID_VALUE, "ID did not return after the register reset");

  // the lost writes show in the flags and the accepted count
  check_reset_flag(DOM_REG);
  host.write_table(0, first, count);
  host.fence(200.0e6);
  stop_background();
  check_clean();
  end_scenario($sformatf("ID back after %0d reads (%0d released), %s", tries, released, counts()));
endtask

task automatic scenario_root_change();
  bit present;

  begin_scenario("root_change");
  need_version(1, present);
  if (!present) return;
  start_background(V6);
  #3000000;

  // answers may come from either table until the fence
  sb.open_version(1);
  host.write_table(1, 0, sb.set_count[1]);
  host.fence(200.0e6);
  sb.close_version(1);
  #5000000;
  stop_background();
  check_clean();
  end_scenario($sformatf("%0d update commands, %s", sb.set_count[1], counts()));
endtask

// fail the running scenario when the stimulus lacks a table version
task automatic need_version(input int version, output bit present);
  present = sb.version_count > version;
  if (present) return;
  sb.fail($sformatf("stimulus holds %0d table versions, the scenario needs version %0d", sb.version_count, version));
  end_scenario("not run");
endtask

// request index of the next request of one kind
function automatic int next_of_kind(input int kind);
  int request;
  request = cursor[kind];
  for (int looked = 0; looked < sb.request_count; looked++) begin
    if (of_kind(request, kind)) return request;
    request = (request + 1) % sb.request_count;
  end
  return -1;
endfunction

// wait up to timeout_ps for the frames to show the key link locked
task automatic wait_frames_locked(input real timeout_ps, output bit locked);
  realtime limit;
  limit = $realtime + timeout_ps;
  while (!(result_mon.frame_locked && sb.last_locked) && $realtime < limit) #50000;
  locked = result_mon.frame_locked && sb.last_locked;
endtask

task automatic scenario_tx_reset();
  int bursts_before;
  realtime reset_time;
  bit locked;

  begin_scenario("tx_reset");
  bursts_before = result_mon.training_bursts;
  start_background(ANY);
  #3000000;

  // Frames cut by the reset fail their CRC, so the monitor accepts CRC
  // errors until the transmitter has sent its training burst.
  result_mon.disturbed_until = $realtime + 3.0e6;
  reset_time = $realtime;
  host.write_reg(REG_SOFT_RESET, 32'h1 << DOM_TX);
  sb.first_answer_after = $realtime;
  sb.first_answered_sent = 0;
  wait_frames_locked(10.0e6, locked);
  check(locked, "result frames did not return after the transmit reset");
  #8000000;
  stop_background();

  check(result_mon.training_bursts > bursts_before, "no result-link training burst after the transmit reset");
  check(sb.epoch_changes >= 1, "the transmit reset did not advance the key epoch");
  check(sb.first_answered_sent > 0, "no request answered after the transmit reset");
  check_reset_flag(DOM_TX);
  end_scenario($sformatf("frames back %0.0f ns after the reset write, %s",
                         (sb.first_answered_sent - reset_time) / 1000.0, counts()));
endtask

task automatic scenario_result_training();
  logic [31:0] control;
  int bursts_before;

  begin_scenario("result_training");
  bursts_before = result_mon.training_bursts;
  start_background(ANY);
  #3000000;

  // write CONTROL bit 1 and keep the other bits
  read_reg(REG_CONTROL, control);
  host.write_reg(REG_CONTROL, control | 32'h2);
  #6000000;
  read_reg(REG_CONTROL, control);
  check(!control[1], "CONTROL bit 1 did not clear itself");
  stop_background();

  check(result_mon.training_bursts > bursts_before, "no result-link training burst after CONTROL bit 1");
  check(sb.epoch_changes == 0, $sformatf("the key epoch changed %0d times", sb.epoch_changes));
  check_clean();
  end_scenario(counts());
endtask

// both links lose lock together and must recover with no host action
task automatic scenario_both_links();
  int key_bursts, result_bursts;
  realtime relock;

  begin_scenario("both_links");
  key_bursts = key_link.training_bursts;
  result_bursts = result_mon.training_bursts;
  start_background(V4);
  #4000000;

  key_link.corrupt_burst(24);
  result_mon.drop_alignment(40.0e6);
  wait (key_link.corrupt_words_left == 0);
  sb.first_answer_after = key_link.corrupt_end_time;
  sb.first_answered_sent = 0;
  #40000000;
  stop_background();

  relock = sb.first_answered_sent - key_link.corrupt_end_time;
  check(sb.first_answered_sent > 0, "no request answered after both links broke");
  check(sb.first_answered_sent == 0 || relock < relock_limit_ns * 1000.0,
        $sformatf("relock took %0.0f ns", relock / 1000.0));
  end_scenario($sformatf("relock %s, %0d key bursts, %0d result bursts, %s", relock_text(relock),
                         key_link.training_bursts - key_bursts, result_mon.training_bursts - result_bursts, counts()));
endtask

// TW_PORT discards commands after a register or engine reset until the flags are cleared
task automatic scenario_tw_port_discard(input int domain);
  logic [31:0] accepted [0:2];
  logic [31:0] fences [0:2];
  logic [31:0] flags;
  int tries;

  begin_scenario(domain == DOM_REG ? "tw_port_discard_reg" : "tw_port_discard_engine");
  host.write_reg(REG_SOFT_RESET, 32'h1 << domain);
  if (domain == DOM_REG) host.wait_id(100, tries);
  else wait_status(32'h40, 20.0e6);
  #2000000;
  read_reg(REG_TW_ACCEPTED, accepted[0]);
  read_reg(REG_FENCE_DONE, fences[0]);
  read_reg(REG_RESET_FLAGS, flags);
  check(flags[domain], $sformatf("RESET_FLAGS %03h lacks bit %0d", flags, domain));

  // rewrite four loaded entries and fence while the flag is still set
  host.send_commands(0, 0, 4);
  host.burst[0] = 32'hF000_0000;
  host.burst[1] = 32'h0;
  host.write_words(REG_TW_PORT, 2);
  #3000000;
  read_reg(REG_TW_ACCEPTED, accepted[1]);
  read_reg(REG_FENCE_DONE, fences[1]);
  check(accepted[1] == accepted[0], $sformatf("TW_ACCEPTED grew by %0d before the flags were cleared",
                                              accepted[1] - accepted[0]));
  check(fences[1] == fences[0], "a fence completed before the flags were cleared");

  // clear the flags and the same fence goes through
  read_reg(REG_RESET_FLAGS, flags);
  if (flags != 0) host.write_reg(REG_RESET_FLAGS, flags);
  host.fence(50.0e6);
  #2000000;
  read_reg(REG_TW_ACCEPTED, accepted[2]);
  check(accepted[2] - accepted[1] == 1, $sformatf("TW_ACCEPTED grew by %0d for one fence", accepted[2] - accepted[1]));
  end_scenario($sformatf("TW_ACCEPTED %0d, %0d, %0d", accepted[0], accepted[1], accepted[2]));
endtask

// Queue a new default leaf, a new SRAM tail and its pointer publish in one
// burst while IPv6 keys that use the root default are in flight.
task automatic scenario_second_publish();
  logic [31:0] accepted, applied, accepted_before, applied_before;
  int total;
  bit present;

  begin_scenario("second_publish");
  need_version(3, present);
  if (!present) return;
  start_background(V6);
  #3000000;
  read_reg(REG_TW_ACCEPTED, accepted_before);
  read_reg(REG_TW_APPLIED, applied_before);

  sb.open_version(3);
  total = sb.set_count[2] + sb.set_count[3];
  host.send_commands(2, 0, total);
  host.fence(200.0e6);
  sb.close_version(3);
  #5000000;
  stop_background();

  read_reg(REG_TW_ACCEPTED, accepted);
  read_reg(REG_TW_APPLIED, applied);
  check(accepted - accepted_before == total + 1 && applied - applied_before == total + 1,
        $sformatf("TW_ACCEPTED grew by %0d and TW_APPLIED by %0d for %0d commands and a fence",
                  accepted - accepted_before, applied - applied_before, total));
  check_clean();
  end_scenario($sformatf("%0d commands in one stream, %s", total, counts()));
endtask

// reset the SRAM domain between a tail write and the pointer that publishes it
task automatic scenario_sram_replay();
  logic [63:0] command;
  logic [31:0] accepted, applied, accepted_before, applied_before;
  int publish;
  bit present;

  begin_scenario("sram_replay");
  need_version(4, present);
  if (!present) return;
  for (publish = 0; publish < sb.set_count[4]; publish++) begin
    command = sb.command(4, publish);
    if (command[59]) break;
  end
  check(publish > 0 && publish < sb.set_count[4], "update set 4 has no writes ahead of its publish");
  start_background(V6);
  #3000000;
  read_reg(REG_TW_ACCEPTED, accepted_before);
  read_reg(REG_TW_APPLIED, applied_before);

  sb.open_version(4);
  host.send_commands(4, 0, publish);
  host.write_reg(REG_SOFT_RESET, 32'h1 << DOM_SRAM);
  sb.allow_loss(3.0e6, 0);
  host.send_commands(4, publish, sb.set_count[4] - publish);
  host.fence(200.0e6);
  sb.close_version(4);
  wait_status(32'h20, 20.0e6);
  #5000000;
  stop_background();

  read_reg(REG_TW_ACCEPTED, accepted);
  read_reg(REG_TW_APPLIED, applied);
  check(accepted - accepted_before == sb.set_count[4] + 1 && applied - applied_before == sb.set_count[4] + 1,
        $sformatf("TW_ACCEPTED grew by %0d and TW_APPLIED by %0d for %0d commands and a fence",
                  accepted - accepted_before, applied - applied_before, sb.set_count[4]));
  check_reset_flag(DOM_SRAM);
  check(sb.lost == 0, $sformatf("%0d requests never answered after the SRAM reset", sb.lost));
  end_scenario($sformatf("%0d writes before the publish, SRAM %0d writes, %s", publish, sram.writes, counts()));
endtask

// move one lane through every skew and bit offset the receiver must learn
// Restart the key clock and wait for lock. The frames may still show the old
// lock until the training burst ends, so the wait starts 1 us after it.
task automatic restart_and_lock(output bit locked);
  key_link.stop_clock();
  #1000000;
  key_link.start_clock();
  wait (key_link.training_left == 0);
  #1000000;
  wait_frames_locked(12.0e6, locked);
endtask

task automatic scenario_skew_sweep();
  int saved [0:19];
  int failures;
  string missed;
  bit locked;
  realtime start;
  real worst;

  begin_scenario("skew_sweep");
  for (int lane = 0; lane < 20; lane++) saved[lane] = key_link.lane_delay[lane];
  failures = 0;
  missed = "";
  worst = 0.0;

  for (int delay = 0; delay < 16; delay++) begin
    for (int lane = 0; lane < 20; lane++) key_link.set_lane(lane, 0, 0);
    key_link.set_lane(sweep_lane, delay / 4, delay % 4);
    restart_and_lock(locked);
    if (!locked) begin
      failures++;
      missed = $sformatf("%s %0d", missed, delay);
      continue;
    end
    start = $realtime;
    sb.first_answer_after = start;
    sb.first_answered_sent = 0;
    send_and_drain(ANY, 24);
    if (sb.first_answered_sent == 0) begin
      failures++;
      missed = $sformatf("%s %0d", missed, delay);
    end else if (sb.first_answered_sent - key_link.clock_start_time > worst) begin
      worst = sb.first_answered_sent - key_link.clock_start_time;
    end
  end
  check(failures == 0, $sformatf("lane %0d answered nothing at delays of%s bits", sweep_lane, missed));
  check(worst < relock_limit_ns * 1000.0, $sformatf("first answer %0.0f ns after clock start", worst / 1000.0));

  // restore the skew of the other scenarios
  for (int lane = 0; lane < 20; lane++) key_link.lane_delay[lane] = saved[lane];
  key_link.set_lane(0, saved[0] / 4, saved[0] % 4);
  restart_and_lock(locked);
  check(locked, "key link did not lock again with the original skew");

  // let the epoch step of the relock reach the frames before the next scenario
  #4000000;
  end_scenario($sformatf("lane %0d, 16 delays, latest first answer %0.0f ns after clock start, %s",
                         sweep_lane, worst / 1000.0, counts()));
endtask

// board reset, small table, 200 IPv4 and 50 IPv6 requests with one corrupted word
task automatic scenario_smoke();
  logic [31:0] crc_before, crc_after;
  int queued;

  begin_scenario("smoke_traffic");
  read_reg(REG_CNT_CRC_ERRORS, crc_before);
  send(V4, 100, queued);
  key_link.corrupt_request = next_of_kind(V4);
  key_link.corrupt_word = 0;
  send(V4, 100, queued);
  send(V6, 50, queued);
  check(queued == 50, "stimulus holds no IPv6 requests");
  key_link.wait_idle();
  sb.drain(20.0e6);
  #2000000;
  read_reg(REG_CNT_CRC_ERRORS, crc_after);
  check(sb.corrupt_unanswered == 1, $sformatf("%0d corrupted requests retired", sb.corrupt_unanswered));
  check(crc_after - crc_before == 1, $sformatf("CNT_CRC_ERRORS grew by %0d", crc_after - crc_before));
  check(sb.answered + sb.dropped + sb.discarded + sb.lost + sb.corrupt_unanswered == sb.sent,
        $sformatf("%0d requests unaccounted for", sb.sent - sb.answered - sb.dropped - sb.discarded - sb.lost - sb.corrupt_unanswered));
  end_scenario(counts());
endtask

task automatic scenario_drift();
  begin_scenario("drifting_clocks");
  start_background(ANY);
  for (int step = 0; step <= 8; step++) begin
    key_link.ppm = 100.0 - 25.0 * step;
    ref_ppm = -100.0 + 25.0 * step;
    #4000000;
  end
  stop_background();
  check_clean();
  end_scenario(counts());
endtask

task automatic run_scenarios();
  real value;
  int lane0_delay;

  // start with offset clocks and skewed lanes unless told otherwise
  key_link.ppm = 37.0;
  ref_ppm = -23.0;
  if ($value$plusargs("key_ppm=%f", value)) key_link.ppm = value;
  if ($value$plusargs("ref_ppm=%f", value)) ref_ppm = value;
  key_link.random_state = seed | 32'h1;
  if (!$test$plusargs("no_skew")) key_link.randomize_lanes(seed);
  if ($value$plusargs("lane0_delay=%d", lane0_delay)) begin
    for (int lane = 0; lane < 20; lane++) key_link.set_lane(lane, 0, 0);
    key_link.set_lane(0, lane0_delay / 4, lane0_delay % 4);
  end
  void'($value$plusargs("relock_limit_ns=%f", relock_limit_ns));
  void'($value$plusargs("answer_limit_ns=%f", sb.answer_limit_ns));
  key_link.start_clock();

  scenario_load_tables();
  if ($test$plusargs("faults_only")) begin
    -> fault_start;
    @(fault_done);
    return;
  end
  if (smoke_run) begin
    scenario_smoke();
    return;
  end
  scenario_traffic("ipv4_only", V4, requests, 0);
  if (short_run) return;
  scenario_traffic("ipv6_on_chip", V6_CHIP, requests, 0);
  scenario_traffic("ipv6_tails", V6_TAIL, requests, 0);
  scenario_traffic("mixed_stalls", ANY, 2 * requests, 15);
  scenario_single_corrupt();
  scenario_burst_relock();
  scenario_clock_stop();
  scenario_rx_reset();
  scenario_rx_reset_request();
  scenario_tx_reset();
  scenario_result_training();
  scenario_both_links();
  scenario_domain_reset("engine_reset", DOM_ENG, ANY, -1);
  scenario_domain_reset("sram_reset", DOM_SRAM, V6, 13);
  scenario_reg_reset();
  scenario_tw_port_discard(DOM_REG);
  scenario_tw_port_discard(DOM_ENG);
  scenario_root_change();
  scenario_second_publish();
  scenario_sram_replay();
  scenario_skew_sweep();
  scenario_drift();
  -> link_start;
  @(link_done);
  -> fault_start;
  @(fault_done);
endtask

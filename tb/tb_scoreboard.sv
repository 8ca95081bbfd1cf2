// Stimulus store and scoreboard

`timescale 1ps / 1ps

module tb_scoreboard
  import tb_pkg::*;
#(
  parameter int MAX_WORDS    = 262144,
  parameter int MAX_REQUESTS = 196608,
  parameter int MAX_COMMANDS = 262144
);

  localparam int TAGS = 4096;

  localparam int TAG_FREE        = 0;
  localparam int TAG_OUTSTANDING = 1;
  localparam int TAG_CORRUPT     = 2;
  localparam int TAG_HELD        = 3;

  // stimulus
  logic [79:0] words        [0:MAX_WORDS-1];
  logic [40:0] expect_old   [0:MAX_REQUESTS-1];
  logic [40:0] expect_new   [0:MAX_REQUESTS-1];
  logic [63:0] tw_load      [0:MAX_COMMANDS-1];
  logic [63:0] tw_update    [0:MAX_COMMANDS-1];
  int          req_first    [0:MAX_REQUESTS-1];
  bit          req_v6       [0:MAX_REQUESTS-1];
  logic [11:0] req_tag      [0:MAX_REQUESTS-1];
  int          word_count;
  int          request_count;
  int          tw_load_count;
  int          tw_update_count;
  bit          have_updates;

  // table phase seen by requests sent from now on
  bit accept_old = 1;
  bit accept_new = 0;

  // tag state
  int      tag_state    [0:TAGS-1];
  int      tag_request  [0:TAGS-1];
  realtime tag_sent     [0:TAGS-1];
  realtime tag_release  [0:TAGS-1];
  bit      tag_at_risk  [0:TAGS-1];
  bit      tag_old_ok   [0:TAGS-1];
  bit      tag_new_ok   [0:TAGS-1];
  int      in_flight;
  realtime risk_until;

  // frame state
  bit      frame_seen;
  bit      last_locked;
  logic [3:0] last_epoch;
  realtime last_epoch_change;
  int      epoch_changes;
  int      unlocked_frames;

  // scenario counters
  int      sent, answered, dropped, lost, corrupt_unanswered, errors;
  realtime max_latency;
  realtime first_answer_after;
  realtime first_answered_sent;
  int      flip_request = -1;
  real     answer_limit_ns = ANSWER_LIMIT_PS / 1000.0;
  real     transit_slack_ps = 200.0e3;

  // report an error against the running scenario
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("[%0t ps] ERROR %s", $time, message);
    else if (errors == 21) $display("[%0t ps] ERROR (further errors not printed)", $time);
  endtask

  // load the stimulus directory written by the model
  task automatic load(input string dir);
    int file;
    int index;
    logic [1:0] kind;

    for (int i = 0; i < MAX_WORDS; i++) words[i] = '1;
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      tw_load[i] = '1;
      tw_update[i] = '1;
    end
    for (int i = 0; i < MAX_REQUESTS; i++) begin
      expect_old[i] = '1;
      expect_new[i] = '1;
    end

    // check the files exist before reading them
    file = $fopen({dir, "/tw.hex"}, "r");
    if (file == 0) begin
      fail({"missing ", dir, "/tw.hex"});
      return;
    end
    $fclose(file);
    file = $fopen({dir, "/req.hex"}, "r");
    if (file == 0) begin
      fail({"missing ", dir, "/req.hex"});
      return;
    end
    $fclose(file);
    file = $fopen({dir, "/expect.hex"}, "r");
    if (file == 0) begin
      fail({"missing ", dir, "/expect.hex"});
      return;
    end
    $fclose(file);

    $readmemh({dir, "/tw.hex"}, tw_load);
    $readmemh({dir, "/req.hex"}, words);
    $readmemh({dir, "/expect.hex"}, expect_old);

    // read the update set when present
    file = $fopen({dir, "/tw_update.hex"}, "r");
    have_updates = (file != 0);
    if (have_updates) begin
      $fclose(file);
      $readmemh({dir, "/tw_update.hex"}, tw_update);
      $readmemh({dir, "/expect_new.hex"}, expect_new);
    end

    // count entries up to the all-ones fill
    tw_load_count = 0;
    while (tw_load_count < MAX_COMMANDS && tw_load[tw_load_count] !== '1) tw_load_count++;
    tw_update_count = 0;
    while (tw_update_count < MAX_COMMANDS && tw_update[tw_update_count] !== '1) tw_update_count++;
    word_count = 0;
    while (word_count < MAX_WORDS && words[word_count] !== '1) word_count++;

    // index the requests
    request_count = 0;
    index = 0;
    while (index < word_count) begin
      kind = words[index][79:78];
      if (words[index][7:0] !== key_crc(words[index])) fail($sformatf("stimulus word %0d has a bad CRC", index));
      if (kind == TYPE_V4) begin
        req_first[request_count] = index;
        req_v6[request_count] = 0;
        req_tag[request_count] = words[index][77:66];
        index += 1;
      end else if (kind == TYPE_V6_FIRST && index + 1 < word_count && words[index + 1][79:78] == TYPE_V6_SECOND) begin
        req_first[request_count] = index;
        req_v6[request_count] = 1;
        req_tag[request_count] = words[index][77:66];
        index += 2;
      end else begin
        fail($sformatf("stimulus word %0d is not a request", index));
        index += 1;
        continue;
      end
      if (expect_old[request_count][40:29] !== req_tag[request_count])
        fail($sformatf("expected answer %0d does not carry the tag of its request", request_count));
      if (have_updates && expect_new[request_count][40:29] !== req_tag[request_count])
        fail($sformatf("new expected answer %0d does not carry the tag of its request", request_count));
      request_count++;
    end

    // plant a fault in the first IPv4 answer at or after the given request
    if ($value$plusargs("flip_expect=%d", flip_request)) begin
      while (flip_request < request_count && req_v6[flip_request]) flip_request++;
    end
    if (flip_request >= 0 && flip_request < request_count) begin
      expect_old[flip_request][3] = ~expect_old[flip_request][3];
      expect_new[flip_request][3] = ~expect_new[flip_request][3];
      $display("[%0t ps] planted fault: expected answer %0d flipped", $time, flip_request);
    end

    $display("[%0t ps] stimulus %s: %0d requests, %0d load commands, %0d update commands",
             $time, dir, request_count, tw_load_count, tw_update_count);
  endtask

  function automatic bit is_v6(input int request);
    return req_v6[request];
  endfunction

  function automatic logic [79:0] request_word(input int request, input int second);
    return words[req_first[request] + second];
  endfunction

  function automatic bit tag_busy(input logic [11:0] tag);
    return tag_state[tag] != TAG_FREE;
  endfunction

  // record a request whose last bit leaves at last_bit
  task automatic note_sent(input int request, input realtime last_bit, input bit corrupted);
    logic [11:0] tag;
    tag = req_tag[request];
    if (tag_state[tag] != TAG_FREE) fail($sformatf("tag %03h sent while still in use", tag));
    tag_request[tag] = request;
    tag_sent[tag] = last_bit;
    tag_old_ok[tag] = accept_old;
    tag_new_ok[tag] = accept_new;
    tag_at_risk[tag] = ($realtime < risk_until);
    if (corrupted) begin
      tag_state[tag] = TAG_CORRUPT;
      tag_release[tag] = last_bit + answer_limit_ns * 1000.0 + transit_slack_ps;
    end else begin
      tag_state[tag] = TAG_OUTSTANDING;
      tag_release[tag] = last_bit + answer_limit_ns * 1000.0 + transit_slack_ps;
    end
    in_flight++;
    sent++;
  endtask

  // every request outstanding now, or sent within duration_ps, may be dropped or lost
  task automatic mark_at_risk(input real duration_ps, input bit hold_tags);
    realtime hold;
    hold = $realtime + answer_limit_ns * 1000.0 + transit_slack_ps;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_OUTSTANDING) begin
        tag_at_risk[tag] = 1;
        if (hold_tags && tag_release[tag] < hold) tag_release[tag] = hold;
      end
    end
    if ($realtime + duration_ps > risk_until) risk_until = $realtime + duration_ps;
  endtask

  // frame header seen by the result monitor
  task automatic note_frame(input bit locked, input bit retrain, input logic [3:0] epoch, input realtime start);
    if (frame_seen && epoch != last_epoch) begin
      epoch_changes++;
      last_epoch_change = start;
      if (epoch_changes <= 20) $display("[%0t ps] key epoch %0d -> %0d", $time, last_epoch, epoch);
      mark_at_risk(0.0, 1);
    end
    if (!locked) begin
      unlocked_frames++;
      if (in_flight > 0) mark_at_risk(0.0, 0);
    end
    if (frame_seen && locked != last_locked)
      $display("[%0t ps] key link %s", $time, locked ? "locked" : "not locked");
    frame_seen = 1;
    last_locked = locked;
    last_epoch = epoch;
  endtask

  // one result from a frame that started at start
  task automatic note_result(input logic [40:0] result, input realtime start);
    logic [11:0] tag;
    int          request;
    realtime     latency;
    bit          match_old, match_new;

    tag = result[40:29];
    if (tag_state[tag] == TAG_CORRUPT) begin
      fail($sformatf("answer %011h to a key that was sent corrupted", result));
      return;
    end
    if (tag_state[tag] != TAG_OUTSTANDING) begin
      fail($sformatf("answer %011h to tag %03h that is not in flight (stale or duplicate)", result, tag));
      return;
    end

    request = tag_request[tag];
    latency = start - tag_sent[tag];
    if (latency > max_latency) max_latency = latency;
    if (latency > answer_limit_ns * 1000.0)
      fail($sformatf("request %0d answered %0.1f ns after its last bit", request, latency / 1000.0));

    match_old = tag_old_ok[tag] && result === expect_old[request];
    match_new = tag_new_ok[tag] && have_updates && result === expect_new[request];
    if (match_old || match_new) begin
      answered++;
      if (first_answered_sent == 0 && tag_sent[tag] > first_answer_after) first_answered_sent = tag_sent[tag];
    end else if (result[28:27] == STATUS_DROPPED && result[26:0] == 0 && tag_at_risk[tag]) begin
      dropped++;
    end else begin
      if (request == flip_request) $display("[%0t ps] planted fault caught at request %0d", $time, request);
      fail($sformatf("request %0d tag %03h: got %011h, expected %011h%s", request, tag, result,
                     tag_old_ok[tag] ? expect_old[request] : expect_new[request],
                     (tag_old_ok[tag] && tag_new_ok[tag] && expect_new[request] !== expect_old[request])
                       ? $sformatf(" or %011h", expect_new[request]) : ""));
    end
    tag_state[tag] = TAG_FREE;
    in_flight--;
  endtask

  // retire requests past their answer limit
  initial begin
    for (int tag = 0; tag < TAGS; tag++) tag_state[tag] = TAG_FREE;
    forever begin
      #200000;
      if (in_flight > 0) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          if (tag_state[tag] != TAG_FREE && $realtime > tag_release[tag]) begin
            if (tag_state[tag] == TAG_CORRUPT) corrupt_unanswered++;
            else if (tag_at_risk[tag]) lost++;
            else fail($sformatf("request %0d tag %03h not answered within %0.0f ns", tag_request[tag], tag, answer_limit_ns));
            tag_state[tag] = TAG_FREE;
            in_flight--;
          end
        end
      end
    end
  end

  // start a scenario with fresh counters
  task automatic clear_counts();
    sent = 0;
    answered = 0;
    dropped = 0;
    lost = 0;
    corrupt_unanswered = 0;
    errors = 0;
    max_latency = 0;
    epoch_changes = 0;
    unlocked_frames = 0;
    first_answered_sent = 0;
  endtask

  // wait until nothing is in flight or timeout_ps has passed
  task automatic drain(input real timeout_ps);
    realtime limit;
    limit = $realtime + timeout_ps;
    while (in_flight > 0 && $realtime < limit) #100000;
    if (in_flight > 0) fail($sformatf("%0d requests still in flight after drain", in_flight));
  endtask

endmodule

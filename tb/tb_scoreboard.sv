// Stimulus store and scoreboard

`timescale 1ps / 1ps

module tb_scoreboard
  import tb_pkg::*;
#(
  parameter int MAX_WORDS    = 262144,
  parameter int MAX_REQUESTS = 196608,
  parameter int MAX_COMMANDS = 262144,
  parameter int VERSIONS     = 6
);

  localparam int TAGS = 4096;

  localparam int TAG_FREE        = 0;
  localparam int TAG_OUTSTANDING = 1;
  localparam int TAG_CORRUPT     = 2;
  localparam int TAG_HELD        = 3;
  localparam int TAG_DISCARDED   = 4;

  // stimulus
  logic [79:0] words        [0:MAX_WORDS-1];
  logic [79:0] other_words  [0:MAX_WORDS-1];
  logic [40:0] answers      [0:MAX_REQUESTS-1];
  logic [40:0] expected     [0:VERSIONS-1][0:MAX_REQUESTS-1];
  logic [63:0] commands     [0:MAX_COMMANDS-1];
  logic [63:0] file_commands[0:MAX_COMMANDS-1];
  int          req_first    [0:MAX_REQUESTS-1];
  bit          req_v6       [0:MAX_REQUESTS-1];
  logic [11:0] req_tag      [0:MAX_REQUESTS-1];
  int          word_count;
  int          request_count;
  int          command_count;

  // Version 0 is the loaded table. Version v > 0 is reached by command set v,
  // which the model planned on top of every set before it.
  int          set_first    [0:VERSIONS-1];
  int          set_count    [0:VERSIONS-1];
  int          version_count;

  // Answers may come from any version from version_low (the last one behind
  // a completed fence) up to version_high (the last one being written).
  int version_low = 0;
  int version_high = 0;

  // tag state
  int      tag_state    [0:TAGS-1];
  int      tag_request  [0:TAGS-1];
  realtime tag_sent     [0:TAGS-1];
  realtime tag_release  [0:TAGS-1];
  bit      tag_may_drop [0:TAGS-1];
  bit      tag_may_miss [0:TAGS-1];
  int      tag_low      [0:TAGS-1];
  int      in_flight;
  realtime blind_last = -1.0;
  realtime drop_until;
  realtime miss_until;

  // Keys sent while the frames show the key link locked. Each must be answered unless the
  // frames show an epoch change after it was sent and before its tag is retired.
  int      epoch_steps = 0;
  int      tag_epoch_steps [0:TAGS-1];
  bit      tag_locked_sent [0:TAGS-1];
  int      locked_sent = 0, locked_answered = 0, locked_covered = 0, locked_unanswered = 0;

  // frame state
  bit      frame_seen;
  bit      last_locked;
  logic [3:0] last_epoch;
  realtime last_epoch_change;
  int      epoch_changes;
  int      unlocked_frames;

  // Frames checked for the retrain request while request_watch is set. The
  // count starts at the first frame that shows the request.
  bit      request_watch = 0;
  int      request_frames, request_missing;
  realtime request_first, request_first_missing;

  // scenario counters
  int      sent, answered, dropped, discarded, held, lost, corrupt_unanswered, errors;
  realtime max_latency;
  realtime first_answer_after;
  realtime first_answered_sent;
  int      flip_request = -1;
  real     answer_limit_ns = ANSWER_LIMIT_PS / 1000.0;

  // report an error against the running scenario
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("[%0t ps] ERROR %s", $time, message);
    else if (errors == 21) $display("[%0t ps] ERROR (further errors not printed)", $time);
  endtask

  function automatic bit file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file != 0) $fclose(file);
    return file != 0;
  endfunction

  // read a command file into file_commands and return its length
  task automatic read_commands(input string path, output int count);
    for (int i = 0; i < MAX_COMMANDS; i++) file_commands[i] = '1;
    $readmemh(path, file_commands);
    count = 0;
    while (count < MAX_COMMANDS && file_commands[count] !== '1) count++;
  endtask

  // read one answer file into version slot
  task automatic read_answers(input string path, input int version);
    for (int i = 0; i < request_count; i++) answers[i] = '1;
    $readmemh(path, answers);
    for (int i = 0; i < request_count; i++) begin
      expected[version][i] = answers[i];
      if (answers[i][40:29] !== req_tag[i])
        fail($sformatf("%s: answer %0d does not carry the tag of its request", path, i));
    end
  endtask

  // load the stimulus directory written by the model
  task automatic load(input string dir);
    int index;
    int count;
    logic [1:0] kind;

    // check the files exist before reading them
    if (!file_exists({dir, "/tw.hex"}) || !file_exists({dir, "/req.hex"}) || !file_exists({dir, "/expect.hex"})) begin
      fail({"missing stimulus files in ", dir});
      return;
    end

    for (int i = 0; i < MAX_WORDS; i++) words[i] = '1;
    $readmemh({dir, "/req.hex"}, words);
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
      request_count++;
    end

    // load set and its answers
    read_commands({dir, "/tw.hex"}, count);
    for (int i = 0; i < count; i++) commands[i] = file_commands[i];
    set_first[0] = 0;
    set_count[0] = count;
    command_count = count;
    version_count = 1;
    read_answers({dir, "/expect.hex"}, 0);
    if (file_exists({dir, "/tw_update.hex"})) add_version(dir);

    $display("[%0t ps] stimulus %s: %0d requests, %0d load commands", $time, dir, request_count, count);
  endtask

  // Add the next version from a directory whose update file repeats every
  // earlier set and then adds its own commands.
  task automatic add_version(input string dir);
    int count;
    int earlier;
    int other_count;

    if (version_count >= VERSIONS) begin
      fail($sformatf("more than %0d table versions", VERSIONS));
      return;
    end
    if (!file_exists({dir, "/tw_update.hex"}) || !file_exists({dir, "/expect_new.hex"})) begin
      fail({"missing update files in ", dir});
      return;
    end

    // the same requests must be in every directory
    for (int i = 0; i < MAX_WORDS; i++) other_words[i] = '1;
    $readmemh({dir, "/req.hex"}, other_words);
    other_count = 0;
    while (other_count < MAX_WORDS && other_words[other_count] !== '1) other_count++;
    if (other_count != word_count) fail($sformatf("%s holds %0d request words, not %0d", dir, other_count, word_count));
    for (int i = 0; i < word_count && i < other_count; i++)
      if (other_words[i] !== words[i]) begin
        fail($sformatf("%s: request word %0d differs", dir, i));
        break;
      end

    // the earlier sets must be a prefix of this one
    read_commands({dir, "/tw_update.hex"}, count);
    earlier = command_count - set_count[0];
    if (count <= earlier) fail($sformatf("%s adds no commands to the %0d before it", dir, earlier));
    for (int i = 0; i < earlier && i < count; i++)
      if (file_commands[i] !== commands[set_count[0] + i]) begin
        fail($sformatf("%s: command %0d differs from the earlier update sets", dir, i));
        break;
      end

    set_first[version_count] = command_count;
    set_count[version_count] = count - earlier;
    for (int i = earlier; i < count; i++) commands[command_count + i - earlier] = file_commands[i];
    command_count += count - earlier;
    read_answers({dir, "/expect_new.hex"}, version_count);
    $display("[%0t ps] version %0d from %s: %0d commands", $time, version_count, dir, count - earlier);
    version_count++;
  endtask

  // plant a fault in the first IPv4 answer at or after the given request
  task automatic plant_fault();
    if (!$value$plusargs("flip_expect=%d", flip_request)) return;
    while (flip_request < request_count && req_v6[flip_request]) flip_request++;
    if (flip_request >= request_count) return;
    for (int v = 0; v < version_count; v++) expected[v][flip_request][3] = ~expected[v][flip_request][3];
    $display("[%0t ps] planted fault: expected answer %0d flipped", $time, flip_request);
  endtask

  function automatic logic [63:0] command(input int set, input int index);
    return commands[set_first[set] + index];
  endfunction

  function automatic logic [40:0] current_answer(input int request);
    return expected[version_low][request];
  endfunction

  function automatic bit is_v6(input int request);
    return req_v6[request];
  endfunction

  function automatic logic [79:0] request_word(input int request, input int second);
    return words[req_first[request] + second];
  endfunction

  function automatic bit tag_busy(input logic [11:0] tag);
    return tag_state[tag] != TAG_FREE;
  endfunction

  // start writing version v, whose answers may then appear
  task automatic open_version(input int version);
    if (version >= version_count) fail($sformatf("version %0d was not loaded", version));
    else version_high = version;
  endtask

  // a fence behind version v has completed, so older answers are wrong
  task automatic close_version(input int version);
    version_low = version;
    if (version_high < version) version_high = version;
  endtask

  // record a request whose last bit leaves at last_bit
  task automatic note_sent(input int request, input realtime last_bit, input bit corrupted);
    logic [11:0] tag;
    tag = req_tag[request];
    if (tag_state[tag] != TAG_FREE) fail($sformatf("tag %03h sent while still in use", tag));
    tag_request[tag] = request;
    tag_sent[tag] = last_bit;
    tag_low[tag] = version_low;
    tag_may_drop[tag] = $realtime < drop_until || $realtime < miss_until;
    tag_may_miss[tag] = $realtime < miss_until;
    tag_state[tag] = corrupted ? TAG_CORRUPT : TAG_OUTSTANDING;
    tag_epoch_steps[tag] = epoch_steps;
    tag_locked_sent[tag] = last_locked;
    if (last_locked) locked_sent++;
    tag_release[tag] = last_bit + answer_limit_ns * 1000.0 + TRANSIT_PS;
    in_flight++;
    sent++;
  endtask

  // A key found damaged on the lanes after it was recorded must go
  // unanswered. Once held by an epoch change it may go unanswered anyway.
  task automatic note_damaged(input int request);
    logic [11:0] tag;
    tag = req_tag[request];
    if (tag_state[tag] == TAG_OUTSTANDING && tag_request[tag] == request) tag_state[tag] = TAG_CORRUPT;
  endtask

  // Requests outstanding now, or sent within duration_ps, may be answered
  // with the dropped status. With may_miss they may also go unanswered.
  task automatic allow_loss(input real duration_ps, input bit may_miss);
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_OUTSTANDING) begin
        tag_may_drop[tag] = 1;
        if (may_miss) tag_may_miss[tag] = 1;
      end
    end
    if ($realtime + duration_ps > drop_until) drop_until = $realtime + duration_ps;
    if (may_miss && $realtime + duration_ps > miss_until) miss_until = $realtime + duration_ps;
  endtask

  // Hold every tag still in flight when the epoch changes. Its answer may be
  // the dropped status or missing, and the ASIC discards it in either case.
  task automatic hold_outstanding();
    realtime hold;
    hold = $realtime + answer_limit_ns * 1000.0 + TRANSIT_PS;
    for (int tag = 0; tag < TAGS; tag++) begin
      if (tag_state[tag] == TAG_OUTSTANDING) begin
        tag_state[tag] = TAG_HELD;
        tag_may_drop[tag] = 1;
        tag_may_miss[tag] = 1;
        if (tag_release[tag] < hold) tag_release[tag] = hold;
        held++;
      end else if (tag_state[tag] == TAG_HELD || tag_state[tag] == TAG_DISCARDED) begin
        if (tag_release[tag] < hold) tag_release[tag] = hold;
      end
    end
  endtask

  // frame header seen by the result monitor
  task automatic note_frame(input bit locked, input bit retrain, input logic [3:0] epoch, input realtime start);
    if (frame_seen && epoch != last_epoch) begin
      epoch_changes++;
      epoch_steps++;
      last_epoch_change = start;
      if (epoch_changes <= 20) $display("[%0t ps] key epoch %0d -> %0d", $time, last_epoch, epoch);
      hold_outstanding();
    end
    if (!locked) unlocked_frames++;

    // count frames that lack the retrain request
    if (request_watch && (retrain || request_frames > 0)) begin
      if (request_frames == 0) request_first = start;
      request_frames++;
      if (!retrain) begin
        request_missing++;
        if (request_missing == 1) request_first_missing = start;
        if (request_missing <= 5) $display("[%0t ps] frame without the retrain request", $time);
      end
    end
    if (frame_seen && locked != last_locked)
      $display("[%0t ps] key link %s", $time, locked ? "locked" : "not locked");
    frame_seen = 1;
    last_locked = locked;
    last_epoch = epoch;
  endtask

  // Answers of requests that meet a planted table fault replace the model's
  logic [40:0] fault_answer [0:MAX_REQUESTS-1];
  bit          fault_set    [0:MAX_REQUESTS-1];

  task automatic set_fault_answer(input int request, input logic [40:0] result);
    fault_answer[request] = result;
    fault_set[request] = 1;
  endtask

  task automatic clear_fault_answers();
    for (int i = 0; i < request_count; i++) fault_set[i] = 0;
  endtask

  // results seen by status, for the counter checks
  int status_seen [0:3];

  // compare one answer with every version it may come from
  function automatic bit answer_ok(input logic [40:0] result, input int request, input int low);
    if (fault_set[request]) return result === fault_answer[request];
    for (int v = low; v <= version_high; v++) if (result === expected[v][request]) return 1;
    if (low == 0 && tb_top.storm_open) return tb_top.storm_answer_ok(result, request);
    return 0;
  endfunction

  // one result from a frame that started at start
  task automatic note_result(input logic [40:0] result, input realtime start);
    logic [11:0] tag;
    int          request;
    realtime     latency;
    bit          good, is_drop;

    tag = result[40:29];
    status_seen[result[28:27]]++;
    if (tag_state[tag] == TAG_CORRUPT) begin
      fail($sformatf("answer %011h to a key that was sent corrupted", result));
      return;
    end
    if (tag_state[tag] == TAG_DISCARDED) begin
      fail($sformatf("second answer %011h to held tag %03h", result, tag));
      return;
    end
    if (tag_state[tag] != TAG_OUTSTANDING && tag_state[tag] != TAG_HELD) begin
      fail($sformatf("answer %011h to tag %03h that is not in flight (stale or duplicate)", result, tag));
      return;
    end

    request = tag_request[tag];
    latency = start - tag_sent[tag];
    if (latency > max_latency) max_latency = latency;
    if (latency > answer_limit_ns * 1000.0)
      fail($sformatf("request %0d answered %0.1f ns after its last bit", request, latency / 1000.0));

    good = answer_ok(result, request, tag_low[tag]);
    is_drop = result[28:27] == STATUS_DROPPED && result[26:0] == 0 && tag_may_drop[tag];
    if (!good && !is_drop) begin
      if (request == flip_request) $display("[%0t ps] planted fault caught at request %0d", $time, request);
      fail($sformatf("request %0d tag %03h: got %011h, expected %011h (versions %0d to %0d)%s", request, tag,
                     result, fault_set[request] ? fault_answer[request] : expected[version_high][request],
                     tag_low[tag], version_high,
                     tag_may_drop[tag] ? " or dropped" : ""));
    end

    if (tag_locked_sent[tag]) locked_answered++;

    // a held tag stays unused until its hold ends
    if (tag_state[tag] == TAG_HELD) begin
      tag_state[tag] = TAG_DISCARDED;
      discarded++;
    end else begin
      if (good) begin
        answered++;
        if (first_answered_sent == 0 && tag_sent[tag] > first_answer_after) first_answered_sent = tag_sent[tag];
      end else if (is_drop) begin
        dropped++;
      end
      tag_state[tag] = TAG_FREE;
      in_flight--;
    end
  endtask

  // Retire requests past their answer limit. An answer that fell into a
  // time when the bench's own result receiver had no frame lock cannot be
  // seen, so such a tag is retired as lost rather than failed.
  initial begin
    for (int status = 0; status < 4; status++) status_seen[status] = 0;
    for (int i = 0; i < MAX_REQUESTS; i++) fault_set[i] = 0;
    for (int tag = 0; tag < TAGS; tag++) tag_state[tag] = TAG_FREE;
    forever begin
      #200000;
      if (!tb_top.result_mon.frame_locked) blind_last = $realtime;
      if (in_flight > 0) begin
        for (int tag = 0; tag < TAGS; tag++) begin
          if (tag_state[tag] != TAG_FREE && $realtime > tag_release[tag]) begin
            if (tag_state[tag] != TAG_DISCARDED && tag_locked_sent[tag]) begin
              if (epoch_steps != tag_epoch_steps[tag]) begin
                locked_covered++;
              end else begin
                locked_unanswered++;
                fail($sformatf("request %0d tag %03h, sent while the frames showed the key link locked, not answered and no epoch change after it",
                               tag_request[tag], tag));
              end
            end
            if (tag_state[tag] == TAG_CORRUPT) corrupt_unanswered++;
            else if (tag_state[tag] == TAG_DISCARDED) ;
            else if (tag_may_miss[tag] || blind_last >= tag_sent[tag]) lost++;
            else fail($sformatf("request %0d tag %03h not answered within %0.0f ns", tag_request[tag], tag, answer_limit_ns));
            tag_state[tag] = TAG_FREE;
            in_flight--;
          end
        end
      end
    end
  end

  final
    $display("keys sent while the frames showed lock: %0d, %0d answered, %0d covered by a later epoch change, %0d neither",
             locked_sent, locked_answered, locked_covered, locked_unanswered);

  // start a scenario with fresh counters
  task automatic clear_counts();
    sent = 0;
    answered = 0;
    dropped = 0;
    discarded = 0;
    held = 0;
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

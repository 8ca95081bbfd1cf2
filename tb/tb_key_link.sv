// Key link driver

`timescale 1ps / 1ps

module tb_key_link
  import tb_pkg::*;
#(
  parameter int QUEUE_DEPTH = 65536
) (
  output logic        key_clk,
  output logic [19:0] key_data,
  input  logic        retrain_request,
  input  logic        result_retrain,
  input  logic        result_unlocked
);

  // clock and lane settings
  real     ppm = 0.0;
  bit      running = 0;
  bit      stop_pending = 0;
  int      flush_words = -1;
  bit      queue_hold = 0;
  int      lane_delay [0:19];
  realtime clock_start_time;

  // request queue of request indices
  int queue [0:QUEUE_DEPTH-1];
  int queue_head = 0;
  int queue_tail = 0;

  // traffic shaping
  int stall_percent = 0;
  int stall_max = 1;
  int gap_left = 0;
  int pace_every = 0;
  int pace_gap = 0;
  logic [31:0] random_state = 32'h1234_5678;

  // corruption controls
  int      corrupt_request = -1;
  int      corrupt_word = 0;
  int      corrupt_words_left = 0;
  bit      first_spoiled = 0;
  bit      spoil_second = 0;
  realtime corrupt_end_time;

  // training
  int      training_left = 0;
  int      training_index = 0;
  int      training_bursts = 0;
  int      words_since_burst = 0;
  bit      retrain_seen = 0;
  bit      burst_wanted = 0;
  int      bursts_on_request = 0;
  int      bursts_unlocked = 0;
  int      requests_ignored = 0;
  int      idle_unlocked = 0;
  int      burst_guard_words = RETRAIN_HOLDOFF_WORDS;
  int      request_delay_words = 0;
  int      burst_delay_left = 0;
  bit      burst_started_locked = 0;

  // lane faults at the pins, and the words they damaged
  int      lane_fault [0:19];
  bit      faults_on = 0;
  bit      fault_aligned = 0;
  bit      fault_in_name_only = 0;
  realtime fault_end_time;
  int      word_number = 0;
  int      word_request [0:15];
  bit      tag_damaged [0:4095];
  bit      tag_noted [0:4095];
  int      damaged_requests = 0;

  // forced edges of the result-link retrain bit in idle words
  int      retrain_edges_left = 0;
  bit      retrain_forced = 0;

  // word in progress
  logic [79:0] word;
  logic [79:0] second_word;
  bit          second_pending = 0;
  int          second_request;
  logic [15:0] history [0:19];
  int          bit_index = 0;
  real         remainder = 0.0;
  int          max_delay = 0;

  // statistics
  int requests_sent = 0;
  int tag_stalls = 0;

  // first key after the frames show lock
  bit lock_shown = 0;
  bit first_due = 0;
  int lock_shown_word = 0;
  int lock_stall_words = 0;
  int lock_events = 0;

  // keys that find the engine domain in reset, which the frames should have held back
  int engine_reset_keys = 0;

  final
    $display("key link: %0d keys sent while the engine domain was in reset", engine_reset_keys);

  initial for (int lane = 0; lane < 20; lane++) begin
    lane_delay[lane] = 0;
    lane_fault[lane] = FAULT_NONE;
  end

  // wait half a bit time at the current clock offset
  task automatic half_bit();
    int delay;
    remainder = remainder + BIT_PS / (1.0 + ppm * 1.0e-6) / 2.0;
    delay = $rtoi(remainder);
    remainder = remainder - delay;
    #(delay);
  endtask

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // set the skew (words) and bit offset of one lane
  task automatic set_lane(input int lane, input int skew, input int slip);
    lane_delay[lane] = 4 * skew + slip;
    max_delay = 0;
    for (int i = 0; i < 20; i++) if (lane_delay[i] > max_delay) max_delay = lane_delay[i];
  endtask

  int skew_limit = 3;
  int slip_limit = 3;

  task automatic randomize_lanes(input logic [31:0] seed);
    logic [31:0] value;
    value = seed;
    for (int lane = 0; lane < 20; lane++) begin
      value = xorshift(value);
      set_lane(lane, value[1:0] % (skew_limit + 1), value[3:2] % (slip_limit + 1));
    end
  endtask

  // +unsent_key=N records the Nth request as sent but puts an idle word on the
  // lanes instead, to show that a key lost with no epoch change is caught
  int unsent_key = -1;

  // +fault_in_name_only reports the words that a lane fault would damage but
  // sends them intact, to show that an answer to a damaged key is caught
  initial begin
    void'($value$plusargs("unsent_key=%d", unsent_key));
    fault_in_name_only = $test$plusargs("fault_in_name_only");
    void'($value$plusargs("skew_limit=%d", skew_limit));
    void'($value$plusargs("slip_limit=%d", slip_limit));
  end

  task automatic push(input int request);
    queue[queue_tail % QUEUE_DEPTH] = request;
    queue_tail++;
  endtask

  function automatic bit idle();
    return queue_head == queue_tail && !second_pending;
  endfunction

  task automatic wait_idle();
    while (!idle()) #(KEY_WORD_PS);
  endtask

  // Put a fault on one lane, or clear every fault. An aligned fault starts
  // and ends on a word boundary of the deskewed word, so that no word is
  // part faulted.
  task automatic set_fault(input int lane, input int kind, input bit aligned);
    lane_fault[lane] = kind;
    fault_aligned = aligned;
    faults_on = 1;
  endtask

  task automatic clear_faults();
    for (int lane = 0; lane < 20; lane++) lane_fault[lane] = FAULT_NONE;
    faults_on = 0;
    fault_end_time = $realtime;
  endtask

  function automatic logic faulted(input int lane, input logic value);
    case (lane_fault[lane])
      FAULT_STUCK0: return 1'b0;
      FAULT_STUCK1: return 1'b1;
      FAULT_INVERT: return ~value;
      default:      return value;
    endcase
  endfunction

  // A damaged word always fails its CRC, because a lane spans 4 adjacent
  // bits. Its request must then go unanswered.
  task automatic mark_damaged(input int number);
    int request;
    logic [11:0] tag;
    if (number < 0 || number <= word_number - 16) return;
    request = word_request[number % 16];
    if (request < 0) return;
    tag = tb_top.sb.req_tag[request];
    if (tag_damaged[tag]) return;
    tag_damaged[tag] = 1;
    damaged_requests++;
    if (tag_noted[tag]) tb_top.sb.note_damaged(request);
  endtask

  // send count rising edges of the retrain bit, each as an idle word with
  // the bit clear followed by one with it set
  task automatic retrain_edges(input int count);
    retrain_edges_left = 2 * count;
  endtask

  task automatic start_training();
    training_left = TRAINING_WORDS;
    training_index = 0;
    training_bursts++;
    burst_wanted = 0;
    burst_started_locked = tb_top.sb.last_locked;
  endtask

  // Take one burst per rising edge of the frame retrain bit, and one burst
  // whenever the result receiver is unlocked. Both are ignored during a
  // burst and for burst_guard_words after it (256 unless a scenario models a
  // far end without the guard). A request is answered request_delay_words
  // after its edge.
  task automatic watch_retrain();
    bit edge_seen;
    bit quiet;
    edge_seen = retrain_request && !retrain_seen;
    retrain_seen = retrain_request;
    quiet = training_left == 0 && words_since_burst >= burst_guard_words;
    if (training_left == 0) words_since_burst++;
    if (burst_wanted || !quiet) begin
      if (edge_seen) requests_ignored++;
      return;
    end
    if (edge_seen) begin
      burst_wanted = 1;
      burst_delay_left = request_delay_words;
      bursts_on_request++;
      if (bursts_on_request <= 10) $display("[%0t ps] key link: training burst on request", $time);
    end else if (result_unlocked) begin
      burst_wanted = 1;
      burst_delay_left = 0;
      bursts_unlocked++;
      if (bursts_unlocked <= 10) $display("[%0t ps] key link: training burst, result receiver unlocked", $time);
    end
  endtask

  task automatic start_clock();
    running = 1;
  endtask

  // stop the clock at the next word boundary and wait for it
  task automatic stop_clock();
    stop_pending = 1;
    wait (!running);
  endtask

  task automatic corrupt_burst(input int count);
    corrupt_words_left = count;
  endtask

  // flip CRC bits, never producing a word that looks like training
  function automatic logic [79:0] spoil(input logic [79:0] value);
    logic [79:0] result;
    result = value ^ 80'h81;
    if (result == '0 || result == '1) result = value ^ 80'h42;
    return result;
  endfunction

  // choose the next word on the link
  task automatic next_word();
    int          request;
    bit          spoil_this;
    realtime     last_bit;

    last_bit = $realtime + (4.0 + max_delay) * BIT_PS;
    spoil_this = corrupt_words_left > 0;
    word_number++;
    if (tb_top.sb.last_locked && !lock_shown) begin
      first_due = 1;
      lock_shown_word = word_number;
      lock_stall_words = 0;
    end
    lock_shown = tb_top.sb.last_locked;
    word_request[word_number % 16] = -1;
    watch_retrain();

    if (burst_delay_left > 0) burst_delay_left--;
    else if (training_left == 0 && burst_wanted && !second_pending) start_training();

    if (training_left > 0) begin
      word = (training_index % 8 == 0) ? '1 : '0;
      training_index++;
      training_left--;
      if (training_left == 0) words_since_burst = 0;
      spoil_this = 0;
    end else if (second_pending) begin
      word = second_word;
      second_pending = 0;
      spoil_this = spoil_this || spoil_second;
      tb_top.sb.note_sent(second_request, last_bit,
                          first_spoiled || spoil_this || tag_damaged[tb_top.sb.req_tag[second_request]]);
      tag_noted[tb_top.sb.req_tag[second_request]] = 1;
      word_request[word_number % 16] = second_request;
    end else if (retrain_edges_left > 0) begin
      retrain_forced = retrain_edges_left % 2;
      word = idle_word(retrain_forced);
      retrain_edges_left--;
    end else if (gap_left > 0 || queue_head == queue_tail || queue_hold) begin
      word = idle_word(result_retrain);
      if (gap_left > 0) gap_left--;
    end else if (!tb_top.sb.last_locked) begin
      // send nothing while the frames show the key link unlocked
      word = idle_word(result_retrain);
      idle_unlocked++;
    end else begin
      request = queue[queue_head % QUEUE_DEPTH];
      if (tb_top.sb.tag_busy(tb_top.sb.req_tag[request])) begin
        word = idle_word(result_retrain);
        tag_stalls++;
        if (first_due) lock_stall_words++;
      end else begin
        if (first_due) begin
          lock_events++;
          if (lock_events <= 40)
            $display("[%0t ps] key link: first key %0d words after the frames showed lock, %0d held back for a busy tag",
                     $time, word_number - lock_shown_word, lock_stall_words);
          first_due = 0;
        end
        queue_head++;
        requests_sent++;
`ifndef KP_NETLIST
        if (tb_top.dut.eng_rst) engine_reset_keys++;
`endif
        tag_damaged[tb_top.sb.req_tag[request]] = 0;
        tag_noted[tb_top.sb.req_tag[request]] = 0;
        word_request[word_number % 16] = request;
        word = tb_top.sb.request_word(request, 0);
        if (request == corrupt_request && corrupt_word == 0) spoil_this = 1;
        if (tb_top.sb.is_v6(request)) begin
          second_word = tb_top.sb.request_word(request, 1);
          second_pending = 1;
          second_request = request;
          first_spoiled = spoil_this;
          spoil_second = (request == corrupt_request && corrupt_word == 1);
        end else begin
          tb_top.sb.note_sent(request, last_bit, spoil_this);
          tag_noted[tb_top.sb.req_tag[request]] = 1;
        end
        if (request == corrupt_request) corrupt_request = -1;
        if (requests_sent == unsent_key) begin
          if (second_pending) begin
            tb_top.sb.note_sent(request, last_bit, 0);
            second_pending = 0;
          end
          word = idle_word(result_retrain);
          $display("[%0t ps] key link: request %0d recorded as sent but not sent", $time, request);
        end
        if (stall_percent > 0 && (next_random() % 100) < stall_percent)
          gap_left = 1 + (next_random() % stall_max);
        if (pace_every > 0 && requests_sent % pace_every == 0) gap_left = pace_gap;
      end
    end

    // apply an aligned fault to the whole word
    if (faults_on && fault_aligned) begin
      logic [79:0] intended;
      intended = word;
      for (int lane = 0; lane < 20; lane++)
        for (int i = 0; i < 4; i++) word[4 * lane + i] = faulted(lane, word[4 * lane + i]);
      if (word != intended) mark_damaged(word_number);
      if (fault_in_name_only) word = intended;
    end

    // +corrupt_in_name_only reports the word as corrupted but sends it intact,
    // to show that an answer to a corrupted key is caught
    if (spoil_this) begin
      if (!$test$plusargs("corrupt_in_name_only")) word = spoil(word);
      if (corrupt_words_left > 0) begin
        corrupt_words_left--;
        if (corrupt_words_left == 0) corrupt_end_time = $realtime + KEY_WORD_PS;
      end else begin
        corrupt_end_time = $realtime + KEY_WORD_PS;
      end
    end
  endtask

  // bit serializer
  initial begin
    key_clk = 0;
    key_data = '0;
    forever begin
      // start with a training burst whenever the clock comes back
      wait (running);
      clock_start_time = $realtime;
      $display("[%0t ps] key link: clock started, %0.1f ppm, lane delays %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d bits",
               $time, ppm, lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3], lane_delay[4],
               lane_delay[5], lane_delay[6], lane_delay[7], lane_delay[8], lane_delay[9], lane_delay[10],
               lane_delay[11], lane_delay[12], lane_delay[13], lane_delay[14], lane_delay[15],
               lane_delay[16], lane_delay[17], lane_delay[18], lane_delay[19]);
      for (int lane = 0; lane < 20; lane++) history[lane] = '0;
      for (int i = 0; i < 16; i++) word_request[i] = -1;
      bit_index = 0;
      start_training();
      words_since_burst = 0;

      while (!(stop_pending && bit_index == 0 && !second_pending && flush_words == 0)) begin
        // send idle words until the delayed lanes have emptied
        if (stop_pending && bit_index == 0 && !second_pending) begin
          if (flush_words < 0) flush_words = 4;
          flush_words--;
          queue_hold = 1;
        end
        if (bit_index == 0) next_word();
        for (int lane = 0; lane < 20; lane++) begin
          history[lane] = {history[lane][14:0], word[4 * lane + 3 - bit_index]};
          key_data[lane] = history[lane][lane_delay[lane]];
          if (faults_on && !fault_aligned && lane_fault[lane] != FAULT_NONE) begin
            logic intended;
            intended = key_data[lane];
            key_data[lane] = faulted(lane, intended);
            if (key_data[lane] != intended)
              mark_damaged(word_number - (lane_delay[lane] + 3 - bit_index) / 4);
            if (fault_in_name_only) key_data[lane] = intended;
          end
        end
        half_bit();
        key_clk = ~key_clk;
        half_bit();
        bit_index = (bit_index + 1) % 4;
      end

      // hold the clock low while stopped
      running = 0;
      stop_pending = 0;
      flush_words = -1;
      queue_hold = 0;
      key_clk = 0;
      key_data = '0;
      $display("[%0t ps] key link: clock stopped", $time);
    end
  end

endmodule

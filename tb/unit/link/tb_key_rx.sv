// Key link receive path bench

`timescale 1ps/1ps

module tb_key_rx;

  import kp_pkg::*;

  localparam int LANES    = 20;
  localparam int MAX_SEQ  = 200000;

  int seed = 1;

  logic rx_clk = 0, eng_clk = 0;
  logic rx_rst = 1, eng_rst = 1;

  bit rx_running = 1;

  always #4167 if (rx_running) rx_clk = ~rx_clk;
  always #5556 eng_clk = ~eng_clk;

  // Receiver and FIFO
  logic [79:0] lane_bits = '0;
  logic        fifo_rst_req, fifo_ready, fifo_wr_en, fifo_full;
  logic [71:0] fifo_wr_data;
  logic [1:0]  link_state;
  logic        retrain_req, crc_error_pulse, lock_lost_pulse, result_retrain_pulse;
  logic [15:0] crc_error_count, lock_loss_count;
  logic        eng_ready, rd_flush, keys_open;
  logic [3:0]  rd_valid;
  logic [3:0]  rd_take = 0;
  logic [3:0][71:0] rd_word;

  kp_key_rx dut (
    .rx_clk, .rx_rst, .lane_bits, .fifo_rst_req, .fifo_ready, .fifo_wr_en, .fifo_wr_data,
    .link_state, .retrain_req, .crc_error_pulse, .lock_lost_pulse, .result_retrain_pulse,
    .crc_error_count, .lock_loss_count
  );

  // The FIFO takes the receive reset through a register, as in kp_top, so the copy is stale at
  // the first edge after a key clock stop.
  logic rx_rst_copy = 1;

  always @(posedge rx_clk)
    rx_rst_copy <= rx_rst;

  kp_rx_fifo #(.DEPTH_LOG2(5)) fifo (
    .rx_clk, .rx_rst(rx_rst_copy || fifo_rst_req), .rx_ready(fifo_ready), .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data), .wr_full(fifo_full), .eng_clk, .eng_rst, .eng_ready,
    .rd_valid, .rd_word, .rd_take, .rd_flush, .link_locked(link_state == 2'd2), .keys_open
  );

  int errors = 0, passes = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("  FAIL at %0t ns: %s", $time / 1000, what);
  endtask

  task automatic check(input bit ok, input string what);
    if (ok)
      passes++;
    else
      fail(what);
  endtask

  // Reference CRC, one bit at a time
  function automatic logic [7:0] reference_crc(input logic [71:0] body);
    logic [7:0] r = 8'hFF;
    for (int i = 71; i >= 0; i--)
      r = (r << 1) ^ ((r[7] ^ body[i]) ? 8'h07 : 8'h00);
    return r;
  endfunction

  // Far end

  typedef enum {SEND_TRAFFIC, SEND_TRAINING, SEND_IDLE, SEND_GARBAGE, SEND_IDLE_UNLOCKED,
                SEND_WHEN_OPEN} send_mode_e;

  send_mode_e  mode = SEND_IDLE;
  int          training_left = 0;
  int          training_index = 0;
  int          corrupt_left = 0;
  bit          idle_retrain = 0;
  int          lane_shift [LANES];
  logic [63:0] lane_history [LANES];
  logic [79:0] pending_second;
  bit          second_due = 0;
  int          next_seq = 0;
  bit          strict = 0;
  bit          seq_strict [MAX_SEQ];
  bit          seq_corrupt [MAX_SEQ];
  bit          seq_second [MAX_SEQ];
  bit          seq_delivered [MAX_SEQ];
  bit          seq_open [MAX_SEQ];
  longint      seq_time [MAX_SEQ];
  logic [71:0] seq_body [MAX_SEQ];
  logic [71:0] second_body;
  int          words_sent = 0, corrupted_sent = 0;

  // Lane faults after the far end's serializer, and a far end that answers retrain requests
  logic [LANES-1:0] stuck_zero = '0, stuck_one = '0, inverted = '0;
  bit               answer_requests = 0;
  int               answer_delay = 40;
  int               answer_left = 0, far_quiet = 0, answers = 0;
  bit               request_sampled = 0;

  // Far end's view of keys_open
  // The lock bit crosses to the transmit word clock (rx_clk stands in for it) through two
  // flops, is loaded into the header of the next frame, and is read when the frame's fourth
  // word has arrived. The result transmitter adds at least this much, so keys sent on this
  // view arrive no earlier than they would at the pins.
  logic [1:0] open_sync = '0;
  bit         open_header = 0, far_open = 0;
  int         frame_word = 0;
  longint     open_ready_time = 0;
  bit         open_first_due = 0, far_open_before = 0;
  int         open_first_seq = -1;

  always @(posedge rx_clk) begin
    open_sync <= {open_sync[0], keys_open === 1'b1};
    if (frame_word == 0)
      open_header <= open_sync[1];
    if (frame_word == 3)
      far_open <= open_header;
    frame_word <= (frame_word + 1) % 4;
  end

  function automatic logic [79:0] make_word(input logic [71:0] body);
    return {body, reference_crc(body)};
  endfunction

  // Every word carries its sequence number in its key bits
  function automatic logic [71:0] random_key_body(input int seq);
    logic [127:0] key;
    logic [11:0]  tag;
    key         = {$urandom, $urandom, $urandom, $urandom};
    tag         = 12'($urandom);
    second_body = '0;
    if ($urandom % 3 == 0) begin
      key[127:96] = 32'(seq);
      key[63:32]  = 32'(seq + 1);
      second_body = {KW_V6_SECOND, key[69:0]};
      return {KW_V6_FIRST, tag, key[127:70]};
    end
    return {KW_V4, tag, 32'(seq), 26'd0};
  endfunction

  function automatic int seq_of(input logic [71:0] body);
    case (body[71:70])
      KW_V4:       return int'(body[57:26]);
      KW_V6_FIRST: return int'(body[57:26]);
      default:     return int'(body[63:32]);
    endcase
  endfunction

  function automatic void log_word(input logic [71:0] body, input bit is_second);
    seq_body[next_seq]    = body;
    seq_strict[next_seq]  = strict;
    seq_corrupt[next_seq] = 0;
    seq_second[next_seq]  = is_second;
    seq_open[next_seq]    = (mode == SEND_WHEN_OPEN);
    seq_time[next_seq]    = $time;
    next_seq++;
  endfunction

  always @(posedge rx_clk) begin
    logic [79:0] word;
    logic [71:0] body;
    bit          logged;
    logged = 0;

    // Answer a rising edge of the retrain request, outside a burst and the 256 words after it
    if (far_quiet > 0)
      far_quiet--;
    if (answer_requests && retrain_req && !request_sampled && far_quiet == 0 && answer_left == 0)
      answer_left = answer_delay;
    request_sampled = retrain_req;
    if (answer_left > 0) begin
      answer_left--;
      if (answer_left == 0 && training_left == 0) begin
        training_index = 0;
        training_left  = 128;
        far_quiet      = 128 + 256;
        answers++;
      end
    end

    // Pick the next word
    if (training_left > 0) begin
      word = (training_index % 8 == 0) ? '1 : '0;
      training_index++;
      training_left--;
    end else if (second_due) begin
      word       = pending_second;
      second_due = 0;
      log_word(word[79:8], 1);
      logged     = 1;
    end else if ((mode == SEND_TRAFFIC || (mode == SEND_IDLE_UNLOCKED && link_state == 2'd2)
                  || (mode == SEND_WHEN_OPEN && far_open))
                 && $urandom % 8 != 0) begin
      body = random_key_body(next_seq);
      word = make_word(body);
      if (mode == SEND_WHEN_OPEN && open_first_due) begin
        open_first_seq = next_seq;
        open_first_due = 0;
      end
      log_word(body, 0);
      logged = 1;
      if (second_body != '0) begin
        pending_second = make_word(second_body);
        second_due     = 1;
      end
    end else if (mode == SEND_GARBAGE) begin
      word = {$urandom, $urandom, $urandom};
    end else begin
      word = make_word({KW_IDLE, 69'd0, idle_retrain});
    end

    // Corrupt one bit, which the CRC always catches
    if (corrupt_left > 0 && training_left == 0 && mode != SEND_GARBAGE) begin
      word[$urandom % 80] ^= 1'b1;
      corrupt_left--;
      corrupted_sent++;
      if (logged)
        seq_corrupt[next_seq - 1] = 1;
    end
    words_sent++;

    // Serialize each lane with its own bit delay, then apply the lane faults
    for (int lane = 0; lane < LANES; lane++) begin
      logic [3:0] nibble;
      lane_history[lane] = {lane_history[lane][59:0], word[4*lane +: 4]};
      nibble = lane_history[lane][lane_shift[lane] +: 4];
      if (stuck_zero[lane]) nibble = 4'h0;
      if (stuck_one[lane])  nibble = 4'hF;
      if (inverted[lane])   nibble = ~nibble;
      lane_bits[4*lane +: 4] <= nibble;
    end
  end

  // Engine side

  // Every word read must have been written since the FIFO's write side last left reset
  longint written_time [MAX_SEQ];
  longint ready_rise = 0;

  always @(posedge fifo_ready)
    ready_rise = $time;

  always @(posedge rx_clk)
    if (fifo_wr_en && fifo_ready && !fifo_full && fifo_wr_data[71:70] != KW_IDLE)
      written_time[seq_of(fifo_wr_data)] = $time;

  localparam int MAX_FLUSHES = 4096;

  int     last_seq = -1;
  longint flush_time [MAX_FLUSHES];
  int     markers = 0, delivered = 0, flushes = 0;
  longint last_flush_time = 0;
  int crc_pulses = 0, lock_losses = 0, retrain_pulses = 0, overflows = 0;
  bit retrain_before = 0;
  longint latency_min = 64'h7fffffff, latency_max = 0;

  task automatic take_word(input logic [71:0] body);
    int seq;
    int errors_before;
    if (body[71:70] == KW_IDLE) begin
      markers++;
      return;
    end
    errors_before = errors;
    seq = seq_of(body);
    if (seq < 0 || seq >= next_seq || seq_body[seq] !== body) begin
      fail($sformatf("word %h was never sent", body));
      return;
    end
    if (seq_corrupt[seq])
      fail($sformatf("corrupted word %0d delivered", seq));
    if (written_time[seq] < ready_rise)
      fail($sformatf("word %0d was written before the FIFO last left reset", seq));
    if (seq <= last_seq)
      fail($sformatf("word %0d delivered after word %0d", seq, last_seq));
    for (int k = last_seq + 1; k < seq; k++)
      if (k >= 0 && seq_strict[k] && !seq_corrupt[k] && !(seq_second[k] && k > 0 && seq_corrupt[k-1]))
        fail($sformatf("word %0d lost", k));
    // Time only words that the engine side takes at its normal pace. A word held in the
    // receive pipeline across a key clock stop must not come out after the clock returns.
    if (!seq_open[seq] && $time - seq_time[seq] < latency_min) latency_min = $time - seq_time[seq];
    if (!seq_open[seq] && $time - seq_time[seq] > latency_max) latency_max = $time - seq_time[seq];
    if (!seq_open[seq] && $time - seq_time[seq] > 1000000)
      fail($sformatf("word %0d delivered %0d ns after it was sent", seq, ($time - seq_time[seq]) / 1000));
    last_seq = seq;
    seq_delivered[seq] = 1;
    delivered++;
    if (errors == errors_before)
      passes++;
  endtask

  always @(posedge eng_clk) begin
    if (rd_valid[0]) begin
      for (int i = 0; i < 4; i++)
        if (rd_take[i]) take_word(rd_word[i]);
    end
    if (rd_flush) begin
      if (flushes < MAX_FLUSHES)
        flush_time[flushes] = $time;
      flushes++;
      last_flush_time = $time;
    end
    if (!eng_rst && rd_flush === 1'bx)
      fail("unknown flush pulse");
  end

  bit hold_reads = 0;

  always @(negedge eng_clk)
    rd_take = ($urandom % 10 == 0 || hold_reads) ? 4'b0000 : rd_valid;

  // Watch keys_open against the receive path
  // It must fall within one rx_clk and four eng_clk cycles of the path closing for any reason.
  // A lock that lasts only a few words can still give a short pulse within that bound, which
  // is counted.
  localparam longint OPEN_LAG_PS = 8334 + 4 * 11112;

  longint closed_since = 0;
  longint open_lag_max = 0;
  bit     open_before = 0;
  int     open_rises = 0, late_rises = 0;

  always @(posedge eng_clk) begin
    bit taking;
    taking = link_state == 2'd2 && fifo_ready && eng_ready && !eng_rst;
    if (taking)
      closed_since = -1;
    else if (closed_since < 0)
      closed_since = $time;
    if (keys_open === 1'b1 && !open_before) begin
      open_rises++;
      if (!taking)
        late_rises++;
    end
    if (keys_open === 1'b1 && closed_since >= 0) begin
      if ($time - closed_since > open_lag_max)
        open_lag_max = $time - closed_since;
      if ($time - closed_since > OPEN_LAG_PS)
        fail($sformatf("keys_open still high %0d ns after the FIFO stopped taking keys",
             ($time - closed_since) / 1000));
    end
    if (!eng_rst && keys_open === 1'bx)
      fail("keys_open unknown");
    open_before = (keys_open === 1'b1);
  end

  // Keys sent on the far end's view of keys_open
  // Each one must be delivered, or a flush pulse, which steps the key epoch, must follow it
  // within 3 us. The first key after each rise of the view is also timed against the rise of
  // fifo_ready, which gives the margin of the lock bit over the FIFO reset.
  int     open_margin_min = 1 << 30;
  int     open_firsts = 0;

  task automatic check_open_keys(input string what, input int first_seq);
    int         sent, delivered_keys, covered;
    send_mode_e mode_before;

    // Let the keys in flight arrive
    mode_before = mode;
    mode        = SEND_IDLE;
    repeat (40) @(posedge rx_clk);
    mode = mode_before;

    sent           = 0;
    delivered_keys = 0;
    covered        = 0;
    for (int k = first_seq; k < next_seq; k++) begin
      bit is_covered;
      if (!seq_open[k] || seq_corrupt[k] || (seq_second[k] && k > 0 && seq_corrupt[k-1]))
        continue;
      sent++;
      if (seq_delivered[k]) begin
        delivered_keys++;
        continue;
      end
      is_covered = 0;
      for (int f = 0; f < flushes && f < MAX_FLUSHES; f++)
        if (flush_time[f] > seq_time[k] && flush_time[f] - seq_time[k] < 3000000)
          is_covered = 1;
      if (is_covered)
        covered++;
      else
        fail($sformatf("%s: key %0d sent at %0d ns while the far end saw keys_open was lost with no flush after it",
             what, k, seq_time[k] / 1000));
    end
    $display("    %0d keys sent on keys_open: %0d delivered, %0d lost and covered by a flush",
             sent, delivered_keys, covered);
    check(sent > 0, {what, ": keys sent on keys_open"});
  endtask

  // Time the first key after each rise of the far end's view
  always @(posedge rx_clk) begin
    if (far_open && !far_open_before) begin
      open_first_due  = 1;
      open_ready_time = ready_rise;
    end
    far_open_before = far_open;
  end

  always @(posedge rx_clk)
    if (fifo_wr_en && fifo_ready && !fifo_full && open_first_seq >= 0
        && fifo_wr_data[71:70] != KW_IDLE && seq_of(fifo_wr_data) == open_first_seq) begin
      int margin;
      margin = int'(($time - open_ready_time) / 8333);
      if (margin < open_margin_min)
        open_margin_min = margin;
      open_firsts++;
      open_first_seq = -1;
    end

  logic [15:0] crc_count_before = '0, loss_count_before = '0;
  int          request_drops = 0;
  bit          request_before = 0;

  always @(posedge rx_clk) begin
    if (crc_error_pulse) crc_pulses++;
    if (lock_lost_pulse) lock_losses++;
    if (result_retrain_pulse && !retrain_before) retrain_pulses++;
    retrain_before <= result_retrain_pulse;
    if (request_before && !retrain_req) request_drops++;
    request_before <= retrain_req;
    // A count moves by one at most
    if (crc_error_count - crc_count_before > 16'd1 || lock_loss_count - loss_count_before > 16'd1)
      fail("count moved by more than one");
    crc_count_before  <= crc_error_count;
    loss_count_before <= lock_loss_count;
    if (fifo_wr_en && fifo_full) overflows++;
    if (!rx_rst && ((^{link_state, retrain_req, fifo_wr_en, fifo_rst_req}) === 1'bx))
      fail("unknown control output");
  end

  // Test steps

  task automatic words(input int count);
    repeat (count) @(posedge rx_clk);
  endtask

  task automatic wait_state(input logic [1:0] state, input int limit, output int taken);
    taken = 0;
    while (link_state != state && taken < limit) begin
      @(posedge rx_clk);
      taken++;
    end
  endtask

  task automatic train();
    @(posedge rx_clk);
    training_index = 0;
    training_left  = 128;
    while (training_left > 0) @(posedge rx_clk);
  endtask

  // Give every lane a common offset of 0 to 3 bits plus its own lag behind the earliest lane.
  // One lane has no lag and another has the largest.
  int max_shift = 15;

  task automatic set_skew();
    int offset, earliest, latest;
    offset   = $urandom % 4;
    earliest = $urandom % LANES;
    latest   = (earliest + 1 + $urandom % (LANES - 1)) % LANES;
    for (int lane = 0; lane < LANES; lane++)
      lane_shift[lane] = offset + $urandom % (max_shift + 1);
    lane_shift[earliest] = offset;
    lane_shift[latest]   = offset + max_shift;
  endtask

  function automatic string skew_text();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", lane_shift[lane])};
    return text;
  endfunction

  // Words not yet delivered at a receive reset are flushed with it
  task automatic forgive_undelivered();
    strict = 0;
    for (int k = last_seq + 1; k < next_seq; k++)
      seq_strict[k] = 0;
  endtask

  // Reset the receiver, train it on the lane delays already set and check a short run of traffic
  task automatic relearn(input string what, output bit ok);
    int taken, errors_before;
    errors_before = errors;
    forgive_undelivered();
    rx_rst = 1;
    words(4);
    rx_rst = 0;
    words(4);
    train();
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, $sformatf("locked with %s", what));
    words(40);
    strict = 1;
    words(200);
    strict = 0;
    mode   = SEND_IDLE;
    words(40);
    check(last_seq == next_seq - 1, $sformatf("every word delivered with %s, last %0d of %0d",
          what, last_seq, next_seq - 1));
    mode = SEND_TRAFFIC;
    ok   = (errors == errors_before);
  endtask

  // Hold one lane fault while the clock runs, then return the lanes and time the relock
  task automatic lane_fault(input string what, input logic [LANES-1:0] zero_mask,
                            input logic [LANES-1:0] one_mask, input logic [LANES-1:0] invert_mask,
                            input bit idle_intact);
    int  taken, losses_before, crc_before, flushes_before, pulses_before, answers_before;
    bit  request_seen;
    $display("  step: %s", what);
    check(link_state == 2'd2, {what, ": locked before the fault"});
    forgive_undelivered();
    losses_before  = lock_losses;
    crc_before     = crc_pulses;
    flushes_before = flushes;
    pulses_before  = retrain_pulses;
    answers_before = answers;
    stuck_zero     = zero_mask;
    stuck_one      = one_mask;
    inverted       = invert_mask;

    // Keep the fault for 5 us
    request_seen = 0;
    for (int k = 0; k < 600; k++) begin
      @(posedge rx_clk);
      request_seen |= retrain_req;
    end
    check(lock_losses > losses_before, {what, ": lock lost with the clock running"});
    check(crc_pulses > crc_before, {what, ": rejected words counted"});
    check(flushes > flushes_before, {what, ": FIFO flushed, so the epoch advances"});
    // A fault that leaves idle words intact lets the link lock again on them
    if (idle_intact) begin
      check(lock_losses > losses_before + 1, {what, ": lock lost again after locking on idle words"});
    end else begin
      check(request_seen, {what, ": retrain request raised"});
    end
    check(link_state != 2'd2 || (zero_mask | one_mask | invert_mask) != '1,
          {what, ": not locked while every lane is faulty"});
    $display("    %0d lock losses, %0d rejected words, %0d far-end bursts during the fault",
             lock_losses - losses_before, crc_pulses - crc_before, answers - answers_before);

    // Return the lanes
    stuck_zero = '0;
    stuck_one  = '0;
    inverted   = '0;
    wait_state(2'd2, 1200, taken);
    check(link_state == 2'd2, {what, ": relocked after the lanes returned"});
    $display("    relocked %0d ns after the lanes returned", taken * 8333 / 1000);
    check(taken < 1200, {what, ": relock within 10 us"});

    // Let a burst that answers a late request come and go, then check traffic
    words(600);
    check(link_state == 2'd2, {what, ": locked 5 us after the lanes returned"});
    check(retrain_pulses == pulses_before, {what, ": no result-link request from answered bursts"});
    strict = 1;
    words(800);
    check(link_state == 2'd2 && !retrain_req, {what, ": traffic delivered after the fault"});
  endtask

  // Make the receiver hunt on garbage for the given number of words
  task automatic hunt_on_garbage(input int count);
    forgive_undelivered();
    mode = SEND_GARBAGE;
    words(count);
    mode = SEND_TRAFFIC;
  endtask

  initial begin
    int     taken, crc_before, markers_before, losses_before, flushes_before, drops_before, pulses_before;
    int     stop_first_seq, stop_seq, answered, covered;
    int     open_first, overflows_seen, expected_overflows;
    longint stop_time, flush_start;
    expected_overflows = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_shift=%d", max_shift));
    $display("tb_key_rx: seed %0d, lanes lag the earliest by up to %0d bits", seed, max_shift);
    void'($urandom(seed));
    set_skew();
    $display("  lane delays%s bits", skew_text());
    for (int lane = 0; lane < LANES; lane++)
      lane_history[lane] = '0;

    // Come out of reset untrained
    // Leave reset only once idle words fill every lane, because the all-zero words that the
    // delayed lanes start with count as training and restart the hunting count.
    words(16);
    rx_rst  = 0;
    eng_rst = 0;
    words(20);
    check(link_state == 2'd0 && retrain_req, "untrained and asking for training after reset");

    // Train and lock
    $display("  step: training and first lock");
    train();
    mode = SEND_TRAFFIC;
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, "locked after training");
    check(!retrain_req, "no retrain request when locked");
    $display("  locked %0d words after the burst", taken);
    words(40);
    strict = 1;
    words(2000);

    // Three failures within 64 words keep the lock
    $display("  step: single CRC failures");
    crc_before     = crc_pulses;
    markers_before = markers;
    for (int k = 0; k < 3; k++) begin
      corrupt_left = 1;
      words(20);
    end
    words(100);
    check(link_state == 2'd2, "still locked after three failures within 64 words");
    check(crc_pulses - crc_before == 3, $sformatf("3 CRC errors flagged, saw %0d", crc_pulses - crc_before));
    check(markers - markers_before == 3, $sformatf("3 reject markers, saw %0d", markers - markers_before));

    // Four failures spread over more than 1,024 words keep the lock
    $display("  step: four failures over 1,050 words");
    words(1100);
    for (int k = 0; k < 4; k++) begin
      corrupt_left = 1;
      words(350);
    end
    check(link_state == 2'd2, "still locked after four failures over 1,050 words");

    // Four failures within 1,024 words lose the lock
    $display("  step: four failures within 1,024 words");
    words(1100);
    losses_before  = lock_losses;
    flushes_before = flushes;
    for (int k = 0; k < 3; k++) begin
      corrupt_left = 1;
      words(300);
    end
    strict       = 0;
    corrupt_left = 1;
    words(20);
    check(lock_losses == losses_before + 1, "lock lost at the fourth failure in 900 words");
    wait_state(2'd2, 1200, taken);
    check(link_state == 2'd2, "relocked from data after the fourth failure");
    words(40);
    check(flushes == flushes_before + 2, $sformatf("flush start and end pulses, saw %0d", flushes - flushes_before));
    strict = 1;
    words(1000);

    // Corruption burst loses the lock, which returns from data alone
    $display("  step: corruption burst at full rate");
    strict         = 0;
    losses_before  = lock_losses;
    flushes_before = flushes;
    corrupt_left   = 12;
    while (corrupt_left > 0) @(posedge rx_clk);
    words(6);
    check(lock_losses == losses_before + 1, "one lock loss after the burst");
    check(fifo_rst_req, "FIFO flush requested after lock loss");
    wait_state(2'd2, 1200, taken);
    check(flushes == flushes_before + 1, "flush start pulse before relock");
    check(link_state == 2'd2, "relocked without training");
    $display("  relocked %0d words (%0d ns) after the burst", taken + 6, (taken + 6) * 8333 / 1000);
    check(taken + 6 < 1200, "relock within 10 us");
    words(40);
    check(flushes == flushes_before + 2, "flush end pulse after relock");
    strict = 1;
    words(1500);

    // Long corruption asks for a training burst, which drops the request
    $display("  step: hunting without lock asks for training");
    strict = 0;
    mode   = SEND_GARBAGE;
    words(100);
    check(link_state == 2'd1, "hunting on garbage");
    check(retrain_req, "retrain requested after 64 words hunting");
    @(posedge rx_clk);
    training_index = 0;
    training_left  = 128;
    words(12);
    check(!retrain_req, "request dropped on training words");
    drops_before = request_drops;
    while (training_left > 0) begin
      @(posedge rx_clk);
      check(!retrain_req, "no request during the burst");
    end
    // The burst was sent through garbage, so hunting starts again when it ends
    words(60);
    check(!retrain_req, "no request in the first 60 words after the burst");
    words(20);
    check(retrain_req, "request again 80 words after the burst");
    check(request_drops == drops_before, "request stayed low through the burst");

    // An unanswered request is dropped briefly and raised again
    $display("  step: repeated request");
    drops_before = request_drops;
    words(540);
    check(request_drops == drops_before + 1, "request dropped once after 512 words");
    words(30);
    check(retrain_req, "request raised again");

    mode = SEND_TRAFFIC;
    train();
    words(3);
    check(!retrain_req, "retrain request dropped after training");
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, "locked after second training");
    words(40);
    strict = 1;
    words(1000);

    // Training while locked writes nothing, flags no error and asks for a result-link burst
    $display("  step: training burst while locked");
    check(retrain_pulses == 0, $sformatf("no result-link request from bursts while unlocked, saw %0d",
          retrain_pulses));
    crc_before = crc_pulses;
    strict     = 0;
    train();
    check(crc_pulses == crc_before, "no CRC errors from training words");
    check(result_retrain_pulse && retrain_pulses == 1, "result-link request from a burst while locked");
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, "locked after burst while locked");
    words(40);
    check(!result_retrain_pulse, "result-link request cleared by idle words");
    strict = 1;
    words(1000);

    // Engine reset alone flushes the FIFO
    $display("  step: engine reset in traffic");
    // Words already in the FIFO are flushed with it
    strict = 0;
    for (int k = (next_seq > 64 ? next_seq - 64 : 0); k < next_seq; k++)
      seq_strict[k] = 0;
    flushes_before = flushes;
    @(posedge eng_clk) eng_rst <= 1;
    @(posedge eng_clk) eng_rst <= 0;
    words(40);
    check(flushes == flushes_before + 2, $sformatf("flush start and end after the engine reset, saw %0d",
          flushes - flushes_before));
    strict = 1;
    words(1000);

    // Engine reset of the FIFO's own length, with the far end sending only on keys_open
    $display("  step: engine reset with the far end on keys_open");
    forgive_undelivered();
    mode       = SEND_WHEN_OPEN;
    open_first = next_seq;
    words(400);
    check(far_open, "far end sees keys_open before the engine reset");
    flushes_before = flushes;
    @(posedge eng_clk) eng_rst <= 1;
    repeat (60) @(posedge eng_clk);
    eng_rst <= 0;
    words(600);
    check(flushes == flushes_before + 2, $sformatf("flush start and end after the engine reset, saw %0d",
          flushes - flushes_before));
    check(far_open, "far end sees keys_open again after the engine reset");
    check_open_keys("engine reset", open_first);

    // Overflow flush with the far end on keys_open
    $display("  step: overflow with the far end on keys_open");
    open_first     = next_seq;
    flushes_before = flushes;
    overflows_seen = overflows;
    hold_reads     = 1;
    for (int k = 0; k < 2000 && overflows == overflows_seen; k++)
      @(posedge rx_clk);
    words(20);
    hold_reads = 0;
    words(600);
    check(overflows == overflows_seen + 1, $sformatf("one overflow, saw %0d", overflows - overflows_seen));
    check(flushes == flushes_before + 2, $sformatf("flush start and end after the overflow, saw %0d",
          flushes - flushes_before));
    check(far_open, "far end sees keys_open again after the overflow");
    check_open_keys("overflow", open_first);
    expected_overflows = overflows;

    // Corruption burst with the far end on keys_open, relock on idle words
    $display("  step: corruption burst with the far end on keys_open");
    open_first     = next_seq;
    losses_before  = lock_losses;
    flushes_before = flushes;
    corrupt_left   = 12;
    while (corrupt_left > 0) @(posedge rx_clk);
    wait_state(2'd2, 1200, taken);
    check(link_state == 2'd2, "relocked on idle words after the burst");
    words(600);
    check(lock_losses == losses_before + 1, "one lock loss after the burst");
    check(flushes == flushes_before + 2, $sformatf("flush start and end after the burst, saw %0d",
          flushes - flushes_before));
    check(far_open, "far end sees keys_open again after the burst");
    check_open_keys("corruption burst", open_first);
    mode = SEND_TRAFFIC;
    words(40);
    strict = 1;
    words(1000);

    // Retrain request for the result link, kept as a level
    $display("  step: result link retrain request");
    mode          = SEND_IDLE;
    pulses_before = retrain_pulses;
    idle_retrain  = 1;
    words(20);
    check(result_retrain_pulse, "far request seen in idle words");
    words(200);
    check(result_retrain_pulse && retrain_pulses == pulses_before + 1, "far request held as one level");

    // A burst while the far request is already high must still give a new edge
    $display("  step: training burst while the far request is high");
    train();
    check(result_retrain_pulse && retrain_pulses == pulses_before + 2, "new edge from a burst while locked");
    wait_state(2'd2, 200, taken);
    words(40);
    check(result_retrain_pulse && retrain_pulses == pulses_before + 2, "far request still one level");
    idle_retrain = 0;
    words(20);
    check(!result_retrain_pulse, "far request dropped");
    mode = SEND_TRAFFIC;

    // Key clock stop, with the reset that the reset controller asserts at once
    $display("  step: key clock stop");
    strict         = 0;
    flushes_before = flushes;
    losses_before  = lock_losses;
    stop_first_seq = next_seq;
    words(100);
    stop_seq   = next_seq;
    stop_time  = $time;
    rx_running = 0;
    #300000;
    rx_rst = 1;
    #1;
    check(link_state == 2'd0 && retrain_req, "untrained and asking while the clock is stopped");
    #1000000;
    check(flushes == flushes_before + 1, $sformatf("flush start while the clock is stopped, saw %0d",
          flushes - flushes_before));
    flush_start = last_flush_time;
    rx_running = 1;
    words(30);
    rx_rst = 0;
    words(10);
    check(lock_losses == losses_before + 1, "clock loss counted as a lock loss");
    train();
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, "locked after the key clock returned");
    words(40);
    check(flushes == flushes_before + 2, $sformatf("flush end after relock, saw %0d", flushes - flushes_before));

    // Each key sent in the last 100 words before the stop was either delivered, or sent at most
    // 3 us before the flush start pulse, whose epoch change lets the far end drop its tag.
    answered = 0;
    covered  = 0;
    for (int k = stop_first_seq; k < stop_seq; k++) begin
      if (seq_corrupt[k] || seq_delivered[k]) begin
        answered += seq_delivered[k];
        continue;
      end
      if (flush_start > seq_time[k] && flush_start - seq_time[k] < 3000000)
        covered++;
      else
        fail($sformatf("word %0d sent %0d ns before the stop was lost without an epoch change",
             k, (stop_time - seq_time[k]) / 1000));
    end
    $display("  %0d words sent before the stop: %0d delivered, %0d lost and covered by the flush start %0d ns after the stop",
             stop_seq - stop_first_seq, answered, covered, (flush_start - stop_time) / 1000);
    check(answered + covered == stop_seq - stop_first_seq, "every word before the stop delivered or covered");
    check(covered > 0, "the stop caught words in flight");
    strict = 1;
    words(1000);

    // Key clock restart with new skew
    $display("  step: receive reset and new lane skew");
    forgive_undelivered();
    rx_rst = 1;
    set_skew();
    $display("  lane delays%s bits", skew_text());
    words(10);
    rx_rst = 0;
    words(10);
    check(link_state == 2'd0, "untrained after receive reset");
    train();
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, "locked after new skew");
    words(40);
    strict = 1;
    words(2000);

    // Sweep one lagging lane over every delay at every common offset
    $display("  step: deskew sweep, one lane 0 to %0d bits behind the others", max_shift);
    for (int offset = 0; offset < 4; offset++) begin
      string failed_lags;
      failed_lags = "";
      for (int lag = 0; lag <= max_shift; lag++) begin
        int late_lane;
        bit ok;
        late_lane = (16 * offset + lag) % LANES;
        for (int lane = 0; lane < LANES; lane++)
          lane_shift[lane] = offset;
        lane_shift[late_lane] = offset + lag;
        relearn($sformatf("lane %0d %0d bits behind at offset %0d", late_lane, lag, offset), ok);
        if (!ok)
          failed_lags = {failed_lags, $sformatf(" %0d", lag)};
      end
      if (failed_lags == "")
        $display("  offset %0d bits: every lag locked and delivered", offset);
      else
        $display("  offset %0d bits: failed at lags%s", offset, failed_lags);
    end

    // Random delays on every lane
    $display("  step: random lane delays");
    for (int round = 0; round < 16; round++) begin
      bit ok;
      set_skew();
      relearn($sformatf("lane delays%s", skew_text()), ok);
      if (!ok)
        $display("  failed with lane delays%s", skew_text());
    end

    // Lane faults while locked, with a far end that answers retrain requests. Equal lane delays
    // make a fault reach every lane in the same word, so no mixed word gives the loss of lock.
    begin
      bit ok;
      for (int lane = 0; lane < LANES; lane++)
        lane_shift[lane] = 2;
      relearn("equal lane delays", ok);
    end
    answer_requests = 1;
    lane_fault("lane 0 stuck at 0", 20'h00001, '0, '0, 0);
    lane_fault("lane 7 stuck at 1", '0, 20'h00080, '0, 0);
    lane_fault("every lane stuck at 0", '1, '0, '0, 0);
    lane_fault("every lane stuck at 1", '0, '1, '0, 0);
    lane_fault("lane 13 inverted", '0, '0, 20'h02000, 0);
    mode = SEND_IDLE_UNLOCKED;
    lane_fault("lane 5 stuck at 0, idle words while unlocked", 20'h00020, '0, '0, 1);
    mode = SEND_TRAFFIC;
    answer_requests = 0;
    words(400);

    // A burst that was not asked for starts a result-link burst while hunting as well
    $display("  step: unrequested burst while hunting");
    pulses_before = retrain_pulses;
    hunt_on_garbage(30);
    check(link_state == 2'd1 && !retrain_req, "hunting without a request before the burst");
    train();
    check(retrain_pulses == pulses_before + 1, "result-link request from a burst while hunting");
    wait_state(2'd2, 200, taken);
    check(link_state == 2'd2, "locked after the burst while hunting");
    words(100);

    // A burst that answers a request starts none, though lock returned on data words first
    $display("  step: requested burst after lock returned on data");
    pulses_before = retrain_pulses;
    hunt_on_garbage(100);
    check(retrain_req, "request raised after 64 words of hunting");
    wait_state(2'd2, 200, taken);
    words(2);
    check(link_state == 2'd2 && !retrain_req, "locked on data words before the answer");
    words(60);
    train();
    check(retrain_pulses == pulses_before, "no result-link request from the answering burst");
    wait_state(2'd2, 200, taken);
    words(100);

    // A request stops claiming bursts 256 words after it falls
    $display("  step: burst long after the request");
    pulses_before = retrain_pulses;
    hunt_on_garbage(100);
    wait_state(2'd2, 200, taken);
    words(300);
    train();
    check(retrain_pulses == pulses_before + 1, "result-link request from a burst 300 words after the request");
    wait_state(2'd2, 200, taken);
    words(40);
    strict = 1;
    words(500);

    // Drain
    mode = SEND_IDLE;
    words(100);
    check(last_seq == next_seq - 1, $sformatf("all words delivered, last %0d of %0d", last_seq, next_seq - 1));
    // Markers written just before a lock loss can be flushed with the FIFO
    check(markers <= crc_pulses, $sformatf("markers %0d within CRC errors %0d", markers, crc_pulses));
    check(overflows == expected_overflows, $sformatf("no FIFO overflow outside its step, saw %0d", overflows));
    check(open_firsts > 0, "first keys on keys_open timed");
    check(open_rises > 0, "keys_open rose");
    check(crc_error_count == 16'(crc_pulses),
          $sformatf("CRC error count %0d, pulses %0d", crc_error_count, crc_pulses));
    check(lock_loss_count == 16'(lock_losses),
          $sformatf("lock loss count %0d, pulses %0d", lock_loss_count, lock_losses));
    check(flushes % 2 == 1, $sformatf("flush pulses alternate, %0d in all", flushes));

    $display("tb_key_rx: %0d words sent, %0d delivered, %0d markers, %0d lock losses, %0d FIFO flushes",
             words_sent, delivered, markers, lock_losses, flushes);
    $display("tb_key_rx: word to FIFO output %0d to %0d ns", latency_min / 1000, latency_max / 1000);
    $display("tb_key_rx: keys_open rose %0d times (%0d after the path had closed again), fell at most %0d ns after the path closed",
             open_rises, late_rises, open_lag_max / 1000);
    $display("tb_key_rx: first key on keys_open reached the FIFO at least %0d words after fifo_ready rose (%0d timed)",
             open_margin_min, open_firsts);
    $display("%0d passed, %0d failed", passes, errors);
    $finish;
  end

endmodule

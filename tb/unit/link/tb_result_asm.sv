// Result path bench

`timescale 1ps/1ps

module tb_result_asm;

  import kp_pkg::*;

  localparam int MAX_SEQ      = 100000;
  localparam int BURST_PIECES = 8;
  localparam int FRAMES       = 64;

  int seed     = 1;
  int eng_half = 5556;

  logic eng_clk = 0, tx_clk = 0, reg_clk = 0, rx_clk = 0;
  logic eng_rst = 1, tx_rst = 1;

  always #(eng_half) eng_clk = ~eng_clk;
  always #4166       tx_clk  = ~tx_clk;
  always #4167       rx_clk  = ~rx_clk;
  always #10000      reg_clk = ~reg_clk;

  result_event_t [1:0] lane_result;
  result_event_t [1:0] sram_result;
  logic [3:0]          cur_epoch = 0;
  logic [2:0]          left_gen0, left_gen1;
  logic                tx_ready_out;
  logic                keys_open = 1;
  logic                retrain_req = 0, result_retrain_pulse = 0, train_request_reg = 0;
  logic [55:0]         tx_word;
  logic [31:0]         result_count, dropped_count, no_route_count;
  logic                tx_reset_seen;

  kp_result_asm dut (.*);

  int errors = 0, checks = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("  FAIL at %0t ns: %s", $time / 1000, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  // Reference CRC as the remainder of a polynomial division, with the first byte inverted
  function automatic logic [7:0] reference_crc(input logic [215:0] body);
    logic [223:0] dividend;
    dividend          = {body, 8'h00};
    dividend[223:216] = dividend[223:216] ^ 8'hFF;
    for (int i = 223; i >= 8; i--)
      if (dividend[i])
        dividend[i -: 9] = dividend[i -: 9] ^ 9'h107;
    return dividend[7:0];
  endfunction

  // Engine side source

  int          rate = 0;
  int          stale_rate = 0;
  bit          lossy = 0;
  int          next_seq = 0;
  result_t     sent [MAX_SEQ];
  bit          sent_lossy [MAX_SEQ];
  longint      sent_time [MAX_SEQ];
  int          sent_gen [2];
  int          left_seen [2];
  int          expect_dropped = 0, expect_no_route = 0;
  longint      latency_max = 0;

  function automatic result_event_t make_event();
    result_event_t e;
    e.valid              = 1;
    e.gen                = 1'($urandom);
    e.epoch              = ($urandom % 100 < stale_rate) ? cur_epoch - 4'd1 : cur_epoch;
    e.result.tag         = 12'(next_seq);
    e.result.status      = 2'($urandom);
    e.result.next_hop    = 16'($urandom);
    e.result.prefix_len  = 8'($urandom);
    e.result.ecmp_member = 3'($urandom);
    return e;
  endfunction

  task automatic log_event(input result_event_t e);
    result_t expected;
    expected             = e.result;
    expected.ecmp_member = 0;
    if (e.epoch != cur_epoch) begin
      expected.status     = ST_DROPPED;
      expected.next_hop   = 0;
      expected.prefix_len = 0;
    end
    if (expected.status == ST_DROPPED)  expect_dropped++;
    if (expected.status == ST_NO_ROUTE) expect_no_route++;
    sent[next_seq]       = expected;
    sent_lossy[next_seq] = lossy;
    sent_time[next_seq]  = $time;
    sent_gen[e.gen]++;
    next_seq++;
  endtask

  int most_frames = 0;
  int reset_pulses = 0;

  // Look for unknown outputs after reset
  always @(posedge eng_clk)
    if (!eng_rst)
      check((^{left_gen0, left_gen1, tx_ready_out, result_count, dropped_count, no_route_count}) !== 1'bx,
            "known engine-side outputs");

  always @(posedge tx_clk)
    if (!tx_rst)
      check((^tx_word) !== 1'bx, "known transmit word");

  always @(posedge eng_clk) begin
    result_event_t e;
    if (dut.frame_ready && FRAMES - int'(dut.frame_free) > most_frames)
      most_frames = FRAMES - int'(dut.frame_free);
    if (!eng_rst && tx_reset_seen)
      reset_pulses++;
    if (!eng_rst) begin
      left_seen[0] += left_gen0;
      left_seen[1] += left_gen1;
    end
    lane_result <= '0;
    sram_result <= '0;
    if (!eng_rst) begin
      for (int i = 0; i < 4; i++)
        if ($urandom % 100 < rate) begin
          e = make_event();
          log_event(e);
          if (i < 2) lane_result[i]     <= e;
          else       sram_result[i - 2] <= e;
        end
    end
  end

  // Far end of the result link

  localparam int PIECE_WORDS = 8;
  localparam int BURST_WORDS = PIECE_WORDS * BURST_PIECES;

  // A frame waits at least this many words between reaching the head of the queue and its first word
  localparam int HEAD_TO_WORD = 3;

  longint      cycle = 0;
  bit          aligned = 0;
  int          pattern_run = 0;
  int          slot_word = 0;
  bit          in_piece = 0;
  logic [55:0] frame_words [4];
  int          frames = 0, idle_frames = 0, delivered = 0;
  int          expect_index = 0;
  bit          check_header = 1;
  logic [3:0]  last_epoch = 'x;
  int          epoch_steps = 0;

  // Pieces and bursts as the far end sees them
  int          pieces = 0, bursts = 0, burst_pieces = 0, split_bursts = 0;
  bit          burst_split = 0, last_burst_split = 0;
  longint      piece_start = 0, burst_start = 0, last_burst_words = 0;
  longint      reset_burst_end = 0;

  // Queue head times, from the transmit side of the frame queue
  longint      head_since = -1;
  longint      popped [$];
  int          delayed_frames = 0, worst_piece_delay = 0, reset_burst_wait = 0;

  function automatic logic [11:0] tag_of(input int index);
    result_t r;
    r = sent[index];
    return r.tag;
  endfunction

  task automatic take_frame(input logic [223:0] frame);
    logic [4:0] mask;
    int         count;
    result_t    r;
    frames++;
    mask = frame[223:219];
    check((6'(mask) & (6'(mask) + 6'd1)) == 6'd0,
          $sformatf("mask %b fills from result 0", mask));

    // Let the sent epoch move by at most one per frame
    if (last_epoch !== 4'bx) begin
      check(frame[216:213] - last_epoch <= 4'd1,
            $sformatf("epoch stepped from %0d to %0d", last_epoch, frame[216:213]));
      if (frame[216:213] != last_epoch)
        epoch_steps++;
    end
    last_epoch = frame[216:213];
    if (check_header) begin
      check(frame[218] == keys_open, "lock bit");
      check(frame[217] == retrain_req, "retrain bit");
      check(frame[216:213] == cur_epoch, $sformatf("epoch %0d, expected %0d", frame[216:213], cur_epoch));
    end
    count = $countones(mask);
    if (count == 0)
      idle_frames++;

    // Skip results that a reset was allowed to lose, then expect an exact match
    for (int i = 0; i < count; i++) begin
      r = frame[212 - 41*i -: 41];
      while (expect_index < next_seq && sent_lossy[expect_index] && tag_of(expect_index) != r.tag)
        expect_index++;
      checks++;
      if (expect_index >= next_seq)
        fail($sformatf("result with tag %0d was never sent", r.tag));
      else if (r !== sent[expect_index])
        fail($sformatf("result %0d: got %h, expected %h", expect_index, r, sent[expect_index]));
      else begin
        if (!sent_lossy[expect_index] && $time - sent_time[expect_index] > latency_max)
          latency_max = $time - sent_time[expect_index];
        expect_index++;
        delivered++;
      end
    end
  endtask

  // Time the queue head
  task automatic probe_queue();
    if (dut.read_empty)
      head_since = -1;
    else if (head_since < 0)
      head_since = cycle;
    if (dut.pop && !dut.read_empty) begin
      popped.push_back(head_since);
      head_since = -1;
    end
  endtask

  // Compare a frame's first word with the slot that it would have taken with no training
  task automatic time_frame();
    longint reached, gap;
    int     delay;
    if (popped.size() == 0) begin
      check(lossy, "a frame with results left the queue without a pop");
      return;
    end
    reached = popped.pop_front();
    gap     = cycle - reached - HEAD_TO_WORD;
    check(gap >= 0, $sformatf("frame out %0d words after reaching the queue head", cycle - reached));
    delay = int'(gap / 4) * 4;
    if (delay == 0)
      return;
    if (reached < reset_burst_end) begin
      if (delay > reset_burst_wait)
        reset_burst_wait = delay;
      return;
    end
    delayed_frames++;
    check(piece_start + PIECE_WORDS > reached, $sformatf("frame held %0d words with no training piece in its wait",
          delay));
    if (delay > worst_piece_delay)
      worst_piece_delay = delay;
    check(delay <= PIECE_WORDS - 1, $sformatf("result held %0d words behind training pieces", delay));
  endtask

  task automatic piece_ended();
    pieces++;
    burst_pieces++;
    if (burst_pieces == BURST_PIECES) begin
      bursts++;
      burst_pieces     = 0;
      last_burst_words = cycle - burst_start + 1;
      last_burst_split = burst_split;
      if (burst_split)
        split_bursts++;
    end
  endtask

  // Take one word at a frame or piece boundary, or inside one
  task automatic take_word(input logic [55:0] word);
    logic [223:0] frame;

    if (slot_word == 0) begin
      in_piece = (word == '1);
      if (in_piece) begin
        piece_start = cycle;
        if (burst_pieces == 0) begin
          burst_start = cycle;
          burst_split = 0;
        end
      end else begin
        if (burst_pieces != 0)
          burst_split = 1;
        if (word[55:51] != '0)
          time_frame();
      end
    end else if (word == '1) begin
      fail($sformatf("all-ones word at word %0d of a %s", slot_word, in_piece ? "piece" : "frame"));
      aligned = 0;
      return;
    end else if (in_piece && word != '0) begin
      fail($sformatf("piece word %0d is not zero", slot_word));
    end

    frame_words[slot_word % 4] = word;
    slot_word++;
    if (in_piece && slot_word == PIECE_WORDS) begin
      slot_word = 0;
      piece_ended();
    end else if (!in_piece && slot_word == 4) begin
      slot_word = 0;
      frame = {frame_words[0], frame_words[1], frame_words[2], frame_words[3]};
      check(frame[7:0] == reference_crc(frame[223:8]), $sformatf("frame CRC %h, expected %h",
            frame[7:0], reference_crc(frame[223:8])));
      take_frame(frame);
    end
  endtask

  // Learn the frame boundary from a whole burst of pieces back to back
  task automatic hunt(input logic [55:0] word);
    if (pattern_run > 0 && pattern_run < BURST_WORDS && word == ((pattern_run % PIECE_WORDS == 0) ? '1 : '0))
      pattern_run++;
    else
      pattern_run = (word == '1) ? 1 : 0;
    if (pattern_run == BURST_WORDS) begin
      aligned          = 1;
      slot_word        = 0;
      pieces          += BURST_PIECES;
      bursts++;
      burst_pieces     = 0;
      last_burst_split = 0;
      reset_burst_end  = cycle;
    end
  endtask

  always @(posedge tx_clk) begin
    cycle++;
    probe_queue();
    if (tx_rst) begin
      aligned      = 0;
      pattern_run  = 0;
      burst_pieces = 0;
      head_since   = -1;
      popped.delete();
    end else if (aligned)
      take_word(tx_word);
    else
      hunt(tx_word);
  end

  // Test steps

  task automatic cycles(input int count);
    repeat (count) @(posedge eng_clk);
  endtask

  task automatic words(input int count);
    repeat (count) @(posedge tx_clk);
  endtask

  task automatic wait_burst(input int bursts_before, input string why);
    int limit = 0;
    while (bursts == bursts_before && limit < 4000) begin
      @(posedge tx_clk);
      limit++;
    end
    check(bursts == bursts_before + 1, $sformatf("training burst after %s", why));
  endtask

  task automatic register_request();
    @(posedge reg_clk) train_request_reg <= 1;
    @(posedge reg_clk) train_request_reg <= 0;
  endtask

  initial begin
    int     bursts_before, steps_before, pulses_before, split_before;
    int     full_rate;
    longint asked_at;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("eng_half=%d", eng_half));
    $display("tb_result_asm: seed %0d, engine clock half period %0d ps", seed, eng_half);
    // Four sources per engine cycle make 120 million results per second at this rate
    full_rate = int'(120.0e6 * 2.0 * eng_half * 1.0e-12 * 100.0 / 4.0);
    void'($urandom(seed));
    lane_result = '0;
    sram_result = '0;

    // Leave reset and learn the frame boundary from the burst
    cycles(8);
    eng_rst = 0;
    tx_rst  = 0;
    wait_burst(0, "transmit reset");
    check(aligned, "frame boundary learned from the burst after reset");
    cycles(200);
    check(idle_frames > 10, "idle frames while empty");

    // Send light traffic in partial frames
    $display("  step: light traffic");
    rate = 10;
    cycles(3000);
    $display("  %0d frames, %0d results, worst latency %0d ns", frames, delivered, latency_max / 1000);

    // Run the full key rate with stale epochs
    $display("  step: full rate with stale epochs");
    rate       = 33;
    stale_rate = 10;
    cycles(5000);

    // Send bursts of four per cycle
    $display("  step: bursts of four results per cycle");
    for (int k = 0; k < 10; k++) begin
      rate = 100;
      cycles(30);
      rate = 15;
      cycles(300);
    end
    stale_rate = 0;
    rate       = 0;
    cycles(400);
    check(expect_index == next_seq, $sformatf("all results out, %0d of %0d", expect_index, next_seq));
    check(result_count == next_seq, $sformatf("result count %0d", result_count));
    check(dropped_count == expect_dropped, $sformatf("dropped count %0d, expected %0d", dropped_count, expect_dropped));
    check(no_route_count == expect_no_route, $sformatf("no-route count %0d, expected %0d", no_route_count, expect_no_route));
    check(left_seen[0] == sent_gen[0] && left_seen[1] == sent_gen[1],
          $sformatf("left by generation %0d/%0d, sent %0d/%0d", left_seen[0], left_seen[1], sent_gen[0], sent_gen[1]));
    $display("  %0d frames, %0d results, worst latency %0d ns", frames, delivered, latency_max / 1000);

    // Interleave pieces with frames at the full key rate
    $display("  step: far-end request at full key rate, %0d%% per source", full_rate);
    rate = full_rate;
    cycles(500);
    bursts_before = bursts;
    split_before  = split_bursts;
    @(posedge rx_clk) result_retrain_pulse <= 1;
    wait_burst(bursts_before, "far-end request");
    $display("  burst over %0d words, %s", last_burst_words,
             last_burst_split ? "frames between pieces" : "pieces back to back");
    words(1000);
    check(bursts == bursts_before + 1, "a held request gives one burst");
    result_retrain_pulse <= 0;
    cycles(500);

    // Ignore a new edge inside the guard, and take one after it
    $display("  step: request guard");
    bursts_before = bursts;
    @(posedge rx_clk) result_retrain_pulse <= 1;
    wait_burst(bursts_before, "second far-end request");
    words(40);
    result_retrain_pulse <= 0;
    words(40);
    result_retrain_pulse <= 1;
    words(600);
    check(bursts == bursts_before + 1, "an edge 80 words after a burst is ignored");
    result_retrain_pulse <= 0;
    words(20);
    result_retrain_pulse <= 1;
    wait_burst(bursts_before + 1, "an edge after the guard");
    result_retrain_pulse <= 0;
    cycles(500);

    // Train on the register request
    $display("  step: register request");
    bursts_before = bursts;
    register_request();
    wait_burst(bursts_before, "register request");
    cycles(1000);

    // A second register request during a burst gives another burst after it
    $display("  step: register request during a burst");
    bursts_before = bursts;
    register_request();
    fork
      wait (burst_pieces == BURST_PIECES - 2);
      words(4000);
    join_any
    disable fork;
    register_request();
    wait_burst(bursts_before, "the first register request");
    wait_burst(bursts_before + 1, "a register request during a burst");
    cycles(1000);
    check(split_bursts > split_before, $sformatf("%0d bursts split by frames at the full key rate",
          split_bursts - split_before));

    // On an idle link the pieces go back to back
    $display("  step: register request on an idle link");
    rate = 0;
    cycles(600);
    check(expect_index == next_seq, $sformatf("all results out after the bursts, %0d of %0d", expect_index, next_seq));
    bursts_before = bursts;
    register_request();
    wait_burst(bursts_before, "register request on an idle link");
    check(!last_burst_split, "burst on an idle link sent back to back");
    check(latency_max < 1000000, $sformatf("results held through bursts leave within 1 us, worst %0d ns",
          latency_max / 1000));
    $display("  worst latency through the bursts %0d ns, frame queue peak %0d of %0d", latency_max / 1000,
             most_frames, FRAMES);

    // The key receiver asks for training and gets no burst
    $display("  step: automatic burst");
    rate          = 15;
    check_header  = 0;
    bursts_before = bursts;
    @(posedge rx_clk) retrain_req <= 1;
    asked_at = cycle;
    wait_burst(bursts_before, "an unanswered key-link request");
    check(burst_start - asked_at >= 256, $sformatf("no automatic burst before 256 words, first piece after %0d",
          burst_start - asked_at));
    check(burst_start - asked_at <= 256 + 40, $sformatf("automatic burst soon after 256 words, first piece after %0d",
          burst_start - asked_at));
    wait_burst(bursts_before + 1, "a request still unanswered");
    retrain_req <= 0;
    cycles(20);
    check_header = 1;
    cycles(500);

    // Follow the receive FIFO and the engine in the header
    $display("  step: header fields");
    check_header = 0;
    keys_open    = 0;
    cur_epoch    = cur_epoch + 1;
    cycles(20);
    check_header = 1;
    cycles(500);
    keys_open    = 1;
    check_header = 0;
    cycles(20);
    check_header = 1;

    // Walk the sent epoch one step per frame
    $display("  step: epoch walk");
    rate = 0;
    cycles(20);
    check_header  = 0;
    steps_before  = epoch_steps;
    repeat (6) @(posedge eng_clk) cur_epoch <= cur_epoch + 4'd1;
    cycles(100);
    check(epoch_steps == steps_before + 6, $sformatf("six epoch steps sent, saw %0d", epoch_steps - steps_before));
    check(last_epoch == cur_epoch, "sent epoch reaches the engine epoch");
    check_header = 1;

    // Reset the transmit side alone, then the engine side alone, in mid traffic
    $display("  step: transmit reset in traffic");
    rate   = 30;
    cycles(500);
    lossy  = 1;
    cycles(100);
    bursts_before = bursts;
    pulses_before = reset_pulses;
    @(posedge tx_clk) tx_rst <= 1;
    words(3);
    tx_rst <= 0;
    cycles(20);
    lossy = 0;
    wait_burst(bursts_before, "transmit reset in traffic");
    check(reset_pulses == pulses_before + 1, $sformatf("one transmit reset report, saw %0d",
          reset_pulses - pulses_before));
    cycles(2000);

    $display("  step: engine reset in traffic");
    lossy = 1;
    cycles(100);
    pulses_before = reset_pulses;
    @(posedge eng_clk) eng_rst <= 1;
    @(posedge eng_clk) eng_rst <= 0;
    cycles(60);
    lossy = 0;
    cycles(2000);
    check(reset_pulses == pulses_before, "no transmit reset report after an engine reset");
    rate = 0;
    cycles(400);
    check(expect_index == next_seq, $sformatf("all results out, %0d of %0d", expect_index, next_seq));
    check(delayed_frames > 0, "some frame waited behind a training piece");

    $display("tb_result_asm: %0d results sent, %0d delivered, %0d frames, %0d idle, %0d pieces, %0d bursts, %0d split",
             next_seq, delivered, frames, idle_frames, pieces, bursts, split_bursts);
    $display("tb_result_asm: %0d frames held by a piece, worst %0d words, worst %0d words behind a reset burst",
             delayed_frames, worst_piece_delay, reset_burst_wait);
    $display("tb_result_asm: worst result latency %0d ns, frame queue peak %0d of %0d", latency_max / 1000,
             most_frames, FRAMES);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule

// Result link monitor

`timescale 1ps / 1ps

module tb_result_monitor
  import tb_pkg::*;
(
  input  logic        res_clk,
  input  logic [13:0] res_data,
  output logic        retrain_request,
  output logic        result_retrain,
  output logic        unlocked
);

  // Sample a quarter bit after each clock edge. That point lies inside the data
  // eye whether the transmitter centres its clock on the data or aligns it to
  // the data transitions.
  localparam int SAMPLE_DELAY_PS = 500;

  localparam int PIECE_WORDS  = 8;
  localparam int BURST_PIECES = 8;
  localparam int BURST_WORDS  = PIECE_WORDS * BURST_PIECES;

  // Each lane carries 4 bits of a word, so a piece is 32 bits on every lane
  localparam logic [31:0] PIECE_BITS = {4'b1111, 28'd0};

  // piece search and word alignment
  logic [31:0] history [0:13];
  longint      bit_number = 0;
  int          pieces_in_phase [0:15];
  bit          aligned = 0;
  int          bit_index = 0;
  logic [55:0] word;
  realtime     word_start;

  // frame and piece boundaries
  bit          frame_locked = 0;
  int          slot_word = 0;
  bit          in_piece = 0;
  logic [55:0] slot [0:3];
  realtime     slot_start;
  int          bad_run = 0;
  int          words_unlocked = 0;
  int          burst_pieces = 0;

  // CRC errors are expected while the bench disturbs the link
  realtime     disturbed_until = 0;
  int          raw_bits = 0;

  // +spoil_frame=N flips one bit of the Nth locked frame, to show that the
  // frame CRC check fails
  int          spoil_frame = -1;
  int          locked_frames = 0;
  initial void'($value$plusargs("spoil_frame=%d", spoil_frame));

  // +stray_word=N turns the third word of the Nth locked frame into all ones,
  // to show that the boundary check fails
  int          stray_word = -1;
  initial void'($value$plusargs("stray_word=%d", stray_word));

  // +port_trace=FILE writes every good frame that differs from the one
  // before it, and every register read, so that two runs can be compared
  int           trace_file = 0;
  logic [215:0] trace_last = '0;
  initial begin
    string name;
    if ($value$plusargs("port_trace=%s", name)) trace_file = $fopen(name, "w");
  end

  // statistics
  int      training_bursts = 0;
  int      training_pieces = 0;
  int      finished_bursts = 0;
  realtime last_piece_time = 0;
  int      frames = 0;
  int      crc_errors = 0;
  int      results = 0;
  int      stray_ones = 0;

  // The receiver counts as unlocked without word alignment, or after 32
  // words outside a burst without frame lock. A result-link burst on its own
  // therefore starts no key-link burst.
  assign unlocked = !aligned || (!frame_locked && words_unlocked > 32);

  initial begin
    retrain_request = 0;
    result_retrain = 0;
    for (int lane = 0; lane < 14; lane++) history[lane] = '0;
    forget_pieces();
  end

  task automatic forget_pieces();
    for (int phase = 0; phase < 16; phase++) pieces_in_phase[phase] = 0;
  endtask

  function automatic bit disturbed();
    return $realtime <= disturbed_until;
  endfunction

  // hand one good frame to the scoreboard
  task automatic decode(input logic [223:0] frame, input realtime start);
    logic [4:0] mask;
    logic [40:0] result;
    bit gap;

    frames++;
    if (trace_file != 0 && frame[223:8] !== trace_last) begin
      $fdisplay(trace_file, "%0t F %h", $time, frame[223:8]);
      trace_last = frame[223:8];
    end
    mask = frame[223:219];
    retrain_request = frame[217];
    tb_top.sb.note_frame(frame[218], frame[217], frame[216:213], start);

    gap = 0;
    for (int slot_index = 0; slot_index < 5; slot_index++) begin
      if (!mask[slot_index]) begin
        gap = 1;
      end else begin
        if (gap) tb_top.sb.fail($sformatf("result frame mask %05b does not fill from result 0", mask));
        result = frame[212 - 41 * slot_index -: 41];
        results++;
        tb_top.sb.note_result(result, start);
      end
    end
  endtask

  task automatic lose_frame_lock(input string why);
    frame_locked = 0;
    words_unlocked = 0;
    forget_pieces();
    $display("[%0t ps] result monitor: frame lock lost, %s", $time, why);
  endtask

  // Count a burst at its first piece
  task automatic piece_started();
    training_pieces++;
    if (burst_pieces == 0) training_bursts++;
    burst_pieces = (burst_pieces + 1) % BURST_PIECES;
    if (burst_pieces == 0) begin
      finished_bursts++;
      last_piece_time = $realtime;
    end
  endtask

  // Check a frame at its last word, and decode it when its CRC holds
  task automatic frame_ended();
    logic [223:0] frame;
    frame = {slot[0], slot[1], slot[2], slot[3]};
    locked_frames++;
    if (locked_frames == spoil_frame) frame[100] = ~frame[100];
    if (frame[7:0] === frame_crc(frame)) begin
      bad_run = 0;
      decode(frame, slot_start);
    end else begin
      crc_errors++;
      bad_run++;
      if (!disturbed()) tb_top.sb.fail("result frame CRC error");
      if (bad_run >= 2) lose_frame_lock("two CRC errors");
    end
  endtask

  // Follow frames and training pieces while locked. A piece is an all-ones
  // word at a frame boundary and the seven all-zero words behind it.
  task automatic take_slot_word(input logic [55:0] value, input realtime start);
    if (slot_word == 0) begin
      in_piece = (value == '1);
      slot_start = start;
      if (in_piece) piece_started();
    end else if (value == '1) begin
      stray_ones++;
      if (!disturbed())
        tb_top.sb.fail($sformatf("all-ones word at word %0d of a %s", slot_word, in_piece ? "piece" : "frame"));
      lose_frame_lock("all-ones word off a frame boundary");
      return;
    end else if (in_piece && value != '0) begin
      if (!disturbed()) tb_top.sb.fail($sformatf("training piece word %0d is not zero", slot_word));
      lose_frame_lock("broken training piece");
      return;
    end

    slot[slot_word % 4] = value;
    slot_word++;
    if (in_piece && slot_word == PIECE_WORDS) begin
      slot_word = 0;
    end else if (!in_piece && slot_word == 4) begin
      slot_word = 0;
      frame_ended();
    end
  endtask

  task automatic take_word(input logic [55:0] value, input realtime start);
    if (frame_locked) begin
      if (!in_piece && slot_word == 2 && locked_frames + 1 == stray_word) begin
        value = '1;
        stray_word = -1;
      end
      take_slot_word(value, start);
      return;
    end
    count_unlocked();
    if (value == '1) begin
      words_unlocked = 0;
      result_retrain = 0;
    end
  endtask

  // Ask for result-link training after 256 words without lock. The request
  // is dropped for 16 words in every 512 so that each retry is a new edge.
  task automatic count_unlocked();
    words_unlocked++;
    result_retrain = words_unlocked >= 256 && (words_unlocked % 512) >= 16;
  endtask

  // Take word and frame alignment from the eight pieces of a burst, back to
  // back or with frames between them. Pieces start on frame boundaries, so
  // they end in one phase of the 16 bits of a frame on each lane. No frame
  // word is all ones, so no frame data ends a piece in a phase of whole
  // words.
  task automatic piece_found();
    int phase;
    phase = int'(bit_number % 16);
    pieces_in_phase[phase]++;
    if (pieces_in_phase[phase] < BURST_PIECES) return;
    if (!aligned || bit_index != 0) $display("[%0t ps] result monitor: word alignment from a training burst", $time);
    $display("[%0t ps] result monitor: frame lock", $time);
    aligned = 1;
    bit_index = 0;
    frame_locked = 1;
    slot_word = 0;
    in_piece = 1;
    bad_run = 0;
    words_unlocked = 0;
    result_retrain = 0;
    burst_pieces = 0;
    training_pieces += BURST_PIECES;
    training_bursts++;
    forget_pieces();
  endtask

  // lose word alignment, as after a fault on the result lanes
  task automatic drop_alignment(input real settle_ps);
    aligned = 0;
    frame_locked = 0;
    words_unlocked = 0;
    disturbed_until = $realtime + settle_ps;
    forget_pieces();
    $display("[%0t ps] result monitor: word alignment dropped", $time);
  endtask

  // sampler
  always @(posedge res_clk or negedge res_clk) begin
    bit piece_seen;
    #(SAMPLE_DELAY_PS);
    bit_number++;
    piece_seen = 1;
    for (int lane = 0; lane < 14; lane++) begin
      history[lane] = {history[lane][30:0], res_data[lane] === 1'b1};
      if (history[lane] != PIECE_BITS) piece_seen = 0;
    end

    if (aligned) begin
      if (bit_index == 0) word_start = $realtime - SAMPLE_DELAY_PS;
      for (int lane = 0; lane < 14; lane++) word[4 * lane + 3 - bit_index] = res_data[lane];
      if (bit_index == 3) take_word(word, word_start);
      bit_index = (bit_index + 1) % 4;
    end else begin
      raw_bits++;
      if (raw_bits % 4 == 0) count_unlocked();
    end

    if (piece_seen && !frame_locked) piece_found();
  end

  // Training delay of queued results
  // The delay is measured at the transmitter's word register against the
  // transmit side of the frame queue, because the far end cannot see when a
  // frame became ready. A frame waits at least HEAD_TO_WORD words from
  // reaching the queue head to its first word, and then for the next frame
  // boundary. Any further wait is the delay that training pieces caused, and
  // it must stay within the 7 words that follow the piece's first word. The
  // burst after a transmit reset is sent whole and is not counted.
`ifndef KP_NETLIST
  localparam int HEAD_TO_WORD = 3;
  localparam int TIMES = 128;

  longint cycle = 0;
  longint head_since = -1;
  longint popped_at [0:TIMES-1];
  int     popped_head = 0, popped_tail = 0;
  longint boundary = -1;
  longint piece_start = -1;
  longint reset_burst_end = 0;
  int     delayed_frames = 0;
  int     worst_delay = 0;
  int     worst_reset_wait = 0;

  task automatic time_frame();
    longint reached, gap;
    int     delay;
    if (popped_head == popped_tail) return;
    reached = popped_at[popped_head % TIMES];
    popped_head++;
    gap = cycle - reached - HEAD_TO_WORD;
    if (gap < 0) begin
      tb_top.sb.fail($sformatf("result frame sent %0d words after reaching the queue head", cycle - reached));
      return;
    end
    delay = int'(gap / 4) * 4;
    if (delay == 0) return;
    if (reached < reset_burst_end) begin
      if (delay > worst_reset_wait) worst_reset_wait = delay;
      return;
    end
    delayed_frames++;
    if (piece_start < 0 || piece_start + PIECE_WORDS <= reached)
      tb_top.sb.fail($sformatf("result frame held %0d words with no training piece in its wait", delay));
    if (delay > worst_delay) begin
      worst_delay = delay;
      $display("[%0t ps] result monitor: results waited %0d words behind a training piece", $time, delay);
    end
    if (delay > PIECE_WORDS - 1)
      tb_top.sb.fail($sformatf("results waited %0d words behind training pieces", delay));
  endtask

  always @(posedge tb_top.dut.tx_clk) begin
    cycle++;

    // time the queue head
    if (tb_top.dut.result_asm.read_empty)
      head_since = -1;
    else if (head_since < 0)
      head_since = cycle;
    if (tb_top.dut.result_asm.pop && !tb_top.dut.result_asm.read_empty) begin
      popped_at[popped_tail % TIMES] = head_since;
      popped_tail++;
      head_since = -1;
    end

    // follow the transmitter's frame boundaries
    if (tb_top.dut.result_asm.tx_rst) begin
      head_since = -1;
      popped_head = popped_tail;
      boundary = -1;
      reset_burst_end = cycle + BURST_WORDS + 1;
    end else if (tb_top.dut.tx_word == '1) begin
      boundary = cycle;
      piece_start = cycle;
    end else if (boundary >= 0 && (cycle - boundary) % 4 == 0 && cycle - piece_start >= PIECE_WORDS
                 && tb_top.dut.tx_word[55:51] != '0) begin
      time_frame();
    end
  end

  final
    $display("result monitor: %0d training pieces, %0d stray all-ones words, %0d frames held by a piece, worst %0d words (limit %0d), %0d words behind a reset burst",
             training_pieces, stray_ones, delayed_frames, worst_delay, PIECE_WORDS - 1, worst_reset_wait);
`endif

endmodule

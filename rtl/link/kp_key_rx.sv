// Key link receiver

module kp_key_rx
  import kp_pkg::*;
#(
  parameter int LOSS_FAILURES = 4,
  parameter int LOSS_WINDOW   = 1024
) (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [79:0] lane_bits,
  output logic        fifo_rst_req,
  input  logic        fifo_ready,
  output logic        fifo_wr_en,
  output logic [71:0] fifo_wr_data,
  output logic [1:0]  link_state,
  output logic        retrain_req,
  output logic        crc_error_pulse,
  output logic        lock_lost_pulse,
  output logic        result_retrain_pulse,
  output logic [15:0] crc_error_count,
  output logic [15:0] lock_loss_count
);

  localparam int LANES = 20;

  localparam logic [1:0] UNTRAINED = 2'd0;
  localparam logic [1:0] HUNTING   = 2'd1;
  localparam logic [1:0] LOCKED    = 2'd2;

  // Input register
  logic [79:0] current, previous;

  always_ff @(posedge rx_clk) begin
    current  <= lane_bits;
    previous <= current;
  end

  // Training detection and lane alignment

  logic [LANES-1:0]           lane_trained;
  logic [3:0][LANES-1:0]      lane_youngest, lane_in_reach;
  logic [LANES-1:0][3:0]      lane_nibble;
  logic                       all_trained;
  logic [3:0]                 youngest_seen, all_in_reach;
  logic                       capture;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0]      window;
    logic [3:0]      fresh;
    logic [3:0]      hit;
    logic [1:0]      hit_slip;
    logic [2:0]      hit_ones;
    logic            event_q;
    logic [1:0]      slip_q, last_slip;
    logic [2:0]      ones_q;
    logic [2:0]      age;
    logic [3:0]      ones_total;
    logic [1:0]      good_periods;
    logic [4:0]      bit_age;
    logic [3:0]      youngest_mark, reach_mark;
    logic [2:0]      marked_age, tested_age;
    logic [1:0]      marked_slip, tested_slip;
    logic [1:0]      slip;
    logic [2:0]      delay;
    logic [4:0][3:0] delay_line;
    logic [3:0]      nibble;

    assign fresh  = current[4*lane +: 4];
    assign window = {previous[4*lane +: 4], fresh};

    // Find the run of four ones, slip counted in bits after the earlier nibble
    always_comb begin
      hit_slip = 2'd0;
      for (int s = 0; s < 4; s++) begin
        hit[s] = (window[(4 - s) +: 4] == 4'hF);
        if (hit[s])
          hit_slip = 2'(s);
      end
    end

    assign hit_ones = 3'(fresh[0]) + 3'(fresh[1]) + 3'(fresh[2]) + 3'(fresh[3]);

    always_ff @(posedge rx_clk) begin
      event_q <= |hit;
      slip_q  <= hit_slip;
      ones_q  <= hit_ones;
    end

    // Check the training period: one run every eight words at the same slip and no other ones
    always_ff @(posedge rx_clk) begin
      if (rx_rst) begin
        age          <= 3'd7;
        ones_total   <= 4'd15;
        good_periods <= 2'd0;
        last_slip    <= 2'd0;
      end else if (event_q) begin
        if (age == 3'd7 && slip_q == last_slip && ones_total + 4'(ones_q) == 4'd4)
          good_periods <= good_periods + ((good_periods != 2'd3) ? 2'd1 : 2'd0);
        else
          good_periods <= 2'd0;
        age        <= 3'd0;
        ones_total <= 4'd0;
        last_slip  <= slip_q;
      end else begin
        if (age != 3'd7)
          age <= age + 3'd1;
        if (ones_total < 4'd8)
          ones_total <= ones_total + 4'(ones_q);
      end
    end

    assign lane_trained[lane] = (good_periods >= 2'd2);

    // Bits since the last run started, counted as if this lane had slip 3. A lane that lags
    // another by n bit times reads n fewer.
    assign bit_age = {age, ~last_slip};

    // Test the lane against each possible slip of the youngest lane
    always_ff @(posedge rx_clk)
      for (int s = 0; s < 4; s++) begin
        youngest_mark[s] <= (age == 3'd0) && (last_slip == 2'(s));
        reach_mark[s]    <= (bit_age <= 5'(18 - s));
      end

    for (genvar s = 0; s < 4; s++) begin : g_slip
      assign lane_youngest[s][lane] = youngest_mark[s];
      assign lane_in_reach[s][lane] = reach_mark[s];
    end

    // Hold the tested age and slip for the two registered stages of the capture
    always_ff @(posedge rx_clk) begin
      marked_age  <= age;
      marked_slip <= last_slip;
      tested_age  <= marked_age;
      tested_slip <= marked_slip;
    end

    // Keep slip and delay until the next training burst
    always_ff @(posedge rx_clk) begin
      if (rx_rst) begin
        slip  <= 2'd0;
        delay <= 3'd0;
      end else if (capture) begin
        slip  <= tested_slip;
        delay <= tested_age;
      end
    end

    // Slip the bits, then hold back the early lanes
    always_ff @(posedge rx_clk) begin
      delay_line[0] <= window[3'd4 - {1'b0, slip} +: 4];
      for (int d = 1; d < 5; d++)
        delay_line[d] <= delay_line[d-1];
      nibble <= delay_line[delay];
    end

    assign lane_nibble[lane] = nibble;
  end

  // Line up on the youngest lane
  // Capture when the youngest lane has just seen its run and every other lane saw its own at
  // most 15 bit times before. Each lane's age is then its delay in words (0 to 4). The runs
  // repeat every 32 bit times, so a spread of 16 or more would be ambiguous.
  always_ff @(posedge rx_clk) begin
    all_trained <= &lane_trained;
    for (int s = 0; s < 4; s++) begin
      youngest_seen[s] <= |lane_youngest[s];
      all_in_reach[s]  <= &lane_in_reach[s];
    end
  end

  // Judge by the largest slip among the lanes at age zero
  always_comb begin
    capture = 1'b0;
    for (int s = 0; s < 4; s++)
      if (youngest_seen[s])
        capture = all_in_reach[s];
    capture = capture && all_trained && !rx_rst;
  end

  // Word check

  logic [79:0] word;
  logic [7:0]  word_crc;
  logic        word_good, word_ones, word_zeros;
  logic [71:0] word_body;

  assign word = lane_nibble;

  kp_link_crc #(.WIDTH(72)) u_crc (.data(word[79:8]), .crc(word_crc));

  always_ff @(posedge rx_clk) begin
    word_body  <= word[79:8];
    word_good  <= (word_crc == word[7:0]);
    word_ones  <= (word == '1);
    word_zeros <= (word == '0);
  end

  // Burst pattern
  // An all-zero or all-ones word counts as training only where a burst puts it. A burst opens
  // on an all-ones word that follows a word of any other kind, so lanes stuck at one open at
  // most one burst, which their second word breaks.

  localparam int BURST_WORDS = 128;

  logic       word_training, pattern_ok, training_word, word_accept;
  logic       burst_open, burst_armed;
  logic [6:0] burst_index;

  assign word_training = word_ones || word_zeros;
  assign pattern_ok    = burst_open ? (word_ones == (burst_index[2:0] == 3'd0))
                                    : (word_ones && burst_armed);
  assign training_word = word_training && pattern_ok;
  assign word_accept   = word_good && !word_training;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      burst_open  <= 1'b0;
      burst_armed <= 1'b1;
      burst_index <= 7'd0;
    end else if (!word_training) begin
      burst_open  <= 1'b0;
      burst_armed <= 1'b1;
    end else if (pattern_ok) begin
      burst_open  <= !burst_open || burst_index != 7'(BURST_WORDS - 1);
      burst_armed <= 1'b0;
      burst_index <= burst_open ? burst_index + 7'd1 : 7'd1;
    end else begin
      burst_open  <= 1'b0;
      burst_armed <= 1'b0;
    end
  end

  // Lock state

  localparam int AGE_BITS     = $clog2(LOSS_WINDOW + 1);
  localparam int HUNT_LIMIT   = 64;
  localparam int REPEAT_WORDS = 512;
  localparam int REPEAT_GAP   = 16;
  localparam int ASK_WORDS    = 256;
  localparam int BURST_GAP    = 160;

  logic [1:0]                             state;
  logic [2:0]                             good_run;
  logic [6:0]                             hunt_words;
  logic [LOSS_FAILURES-2:0][AGE_BITS-1:0] fail_age, fail_aged;
  logic                                   last_first;
  logic                                   capture_seen;
  logic [1:0]                             word_type;
  logic                                   far_retrain;
  logic [1:0]                             far_hold;
  logic                                   request_wanted;
  logic [8:0]                             ask_left;
  logic [7:0]                             burst_quiet;
  logic                                   burst_arrived;

  assign word_type      = word_body[71:70];
  assign request_wanted = (state != LOCKED) && (hunt_words == 7'(HUNT_LIMIT));

  // A failure entry reads the number of words since it happened, and LOSS_WINDOW means long ago
  always_comb
    for (int k = 0; k < LOSS_FAILURES - 1; k++)
      fail_aged[k] = (fail_age[k] == AGE_BITS'(LOSS_WINDOW)) ? fail_age[k] : fail_age[k] + 1'b1;

  // Take the first capture after a quiet spell as the arrival of a burst. Captures repeat every
  // eight words while a burst lasts, and stuck or inverted lanes never train, so no fault of
  // the lanes can fake one.
  assign burst_arrived = capture_seen && (burst_quiet == 8'd0);

  always_ff @(posedge rx_clk) begin
    fifo_wr_en      <= 1'b0;
    crc_error_pulse <= 1'b0;
    lock_lost_pulse <= 1'b0;

    if (rx_rst) begin
      state           <= UNTRAINED;
      good_run        <= 3'd0;
      hunt_words      <= 7'(HUNT_LIMIT);
      fail_age        <= {(LOSS_FAILURES - 1){AGE_BITS'(LOSS_WINDOW)}};
      last_first      <= 1'b0;
      capture_seen    <= 1'b0;
      far_retrain     <= 1'b0;
      far_hold        <= 2'd0;
      ask_left        <= 9'(ASK_WORDS);
      burst_quiet     <= 8'd0;
      // Count a reset that breaks a locked link as a loss of lock
      lock_lost_pulse <= (state == LOCKED);
    end else begin
      capture_seen <= capture;

      // Age the recent CRC failures
      fail_age <= fail_aged;

      if (capture_seen) begin
        // Start hunting on every fresh alignment
        state      <= HUNTING;
        good_run   <= 3'd0;
        hunt_words <= 7'd0;
      end else if (training_word) begin
        // Restart the hunting count on every training word
        good_run   <= 3'd0;
        hunt_words <= 7'd0;
      end else begin
        if (state != LOCKED && hunt_words != 7'(HUNT_LIMIT))
          hunt_words <= hunt_words + 7'd1;

        case (state)
          HUNTING: begin
            if (!word_accept)
              good_run <= 3'd0;
            else if (good_run == 3'd3) begin
              state      <= LOCKED;
              good_run   <= 3'd0;
              fail_age   <= {(LOSS_FAILURES - 1){AGE_BITS'(LOSS_WINDOW)}};
              last_first <= 1'b0;
            end else
              good_run <= good_run + 3'd1;
          end

          LOCKED: begin
            if (!word_accept) begin
              // Write a reject marker so that the engine side moves to a new key epoch
              fifo_wr_en      <= fifo_ready;
              crc_error_pulse <= 1'b1;
              last_first      <= 1'b0;
              fail_age        <= {fail_aged[LOSS_FAILURES-3:0], AGE_BITS'(1)};
              if (fail_age[LOSS_FAILURES-2] < AGE_BITS'(LOSS_WINDOW)) begin
                state           <= HUNTING;
                hunt_words      <= 7'd0;
                lock_lost_pulse <= 1'b1;
              end
            end else if (word_type == KW_IDLE) begin
              last_first  <= 1'b0;
              far_retrain <= word_body[0];
            end else begin
              // Drop a second IPv6 word whose first word was not taken
              fifo_wr_en <= fifo_ready && (word_type != KW_V6_SECOND || last_first);
              last_first <= (word_type == KW_V6_FIRST);
            end
          end

          default: ;
        endcase
      end

      // Track bursts
      if (capture_seen)
        burst_quiet <= 8'(BURST_GAP);
      else if (burst_quiet != 8'd0)
        burst_quiet <= burst_quiet - 8'd1;

      // A burst that arrives while the request is raised, or up to ASK_WORDS words after it
      // was last raised, answers it. The far end may take that long to answer, and lock can
      // return on data words meanwhile.
      if (burst_arrived)
        ask_left <= 9'd0;
      else if (request_wanted)
        ask_left <= 9'(ASK_WORDS);
      else if (ask_left != 9'd0)
        ask_left <= ask_left - 9'd1;

      // Any other burst means that the far end's result receiver is unlocked, and at full key
      // rate no idle word carries its request. Read the burst as that request, held low for
      // three words first so that the transmitter sees a fresh edge.
      if (burst_arrived && ask_left == 9'd0) begin
        far_retrain <= 1'b0;
        far_hold    <= 2'd3;
      end else if (far_hold != 2'd0) begin
        far_hold <= far_hold - 2'd1;
        if (far_hold == 2'd1)
          far_retrain <= 1'b1;
      end
    end
  end

  always_ff @(posedge rx_clk)
    fifo_wr_data <= word_accept ? word_body : {KW_IDLE, 70'd0};

  assign result_retrain_pulse = far_retrain;

  // Retrain request
  // The far end answers only a rising edge and ignores one that comes soon after its own
  // burst, so a request that goes unanswered is dropped for REPEAT_GAP words and raised again.

  logic       retrain_q;
  logic [9:0] request_words;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      fifo_rst_req  <= 1'b1;
      retrain_q     <= 1'b1;
      request_words <= 10'd0;
    end else begin
      fifo_rst_req <= (state != LOCKED);
      if (!request_wanted) begin
        retrain_q     <= 1'b0;
        request_words <= 10'd0;
      end else begin
        retrain_q     <= (request_words < 10'(REPEAT_WORDS));
        request_words <= (request_words == 10'(REPEAT_WORDS + REPEAT_GAP - 1)) ? 10'd0
                       : request_words + 10'd1;
      end
    end
  end

  // Force the crossing levels while in reset. The reset is asserted at once when the key clock
  // stops, and nothing here is clocked until it returns.
  assign link_state  = rx_rst ? UNTRAINED : state;
  assign retrain_req = rx_rst || retrain_q;

  // Error counts for the register domain
  // They are never reset, so that the host can take differences across a receive reset, and
  // start from their configuration value instead.

  /* verilator lint_off PROCASSINIT */
  logic [15:0] crc_errors = '0, lock_losses = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk) begin
    if (crc_error_pulse)
      crc_errors <= crc_errors + 16'd1;
    if (lock_lost_pulse)
      lock_losses <= lock_losses + 16'd1;
  end

  assign crc_error_count = crc_errors;
  assign lock_loss_count = lock_losses;

endmodule

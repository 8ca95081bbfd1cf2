// Receive FIFO

module kp_rx_fifo #(
  parameter int DEPTH_LOG2    = 7,
  parameter int CLOCK_TIMEOUT = 16
) (
  input  logic             rx_clk,
  input  logic             rx_rst,
  output logic             rx_ready,
  input  logic             wr_en,
  input  logic [71:0]      wr_data,
  output logic             wr_full,
  input  logic             eng_clk,
  input  logic             eng_rst,
  output logic             eng_ready,
  output logic [3:0]       rd_valid,
  output logic [3:0][71:0] rd_word,
  input  logic [3:0]       rd_take,
  output logic             rd_flush,
  input  logic             link_locked,
  output logic             keys_open
);

  // Words go round four banks so that the engine side can take two IPv6 requests in one cycle.
  localparam int BANK_LOG2 = DEPTH_LOG2 - 2;

  logic [3:0]       write_bank;
  logic [1:0]       read_bank;
  logic             overflow, reset_held;
  logic [3:0]       bank_wr_ready, bank_full, bank_push;
  logic [71:0]      push_data;
  logic [3:0]       bank_rd_ready, bank_empty, bank_pop, bank_load;
  logic [3:0][71:0] bank_data;
  logic [3:0]       held_valid;
  logic [3:0][71:0] held_word;
  logic             clock_lost;

  // Banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    /* verilator lint_off PINCONNECTEMPTY */
    kp_cdc_fifo #(.WIDTH(72), .DEPTH_LOG2(BANK_LOG2)) u_bank (
      .wr_clk        (rx_clk),
      .wr_rst        (reset_held || overflow),
      .wr_ready      (bank_wr_ready[b]),
      .wr_en         (bank_push[b]),
      .wr_data       (push_data),
      .wr_full       (bank_full[b]),
      .wr_free       (),
      .rd_clk        (eng_clk),
      .rd_rst        (eng_rst),
      .rd_ready      (bank_rd_ready[b]),
      .rd_en         (bank_load[b]),
      .rd_data       (bank_data[b]),
      .rd_empty      (bank_empty[b]),
      .rd_reset_seen ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Write side
  // Each word is registered with a one-hot push on its way into the banks, so the bank write
  // enables start from flops. The word goes to the bank after the one that took the word
  // before, which was therefore last written at least four cycles back and already shows its
  // full flag. A bank that leaves its ready state in the push cycle refuses the word, and the
  // reset that caused this flushes the whole FIFO.
  logic take;

  assign rx_ready = &bank_wr_ready && !rx_rst;
  assign wr_full  = rx_ready && |(bank_full & write_bank);
  assign take     = wr_en && rx_ready && !wr_full;

  always_ff @(posedge rx_clk) begin
    bank_push <= take ? write_bank : 4'b0000;
    push_data <= wr_data;

    if (!rx_ready)
      write_bank <= 4'b0001;
    else if (take)
      write_bank <= {write_bank[2:0], write_bank[3]};
  end

  // Bank write reset
  // A word that finds the FIFO full would be lost without trace, so it flushes the whole FIFO
  // instead. The flush ends in rd_flush, which advances the key epoch. The banks take rx_rst
  // through a register to keep it off the RAM write enables, and rx_ready drops with rx_rst
  // itself, so no word is taken in the cycle between.
  always_ff @(posedge rx_clk) begin
    reset_held <= rx_rst;
    overflow   <= wr_en && wr_full;
  end

  // Output registers
  // Each bank shows its head word from a register, so that the parser starts from flops and
  // not from the LUT-RAM read behind the read pointer. A spare register behind the head is
  // filled whenever it is free, so the bank read is decided from flops alone and the pop,
  // which comes late in the cycle, only moves words between the two registers. A bank still
  // gives one word per cycle.
  logic [3:0]       spare_valid;
  logic [3:0][71:0] spare_word;
  logic [3:0]       arrived;

  for (genvar b = 0; b < 4; b++) begin : g_held
    assign bank_load[b] = !spare_valid[b];
    assign arrived[b]   = !spare_valid[b] && !bank_empty[b];

    always_ff @(posedge eng_clk) begin
      if (!bank_rd_ready[b]) begin
        held_valid[b]  <= 1'b0;
        spare_valid[b] <= 1'b0;
      end else if (!held_valid[b] || bank_pop[b]) begin
        held_valid[b]  <= spare_valid[b] || arrived[b];
        spare_valid[b] <= 1'b0;
      end else if (arrived[b]) begin
        spare_valid[b] <= 1'b1;
      end

      if (!held_valid[b] || bank_pop[b])
        held_word[b] <= spare_valid[b] ? spare_word[b] : bank_data[b];
      if (!spare_valid[b])
        spare_word[b] <= bank_data[b];
    end
  end

  // Read side
  // A bank counts only while every bank before it in read order holds a word, because the
  // pointer crossings of the banks are not aligned.

  logic [3:0] ready_in_order;
  logic [1:0] popped;
  logic       banks_ready;

  assign eng_ready = &bank_rd_ready;

  // Take the banks' ready a cycle late, to keep the read-side resets off the pop loop. A bank that
  // enters reset may then give up its held words in that cycle, and the flush that follows
  // advances the key epoch over them. Reads also stop while the key clock is lost. The receive
  // reset copies are stale at the first rx_clk edge after the clock returns, so a word held in
  // the write path can still be written then, and it must stay unread until the reset that
  // follows clears the banks.
  always_ff @(posedge eng_clk)
    banks_ready <= eng_ready && !clock_lost;

  // Show and take words by mask in read order, so that neither side counts them on the pop loop
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ready_in_order[j] = banks_ready && held_valid[2'(read_bank + 2'(j))];
      if (j > 0) ready_in_order[j] = ready_in_order[j] && ready_in_order[j-1];
      rd_word[j] = held_word[2'(read_bank + 2'(j))];
    end
  end

  assign rd_valid = ready_in_order;

  // Pop the banks of the taken words
  always_comb begin
    bank_pop = 4'b0000;
    popped   = 2'd0;
    for (int j = 0; j < 4; j++) begin
      bank_pop[2'(read_bank + 2'(j))] = rd_take[j] && ready_in_order[j];
      popped = popped + 2'(rd_take[j] && ready_in_order[j]);
    end
  end

  always_ff @(posedge eng_clk) begin
    if (!eng_ready)
      read_bank <= 2'd0;
    else
      read_bank <= read_bank + popped[1:0];
  end

  // Key clock watch
  // A stopped key clock freezes the write side, so the reset handshake cannot start until it
  // returns. A beat from rx_clk lets this side see the loss at once. The timeout (178 ns at
  // 90 MHz, 222 ns at 72 MHz) is above the 120 ns stop of the edge clock alignment and well
  // below the 320 ns after which the reset controller reports the key clock lost, so every stop
  // that resets the receive domain also stops the reads. The beat must change four times before
  // the clock counts as back, by which time the write side has started its reset handshake.

  /* verilator lint_off PROCASSINIT */
  logic [2:0] rx_beat = '0;
  /* verilator lint_on PROCASSINIT */
  logic       beat_seen, beat_before;
  logic [5:0] silent;
  logic [2:0] beats;

  always_ff @(posedge rx_clk)
    rx_beat <= rx_beat + 3'd1;

  kp_sync #(.WIDTH(1)) u_beat_sync (.clk(eng_clk), .d(rx_beat[2]), .q(beat_seen));

  always_ff @(posedge eng_clk) begin
    beat_before <= beat_seen;
    if (eng_rst) begin
      silent     <= 6'd0;
      beats      <= 3'd0;
      clock_lost <= 1'b0;
    end else if (beat_seen != beat_before) begin
      silent <= 6'd0;
      if (beats != 3'd4)
        beats <= beats + 3'd1;
      else
        clock_lost <= 1'b0;
    end else if (silent != 6'(CLOCK_TIMEOUT)) begin
      silent <= silent + 6'd1;
    end else begin
      beats      <= 3'd0;
      clock_lost <= 1'b1;
    end
  end

  // Flush pulses
  // One pulse when a flush starts and one when it ends, so the pulses alternate. An engine
  // reset is a flush too. The edge registers start from their configuration value so that
  // the first cycles after power-up show no pulse and no unknown value.

  logic flushing;

  /* verilator lint_off PROCASSINIT */
  logic flushing_before = 1'b1;
  logic flush_pulse     = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign flushing = eng_rst || !eng_ready || clock_lost;

  always_ff @(posedge eng_clk) begin
    flushing_before <= flushing;
    flush_pulse     <= (flushing != flushing_before);
  end

  assign rd_flush = flush_pulse;

  // Key window
  // keys_open tells the far end that it may send keys, so it rises only once every bank takes
  // words on both sides. The lock level crosses on its own beside the registered write-side
  // state, because the receive reset clears it while rx_clk is stopped.
  logic       write_open;
  logic [1:0] open_seen;

  always_ff @(posedge rx_clk)
    write_open <= link_locked && rx_ready;

  kp_sync #(.WIDTH(2)) u_open_sync (.clk(eng_clk), .d({link_locked, write_open}), .q(open_seen));

  always_ff @(posedge eng_clk)
    keys_open <= &open_seen && eng_ready && !clock_lost && !eng_rst;

endmodule

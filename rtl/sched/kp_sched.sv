// Slot scheduler

module kp_sched
  import kp_pkg::*;
(
  input  logic        eng_clk,
  input  logic        eng_rst,
  input  logic        board_rst,
  input  logic [3:0]  rx_valid,
  input  logic [3:0][71:0] rx_word,
  output logic [3:0]  rx_take,
  input  logic        rx_flush,
  input  logic        tx_reset_seen,
  input  lane_t [1:0] recirc,
  input  lane_t [1:0] lane_end,
  output lane_t [1:0] issue,
  input  table_cmd_t  cmd_data,
  input  logic        cmd_empty,
  output logic        cmd_pop,
  output logic        sram_wr_valid,
  output logic [18:0] sram_wr_addr,
  output logic [28:0] sram_wr_data,
  input  logic        sram_wr_ready,
  input  logic        sram_writes_idle,
  input  logic [2:0]  left_gen0,
  input  logic [2:0]  left_gen1,
  input  logic [1:0]  scrub_left_gen0,
  input  logic [1:0]  scrub_left_gen1,
  output logic [3:0]  cur_epoch,
  output logic [31:0] tw_applied,
  output logic [31:0] fence_done,
  output logic [31:0] keys_v4,
  output logic [31:0] keys_v6,
  output logic [31:0] crc_errors,
  output logic [31:0] lock_losses,
  input  logic        scrub_valid,
  input  table_cmd_t  scrub_cmd,
  output logic        scrub_ready
);

  logic [2:0]  req_count;
  lane_t       req0;
  lane_t       req1;
  logic [1:0]  req_pop;
  logic [2:0]  rejects;
  logic [1:0]  v4_accepted;
  logic [1:0]  v6_accepted;

  logic [1:0]  v4_taken;
  logic [1:0]  v6_taken;
  logic [2:0]  rejects_taken;
  logic [1:0]  v4_counted;
  logic [1:0]  v6_counted;
  logic [2:0]  rejects_counted;

  table_cmd_t  cmd_head;
  logic        gen;
  logic        write_ok;
  logic        write_taken;
  logic [1:0]  issued;
  logic [1:0]  pass_started;
  logic [2:0]  pass_ended_gen0;
  logic [2:0]  pass_ended_gen1;
  logic        write_ended;

  lane_t [1:0] recirc_q;
  logic  [1:0] recirc_busy;
  lane_t [1:0] next_issue;
  logic  [1:0] busy;
  logic  [1:0] key_lane;
  logic        scrub_lane;
  logic        scrub_take;

  logic        epoch_event;
  logic        engine_exit;
  logic        epoch_step;
  logic [3:0]  epoch_base;
  logic        engine_was_reset;
  logic        flush_open;

  kp_sched_parser parser (
    .clk         (eng_clk),
    .rst         (eng_rst),
    .rx_valid    (rx_valid),
    .rx_word     (rx_word),
    .rx_take     (rx_take),
    .rx_flush    (rx_flush),
    .req_count   (req_count),
    .req0        (req0),
    .req1        (req1),
    .req_pop     (req_pop),
    .rejects     (rejects),
    .v4_accepted (v4_accepted),
    .v6_accepted (v6_accepted)
  );

  kp_sched_update update (
    .clk              (eng_clk),
    .rst              (eng_rst),
    .board_rst        (board_rst),
    .cmd_data         (cmd_data),
    .cmd_empty        (cmd_empty),
    .cmd_pop          (cmd_pop),
    .sram_wr_valid    (sram_wr_valid),
    .sram_wr_addr     (sram_wr_addr),
    .sram_wr_data     (sram_wr_data),
    .sram_wr_ready    (sram_wr_ready),
    .sram_writes_idle (sram_writes_idle),
    .issued           (issued),
    .pass_started     (pass_started),
    .pass_ended_gen0  (pass_ended_gen0),
    .pass_ended_gen1  (pass_ended_gen1),
    .write_ended      (write_ended),
    .left_gen0        (left_gen0),
    .left_gen1        (left_gen1),
    .scrub_left_gen0  (scrub_left_gen0),
    .scrub_left_gen1  (scrub_left_gen1),
    .gen              (gen),
    .head             (cmd_head),
    .write_ok         (write_ok),
    .write_taken      (write_taken),
    .tw_applied       (tw_applied),
    .fence_done       (fence_done)
  );

  // Register second passes, one per lane
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      recirc_q    <= '0;
      recirc_busy <= '0;
    end else begin
      recirc_q       <= recirc;
      recirc_busy[0] <= recirc[0].op != OP_NONE;
      recirc_busy[1] <= recirc[1].op != OP_NONE;
    end
  end

  // Pick the slots: second passes, table write, new keys, scrub
  always_comb begin
    lane_t slot;

    slot    = '0;
    busy    = recirc_busy;
    next_issue[0] = busy[0] ? recirc_q[0] : '0;
    next_issue[1] = busy[1] ? recirc_q[1] : '0;

    write_taken = write_ok & ~busy[0] & ~busy[1];
    if (write_taken) begin
      slot          = '0;
      slot.op       = OP_WRITE;
      slot.key      = key_from_cmd(cmd_head);
      slot.epoch    = cur_epoch;
      slot.gen      = gen;
      next_issue[0] = slot;
    end

    key_lane = '0;
    if (~write_taken) begin
      if (~busy[0] & ~busy[1]) begin
        key_lane[0] = req_count >= 3'd1;
        key_lane[1] = req_count >= 3'd2;
      end else begin
        key_lane[0] = ~busy[0] & (req_count >= 3'd1);
        key_lane[1] = ~busy[1] & (req_count >= 3'd1);
      end
    end

    if (key_lane[0]) begin
      slot       = req0;
      slot.epoch = cur_epoch;
      slot.gen   = gen;
      next_issue[0] = slot;
    end
    if (key_lane[1]) begin
      slot       = key_lane[0] ? req1 : req0;
      slot.epoch = cur_epoch;
      slot.gen   = gen;
      next_issue[1] = slot;
    end
    req_pop = 2'(key_lane[0]) + 2'(key_lane[1]);

    // Scrub takes the first lane left over
    scrub_lane  = busy[0] | key_lane[0];
    scrub_ready = ~write_taken & (~scrub_lane | ~(busy[1] | key_lane[1]));
    scrub_take  = scrub_valid & scrub_ready;
    slot        = '0;
    slot.op     = OP_SCRUB;
    slot.key    = key_from_cmd(scrub_cmd);
    slot.epoch  = cur_epoch;
    slot.gen    = gen;
    if (scrub_take & ~scrub_lane) next_issue[0] = slot;
    if (scrub_take & scrub_lane) next_issue[1] = slot;

    issued = req_pop + 2'(scrub_take);
    pass_started = 2'(key_lane[0] && next_issue[0].op == OP_V6)
                 + 2'(key_lane[1] && next_issue[1].op == OP_V6);
  end

  // Count IPv6 first passes as they leave the last stage. One that goes round
  // again is issued as a second pass in the next cycle without condition, so
  // it is ahead of any write slot that the count can release.
  always_comb begin
    pass_ended_gen0 = '0;
    pass_ended_gen1 = '0;
    for (int l = 0; l < 2; l++) begin
      if (lane_end[l].op == OP_V6 && !lane_end[l].second_pass) begin
        if (lane_end[l].gen) pass_ended_gen1 = pass_ended_gen1 + 3'd1;
        else                 pass_ended_gen0 = pass_ended_gen0 + 3'd1;
      end
    end
  end

  assign write_ended = lane_end[0].op == OP_WRITE;

  // Load the slot fields from the chosen source, with the scrub slot as the
  // default, and decide only the operation late. The operation alone marks
  // an empty slot, so the late choice drives a few flops and not every field.
  lane_t [1:0] issue_fields;

  always_comb begin
    lane_t scrub_slot, write_slot;

    scrub_slot       = '0;
    scrub_slot.op    = OP_SCRUB;
    scrub_slot.key   = key_from_cmd(scrub_cmd);
    scrub_slot.epoch = cur_epoch;
    scrub_slot.gen   = gen;
    write_slot       = '0;
    write_slot.op    = OP_WRITE;
    write_slot.key   = key_from_cmd(cmd_head);
    write_slot.epoch = cur_epoch;
    write_slot.gen   = gen;

    issue_fields[0] = busy[0] ? recirc_q[0] : scrub_slot;
    issue_fields[1] = busy[1] ? recirc_q[1] : scrub_slot;
    if (write_taken) issue_fields[0] = write_slot;
    if (key_lane[0]) begin
      issue_fields[0]       = req0;
      issue_fields[0].epoch = cur_epoch;
      issue_fields[0].gen   = gen;
    end
    if (key_lane[1]) begin
      issue_fields[1]       = key_lane[0] ? req1 : req0;
      issue_fields[1].epoch = cur_epoch;
      issue_fields[1].gen   = gen;
    end
  end

  always_ff @(posedge eng_clk) begin
    issue <= issue_fields;
    if (eng_rst) begin
      issue[0].op <= OP_NONE;
      issue[1].op <= OP_NONE;
    end else begin
      issue[0].op <= next_issue[0].op;
      issue[1].op <= next_issue[1].op;
    end
  end

  // Collect epoch events
  assign epoch_event = ~eng_rst & ((rejects != 3'd0) | rx_flush | tx_reset_seen);
  assign engine_exit = engine_was_reset & ~eng_rst;

  // The epoch and the flush phase survive an engine reset, because the
  // lookups that the reset clears are covered only by the epoch step at its
  // end. The receive FIFO completes its own reset after every engine reset
  // with one rx_flush pulse, so that pulse is taken as the end of a flush.
  //
  // The step is registered beside the parser and added after the register.
  // This gives the same epoch in every cycle as an enable on the count, and
  // keeps the parser's decision off the route to the epoch's users.
  always_ff @(posedge eng_clk) begin
    if (board_rst) begin
      epoch_base       <= '0;
      epoch_step       <= 1'b0;
      engine_was_reset <= 1'b1;
      flush_open       <= 1'b1;
    end else begin
      engine_was_reset <= eng_rst;
      epoch_step       <= epoch_event | engine_exit;
      epoch_base       <= epoch_base + 4'(epoch_step);
      if (eng_rst) flush_open <= 1'b1;
      else if (rx_flush) flush_open <= ~flush_open;
    end
  end

  assign cur_epoch = epoch_base + 4'(epoch_step);

  // Count requests, reject markers and flush starts. The parser's counts pass
  // two registers before the adders, because the counters are placed near
  // the host and one register still left the parser on a route across the
  // die. The counters trail by two cycles.
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      v4_taken        <= '0;
      v6_taken        <= '0;
      rejects_taken   <= '0;
      v4_counted      <= '0;
      v6_counted      <= '0;
      rejects_counted <= '0;
      keys_v4     <= '0;
      keys_v6     <= '0;
      crc_errors  <= '0;
      lock_losses <= '0;
    end else begin
      v4_taken        <= v4_accepted;
      v6_taken        <= v6_accepted;
      rejects_taken   <= rejects;
      v4_counted      <= v4_taken;
      v6_counted      <= v6_taken;
      rejects_counted <= rejects_taken;
      keys_v4     <= keys_v4 + 32'(v4_counted);
      keys_v6     <= keys_v6 + 32'(v6_counted);
      crc_errors  <= crc_errors + 32'(rejects_counted);
      if (rx_flush & ~flush_open) lock_losses <= lock_losses + 32'd1;
    end
  end

endmodule

// Scheduler unit bench

`timescale 1ns/1ps

module tb_sched;
  import kp_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        board_rst = 1'b1;

  logic [3:0]  rx_valid = '0;
  logic [3:0][71:0] rx_word = '0;
  logic [3:0]  rx_take;
  logic        rx_flush = 1'b0;
  logic        tx_reset_seen = 1'b0;
  lane_t [1:0] recirc = '0;
  lane_t [1:0] lane_end = '0;
  lane_t [1:0] issue;
  table_cmd_t  cmd_data = '0;
  logic        cmd_empty = 1'b1;
  logic        cmd_pop;
  logic        sram_wr_valid;
  logic [18:0] sram_wr_addr;
  logic [28:0] sram_wr_data;
  logic        sram_wr_ready = 1'b1;
  logic        sram_writes_idle = 1'b1;
  logic [2:0]  left_gen0 = '0;
  logic [2:0]  left_gen1 = '0;
  logic [1:0]  scrub_left_gen0 = '0;
  logic [1:0]  scrub_left_gen1 = '0;
  logic [3:0]  cur_epoch;
  logic [31:0] tw_applied;
  logic [31:0] fence_done;
  logic [31:0] keys_v4;
  logic [31:0] keys_v6;
  logic [31:0] crc_errors;
  logic [31:0] lock_losses;
  logic        scrub_valid = 1'b0;
  table_cmd_t  scrub_cmd = '0;
  logic        scrub_ready;

  kp_sched dut (
    .eng_clk          (clk),
    .eng_rst          (rst),
    .board_rst        (board_rst),
    .rx_valid         (rx_valid),
    .rx_word          (rx_word),
    .rx_take          (rx_take),
    .rx_flush         (rx_flush),
    .tx_reset_seen    (tx_reset_seen),
    .recirc           (recirc),
    .lane_end         (lane_end),
    .issue            (issue),
    .cmd_data         (cmd_data),
    .cmd_empty        (cmd_empty),
    .cmd_pop          (cmd_pop),
    .sram_wr_valid    (sram_wr_valid),
    .sram_wr_addr     (sram_wr_addr),
    .sram_wr_data     (sram_wr_data),
    .sram_wr_ready    (sram_wr_ready),
    .sram_writes_idle (sram_writes_idle),
    .left_gen0        (left_gen0),
    .left_gen1        (left_gen1),
    .scrub_left_gen0  (scrub_left_gen0),
    .scrub_left_gen1  (scrub_left_gen1),
    .cur_epoch        (cur_epoch),
    .tw_applied       (tw_applied),
    .fence_done       (fence_done),
    .keys_v4          (keys_v4),
    .keys_v6          (keys_v6),
    .crc_errors       (crc_errors),
    .lock_losses      (lock_losses),
    .scrub_valid      (scrub_valid),
    .scrub_cmd        (scrub_cmd),
    .scrub_ready      (scrub_ready)
  );

  always #5.5 clk = ~clk;

  // Receive FIFO and command FIFO models
  logic [71:0] rx_queue [$];
  int          rx_arrival [$];
  int          word_wait_max = 0;
  logic [60:0] cmd_queue [$];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          loop_delay = 0;
  int          end_delay = 40;
  bit          loop_source = 1'b1;

  // Issue log: one entry per lane slot that was not empty
  localparam int LOG_DEPTH = 256;
  logic [2:0]   seen_op [LOG_DEPTH];
  logic [11:0]  seen_tag [LOG_DEPTH];
  logic [127:0] seen_key [LOG_DEPTH];
  logic         seen_second_pass [LOG_DEPTH];
  logic [3:0]   seen_epoch [LOG_DEPTH];
  logic         seen_gen [LOG_DEPTH];
  int          seen_lane [LOG_DEPTH];
  int          seen_cycle [LOG_DEPTH];
  int          seen_count = 0;

  // SRAM writes taken by the port
  int          sram_cycles [$];
  logic [18:0] sram_addrs [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int i = 0; i < 2; i++) begin
      if (!rst && issue[i].op != OP_NONE && seen_count < LOG_DEPTH) begin
        seen_op[seen_count]          = issue[i].op;
        seen_tag[seen_count]         = issue[i].tag;
        seen_key[seen_count]         = issue[i].key;
        seen_second_pass[seen_count] = issue[i].second_pass;
        seen_epoch[seen_count]       = issue[i].epoch;
        seen_gen[seen_count]         = issue[i].gen;
        seen_lane[seen_count]  = i;
        seen_cycle[seen_count] = cycle;
        seen_count             = seen_count + 1;
      end
    end
    if (!rst) begin
      for (int i = 0; i < 4; i++) begin
        if (rx_take[i]) begin
          void'(rx_queue.pop_front());
          if (rx_arrival.size() > 0 && cycle - rx_arrival[0] > word_wait_max) word_wait_max = cycle - rx_arrival[0];
          if (rx_arrival.size() > 0) void'(rx_arrival.pop_front());
        end
      end
      if (cmd_pop) void'(cmd_queue.pop_front());
      if (sram_wr_valid && sram_wr_ready) begin
        sram_cycles.push_back(cycle);
        sram_addrs.push_back(sram_wr_addr);
      end
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) rx_valid[i] <= rx_queue.size() > i;
    for (int i = 0; i < 4; i++) rx_word[i] <= rx_queue.size() > i ? rx_queue[i] : '0;
    cmd_empty <= cmd_queue.size() == 0;
    cmd_data  <= cmd_queue.size() > 0 ? table_cmd_t'(cmd_queue[0]) : '0;
  end

  // Model the epoch as a count stepped by its events
  logic [3:0] epoch_expected;
  int         epoch_mismatches = 0;

  always @(posedge clk) begin
    if (board_rst) epoch_expected <= '0;
    else if (dut.epoch_event | dut.engine_exit) epoch_expected <= epoch_expected + 4'd1;
  end

  always @(negedge clk)
    if (!board_rst && cur_epoch != epoch_expected) epoch_mismatches++;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
    end
  endtask

  task automatic tick(input int n = 1);
    repeat (n) @(negedge clk);
  endtask

  // Pulse rx_flush for one cycle, as kp_rx_fifo does at each end of a flush
  task automatic flush_pulse();
    rx_flush = 1'b1;
    tick(1);
    rx_flush = 1'b0;
  endtask

  task automatic tx_reset_pulse();
    tx_reset_seen = 1'b1;
    tick(1);
    tx_reset_seen = 1'b0;
  endtask

  // Board reset, followed by the receive FIFO's end-of-reset pulse
  task automatic restart();
    rst = 1'b1;
    board_rst = 1'b1;
    rx_queue.delete();
    rx_arrival.delete();
    cmd_queue.delete();
    recirc = '0;
    loop_source = 1'b1;
    end_delay = 40;
    rx_flush = 1'b0;
    tx_reset_seen = 1'b0;
    left_gen0 = '0;
    left_gen1 = '0;
    scrub_valid = 1'b0;
    sram_wr_ready = 1'b1;
    sram_writes_idle = 1'b1;
    tick(3);
    rst = 1'b0;
    board_rst = 1'b0;
    tick(2);
    flush_pulse();
    tick(1);
    seen_count = 0;
  endtask

  // Key words as the receive FIFO holds them
  function automatic logic [71:0] v4_word(input logic [11:0] tag, input logic [31:0] key);
    return {KW_V4, tag, key, 26'd0};
  endfunction

  function automatic logic [71:0] v6_first(input logic [11:0] tag, input logic [127:0] key);
    return {KW_V6_FIRST, tag, key[127:70]};
  endfunction

  function automatic logic [71:0] v6_second(input logic [127:0] key);
    return {KW_V6_SECOND, key[69:0]};
  endfunction

  function automatic table_cmd_t command(input logic [3:0] target, input logic publish,
                                         input logic [19:0] addr, input logic [35:0] data);
    table_cmd_t c;
    c.target  = target;
    c.publish = publish;
    c.addr    = addr;
    c.data    = data;
    return c;
  endfunction

  function automatic int count_op(input op_e op);
    int n = 0;
    for (int i = 0; i < seen_count; i++) if (seen_op[i] == op) n++;
    return n;
  endfunction

  function automatic int first_cycle(input op_e op);
    for (int i = 0; i < seen_count; i++) if (seen_op[i] == op) return seen_cycle[i];
    return -1;
  endfunction

  // Show every slot at the end of its pass, after loop_delay cycles while
  // the recirculation loop runs and after end_delay cycles otherwise. An
  // engine reset empties the model like the pipeline.
  int    end_time = 0;
  lane_t end_line [128][2];

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (rst) begin
        for (int j = 0; j < 128; j++) end_line[j][i] = '0;
      end else if (issue[i].op != OP_NONE) begin
        end_line[(end_time + (loop_delay > 0 ? loop_delay : end_delay)) % 128][i] = issue[i];
      end
    end
    end_time++;
  end

  always @(negedge clk) begin
    lane_end[0] <= rst ? '0 : end_line[end_time % 128][0];
    lane_end[1] <= rst ? '0 : end_line[end_time % 128][1];
    end_line[end_time % 128][0] = '0;
    end_line[end_time % 128][1] = '0;
  end

  // Wait until every write slot has left the modelled pipeline
  task automatic settle_writes();
    tick(end_delay + 4);
  endtask

  // Parser
  task automatic test_parser();
    logic [127:0] key6;
    int index;

    $display("-- parser");
    restart();
    key6 = 128'h2001_0db8_0000_00ff_0123_4567_89ab_cdef;

    rx_queue.push_back(v4_word(12'h123, 32'hC0A8_0101));
    rx_queue.push_back(v4_word(12'h124, 32'h0A00_0001));
    rx_queue.push_back(v6_first(12'h456, key6));
    rx_queue.push_back(v6_second(key6));
    tick(8);

    check(seen_count == 3, "parser: three requests issued");
    check(seen_op[0] == OP_V4 && seen_tag[0] == 12'h123
          && seen_key[0] == {32'hC0A8_0101, 96'd0}, "parser: IPv4 tag and key");
    check(seen_op[1] == OP_V4 && seen_tag[1] == 12'h124
          && seen_lane[1] == 1 && seen_cycle[1] == seen_cycle[0], "parser: two IPv4 in one cycle");
    check(seen_op[2] == OP_V6 && seen_tag[2] == 12'h456 && seen_key[2] == key6
          && !seen_second_pass[2], "parser: IPv6 tag and key");
    check(keys_v4 == 2 && keys_v6 == 1, "parser: request counters");

    // First word split from its second by a cycle
    rx_queue.push_back(v6_first(12'h457, key6));
    tick(3);
    rx_queue.push_back(v6_second(key6));
    tick(6);
    check(seen_count == 4 && seen_tag[3] == 12'h457 && seen_key[3] == key6,
          "parser: IPv6 words in separate cycles");

    // Orphan first word and stray second word
    rx_queue.push_back(v6_first(12'h458, key6));
    rx_queue.push_back(v4_word(12'h125, 32'h0102_0304));
    rx_queue.push_back(v6_second(key6));
    tick(8);
    check(seen_count == 5 && seen_tag[4] == 12'h125, "parser: orphan and stray words discarded");
    check(keys_v4 == 3 && keys_v6 == 2, "parser: discarded words not counted");

    // Reject marker advances the epoch and drops a held first word
    index = int'(cur_epoch);
    rx_queue.push_back(v6_first(12'h459, key6));
    rx_queue.push_back(72'd0);
    rx_queue.push_back(v6_second(key6));
    tick(8);
    check(cur_epoch == 4'(index + 1), "parser: reject marker advances epoch");
    check(seen_count == 5, "parser: first word before a reject marker discarded");

    // Flush advances the epoch and drops a held first word
    rx_queue.push_back(v6_first(12'h45A, key6));
    tick(3);
    rx_flush = 1'b1;
    tick(1);
    rx_flush = 1'b0;
    rx_queue.push_back(v6_second(key6));
    tick(6);
    check(cur_epoch == 4'(index + 2), "parser: flush advances epoch");
    check(seen_count == 5, "parser: first word before a flush discarded");

    // New lookups carry the current epoch
    rx_queue.push_back(v4_word(12'h126, 32'h0102_0305));
    tick(6);
    check(seen_count == 6 && seen_epoch[5] == cur_epoch, "parser: lookup carries current epoch");
  endtask

  // Slot priorities
  task automatic test_priorities();
    lane_t pass0;
    lane_t pass1;
    int write_cycle;
    int presented;
    bit both_lanes;
    bit shared;

    $display("-- priorities");
    restart();
    pass0 = '0;
    pass0.op = OP_V6;
    pass0.second_pass = 1'b1;
    pass0.tag = 12'h0AA;
    pass1 = pass0;
    pass1.tag = 12'h0BB;

    // Hold both lanes with second passes while keys, a write and a scrub wait
    recirc[0] = pass0;
    recirc[1] = pass1;
    tick(1);
    rx_queue.push_back(v4_word(12'h001, 32'h0101_0101));
    rx_queue.push_back(v4_word(12'h002, 32'h0202_0202));
    rx_queue.push_back(v4_word(12'h003, 32'h0303_0303));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'h00123, 36'h8_1234_5678));
    scrub_cmd = command(4'd3, 1'b0, 20'h00042, 36'd0);
    scrub_valid = 1'b1;
    tick(8);
    check(count_op(OP_V6) >= 10 && count_op(OP_V4) == 0 && count_op(OP_WRITE) == 0 && count_op(OP_SCRUB) == 0,
          "priority: second passes hold both lanes");
    recirc = '0;
    tick(10);
    scrub_valid = 1'b0;

    // Then write, keys and scrub in that order
    write_cycle = first_cycle(OP_WRITE);
    check(write_cycle > 0, "priority: write issued after second passes");
    check(first_cycle(OP_V4) > write_cycle, "priority: new keys after the write");
    check(first_cycle(OP_SCRUB) > first_cycle(OP_V4), "priority: scrub after new keys");
    for (int i = 0; i < seen_count; i++) begin
      if (seen_op[i] == OP_WRITE) begin
        check(seen_lane[i] == 0 && seen_key[i][60:0] == 61'(command(TGT_STAGE0, 1'b0, 20'h00123, 36'h8_1234_5678)),
              "write: command on lane 0 in key[60:0]");
      end
      if (seen_cycle[i] == write_cycle && seen_op[i] != OP_WRITE) begin
        check(1'b0, "write: lane 1 empty in the write cycle");
      end
    end
    settle_writes();
    check(tw_applied == 1, "write: applied count");

    // Second pass latency
    restart();
    presented = cycle;
    recirc[0] = pass0;
    recirc[1] = pass1;
    tick(1);
    recirc = '0;
    tick(4);
    check(seen_count == 2 && seen_cycle[0] == presented + 2 && seen_cycle[1] == presented + 2
          && seen_tag[0] == 12'h0AA && seen_lane[0] == 0 && seen_tag[1] == 12'h0BB && seen_lane[1] == 1,
          "priority: second passes issued two cycles after they return, in their own lanes");

    // One second pass leaves the other lane to new keys
    restart();
    recirc[1] = pass1;
    rx_queue.push_back(v4_word(12'h004, 32'h0404_0404));
    rx_queue.push_back(v4_word(12'h005, 32'h0505_0505));
    tick(8);
    recirc = '0;
    tick(2);
    shared = 1'b0;
    both_lanes = 1'b1;
    for (int i = 0; i + 1 < seen_count; i++) begin
      if (seen_op[i] == OP_V4 && seen_lane[i] == 0 && seen_op[i+1] == OP_V6 && seen_lane[i+1] == 1
          && seen_cycle[i] == seen_cycle[i+1]) shared = 1'b1;
      if (seen_op[i] == OP_V4 && seen_lane[i] == 1) both_lanes = 1'b0;
    end
    check(shared, "priority: a key shares its cycle with one second pass");
    check(both_lanes && count_op(OP_V4) == 2, "priority: keys wait for lane 0 while lane 1 recirculates");
  endtask

  // Fence rules
  task automatic test_fence();
    $display("-- fence");
    restart();

    // Lookups in both generations
    rx_queue.push_back(v4_word(12'h020, 32'h0101_0101));
    tick(4);
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd1, 36'd1));
    tick(6);
    rx_queue.push_back(v4_word(12'h021, 32'h0101_0102));
    tick(4);

    // Fence, then a write that must wait behind it
    cmd_queue.push_back(command(TGT_FENCE, 1'b0, 20'd0, 36'd0));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'd9, 36'd9));
    tick(20);
    check(fence_done == 0, "fence: waits for the older generation");
    check(count_op(OP_WRITE) == 1, "fence: later write held behind the fence");

    // Newer lookup leaves first, so only the older one holds the fence
    left_gen1 = 3'd1;
    tick(1);
    left_gen1 = 3'd0;
    tick(10);
    check(fence_done == 0, "fence: waits for the lookup from before the publish");

    left_gen0 = 3'd1;
    tick(1);
    left_gen0 = 3'd0;
    tick(10);
    check(fence_done == 1, "fence: done after both generations drained");
    check(count_op(OP_WRITE) == 2, "fence: write after the fence issued");
    settle_writes();
    check(tw_applied == 3, "fence: applied count includes the fence");

    // A lookup issued after the flip holds the second wait
    restart();
    cmd_queue.push_back(command(TGT_FENCE, 1'b0, 20'd0, 36'd0));
    tick(5);
    rx_queue.push_back(v4_word(12'h022, 32'h0101_0103));
    tick(10);
    check(fence_done == 1, "fence: lookups after the flip do not hold an idle fence");
    left_gen1 = 3'd1;
    tick(1);
    left_gen1 = 3'd0;
    cmd_queue.push_back(command(TGT_FENCE, 1'b0, 20'd0, 36'd0));
    tick(10);
    check(fence_done == 2, "fence: second fence completes once the lookup left");

    // Scrub slots count like lookups
    restart();
    scrub_cmd = command(4'd2, 1'b0, 20'd5, 36'd0);
    scrub_valid = 1'b1;
    tick(1);
    scrub_valid = 1'b0;
    tick(3);
    cmd_queue.push_back(command(TGT_FENCE, 1'b0, 20'd0, 36'd0));
    tick(20);
    check(count_op(OP_SCRUB) == 1 && fence_done == 0, "fence: waits for a scrub slot");
    scrub_left_gen0 = 2'd1;
    tick(1);
    scrub_left_gen0 = 2'd0;
    tick(10);
    check(fence_done == 1, "fence: done after the scrub slot left");
  endtask

  // SRAM writes and the hold
  task automatic test_sram_hold();
    int write_cycle;
    int idle_cycle;

    $display("-- SRAM hold");
    restart();

    sram_wr_ready = 1'b0;
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'h4_5678, 36'h1_2345_6789));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b1, 20'd3, 36'd3));
    tick(6);
    check(sram_wr_valid, "SRAM: write presented");
    check(sram_wr_addr == 19'h4_5678 && sram_wr_data == 29'(36'h1_2345_6789), "SRAM: address and data bits");
    tick(6);
    check(count_op(OP_WRITE) == 0, "SRAM: on-chip write held while the write is not taken");

    // Port takes the write and reports it outstanding one cycle later
    sram_wr_ready = 1'b1;
    tick(1);
    sram_writes_idle = 1'b0;
    tick(15);
    check(!sram_wr_valid, "SRAM: write taken");
    check(count_op(OP_WRITE) == 0, "SRAM: on-chip write held until acknowledged");

    sram_writes_idle = 1'b1;
    idle_cycle = cycle;
    tick(8);
    write_cycle = first_cycle(OP_WRITE);
    check(write_cycle > idle_cycle, "SRAM: on-chip write after the acknowledge");
    settle_writes();
    check(tw_applied == 2, "SRAM: applied count");

    // Idle reported late still holds the write through the settle time
    restart();
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'd1, 36'd1));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'd1, 36'd1));
    @(posedge clk);
    while (!(sram_wr_valid && sram_wr_ready)) @(posedge clk);
    idle_cycle = cycle;
    @(negedge clk);
    tick(1);
    sram_writes_idle = 1'b0;
    tick(4);
    check(count_op(OP_WRITE) == 0, "SRAM: idle ignored for the settle time");
    sram_writes_idle = 1'b1;
    tick(8);
    check(count_op(OP_WRITE) == 1, "SRAM: on-chip write after the late acknowledge");

    // A publish behind an SRAM write that the port never takes, with the
    // idle flag still high as a port in reset may leave it
    restart();
    sram_cycles.delete();
    sram_wr_ready = 1'b0;
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'd2, 36'd2));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b1, 20'd2, 36'd2));
    tick(40);
    check(sram_wr_valid && count_op(OP_WRITE) == 0, "SRAM: publish held from the send while the port does not take");
    sram_wr_ready = 1'b1;
    idle_cycle = cycle;
    tick(12);
    write_cycle = first_cycle(OP_WRITE);
    check(write_cycle >= idle_cycle + 4, "SRAM: publish waits three cycles after the port takes the write");
  endtask

  // Find the first clock edge at which the command FIFO shows a command
  task automatic wait_visible(output int edge_cycle);
    @(posedge clk);
    while (cmd_empty) @(posedge clk);
    edge_cycle = cycle;
    @(negedge clk);
  endtask

  // Command prefetch buffer
  task automatic test_prefetch();
    int visible;
    int write_latency;
    int sram_latency;
    bit in_order;
    bit back_to_back;

    $display("-- command prefetch");

    // Latency of an on-chip write from the FIFO head to the issue slot
    restart();
    cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'd5, 36'd5));
    wait_visible(visible);
    tick(6);
    write_latency = first_cycle(OP_WRITE) - visible;

    // Latency of an SRAM write from the FIFO head to the port
    restart();
    sram_cycles.delete();
    sram_addrs.delete();
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'd6, 36'd6));
    wait_visible(visible);
    tick(6);
    sram_latency = sram_cycles.size() == 1 ? sram_cycles[0] - visible : -1;
    $display("   latency from the FIFO head: write slot %0d cycles, SRAM write %0d cycles",
             write_latency, sram_latency);
    check(write_latency == 4, "prefetch: write slot 4 cycles after the command reaches the FIFO head");
    check(sram_latency == 4, "prefetch: SRAM write 4 cycles after the command reaches the FIFO head");

    // Hold the port so that the buffer fills, then let the writes go
    restart();
    sram_cycles.delete();
    sram_addrs.delete();
    sram_wr_ready = 1'b0;
    for (int i = 0; i < 8; i++) cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'(16 + i), 36'(i)));
    tick(10);
    check(cmd_queue.size() == 5, "prefetch: pops stop with two commands buffered and one presented");
    sram_wr_ready = 1'b1;
    tick(30);
    in_order = sram_addrs.size() == 8;
    back_to_back = sram_cycles.size() == 8;
    for (int i = 0; i < sram_addrs.size(); i++) begin
      if (sram_addrs[i] != 19'(16 + i)) in_order = 1'b0;
      if (i > 1 && sram_cycles[i] != sram_cycles[i-1] + 3) back_to_back = 1'b0;
    end
    check(in_order && tw_applied == 8, "prefetch: every SRAM write taken once, in order");
    check(back_to_back, "prefetch: held SRAM writes leave one every 3 cycles");

    // Queue more writes than the buffer holds on a free port
    restart();
    sram_cycles.delete();
    sram_addrs.delete();
    for (int i = 0; i < 6; i++) cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'(32 + i), 36'(i)));
    tick(24);
    back_to_back = sram_cycles.size() == 6;
    for (int i = 1; i < sram_cycles.size(); i++) begin
      if (sram_cycles[i] != sram_cycles[i-1] + 3) back_to_back = 1'b0;
    end
    check(back_to_back, "prefetch: a queue of SRAM writes streams at one every 3 cycles");

    // A command queued behind a waiting publish is already buffered
    restart();
    sram_cycles.delete();
    end_delay = 50;
    rx_queue.push_back(v6_first(12'h040, 128'd1));
    rx_queue.push_back(v6_second(128'd1));
    tick(4);
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd1, 36'd1));
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd2, 36'd2));
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'd7, 36'd7));
    tick(30);
    check(count_op(OP_WRITE) == 1 && sram_cycles.size() == 0, "prefetch: second publish waits for the lookup");
    tick(34);
    write_latency = sram_cycles.size() == 1 && count_op(OP_WRITE) == 2
                  ? sram_cycles[0] - seen_cycle[seen_count-1] : -1;
    $display("   SRAM write behind a publish: %0d cycles after its write slot", write_latency);
    check(write_latency == 3, "prefetch: buffered command goes 3 cycles after the write slot ahead of it");
  endtask

  // Pop and decision cadence, watched over the whole run
  int  pop_changed = 0;
  int  pop_pairs = 0;
  int  pops_seen = 0;
  int  applied_pairs = 0;
  int  applied_seen = 0;
  bit  pop_after_edge = 1'b0;
  bit  pop_before = 1'b0;
  bit  applied_before = 1'b0;
  logic [31:0] applied_last = '0;

  always @(posedge clk) begin
    if (!rst) begin
      if (cmd_pop !== pop_after_edge) begin
        if (pop_changed == 0) $display("FAIL cadence: cmd_pop changes only at the clock edge (first at cycle %0d)", cycle);
        pop_changed++;
      end
      if (cmd_pop && pop_before) begin
        if (pop_pairs == 0) $display("FAIL cadence: cmd_pop never in two consecutive cycles (first at cycle %0d)", cycle);
        pop_pairs++;
      end
      if (cmd_pop) pops_seen++;
      if (dut.update.consume) begin
        if (applied_before) begin
          if (applied_pairs == 0) $display("FAIL cadence: no commands applied in consecutive cycles (first at cycle %0d)", cycle);
          applied_pairs++;
        end
        applied_seen++;
      end
    end
    pop_before = !rst && cmd_pop;
    applied_before = !rst && dut.update.consume;
    applied_last = tw_applied;
    #1 pop_after_edge = cmd_pop;
  end

  task automatic test_cadence();
    $display("-- cadence");

    // Mixed command stream with lookups leaving at once
    restart();
    for (int i = 0; i < 4; i++) begin
      cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'(48 + i), 36'(i)));
      cmd_queue.push_back(command(TGT_STAGE0, 1'(i % 2), 20'(i), 36'(i)));
      cmd_queue.push_back(command(TGT_FENCE, 1'b0, 20'd0, 36'd0));
      cmd_queue.push_back(command(TGT_SRAM, 1'b1, 20'(56 + i), 36'(i)));
    end
    tick(240);
    check(tw_applied == 16 && fence_done == 4, "cadence: mixed stream applied");
    $display("   %0d pops and %0d applied commands watched", pops_seen, applied_seen);
    check(pops_seen > 0 && pop_changed == 0, "cadence: cmd_pop changes only at the clock edge");
    check(pops_seen > 0 && pop_pairs == 0, "cadence: cmd_pop never in two consecutive cycles");
    check(applied_seen > 0 && applied_pairs == 0, "cadence: no commands applied in consecutive cycles");
  endtask

  // Key epoch across resets
  task automatic test_epoch();
    logic [3:0] start;
    logic [127:0] key6;

    $display("-- key epoch");
    key6 = 128'h2001_0db8_0000_0002_0000_0000_0000_0001;

    // Board reset clears the epoch and its end advances it once
    rst = 1'b1;
    board_rst = 1'b1;
    rx_queue.delete();
    rx_arrival.delete();
    cmd_queue.delete();
    tick(3);
    check(cur_epoch == 4'd0, "epoch: board reset clears the epoch");
    rst = 1'b0;
    board_rst = 1'b0;
    tick(3);
    check(cur_epoch == 4'd1, "epoch: end of the board reset advances it to 1");
    flush_pulse();
    tick(2);
    check(cur_epoch == 4'd2 && lock_losses == 0, "epoch: FIFO pulse after the reset advances it, no lock loss");

    // Engine reset alone keeps the epoch and advances it once at its end
    start = cur_epoch;
    rst = 1'b1;
    tick(4);
    check(cur_epoch == start, "epoch: engine reset keeps the epoch");
    rx_flush = 1'b1;
    tx_reset_seen = 1'b1;
    tick(1);
    rx_flush = 1'b0;
    tx_reset_seen = 1'b0;
    tick(2);
    check(cur_epoch == start, "epoch: pulses inside an engine reset are ignored");
    rst = 1'b0;
    tick(4);
    check(cur_epoch == 4'(start + 1), "epoch: end of the engine reset advances it once");
    flush_pulse();
    tick(2);
    check(cur_epoch == 4'(start + 2) && lock_losses == 0, "epoch: FIFO pulse after an engine reset is not a lock loss");

    // A lookup after the reset carries the new epoch
    seen_count = 0;
    rx_queue.push_back(v6_first(12'h030, key6));
    rx_queue.push_back(v6_second(key6));
    tick(5);
    check(seen_count == 1 && seen_epoch[0] == cur_epoch, "epoch: lookup after an engine reset carries the new epoch");

    // Transmit reset seen
    start = cur_epoch;
    tx_reset_pulse();
    tick(1);
    check(cur_epoch == 4'(start + 1), "epoch: tx_reset_seen advances it");

    // Start and end of a flush
    flush_pulse();
    tick(2);
    check(cur_epoch == 4'(start + 2) && lock_losses == 1, "epoch: flush start advances it and counts a lock loss");
    tick(5);
    flush_pulse();
    tick(2);
    check(cur_epoch == 4'(start + 3) && lock_losses == 1, "epoch: flush end advances it and is not counted");

    // Several events in one cycle advance it once
    start = cur_epoch;
    rx_flush = 1'b1;
    tx_reset_seen = 1'b1;
    tick(1);
    rx_flush = 1'b0;
    tx_reset_seen = 1'b0;
    tick(2);
    check(cur_epoch == 4'(start + 1) && lock_losses == 2, "epoch: flush and transmit reset in one cycle advance it once");

    @(posedge clk);
    #1;
    rx_queue.push_back(72'd0);
    tick(1);
    rx_flush = 1'b1;
    tx_reset_seen = 1'b1;
    tick(1);
    rx_flush = 1'b0;
    tx_reset_seen = 1'b0;
    tick(2);
    check(crc_errors == 1, "epoch: reject marker popped with the pulses");
    check(cur_epoch == 4'(start + 2), "epoch: reject, flush and transmit reset in one cycle advance it once");

    // Wrap after sixteen steps
    start = cur_epoch;
    repeat (16) begin
      tx_reset_pulse();
      tick(1);
    end
    check(cur_epoch == start, "epoch: sixteen steps wrap the 4-bit epoch");
  endtask

  // Reject and lock-loss counters
  task automatic test_counters();
    logic [3:0] start;

    $display("-- counters");
    restart();

    // Two reject markers taken in one cycle
    start = cur_epoch;
    rx_queue.push_back(72'd0);
    rx_queue.push_back(72'd0);
    tick(4);
    check(crc_errors == 2, "counters: two reject markers in one cycle count two");
    check(cur_epoch == 4'(start + 1), "counters: two reject markers in one cycle advance the epoch once");
    rx_queue.push_back(72'd0);
    tick(4);
    check(crc_errors == 3 && cur_epoch == 4'(start + 2), "counters: third reject marker");

    // Two flushes, each a start and an end pulse
    repeat (2) begin
      flush_pulse();
      tick(6);
      flush_pulse();
      tick(3);
    end
    check(lock_losses == 2, "counters: two flushes count two lock losses");

    // Engine reset in the middle of a flush
    flush_pulse();
    tick(3);
    check(lock_losses == 3, "counters: flush start counted");
    rst = 1'b1;
    tick(3);
    rst = 1'b0;
    tick(3);
    check(lock_losses == 0 && crc_errors == 0, "counters: engine reset clears the counters");
    flush_pulse();
    tick(3);
    check(lock_losses == 0, "counters: flush end after an engine reset not counted");
    flush_pulse();
    tick(3);
    flush_pulse();
    tick(3);
    check(lock_losses == 1, "counters: next flush counted once");
  endtask

  // Applied count across resets
  task automatic test_applied();
    $display("-- applied count");
    restart();

    // A write counts once its slot has left the last stage
    for (int i = 0; i < 3; i++) cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'(i), 36'(i)));
    tick(30);
    check(count_op(OP_WRITE) == 3 && tw_applied == 0, "applied: writes in the pipeline not yet counted");
    settle_writes();
    check(tw_applied == 3, "applied: writes counted after the last stage");

    // An engine reset drops a write slot in flight and an SRAM write on offer
    sram_wr_ready = 1'b0;
    cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'd3, 36'd3));
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'd4, 36'd4));
    tick(24);
    check(count_op(OP_WRITE) == 4 && sram_wr_valid, "applied: write slot issued and SRAM write on offer");
    rst = 1'b1;
    tick(3);
    check(tw_applied == 3, "applied: engine reset keeps the count");
    rst = 1'b0;
    sram_wr_ready = 1'b1;
    tick(4);
    check(tw_applied == 3, "applied: commands lost in the reset are not counted");

    // Counting continues from the kept value
    cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'd3, 36'd3));
    cmd_queue.push_back(command(TGT_SRAM, 1'b0, 20'd4, 36'd4));
    tick(16);
    settle_writes();
    check(tw_applied == 5, "applied: count continues after an engine reset");

    // Only the board reset clears it
    board_rst = 1'b1;
    rst = 1'b1;
    tick(3);
    board_rst = 1'b0;
    rst = 1'b0;
    tick(2);
    check(tw_applied == 0, "applied: board reset clears the count");
  endtask

  // Write slot spacing
  task automatic test_write_spacing();
    int gap_min;
    int gap_max;
    int writes;
    int last;

    $display("-- write spacing");
    restart();
    for (int i = 0; i < 10; i++) cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'(i), 36'(i)));
    tick(100);
    writes = 0;
    last = -1;
    gap_min = 1000;
    gap_max = 0;
    for (int i = 0; i < seen_count; i++) begin
      if (seen_op[i] == OP_WRITE) begin
        if (last >= 0) begin
          gap_min = seen_cycle[i] - last < gap_min ? seen_cycle[i] - last : gap_min;
          gap_max = seen_cycle[i] - last > gap_max ? seen_cycle[i] - last : gap_max;
        end
        last = seen_cycle[i];
        writes++;
      end
    end
    $display("   10 writes: %0d issued, gaps %0d to %0d cycles", writes, gap_min, gap_max);
    settle_writes();
    check(writes == 10 && tw_applied == 10, "spacing: every write issued");
    check(gap_min == 8 && gap_max == 8, "spacing: one write slot every 8 cycles on an idle engine");
  endtask

  // Recirculation loop and traffic source for the headroom runs
  int    loop_time = 0;
  int    v6_percent = 100;
  bit    link_rate = 1'b0;
  int    link_credit = 0;
  lane_t loop_line [128][2];
  int    leave_line [128][2];
  bit    leave_model = 1'b0;
  int    pop_wait = 0;
  int    pop_wait_max = 0;
  int    both_run = 0;
  int    both_run_max = 0;
  int    last_write = -100;
  int    write_gap_min = 1000;
  int    loop_keys = 0;
  int    loop_writes = 0;
  int    v6_phase = 0;
  int    v4_phase = 0;
  int    link_words = 5;
  int    full_waits = 0;
  int    idle_lanes = 0;
  bit    publish_storm = 1'b0;
  int    backlog_max = 0;
  int    write_first = -1;
  int    storm_gap = 0;
  int    host_rate = 0;
  int    host_credit = 0;
  int    host_sent = 0;
  int    queue_max = 0;
  int    fence_every = 0;
  int    publish_count = 0;
  int    publish_first = -1;
  int    publish_last = -1;
  int    publish_gap_max = 0;

  // SRAM port model for the applied-count runs. It takes writes while
  // sram_wr_ready is high, acknowledges them in order after 6 to 40 cycles,
  // and lowers sram_writes_idle in the cycle after a take, like the port.
  bit  port_model = 1'b0;
  int  port_acks [$];
  int  port_acked = 0;

  always @(posedge clk) begin
    int due;

    if (port_model && !rst) begin
      if (sram_wr_valid && sram_wr_ready) begin
        due = cycle + 6 + $urandom % 35;
        if (port_acks.size() > 0 && port_acks[$] > due) due = port_acks[$];
        port_acks.push_back(due);
      end
      while (port_acks.size() > 0 && port_acks[0] <= cycle) begin
        void'(port_acks.pop_front());
        port_acked++;
      end
    end
  end

  always @(negedge clk) begin
    if (port_model) begin
      sram_writes_idle <= port_acks.size() == 0;
      sram_wr_ready    <= $urandom % 4 != 0;
    end
  end

  // Applied-count reference. A command is complete when its write slot
  // reaches the lane end, when the port acknowledges its SRAM write, or when
  // FENCE_DONE counts it. TW_APPLIED may never pass the commands complete in
  // order, and it must count a fence in the cycle that FENCE_DONE does.
  bit          applied_model = 1'b0;
  bit          mixed_commands = 1'b0;
  localparam int COMMANDS = 8192;
  bit          command_done [COMMANDS];
  int          on_chip_open [$];
  int          sram_open [$];
  int          fence_open [$];
  int          truth = 0;
  int          sram_marked = 0;
  int          applied_ahead = 0;
  int          fence_checks = 0;
  int          fence_mismatches = 0;
  logic [31:0] fence_seen = '0;

  always @(posedge clk) begin
    int index;

    if (applied_model && !rst) begin
      if (fence_done != fence_seen) begin
        index = fence_open.size() > 0 ? fence_open.pop_front() : -1;
        if (index >= 0) command_done[index] = 1'b1;
        fence_checks++;
        if (tw_applied != 32'(index + 1)) begin
          if (fence_mismatches == 0)
            $display("   fence %0d counted with TW_APPLIED at %0d (cycle %0d)", index + 1, tw_applied, cycle);
          fence_mismatches++;
        end
        fence_seen = fence_seen + 32'd1;
      end
      while (truth < COMMANDS && command_done[truth]) truth++;
      if (tw_applied > 32'(truth)) begin
        if (applied_ahead == 0) $display("   TW_APPLIED %0d ahead of %0d complete commands (cycle %0d)", tw_applied, truth, cycle);
        applied_ahead++;
      end
      if (lane_end[0].op == OP_WRITE && on_chip_open.size() > 0) command_done[on_chip_open.pop_front()] = 1'b1;
      while (sram_marked < port_acked && sram_open.size() > 0) begin
        command_done[sram_open.pop_front()] = 1'b1;
        sram_marked++;
      end
      while (truth < COMMANDS && command_done[truth]) truth++;
    end
  end

  // Queue the next host command: a chunk write and its publish in turn, or a
  // random mix, with a fence after every fence_every commands
  task automatic send_change_command();
    table_cmd_t next;
    int         pick;

    pick = $urandom % 100;
    if (fence_every > 0 && host_sent % fence_every == fence_every - 1) begin
      next = command(TGT_FENCE, 1'b0, 20'd0, 36'd0);
      fence_open.push_back(host_sent);
    end else if (mixed_commands && pick < 35) begin
      next = command(TGT_SRAM, 1'($urandom % 8 == 0), 20'($urandom), 36'($urandom));
      sram_open.push_back(host_sent);
    end else begin
      next = command(TGT_STAGE0, mixed_commands ? 1'($urandom % 2) : 1'(host_sent % 2), 20'($urandom), 36'd0);
      on_chip_open.push_back(host_sent);
    end
    cmd_queue.push_back(next);
    host_sent++;
  endtask

  // Return each IPv6 first pass on its own lane after loop_delay cycles
  always @(posedge clk) begin
    lane_t pass;

    if (loop_delay > 0) begin
      for (int i = 0; i < 2; i++) begin
        if (issue[i].op == OP_V6 && !issue[i].second_pass) begin
          pass = issue[i];
          pass.second_pass = 1'b1;
          loop_line[(loop_time + loop_delay) % 128][i] = pass;
        end

        // Let a second pass leave the engine one pass time later
        if (leave_model && issue[i].op == OP_V6 && issue[i].second_pass)
          leave_line[(loop_time + loop_delay) % 128][issue[i].gen]++;
      end

      // Measure cycles with words waiting and none taken
      if (rx_valid[0] && !rx_take[0]) pop_wait++;
      else pop_wait = 0;
      if (pop_wait > pop_wait_max) pop_wait_max = pop_wait;

      // Count empty lanes after four words have waited for three cycles
      if (full_waits >= 3 && (issue[0].op == OP_NONE || (issue[1].op == OP_NONE && issue[0].op != OP_WRITE)))
        idle_lanes++;
      full_waits = rx_valid[3] ? full_waits + 1 : 0;

      if (issue[0].second_pass && issue[1].second_pass) both_run++;
      else both_run = 0;
      if (both_run > both_run_max) both_run_max = both_run;

      if (loop_source && issue[0].op == OP_WRITE && issue[0].key[56]) begin
        if (publish_last >= 0 && cycle - publish_last > publish_gap_max) publish_gap_max = cycle - publish_last;
        if (publish_first < 0) publish_first = cycle;
        publish_last = cycle;
        publish_count++;
      end
      if (issue[0].op == OP_WRITE) begin
        if (write_first < 0) write_first = cycle;
        if (cycle - last_write < write_gap_min) write_gap_min = cycle - last_write;
        last_write = cycle;
        loop_writes++;
      end
      loop_keys += $countones(rx_take);
      loop_time++;
    end
  end

  always @(negedge clk) begin
    if (loop_delay > 0) begin
      recirc[0] <= loop_line[loop_time % 128][0];
      recirc[1] <= loop_line[loop_time % 128][1];
      loop_line[loop_time % 128][0] = '0;
      loop_line[loop_time % 128][1] = '0;
      if (leave_model) begin
        left_gen0 <= 3'(leave_line[loop_time % 128][0]);
        left_gen1 <= 3'(leave_line[loop_time % 128][1]);
      end
      leave_line[loop_time % 128][0] = 0;
      leave_line[loop_time % 128][1] = 0;

      // Offer words at the link rate (link_words per 3 cycles) or without limit
      link_credit += link_words;
      while (loop_source && (link_rate ? link_credit >= 3 : rx_queue.size() < 8) && rx_queue.size() < 256) begin
        link_credit -= 3;
        if ($urandom % 100 < (v6_phase > 0 ? ((loop_time % (v6_phase + v4_phase) < v6_phase) ? 100 : 0) : v6_percent)) begin
          rx_queue.push_back(v6_first(12'($urandom), {$urandom, $urandom, $urandom, $urandom}));
          rx_queue.push_back(v6_second({$urandom, $urandom, $urandom, $urandom}));
          rx_arrival.push_back(cycle);
          rx_arrival.push_back(cycle);
          link_credit -= 3;
        end else begin
          rx_queue.push_back(v4_word(12'($urandom), $urandom));
          rx_arrival.push_back(cycle);
        end
      end
      if (!link_rate) link_credit = 0;

      // Send commands at the host's 3.125 million per second, host_rate / 576
      // per cycle, as one-write changes with a fence after every fence_every.
      // The host waits while the 32-entry queue is full.
      if (host_rate > 0) begin
        if (host_credit < 576) host_credit += host_rate;
        if (host_credit >= 576 && cmd_queue.size() < 32) begin
          host_credit -= 576;
          send_change_command();
        end
      end else if (storm_gap == 0) begin
        while (loop_source && cmd_queue.size() < 4)
          cmd_queue.push_back(command(TGT_STAGE0, publish_storm, 20'($urandom), 36'd0));
      end else if (loop_time % storm_gap == 0) begin
        cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'($urandom), 36'd0));
      end
      if (rx_queue.size() > backlog_max) backlog_max = rx_queue.size();
      if (cmd_queue.size() > queue_max) queue_max = cmd_queue.size();
    end
  end

  // Headroom of the receive FIFO under recirculation and a write storm. A
  // link-rate run at 72 or 90 MHz checks the backlog and the wait of every
  // word against the bounds of that clock.
  task automatic headroom_run(input int delay, input int percent, input bit limited, input int cycles,
                              input int mhz = 72, input int v6_turn = 0, input int v4_turn = 0);
    int    backlog_bound;
    int    wait_bound;
    string mix;

    restart();
    v6_percent = percent;
    v6_phase = v6_turn;
    v4_phase = v4_turn;
    backlog_max = 0;
    word_wait_max = 0;
    full_waits = 0;
    idle_lanes = 0;

    // At the link rate the host sends one command per 23 cycles at 72 MHz
    // and per 29 at 90 MHz, after a full command queue released at once
    link_words = mhz == 90 ? 4 : 5;
    storm_gap = limited ? (mhz == 90 ? 29 : 23) : 0;
    backlog_bound = mhz == 90 ? 36 : 80;
    wait_bound = mhz == 90 ? 32 : 48;
    if (limited) for (int i = 0; i < 32; i++) cmd_queue.push_back(command(TGT_STAGE0, 1'b0, 20'(i), 36'd0));
    link_rate = limited;
    link_credit = 0;
    pop_wait = 0;
    pop_wait_max = 0;
    both_run = 0;
    both_run_max = 0;
    last_write = -100;
    write_gap_min = 1000;
    loop_keys = 0;
    loop_writes = 0;
    loop_time = 0;
    for (int i = 0; i < 128; i++) begin
      loop_line[i][0] = '0;
      loop_line[i][1] = '0;
    end
    loop_delay = delay;
    tick(cycles);
    loop_delay = 0;

    // Clear recirc a cycle later, because the loop may have driven it in the
    // same step as the line above
    tick(1);
    recirc = '0;
    if (v6_turn > 0) mix = $sformatf("IPv6 %0d and IPv4 %0d cycles in turn", v6_turn, v4_turn);
    else mix = $sformatf("%0d%% IPv6", percent);
    $display("   delay %0d, %0s, %0s supply at %0d MHz: %0d words taken, %0d writes, longest stall %0d cycles, longest double second pass %0d, idle lanes %0d, backlog %0d words, longest wait %0d cycles",
             delay, mix, limited ? "link-rate" : "unlimited", mhz, loop_keys, loop_writes, pop_wait_max,
             both_run_max, idle_lanes, backlog_max, word_wait_max);
    v6_phase = 0;
    v4_phase = 0;
    check(idle_lanes == 0, $sformatf("headroom: no lane idles while four words wait (delay %0d)", delay));
    check(pop_wait_max <= delay + 2, $sformatf("headroom: no stall past one pass time (delay %0d)", delay));
    check(both_run_max <= delay + 2,
          $sformatf("headroom: second passes on both lanes for at most one pass time (delay %0d)", delay));
    check(write_gap_min >= 8 && loop_writes > 0, $sformatf("headroom: writes at least 8 cycles apart (delay %0d)", delay));
    if (limited) begin
      check(backlog_max <= backlog_bound,
            $sformatf("headroom: backlog within %0d words at %0d MHz (delay %0d, turns %0d and %0d)",
                      backlog_bound, mhz, delay, v6_turn, v4_turn));
      check(word_wait_max <= wait_bound,
            $sformatf("headroom: no word waits past %0d cycles at %0d MHz (delay %0d, turns %0d and %0d)",
                      wait_bound, mhz, delay, v6_turn, v4_turn));
    end
    storm_gap = 0;
    link_words = 5;
  endtask

  // Publish and generation rules
  task automatic test_publish();
    logic [127:0] key6;
    int first_pass;
    int second_pass;
    int publish1;
    int publish2;
    int index;

    $display("-- publish");
    restart();
    loop_source = 1'b0;
    loop_time = 0;
    for (int i = 0; i < 128; i++) begin
      loop_line[i][0] = '0;
      loop_line[i][1] = '0;
    end
    loop_delay = 42;
    key6 = 128'h2001_0db8_0000_0001_0000_0000_0000_0001;

    // An IPv6 lookup in generation 0 with its second pass due 44 cycles later
    rx_queue.push_back(v6_first(12'h010, key6));
    rx_queue.push_back(v6_second(key6));
    tick(5);
    check(seen_count == 1 && seen_gen[0] == 1'b0, "publish: lookup in generation 0");
    first_pass = seen_cycle[0];

    // Two publishes queued while it is between its passes
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd1, 36'h0_0000_0001));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b1, 20'd7, 36'h0_0000_0002));
    tick(70);
    loop_delay = 0;
    tick(2);
    publish1 = -1;
    publish2 = -1;
    second_pass = -1;
    for (index = 0; index < seen_count; index++) begin
      if (seen_op[index] == OP_WRITE && publish1 < 0) publish1 = seen_cycle[index];
      else if (seen_op[index] == OP_WRITE) publish2 = seen_cycle[index];
      if (seen_op[index] == OP_V6 && seen_second_pass[index]) second_pass = seen_cycle[index];
    end
    $display("   first pass %0d, publishes %0d and %0d, second pass %0d", first_pass, publish1, publish2,
             second_pass);
    check(publish1 > first_pass && publish1 < second_pass, "publish: first publish between the passes");
    check(second_pass > 0 && publish2 > second_pass,
          "publish: second publish after the straddling second pass");
    check(publish2 > 0 && publish2 - second_pass <= 6, "publish: second publish does not wait for the lookup to leave");
    settle_writes();
    check(tw_applied == 2, "publish: applied count after both");

    // IPv4 lookups read one snapshot and hold no publish
    restart();
    rx_queue.push_back(v4_word(12'h011, 32'h0A0A_0A0A));
    tick(4);
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd1, 36'd3));
    cmd_queue.push_back(command(TGT_STAGE0, 1'b1, 20'd8, 36'd4));
    tick(24);
    check(count_op(OP_WRITE) == 2, "publish: an IPv4 lookup in flight holds no publish");

    // An SRAM publish drains every older lookup like a fence
    restart();
    sram_cycles.delete();
    rx_queue.push_back(v4_word(12'h012, 32'h0A0A_0A0B));
    tick(4);
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd1, 36'd5));
    cmd_queue.push_back(command(TGT_SRAM, 1'b1, 20'd9, 36'd6));
    tick(30);
    check(count_op(OP_WRITE) == 1 && sram_cycles.size() == 0, "publish: SRAM publish waits for the older lookup");
    left_gen0 = 3'd1;
    tick(1);
    left_gen0 = 3'd0;
    tick(16);
    check(sram_cycles.size() == 1, "publish: SRAM publish sent once the older lookup left");
    check(fence_done == 0, "publish: SRAM publish does not count as a fence");

    // Back-to-back publishes are never issued in adjacent cycles
    restart();
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd0, 36'd5));
    cmd_queue.push_back(command(TGT_ROOT, 1'b1, 20'd1, 36'd6));
    cmd_queue.push_back(command(TGT_ROOT, 1'b0, 20'd1, 36'd7));
    tick(30);
    check(count_op(OP_WRITE) == 3, "publish: idle engine takes three writes");
    check(seen_count == 3 && seen_cycle[1] - seen_cycle[0] >= 2 && seen_cycle[2] - seen_cycle[1] >= 2,
          "publish: a cycle between consecutive writes");
  endtask

  // Publish storm under full IPv6 traffic
  task automatic test_publish_rate();
    int publishes;
    int first;
    int last;

    $display("-- publish rate");
    restart();
    v6_percent = 100;
    v6_phase = 0;
    link_rate = 1'b1;
    publish_storm = 1'b1;
    loop_writes = 0;
    write_first = -1;
    last_write = -100;
    loop_time = 0;
    for (int i = 0; i < 128; i++) begin
      loop_line[i][0] = '0;
      loop_line[i][1] = '0;
    end
    loop_delay = 42;
    tick(600);
    loop_delay = 0;
    publish_storm = 1'b0;
    tick(1);
    recirc = '0;
    publishes = loop_writes;
    first = write_first;
    last = last_write;
    $display("   %0d publishes in %0d cycles, %0d cycles apart", publishes, last - first,
             publishes > 1 ? (last - first) / (publishes - 1) : 0);
    check(publishes > 2 && (last - first) / (publishes - 1) <= 56,
          "publish rate: one-command publishes at most 56 cycles apart");
  endtask

  int clock_list [2] = '{72, 90};

  // Run IPv6 traffic at the link rate of a clock with host commands at the
  // host's rate: one-write changes, or a random mix with fences and SRAM writes
  // acknowledged by the port model
  task automatic host_rate_run(input int mhz, input int cycles, input bit mixed, input int fences,
                               input int speedup = 1);
    restart();
    v6_percent = 100;
    v6_phase = 0;
    v4_phase = 0;
    link_rate = 1'b1;
    link_words = mhz == 90 ? 4 : 5;
    link_credit = 0;
    host_rate = speedup * (mhz == 90 ? 20 : 25);
    host_credit = 0;
    host_sent = 0;
    mixed_commands = mixed;
    fence_every = fences;
    queue_max = 0;
    publish_count = 0;
    publish_first = -1;
    publish_last = -1;
    publish_gap_max = 0;
    loop_time = 0;
    for (int i = 0; i < 128; i++) begin
      loop_line[i][0] = '0;
      loop_line[i][1] = '0;
      leave_line[i][0] = 0;
      leave_line[i][1] = 0;
    end
    leave_model = 1'b1;

    // Reset the applied-count reference and the port
    for (int i = 0; i < COMMANDS; i++) command_done[i] = 1'b0;
    on_chip_open.delete();
    sram_open.delete();
    fence_open.delete();
    port_acks.delete();
    port_acked = 0;
    sram_marked = 0;
    truth = 0;
    applied_ahead = 0;
    fence_checks = 0;
    fence_mismatches = 0;
    fence_seen = fence_done;
    port_model = mixed;
    applied_model = 1'b1;

    loop_delay = 42;
    tick(cycles);
    host_rate = 0;
    loop_source = 1'b0;

    // Let the queued commands and the lookups in flight finish
    for (int i = 0; i < 400 && (cmd_queue.size() > 0 || truth < host_sent); i++) tick(10);
    tick(100);
    loop_delay = 0;
    leave_model = 1'b0;
    tick(1);
    recirc = '0;
    left_gen0 = '0;
    left_gen1 = '0;

    applied_model = 1'b0;
    port_model = 1'b0;
    sram_wr_ready = 1'b1;
    sram_writes_idle = 1'b1;
  endtask

  function automatic int publish_spacing();
    return publish_count > 1 ? (publish_last - publish_first) / (publish_count - 1) : 0;
  endfunction

  task automatic test_change_storm();
    $display("-- one-write changes at the host rate");
    foreach (clock_list[c]) begin
      host_rate_run(clock_list[c], 12000, 1'b0, 0);
      $display("   %0d MHz: %0d commands sent, %0d publishes, %0d cycles apart on average, longest gap %0d, queue at most %0d of 32",
               clock_list[c], host_sent, publish_count, publish_spacing(), publish_gap_max, queue_max);
      check(queue_max < 32, $sformatf("publish rate: command queue never full at %0d MHz", clock_list[c]));
      check(applied_ahead == 0 && tw_applied == 32'(host_sent),
            $sformatf("publish rate: every command of the storm applied at %0d MHz", clock_list[c]));

      // Offer twice the host rate, so that the queue stays full and the
      // publish interval alone sets the pace
      host_rate_run(clock_list[c], 6000, 1'b0, 0, 2);
      $display("   %0d MHz, queue kept full: %0d publishes, %0d cycles apart on average, longest gap %0d",
               clock_list[c], publish_count, publish_spacing(), publish_gap_max);
      check(publish_count > 100 && publish_spacing() <= 46,
            $sformatf("publish rate: one-write changes at most 46 cycles apart at %0d MHz", clock_list[c]));
    end
  endtask

  // TW_APPLIED against the reference with a random command mix
  task automatic test_applied_fences();
    $display("-- applied count at fences");
    foreach (clock_list[c]) begin
      host_rate_run(clock_list[c], 8000, 1'b1, 7);
      $display("   %0d MHz: %0d commands, %0d fences checked, %0d SRAM writes acknowledged, TW_APPLIED %0d",
               clock_list[c], host_sent, fence_checks, port_acked, tw_applied);
      check(fence_checks > 10 && fence_mismatches == 0,
            $sformatf("applied: TW_APPLIED counts each fence with FENCE_DONE at %0d MHz", clock_list[c]));
      check(applied_ahead == 0, $sformatf("applied: never ahead of the complete commands at %0d MHz", clock_list[c]));
      check(tw_applied == 32'(host_sent), $sformatf("applied: every command counted at %0d MHz", clock_list[c]));
    end
  endtask

  task automatic test_headroom();
    $display("-- receive FIFO headroom");
    headroom_run(41, 100, 1'b0, 3000);
    headroom_run(41, 70, 1'b0, 3000);
    headroom_run(80, 100, 1'b1, 3000);
    headroom_run(83, 50, 1'b1, 3000);
    headroom_run(6, 100, 1'b0, 3000);
  endtask

  // Change family at the link rate, so that the second passes of one turn
  // meet the keys of the next. The 48 and 24 cycle turns grow the backlog
  // without end when only one IPv6 request can be taken per cycle.
  task automatic test_transition();
    $display("-- receive FIFO backlog at family changes");
    foreach (clock_list[c]) begin
      headroom_run(42, 100, 1'b1, 3000, clock_list[c], 44, 44);
      headroom_run(42, 100, 1'b1, 3000, clock_list[c], 90, 90);
      headroom_run(42, 100, 1'b1, 3000, clock_list[c], 48, 24);
      headroom_run(42, 100, 1'b1, 3000, clock_list[c], 80, 8);
    end
  endtask

  initial begin
    $display("kp_sched unit bench");
    test_parser();
    test_priorities();
    test_publish();
    test_publish_rate();
    test_change_storm();
    test_applied_fences();
    test_fence();
    test_sram_hold();
    test_prefetch();
    test_epoch();
    test_counters();
    test_applied();
    test_write_spacing();
    test_headroom();
    test_transition();
    test_cadence();
    check(epoch_mismatches == 0, "epoch: every event shows in the epoch of the next cycle");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

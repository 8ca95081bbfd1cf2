// SRAM port unit bench

`timescale 1ps / 1ps

module tb_sram_port;

  import kp_pkg::*;
  import kp_sram_pkg::*;

  localparam time ENG_HALF  = 5556;
  localparam time SRAM_HALF = 3750;
  localparam time CAP_DELAY = 6000;
  localparam time FPGA_TCO  = 1000;
  localparam time SRAM_SKEW = 500;
  localparam time SRAM_TCO  = 3000;
  localparam time SRAM_TOH  = 400;

  // Clocks and resets

  logic eng_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic sram_cap_clk = 1'b0;
  logic sram_pin_clk = 1'b0;
  logic eng_rst = 1'b1;
  logic sram_rst = 1'b1;
  logic ctrl_rst;

  assign ctrl_rst = sram_rst;

  always #ENG_HALF eng_clk = ~eng_clk;
  always #SRAM_HALF sram_clk = ~sram_clk;
  // Run the shifted clocks from their own start time, because the capture shift exceeds
  // half a period and a delayed copy of sram_clk would lose edges
  initial begin
    #(SRAM_HALF + CAP_DELAY);
    forever begin
      sram_cap_clk = ~sram_cap_clk;
      #SRAM_HALF;
    end
  end

  initial begin
    #(SRAM_HALF + SRAM_SKEW);
    forever begin
      sram_pin_clk = ~sram_pin_clk;
      #SRAM_HALF;
    end
  end

  // Design

  lane_t [1:0]           tail_req;
  result_event_t [1:0]   sram_result;
  logic                  wr_valid;
  logic [SRAM_ABITS-1:0] wr_addr;
  logic [DATA_BITS-1:0]  wr_data;
  logic                  wr_ready;
  logic                  writes_idle;
  logic [SRAM_ABITS-1:0] sram_a;
  logic                  sram_ce_n;
  logic                  sram_we_n;
  logic                  sram_oe_n;
  logic                  sram_adv_n;
  logic [WORD_BITS-1:0]  sram_dq_o;
  logic [WORD_BITS-1:0]  sram_dq_t;
  logic [WORD_BITS-1:0]  sram_dq_i;
  logic [31:0]           ecc_corrected;
  logic [31:0]           ecc_fatal;
  error_event_t [2:0]    ecc_error;
  logic                  scrub_run = 1'b0;
  logic                  scrub_start = 1'b0;
  logic                  scrub_done;
  logic [SRAM_ABITS:0]   scrub_words = '0;
  logic                  scrub_words_request = 1'b0;
  logic                  scrub_words_ack;

  kp_sram_port dut (.*);

  // Pads and SRAM model

  logic [SRAM_ABITS-1:0] pin_a;
  logic                  pin_ce_n = 1'b1;
  logic                  pin_we_n = 1'b1;
  logic                  pin_oe_n = 1'b1;
  logic [WORD_BITS-1:0]  fpga_dq;
  logic                  fpga_drive;
  logic [WORD_BITS-1:0]  sram_drive_dq;
  logic                  sram_drive = 1'b0;
  logic [WORD_BITS-1:0]  dq;

  // Register the outputs on the falling edge, as the I/O cells of kp_top do
  logic [SRAM_ABITS-1:0] io_a;
  logic                  io_ce_n = 1'b1;
  logic                  io_we_n = 1'b1;
  logic                  io_oe_n = 1'b1;
  logic [WORD_BITS-1:0]  io_dq;
  logic [WORD_BITS-1:0]  io_dq_t = '1;
  int                    split_enables = 0;

  always @(negedge sram_clk) begin
    io_a    <= sram_a;
    io_ce_n <= sram_ce_n;
    io_we_n <= sram_we_n;
    io_oe_n <= sram_oe_n;
    io_dq   <= sram_dq_o;
    io_dq_t <= sram_dq_t;
  end

  always @(io_dq_t)
    if (io_dq_t != '0 && io_dq_t != '1)
      split_enables++;

  // Delay the I/O cell outputs as transport delays, which both simulators support
  always @(io_a)    pin_a      <= #FPGA_TCO io_a;
  always @(io_ce_n) pin_ce_n   <= #FPGA_TCO io_ce_n;
  always @(io_we_n) pin_we_n   <= #FPGA_TCO io_we_n;
  always @(io_oe_n) pin_oe_n   <= #FPGA_TCO io_oe_n;
  always @(io_dq)   fpga_dq    <= #FPGA_TCO io_dq;
  always @(io_dq_t) fpga_drive <= #FPGA_TCO !(&io_dq_t);

  // Resolve the bus by hand, which both simulators treat alike
  always_comb
    if (fpga_drive)
      dq = fpga_dq;
    else if (sram_drive && !pin_oe_n)
      dq = sram_drive_dq;
    else
      dq = 'z;

  assign sram_dq_i = dq;

  logic [WORD_BITS-1:0]  memory [1 << SRAM_ABITS];
  logic [2:0]            pipe_read;
  logic [2:0]            pipe_write;
  logic [SRAM_ABITS-1:0] pipe_addr [3];
  int                    undriven_writes = 0;
  int                    contentions = 0;
  int                    sram_writes = 0;

  function automatic logic [WORD_BITS-1:0] memory_word(input logic [SRAM_ABITS-1:0] addr);
    logic [WORD_BITS-1:0] word;
    word = memory[addr];
    if ($isunknown(word))
      word = '0;
    return word;
  endfunction

  always @(posedge sram_pin_clk) begin
    // sample a write presented two edges ago
    if (pipe_write[1]) begin
      if (!fpga_drive || $isunknown(dq))
        undriven_writes++;
      else begin
        memory[pipe_addr[1]] = dq;
        sram_writes++;
      end
    end

    // drive read data of the access sampled two edges ago
    if (pipe_read[1]) begin
      sram_drive_dq <= #SRAM_TCO memory_word(pipe_addr[1]);
      sram_drive    <= #SRAM_TCO 1'b1;
    end else
      sram_drive <= #SRAM_TOH 1'b0;

    pipe_read[1]  <= pipe_read[0];
    pipe_write[1] <= pipe_write[0];
    pipe_addr[1]  <= pipe_addr[0];
    pipe_read[0]  <= !pin_ce_n && pin_we_n;
    pipe_write[0] <= !pin_ce_n && !pin_we_n;
    pipe_addr[0]  <= pin_a;
  end

  always @(fpga_drive or sram_drive or pin_oe_n)
    if (fpga_drive && sram_drive && !pin_oe_n)
      contentions++;

  // Checks

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input logic ok);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Scoreboard: one entry per tag

  logic [DATA_BITS-1:0] expect_data [4096];
  logic                 expect_fatal [4096];
  logic                 outstanding [4096];
  int                   answers [4096];
  int                   wrong = 0;
  int                   dropped = 0;
  int                   matched = 0;
  int                   errors = 0;
  int                   duplicates = 0;
  logic                 allow_drop = 1'b0;
  logic                 allow_error = 1'b0;
  int                   next_tag = 0;
  int                   tag;
  int                   wrong_before_result;

  // Score one answer against the SRAM word of its tag
  task automatic score(input result_event_t answer);
    tag = answer.result.tag;
    answers[tag]++;
    if (!outstanding[tag]) begin
      duplicates++;
      $display("  tag %0d answered again, status %0d", tag, answer.result.status);
    end
    outstanding[tag] = 1'b0;
    wrong_before_result = wrong;
    case (answer.result.status)
      ST_DROPPED: begin
        dropped++;
        if (!allow_drop)
          wrong++;
      end
      ST_ERROR: begin
        errors++;
        if (!expect_fatal[tag] && !allow_error)
          wrong++;
      end
      ST_MATCH: begin
        matched++;
        if (expect_fatal[tag] || !expect_data[tag][28]
            || answer.result.next_hop != expect_data[tag][27:12]
            || answer.result.prefix_len != expect_data[tag][11:4])
          wrong++;
      end
      default:
        if (expect_fatal[tag] || expect_data[tag][28])
          wrong++;
    endcase
    if (answer.epoch != 4'(tag) || answer.gen != tag[4])
      wrong++;
    if (wrong != wrong_before_result)
      $display("  tag %0d: status %0d next hop %h, expected %h", tag, answer.result.status,
               answer.result.next_hop, expect_data[tag]);
  endtask

  // Score the older answer first
  always @(posedge eng_clk)
    for (int i = 0; i < 2; i++)
      if (sram_result[i].valid)
        score(sram_result[i]);

  function automatic int pending_count();
    int count = 0;
    for (int i = 0; i < 4096; i++)
      if (outstanding[i])
        count++;
    return count;
  endfunction

  // Lookups held per lane and answer times, counted from the cycle a request is presented

  int   engine_cycle = 0;
  int   asked_cycle [4096];
  int   asked_lane [4096];
  int   held [2] = '{0, 0};
  int   held_peak [2] = '{0, 0};
  int   longest_answer = 0;
  int   unqueued_answer = 0;
  int   full_events = 0;
  int   last_answered [2] = '{0, 0};
  int   out_of_order = 0;
  int   paired_cycles = 0;

  // Expect every lane's answers in the order that the lane asked, across both answers of a cycle
  always @(posedge eng_clk) begin
    int answered;
    for (int lane = 0; lane < 2; lane++)
      if (tail_req[lane].tail) begin
        asked_cycle[tail_req[lane].tag] = engine_cycle;
        asked_lane[tail_req[lane].tag]  = lane;
        held[lane]++;
      end
    for (int i = 0; i < 2; i++)
      if (sram_result[i].valid) begin
        answered = sram_result[i].result.tag;
        held[asked_lane[answered]]--;
        if (engine_cycle - asked_cycle[answered] > longest_answer)
          longest_answer = engine_cycle - asked_cycle[answered];
        if (asked_cycle[answered] < last_answered[asked_lane[answered]])
          out_of_order++;
        last_answered[asked_lane[answered]] = asked_cycle[answered];
      end
    if (sram_result[0].valid && sram_result[1].valid)
      paired_cycles++;
    for (int lane = 0; lane < 2; lane++)
      if (held[lane] > held_peak[lane])
        held_peak[lane] = held[lane];
    full_events += int'(ecc_error[1].valid) + int'(ecc_error[2].valid);
    engine_cycle++;
  end

  // Follow each return FIFO from both of its pointers. Flag a free count from the port above
  // the room that turn-order writes really have, and a return refused by a ready FIFO.
  int return_level [2];
  int return_peak [2] = '{0, 0};
  int room_overstated = 0;
  int returns_refused = 0;

  always @(posedge sram_clk) begin
    int next_free;
    int other_free;
    int room;

    return_level[0] = int'(5'(dut.g_returns[0].u_returns.wr_bin
                              - dut.g_returns[0].u_returns.rd_step + 5'd1));
    return_level[1] = int'(5'(dut.g_returns[1].u_returns.wr_bin
                              - dut.g_returns[1].u_returns.rd_step + 5'd1));
    for (int half = 0; half < 2; half++)
      if (return_level[half] > return_peak[half])
        return_peak[half] = return_level[half];

    if (dut.sram_ret_both && dut.g_returns[0].u_returns.wr_ready
        && dut.g_returns[1].u_returns.wr_ready) begin
      next_free  = 16 - return_level[int'(dut.sram_ret_odd)];
      other_free = 16 - return_level[int'(!dut.sram_ret_odd)];
      room       = (2 * next_free < 2 * other_free + 1) ? 2 * next_free : 2 * other_free + 1;
      if (int'(dut.sram_ret_free) > room)
        room_overstated++;
    end

    if (dut.sram_ret_write[0] && dut.g_returns[0].u_returns.wr_ready
        && dut.g_returns[0].u_returns.full_flag)
      returns_refused++;
    if (dut.sram_ret_write[1] && dut.g_returns[1].u_returns.wr_ready
        && dut.g_returns[1].u_returns.full_flag)
      returns_refused++;
  end

  // Ask for a tail in every cycle for a run, from lane 0, lane 1 or both, and expect every
  // lookup to be answered with its SRAM word
  task automatic burst(input int lanes, input int cycles);
    string name;
    int    wrong_start;
    int    errors_start;
    int    dropped_start;
    int    full_start;
    int    order_start;
    int    paired_start;

    if (lanes == 3)
      name = $sformatf("both lanes for %0d cycles", cycles);
    else
      name = $sformatf("lane %0d alone for %0d cycles", lanes - 1, cycles);
    $display("  %s", name);
    wrong_start    = wrong;
    errors_start   = errors;
    dropped_start  = dropped;
    full_start     = full_events;
    order_start    = out_of_order;
    paired_start   = paired_cycles;
    held           = '{0, 0};
    held_peak      = '{0, 0};
    return_peak    = '{0, 0};
    longest_answer = 0;
    for (int i = 0; i < cycles; i++)
      present(lanes, 19'(100 + (i % 64) * 7), 19'(100 + ((i + 9) % 64) * 7));
    drain(2000);
    $display("    at most %0d and %0d lookups held in lanes 0 and 1", held_peak[0], held_peak[1]);
    $display("    longest answer %0d cycles, %0d more than a lone lookup", longest_answer,
             longest_answer - unqueued_answer);
    $display("    %0d with status 3, %0d dropped, %0d wait queue overflows", errors - errors_start,
             dropped - dropped_start, full_events - full_start);
    $display("    two answers in %0d cycles", paired_cycles - paired_start);
    $display("    return FIFOs held at most %0d and %0d entries", return_peak[0], return_peak[1]);
    check({name, ", every lookup answered with its tail"}, wrong == wrong_start
          && errors == errors_start && dropped == dropped_start && full_events == full_start
          && pending_count() == 0 && duplicates == 0);
    check({name, ", answers in each lane's order"}, out_of_order == order_start);
  endtask

  // Watch writes_idle against the SRAM contents

  logic [SRAM_ABITS-1:0] watched [32];
  int                    watched_count = 0;
  logic                  watch_idle = 1'b0;
  int                    since_accept = 0;
  int                    idle_early = 0;
  logic [DATA_BITS-1:0]  accepted_data [1 << SRAM_ABITS];

  function automatic int missing_words();
    int count = 0;
    for (int i = 0; i < watched_count; i++)
      if (memory_word(watched[i]) != ecc_encode(accepted_data[watched[i]]))
        count++;
    return count;
  endfunction

  // Record what the port took, and flag an idle port while a taken write is missing. The
  // scheduler ignores writes_idle for three cycles after a write is taken.
  always @(posedge eng_clk) begin
    if (wr_valid && wr_ready) begin
      accepted_data[wr_addr] = wr_data;
      since_accept = 0;
    end else
      since_accept++;
    if (watch_idle && writes_idle && since_accept > 3 && missing_words() != 0)
      idle_early++;
  end

  // Stimulus tasks

  logic [DATA_BITS-1:0] shadow [1 << SRAM_ABITS];

  function automatic logic [DATA_BITS-1:0] leaf_word(input int seed);
    logic [DATA_BITS-1:0] word;
    word        = '0;
    word[28]    = (seed % 5) != 0;
    word[27:12] = 16'(seed * 2654435761);
    word[11:4]  = 8'(64 + seed % 17);
    return word;
  endfunction

  function automatic lane_t lookup(input int tag, input logic [SRAM_ABITS-1:0] addr);
    lane_t slot;
    slot           = '0;
    slot.op        = OP_V6;
    slot.tag       = 12'(tag);
    slot.epoch     = 4'(tag);
    slot.gen       = tag[4];
    slot.tail      = 1'b1;
    slot.sram_addr = addr;
    return slot;
  endfunction

  task automatic idle_lanes();
    tail_req = '0;
  endtask

  task automatic write_word(input logic [SRAM_ABITS-1:0] addr, input logic [DATA_BITS-1:0] data);
    int guard = 0;
    wr_valid = 1'b1;
    wr_addr  = addr;
    wr_data  = data;
    while (!wr_ready && guard < 3000) begin
      @(posedge eng_clk);
      #1;
      guard++;
    end
    // Give up on a port that never takes the write, and let the checks report it
    if (!wr_ready) begin
      $display("  write to %0d never taken", addr);
      wr_valid = 1'b0;
      return;
    end
    @(posedge eng_clk);
    #1;
    wr_valid = 1'b0;
    shadow[addr] = data;
  endtask

  task automatic wait_writes_idle();
    int guard = 0;
    @(posedge eng_clk);
    while (!writes_idle && guard < 2000) begin
      @(posedge eng_clk);
      guard++;
    end
    #1;
  endtask

  // Present one or two lookups in this engine cycle
  task automatic present(input int lanes, input logic [SRAM_ABITS-1:0] addr0,
                         input logic [SRAM_ABITS-1:0] addr1);
    int                    tag;
    logic [SRAM_ABITS-1:0] addr;
    for (int lane = 0; lane < 2; lane++)
      if (lanes[lane]) begin
        tag      = next_tag;
        addr     = lane == 0 ? addr0 : addr1;
        next_tag = (next_tag + 1) % 4096;
        expect_data[tag]  = shadow[addr];
        if ($isunknown(expect_data[tag]))
          expect_data[tag] = '0;
        expect_fatal[tag] = 1'b0;
        outstanding[tag]  = 1'b1;
        answers[tag]      = 0;
        tail_req[lane]    = lookup(tag, addr);
      end
    @(posedge eng_clk);
    #1;
    idle_lanes();
  endtask

  // Keep two idle cycles after a pair, which holds the lookups at the key link's IPv6 rate
  task automatic pause();
    repeat (2) @(posedge eng_clk);
    #1;
  endtask

  task automatic drain(input int limit);
    int guard = 0;
    while (pending_count() != 0 && guard < limit) begin
      @(posedge eng_clk);
      guard++;
    end
    repeat (4) @(posedge eng_clk);
    #1;
  endtask

  task automatic wait_open();
    int guard = 0;
    while (!(wr_ready && writes_idle) && guard < 5000) begin
      @(posedge eng_clk);
      guard++;
    end
    #1;
  endtask

  // Scrub sweep

  int                    scrub_reads = 0;
  int                    scrub_first = 0;
  int                    scrub_last = 0;
  logic [SRAM_ABITS:0]   scrub_next = '0;
  int                    scrub_out_of_order = 0;
  int                    scrub_hits = 0;
  int                    corrected_events = 0;
  int                    fatal_events = 0;
  logic [23:0]           corrected_addr;
  logic [23:0]           fatal_addr;
  int                    sram_cycle = 0;
  int                    grant_clashes = 0;
  int                    early_takes = 0;
  logic [SRAM_ABITS-1:0] race_addr = '1;
  int                    race_return = 0;
  int                    race_write = 0;

  always @(posedge sram_clk) begin
    sram_cycle++;
    if (dut.scrub_valid && dut.scrub_ready) begin
      if (scrub_reads == 0)
        scrub_first = sram_cycle;
      scrub_last = sram_cycle;
      if (20'(dut.scrub_addr) != scrub_next)
        scrub_out_of_order++;
      scrub_next = 20'(dut.scrub_addr) + 1'b1;
      scrub_reads++;
    end
    // a host write issued to the word of a scrub sequence that is still open
    if (dut.u_ctrl.issue_host_write && dut.u_ctrl.scrub_busy
        && dut.u_ctrl.issue_addr == dut.u_ctrl.scrub_addr_held)
      scrub_hits++;
    // two accesses granted for one cycle, or a queue head taken before it is due, which
    // stops the run at once because the queues can stall after it until the time-out
    if (int'(dut.u_ctrl.grant_second) + int'(dut.u_ctrl.grant_lookup) + int'(dut.u_ctrl.grant_scrub)
        + int'(dut.u_ctrl.grant_writeback) + int'(dut.u_ctrl.grant_host) > 1)
      grant_clashes++;
    if (dut.u_ctrl.open && (dut.u_ctrl.grant_lookup && !dut.u_ctrl.u_req_head.head_due
                            || dut.u_ctrl.grant_host && !dut.u_ctrl.u_wrq_head.head_due))
      early_takes++;
    if (grant_clashes + early_takes == 1) begin
      $display("  grant error at SRAM cycle %0d", sram_cycle);
      check("one access granted per cycle", grant_clashes == 0);
      check("queue heads taken only when due", early_takes == 0);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end
    // the scrub return and the host write of the word under test
    if (dut.u_ctrl.ret_push && dut.u_ctrl.ret_data.scrub && dut.u_ctrl.ret_data.addr == race_addr)
      race_return = sram_cycle;
    if (dut.u_ctrl.issue_host_write && dut.u_ctrl.issue_addr == race_addr)
      race_write = sram_cycle;
  end

  always @(posedge eng_clk) begin
    if (ecc_error[0].valid) begin
      if (ecc_error[0].kind == 4'd1) begin
        corrected_events++;
        corrected_addr = ecc_error[0].info;
      end else begin
        fatal_events++;
        fatal_addr = ecc_error[0].info;
      end
    end
  end

  // Give the SRAM side a word count the way the register side does
  task automatic set_scrub_words(input int words);
    @(posedge eng_clk);
    #1;
    scrub_words = (SRAM_ABITS + 1)'(words);
    scrub_words_request = ~scrub_words_request;
    while (scrub_words_ack != scrub_words_request)
      @(posedge eng_clk);
    #1;
  endtask

  // Ask for one pass and wait for it to finish
  task automatic scrub_pass(input int limit, output logic finished);
    int guard = 0;
    @(posedge eng_clk);
    #1;
    scrub_start = ~scrub_start;
    while (scrub_done != scrub_start && guard < limit) begin
      @(posedge eng_clk);
      guard++;
    end
    finished = scrub_done == scrub_start;
    #1;
  endtask

  // Tail returns and the closing of the crossing

  int first_take_cycle = 0;
  int live_takes = 0;
  int closed_cycle = 0;
  int close_takes = 0;
  int close_take_tag = 0;

  // Count a return as live when its head is taken while its slot still waits for it
  always @(posedge eng_clk) begin
    read_ret_t  first;
    read_ret_t  second;
    logic [1:0] live;

    first   = dut.g_returns[0].u_ret_head.head;
    second  = dut.g_returns[1].u_ret_head.head;
    live[0] = dut.head_take[0] && dut.head_current[0] && !first.scrub;
    live[1] = dut.head_take[1] && dut.head_current[1] && !second.scrub;
    if (live != '0) begin
      if (live_takes == 0)
        first_take_cycle = sram_cycle;
      live_takes++;
    end
    if (dut.closing) begin
      closed_cycle = sram_cycle;
      if (live != '0) begin
        close_takes++;
        close_take_tag = dut.pending_tag[live[0] ? first.slot : second.slot];
      end
    end
  end

  // Ask for a pair of tails in each of eight cycles. The run ends well before its first
  // return, because a lookup granted after the closing could take a freed slot together with
  // a stray drop, which would hide a second answer.
  task automatic tail_run();
    for (int i = 0; i < 8; i++)
      present(3, 19'(100 + i * 7), 19'(156 + i * 7));
  endtask

  // Scenarios

  initial begin
    int corrected_before;
    int fatal_before;
    int wrong_before;
    int dropped_before;
    int undriven_before;
    logic saw_event;
    int fatal_tag;
    int mismatches;
    int writes_base;
    logic writer_done;
    time start_time;

    tail_req = '0;
    wr_valid = 1'b0;
    wr_addr  = '0;
    wr_data  = '0;
    for (int i = 0; i < 4096; i++) begin
      outstanding[i] = 1'b0;
      answers[i]     = 0;
    end

    $display("reset release");
    repeat (8) @(posedge eng_clk);
    eng_rst = 1'b0;
    @(posedge sram_clk);
    sram_rst = 1'b0;
    wait_open();
    check("crossing opens after reset", wr_ready && writes_idle);

    $display("table writes");
    for (int i = 0; i < 64; i++)
      write_word(19'(i * 7 + 100), leaf_word(i));
    wait_writes_idle();
    check("writes acknowledged", writes_idle && sram_writes == 64);
    begin
      mismatches = 0;
      for (int i = 0; i < 64; i++)
        if (memory_word(19'(i * 7 + 100)) != ecc_encode(leaf_word(i)))
          mismatches++;
      check("SRAM holds the encoded words", mismatches == 0);
    end

    $display("latency of a lone lookup");
    start_time = $time;
    present(1, 19'd107, 19'd0);
    while (pending_count() != 0)
      @(posedge eng_clk);
    $display("  tail request to result: %0d ps, %0d engine cycles", $time - start_time + 1,
             ($time - start_time + 1) / (2 * ENG_HALF));
    #1;

    $display("lookups from both lanes");
    for (int i = 0; i < 64; i++)
    begin
      present(3, 19'(i * 7 + 100), 19'(((i * 13) % 64) * 7 + 100));
      pause();
    end
    drain(2000);
    check("every lookup answered once", pending_count() == 0 && duplicates == 0);
    check("lookup results match", wrong == 0 && matched > 0);

    $display("ECC single and double errors");
    corrected_before = ecc_corrected;
    fatal_before     = ecc_fatal;
    wrong_before     = wrong;
    memory[19'd107]  = memory[19'd107] ^ (36'd1 << 17);
    memory[19'd114]  = memory[19'd114] ^ (36'd1 << 33);
    memory[19'd121]  = memory[19'd121] ^ (36'd1 << 35);
    memory[19'd128]  = memory[19'd128] ^ (36'd1 << 3) ^ (36'd1 << 20);
    present(1, 19'd107, 19'd0);
    present(2, 19'd0, 19'd114);
    present(1, 19'd121, 19'd0);
    fatal_tag = next_tag;
    present(1, 19'd128, 19'd0);
    expect_fatal[fatal_tag] = 1'b1;
    saw_event = 1'b0;
    fork
      begin
        repeat (200) begin
          @(posedge eng_clk);
          if (ecc_error[0].valid && ecc_error[0].kind == 4'd2 && ecc_error[0].info == 24'd128)
            saw_event = 1'b1;
        end
      end
    join
    drain(1000);
    check("single errors corrected", ecc_corrected - corrected_before == 3);
    check("double error flagged", ecc_fatal - fatal_before == 1 && saw_event);
    check("ECC answers correct", wrong == wrong_before && pending_count() == 0);
    for (int i = 1; i < 5; i++)
      memory[19'(100 + i * 7)] = ecc_encode(leaf_word(i));

    $display("tail requests in every cycle");
    // Time a lone lookup first, as the answer time without any wait for a slot
    longest_answer = 0;
    present(1, 19'd100, 19'd0);
    drain(1000);
    unqueued_answer = longest_answer;
    $display("  lone lookup answered after %0d engine cycles", unqueued_answer);
    burst(3, 31);
    burst(3, 36);
    burst(3, 44);
    burst(1, 40);
    burst(2, 44);

    $display("  both lanes for 36 cycles across an SRAM reset");
    begin
      int duplicates_start;
      int full_start;
      int held_at_reset;

      allow_drop       = 1'b1;
      wrong_before     = wrong;
      dropped_before   = dropped;
      duplicates_start = duplicates;
      full_start       = full_events;
      fork
        for (int i = 0; i < 36; i++)
          present(3, 19'(100 + (i % 64) * 7), 19'(100 + ((i + 9) % 64) * 7));
        begin
          repeat (24) @(posedge eng_clk);
          #1;
          held_at_reset = held[0] + held[1];
          sram_rst = 1'b1;
          repeat (40) @(posedge sram_clk);
          #1;
          sram_rst = 1'b0;
        end
      join
      drain(4000);
      $display("    %0d lookups held at the reset, %0d dropped", held_at_reset,
               dropped - dropped_before);
      check("queued lookups across an SRAM reset answered once", pending_count() == 0
            && duplicates == duplicates_start && wrong == wrong_before
            && dropped > dropped_before && full_events == full_start);
      wait_open();

      // Reset the engine side with both queues in use, and ask again in the first cycle after
      $display("  both lanes for 30 cycles, then an engine reset");
      for (int i = 0; i < 30; i++)
        present(3, 19'(100 + (i % 64) * 7), 19'(100 + ((i + 9) % 64) * 7));
      $display("    %0d lookups held at the reset", held[0] + held[1]);
      eng_rst = 1'b1;
      repeat (3) @(posedge eng_clk);
      #1;
      eng_rst = 1'b0;
      for (int i = 0; i < 4096; i++)
        outstanding[i] = 1'b0;
      duplicates_start = duplicates;
      present(3, 19'd100, 19'd107);
      drain(4000);
      wait_open();
      allow_drop   = 1'b0;
      wrong_before = wrong;
      for (int i = 0; i < 8; i++)
        present(3, 19'(100 + i * 7), 19'(135 + i * 7));
      drain(1000);
      check("no stale answer after an engine reset with lookups queued",
            duplicates == duplicates_start && wrong == wrong_before && pending_count() == 0
            && full_events == full_start);
    end

    $display("read and write order");
    wrong_before = wrong;
    shadow[19'd500] = leaf_word(1001);
    memory[19'd500] = ecc_encode(leaf_word(1001));
    wr_valid = 1'b1;
    wr_addr  = 19'd500;
    wr_data  = leaf_word(1002);
    while (!wr_ready) begin
      @(posedge eng_clk);
      #1;
    end
    // same cycle as the write: the read goes first
    expect_data[next_tag] = leaf_word(1001);
    tail_req[0]           = lookup(next_tag, 19'd500);
    outstanding[next_tag] = 1'b1;
    next_tag++;
    @(posedge eng_clk);
    #1;
    wr_valid = 1'b0;
    shadow[19'd500] = leaf_word(1002);
    present(1, 19'd500, 19'd0);
    drain(1000);
    check("read and write keep engine order", wrong == wrong_before);

    $display("SRAM reset alone with lookups waiting");
    allow_drop     = 1'b1;
    wrong_before   = wrong;
    dropped_before = dropped;
    for (int i = 0; i < 24; i++) begin
      present(3, 19'(100 + (i % 64) * 7), 19'(100 + ((i + 5) % 64) * 7));
      pause();
    end
    @(posedge sram_clk);
    #1;
    sram_rst = 1'b1;
    for (int i = 0; i < 20; i++)
      present(i % 2 + 1, 19'(100 + i * 7), 19'(107 + i * 7));
    repeat (40) @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    @(posedge eng_clk);
    #1;
    present(3, 19'd100, 19'd107);
    drain(4000);
    check("lookups across SRAM reset answered once", pending_count() == 0 && duplicates == 0);
    check("waiting lookups dropped", dropped - dropped_before >= 20 && wrong == wrong_before);
    wait_open();
    allow_drop = 1'b0;
    for (int i = 0; i < 8; i++)
      present(3, 19'(100 + i * 7), 19'(135 + i * 7));
    drain(1000);
    check("lookups after SRAM reset correct", wrong == wrong_before && pending_count() == 0);

    $display("SRAM reset one cycle after a write address");
    undriven_before = undriven_writes;
    wr_valid = 1'b1;
    wr_addr  = 19'd600;
    wr_data  = leaf_word(600);
    while (!wr_ready) begin
      @(posedge eng_clk);
      #1;
    end
    @(posedge eng_clk);
    #1;
    wr_valid = 1'b0;
    @(negedge sram_we_n);
    #1;
    sram_rst = 1'b1;
    repeat (10) @(posedge sram_clk);
    #1;
    sram_rst = 1'b0;
    check("write data driven through reset",
          undriven_writes == undriven_before && memory_word(19'd600) == ecc_encode(leaf_word(600)));
    shadow[19'd600] = leaf_word(600);
    wait_open();

    $display("SRAM reset alone with writes and reads in flight");
    allow_drop     = 1'b1;
    wrong_before   = wrong;
    undriven_before = undriven_writes;
    writes_base    = sram_writes;
    writer_done    = 1'b0;
    watched_count  = 24;
    for (int i = 0; i < 24; i++)
      watched[i] = 19'(700 + i);
    watch_idle = 1'b1;
    fork
      // Write 24 words twice without a gap, so every word ends with its second value
      begin
        for (int i = 0; i < 48; i++)
          write_word(19'(700 + i % 24), leaf_word(2000 + i));
        writer_done = 1'b1;
      end
      begin
        for (int i = 0; i < 40; i++) begin
          present(i % 2 + 1, 19'(100 + (i % 16) * 7), 19'(107 + (i % 16) * 7));
          pause();
        end
      end
      // Reset once in each half of the stream, one cycle after a write address
      for (int round = 0; round < 2; round++) begin
        while (sram_writes < writes_base + 12 + 24 * round && !writer_done)
          @(posedge sram_clk);
        do begin
          @(posedge sram_clk);
          #1;
        end while (sram_we_n && !writer_done);
        sram_rst = 1'b1;
        repeat (30) @(posedge sram_clk);
        #1;
        sram_rst = 1'b0;
      end
    join
    wait_writes_idle();
    drain(4000);
    mismatches = missing_words();
    $display("  %0d SRAM writes in all, %0d words missing", sram_writes, mismatches);
    check("every write present after SRAM reset, last one wins", writes_idle && mismatches == 0);
    check("writes_idle low until replayed writes acknowledged", idle_early == 0);
    check("reads across SRAM reset answered once", pending_count() == 0 && duplicates == 0
          && wrong == wrong_before);
    check("no undriven data across SRAM reset", undriven_writes == undriven_before);
    watch_idle = 1'b0;
    allow_drop = 1'b0;

    $display("engine reset alone with lookups waiting");
    allow_drop = 1'b1;
    for (int i = 0; i < 16; i++)
      present(3, 19'(100 + i * 7), 19'(107 + i * 7));
    eng_rst = 1'b1;
    repeat (3) @(posedge eng_clk);
    #1;
    eng_rst = 1'b0;
    for (int i = 0; i < 4096; i++)
      outstanding[i] = 1'b0;
    duplicates   = 0;
    wrong_before = wrong;
    present(3, 19'd100, 19'd107);
    drain(4000);
    wait_open();
    allow_drop = 1'b0;
    wrong_before = wrong;
    for (int i = 0; i < 8; i++)
      present(3, 19'(100 + i * 7), 19'(135 + i * 7));
    drain(1000);
    check("no stale return after engine reset", duplicates == 0 && wrong == wrong_before
          && pending_count() == 0);

    $display("scrub sweep at idle");
    begin
      logic finished;
      logic [WORD_BITS-1:0] kept;
      int reads_before;
      int corrected_before;
      int fatal_before;
      int writes_before;
      int hits_before;
      int hit_runs;
      int wrong_runs;

      for (int i = 240; i < 270; i++)
        memory[19'(i)] = ecc_encode(leaf_word(3000 + i));
      set_scrub_words(300);
      scrub_run = 1'b1;
      scrub_reads = 0;
      scrub_next  = '0;
      scrub_pass(200000, finished);
      $display("  %0d reads in %0d SRAM cycles, %.2f cycles per word", scrub_reads,
               scrub_last - scrub_first, real'(scrub_last - scrub_first) / real'(scrub_reads - 1));
      check("pass reads words 0 to SCRUB_SRAM_WORDS-1 in order", finished && scrub_reads == 300
            && scrub_out_of_order == 0);

      $display("scrub of single and double errors");
      corrected_before = ecc_corrected;
      fatal_before     = ecc_fatal;
      corrected_events = 0;
      fatal_events     = 0;
      memory[19'd250] = memory[19'd250] ^ (36'd1 << 5);
      memory[19'd260] = memory[19'd260] ^ (36'd1 << 7) ^ (36'd1 << 30);
      kept            = memory[19'd260];
      scrub_reads = 0;
      scrub_next  = '0;
      scrub_pass(200000, finished);
      repeat (40) @(posedge eng_clk);
      #1;
      check("scrub writes back the corrected word", finished
            && memory_word(19'd250) == ecc_encode(leaf_word(3250)));
      check("scrub leaves a double error in place", memory_word(19'd260) == kept);
      check("scrub events counted and reported", ecc_corrected - corrected_before == 1
            && ecc_fatal - fatal_before == 1 && corrected_events == 1 && fatal_events == 1
            && corrected_addr == 24'd250 && fatal_addr == 24'd260);
      memory[19'd260] = ecc_encode(leaf_word(3260));

      $display("scrub beside lookups");
      wrong_before = wrong;
      scrub_reads  = 0;
      scrub_next   = '0;
      fork
        scrub_pass(400000, finished);
        for (int i = 0; i < 300; i++) begin
          present(3, 19'(100 + (i % 16) * 7), 19'(107 + (i % 16) * 7));
          pause();
        end
      join
      drain(2000);
      $display("  %0d reads in %0d SRAM cycles under lookups at the IPv6 rate", scrub_reads,
               scrub_last - scrub_first);
      check("lookups beside the scrubber all answered", wrong == wrong_before && pending_count() == 0
            && duplicates == 0);
      check("pass completes under lookups", finished && scrub_reads == 300);

      $display("scrub restart");
      scrub_reads = 0;
      scrub_next  = '0;
      @(posedge eng_clk);
      #1;
      scrub_start = ~scrub_start;
      while (scrub_reads < 100)
        @(posedge sram_clk);
      scrub_run = 1'b0;
      repeat (20) @(posedge eng_clk);
      #1;
      scrub_run   = 1'b1;
      reads_before = scrub_reads;
      scrub_next   = '0;
      while (scrub_done != scrub_start)
        @(posedge eng_clk);
      check("dropping run rewinds the sweep to word 0", scrub_out_of_order == 0
            && scrub_reads - reads_before == 300);

      $display("scrub write-back against a host write");
      hit_runs   = 0;
      wrong_runs = 0;
      set_scrub_words(41);
      for (int lead = 0; lead < 24; lead++) begin
        memory[19'd40] = ecc_encode(leaf_word(4000)) ^ (36'd1 << 11);
        shadow[19'd40] = leaf_word(4000);
        hits_before = scrub_hits;
        writes_before = sram_writes;
        fork
          scrub_pass(200000, finished);
          begin
            while (!(dut.scrub_valid && dut.scrub_ready && dut.scrub_addr == 19'(40 - lead / 2)))
              @(posedge sram_clk);
            repeat (lead % 2) @(posedge eng_clk);
            #1;
            write_word(19'd40, leaf_word(5000 + lead));
          end
        join
        wait_writes_idle();
        repeat (40) @(posedge eng_clk);
        #1;
        if (scrub_hits != hits_before)
          hit_runs++;
        if (memory_word(19'd40) != ecc_encode(leaf_word(5000 + lead)))
          wrong_runs++;
      end
      $display("  %0d of 24 runs put the host write between the scrub read and its write-back",
               hit_runs);
      check("host write wins over scrub write-back", wrong_runs == 0);
      check("host write met a scrub write-back", hit_runs > 0);

      // Sweep the host write across the scrub return in steps of 0.625 ns, so that it issues
      // from three SRAM cycles before the return to four after it
      $display("host write around the scrub return");
      begin
        int offset;
        int delay;
        int runs_at [-3:4];
        int wrong_at [-3:4];
        int wrong_runs_near;
        int race_missed;
        logic written;

        race_addr = 19'd2;
        set_scrub_words(3);
        for (int i = -3; i <= 4; i++) begin
          runs_at[i]  = 0;
          wrong_at[i] = 0;
        end
        wrong_runs_near = 0;
        race_missed     = 0;
        for (int run = 0; run < 96; run++) begin
          memory[race_addr] = ecc_encode(leaf_word(6000 + run)) ^ (36'd1 << (run % 36));
          shadow[race_addr] = leaf_word(6000 + run);
          race_return = 0;
          race_write  = 0;
          written     = 1'b0;
          delay       = 8000 + run * 625;
          fork
            scrub_pass(200000, finished);
            begin
              int guard;
              guard = 0;
              while (!(dut.scrub_valid && dut.scrub_ready && dut.scrub_addr == race_addr)
                     && guard < 400) begin
                @(posedge sram_clk);
                guard++;
              end
              if (guard < 400) begin
                #(delay);
                write_word(race_addr, leaf_word(7000 + run));
                written = 1'b1;
              end else
                race_missed++;
            end
          join
          wait_writes_idle();
          repeat (40) @(posedge eng_clk);
          #1;
          offset = race_write - race_return;
          if (race_return == 0 || race_write == 0)
            offset = 99;
          if (offset >= -3 && offset <= 4) begin
            runs_at[offset]++;
            if (memory_word(race_addr) != ecc_encode(leaf_word(7000 + run)))
              wrong_at[offset]++;
          end else if (written && memory_word(race_addr) != ecc_encode(leaf_word(7000 + run)))
            wrong_runs_near++;
        end
        for (int i = -3; i <= 4; i++)
          $display("  host write at return %s%0d: %0d runs, %0d stale", i < 0 ? "-" : "+",
                   i < 0 ? -i : i, runs_at[i], wrong_at[i]);
        check("scrub read of the word under test in every run", race_missed == 0);
        check("host write one cycle after the scrub return issued", runs_at[1] > 0);
        check("host write one cycle after the scrub return wins", wrong_at[1] == 0);
        check("host write beside the scrub return wins", wrong_runs_near == 0
              && wrong_at[-3] + wrong_at[-2] + wrong_at[-1] + wrong_at[0] == 0
              && wrong_at[2] + wrong_at[3] + wrong_at[4] == 0);
        check("host write before and after the scrub return issued", runs_at[-1] > 0
              && runs_at[0] > 0 && runs_at[2] + runs_at[3] + runs_at[4] > 0);
        race_addr = '1;
      end

      $display("scrub with no words");
      set_scrub_words(0);
      scrub_reads = 0;
      scrub_pass(1000, finished);
      check("pass over zero words finishes at once", finished && scrub_reads == 0);
      scrub_run = 1'b0;
    end

    $display("SRAM reset with a tail return taken in the closing cycle");
    begin
      int tags_start;
      int tags_issued;
      int duplicates_start;
      int start_cycle;
      int take_delay;
      int close_delay;
      int lead;
      int steps;
      int twice;
      int unanswered;
      int issued;

      allow_drop       = 1'b1;
      wrong_before     = wrong;
      duplicates_start = duplicates;
      tags_start       = next_tag;

      // Time the first return of a run, then the closing after a reset
      live_takes  = 0;
      start_cycle = sram_cycle;
      tail_run();
      drain(1000);
      take_delay = first_take_cycle - start_cycle;
      @(posedge sram_clk);
      #1;
      start_cycle = sram_cycle;
      sram_rst = 1'b1;
      repeat (40) @(posedge sram_clk);
      #1;
      sram_rst = 1'b0;
      close_delay = closed_cycle - start_cycle;
      wait_open();
      $display("  first return taken %0d SRAM cycles into the run, closing %0d after the reset",
               take_delay, close_delay);

      // Move the reset one SRAM cycle later in each step, starting early enough that the
      // crossing closes before the first return
      lead  = take_delay - close_delay - 4;
      if (lead < 0)
        lead = 0;
      steps       = 0;
      close_takes = 0;
      while (close_takes == 0 && steps < 24) begin
        fork
          tail_run();
          begin
            repeat (lead + steps) @(posedge sram_clk);
            #1;
            sram_rst = 1'b1;
            repeat (40) @(posedge sram_clk);
            #1;
            sram_rst = 1'b0;
          end
        join
        drain(4000);
        wait_open();
        steps++;
      end
      if (close_takes != 0)
        $display("  tag %0d taken in the closing cycle on step %0d, reset %0d SRAM cycles in",
                 close_take_tag, steps, lead + steps - 1);
      else
        $display("  no return taken in the closing cycle in %0d steps", steps);

      // Count the answers of every tag that the case issued
      tags_issued = (next_tag - tags_start + 4096) % 4096;
      twice       = 0;
      unanswered  = 0;
      for (int i = 0; i < tags_issued; i++) begin
        issued = (tags_start + i) % 4096;
        if (answers[issued] > 1)
          twice++;
        if (answers[issued] == 0)
          unanswered++;
      end
      $display("  %0d lookups, %0d answered twice, %0d unanswered", tags_issued, twice, unanswered);
      check("tail return taken in the closing cycle", close_takes != 0);
      check("lookups across the closing cycle answered exactly once", twice == 0 && unanswered == 0
            && pending_count() == 0 && wrong == wrong_before);
      check("no answer for a tag not in flight across the closing cycle",
            duplicates == duplicates_start);
      allow_drop = 1'b0;
    end

    check("one access granted per cycle", grant_clashes == 0);
    check("queue heads taken only when due", early_takes == 0);
    check("no bus contention", contentions == 0);
    check("every data pad enable agrees", split_enables == 0);
    check("no undriven write data", undriven_writes == 0);
    check("return room never overstated", room_overstated == 0);
    check("no return refused by a ready FIFO", returns_refused == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(1);
  end

endmodule

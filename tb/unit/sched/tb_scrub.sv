// Scrub sweep unit bench

`timescale 1ps / 1ps

module tb_scrub;

  import kp_pkg::*;

  localparam time ENG_HALF  = 5556;
  localparam time SRAM_HALF = 3750;
  localparam int  CHIP_SLOTS = 65536 + STAGES * 4096 + 2;

  logic eng_clk = 1'b0;
  logic sram_clk = 1'b0;
  logic eng_rst = 1'b1;
  logic sram_rst = 1'b1;

  always #ENG_HALF eng_clk = ~eng_clk;
  always #SRAM_HALF sram_clk = ~sram_clk;

  // Design

  logic        enable = 1'b0;
  logic        scrub_valid;
  table_cmd_t  scrub_cmd;
  logic        scrub_ready = 1'b0;
  logic        sram_run;
  logic        sram_start;
  logic        sram_done;
  logic [31:0] passes;

  logic [SRAM_ABITS:0]   words = '0;
  logic                  words_request = 1'b0;
  logic                  words_ack;
  logic                  sram_valid;
  logic [SRAM_ABITS-1:0] sram_addr;
  logic                  sram_ready = 1'b0;

  kp_scrub dut (
    .eng_clk(eng_clk), .eng_rst(eng_rst), .enable(enable), .scrub_valid(scrub_valid),
    .scrub_cmd(scrub_cmd), .scrub_ready(scrub_ready), .sram_run(sram_run), .sram_start(sram_start),
    .sram_done(sram_done), .passes(passes)
  );

  kp_sram_scrub sram_sweep (
    .sram_clk(sram_clk), .sram_rst(sram_rst), .run(sram_run), .start(sram_start), .done(sram_done),
    .words(words), .words_request(words_request), .words_ack(words_ack), .scrub_valid(sram_valid),
    .scrub_addr(sram_addr), .scrub_ready(sram_ready)
  );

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

  // Free slots and free SRAM cycles at random, about one in two

  always @(negedge eng_clk)
    scrub_ready = ($urandom % 2) == 0;

  always @(negedge sram_clk)
    sram_ready = sram_valid && ($urandom % 3) != 0;

  // Follow the on-chip order: direct 0 to 65535, stages 0 to 11, root 0 and 1
  int         chip_taken = 0;
  int         chip_wrong = 0;
  logic [3:0] expect_target = TGT_DIRECT;
  int         expect_addr = 0;
  int         sram_taken = 0;
  int         sram_wrong = 0;
  int         sram_expect = 0;

  task automatic follow_reset();
    expect_target = TGT_DIRECT;
    expect_addr   = 0;
    sram_expect   = 0;
  endtask

  always @(posedge eng_clk)
    if (scrub_valid && scrub_ready) begin
      if (scrub_cmd.target != expect_target || int'(scrub_cmd.addr) != expect_addr)
        chip_wrong++;
      chip_taken++;
      expect_addr++;
      if (expect_target == TGT_DIRECT && expect_addr == 65536
          || expect_target != TGT_DIRECT && expect_target != TGT_ROOT && expect_addr == 4096) begin
        expect_target = expect_target == TGT_STAGE0 + 4'(STAGES - 1) ? TGT_ROOT : expect_target + 4'd1;
        expect_addr   = 0;
      end else if (expect_target == TGT_ROOT && expect_addr == 2) begin
        expect_target = TGT_DIRECT;
        expect_addr   = 0;
      end
    end

  always @(posedge sram_clk)
    if (sram_valid && sram_ready) begin
      if (int'(sram_addr) != sram_expect)
        sram_wrong++;
      sram_taken++;
      sram_expect = int'(sram_addr) + 1 == int'(words) ? 0 : int'(sram_addr) + 1;
    end

  task automatic set_words(input int value);
    @(posedge eng_clk);
    #1;
    words         = (SRAM_ABITS + 1)'(value);
    words_request = ~words_request;
    while (words_ack != words_request)
      @(posedge eng_clk);
    #1;
  endtask

  task automatic wait_passes(input int count, input int limit);
    int guard = 0;
    while (passes < 32'(count) && guard < limit) begin
      @(posedge eng_clk);
      guard++;
    end
    #1;
  endtask

  initial begin
    int taken_before;

    #1;
    repeat (8) @(posedge eng_clk);
    #1;
    eng_rst  = 1'b0;
    sram_rst = 1'b0;

    $display("disabled");
    repeat (50) @(posedge eng_clk);
    check("no scrub slot offered while disabled", !scrub_valid && passes == 0);

    $display("one pass, SRAM sweep shorter");
    set_words(3000);
    enable = 1'b1;
    wait_passes(1, 400000);
    $display("  %0d on-chip slots, %0d SRAM reads at the first pass", chip_taken, sram_taken);
    check("pass counted once both sweeps finished", passes == 1 && chip_taken - CHIP_SLOTS inside {0, 1});
    check("on-chip sweep in table order", chip_wrong == 0);
    check("SRAM sweep covers words 0 to 2999 in order", sram_wrong == 0 && sram_taken >= 3000);

    $display("second pass");
    wait_passes(2, 400000);
    check("second pass after a second on-chip sweep", passes == 2 && chip_taken - 2 * CHIP_SLOTS inside {0, 1}
          && chip_wrong == 0);

    $display("disable and enable in mid-pass");
    repeat (30000) @(posedge eng_clk);
    #1;
    enable = 1'b0;
    repeat (80) @(posedge eng_clk);
    #1;
    check("no slot offered after disable", !scrub_valid);
    check("disable keeps the pass count", passes == 2);
    follow_reset();
    taken_before = chip_taken;
    enable = 1'b1;
    wait_passes(3, 400000);
    $display("  %0d on-chip slots after enable, %0d wrong, %0d SRAM reads wrong, pass %0d",
             chip_taken - taken_before, chip_wrong, sram_wrong, passes);
    check("enable restarts both sweeps at address 0", chip_wrong == 0 && sram_wrong == 0
          && chip_taken - taken_before - CHIP_SLOTS inside {0, 1} && passes == 3);

    $display("engine reset in mid-pass");
    repeat (20000) @(posedge eng_clk);
    #1;
    eng_rst = 1'b1;
    repeat (70) @(posedge eng_clk);
    #1;
    check("engine reset clears the pass count", passes == 0);
    follow_reset();
    taken_before = chip_taken;
    eng_rst = 1'b0;
    wait_passes(1, 400000);

    // The pass is counted two cycles after the last on-chip entry is taken,
    // so up to two entries of the next sweep may be taken by then.
    check("engine reset restarts both sweeps at address 0", chip_wrong == 0 && sram_wrong == 0
          && chip_taken - taken_before - CHIP_SLOTS inside {0, 1, 2} && passes == 1);

    $display("SRAM sweep longer than the on-chip sweep");
    set_words(500000);
    taken_before = sram_taken;
    wait_passes(3, 4000000);
    check("pass count waits for the slower SRAM sweep", passes == 3 && sram_wrong == 0
          && sram_taken - taken_before >= 2 * 500000 - 3000);

    $display("no SRAM words");
    set_words(0);
    taken_before = passes;
    wait_passes(taken_before + 2, 1000000);
    check("pass count runs with no SRAM words", passes == taken_before + 2);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

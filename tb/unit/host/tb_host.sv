// Host port unit bench

`timescale 1ps / 1ps

module tb_host;

  import kp_pkg::*;

  localparam time REG_HALF  = 10000;
  localparam time ENG_HALF  = 5556;
  localparam time RX_HALF   = 4167;
  localparam time SCK_HALF  = 10000;
  localparam time CS_HIGH_MIN  = 10000;
  localparam time CS_HIGH_READ = 16000;

  // Host edge to read data at the host pin, longest and shortest, and qspi_cs_n rising to
  // the lines released at the host pin. The shortest takes every buffer and board delay as
  // zero, so it leaves only the routed part.
  localparam time READ_LATE    = 14210;
  localparam time READ_EARLY   = 7480;
  localparam time RELEASE      = 15570;

  localparam logic [15:0] ID            = 16'h000;
  localparam logic [15:0] VERSION       = 16'h001;
  localparam logic [15:0] CONTROL       = 16'h002;
  localparam logic [15:0] STATUS        = 16'h003;
  localparam logic [15:0] RESET_FLAGS   = 16'h004;
  localparam logic [15:0] TW_ACCEPTED   = 16'h005;
  localparam logic [15:0] TW_APPLIED    = 16'h006;
  localparam logic [15:0] TW_SPACE      = 16'h007;
  localparam logic [15:0] KEY_EPOCH     = 16'h009;
  localparam logic [15:0] IRQ_STATUS    = 16'h00A;
  localparam logic [15:0] SOFT_RESET    = 16'h00B;
  localparam logic [15:0] SCRUB_WORDS   = 16'h00C;
  localparam logic [15:0] CNT_KEYS_V6   = 16'h011;
  localparam logic [15:0] CNT_CRC       = 16'h014;
  localparam logic [15:0] CNT_LOCK      = 16'h015;
  localparam logic [15:0] CNT_PARITY    = 16'h016;
  localparam logic [15:0] CNT_PASSES    = 16'h019;
  localparam logic [15:0] ERRLOG_COUNT  = 16'h020;
  localparam logic [15:0] ERRLOG_POP    = 16'h021;
  localparam logic [15:0] ERRLOG_LOST   = 16'h022;
  localparam logic [15:0] CAP_STAGES    = 16'h030;
  localparam logic [15:0] TW_PORT       = 16'h100;

  // Clocks

  logic reg_clk = 1'b0;
  logic eng_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reg_rst;
  logic eng_rst = 1'b1;
  logic pll_locked = 1'b1;

  always #REG_HALF reg_clk = ~reg_clk;
  always #ENG_HALF eng_clk = ~eng_clk;
  always #RX_HALF rx_clk = ~rx_clk;

  // Design

  logic         qspi_sck = 1'b0;
  logic         qspi_cs_n;
  logic [3:0]   qspi_io_i;
  logic [3:0]   qspi_io_o;
  logic         qspi_io_oe;
  logic         irq_n;
  table_cmd_t   cmd_data;
  logic         cmd_empty;
  logic         cmd_pop = 1'b0;
  logic         scrub_enable;
  logic         train_request;
  logic [4:0]   soft_reset_req;
  logic [1:0]   link_state = 2'd2;
  logic         key_clock_present = 1'b1;
  logic         pll_eng_locked = 1'b1;
  logic         pll_sram_locked = 1'b0;
  logic         sram_ready = 1'b1;
  logic         eng_ready = 1'b0;
  logic [4:0]   domain_reset_seen = '0;
  logic [3:0]   cur_epoch = 4'd9;
  logic [31:0]  tw_applied = 32'd1234;
  logic [31:0]  fence_done = 32'd5;
  logic [31:0]  keys_v4 = 32'd100;
  logic [31:0]  keys_v6 = 32'hCAFE_0006;
  logic [31:0]  results = 32'd0;
  logic [31:0]  dropped = 32'd0;
  logic [31:0]  no_route = 32'd0;
  logic [31:0]  ecc_corrected = 32'd0;
  logic [31:0]  ecc_fatal = 32'd0;
  logic [15:0]  crc_error_count;
  logic [15:0]  lock_loss_count;
  logic [31:0]  scrub_passes = 32'd77;
  error_event_t [1:0] parity_error = '0;
  error_event_t [2:0] ecc_error = '0;
  logic [19:0]  scrub_words;
  logic         scrub_words_request;
  logic         scrub_words_ack = 1'b0;

  kp_host dut (.*);

  // SRAM side of the word count handshake, on the engine clock for want of its own
  logic [1:0]  words_request_sync = '0;
  logic [19:0] words_copy = '0;
  int          words_copies = 0;

  always @(posedge eng_clk) begin
    words_request_sync <= {words_request_sync[0], scrub_words_request};
    if (words_request_sync[1] != scrub_words_ack) begin
      words_copy      <= scrub_words;
      scrub_words_ack <= words_request_sync[1];
      words_copies++;
    end
  end

  // Error events, each held for one engine cycle
  task automatic raise(input int source, input logic [31:0] entry);
    error_event_t event_word;
    event_word = {1'b1, entry};
    @(posedge eng_clk);
    #1;
    if (source < 2)
      parity_error[source] = event_word;
    else
      ecc_error[source - 2] = event_word;
    @(posedge eng_clk);
    #1;
    parity_error = '0;
    ecc_error    = '0;
  endtask

  // Receive-side counts, never reset, started near the wrap

  logic [15:0] crc_count = 16'hFF00;
  logic [15:0] lock_count = 16'h0007;
  logic        crc_counting = 1'b0;
  logic        lock_counting = 1'b0;

  always @(posedge rx_clk) begin
    if (crc_counting)
      crc_count <= crc_count + 16'd1;
    if (lock_counting)
      lock_count <= lock_count + 16'd1;
    crc_error_count <= crc_count;
    lock_loss_count <= lock_count;
  end

  // Host pins

  logic [3:0] host_io;
  logic       host_drive = 1'b0;
  wire  [3:0] io;
  int         target_drove = 0;

  // Delay the target's outputs by the path from the host's clock edge back to its pins
  logic [3:0] target_io;
  logic       target_drive = 1'b0;
  time        read_delay = READ_LATE;
  time        read_delays [2] = '{READ_LATE, READ_EARLY};
  string      delay_names [2] = '{"longest", "shortest"};
  int         clashes = 0;

  always @(qspi_io_o)
    target_io <= #(read_delay) qspi_io_o;

  always @(qspi_io_oe)
    target_drive <= #(qspi_io_oe ? read_delay : RELEASE) qspi_io_oe;

  assign io        = host_drive ? host_io : 4'bz;
  assign io        = target_drive ? target_io : 4'bz;
  assign qspi_io_i = io;

  always @(posedge qspi_io_oe)
    target_drove++;

  always @(host_drive or target_drive)
    if (host_drive && target_drive) begin
      clashes++;
      $display("  [%0t ps] host and target drive the data lines together", $time);
    end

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

  // QSPI host, mode 0, quad in every phase

  task automatic clock_nibble(input logic [3:0] value);
    host_io = value;
    #SCK_HALF;
    qspi_sck = 1'b1;
    #SCK_HALF;
    qspi_sck = 1'b0;
  endtask

  // CS# timing, at the minimum figures during the back-to-back cases
  time cs_setup = SCK_HALF;
  time cs_hold  = SCK_HALF;
  time cs_high  = 4 * SCK_HALF;
  time cs_high_read = 4 * SCK_HALF;

  task automatic start(input logic [7:0] command, input logic [15:0] addr);
    qspi_cs_n  = 1'b0;
    host_drive = 1'b1;
    #cs_setup;
    clock_nibble(command[7:4]);
    clock_nibble(command[3:0]);
    for (int i = 3; i >= 0; i--)
      clock_nibble(addr[4*i +: 4]);
  endtask

  task automatic finish(input logic after_read = 1'b0);
    #cs_hold;
    host_drive = 1'b0;
    qspi_cs_n  = 1'b1;
    if (after_read)
      #cs_high_read;
    else
      #cs_high;
  endtask

  // Clock a few data nibbles of a transfer and raise CS# in the middle of the word
  task automatic cut_after(input int nibbles);
    for (int i = 0; i < nibbles; i++)
      clock_nibble(4'hF);
    finish();
  endtask

  task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data);
    start(8'h02, addr);
    for (int i = 7; i >= 0; i--)
      clock_nibble(data[4*i +: 4]);
    finish();
  endtask

  logic [31:0] burst [16];
  logic [31:0] capabilities [5] = '{12, 4096, 65536, 524288, 32};

  task automatic qspi_write_burst(input logic [15:0] addr, input int words);
    start(8'h02, addr);
    for (int w = 0; w < words; w++)
      for (int i = 7; i >= 0; i--)
        clock_nibble(burst[w][4*i +: 4]);
    finish();
  endtask

  // Sample the lines just ahead of the rising edge, as a mode 0 host does
  task automatic sample_nibble(output logic [3:0] value, output logic driven);
    #SCK_HALF;
    value  = io;
    driven = target_drive;
    qspi_sck = 1'b1;
    #SCK_HALF;
    qspi_sck = 1'b0;
  endtask

  logic [3:0] dummy_io [10];
  logic [9:0] dummy_driven;

  task automatic qspi_read_burst(input logic [15:0] addr, input int words);
    logic [3:0] nibble;
    logic       driven;
    start(8'h0B, addr);
    host_drive = 1'b0;
    for (int i = 0; i < 10; i++) begin
      sample_nibble(nibble, driven);
      dummy_io[i] = nibble;
      dummy_driven[i] = driven;
    end
    for (int w = 0; w < words; w++)
      for (int i = 7; i >= 0; i--) begin
        sample_nibble(nibble, driven);
        burst[w][4*i +: 4] = nibble;
      end
    finish(1'b1);
  endtask

  task automatic qspi_read(input logic [15:0] addr, output logic [31:0] data);
    qspi_read_burst(addr, 1);
    data = burst[0];
  endtask

  // Engine side of the command queue

  table_cmd_t popped [64];
  int         popped_count = 0;
  logic       pop_enable = 1'b0;

  always @(posedge eng_clk) begin
    cmd_pop <= 1'b0;
    if (pop_enable && !cmd_empty && !cmd_pop) begin
      popped[popped_count] = cmd_data;
      popped_count++;
      cmd_pop <= 1'b1;
    end
  end

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
    #1;
  endtask

  // Scenarios

  initial begin
    logic [31:0] value;
    logic [31:0] value2;
    int          soft_seen;
    int          trains;
    table_cmd_t  expected;

    // assert reset after time zero so that the target sees the edge
    #1;
    reg_rst   = 1'b1;
    qspi_cs_n = 1'b1;
    $display("reset release");
    reg_cycles(8);
    eng_rst = 1'b0;
    reg_rst = 1'b0;
    reg_cycles(8);

    $display("register reads");
    qspi_read(ID, value);
    check("ID reads 4B504C4D", value == 32'h4B504C4D);
    qspi_read(VERSION, value);
    check("VERSION reads the release and the grade", value == {12'd0, 4'(kp_pkg::GRADE), 16'h0200});
    qspi_read_burst(CAP_STAGES, 5);
    check("capability burst with auto-increment", burst[0] == 12 && burst[1] == 4096
          && burst[2] == 65536 && burst[3] == 524288 && burst[4] == 32);
    qspi_read(STATUS, value);
    check("STATUS shows link, key clock and PLLs", value == 32'h0000_002E);
    qspi_read(RESET_FLAGS, value);
    check("RESET_FLAGS shows register reset", value == 32'h1);
    qspi_write(RESET_FLAGS, 32'h1);
    qspi_read(RESET_FLAGS, value);
    check("RESET_FLAGS clears on write one", value == 32'h0);

    $display("first nibble after the dummy phase");
    foreach (read_delays[d]) begin
      read_delay = read_delays[d];
      qspi_read(ID, value);
      check($sformatf("lines released for nine dummy clocks, %s read delay", delay_names[d]),
            dummy_driven == 10'b10_0000_0000);
      check($sformatf("first nibble from the last dummy clock, %s read delay", delay_names[d]),
            dummy_io[9] === 4'h4 && value === 32'h4B504C4D);
    end
    read_delay = READ_LATE;

    $display("control register");
    trains = 0;
    fork
      repeat (400) begin
        @(posedge reg_clk);
        if (train_request)
          trains++;
      end
      begin
        qspi_write(CONTROL, 32'h7);
        qspi_read(CONTROL, value);
      end
    join
    check("CONTROL keeps scrub and interrupt enable", value == 32'h5 && scrub_enable);
    check("CONTROL bit 1 gives one training pulse", trains == 1);

    $display("engine snapshots");
    reg_cycles(50);
    qspi_read(TW_APPLIED, value);
    qspi_read(CNT_KEYS_V6, value2);
    check("engine counters read through snapshots", value == 1234 && value2 == 32'hCAFE_0006);
    qspi_read(KEY_EPOCH, value);
    check("KEY_EPOCH reads the engine epoch", value == 9);

    $display("table commands");
    burst[0] = 32'h18A0_0123;
    burst[1] = 32'hDEAD_BEEF;
    burst[2] = 32'hD000_4567;
    burst[3] = 32'h0001_ABCD;
    burst[4] = 32'hF000_0000;
    burst[5] = 32'h0000_0000;
    qspi_write_burst(TW_PORT, 6);
    reg_cycles(10);
    qspi_read(TW_ACCEPTED, value);
    qspi_read(TW_SPACE, value2);
    check("three commands accepted", value == 3 && value2 == 29);
    pop_enable = 1'b1;
    reg_cycles(20);
    expected = {4'd1, 1'b1, 20'h00123, 4'hA, 32'hDEAD_BEEF};
    check("first command fields", popped_count == 3 && popped[0] == expected);
    expected = {4'd13, 1'b0, 20'h04567, 4'h0, 32'h0001_ABCD};
    check("SRAM and fence commands in order", popped[1] == expected && popped[2][60:57] == 4'd15);
    pop_enable = 1'b0;

    $display("command queue overflow");
    for (int i = 0; i < 16; i++) begin
      burst[2 * i % 16]     = 32'h2000_0000 | i;
      burst[2 * i % 16 + 1] = i;
      if (i % 8 == 7)
        qspi_write_burst(TW_PORT, 16);
    end
    for (int i = 0; i < 24; i++) begin
      burst[2 * i % 16]     = 32'h2000_0000 | (i + 16);
      burst[2 * i % 16 + 1] = i + 16;
      if (i % 8 == 7)
        qspi_write_burst(TW_PORT, 16);
    end
    reg_cycles(10);
    qspi_read(TW_ACCEPTED, value);
    qspi_read(RESET_FLAGS, value2);
    check("full queue discards and flags overflow", value == 3 + 32 && value2[8]);
    pop_enable = 1'b1;
    reg_cycles(100);
    pop_enable = 1'b0;
    check("queue delivers the commands that were accepted", popped_count == 3 + 32
          && popped[3 + 31][35:0] == 36'd31);
    qspi_write(RESET_FLAGS, 32'h100);
    qspi_read(RESET_FLAGS, value);
    check("overflow flag clears", value == 0);

    $display("error log");
    // One event from every source in the same cycle
    @(posedge eng_clk);
    #1;
    parity_error[0] = {1'b1, 4'd3, 4'd1, 24'h000123};
    parity_error[1] = {1'b1, 4'd5, 4'd1, 24'h000ABC};
    ecc_error[0]    = {1'b1, 4'd13, 4'd2, 24'h000456};
    ecc_error[1]    = {1'b1, 4'd13, 4'd3, 24'h000000};
    ecc_error[2]    = {1'b1, 4'd13, 4'd3, 24'h000000};
    @(posedge eng_clk);
    #1;
    parity_error = '0;
    ecc_error    = '0;
    reg_cycles(100);
    qspi_read(ERRLOG_COUNT, value);
    check("five events of one cycle all logged", value == 5);
    qspi_read(ERRLOG_LOST, value2);
    check("nothing lost from one cycle", value2 == 0);
    qspi_read(ERRLOG_POP, value);
    qspi_read(ERRLOG_POP, value2);
    check("log entries in order", value == 32'h3100_0123 && value2 == 32'h5100_0ABC);
    qspi_read(ERRLOG_POP, value);
    check("SRAM event logged", value == 32'hD200_0456);
    qspi_read(ERRLOG_POP, value);
    qspi_read(ERRLOG_POP, value2);
    check("both lost lookups logged", value == 32'hD300_0000 && value2 == 32'hD300_0000);
    qspi_read(ERRLOG_COUNT, value);
    check("log empty after pops", value == 0);
    qspi_read(ERRLOG_POP, value);
    check("ERRLOG_POP reads zero when empty", value == 0);
    qspi_read(ERRLOG_COUNT, value);
    check("empty read pops nothing", value == 0);
    reg_cycles(50);
    qspi_read(CNT_PARITY, value);
    check("parity events of both lanes counted", value == 2);

    $display("error log overflow");
    qspi_write(IRQ_STATUS, 32'hF);
    for (int i = 0; i < 20; i++) begin
      raise(i % 2, {4'd2, 4'd2, 24'(i)});
      repeat (20) @(posedge eng_clk);
    end
    reg_cycles(50);
    qspi_read(ERRLOG_COUNT, value);
    check("log holds sixteen entries", value == 16);
    qspi_read(IRQ_STATUS, value);
    check("discard sets IRQ_STATUS bit 3", value[3] && value[0]);
    qspi_read(ERRLOG_LOST, value);
    $display("  ERRLOG_LOST %0d", value);
    check("events past a full log counted in ERRLOG_LOST", value == 4);
    qspi_read(ERRLOG_LOST, value);
    check("ERRLOG_LOST clears on read", value == 0);
    qspi_read(ERRLOG_POP, value);
    check("oldest entry kept on overflow", value == 32'h2200_0000);
    for (int i = 1; i < 16; i++)
      qspi_read(ERRLOG_POP, value);
    check("newest kept entry is the sixteenth", value == 32'h2200_000F);
    qspi_read(ERRLOG_COUNT, value);
    check("log drained", value == 0);
    qspi_read(CNT_PARITY, value);
    check("parity count includes discarded events", value == 2 + 20);

    $display("error burst from one source");
    qspi_write(IRQ_STATUS, 32'hF);
    @(posedge eng_clk);
    #1;
    parity_error[0] = {1'b1, 4'd1, 4'd1, 24'h000777};
    repeat (12) @(posedge eng_clk);
    #1;
    parity_error[0] = '0;
    reg_cycles(100);
    qspi_read(ERRLOG_COUNT, value);
    qspi_read(ERRLOG_LOST, value2);
    $display("  %0d logged, %0d counted lost", value, value2);
    check("every event of a burst logged or counted", value + value2 == 12 && value2 != 0);
    qspi_read(IRQ_STATUS, value2);
    check("engine-side discard sets IRQ_STATUS bit 3", value2[3]);
    for (int i = 0; i < value; i++)
      qspi_read(ERRLOG_POP, value2);
    qspi_write(IRQ_STATUS, 32'hF);

    $display("scrub registers");
    qspi_read(SCRUB_WORDS, value);
    check("SCRUB_SRAM_WORDS resets to zero", value == 0);
    qspi_write(SCRUB_WORDS, 32'd1000);
    qspi_read(SCRUB_WORDS, value);
    reg_cycles(20);
    check("SCRUB_SRAM_WORDS reads back", value == 1000);
    check("word count reaches the SRAM side", words_copy == 20'd1000 && words_copies > 2);
    qspi_write(SCRUB_WORDS, 32'hFFFF_FFFF);
    qspi_read(SCRUB_WORDS, value);
    reg_cycles(20);
    check("SCRUB_SRAM_WORDS limited to 524288", value == 524288 && words_copy == 20'd524288);
    qspi_write(SCRUB_WORDS, 32'd524287);
    reg_cycles(20);
    check("word count follows a new value", words_copy == 20'd524287);
    qspi_read(CNT_PASSES, value);
    check("CNT_SCRUB_PASSES reads the engine count", value == 77);

    $display("receive counts");
    qspi_read(CNT_CRC, value);
    qspi_read(CNT_LOCK, value2);
    check("receive counts start from zero", value == 0 && value2 == 0);
    qspi_write(IRQ_STATUS, 32'hF);
    // Count in every rx_clk cycle, faster than reg_clk can follow bit by bit
    @(posedge rx_clk);
    crc_counting <= 1'b1;
    repeat (1000) @(posedge rx_clk);
    crc_counting <= 1'b0;
    lock_counting <= 1'b1;
    repeat (3) @(posedge rx_clk);
    lock_counting <= 1'b0;
    reg_cycles(20);
    qspi_read(CNT_CRC, value);
    qspi_read(CNT_LOCK, value2);
    $display("  CNT_CRC_ERRORS %0d, CNT_LOCK_LOSSES %0d", value, value2);
    check("CRC errors counted across the wrap", value == 1000);
    check("lock losses counted", value2 == 3);
    qspi_read(IRQ_STATUS, value);
    check("lock loss raises its interrupt bit", value[1]);
    qspi_write(IRQ_STATUS, 32'hF);

    $display("table port after an engine reset");
    qspi_read(TW_ACCEPTED, value);
    @(posedge eng_clk);
    #1;
    eng_rst = 1'b1;
    repeat (4) @(posedge eng_clk);
    #1;
    eng_rst = 1'b0;
    reg_cycles(20);
    // first transfer after the queue has reopened
    burst[0] = 32'h1000_0001;
    burst[1] = 32'h0000_0011;
    qspi_write_burst(TW_PORT, 2);
    reg_cycles(10);
    qspi_read(TW_ACCEPTED, value2);
    check("commands discarded after engine reset", value2 == value);
    qspi_read(RESET_FLAGS, value2);
    check("engine reset flagged by the queue", value2 == 32'h2);
    qspi_write(RESET_FLAGS, 32'h2);
    burst[0] = 32'h1000_0002;
    burst[1] = 32'h0000_0022;
    qspi_write_burst(TW_PORT, 2);
    reg_cycles(10);
    qspi_read(TW_ACCEPTED, value2);
    check("commands accepted after the flag is cleared", value2 == value + 1);

    $display("command cut short by CS#");
    popped_count = 0;
    pop_enable   = 1'b1;
    burst[0] = 32'h3000_0033;
    qspi_write_burst(TW_PORT, 1);
    burst[0] = 32'h4000_0044;
    burst[1] = 32'h0000_0444;
    burst[2] = 32'h5000_0055;
    qspi_write_burst(TW_PORT, 3);
    burst[0] = 32'h0000_0555;
    qspi_write_burst(TW_PORT, 1);
    reg_cycles(20);
    qspi_read(TW_ACCEPTED, value2);
    pop_enable = 1'b0;
    expected = {4'd4, 1'b0, 20'h00044, 4'h0, 32'h0000_0444};
    check("half commands discarded, next command starts fresh", value2 == value + 2
          && popped_count == 2 && popped[1] == expected);
    qspi_read(RESET_FLAGS, value2);
    check("no flag for discarded half commands", value2 == 0);

    $display("reset flags and interrupt");
    qspi_write(IRQ_STATUS, 32'hF);
    @(posedge reg_clk);
    #1;
    domain_reset_seen = 5'b00100;
    @(posedge reg_clk);
    #1;
    domain_reset_seen = '0;
    reg_cycles(4);
    qspi_read(RESET_FLAGS, value);
    check("SRAM reset flag set", value == 32'h4);
    check("interrupt asserted", irq_n == 1'b0);
    qspi_write(RESET_FLAGS, 32'h4);
    qspi_write(IRQ_STATUS, 32'hF);
    reg_cycles(2);
    check("interrupt released", irq_n == 1'b1);

    $display("soft reset requests");
    soft_seen = 0;
    fork
      repeat (400) begin
        @(posedge reg_clk);
        if (soft_reset_req == 5'b00110)
          soft_seen++;
      end
      qspi_write(SOFT_RESET, 32'h6);
    join
    check("SOFT_RESET gives one pulse per bit", soft_seen == 1);

    $display("transfers during register reset");
    reg_rst = 1'b1;
    reg_cycles(2);
    target_drove = 0;
    qspi_write(CONTROL, 32'h0);
    qspi_read(ID, value);
    check("data lines stay released in reset", target_drove == 0);
    reg_cycles(2);
    @(posedge reg_clk);
    #1;
    reg_rst = 1'b0;
    // first cycle after reset
    qspi_write(CONTROL, 32'h1);
    qspi_read(CONTROL, value);
    check("write in the first cycle after reset", value == 32'h1);
    qspi_read(RESET_FLAGS, value);
    check("register reset flagged", value[0]);
    qspi_read(SCRUB_WORDS, value);
    check("register reset clears SCRUB_SRAM_WORDS", value == 0);
    qspi_read(TW_ACCEPTED, value2);
    burst[0] = 32'h6000_0066;
    burst[1] = 32'h0000_0666;
    qspi_write_burst(TW_PORT, 2);
    reg_cycles(10);
    qspi_read(TW_ACCEPTED, value);
    check("commands discarded after register reset", value == value2);
    qspi_write(RESET_FLAGS, 32'h1);
    qspi_write_burst(TW_PORT, 2);
    reg_cycles(10);
    qspi_read(TW_ACCEPTED, value);
    check("commands accepted after the register flag is cleared", value == value2 + 1);

    $display("reset in the middle of a transfer");
    qspi_write(CONTROL, 32'h0);
    start(8'h02, CONTROL);
    clock_nibble(4'h0);
    clock_nibble(4'h0);
    reg_rst = 1'b1;
    reg_cycles(3);
    reg_rst = 1'b0;
    reg_cycles(2);
    for (int i = 5; i >= 0; i--)
      clock_nibble(i == 0 ? 4'h1 : 4'h0);
    finish();
    qspi_read(CONTROL, value);
    check("cut transfer ignored", value == 32'h0);

    $display("reset while qspi_sck is paused");
    for (int pause_after = 1; pause_after <= 13; pause_after++) begin
      logic [55:0] nibbles;
      nibbles = {8'h02, SCRUB_WORDS, 32'h0000_1234};
      qspi_write(SCRUB_WORDS, 32'h0);
      qspi_cs_n  = 1'b0;
      host_drive = 1'b1;
      #cs_setup;
      for (int clock = 1; clock <= 14; clock++) begin
        clock_nibble(nibbles[55 - 4 * (clock - 1) -: 4]);
        if (clock == pause_after) begin
          reg_cycles(4);
          reg_rst = 1'b1;
          reg_cycles(3);
          reg_rst = 1'b0;
          reg_cycles(6);
        end
      end
      finish();
      qspi_read(SCRUB_WORDS, value);
      check($sformatf("write paused after clock %0d refused by a reset in the pause", pause_after),
            value == 32'h0);
    end

    // pause a read while the target drives, reset, then clock the rest
    start(8'h0B, ID);
    host_drive = 1'b0;
    for (int i = 0; i < 11; i++) clock_nibble(4'd0);
    reg_cycles(4);
    reg_rst = 1'b1;
    reg_cycles(3);
    reg_rst = 1'b0;
    reg_cycles(6);
    check("lines stay released after a reset in a paused read", qspi_io_oe == 1'b0);
    target_drove = 0;
    for (int i = 0; i < 7; i++) clock_nibble(4'd0);
    check("no line driven for the rest of the cut read", target_drove == 0);
    finish(1'b1);

    $display("PLL unlocked");
    pll_locked = 1'b0;
    target_drove = 0;
    qspi_write(CONTROL, 32'h1);
    qspi_read(ID, value);
    check("port ignored without PLL lock", target_drove == 0);
    pll_locked = 1'b1;
    reg_cycles(2);
    qspi_read(CONTROL, value);
    check("no write taken without PLL lock", value == 32'h0);

    $display("transfers cut short by CS#");
    start(8'h02, CONTROL);
    cut_after(5);
    qspi_read(CONTROL, value);
    check("write cut short in its data word is discarded", value == 32'h0);
    start(8'h02, CONTROL);
    cut_after(0);
    start(8'h02, TW_PORT);
    clock_nibble(4'h1);
    finish();
    qspi_write(CONTROL, 32'h1);
    qspi_read(CONTROL, value);
    check("transfer after cut ones starts fresh", value == 32'h1);
    target_drove = 0;
    start(8'h0B, ID);
    host_drive = 1'b0;
    repeat (10) clock_nibble(4'd0);
    cut_after(3);
    check("cut read releases the lines", target_drove == 1 && qspi_io_oe == 1'b0);
    qspi_read(ID, value);
    check("read after a cut read", value == 32'h4B504C4D);
    qspi_write(CONTROL, 32'h0);

    $display("back-to-back transfers at the minimum CS# timing");
    cs_setup = 0;
    cs_hold  = 0;
    cs_high  = CS_HIGH_MIN;
    cs_high_read = CS_HIGH_READ;
    qspi_write(RESET_FLAGS, 32'h1FF);
    pop_enable = 1'b1;
    qspi_read(TW_ACCEPTED, value2);
    for (int i = 0; i < 4; i++) begin
      burst[0] = 32'h1000_0100 | i;
      burst[1] = 32'h0000_0100 | i;
      qspi_write_burst(TW_PORT, 2);
    end
    qspi_write(CONTROL, 32'h4);
    qspi_read(CONTROL, value);
    check("write then read with the minimum CS# high time", value == 32'h4);
    qspi_write(CONTROL, 32'h1);
    qspi_read(CONTROL, value);
    check("second write then read", value == 32'h1);
    qspi_read(TW_ACCEPTED, value);
    check("four back-to-back commands accepted", value == value2 + 4);
    pop_enable = 1'b0;
    qspi_write(CONTROL, 32'h0);

    $display("back-to-back reads at the minimum CS# timing");
    foreach (read_delays[d]) begin
      read_delay = read_delays[d];
      value2 = 0;
      for (int i = 0; i < 4; i++) begin
        qspi_read_burst(CAP_STAGES + 16'(i), 2);
        if (burst[0] !== capabilities[i] || burst[1] !== capabilities[i + 1]) begin
          $display("  read %0d: %h %h", i, burst[0], burst[1]);
          value2++;
        end
        qspi_read(ID, value);
        if (value !== 32'h4B504C4D) begin
          $display("  ID after read %0d: %h", i, value);
          value2++;
        end
      end
      check($sformatf("eight back-to-back reads, %s read delay", delay_names[d]), value2 == 0);
    end
    read_delay = READ_LATE;

    $display("reads at the full SCK rate");
    foreach (read_delays[d]) begin
      read_delay = read_delays[d];
      value2 = 0;
      for (int offset = 0; offset < 20000; offset += 2500) begin
        @(posedge reg_clk);
        #offset;
        qspi_read_burst(CAP_STAGES, 5);
        for (int w = 0; w < 5; w++)
          if (burst[w] !== capabilities[w]) begin
            $display("  burst at %0d ps after reg_clk, word %0d: %h", offset, w, burst[w]);
            value2++;
          end
      end
      check($sformatf("five-word bursts at 50 MHz, every reg_clk phase, %s read delay",
                      delay_names[d]), value2 == 0);
    end
    read_delay = READ_LATE;
    cs_setup = SCK_HALF;
    cs_hold  = SCK_HALF;
    cs_high  = 4 * SCK_HALF;
    cs_high_read = 4 * SCK_HALF;

    check("host and target never drive the lines together", clashes == 0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

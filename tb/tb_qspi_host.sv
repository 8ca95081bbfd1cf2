// QSPI host driver

`timescale 1ps / 1ps

module tb_qspi_host
  import tb_pkg::*;
(
  output logic      qspi_sck,
  output logic      qspi_cs_n,
  inout  wire [3:0] qspi_io
);

  int half_period_ps = 10000;
  int deselect_ps = 40000;

  logic [3:0] drive;
  logic       drive_enable = 0;
  assign qspi_io = drive_enable ? drive : 4'bz;

  // Delay read data by the longest path of the QSPI budget from the host's clock edge
  // back to its pins, because the bench connects the pins with no delay.
  int         read_delay_ps = 14210;
  logic [3:0] io_at_host;

  always @(qspi_io)
    io_at_host <= #(read_delay_ps) qspi_io;

  logic [31:0] burst [0:1023];
  int          queue_depth = 16;
  int          transfers = 0;
  int          retries = 0;
  int          errors = 0;

  initial begin
    qspi_sck = 0;
    qspi_cs_n = 1;
    drive = '0;
  end

  task automatic fail(input string message);
    errors++;
    tb_top.sb.fail({"host: ", message});
  endtask

  task automatic send_nibble(input logic [3:0] value);
    drive = value;
    drive_enable = 1;
    #(half_period_ps);
    qspi_sck = 1;
    #(half_period_ps);
    qspi_sck = 0;
  endtask

  // Sample at the rising edge, as a mode 0 host does
  task automatic take_nibble(output logic [3:0] value);
    drive_enable = 0;
    #(half_period_ps);
    value = io_at_host;
    qspi_sck = 1;
    #(half_period_ps);
    qspi_sck = 0;
  endtask

  task automatic select(input logic [7:0] command, input logic [15:0] address);
    qspi_cs_n = 0;
    send_nibble(command[7:4]);
    send_nibble(command[3:0]);
    for (int i = 3; i >= 0; i--) send_nibble(address[4 * i +: 4]);
  endtask

  task automatic deselect();
    #(half_period_ps);
    qspi_cs_n = 1;
    drive_enable = 0;
    transfers++;
    #(deselect_ps);
  endtask

  // write count words from burst[] starting at address
  task automatic write_words(input logic [15:0] address, input int count);
    select(8'h02, address);
    for (int w = 0; w < count; w++)
      for (int i = 7; i >= 0; i--) send_nibble(burst[w][4 * i +: 4]);
    deselect();
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] value);
    burst[0] = value;
    write_words(address, 1);
  endtask

  // read one register; known is clear when a bit was undriven or unknown
  task automatic read_reg(input logic [15:0] address, output logic [31:0] value, output bit known);
    logic [3:0] nibble;
    select(8'h0B, address);
    for (int i = 0; i < 10; i++) take_nibble(nibble);
    for (int i = 7; i >= 0; i--) begin
      take_nibble(nibble);
      value[4 * i +: 4] = nibble;
    end
    deselect();
    known = (^value) !== 1'bx;
    if (tb_top.result_mon.trace_file != 0)
      $fdisplay(tb_top.result_mon.trace_file, "%0t R %h %h", $time, address, value);
  endtask

  // read a register that must return a known value
  task automatic read_checked(input logic [15:0] address, output logic [31:0] value);
    bit known;
    read_reg(address, value, known);
    if (!known) fail($sformatf("register %03h read back %08h with unknown bits", address, value));
  endtask

  // poll ID back to back until it answers, returning the number of tries
  task automatic wait_id(input int limit, output int tries);
    logic [31:0] value;
    bit known;
    tries = 0;
    do begin
      read_reg(REG_ID, value, known);
      tries++;
      if (known && value != ID_VALUE && value != 32'hFFFF_FFFF && value != 32'h0)
        fail($sformatf("ID read returned %08h", value));
    end while (!(known && value == ID_VALUE) && tries < limit);
    if (!(known && value == ID_VALUE)) fail($sformatf("ID not readable after %0d tries", tries));
  endtask

  // send table commands [first, first+count) of one set, pacing by TW_SPACE
  task automatic send_commands(input int set, input int first, input int count);
    logic [31:0] space;
    logic [63:0] command;
    int index;
    int chunk;
    int polls;

    index = first;
    polls = 0;
    while (index < first + count) begin
      read_checked(REG_TW_SPACE, space);
      if (space == 0) begin
        polls++;
        if (polls > 2000) begin
          fail("TW_SPACE stayed zero");
          return;
        end
        continue;
      end
      polls = 0;
      chunk = (space > queue_depth) ? queue_depth : space;
      if (chunk > first + count - index) chunk = first + count - index;
      if (chunk > 512) chunk = 512;
      for (int c = 0; c < chunk; c++) begin
        command = tb_top.sb.command(set, index + c);
        burst[2 * c] = command[63:32];
        burst[2 * c + 1] = command[31:0];
      end
      write_words(REG_TW_PORT, 2 * chunk);
      index += chunk;
    end
  endtask

  // Send a batch and check from TW_ACCEPTED and RESET_FLAGS that none of it was
  // lost. A lost batch is sent again, which is safe because no publish command
  // inside it has taken effect.
  task automatic send_checked(input int set, input int first, input int count);
    logic [31:0] flags;
    logic [31:0] start_count;
    logic [31:0] end_count;
    int attempt;
    bit lost;

    attempt = 0;
    do begin
      read_checked(REG_RESET_FLAGS, flags);
      if (flags != 0) write_reg(REG_RESET_FLAGS, flags);
      read_checked(REG_TW_ACCEPTED, start_count);
      send_commands(set, first, count);
      read_checked(REG_TW_ACCEPTED, end_count);
      read_checked(REG_RESET_FLAGS, flags);
      lost = (end_count - start_count != count) || flags[DOM_REG] || flags[DOM_ENG] || flags[DOM_SRAM] || flags[FLAG_TW_OVERFLOW];
      if (lost) begin
        retries++;
        attempt++;
        $display("[%0t ps] host: batch of %0d lost (accepted %0d, flags %03h), sending again",
                 $time, count, end_count - start_count, flags);
      end
    end while (lost && attempt < 4);
    if (lost) fail($sformatf("batch at %0d still lost after %0d attempts", first, attempt));
  endtask

  // Send a command set, holding every publish command back until the
  // commands before it are known to be accepted.
  task automatic write_table(input int set, input int first, input int count);
    int index;
    int stop;
    logic [63:0] command;

    index = first;
    while (index < first + count) begin
      stop = index + 1;
      while (stop < first + count) begin
        command = tb_top.sb.command(set, stop);
        if (command[59]) break;
        stop++;
      end
      send_checked(set, index, stop - index);
      index = stop;
    end
  endtask

  // send one fence command and wait for FENCE_DONE to count it
  task automatic fence(input real timeout_ps);
    logic [31:0] start_count;
    logic [31:0] now;
    realtime limit;

    read_checked(REG_FENCE_DONE, start_count);
    burst[0] = 32'hF000_0000;
    burst[1] = 32'h0;
    write_words(REG_TW_PORT, 2);
    limit = $realtime + timeout_ps;
    do read_checked(REG_FENCE_DONE, now);
    while (now == start_count && $realtime < limit);
    if (now == start_count) fail("fence did not complete");
  endtask

endmodule

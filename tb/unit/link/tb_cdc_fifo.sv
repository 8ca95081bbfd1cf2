// CDC FIFO reset bench

`timescale 1ps/1ps

module tb_cdc_fifo;

  localparam int WIDTH      = 32;
  localparam int DEPTH_LOG2 = 4;
  localparam int ROUNDS     = 60;

  int wr_half = 4167;
  int rd_half = 5555;
  int seed    = 1;

  logic                wr_clk = 0, rd_clk = 0;
  logic                wr_rst = 1, rd_rst = 1;
  logic                wr_ready, wr_full;
  logic                wr_en = 0;
  logic [WIDTH-1:0]    wr_data;
  logic [DEPTH_LOG2:0] wr_free;
  logic                rd_ready, rd_empty, rd_reset_seen;
  logic                rd_en = 0;
  logic [WIDTH-1:0]    rd_data;

  kp_cdc_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  int          errors = 0;
  int          checks = 0;
  int unsigned next_seq = 0;
  int unsigned expected = 0;
  int          written = 0, read_count = 0, handshakes = 0;
  int          wr_rate = 80, rd_rate = 70;
  bit          traffic = 0;
  bit          drain = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10)
      $display("  FAIL at %0t: %s", $time, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok)
      fail(what);
  endtask

  // Drive the writer, including the first cycle after ready rises
  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) begin
      next_seq <= next_seq + 1;
      written  <= written + 1;
    end
    check(!(wr_rst && wr_ready), "wr_ready low during wr_rst");
    check(wr_rst || (^{wr_ready, wr_full, wr_free}) !== 1'bx,
          $sformatf("known write-side control, saw %b %b %b", wr_ready, wr_full, wr_free));
    wr_en <= traffic && (!wr_ready || ($urandom % 100) < wr_rate);
  end

  assign wr_data = next_seq;

  // Check every word the reader takes
  // Take the expected sequence when the reader leaves reset. The writer is still held then.
  always @(posedge rd_ready)
    expected = next_seq;

  always @(posedge rd_clk) begin
    if (rd_en && !rd_empty) begin
      read_count++;
      check(rd_data === expected, $sformatf("read %0d, expected %0d", rd_data, expected));
      expected = rd_data + 1;
    end
    check(!(rd_rst && rd_ready), "rd_ready low during rd_rst");
    check(rd_rst || (^{rd_ready, rd_empty, rd_reset_seen}) !== 1'bx,
          $sformatf("known read-side control, saw %b %b %b", rd_ready, rd_empty, rd_reset_seen));
    if (rd_reset_seen)
      handshakes++;
    rd_en <= drain || traffic && (!rd_ready || ($urandom % 100) < rd_rate);
  end

  task automatic wait_ready(input string after);
    int cycles = 0;
    while (!(wr_ready && rd_ready)) begin
      @(posedge rd_clk);
      cycles++;
      if (cycles > 200) begin
        check(0, $sformatf("ready within 200 rd cycles after %s", after));
        return;
      end
    end
  endtask

  task automatic pulse_wr(input int cycles);
    @(posedge wr_clk) wr_rst <= 1;
    repeat (cycles) @(posedge wr_clk);
    wr_rst <= 0;
  endtask

  task automatic pulse_rd(input int cycles);
    @(posedge rd_clk) rd_rst <= 1;
    repeat (cycles) @(posedge rd_clk);
    rd_rst <= 0;
  endtask

  initial begin
    int kind, handshakes_before;
    void'($value$plusargs("wr_half=%d", wr_half));
    void'($value$plusargs("rd_half=%d", rd_half));
    void'($value$plusargs("seed=%d", seed));
    $display("tb_cdc_fifo: wr half period %0d ps, rd half period %0d ps, seed %0d", wr_half, rd_half, seed);
    void'($urandom(seed));

    // Release both resets
    repeat (6) @(posedge rd_clk);
    fork
      pulse_wr(1);
      pulse_rd(1);
    join
    wait_ready("power-up");
    traffic = 1;

    // Reset each side alone and both, in mid traffic
    for (int round = 0; round < ROUNDS; round++) begin
      wr_rate = 30 + $urandom % 70;
      rd_rate = 30 + $urandom % 70;
      repeat (20 + $urandom % 200) @(posedge wr_clk);
      kind   = round % 6;
      handshakes_before = handshakes;
      case (kind)
        0: pulse_wr(1);
        1: pulse_rd(1);
        2: pulse_wr(1 + $urandom % 40);
        3: pulse_rd(1 + $urandom % 40);
        4: fork pulse_wr(1 + $urandom % 8); pulse_rd(1 + $urandom % 8); join
        default: begin
          pulse_rd(1);
          repeat ($urandom % 12) @(posedge wr_clk);
          pulse_wr(1);
        end
      endcase
      wait_ready($sformatf("reset kind %0d", kind));
      repeat (4) @(posedge rd_clk);
      check(handshakes != handshakes_before, $sformatf("reset kind %0d completes a two-sided reset", kind));
      if (round % 12 == 11)
        $display("  round %0d: %0d written, %0d read, %0d handshakes, %0d errors",
                 round + 1, written, read_count, handshakes, errors);
    end

    // Drain and look for lost words
    traffic = 0;
    repeat (100) @(posedge rd_clk);
    drain = 1;
    repeat (2) @(posedge rd_clk);
    while (!rd_empty) @(posedge rd_clk);
    repeat (2) @(posedge rd_clk);
    check(expected == next_seq, $sformatf("no lost words, next read %0d, next written %0d", expected, next_seq));

    $display("tb_cdc_fifo: %0d words written, %0d read, %0d two-sided resets", written, read_count, handshakes);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule

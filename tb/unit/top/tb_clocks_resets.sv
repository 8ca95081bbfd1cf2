// Clock and reset unit testbench

`timescale 1ps / 1ps

module tb_clocks_resets;

  // Stimulus clocks
  // Both sources run slightly off nominal, like the board oscillators.
  localparam realtime REF_HALF = 5000.4;
  localparam realtime KEY_HALF = 2083.1;

  logic ref_clk = 1'b0;
  logic key_clk = 1'b0;
  logic key_running = 1'b0;
  logic rst_n = 1'b0;
  logic [4:0] soft_reset_req = 5'd0;

  always #(REF_HALF) ref_clk = ~ref_clk;

  always begin
    if (key_running) begin
      #(KEY_HALF) key_clk = ~key_clk;
    end else begin
      key_clk = 1'b0;
      #(KEY_HALF);
    end
  end

  // Design under test

  logic rx_eclk, rx_clk, tx_eclk, tx_clk, eng_clk, sram_clk, sram_cap_clk, reg_clk;
  logic pll_eng_locked, pll_sram_locked, pll_reg_locked;
  logic rx_eclk_stop, rx_div_rst, tx_eclk_stop, tx_div_rst;
  logic reg_rst, eng_rst, sram_rst, rx_rst, tx_rst;
  logic key_clock_present;
  logic [4:0] domain_reset_seen;
  logic eng_board_rst;

  kp_clocks #(.ENG_MHZ(`KP_ENG_MHZ)) clocks (
    .ref_clk, .key_clk, .rx_eclk_stop, .rx_div_rst, .tx_eclk_stop, .tx_div_rst,
    .rx_eclk, .rx_clk, .tx_eclk, .tx_clk, .eng_clk, .sram_clk, .sram_cap_clk, .reg_clk,
    .pll_eng_locked, .pll_sram_locked, .pll_reg_locked
  );

  kp_resets resets (
    .ref_clk, .rst_n, .pll_eng_locked, .pll_sram_locked, .pll_reg_locked,
    .reg_clk, .eng_clk, .sram_clk, .rx_clk, .tx_clk,
    .soft_reset_req, .reg_rst, .eng_rst, .sram_rst, .rx_rst, .tx_rst,
    .rx_eclk_stop, .rx_div_rst, .tx_eclk_stop, .tx_div_rst,
    .key_clock_present, .domain_reset_seen, .eng_board_rst
  );

  // One key lane and one result lane through the I/O cells

  logic key_lane = 1'b0;
  logic [3:0] rx_word;
  logic [3:0] tx_word = 4'd0;
  logic res_lane;

  IDDRX2F key_iddr (
    .D(key_lane), .SCLK(rx_clk), .ECLK(rx_eclk), .RST(rx_div_rst), .ALIGNWD(1'b0),
    .Q0(rx_word[3]), .Q1(rx_word[2]), .Q2(rx_word[1]), .Q3(rx_word[0])
  );

  ODDRX2F result_oddr (
    .SCLK(tx_clk), .ECLK(tx_eclk), .RST(tx_div_rst),
    .D0(tx_word[3]), .D1(tx_word[2]), .D2(tx_word[1]), .D3(tx_word[0]), .Q(res_lane)
  );

  // Checks

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%s %s%s%s", ok ? "PASS" : "FAIL", name, detail == "" ? "" : ": ", detail);
  endtask

  // Period meters

  tb_period_meter tx_eclk_meter (.clk(tx_eclk));
  tb_period_meter tx_clk_meter (.clk(tx_clk));
  tb_period_meter eng_clk_meter (.clk(eng_clk));
  tb_period_meter sram_clk_meter (.clk(sram_clk));
  tb_period_meter sram_cap_clk_meter (.clk(sram_cap_clk));
  tb_period_meter reg_clk_meter (.clk(reg_clk));
  tb_period_meter rx_clk_meter (.clk(rx_clk));

  task automatic check_period(input string name, input real mhz, input realtime period);
    real measured;
    measured = 1.0e6 / period;
    check($sformatf("%s at %.3f MHz", name, mhz), measured > mhz * 0.999 && measured < mhz * 1.001,
          $sformatf("%.3f MHz", measured));
  endtask

  // Count the cycles of a reset and the reset-seen pulses.
  int seen_count [5];

  function automatic int seen_total();
    int total = 0;
    for (int d = 0; d < 5; d++) total += seen_count[d];
    return total;
  endfunction

  task automatic clear_seen();
    for (int d = 0; d < 5; d++) seen_count[d] = 0;
  endtask
  always @(posedge reg_clk) begin
    for (int d = 0; d < 5; d++) if (domain_reset_seen[d] === 1'b1) seen_count[d]++;
  end

  function automatic logic [4:0] resets_now();
    return {tx_rst, rx_rst, sram_rst, eng_rst, reg_rst};
  endfunction

  // Serial streams for the I/O cell order checks

  localparam int STREAM_BITS = 4096;

  bit key_stream [STREAM_BITS];
  bit rx_stream [STREAM_BITS];
  bit tx_stream [STREAM_BITS];
  bit res_stream [STREAM_BITS];
  int key_count = 0;
  int rx_count = 0;
  int tx_count = 0;
  int res_count = 0;

  // Pseudo-random bits from a 31-bit LFSR
  logic [30:0] lfsr = 31'h2545_F491;

  function automatic logic [30:0] lfsr_next(input logic [30:0] value);
    return {value[29:0], value[30] ^ value[27]};
  endfunction

  logic send_key_bits = 1'b0;
  int key_bit_index = 0;

  // Put a new bit on the lane a quarter period after each key clock edge,
  // so that both edges of the clock sit in the middle of a bit.
  always @(key_clk) begin
    if (send_key_bits) begin
      #(KEY_HALF / 2);
      lfsr = lfsr_next(lfsr);
      key_lane = lfsr[0];
      if (key_count < STREAM_BITS) key_stream[key_count] = key_lane;
      key_count = key_count + 1;
    end
  end

  always @(posedge rx_clk) begin
    if (send_key_bits) begin
      for (int i = 3; i >= 0; i--) begin
        if (rx_count < STREAM_BITS) rx_stream[rx_count] = rx_word[i];
        rx_count = rx_count + 1;
      end
    end
  end

  logic send_tx_bits = 1'b0;
  always @(posedge tx_clk) begin
    if (send_tx_bits) begin
      lfsr = lfsr_next(lfsr_next(lfsr_next(lfsr_next(lfsr))));
      tx_word <= lfsr[3:0];
      for (int i = 3; i >= 0; i--) begin
        if (tx_count < STREAM_BITS) tx_stream[tx_count] = tx_word[i];
        tx_count = tx_count + 1;
      end
    end
  end

  always @(tx_eclk) begin
    if (send_tx_bits) begin
      #(1041);
      if (res_count < STREAM_BITS) res_stream[res_count] = res_lane;
      res_count = res_count + 1;
    end
  end

  // Find the sent stream inside the received one, in order.
  function automatic bit sent_bit(input bit transmit, input int i);
    return transmit ? tx_stream[i] : key_stream[i];
  endfunction

  function automatic bit got_bit(input bit transmit, input int i);
    return transmit ? res_stream[i] : rx_stream[i];
  endfunction

  function automatic bit stream_found(input bit transmit, input int length);
    int got_size;
    int sent_size;
    int matching;
    bit found;
    got_size = transmit ? res_count : rx_count;
    sent_size = transmit ? tx_count : key_count;
    if (got_size > STREAM_BITS) got_size = STREAM_BITS;
    if (sent_size > STREAM_BITS) sent_size = STREAM_BITS;
    found = 1'b0;
    for (int shift = 0; shift < 16; shift++) begin
      for (int start = 0; start < 16; start++) begin
        matching = 0;
        for (int i = 0; i < length; i++) begin
          if (start + shift + i < got_size && start + i < sent_size
              && matching == i && got_bit(transmit, start + shift + i) == sent_bit(transmit, start + i))
            matching = i + 1;
        end
        if (matching == length) found = 1'b1;
      end
    end
    return found;
  endfunction

  task automatic start_meters();
    tx_eclk_meter.edges = 0;
    tx_clk_meter.edges = 0;
    eng_clk_meter.edges = 0;
    sram_clk_meter.edges = 0;
    sram_cap_clk_meter.edges = 0;
    reg_clk_meter.edges = 0;
    tx_eclk_meter.armed = 1'b1;
    tx_clk_meter.armed = 1'b1;
    eng_clk_meter.armed = 1'b1;
    sram_clk_meter.armed = 1'b1;
    sram_cap_clk_meter.armed = 1'b1;
    reg_clk_meter.armed = 1'b1;
  endtask

  realtime mark;
  real     capture_lag = kp_pkg::GRADE == 7 ? 5812.5 : 5250.0;
  realtime relock;
  realtime worst_relock = 0;
  logic [4:0] held_before;
  logic [4:0] held_during;
  int soft_cycles;

  initial begin
    $display("tb_clocks_resets: eng_clk %0d MHz", `KP_ENG_MHZ);

    // board reset with the key clock absent
    #200ns;
    rst_n = 1'b1;
    $display("board reset released at %0t", $realtime);

    // PLL clocks
    wait (pll_eng_locked === 1'b1 && pll_sram_locked === 1'b1 && pll_reg_locked === 1'b1);
    $display("all three PLLs locked at %0t", $realtime);

    // measure after the edge clock alignment
    wait ({tx_rst, rx_rst, sram_rst, eng_rst, reg_rst} === 5'b01000);
    start_meters();
    wait (reg_clk_meter.armed === 1'b0 && eng_clk_meter.armed === 1'b0);
    check_period("tx_eclk", 240.0, tx_eclk_meter.period);
    check_period("tx_clk", 120.0, tx_clk_meter.period);
    check_period("eng_clk", real'(`KP_ENG_MHZ), eng_clk_meter.period);
    check_period("sram_clk", 133.333, sram_clk_meter.period);
    check_period("sram_cap_clk", 133.333, sram_cap_clk_meter.period);
    check_period("reg_clk", 50.0, reg_clk_meter.period);

    // capture clock phase
    @(posedge sram_clk);
    mark = $realtime;
    @(posedge sram_cap_clk);
    check($sformatf("sram_cap_clk lags sram_clk by %.0f ps", capture_lag), $realtime - mark > capture_lag - 150
          && $realtime - mark < capture_lag + 150, $sformatf("%.0f ps", $realtime - mark));

    // domains with their clock out of reset, receive held
    #2us;
    check("reg, eng, sram and tx leave reset, rx held without key clock",
          resets_now() === 5'b01000, $sformatf("resets %b", resets_now()));
    check("key clock absent", key_clock_present === 1'b0);

    // key clock start
    key_running = 1'b1;
    mark = $realtime;
    wait (rx_rst === 1'b0);
    relock = $realtime - mark;
    check("rx leaves reset within 0.60 us of key clock start", relock < 600ns,
          $sformatf("%.3f us", relock / 1.0e6));
    rx_clk_meter.edges = 0;
    rx_clk_meter.armed = 1'b1;
    wait (rx_clk_meter.armed === 1'b0);
    check_period("rx_clk", 1.0e6 / (KEY_HALF * 4), rx_clk_meter.period);

    // key clock loss and return, three times at different phases
    for (int trial = 0; trial < 3; trial++) begin
      #1us;
      repeat (trial) #37ns;
      key_running = 1'b0;
      mark = $realtime;
      wait (rx_rst === 1'b1);
      check($sformatf("key clock loss %0d resets rx within 0.50 us", trial), $realtime - mark < 500ns,
            $sformatf("%.3f us", ($realtime - mark) / 1.0e6));
      #2us;
      repeat (trial) #53ns;
      key_running = 1'b1;
      mark = $realtime;
      wait (rx_rst === 1'b0);
      relock = $realtime - mark;
      if (relock > worst_relock) worst_relock = relock;
      check($sformatf("key clock return %0d releases rx within 0.60 us", trial), relock < 600ns,
            $sformatf("%.3f us", relock / 1.0e6));
    end

    // I/O cell bit order
    #1us;
    send_key_bits = 1'b1;
    send_tx_bits = 1'b1;
    #2us;
    send_key_bits = 1'b0;
    send_tx_bits = 1'b0;
    check("IDDRX2F gives the earliest bit on Q0", stream_found(1'b0, 200));
    check("ODDRX2F sends D0 first", stream_found(1'b1, 200));

    // soft reset of each domain alone
    for (int d = 0; d < 5; d++) begin
      #1us;
      clear_seen();
      held_before = resets_now();
      @(posedge reg_clk);
      #1ns;
      soft_reset_req[d] = 1'b1;
      @(posedge reg_clk);
      #1ns;
      soft_reset_req[d] = 1'b0;
      held_during = 5'd0;
      soft_cycles = 0;
      repeat (150) begin
        @(posedge ref_clk);
        held_during |= resets_now();
        if (resets_now() != 5'd0) soft_cycles++;
      end
      #1us;
      check($sformatf("soft reset %0d resets its domain alone", d),
            held_before === 5'd0 && held_during === 5'(1 << d) && resets_now() === 5'd0,
            $sformatf("seen %b", held_during));
      check($sformatf("soft reset %0d lasts 64 to 72 reference cycles", d),
            soft_cycles >= 64 && soft_cycles <= 72, $sformatf("%0d cycles", soft_cycles));
      check($sformatf("soft reset %0d gives one reset-seen pulse", d),
            seen_count[d] == 1 && seen_total() == 1,
            $sformatf("%0d %0d %0d %0d %0d", seen_count[0], seen_count[1], seen_count[2],
                      seen_count[3], seen_count[4]));
    end

    // board reset again
    #1us;
    clear_seen();
    rst_n = 1'b0;
    #300ns;
    check("board reset resets every domain", resets_now() === 5'b11111, $sformatf("%b", resets_now()));
    rst_n = 1'b1;
    #3us;
    check("every domain leaves board reset", resets_now() === 5'd0, $sformatf("%b", resets_now()));
    check("board reset gives one pulse per domain",
          seen_count[0] == 1 && seen_count[1] == 1 && seen_count[2] == 1 && seen_count[3] == 1
          && seen_count[4] == 1,
          $sformatf("%0d %0d %0d %0d %0d", seen_count[0], seen_count[1], seen_count[2],
                    seen_count[3], seen_count[4]));

    $display("worst key clock return to rx release: %.3f us", worst_relock / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_clocks_resets failed");
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_clocks_resets timed out");
  end

endmodule

module tb_period_meter (
  input logic clk
);

  realtime first_edge = 0;
  realtime period = 0;
  int      edges = 0;
  logic    armed = 1'b0;

  // mean period over 64 rising edges
  always @(posedge clk) begin
    if (armed) begin
      if (edges == 0) first_edge = $realtime;
      edges = edges + 1;
      if (edges == 65) begin
        period = ($realtime - first_edge) / 64.0;
        armed = 1'b0;
      end
    end
  end

endmodule

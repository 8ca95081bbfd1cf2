// QSPI target, qspi_sck side

module kp_qspi_target (
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_io_i,
  output logic [3:0]  qspi_io_o,
  output logic        qspi_io_oe,
  input  logic        blocked,

  output logic        write_toggle,
  output logic [15:0] write_addr,
  output logic [31:0] write_data,
  output logic        write_first,
  output logic        read_toggle,
  output logic [15:0] read_addr,
  input  logic [31:0] read_data,
  output logic        done_toggle,
  output logic [15:0] done_addr
);

  localparam logic [7:0]  CMD_WRITE = 8'h02;
  localparam logic [7:0]  CMD_READ  = 8'h0B;
  localparam logic [15:0] TW_PORT   = 16'h0100;

  // The handshake toggles and holding registers keep their values between transfers,
  // so they are cleared only at configuration.
  /* verilator lint_off PROCASSINIT */
  logic toggle_write = 1'b0;
  logic toggle_read  = 1'b0;
  logic toggle_done  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign write_toggle = toggle_write;
  assign read_toggle  = toggle_read;
  assign done_toggle  = toggle_done;

  logic [4:0]  count;
  logic [2:0]  nibble;
  logic [7:0]  command;
  logic [15:0] word_addr;
  logic [23:0] shift_in;
  logic        pair_second;
  logic        accepting;
  logic        reading;
  logic        writing;
  logic        data_edge;
  logic        data_edge_seen;
  logic        word_end;
  logic [15:0] next_addr;
  logic [15:0] addr_in;
  logic [27:0] write_high;
  logic [3:0]  write_low;

  // Pad-facing flops
  // Every line goes straight into exactly two flops, which flow/qspi_pads.py
  // places beside the pads. The rest of the target works on the nibble of
  // the edge before (nibble_seen), so its place does not move the pad margins.
  // Only the last nibble of a write word is taken in its own edge, because
  // no later edge may come.
  (* keep *) logic [3:0] nibble_seen;

  assign reading   = command == CMD_READ;
  assign writing   = command == CMD_WRITE;
  assign data_edge = (writing && count >= 5'd6) || (reading && count >= 5'd16);
  assign word_end  = accepting && writing && data_edge && nibble == 3'd7;
  assign next_addr = (word_addr == TW_PORT) ? word_addr : word_addr + 16'd1;
  assign addr_in   = {word_addr[11:0], nibble_seen};

  assign write_data = {write_high, write_low};

  always_ff @(posedge qspi_sck) begin
    nibble_seen <= qspi_io_i;
    if (word_end)
      write_low <= qspi_io_i;
  end

  // Port interruption
  // A register reset or PLL loss sets cut at once, even while the host has paused qspi_sck,
  // and it holds until the first edge of the next transfer clears it. So the edge after a
  // paused reset already refuses, and the transfer stays refused until qspi_cs_n rises.
  // The set can only be released against a different D on that first edge, and nothing
  // reads cut before the fourth edge, which leaves three clocks for a late release to settle.
  // The keep holds the flop's name, which the clock and reset plan lists for this crossing.
  (* keep *) logic cut;

  always_ff @(posedge qspi_sck or posedge blocked)
    if (blocked)
      cut <= 1'b1;
    else if (count == 5'd0)
      cut <= 1'b0;

  assign accepting = count >= 5'd3 && !cut;

  // Transfer state
  // qspi_cs_n resets it asynchronously. The host moves qspi_cs_n only while qspi_sck is low,
  // so the release comes at least the host's setup time ahead of the first rising edge.
  always_ff @(posedge qspi_sck or posedge qspi_cs_n) begin
    if (qspi_cs_n) begin
      count       <= '0;
      nibble      <= '0;
      pair_second <= 1'b0;
    end else begin
      if (count != 5'd31)
        count <= count + 5'd1;

      if (data_edge)
        nibble <= nibble + 3'd1;

      // Pair table command words within this transfer only
      if (writing && data_edge && nibble == 3'd7 && word_addr == TW_PORT)
        pair_second <= !pair_second;
    end
  end

  // Take each nibble one edge late
  always_ff @(posedge qspi_sck) begin
    data_edge_seen <= data_edge;

    if (count >= 5'd1 && count < 5'd3)
      command <= {command[3:0], nibble_seen};
    else if (count >= 5'd3 && count < 5'd7)
      word_addr <= addr_in;

    if (data_edge_seen)
      shift_in <= {shift_in[19:0], nibble_seen};
    if (data_edge && nibble == 3'd7)
      word_addr <= next_addr;
  end

  // Hand over complete words and read requests
  // The first read request waits for the edge after the last address nibble.
  always_ff @(posedge qspi_sck) begin
    if (accepting && reading && count == 5'd6) begin
      read_addr   <= addr_in;
      toggle_read <= ~toggle_read;
    end

    if (word_end) begin
      write_addr   <= word_addr;
      write_high   <= {shift_in, nibble_seen};
      write_first  <= !pair_second;
      toggle_write <= ~toggle_write;
    end

    if (accepting && reading && data_edge && nibble == 3'd0) begin
      read_addr   <= next_addr;
      toggle_read <= ~toggle_read;
    end

    if (accepting && reading && data_edge && nibble == 3'd7) begin
      done_addr   <= word_addr;
      toggle_done <= ~toggle_done;
    end
  end

  // Drive read data
  // Each nibble leaves on the rising edge at which the host samples the one before, so it
  // has a full clock to reach the host. The drivers turn on with the first nibble at the
  // ninth dummy clock, which gives the output enable two clocks. The first word is taken
  // from read_data eight clocks after its request and the next ones seven clocks after
  // theirs, and the register side answers within four reg_clk cycles.
  logic [31:0] shift_out;
  logic        drive;
  logic        load_word;

  assign load_word = count == 5'd14 || (count >= 5'd16 && nibble == 3'd7);

  always_ff @(posedge qspi_sck or posedge qspi_cs_n)
    if (qspi_cs_n)
      drive <= 1'b0;
    else
      drive <= reading && count >= 5'd14 && accepting;

  always_ff @(posedge qspi_sck)
    if (reading && count >= 5'd14 && count != 5'd15)
      shift_out <= load_word ? read_data : {shift_out[27:0], 4'd0};

  // Release the lines at once in reset and when qspi_cs_n rises
  // The enable takes qspi_cs_n directly as well as through the drive flop's
  // reset, so that the release does not depend on where that flop is placed.
  // cut keeps the lines released after a reset that ends while qspi_sck is paused.
  assign qspi_io_o  = shift_out[31:28];
  assign qspi_io_oe = drive && !blocked && !cut && !qspi_cs_n;

endmodule

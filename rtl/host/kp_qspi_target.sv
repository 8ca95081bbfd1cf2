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

  // Arm a transfer only if CS# falls while the port is enabled. A reset or PLL loss
  // during a transfer ends it, and the rest of it is ignored until CS# rises again.
  logic armed;
  logic idle;

  always_ff @(negedge qspi_cs_n or posedge blocked)
    if (blocked)
      armed <= 1'b0;
    else
      armed <= 1'b1;

  assign idle = qspi_cs_n || !armed || blocked;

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

  // Sample on the rising edge

  logic [4:0]  count;
  logic [7:0]  command;
  logic [15:0] word_addr;
  logic [2:0]  nibble;
  logic [27:0] shift_in;
  logic        reading;
  logic        writing;
  logic        data_edge;
  logic [15:0] next_addr;
  logic [15:0] addr_in;
  logic        pair_second;

  assign reading   = command == CMD_READ;
  assign writing   = command == CMD_WRITE;
  assign data_edge = (writing && count >= 5'd6) || (reading && count >= 5'd16);
  assign next_addr = (word_addr == TW_PORT) ? word_addr : word_addr + 16'd1;
  assign addr_in   = {word_addr[11:0], qspi_io_i};

  always_ff @(posedge qspi_sck or posedge idle) begin
    if (idle) begin
      count       <= '0;
      command     <= '0;
      word_addr   <= '0;
      nibble      <= '0;
      shift_in    <= '0;
      pair_second <= 1'b0;
    end else begin
      if (count != 5'd31)
        count <= count + 5'd1;

      if (count < 5'd2)
        command <= {command[3:0], qspi_io_i};
      else if (count < 5'd6)
        word_addr <= addr_in;

      if (data_edge) begin
        nibble   <= nibble + 3'd1;
        shift_in <= {shift_in[23:0], qspi_io_i};
        if (nibble == 3'd7)
          word_addr <= next_addr;
      end

      // Pair table command words within this transfer only
      if (writing && data_edge && nibble == 3'd7 && word_addr == TW_PORT)
        pair_second <= !pair_second;
    end
  end

  // Hand over complete words and read requests. An idle target holds command at zero, so
  // nothing is handed over outside an armed transfer.
  always_ff @(posedge qspi_sck) begin
    if (reading && count == 5'd5) begin
      read_addr   <= addr_in;
      toggle_read <= ~toggle_read;
    end

    if (writing && data_edge && nibble == 3'd7) begin
      write_addr   <= word_addr;
      write_data   <= {shift_in, qspi_io_i};
      write_first  <= !pair_second;
      toggle_write <= ~toggle_write;
    end

    if (reading && data_edge && nibble == 3'd0) begin
      read_addr   <= next_addr;
      toggle_read <= ~toggle_read;
    end

    if (reading && data_edge && nibble == 3'd7) begin
      done_addr   <= word_addr;
      toggle_done <= ~toggle_done;
    end
  end

  // Drive on the falling edge. A word is taken from read_data just before its first nibble,
  // nine and a half clocks after its request for the first word and seven and a half for
  // the next ones. The register side answers within four reg_clk cycles.
  logic [31:0] shift_out;
  logic        drive;

  always_ff @(negedge qspi_sck or posedge idle) begin
    if (idle) begin
      shift_out <= '0;
      drive     <= 1'b0;
    end else if (reading && count >= 5'd16) begin
      drive <= 1'b1;
      if (nibble == 3'd0)
        shift_out <= read_data;
      else
        shift_out <= {shift_out[27:0], 4'd0};
    end
  end

  assign qspi_io_o  = shift_out[31:28];
  assign qspi_io_oe = drive && !idle;

endmodule

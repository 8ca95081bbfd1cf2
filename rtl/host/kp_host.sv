// Host port and register file

module kp_host
  import kp_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reg_rst,
  input  logic         pll_locked,
  input  logic         qspi_sck,
  input  logic         qspi_cs_n,
  input  logic [3:0]   qspi_io_i,
  output logic [3:0]   qspi_io_o,
  output logic         qspi_io_oe,
  output logic         irq_n,
  input  logic         eng_clk,
  input  logic         eng_rst,
  output table_cmd_t   cmd_data,
  output logic         cmd_empty,
  input  logic         cmd_pop,
  output logic         scrub_enable,
  output logic         train_request,
  output logic [4:0]   soft_reset_req,
  input  logic [1:0]   link_state,
  input  logic         key_clock_present,
  input  logic         pll_eng_locked,
  input  logic         pll_sram_locked,
  input  logic         sram_ready,
  input  logic         eng_ready,
  input  logic [4:0]   domain_reset_seen,
  input  logic [3:0]   cur_epoch,
  input  logic [31:0]  tw_applied,
  input  logic [31:0]  fence_done,
  input  logic [31:0]  keys_v4,
  input  logic [31:0]  keys_v6,
  input  logic [31:0]  results,
  input  logic [31:0]  dropped,
  input  logic [31:0]  no_route,
  input  logic [31:0]  ecc_corrected,
  input  logic [31:0]  ecc_fatal,
  input  logic [31:0]  scrub_passes,
  input  logic         rx_clk,
  input  logic [15:0]  crc_error_count,
  input  logic [15:0]  lock_loss_count,
  input  error_event_t [1:0] parity_error,
  input  error_event_t [2:0] ecc_error,
  output logic [SRAM_ABITS:0] scrub_words,
  output logic         scrub_words_request,
  input  logic         scrub_words_ack
);

  localparam int QUEUE_LOG2 = 5;
  localparam int LOG_DEPTH  = 16;

  localparam logic [15:0] ADDR_ID                 = 16'h000;
  localparam logic [15:0] ADDR_VERSION            = 16'h001;
  localparam logic [15:0] ADDR_CONTROL            = 16'h002;
  localparam logic [15:0] ADDR_STATUS             = 16'h003;
  localparam logic [15:0] ADDR_RESET_FLAGS        = 16'h004;
  localparam logic [15:0] ADDR_TW_ACCEPTED        = 16'h005;
  localparam logic [15:0] ADDR_TW_APPLIED         = 16'h006;
  localparam logic [15:0] ADDR_TW_SPACE           = 16'h007;
  localparam logic [15:0] ADDR_FENCE_DONE         = 16'h008;
  localparam logic [15:0] ADDR_KEY_EPOCH          = 16'h009;
  localparam logic [15:0] ADDR_IRQ_STATUS         = 16'h00A;
  localparam logic [15:0] ADDR_SOFT_RESET         = 16'h00B;
  localparam logic [15:0] ADDR_SCRUB_SRAM_WORDS   = 16'h00C;
  localparam logic [15:0] ADDR_CNT_KEYS_V4        = 16'h010;
  localparam logic [15:0] ADDR_CNT_KEYS_V6        = 16'h011;
  localparam logic [15:0] ADDR_CNT_RESULTS        = 16'h012;
  localparam logic [15:0] ADDR_CNT_DROPPED        = 16'h013;
  localparam logic [15:0] ADDR_CNT_CRC_ERRORS     = 16'h014;
  localparam logic [15:0] ADDR_CNT_LOCK_LOSSES    = 16'h015;
  localparam logic [15:0] ADDR_CNT_PARITY         = 16'h016;
  localparam logic [15:0] ADDR_CNT_ECC_CORRECTED  = 16'h017;
  localparam logic [15:0] ADDR_CNT_ECC_FATAL      = 16'h018;
  localparam logic [15:0] ADDR_CNT_SCRUB_PASSES   = 16'h019;
  localparam logic [15:0] ADDR_CNT_NO_ROUTE       = 16'h01A;
  localparam logic [15:0] ADDR_ERRLOG_COUNT       = 16'h020;
  localparam logic [15:0] ADDR_ERRLOG_POP         = 16'h021;
  localparam logic [15:0] ADDR_ERRLOG_LOST        = 16'h022;
  localparam logic [15:0] ADDR_CAP_STAGES         = 16'h030;
  localparam logic [15:0] ADDR_CAP_STAGE_ENTRIES  = 16'h031;
  localparam logic [15:0] ADDR_CAP_DIRECT_ENTRIES = 16'h032;
  localparam logic [15:0] ADDR_CAP_SRAM_WORDS     = 16'h033;
  localparam logic [15:0] ADDR_CAP_TW_QUEUE       = 16'h034;
  localparam logic [15:0] ADDR_TW_PORT            = 16'h100;

  // QSPI side

  logic        blocked;
  logic        write_toggle;
  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic        write_first;
  logic        read_toggle;
  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic        done_toggle;
  logic [15:0] done_addr;

  assign blocked = reg_rst || !pll_locked;

  kp_qspi_target u_target (
    .qspi_sck    (qspi_sck),
    .qspi_cs_n   (qspi_cs_n),
    .qspi_io_i   (qspi_io_i),
    .qspi_io_o   (qspi_io_o),
    .qspi_io_oe  (qspi_io_oe),
    .blocked     (blocked),
    .write_toggle(write_toggle),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .write_first (write_first),
    .read_toggle (read_toggle),
    .read_addr   (read_addr),
    .read_data   (read_data),
    .done_toggle (done_toggle),
    .done_addr   (done_addr)
  );

  // Transfer events

  logic [2:0] toggles_seen;
  logic [2:0] toggles_taken;
  logic       write_event;
  logic       read_event;
  logic       done_event;

  kp_sync #(.WIDTH(3)) u_toggle_sync (
    .clk(reg_clk), .d({write_toggle, read_toggle, done_toggle}), .q(toggles_seen)
  );

  // Take the current levels during reset so that no stale toggle looks like a transfer
  always_ff @(posedge reg_clk)
    toggles_taken <= toggles_seen;

  assign write_event = !reg_rst && toggles_seen[2] != toggles_taken[2];
  assign read_event  = !reg_rst && toggles_seen[1] != toggles_taken[1];
  assign done_event  = !reg_rst && toggles_seen[0] != toggles_taken[0];

  // Status inputs

  logic [1:0] link_seen;
  logic [1:0] link_previous;
  logic [1:0] link_stable;
  logic [3:0] flags_seen;

  kp_sync #(.WIDTH(2)) u_link_sync (.clk(reg_clk), .d(link_state), .q(link_seen));
  kp_sync #(.WIDTH(4)) u_flag_sync (
    .clk(reg_clk), .d({eng_ready, sram_ready, pll_sram_locked, pll_eng_locked}), .q(flags_seen)
  );

  // Both bits of the link state can change together, so take it only when it holds still
  always_ff @(posedge reg_clk) begin
    link_previous <= link_seen;
    if (link_seen == link_previous)
      link_stable <= link_seen;
  end

  // Receive counts

  // The rx_clk counts can move by up to three between reg_clk samples, which is too fast to
  // take a Gray code bit by bit, so they are copied in rx_clk by a toggle handshake. The
  // toggles survive a register reset, so a copy in progress is never cut short.
  /* verilator lint_off PROCASSINIT */
  logic        rx_request = 1'b0;
  logic        rx_ack     = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        rx_request_seen;
  logic        rx_ack_seen;
  logic [31:0] rx_held;
  logic        rx_based;
  logic [15:0] crc_last;
  logic [15:0] lock_last;
  logic [15:0] crc_now;
  logic [15:0] lock_now;
  logic [15:0] crc_step;
  logic [15:0] lock_step;
  logic        rx_taken;
  logic        rx_loaded;
  logic        lock_lost_seen;
  logic [31:0] crc_errors;
  logic [31:0] lock_losses;

  kp_sync #(.WIDTH(1)) u_rx_request (.clk(rx_clk), .d(rx_request), .q(rx_request_seen));
  kp_sync #(.WIDTH(1)) u_rx_ack (.clk(reg_clk), .d(rx_ack), .q(rx_ack_seen));

  always_ff @(posedge rx_clk)
    if (rx_request_seen != rx_ack) begin
      rx_held <= {crc_error_count, lock_loss_count};
      rx_ack  <= rx_request_seen;
    end

  assign rx_taken = rx_ack_seen == rx_request;

  always_ff @(posedge reg_clk)
    if (rx_taken) begin
      crc_now    <= rx_held[31:16];
      lock_now   <= rx_held[15:0];
      rx_request <= ~rx_request;
    end

  // Add the difference of each new copy. The first copy after a reset is only a base.
  assign crc_step       = crc_now - crc_last;
  assign lock_step      = lock_now - lock_last;
  assign lock_lost_seen = rx_based && lock_step != 16'd0;

  always_ff @(posedge reg_clk) begin
    crc_last  <= crc_now;
    lock_last <= lock_now;
    rx_loaded <= rx_taken;
    if (reg_rst) begin
      rx_based    <= 1'b0;
      crc_errors  <= '0;
      lock_losses <= '0;
    end else begin
      rx_based <= rx_based || rx_loaded;
      if (rx_based) begin
        crc_errors  <= crc_errors + 32'(crc_step);
        lock_losses <= lock_losses + 32'(lock_step);
      end
    end
  end

  // Engine snapshot

  typedef struct packed {
    logic [3:0]  epoch;
    logic [31:0] tw_applied;
    logic [31:0] fence_done;
    logic [31:0] keys_v4;
    logic [31:0] keys_v6;
    logic [31:0] results;
    logic [31:0] dropped;
    logic [31:0] no_route;
    logic [31:0] ecc_corrected;
    logic [31:0] ecc_fatal;
    logic [31:0] parity;
    logic [31:0] scrub_passes;
    logic [31:0] log_discarded;
  } snapshot_t;

  logic        snap_request;
  logic        snap_request_seen;
  logic        snap_ack;
  logic        snap_ack_seen;
  logic [31:0] parity_count;
  logic [31:0] log_discarded;
  snapshot_t   snap_eng;
  snapshot_t   snap;
  logic        snap_loaded;

  kp_sync #(.WIDTH(1)) u_snap_request (.clk(eng_clk), .d(snap_request), .q(snap_request_seen));
  kp_sync #(.WIDTH(1)) u_snap_ack (.clk(reg_clk), .d(snap_ack), .q(snap_ack_seen));

  always_ff @(posedge eng_clk) begin
    if (eng_rst)
      parity_count <= '0;
    else
      parity_count <= parity_count + 32'(parity_error[0].valid) + 32'(parity_error[1].valid);
  end

  // Copy the engine values when the request changes, then answer with the same level. The
  // bank holds still until the register side has seen the answer and copied it.
  always_ff @(posedge eng_clk) begin
    if (eng_rst)
      snap_ack <= 1'b0;
    else if (snap_request_seen != snap_ack) begin
      snap_eng <= {cur_epoch, tw_applied, fence_done, keys_v4, keys_v6, results, dropped,
                   no_route, ecc_corrected, ecc_fatal, parity_count, scrub_passes, log_discarded};
      snap_ack <= snap_request_seen;
    end
  end

  always_ff @(posedge reg_clk) begin
    snap_loaded <= 1'b0;
    if (reg_rst) begin
      snap_request <= 1'b0;
      snap         <= '0;
    end else if (snap_ack_seen == snap_request) begin
      snap         <= snap_eng;
      snap_request <= ~snap_request;
      snap_loaded  <= 1'b1;
    end
  end

  // Error log

  // Queue the events of both engine lanes and the SRAM port, up to five in one cycle
  logic        queue_valid;
  logic [31:0] queue_entry;
  logic        queue_take;

  kp_error_queue #(.SOURCES(5)) u_events (
    .clk      (eng_clk),
    .events   ({ecc_error, parity_error}),
    .out_valid(queue_valid),
    .out_entry(queue_entry),
    .out_ready(queue_take),
    .discarded(log_discarded)
  );

  // Hand one entry at a time to reg_clk. The toggles and the held entry are never reset, so
  // an entry under way survives a reset of either side.
  /* verilator lint_off PROCASSINIT */
  logic        entry_request = 1'b0;
  logic        entry_ack     = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] entry_held;
  logic        entry_request_seen;
  logic        entry_ack_seen;
  logic        entry_arrived;

  kp_sync #(.WIDTH(1)) u_entry_request (.clk(reg_clk), .d(entry_request), .q(entry_request_seen));
  kp_sync #(.WIDTH(1)) u_entry_ack (.clk(eng_clk), .d(entry_ack), .q(entry_ack_seen));

  assign queue_take = entry_ack_seen == entry_request;

  always_ff @(posedge eng_clk)
    if (queue_take && queue_valid) begin
      entry_held    <= queue_entry;
      entry_request <= ~entry_request;
    end

  assign entry_arrived = entry_request_seen != entry_ack;

  always_ff @(posedge reg_clk)
    if (entry_arrived && !reg_rst)
      entry_ack <= entry_request_seen;

  // Keep sixteen entries. An entry that finds the log full is counted in ERRLOG_LOST.
  logic [31:0] log_memory [LOG_DEPTH];
  logic [3:0]  log_read;
  logic [3:0]  log_write;
  logic [4:0]  log_count;
  logic        log_push;
  logic        log_pop;
  logic        log_armed;
  logic        log_added;
  logic        log_refused;

  // Leave an arriving entry waiting while the register domain is in reset
  assign log_push    = entry_arrived && !reg_rst && log_count != 5'(LOG_DEPTH);
  assign log_refused = entry_arrived && !reg_rst && log_count == 5'(LOG_DEPTH);

  // Pop only an entry that the read returned. A read of an empty log returns zero, and an
  // entry that arrives before the end of that read stays in the log.
  assign log_pop = done_event && done_addr == ADDR_ERRLOG_POP && log_armed && log_count != 0;

  always_ff @(posedge reg_clk) begin
    log_added <= log_push;
    if (reg_rst) begin
      log_read  <= '0;
      log_write <= '0;
      log_count <= '0;
      log_armed <= 1'b0;
    end else begin
      if (log_push)
        log_write <= log_write + 4'd1;
      if (log_pop)
        log_read <= log_read + 4'd1;
      log_count <= log_count + 5'(log_push) - 5'(log_pop);
      if (read_event && read_addr == ADDR_ERRLOG_POP)
        log_armed <= log_count != 0;
      else if (log_pop)
        log_armed <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk)
    if (log_push)
      log_memory[log_write] <= entry_held;

  // Count discarded events, both those refused here and those the engine-side queue could not
  // keep. The engine count never resets, so its snapshots are taken as differences. The first
  // snapshot after a register reset may be a stale bank, so the second one is the base.
  logic [31:0] lost_last;
  logic [31:0] lost_step;
  logic        lost_primed;
  logic        lost_based;
  logic [32:0] lost_sum;
  logic [31:0] lost_count;
  logic [31:0] lost_returned;
  logic        lost_seen;

  assign lost_step = lost_based ? snap.log_discarded - lost_last : '0;
  assign lost_sum  = {1'b0, lost_count} + {1'b0, lost_step} + 33'(log_refused);
  assign lost_seen = lost_step != '0 || log_refused;

  // Clear on read by taking off the value that the read returned, so that discards between
  // the read and the end of its transfer are kept
  always_ff @(posedge reg_clk) begin
    lost_last <= snap.log_discarded;
    if (reg_rst) begin
      lost_primed   <= 1'b0;
      lost_based    <= 1'b0;
      lost_count    <= '0;
      lost_returned <= '0;
    end else begin
      lost_primed <= lost_primed || snap_loaded;
      lost_based  <= lost_based || (lost_primed && snap_loaded);
      if (read_event && read_addr == ADDR_ERRLOG_LOST)
        lost_returned <= lost_count;
      if (done_event && done_addr == ADDR_ERRLOG_LOST)
        lost_count <= (lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0]) - lost_returned;
      else
        lost_count <= lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0];
    end
  end

  // Scrub word count

  // Send SCRUB_SRAM_WORDS to sram_clk over and over. The held copy changes only after the
  // SRAM side has acknowledged the last one, so it never changes while being sampled.
  /* verilator lint_off PROCASSINIT */
  logic                words_request = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [SRAM_ABITS:0] sram_words;
  logic                words_ack_seen;

  kp_sync #(.WIDTH(1)) u_words_ack (.clk(reg_clk), .d(scrub_words_ack), .q(words_ack_seen));

  always_ff @(posedge reg_clk)
    if (words_ack_seen == words_request) begin
      scrub_words   <= sram_words;
      words_request <= ~words_request;
    end

  assign scrub_words_request = words_request;

  // Table command queue

  table_cmd_t                cmd_write;
  logic                      cmd_push;
  logic                      cmd_ready;
  logic                      cmd_full;
  logic [QUEUE_LOG2:0]       cmd_free;
  logic                      cmd_read_ready;
  logic                      cmd_read_empty;
  logic                      unused_cmd_seen;

  kp_cdc_fifo #(.WIDTH($bits(table_cmd_t)), .DEPTH_LOG2(QUEUE_LOG2)) u_commands (
    .wr_clk(reg_clk), .wr_rst(reg_rst), .wr_ready(cmd_ready), .wr_en(cmd_push),
    .wr_data(cmd_write), .wr_full(cmd_full), .wr_free(cmd_free),
    .rd_clk(eng_clk), .rd_rst(eng_rst), .rd_ready(cmd_read_ready), .rd_en(cmd_pop),
    .rd_data(cmd_data), .rd_empty(cmd_read_empty), .rd_reset_seen(unused_cmd_seen)
  );

  assign cmd_empty = cmd_read_empty || !cmd_read_ready;

  // Registers

  logic        irq_enable;
  logic [8:0]  reset_flags;
  logic [3:0]  irq_status;
  logic [3:0]  irq_raised;
  logic [31:0] tw_accepted;
  logic        first_held;
  logic [28:0] first_word;
  logic        port_write;
  logic        port_second;
  logic        port_closed;
  logic        overflowed;
  logic        queue_was_ready;
  logic        queue_lost;
  logic [4:0]  resets_seen;
  logic        flag_raised;

  // Close TW_PORT while the register or engine reset flag is set, because commands queued
  // before such a reset may have been lost. A command needs both words from one transfer.
  assign port_write  = write_event && write_addr == ADDR_TW_PORT;
  assign port_second = port_write && !write_first && first_held;
  assign port_closed = reset_flags[0] || reset_flags[1];
  assign cmd_write   = {first_word[28:25], first_word[24], first_word[19:0], first_word[23:20],
                        write_data};
  assign cmd_push    = port_second && !port_closed && cmd_ready && !cmd_full;
  assign overflowed  = port_second && !port_closed && !cmd_push;

  // Raise the engine flag as soon as the queue closes for an engine reset, ahead of the
  // reset controller's pulse, so that no command slips into the queue in between
  assign queue_lost  = queue_was_ready && !cmd_ready && !reg_rst;
  assign resets_seen = domain_reset_seen | {3'd0, queue_lost, 1'b0};
  assign flag_raised = (|resets_seen) || overflowed;
  assign irq_raised  = {lost_seen, flag_raised, lock_lost_seen, log_added};

  always_ff @(posedge reg_clk)
    if (reg_rst)
      queue_was_ready <= 1'b0;
    else
      queue_was_ready <= cmd_ready;

  always_ff @(posedge reg_clk) begin
    train_request  <= 1'b0;
    soft_reset_req <= '0;
    if (reg_rst) begin
      scrub_enable <= 1'b0;
      irq_enable   <= 1'b0;
      sram_words   <= '0;
      reset_flags  <= 9'h001;
      irq_status   <= 4'b0100;
      tw_accepted  <= '0;
      first_held   <= 1'b0;
    end else begin
      // Set sticky flags
      reset_flags[4:0] <= reset_flags[4:0] | resets_seen;
      if (overflowed)
        reset_flags[8] <= 1'b1;
      irq_status <= irq_status | irq_raised;

      // Apply host writes
      if (write_event)
        case (write_addr)
          ADDR_CONTROL: begin
            scrub_enable  <= write_data[0];
            train_request <= write_data[1];
            irq_enable    <= write_data[2];
          end
          ADDR_RESET_FLAGS: begin
            reset_flags[4:0] <= (reset_flags[4:0] & ~write_data[4:0]) | resets_seen;
            if (write_data[8])
              reset_flags[8] <= 1'b0;
          end
          ADDR_IRQ_STATUS:
            irq_status <= (irq_status & ~write_data[3:0]) | irq_raised;
          ADDR_SCRUB_SRAM_WORDS:
            sram_words <= write_data > 32'(1 << SRAM_ABITS) ? (SRAM_ABITS + 1)'(1 << SRAM_ABITS)
                                                            : write_data[SRAM_ABITS:0];
          ADDR_SOFT_RESET:
            soft_reset_req <= write_data[4:0];
          ADDR_TW_PORT: begin
            first_held <= write_first;
            if (write_first)
              first_word <= {write_data[31:27], write_data[23:0]};
          end
          default: ;
        endcase

      if (cmd_push)
        tw_accepted <= tw_accepted + 32'd1;
    end
  end

  // Start the interrupt line deasserted from configuration, before reg_clk runs
  /* verilator lint_off PROCASSINIT */
  logic irq_line = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge reg_clk)
    irq_line <= !(irq_enable && |irq_status);

  assign irq_n = irq_line;

  // Answer reads
  always_ff @(posedge reg_clk)
    if (read_event)
      case (read_addr)
        ADDR_ID:                 read_data <= 32'h4B504C4D;
        ADDR_VERSION:            read_data <= {12'd0, 4'(GRADE), 16'h0200};
        ADDR_CONTROL:            read_data <= {29'd0, irq_enable, 1'b0, scrub_enable};
        ADDR_STATUS:             read_data <= {25'd0, flags_seen, key_clock_present, link_stable};
        ADDR_RESET_FLAGS:        read_data <= {23'd0, reset_flags};
        ADDR_TW_ACCEPTED:        read_data <= tw_accepted;
        ADDR_TW_APPLIED:         read_data <= snap.tw_applied;
        ADDR_TW_SPACE:           read_data <= 32'(cmd_free);
        ADDR_FENCE_DONE:         read_data <= snap.fence_done;
        ADDR_KEY_EPOCH:          read_data <= {28'd0, snap.epoch};
        ADDR_IRQ_STATUS:         read_data <= {28'd0, irq_status};
        ADDR_SCRUB_SRAM_WORDS:   read_data <= 32'(sram_words);
        ADDR_CNT_KEYS_V4:        read_data <= snap.keys_v4;
        ADDR_CNT_KEYS_V6:        read_data <= snap.keys_v6;
        ADDR_CNT_RESULTS:        read_data <= snap.results;
        ADDR_CNT_DROPPED:        read_data <= snap.dropped;
        ADDR_CNT_CRC_ERRORS:     read_data <= crc_errors;
        ADDR_CNT_LOCK_LOSSES:    read_data <= lock_losses;
        ADDR_CNT_PARITY:         read_data <= snap.parity;
        ADDR_CNT_ECC_CORRECTED:  read_data <= snap.ecc_corrected;
        ADDR_CNT_ECC_FATAL:      read_data <= snap.ecc_fatal;
        ADDR_CNT_SCRUB_PASSES:   read_data <= snap.scrub_passes;
        ADDR_CNT_NO_ROUTE:       read_data <= snap.no_route;
        ADDR_ERRLOG_COUNT:       read_data <= {27'd0, log_count};
        ADDR_ERRLOG_POP:         read_data <= log_count != 0 ? log_memory[log_read] : 32'd0;
        ADDR_ERRLOG_LOST:        read_data <= lost_count;
        ADDR_CAP_STAGES:         read_data <= 32'(STAGES);
        ADDR_CAP_STAGE_ENTRIES:  read_data <= 32'(1 << STAGE_ABITS);
        ADDR_CAP_DIRECT_ENTRIES: read_data <= 32'(1 << DIRECT_ABITS);
        ADDR_CAP_SRAM_WORDS:     read_data <= 32'(1 << SRAM_ABITS);
        ADDR_CAP_TW_QUEUE:       read_data <= 32'(1 << QUEUE_LOG2);
        default:              read_data <= 32'd0;
      endcase

endmodule

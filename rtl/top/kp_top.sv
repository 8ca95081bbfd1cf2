// kingpost-lpm top level

`ifndef KP_ENG_MHZ
`define KP_ENG_MHZ 90
`endif

module kp_top #(
  parameter int ENG_MHZ = `KP_ENG_MHZ
) (
  input  logic        key_clk,
  input  logic [19:0] key_data,
  output logic        res_clk,
  output logic [13:0] res_data,
  input  logic        ref_clk,
  input  logic        rst_n,
  output logic        sram_clk_o,
  output logic [18:0] sram_a,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_oe_n,
  output logic        sram_adv_n,
  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        irq_n
);

  import kp_pkg::*;

  // Clocks and resets

  logic rx_eclk;
  logic rx_clk;
  logic tx_eclk;
  logic tx_clk;
  logic eng_clk;
  logic sram_clk;
  logic sram_cap_clk;
  logic reg_clk;
  logic pll_eng_locked;
  logic pll_sram_locked;
  logic pll_reg_locked;

  logic rx_eclk_stop;
  logic rx_div_rst;
  logic tx_eclk_stop;
  logic tx_div_rst;

  logic reg_rst;
  logic eng_rst;
  logic sram_rst;
  logic rx_rst;
  logic tx_rst;
  logic key_clock_present;
  logic [4:0] soft_reset_req;
  logic [4:0] domain_reset_seen;
  logic eng_board_rst;

  kp_clocks #(
    .ENG_MHZ (ENG_MHZ)
  ) clocks (
    .ref_clk         (ref_clk),
    .key_clk         (key_clk),
    .rx_eclk_stop    (rx_eclk_stop),
    .rx_div_rst      (rx_div_rst),
    .tx_eclk_stop    (tx_eclk_stop),
    .tx_div_rst      (tx_div_rst),
    .rx_eclk         (rx_eclk),
    .rx_clk          (rx_clk),
    .tx_eclk         (tx_eclk),
    .tx_clk          (tx_clk),
    .eng_clk         (eng_clk),
    .sram_clk        (sram_clk),
    .sram_cap_clk    (sram_cap_clk),
    .reg_clk         (reg_clk),
    .pll_eng_locked  (pll_eng_locked),
    .pll_sram_locked (pll_sram_locked),
    .pll_reg_locked  (pll_reg_locked)
  );

  kp_resets resets (
    .ref_clk           (ref_clk),
    .rst_n             (rst_n),
    .pll_eng_locked    (pll_eng_locked),
    .pll_sram_locked   (pll_sram_locked),
    .pll_reg_locked    (pll_reg_locked),
    .reg_clk           (reg_clk),
    .eng_clk           (eng_clk),
    .sram_clk          (sram_clk),
    .rx_clk            (rx_clk),
    .tx_clk            (tx_clk),
    .soft_reset_req    (soft_reset_req),
    .reg_rst           (reg_rst),
    .eng_rst           (eng_rst),
    .sram_rst          (sram_rst),
    .rx_rst            (rx_rst),
    .tx_rst            (tx_rst),
    .rx_eclk_stop      (rx_eclk_stop),
    .rx_div_rst        (rx_div_rst),
    .tx_eclk_stop      (tx_eclk_stop),
    .tx_div_rst        (tx_div_rst),
    .key_clock_present (key_clock_present),
    .domain_reset_seen (domain_reset_seen),
    .eng_board_rst     (eng_board_rst)
  );

  // Local reset copies
  // Each unit takes its reset from its own flop, which the placer can put
  // beside the unit. One synchronizer per domain would otherwise drive its
  // reset across the die within a cycle.
  logic key_rx_rst;
  logic rx_fifo_rx_rst;
  logic rx_fifo_eng_rst;
  logic sched_rst;
  logic engine_rst;
  logic result_eng_rst;
  logic result_tx_rst;
  logic sram_port_eng_rst;
  logic sram_port_sram_rst;
  logic sram_ctrl_rst;
  logic host_reg_rst;
  logic host_eng_rst;
  logic scrub_rst;

  kp_reset_copy key_rx_reset     (.clk(rx_clk),   .rst_in(rx_rst),   .rst(key_rx_rst));
  kp_reset_copy rx_fifo_rx_reset (.clk(rx_clk),   .rst_in(rx_rst),   .rst(rx_fifo_rx_rst));
  kp_reset_copy rx_fifo_eng_reset (.clk(eng_clk), .rst_in(eng_rst),  .rst(rx_fifo_eng_rst));
  kp_reset_copy sched_reset      (.clk(eng_clk),  .rst_in(eng_rst),  .rst(sched_rst));
  kp_reset_copy engine_reset     (.clk(eng_clk),  .rst_in(eng_rst),  .rst(engine_rst));
  kp_reset_copy result_eng_reset (.clk(eng_clk),  .rst_in(eng_rst),  .rst(result_eng_rst));
  kp_reset_copy result_tx_reset  (.clk(tx_clk),   .rst_in(tx_rst),   .rst(result_tx_rst));
  kp_reset_copy sram_eng_reset   (.clk(eng_clk),  .rst_in(eng_rst),  .rst(sram_port_eng_rst));
  kp_reset_copy sram_sram_reset  (.clk(sram_clk), .rst_in(sram_rst), .rst(sram_port_sram_rst));
  kp_reset_copy sram_ctrl_reset  (.clk(sram_clk), .rst_in(sram_rst), .rst(sram_ctrl_rst));
  kp_reset_copy host_reg_reset   (.clk(reg_clk),  .rst_in(reg_rst),  .rst(host_reg_rst));
  kp_reset_copy host_eng_reset   (.clk(eng_clk),  .rst_in(eng_rst),  .rst(host_eng_rst));
  kp_reset_copy scrub_reset      (.clk(eng_clk),  .rst_in(eng_rst),  .rst(scrub_rst));

  // Key link input cells
  // Each lane passes a fixed input delay set for a centred clock that reaches the IDDRX2F
  // through the edge clock bridge. It matches the data path to the clock insertion delay, so
  // the data-sheet setup and hold of the centred X2 receive mode apply at the pins.

  logic [79:0] lane_bits;
  logic [19:0] key_delayed;

  for (genvar lane = 0; lane < 20; lane++) begin : key_lane
    // Give DEL_VALUE as a DELAY name. The front end writes every default parameter, and
    // nextpnr lets a numeric DEL_VALUE (0 by default) override the delay of the mode.
    DELAYG #(
      .DEL_MODE  ("ECLKBRIDGE_CENTERED"),
      .DEL_VALUE ("DELAY0")
    ) key_delay (
      .A (key_data[lane]),
      .Z (key_delayed[lane])
    );

    IDDRX2F key_iddr (
      .D       (key_delayed[lane]),
      .SCLK    (rx_clk),
      .ECLK    (rx_eclk),
      .RST     (rx_div_rst),
      .ALIGNWD (1'b0),
      .Q0      (lane_bits[4*lane+3]),
      .Q1      (lane_bits[4*lane+2]),
      .Q2      (lane_bits[4*lane+1]),
      .Q3      (lane_bits[4*lane])
    );
  end

  // Key receiver and receive FIFO

  logic        fifo_rst_req;
  logic        rx_fifo_ready;
  logic        rx_fifo_wr_en;
  logic [71:0] rx_fifo_wr_data;
  logic        rx_fifo_full;
  logic [1:0]  link_state_raw;
  logic        retrain_req_raw;
  logic [1:0]  link_state;
  logic        retrain_req;

  // Show the link down as soon as the receive reset asserts. The receiver's
  // own reset copy needs rx_clk edges, which stop with the key clock, and
  // both consumers synchronize these levels anyway.
  assign link_state  = rx_rst ? 2'd0 : link_state_raw;
  assign retrain_req = rx_rst | retrain_req_raw;
  logic        crc_error_pulse;
  logic        lock_lost_pulse;
  logic        result_retrain_pulse;
  logic [15:0] crc_error_count;
  logic [15:0] lock_loss_count;

  kp_key_rx key_rx (
    .rx_clk               (rx_clk),
    .rx_rst               (key_rx_rst),
    .lane_bits            (lane_bits),
    .fifo_rst_req         (fifo_rst_req),
    .fifo_ready           (rx_fifo_ready),
    .fifo_wr_en           (rx_fifo_wr_en),
    .fifo_wr_data         (rx_fifo_wr_data),
    .link_state           (link_state_raw),
    .retrain_req          (retrain_req_raw),
    .crc_error_pulse      (crc_error_pulse),
    .lock_lost_pulse      (lock_lost_pulse),
    .result_retrain_pulse (result_retrain_pulse),
    .crc_error_count      (crc_error_count),
    .lock_loss_count      (lock_loss_count)
  );

  logic             rx_fifo_eng_ready;
  logic [3:0]       rx_valid;
  logic [3:0][71:0] rx_word;
  logic [3:0]       rx_take;
  logic             rx_flush;
  logic             keys_open;

  kp_rx_fifo #(.DEPTH_LOG2(7)) rx_fifo (
    .rx_clk    (rx_clk),
    .rx_rst    (rx_fifo_rx_rst || fifo_rst_req),
    .rx_ready  (rx_fifo_ready),
    .wr_en     (rx_fifo_wr_en),
    .wr_data   (rx_fifo_wr_data),
    .wr_full   (rx_fifo_full),
    .eng_clk   (eng_clk),
    .eng_rst   (rx_fifo_eng_rst),
    .eng_ready (rx_fifo_eng_ready),
    .rd_valid  (rx_valid),
    .rd_word   (rx_word),
    .rd_take   (rx_take),
    .rd_flush  (rx_flush),
    .link_locked (link_state == 2'd2),
    .keys_open   (keys_open)
  );

  // Scheduler and engine

  lane_t [1:0]         issue;
  lane_t [1:0]         recirc;
  lane_t [1:0]         lane_out;
  lane_t [1:0]         tail_req;
  result_event_t [1:0] lane_result;
  result_event_t [1:0] sram_result;
  error_event_t [1:0]  parity_error;
  error_event_t [2:0]  ecc_error;

  table_cmd_t  cmd_data;
  logic        cmd_empty;
  logic        cmd_pop;
  logic        sram_wr_valid;
  logic [18:0] sram_wr_addr;
  logic [28:0] sram_wr_data;
  logic        sram_wr_ready;
  logic        sram_writes_idle;
  logic [2:0]  left_gen0;
  logic [2:0]  left_gen1;
  logic [1:0]  scrub_left_gen0;
  logic [1:0]  scrub_left_gen1;
  logic [3:0]  cur_epoch;
  logic [31:0] tw_applied;
  logic [31:0] fence_done;
  logic [31:0] keys_v4;
  logic [31:0] keys_v6;
  logic        scrub_valid;
  table_cmd_t  scrub_cmd;
  logic        scrub_ready;
  logic        scrub_enable;
  logic        scrub_run;
  logic        scrub_start;
  logic        scrub_done;
  logic [31:0] scrub_passes;
  logic        tx_reset_seen;
  logic [31:0] crc_errors;
  logic [31:0] lock_losses;

  kp_sched sched (
    .eng_clk          (eng_clk),
    .eng_rst          (sched_rst),
    .board_rst        (eng_board_rst),
    .rx_valid         (rx_valid),
    .rx_word          (rx_word),
    .rx_take          (rx_take),
    .rx_flush         (rx_flush),
    .tx_reset_seen    (tx_reset_seen),
    .recirc           (recirc),
    .lane_end         (lane_out),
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

  kp_scrub scrub (
    .eng_clk     (eng_clk),
    .eng_rst     (scrub_rst),
    .enable      (scrub_enable),
    .scrub_valid (scrub_valid),
    .scrub_cmd   (scrub_cmd),
    .scrub_ready (scrub_ready),
    .sram_run    (scrub_run),
    .sram_start  (scrub_start),
    .sram_done   (scrub_done),
    .passes      (scrub_passes)
  );

  kp_engine engine (
    .eng_clk         (eng_clk),
    .eng_rst         (engine_rst),
    .issue           (issue),
    .lane_out        (lane_out),
    .recirc          (recirc),
    .lane_result     (lane_result),
    .tail_req        (tail_req),
    .parity_error    (parity_error),
    .scrub_left_gen0 (scrub_left_gen0),
    .scrub_left_gen1 (scrub_left_gen1)
  );

  // Result assembly and output cells

  logic [55:0] tx_word;
  logic        tx_ready;
  logic [31:0] result_count;
  logic [31:0] dropped_count;
  logic [31:0] no_route_count;
  logic        train_request;

  kp_result_asm result_asm (
    .eng_clk              (eng_clk),
    .eng_rst              (result_eng_rst),
    .lane_result          (lane_result),
    .sram_result          (sram_result),
    .cur_epoch            (cur_epoch),
    .left_gen0            (left_gen0),
    .left_gen1            (left_gen1),
    .tx_ready_out         (tx_ready),
    .tx_clk               (tx_clk),
    .tx_rst               (result_tx_rst),
    .keys_open            (keys_open),
    .retrain_req          (retrain_req),
    .result_retrain_pulse (result_retrain_pulse),
    .train_request_reg    (train_request),
    .reg_clk              (reg_clk),
    .tx_word              (tx_word),
    .result_count         (result_count),
    .dropped_count        (dropped_count),
    .no_route_count       (no_route_count),
    .tx_reset_seen        (tx_reset_seen)
  );

  for (genvar lane = 0; lane < 14; lane++) begin : result_lane
    ODDRX2F result_oddr (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (tx_div_rst),
      .D0   (tx_word[4*lane+3]),
      .D1   (tx_word[4*lane+2]),
      .D2   (tx_word[4*lane+1]),
      .D3   (tx_word[4*lane]),
      .Q    (res_data[lane])
    );
  end

  // The forwarded clock leaves edge aligned with the data lanes, and the far end centres its
  // own sample point.
  ODDRX2F result_clock_oddr (
    .SCLK (tx_clk),
    .ECLK (tx_eclk),
    .RST  (tx_div_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (res_clk)
  );

  // SRAM port and pads

  logic [18:0] fabric_a;
  logic        fabric_ce_n;
  logic        fabric_we_n;
  logic        fabric_oe_n;
  logic [35:0] fabric_dq;
  logic [35:0] fabric_dq_t;
  logic [35:0] pad_dq;
  logic [35:0] pad_dq_t;
  logic [35:0] sram_dq_i;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_fatal;
  logic [SRAM_ABITS:0] scrub_words;
  logic        scrub_words_request;
  logic        scrub_words_ack;

  kp_sram_port sram_port (
    .eng_clk       (eng_clk),
    .eng_rst       (sram_port_eng_rst),
    .tail_req      (tail_req),
    .sram_result   (sram_result),
    .wr_valid      (sram_wr_valid),
    .wr_addr       (sram_wr_addr),
    .wr_data       (sram_wr_data),
    .wr_ready      (sram_wr_ready),
    .writes_idle   (sram_writes_idle),
    .sram_clk      (sram_clk),
    .sram_rst      (sram_port_sram_rst),
    .ctrl_rst      (sram_ctrl_rst),
    .sram_cap_clk  (sram_cap_clk),
    .sram_a        (fabric_a),
    .sram_ce_n     (fabric_ce_n),
    .sram_we_n     (fabric_we_n),
    .sram_oe_n     (fabric_oe_n),
    .sram_adv_n    (sram_adv_n),
    .sram_dq_o     (fabric_dq),
    .sram_dq_t     (fabric_dq_t),
    .sram_dq_i     (sram_dq_i),
    .ecc_corrected (ecc_corrected),
    .ecc_fatal     (ecc_fatal),
    .ecc_error     (ecc_error),
    .scrub_run           (scrub_run),
    .scrub_start         (scrub_start),
    .scrub_done          (scrub_done),
    .scrub_words         (scrub_words),
    .scrub_words_request (scrub_words_request),
    .scrub_words_ack     (scrub_words_ack)
  );

  // Launch every SRAM output from its I/O cell on the falling edge of
  // sram_clk. The SRAM still samples it at the next rising edge, and the
  // half cycle keeps it clear of the forwarded clock at both ends.
  for (genvar bit_index = 0; bit_index < 19; bit_index++) begin : sram_a_pad
    kp_pad_reg a_register (.clk(sram_clk), .d(fabric_a[bit_index]), .q(sram_a[bit_index]));
  end

  kp_pad_reg #(.REGSET("SET")) ce_register (.clk(sram_clk), .d(fabric_ce_n), .q(sram_ce_n));
  kp_pad_reg #(.REGSET("SET")) we_register (.clk(sram_clk), .d(fabric_we_n), .q(sram_we_n));
  kp_pad_reg #(.REGSET("SET")) oe_register (.clk(sram_clk), .d(fabric_oe_n), .q(sram_oe_n));

  for (genvar bit_index = 0; bit_index < 36; bit_index++) begin : sram_dq_pad
    kp_pad_reg data_register (.clk(sram_clk), .d(fabric_dq[bit_index]), .q(pad_dq[bit_index]));
    kp_pad_reg #(.REGSET("SET")) release_register (
      .clk (sram_clk),
      .d   (fabric_dq_t[bit_index]),
      .q   (pad_dq_t[bit_index])
    );

    BB dq_buffer (
      .I (pad_dq[bit_index]),
      .T (pad_dq_t[bit_index]),
      .O (sram_dq_i[bit_index]),
      .B (sram_dq[bit_index])
    );
  end

  ODDRX1F sram_clock_oddr (
    .SCLK (sram_clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (sram_clk_o)
  );

  // Host port and pads

  logic [3:0] qspi_io_o;
  logic [3:0] qspi_io_i;
  logic       qspi_io_oe;
  logic       irq_request_n;
  logic       eng_ready;
  logic       sram_ready;

  // kp_host synchronizes both levels into reg_clk.
  assign eng_ready = !eng_rst;
  assign sram_ready = !sram_rst;

  kp_host host (
    .reg_clk           (reg_clk),
    .reg_rst           (host_reg_rst),
    .pll_locked        (pll_reg_locked),
    .qspi_sck          (qspi_sck),
    .qspi_cs_n         (qspi_cs_n),
    .qspi_io_i         (qspi_io_i),
    .qspi_io_o         (qspi_io_o),
    .qspi_io_oe        (qspi_io_oe),
    .irq_n             (irq_request_n),
    .eng_clk           (eng_clk),
    .eng_rst           (host_eng_rst),
    .cmd_data          (cmd_data),
    .cmd_empty         (cmd_empty),
    .cmd_pop           (cmd_pop),
    .scrub_enable      (scrub_enable),
    .train_request     (train_request),
    .soft_reset_req    (soft_reset_req),
    .link_state        (link_state),
    .key_clock_present (key_clock_present),
    .pll_eng_locked    (pll_eng_locked),
    .pll_sram_locked   (pll_sram_locked),
    .sram_ready        (sram_ready),
    .eng_ready         (eng_ready),
    .domain_reset_seen (domain_reset_seen),
    .cur_epoch         (cur_epoch),
    .tw_applied        (tw_applied),
    .fence_done        (fence_done),
    .keys_v4           (keys_v4),
    .keys_v6           (keys_v6),
    .results           (result_count),
    .dropped           (dropped_count),
    .no_route          (no_route_count),
    .ecc_corrected     (ecc_corrected),
    .ecc_fatal         (ecc_fatal),
    .scrub_passes      (scrub_passes),
    .rx_clk            (rx_clk),
    .crc_error_count   (crc_error_count),
    .lock_loss_count   (lock_loss_count),
    .parity_error      (parity_error),
    .ecc_error         (ecc_error),
    .scrub_words         (scrub_words),
    .scrub_words_request (scrub_words_request),
    .scrub_words_ack     (scrub_words_ack)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : qspi_io_pad
    BB io_buffer (
      .I (qspi_io_o[bit_index]),
      .T (!qspi_io_oe),
      .O (qspi_io_i[bit_index]),
      .B (qspi_io[bit_index])
    );
  end

  // Drive irq_n low or release it, so that it can share a wired-OR line.
  OBZ irq_buffer (
    .I (1'b0),
    .T (irq_request_n),
    .O (irq_n)
  );

  // Outputs with no user yet
  // The receive overflow count and the lane-end view have no user yet. The
  // engine-side error counts duplicate the receive counts that kp_host copies
  // across by its own handshake.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{rx_fifo_full, rx_fifo_eng_ready, tx_ready,
                    crc_error_pulse, lock_lost_pulse, crc_errors, lock_losses};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

// SRAM port

module kp_sram_port
  import kp_pkg::*;
  import kp_sram_pkg::*;
(
  input  logic                  eng_clk,
  input  logic                  eng_rst,
  input  lane_t [1:0]           tail_req,
  output result_event_t [1:0]   sram_result,
  input  logic                  wr_valid,
  input  logic [SRAM_ABITS-1:0] wr_addr,
  input  logic [DATA_BITS-1:0]  wr_data,
  output logic                  wr_ready,
  output logic                  writes_idle,
  input  logic                  sram_clk,
  input  logic                  sram_rst,
  input  logic                  ctrl_rst,
  input  logic                  sram_cap_clk,
  output logic [SRAM_ABITS-1:0] sram_a,
  output logic                  sram_ce_n,
  output logic                  sram_we_n,
  output logic                  sram_oe_n,
  output logic                  sram_adv_n,
  output logic [WORD_BITS-1:0]  sram_dq_o,
  output logic [WORD_BITS-1:0]  sram_dq_t,
  input  logic [WORD_BITS-1:0]  sram_dq_i,
  output logic [31:0]           ecc_corrected,
  output logic [31:0]           ecc_fatal,
  output error_event_t [2:0]    ecc_error,
  input  logic                  scrub_run,
  input  logic                  scrub_start,
  output logic                  scrub_done,
  input  logic [SRAM_ABITS:0]   scrub_words,
  input  logic                  scrub_words_request,
  output logic                  scrub_words_ack
);

  localparam logic [3:0] SOURCE_SRAM     = 4'd13;
  localparam logic [3:0] KIND_CORRECTED  = 4'd1;
  localparam logic [3:0] KIND_FATAL      = 4'd2;
  localparam logic [3:0] KIND_QUEUE_FULL = 4'd3;

  // Crossings

  logic       side_rst;
  logic       open;
  logic       req_ready;
  logic       req_push;
  read_req_t  req_entry;
  read_req_t  req_pushed_entry;
  logic       wrq_ready;
  logic       wrq_full;
  logic       write_push;
  write_req_t wrq_entry;
  logic       ret_ready;
  logic       ret_valid;
  logic       ret_take;
  logic       next_valid;
  logic       next_take;
  // The heads in turn order serve only the take and the ECC report, so most fields are unused
  /* verilator lint_off UNUSEDSIGNAL */
  read_ret_t  ret_head;
  read_ret_t  ret_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                  sram_side_rst;
  logic [1:0]            sram_ret_rst;
  logic                  sram_req_ready;
  logic                  sram_req_empty;
  read_req_t             sram_req_data;
  logic                  sram_req_pop;
  logic                  sram_wrq_ready;
  logic                  sram_wrq_empty;
  write_req_t            sram_wrq_data;
  logic                  sram_wrq_pop;
  logic                  sram_ret_ready;
  logic [5:0]            sram_ret_free;
  logic                  sram_ret_push;
  logic                  sram_ret_push_next;
  read_ret_t             sram_ret_data;
  logic                  sram_ret_odd;
  logic [COUNT_BITS-1:0] ack_gray;
  logic [COUNT_BITS-1:0] ack_gray_seen;

  logic       unused_req_full;
  logic [5:0] unused_req_free;
  logic       unused_req_seen;
  logic [4:0] unused_wrq_free;
  logic       unused_wrq_seen;
  logic       unused_scrub_busy;
  logic       unused_aligned;

  logic                  scrub_valid;
  logic [SRAM_ABITS-1:0] scrub_addr;
  logic                  scrub_ready;

  kp_cdc_fifo #(.WIDTH($bits(read_req_t)), .DEPTH_LOG2(5)) u_requests (
    .wr_clk(eng_clk), .wr_rst(side_rst), .wr_ready(req_ready), .wr_en(req_push),
    .wr_data(req_pushed_entry), .wr_full(unused_req_full), .wr_free(unused_req_free),
    .rd_clk(sram_clk), .rd_rst(sram_side_rst), .rd_ready(sram_req_ready), .rd_en(sram_req_pop),
    .rd_data(sram_req_data), .rd_empty(sram_req_empty), .rd_reset_seen(unused_req_seen)
  );

  kp_cdc_fifo #(.WIDTH($bits(write_req_t)), .DEPTH_LOG2(4)) u_writes (
    .wr_clk(eng_clk), .wr_rst(side_rst), .wr_ready(wrq_ready), .wr_en(write_push),
    .wr_data(wrq_entry), .wr_full(wrq_full), .wr_free(unused_wrq_free),
    .rd_clk(sram_clk), .rd_rst(sram_side_rst), .rd_ready(sram_wrq_ready), .rd_en(sram_wrq_pop),
    .rd_data(sram_wrq_data), .rd_empty(sram_wrq_empty), .rd_reset_seen(unused_wrq_seen)
  );

  // Returns cross in two FIFOs, written in turn, so that the engine side can take two in one
  // cycle. Each FIFO has its own head registers.
  logic [1:0]            sram_ret_ready_each;
  logic [1:0][4:0]       sram_ret_free_each;
  logic [1:0]            sram_ret_write;
  logic [1:0]            ret_ready_each;
  logic [1:0]            head_valid;
  read_ret_t [1:0]       head;
  logic [1:0]            head_take;

  for (genvar half = 0; half < 2; half++) begin : g_returns
    logic      empty;
    logic      pop;
    read_ret_t data;
    logic      unused_full;
    logic      unused_seen;
    logic [1:0] unused_due;

    kp_cdc_fifo #(.WIDTH($bits(read_ret_t)), .DEPTH_LOG2(4)) u_returns (
      .wr_clk(sram_clk), .wr_rst(sram_ret_rst[half]), .wr_ready(sram_ret_ready_each[half]),
      .wr_en(sram_ret_write[half]), .wr_data(sram_ret_data), .wr_full(unused_full),
      .wr_free(sram_ret_free_each[half]),
      .rd_clk(eng_clk), .rd_rst(side_rst), .rd_ready(ret_ready_each[half]), .rd_en(pop),
      .rd_data(data), .rd_empty(empty), .rd_reset_seen(unused_seen)
    );

    kp_sram_prefetch #(.WIDTH($bits(read_ret_t)), .COUNT_BITS(1)) u_ret_head (
      .clk(eng_clk), .rst(!open), .fifo_empty(empty), .fifo_data(data), .fifo_order(1'b0),
      .fifo_pop(pop), .done_step(1'b0), .done_after(1'b0), .head_valid(head_valid[half]),
      .head(head[half]), .head_due(unused_due[0]), .next_due(unused_due[1]), .take(head_take[half])
    );
  end

  assign ret_ready = &ret_ready_each;

  kp_sync #(.WIDTH(COUNT_BITS)) u_ack_sync (.clk(eng_clk), .d(ack_gray), .q(ack_gray_seen));

  // SRAM side

  kp_sram_scrub u_scrub (
    .sram_clk     (sram_clk),
    .sram_rst     (sram_rst),
    .run          (scrub_run),
    .start        (scrub_start),
    .done         (scrub_done),
    .words        (scrub_words),
    .words_request(scrub_words_request),
    .words_ack    (scrub_words_ack),
    .scrub_valid  (scrub_valid),
    .scrub_addr   (scrub_addr),
    .scrub_ready  (scrub_ready)
  );

  kp_sram_ctrl u_ctrl (
    .sram_clk      (sram_clk),
    .sram_rst      (ctrl_rst),
    .sram_cap_clk  (sram_cap_clk),
    .side_rst      (sram_side_rst),
    .ret_rst       (sram_ret_rst),
    .req_ready     (sram_req_ready),
    .req_empty     (sram_req_empty),
    .req_data      (sram_req_data),
    .req_pop       (sram_req_pop),
    .wrq_ready     (sram_wrq_ready),
    .wrq_empty     (sram_wrq_empty),
    .wrq_data      (sram_wrq_data),
    .wrq_pop       (sram_wrq_pop),
    .ret_ready     (sram_ret_ready),
    .ret_free      (sram_ret_free),
    .ret_push      (sram_ret_push),
    .ret_push_next (sram_ret_push_next),
    .ret_data      (sram_ret_data),
    .write_ack_gray(ack_gray),
    .scrub_valid   (scrub_valid),
    .scrub_addr    (scrub_addr),
    .scrub_ready   (scrub_ready),
    .scrub_busy    (unused_scrub_busy),
    .sram_a        (sram_a),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_oe_n     (sram_oe_n),
    .sram_adv_n    (sram_adv_n),
    .sram_dq_o     (sram_dq_o),
    .sram_dq_t     (sram_dq_t),
    .sram_dq_i     (sram_dq_i),
    .aligned       (unused_aligned)
  );

  // Return turn on the SRAM side. A return is written only while both FIFOs were ready a cycle
  // before, which keeps them in step across a reset of either side. A write refused by one
  // FIFO while the flag falls lies in a reset round of both, and no lookup of the new round can
  // return while the flag rises, because the controller opens a cycle after sram_ret_ready.
  // Each FIFO's write enable is a flop loaded from the values of the cycle before, because the
  // FIFO's own push, pointer and free count follow it in one cycle.
  logic            sram_ret_both;
  logic            sram_ret_odd_next;
  logic [1:0][4:0] sram_ret_free_held;

  assign sram_ret_ready    = &sram_ret_ready_each;
  assign sram_ret_odd_next = sram_ret_both && (sram_ret_push ? !sram_ret_odd : sram_ret_odd);

  always_ff @(posedge sram_clk) begin
    sram_ret_both     <= sram_ret_ready;
    sram_ret_odd      <= sram_ret_odd_next;
    sram_ret_write[0] <= sram_ret_push_next && sram_ret_ready && !sram_ret_odd_next;
    sram_ret_write[1] <= sram_ret_push_next && sram_ret_ready && sram_ret_odd_next;
  end

  // Report how many returns the two FIFOs can still take in turn order. Alternate writes
  // always fit twice the smaller free count, and every further write takes exactly one off
  // that figure, whichever FIFO it goes to. The count passes three registers, so it misses
  // at most the three writes made meanwhile, and three are taken off to cover them. The
  // FIFO's own free count sees the engine side's reads late and can only be too low, so the
  // figure never exceeds the real room. The compare and the subtraction sit in separate
  // registers to keep each stage to one carry chain.
  logic            sram_ret_first_smaller;
  logic [1:0][5:0] sram_ret_room;

  always_ff @(posedge sram_clk) begin
    sram_ret_free_held     <= sram_ret_free_each;
    sram_ret_first_smaller <= sram_ret_free_held[0] < sram_ret_free_held[1];
    for (int half = 0; half < 2; half++)
      sram_ret_room[half] <= (sram_ret_free_held[half] < 5'd2)
                             ? '0 : {sram_ret_free_held[half], 1'b0} - 6'd3;
    sram_ret_free <= sram_ret_first_smaller ? sram_ret_room[0] : sram_ret_room[1];
  end

  // Crossing state. The epoch survives an engine reset on purpose, so that a return that was
  // still inside the SRAM pipeline when the crossing closed can be recognised afterwards.

  /* verilator lint_off PROCASSINIT */
  logic [1:0] reset_epoch = '0;
  logic       open_before = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic       closing;
  logic [2:0] settle;
  logic       settled;

  logic [SRAM_SLOTS-1:0] busy;
  logic [SRAM_SLOTS-1:0] drop_due;

  // Keep the crossing closed until every waiting lookup has been answered. Both levels are
  // registered to keep them off the FIFO flag paths. A push in the cycle the crossing
  // closes is dropped by the FIFO and answered from the pending table like any other.
  always_ff @(posedge eng_clk) begin
    side_rst <= eng_rst || (|drop_due);
    open     <= req_ready && wrq_ready && ret_ready && !side_rst && !eng_rst;
  end

  assign closing = open_before && !open;
  assign settled = (settle == 3'd4);

  always_ff @(posedge eng_clk) begin
    open_before <= open;
    if (closing)
      reset_epoch <= reset_epoch + 2'd1;
  end

  always_ff @(posedge eng_clk) begin
    if (!open)
      settle <= '0;
    else if (!settled)
      settle <= settle + 3'd1;
  end

  // Writes

  localparam int KEEP_LOG2  = 4;
  localparam int KEEP_DEPTH = 1 << KEEP_LOG2;

  logic [COUNT_BITS-1:0] writes_pushed;
  logic [COUNT_BITS-1:0] reads_pushed;
  logic [COUNT_BITS-1:0] acks_seen;
  logic [COUNT_BITS-1:0] acks_last;

  function automatic logic [COUNT_BITS-1:0] gray_to_binary(input logic [COUNT_BITS-1:0] gray);
    logic [COUNT_BITS-1:0] bin;
    bin[COUNT_BITS-1] = gray[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  assign acks_seen = gray_to_binary(ack_gray_seen);

  // Every write stays in the keep buffer until the SRAM side acknowledges it. The buffer
  // pointers run modulo 64 and index 16 entries: head is the oldest unacknowledged write,
  // send the next to cross and tail the next free entry.
  typedef struct packed {
    logic [SRAM_ABITS-1:0] addr;
    logic [WORD_BITS-1:0]  word;
  } kept_write_t;

  (* ram_style = "distributed" *) kept_write_t keep_memory [KEEP_DEPTH];

  logic [COUNT_BITS-1:0] keep_head;
  logic [COUNT_BITS-1:0] keep_send;
  logic [COUNT_BITS-1:0] keep_tail;
  logic [COUNT_BITS-1:0] keep_used;
  logic                  staged;
  kept_write_t           staged_write;
  kept_write_t           send_write;
  logic                  sending;
  logic                  replayed;
  logic                  running;

  // Send only after the crossing has settled, and take new requests only after every kept
  // write has been sent again, so that a replay always goes ahead of them.
  assign sending    = open && settled;
  assign running    = sending && replayed;
  assign keep_used  = keep_tail - keep_head;
  assign send_write = keep_memory[keep_send[KEEP_LOG2-1:0]];

  assign wr_ready    = running && (7'(keep_used) + 7'(staged) < 7'(KEEP_DEPTH));
  assign writes_idle = running && !staged && keep_head == keep_tail;
  assign write_push  = sending && keep_send != keep_tail && !wrq_full;
  assign wrq_entry   = {send_write.addr, send_write.word, reads_pushed + COUNT_BITS'(req_push)};

  // Encode and stage each write for a cycle. A write then crosses two cycles after it was
  // taken, like a read, which keeps the reads of one cycle ahead of that cycle's write.
  always_ff @(posedge eng_clk) begin
    if (eng_rst)
      staged <= 1'b0;
    else
      staged <= wr_valid && wr_ready;
    if (wr_valid && wr_ready)
      staged_write <= {wr_addr, ecc_encode(wr_data)};
  end

  always_ff @(posedge eng_clk)
    if (staged)
      keep_memory[keep_tail[KEEP_LOG2-1:0]] <= staged_write;

  // Rewind to the oldest unacknowledged write whenever the crossing is closed
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      keep_head <= '0;
      keep_send <= '0;
      keep_tail <= '0;
      replayed  <= 1'b0;
    end else begin
      if (staged)
        keep_tail <= keep_tail + 1'b1;
      if (!open)
        keep_send <= keep_head;
      else if (write_push)
        keep_send <= keep_send + 1'b1;
      if (!sending)
        replayed <= 1'b0;
      else if (keep_send == keep_tail)
        replayed <= 1'b1;
      if (sending && keep_head != keep_send && acks_seen != acks_last)
        keep_head <= keep_head + 1'b1;
    end
  end

  // Follow the acknowledge count. A step while nothing is outstanding belongs to a write from
  // before a reset, so it is absorbed. The count moves at most once per eng_clk cycle.
  always_ff @(posedge eng_clk)
    acks_last <= acks_seen;

  always_ff @(posedge eng_clk) begin
    if (!open) begin
      writes_pushed <= '0;
      reads_pushed  <= '0;
    end else begin
      if (write_push)
        writes_pushed <= writes_pushed + 1'b1;
      if (req_push)
        reads_pushed <= reads_pushed + 1'b1;
    end
  end

  // Slot allocation. Each lane owns half of the slots. A request that finds its half taken
  // waits in its lane's queue and takes the slots that the lane frees, in arrival order.

  localparam int HALF       = SRAM_SLOTS / 2;
  localparam int HALF_BITS  = SLOT_BITS - 1;
  localparam int WAIT_LOG2  = 5;
  localparam int WAIT_DEPTH = 1 << WAIT_LOG2;

  typedef struct packed {
    logic [TAG_BITS-1:0]   tag;
    logic [EPOCH_BITS-1:0] epoch;
    logic                  gen;
    logic [SRAM_ABITS-1:0] addr;
  } tail_entry_t;

  tail_entry_t [1:0]         arriving;
  tail_entry_t [1:0]         offer;
  logic [1:0]                wants;
  logic [1:0]                waiting;
  logic [1:0]                offered;
  logic [1:0]                any_free;
  logic [1:0]                granted;
  logic [1:0]                wait_push;
  logic [1:0]                lost_now;
  logic [1:0]                lost;
  logic [1:0][SLOT_BITS-1:0] slot_of;
  logic [1:0][HALF_BITS-1:0] free_index;

  // Register the requests first
  always_ff @(posedge eng_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      arriving[lane] <= {tail_req[lane].tag, tail_req[lane].epoch, tail_req[lane].gen,
                         tail_req[lane].sram_addr};
      wants[lane]    <= !eng_rst && tail_req[lane].tail
                        && (tail_req[lane].op == OP_V6 || tail_req[lane].op == OP_V4);
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    (* ram_style = "distributed" *) tail_entry_t wait_memory [WAIT_DEPTH];

    logic [WAIT_LOG2-1:0] wait_head;
    logic [WAIT_LOG2-1:0] wait_tail;
    logic [WAIT_LOG2:0]   wait_count;
    logic [WAIT_LOG2:0]   count_next;
    logic                 wait_full;
    logic                 wait_pop;
    logic                 must_wait;
    logic [HALF-1:0]      candidates;

    // Offer the oldest waiting request, or the new one when none waits
    assign offered[lane]   = wants[lane] || waiting[lane];
    assign offer[lane]     = waiting[lane] ? wait_memory[wait_head] : arriving[lane];
    assign granted[lane]   = offered[lane] && any_free[lane];
    assign slot_of[lane]   = {lane[0], free_index[lane]};
    assign wait_pop        = granted[lane] && waiting[lane];
    assign must_wait       = wants[lane] && (waiting[lane] || !any_free[lane]);
    assign wait_push[lane] = must_wait && (!wait_full || wait_pop);
    assign lost_now[lane]  = must_wait && wait_full && !wait_pop;
    assign count_next      = wait_count + (WAIT_LOG2 + 1)'(wait_push[lane])
                             - (WAIT_LOG2 + 1)'(wait_pop);

    always_ff @(posedge eng_clk)
      if (wait_push[lane])
        wait_memory[wait_tail] <= arriving[lane];

    always_ff @(posedge eng_clk) begin
      if (eng_rst) begin
        wait_head     <= '0;
        wait_tail     <= '0;
        wait_count    <= '0;
        waiting[lane] <= 1'b0;
        wait_full     <= 1'b0;
      end else begin
        if (wait_push[lane])
          wait_tail <= wait_tail + 1'b1;
        if (wait_pop)
          wait_head <= wait_head + 1'b1;
        wait_count    <= count_next;
        waiting[lane] <= count_next != '0;
        wait_full     <= count_next == (WAIT_LOG2 + 1)'(WAIT_DEPTH);
      end
    end

    // Pick the lane's next free slot a cycle ahead. The slot on offer is left out of the
    // next pick whenever a request is offered, so the pick does not wait for the grant. A
    // slot freed in this cycle is seen a cycle later.
    always_comb begin
      candidates = ~busy[lane*HALF +: HALF];
      if (offered[lane])
        candidates[free_index[lane]] = 1'b0;
    end

    always_ff @(posedge eng_clk) begin
      any_free[lane]   <= !eng_rst && (|candidates);
      free_index[lane] <= lowest16(candidates);
    end
  end

  // Each queue is deeper than the longest run of requests that the pass structure allows, so
  // a full queue is a fault. Report it in simulation, and log it in hardware.
`ifndef SYNTHESIS
  always @(posedge eng_clk)
    for (int lane = 0; lane < 2; lane++)
      if (lost_now[lane])
        $error("kp_sram_port: lane %0d SRAM wait queue full, lookup lost", lane);
`endif

  // Send granted reads while running, a cycle later to keep the slot search off the FIFO flags
  read_req_t req_granted;
  logic      req_waiting;

  always_comb begin
    req_granted       = '0;
    req_granted.epoch = reset_epoch;
    if (granted[0]) begin
      req_granted.slot0 = slot_of[0];
      req_granted.addr0 = offer[0].addr;
      req_granted.pair  = granted[1];
      req_granted.slot1 = slot_of[1];
      req_granted.addr1 = offer[1].addr;
    end else begin
      req_granted.slot0 = slot_of[1];
      req_granted.addr0 = offer[1].addr;
    end
  end

  always_ff @(posedge eng_clk) begin
    req_waiting <= running && (|granted);
    req_entry   <= req_granted;
  end

  always_comb begin
    req_push = req_waiting;
    req_pushed_entry = req_entry;
    req_pushed_entry.writes_before = writes_pushed;
  end

  // Pending table

  logic [TAG_BITS-1:0]   pending_tag   [SRAM_SLOTS];
  logic [EPOCH_BITS-1:0] pending_epoch [SRAM_SLOTS];
  logic                  pending_gen   [SRAM_SLOTS];

  always_ff @(posedge eng_clk)
    for (int lane = 0; lane < 2; lane++)
      if (granted[lane]) begin
        pending_tag[slot_of[lane]]   <= offer[lane].tag;
        pending_epoch[slot_of[lane]] <= offer[lane].epoch;
        pending_gen[slot_of[lane]]   <= offer[lane].gen;
      end

  // Emission

  logic                  emit_drop;
  logic                  drop_ready;
  logic [SLOT_BITS-1:0]  drop_slot;
  logic [SRAM_SLOTS-1:0] drop_left;
  logic                  next_odd;
  logic [1:0]            head_epoch;
  logic [1:0]            head_current;

  // Pick the next slot to drop a cycle ahead. The slot on offer now is always left out,
  // whether or not it goes out, so that the pick does not wait for the emission.
  always_comb begin
    drop_left = drop_due;
    if (drop_ready)
      drop_left[drop_slot] = 1'b0;
  end

  always_ff @(posedge eng_clk) begin
    if (eng_rst)
      drop_ready <= 1'b0;
    else
      drop_ready <= |drop_left;
    drop_slot <= lowest32(drop_left);
  end

  // Build one lookup answer from the leaf bits (28:4) of its word
  function automatic result_t answer_of(input logic fatal, input logic [24:0] leaf,
                                        input logic [TAG_BITS-1:0] tag);
    result_t answer;
    answer     = '0;
    answer.tag = tag;
    if (fatal)
      answer.status = ST_ERROR;
    else if (leaf[24]) begin
      answer.status     = ST_MATCH;
      answer.next_hop   = leaf[23:8];
      answer.prefix_len = leaf[7:0];
    end else
      answer.status = ST_NO_ROUTE;
    return answer;
  endfunction

  // Check the slot of each head before the turn is applied, so that the turn is only a 2:1 mux
  // in front of the valid bits
  for (genvar half = 0; half < 2; half++) begin : g_check
    assign head_epoch[half]   = head[half].epoch == reset_epoch;
    assign head_current[half] = head_epoch[half] && busy[head[half].slot]
                                && !drop_due[head[half].slot];
  end

  // Take the older head, and the other head with it unless it carries an ECC event, because
  // one event per cycle is reported. The turn follows the FIFO that holds the older return.
  assign ret_head   = next_odd ? head[1] : head[0];
  assign ret_next   = next_odd ? head[0] : head[1];
  assign ret_valid  = next_odd ? head_valid[1] : head_valid[0];
  assign next_valid = next_odd ? head_valid[0] : head_valid[1];

  assign emit_drop  = drop_ready;
  assign ret_take   = !drop_ready && ret_valid;
  assign next_take  = ret_take && next_valid && !ret_next.corrected && !ret_next.fatal;
  assign head_take  = next_odd ? {ret_take, next_take} : {next_take, ret_take};

  always_ff @(posedge eng_clk)
    if (!open)
      next_odd <= 1'b0;
    else if (ret_take && !next_take)
      next_odd <= !next_odd;

  // Load the fields of every lookup return, and let only the valid bit wait for the slot
  // check. The 32-way busy lookup then feeds one flip-flop instead of the whole result. The
  // older answer goes out in sram_result[0].
  result_event_t first_answer;
  result_event_t second_answer;

  always_ff @(posedge eng_clk) begin
    first_answer <= '0;
    if (eng_rst)
      first_answer.valid <= 1'b0;
    else if (emit_drop) begin
      first_answer.valid         <= 1'b1;
      first_answer.result.tag    <= pending_tag[drop_slot];
      first_answer.result.status <= ST_DROPPED;
      first_answer.epoch         <= pending_epoch[drop_slot];
      first_answer.gen           <= pending_gen[drop_slot];
    end else if (ret_take && !ret_head.scrub) begin
      first_answer.valid  <= next_odd ? head_current[1] : head_current[0];
      first_answer.result <= answer_of(ret_head.fatal, ret_head.data[28:4],
                                       pending_tag[ret_head.slot]);
      first_answer.epoch  <= pending_epoch[ret_head.slot];
      first_answer.gen    <= pending_gen[ret_head.slot];
    end
  end

  always_ff @(posedge eng_clk) begin
    second_answer <= '0;
    if (eng_rst)
      second_answer.valid <= 1'b0;
    else if (next_take && !ret_next.scrub) begin
      second_answer.valid  <= next_odd ? head_current[0] : head_current[1];
      second_answer.result <= answer_of(ret_next.fatal, ret_next.data[28:4],
                                        pending_tag[ret_next.slot]);
      second_answer.epoch  <= pending_epoch[ret_next.slot];
      second_answer.gen    <= pending_gen[ret_next.slot];
    end
  end

  assign sram_result = {second_answer, first_answer};

  // Slot state
  always_ff @(posedge eng_clk) begin
    if (eng_rst) begin
      busy     <= '0;
      drop_due <= '0;
    end else begin
      for (int i = 0; i < SRAM_SLOTS; i++) begin
        if (closing && busy[i])
          drop_due[i] <= 1'b1;
        if (emit_drop && drop_slot == SLOT_BITS'(i)) begin
          busy[i]     <= 1'b0;
          drop_due[i] <= 1'b0;
        end
        // Clear a drop set by the closing in the same cycle, because the return answers the slot
        for (int half = 0; half < 2; half++)
          if (head_take[half] && head_epoch[half] && !head[half].scrub
              && head[half].slot == SLOT_BITS'(i) && !drop_due[i]) begin
            busy[i]     <= 1'b0;
            drop_due[i] <= 1'b0;
          end
      end
      for (int lane = 0; lane < 2; lane++)
        if (granted[lane]) begin
          busy[slot_of[lane]]     <= 1'b1;
          drop_due[slot_of[lane]] <= !running;
        end
    end
  end

  always_ff @(posedge eng_clk)
    if (eng_rst)
      lost <= '0;
    else
      lost <= lost_now;

  // Count and report ECC events. A scrub return carries no reset epoch, and its error is real
  // whenever it arrives, so it is reported without the epoch check. A full wait queue in each
  // lane and an ECC return can fall in one cycle, so each has its own event.
  logic ecc_seen;

  assign ecc_seen = ret_take && (ret_head.scrub || ret_head.epoch == reset_epoch)
                    && (ret_head.corrected || ret_head.fatal);

  always_ff @(posedge eng_clk) begin
    ecc_error <= '0;
    if (eng_rst) begin
      ecc_corrected <= '0;
      ecc_fatal     <= '0;
    end else begin
      if (ecc_seen) begin
        ecc_error[0].valid  <= 1'b1;
        ecc_error[0].source <= SOURCE_SRAM;
        ecc_error[0].kind   <= ret_head.fatal ? KIND_FATAL : KIND_CORRECTED;
        ecc_error[0].info   <= 24'(ret_head.addr);
        if (ret_head.fatal)
          ecc_fatal <= ecc_fatal + 1'b1;
        else
          ecc_corrected <= ecc_corrected + 1'b1;
      end
      if (lost[0]) begin
        ecc_error[1].valid  <= 1'b1;
        ecc_error[1].source <= SOURCE_SRAM;
        ecc_error[1].kind   <= KIND_QUEUE_FULL;
      end
      if (lost[1]) begin
        ecc_error[2].valid  <= 1'b1;
        ecc_error[2].source <= SOURCE_SRAM;
        ecc_error[2].kind   <= KIND_QUEUE_FULL;
      end
    end
  end

endmodule

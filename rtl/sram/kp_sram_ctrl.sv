// SRAM controller, sram_clk side

module kp_sram_ctrl
  import kp_pkg::*;
  import kp_sram_pkg::*;
#(
  parameter logic [WORD_BITS-1:0] MARKER = 36'h5A3C96E17
) (
  input  logic                  sram_clk,
  input  logic                  sram_rst,
  input  logic                  sram_cap_clk,

  output logic                  side_rst,
  output logic [1:0]            ret_rst,
  input  logic                  req_ready,
  input  logic                  req_empty,
  input  read_req_t             req_data,
  output logic                  req_pop,
  input  logic                  wrq_ready,
  input  logic                  wrq_empty,
  input  write_req_t            wrq_data,
  output logic                  wrq_pop,
  input  logic                  ret_ready,
  input  logic [5:0]            ret_free,
  output logic                  ret_push,
  output logic                  ret_push_next,
  output read_ret_t             ret_data,
  output logic [COUNT_BITS-1:0] write_ack_gray,

  input  logic                  scrub_valid,
  input  logic [SRAM_ABITS-1:0] scrub_addr,
  output logic                  scrub_ready,
  output logic                  scrub_busy,

  output logic [SRAM_ABITS-1:0] sram_a,
  output logic                  sram_ce_n,
  output logic                  sram_we_n,
  output logic                  sram_oe_n,
  output logic                  sram_adv_n,
  output logic [WORD_BITS-1:0]  sram_dq_o,
  output logic [WORD_BITS-1:0]  sram_dq_t,
  input  logic [WORD_BITS-1:0]  sram_dq_i,
  output logic                  aligned
);

  localparam int LINE = 32;

  typedef enum logic [2:0] {
    CAL_WAIT, CAL_FILL, CAL_GAP, CAL_MARK, CAL_INVERT, CAL_SEARCH, CAL_CHECK, CAL_RUN
  } cal_state_e;

  typedef struct packed {
    logic                  scrub;
    logic [SLOT_BITS-1:0]  slot;
    logic [1:0]            epoch;
    logic [SRAM_ABITS-1:0] addr;
  } read_tag_t;

  typedef struct packed {
    logic                 valid;
    logic                 host;
    logic [WORD_BITS-1:0] word;
  } write_stage_t;

  // Capture

  logic                 cap_rst;
  logic [WORD_BITS-1:0] cap_word;
  logic                 cap_ready;
  logic                 cap_empty;
  logic                 cap_pop;
  logic [WORD_BITS-1:0] cap_head;
  logic                 unused_cap_ready;
  logic                 unused_cap_full;
  logic [4:0]           unused_cap_free;
  logic                 unused_cap_seen;

  kp_sync #(.WIDTH(1)) u_cap_rst (.clk(sram_cap_clk), .d(sram_rst), .q(cap_rst));

  always_ff @(posedge sram_cap_clk)
    cap_word <= sram_dq_i;

  // Every capture cycle is written, because no sram_clk flag can reach sram_cap_clk as a
  // timed path. The read side pops every cycle and finds its offset with a marker.
  kp_cdc_fifo #(.WIDTH(WORD_BITS), .DEPTH_LOG2(4)) u_capture (
    .wr_clk       (sram_cap_clk),
    .wr_rst       (cap_rst),
    .wr_ready     (unused_cap_ready),
    .wr_en        (1'b1),
    .wr_data      (cap_word),
    .wr_full      (unused_cap_full),
    .wr_free      (unused_cap_free),
    .rd_clk       (sram_clk),
    .rd_rst       (sram_rst),
    .rd_ready     (cap_ready),
    .rd_en        (cap_pop),
    .rd_data      (cap_head),
    .rd_empty     (cap_empty),
    .rd_reset_seen(unused_cap_seen)
  );

  // Alignment

  cal_state_e           cal_state;
  logic [4:0]           cal_count;
  logic [LINE-1:0]      tap;
  logic                 lost;
  logic                 popping;
  logic                 marker_seen;
  logic                 inverse_seen;
  logic [WORD_BITS-1:0] held_word;

  // Compare the captured word two cycles late, from the register of the read data path, to keep
  // the wide compare off the capture FIFO's read
  always_ff @(posedge sram_clk) begin
    marker_seen  <= held_word == MARKER;
    inverse_seen <= held_word == ~MARKER;
  end

  // Pop from a flop that is set on leaving CAL_FILL, so that the state decode stays off the
  // capture FIFO's pointer and flag updates
  assign cap_pop = popping;
  assign lost    = popping && cap_empty;
  assign aligned = (cal_state == CAL_RUN);

  // The marker is driven onto the bus with the SRAM deselected, and the number of cycles until
  // it comes out of the capture FIFO sets the read-data delay.
  always_ff @(posedge sram_clk) begin
    if (sram_rst || !cap_ready || lost) begin
      cal_state <= CAL_WAIT;
      cal_count <= '0;
      popping   <= 1'b0;
    end else begin
      case (cal_state)
        CAL_WAIT:
          if (!cap_empty) begin
            cal_state <= CAL_FILL;
            cal_count <= '0;
          end
        // Let two more words in before popping starts, as margin for a pointer that crosses
        // a cycle late. The gap after a failed try lets the last marker drain.
        CAL_FILL: begin
          cal_count <= cal_count + 5'd1;
          if (cal_count == 5'd1) begin
            cal_state <= CAL_MARK;
            popping   <= 1'b1;
          end
        end
        CAL_GAP: begin
          cal_count <= cal_count + 5'd1;
          if (cal_count == 5'd4)
            cal_state <= CAL_MARK;
        end
        CAL_MARK: begin
          cal_state <= CAL_INVERT;
          cal_count <= 5'd1;
        end
        CAL_INVERT: begin
          cal_state <= CAL_SEARCH;
          cal_count <= 5'd2;
        end
        CAL_SEARCH:
          if (marker_seen)
            cal_state <= CAL_CHECK;
          else if (cal_count == 5'(LINE - 2)) begin
            cal_state <= CAL_GAP;
            cal_count <= '0;
          end else
            cal_count <= cal_count + 5'd1;
        CAL_CHECK:
          if (inverse_seen)
            cal_state <= CAL_RUN;
          else begin
            cal_state <= CAL_GAP;
            cal_count <= '0;
          end
        default: ;
      endcase
    end
  end

  // Load the read-data delay apart from the restart, so that its enable comes from registers
  // alone. A load in the cycle of a restart is replaced by the next search, which every way to
  // CAL_RUN passes through. A marker loaded at edge M is on the bus like the data of a read
  // issued at M-3. With the compare two cycles late this puts the read tag cal_count places up.
  always_ff @(posedge sram_clk)
    if (cal_state == CAL_SEARCH && marker_seen)
      tap <= LINE'(1) << cal_count;

  // Close the crossings until the capture path is aligned. After a reset they stay closed
  // until every finished write has been shown on the acknowledge count, so that the engine
  // side never sees a write acknowledged after it has reopened.
  logic acks_pending;

  always_ff @(posedge sram_clk)
    side_rst <= sram_rst || !aligned || (side_rst && acks_pending);

  // Give each return FIFO its own copy of the side reset, because it enters the FIFO's push and
  // pointer logic in the same cycle and the shared flop is placed too far away. The copies are
  // kept flops with the same input as side_rst, so they always agree with it.
  for (genvar half = 0; half < 2; half++) begin : g_ret_rst
    (* keep *)
    always_ff @(posedge sram_clk)
      ret_rst[half] <= sram_rst || !aligned || (side_rst && acks_pending);
  end

  // Issue

  logic                  open;
  logic [COUNT_BITS-1:0] writes_done;
  logic [COUNT_BITS-1:0] reads_done;
  logic                  second_pending;
  logic [SLOT_BITS-1:0]  second_slot;
  logic [SRAM_ABITS-1:0] second_addr;
  logic [1:0]            second_epoch;
  write_stage_t          stage1;
  write_stage_t          stage2;
  logic                  writeback_pending;
  logic [WORD_BITS-1:0]  writeback_word;
  logic [SRAM_ABITS-1:0] scrub_addr_held;
  logic                  scrub_hit;
  logic                  host_wrote;
  logic                  host_match;
  logic [5:0]            in_flight;
  logic [5:0]            return_free;
  logic                  scrub_room;

  logic                  grant_second;
  logic                  grant_lookup;
  logic                  grant_scrub;
  logic                  grant_writeback;
  logic                  grant_host;
  logic                  issue_second;
  logic                  issue_lookup;
  logic                  issue_scrub;
  logic                  issue_writeback;
  logic                  issue_host_write;
  logic                  issue_read;
  logic                  issue_write;
  logic [SRAM_ABITS-1:0] issue_addr;
  logic [WORD_BITS-1:0]  issue_word;
  read_tag_t             issue_tag;

  always_ff @(posedge sram_clk)
    open <= req_ready && wrq_ready && ret_ready && !side_rst && !sram_rst;

  // Hold the heads of both queues in registers. They see the other queue's steps a cycle
  // late, which can only delay an access, never reorder it.
  logic                    write_step;
  logic                    read_step;
  read_req_t               req_head;
  logic                    unused_req_due;
  (* keep *) logic         req_due_next;
  write_req_t              wrq_head;
  logic                    unused_wrq_due;
  (* keep *) logic         wrq_due_next;
  logic                    req_valid;
  logic                    wrq_valid;
  logic [2*COUNT_BITS-1:0] unused_order;

  kp_sram_prefetch #(.WIDTH($bits(read_req_t)), .COUNT_BITS(COUNT_BITS)) u_req_head (
    .clk       (sram_clk),
    .rst       (!open),
    .fifo_empty(req_empty),
    .fifo_data (req_data),
    .fifo_order(req_data.writes_before),
    .fifo_pop  (req_pop),
    .done_step (write_step),
    .done_after(writes_done),
    .head_valid(req_valid),
    .head      (req_head),
    .head_due  (unused_req_due),
    .next_due  (req_due_next),
    .take      (grant_lookup)
  );

  kp_sram_prefetch #(.WIDTH($bits(write_req_t)), .COUNT_BITS(COUNT_BITS)) u_wrq_head (
    .clk       (sram_clk),
    .rst       (!open),
    .fifo_empty(wrq_empty),
    .fifo_data (wrq_data),
    .fifo_order(wrq_data.reads_before),
    .fifo_pop  (wrq_pop),
    .done_step (read_step),
    .done_after(reads_done),
    .head_valid(wrq_valid),
    .head      (wrq_head),
    .head_due  (unused_wrq_due),
    .next_due  (wrq_due_next),
    .take      (grant_host)
  );

  assign unused_order = {req_head.writes_before, wrq_head.reads_before};

  // Grants

  logic next_second;
  logic next_settling;
  logic next_writeback;
  logic next_scrub;
  (* keep *) logic [4:0] grant_next;
  (* keep *) logic       lookup_gate;
  (* keep *) logic       writeback_gate;
  (* keep *) logic       host_gate;

  // Issue what was granted in the cycle before. A scrub grant also needs the sweep still
  // running, because dropping run clears its request without a handshake.
  assign issue_second     = open && grant_second;
  assign issue_lookup     = open && grant_lookup;
  assign issue_scrub      = open && grant_scrub && scrub_valid;
  assign issue_writeback  = open && grant_writeback;
  assign issue_host_write = open && grant_host;
  assign issue_read       = issue_second || issue_lookup || issue_scrub;
  assign issue_write      = issue_writeback || issue_host_write;
  assign scrub_ready      = issue_scrub;

  // Predict the next cycle from this cycle's grants, which are exact while the crossing is open
  // and unused when it is not. The write-back and scrub terms may only err towards waiting. A
  // write-back that becomes pending in this cycle is seen a cycle late, so a host write can be
  // granted ahead of it and then cancels it (see the scrub sequence).
  logic granted_read;
  logic lookup_after_take;
  logic lookup_after_keep;

  assign granted_read   = grant_second || grant_lookup || grant_scrub;
  assign next_second    = grant_lookup ? req_head.pair : second_pending && !grant_second;
  assign next_settling  = grant_writeback || grant_host || stage1.valid;
  assign next_writeback = writeback_pending && !grant_writeback && !grant_host && !host_wrote;
  assign next_scrub     = scrub_valid && !grant_scrub && scrub_room
                          && (!scrub_busy || grant_writeback || (ret_push && ret_data.scrub
                                                                 && !ret_data.corrected));

  // Grant a scrub read only when both queues are empty and nothing else is pending, which needs
  // no due flag. A queue with an empty head holds an entry only if it popped one in the cycle
  // before.
  logic req_popped;
  logic wrq_popped;
  logic scrub_alone;

  always_ff @(posedge sram_clk) begin
    req_popped <= req_pop;
    wrq_popped <= wrq_pop;
  end

  assign scrub_alone = !req_valid && !req_popped && !wrq_valid && !wrq_popped && !next_second
                       && !writeback_pending;

  // Split the lookup grant by this cycle's take, so that the due flag comes last. A take means
  // no write in this cycle.
  assign lookup_after_take = !req_head.pair && !stage1.valid;
  assign lookup_after_keep = !(second_pending && !grant_second) && !next_settling;

  // Pick one access per cycle in engine order. A read waits two cycles after a write until
  // the SRAM has latched the write data, because an address compare would be too slow here
  // and writes are rare. A write never follows a read directly, because the read data and the
  // write data would then meet on the bus. Every term but the due flags is gathered into a
  // kept gate first, so that each grant is one LUT behind the due flags. The grants are plain
  // gates, because Yosys moved the zero of an if into the flops' sync reset.
  assign lookup_gate    = open && (grant_lookup ? lookup_after_take : lookup_after_keep);
  assign writeback_gate = open && next_writeback && !next_second && !granted_read;
  assign host_gate      = open && !next_writeback && !next_second && !granted_read;
  assign grant_next[0]  = open && next_second && !next_settling;
  assign grant_next[1]  = lookup_gate && req_due_next;
  assign grant_next[2]  = open && next_scrub && scrub_alone && !next_settling;
  assign grant_next[3]  = writeback_gate && !req_due_next;
  assign grant_next[4]  = host_gate && wrq_due_next && !req_due_next;

  always_ff @(posedge sram_clk)
    {grant_host, grant_writeback, grant_scrub, grant_lookup, grant_second} <= grant_next;

  // Select address, word and tag by the grant registers alone
  always_comb begin
    issue_addr = '0;
    if (grant_second)
      issue_addr = second_addr;
    else if (grant_lookup)
      issue_addr = req_head.addr0;
    else if (grant_scrub)
      issue_addr = scrub_addr;
    else if (grant_writeback)
      issue_addr = scrub_addr_held;
    else if (grant_host)
      issue_addr = wrq_head.addr;
  end

  assign issue_word = grant_writeback ? writeback_word : wrq_head.word;

  always_comb begin
    if (grant_second)
      issue_tag = {1'b0, second_slot, second_epoch, second_addr};
    else if (grant_lookup)
      issue_tag = {1'b0, req_head.slot0, req_head.epoch, req_head.addr0};
    else
      issue_tag = {1'b1, SLOT_BITS'(0), 2'd0, scrub_addr};
  end

  // Track order and pairs
  always_ff @(posedge sram_clk) begin
    write_step <= issue_host_write;
    read_step  <= issue_lookup;
    if (!open) begin
      writes_done    <= '0;
      reads_done     <= '0;
      second_pending <= 1'b0;
    end else begin
      if (issue_host_write)
        writes_done <= writes_done + 1'b1;
      if (issue_lookup) begin
        reads_done   <= reads_done + 1'b1;
        second_slot  <= req_head.slot1;
        second_addr  <= req_head.addr1;
        second_epoch <= req_head.epoch;
      end
      second_pending <= next_second;
    end
  end

  // Drive address and control
  always_ff @(posedge sram_clk) begin
    if (sram_rst) begin
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_a    <= '0;
    end else begin
      sram_ce_n <= !(issue_read || issue_write);
      sram_we_n <= !issue_write;
      sram_a    <= issue_addr;
    end
    sram_oe_n <= sram_rst;
  end

  assign sram_adv_n = 1'b0;

  // Move write data to the bus two cycles after its address. Only the first stage clears on
  // reset, so a write whose address has gone out still gets its data phase.
  always_ff @(posedge sram_clk) begin
    if (sram_rst)
      stage1 <= '0;
    else
      stage1 <= {issue_write, issue_host_write, issue_word};
    stage2 <= stage1;
  end

  // Release the bus unless write data or a marker goes out. Every data pad gets its own kept
  // flop, because its tristate register takes the value half a cycle later and one shared
  // flop could not reach all 36 pads in that time.
  logic drive_next;

  assign drive_next = stage2.valid || cal_state == CAL_MARK || cal_state == CAL_INVERT;

  for (genvar bit_index = 0; bit_index < WORD_BITS; bit_index++) begin : g_release
    (* keep *)
    always_ff @(posedge sram_clk) sram_dq_t[bit_index] <= !drive_next;
  end

  always_ff @(posedge sram_clk) begin
    if (cal_state == CAL_MARK)
      sram_dq_o <= MARKER;
    else if (cal_state == CAL_INVERT)
      sram_dq_o <= ~MARKER;
    else
      sram_dq_o <= stage2.word;
  end

  // Count acknowledged host writes
  // The count is never reset, because a write whose data phase runs through a reset is
  // acknowledged afterwards. The engine side only takes differences.
  /* verilator lint_off PROCASSINIT */
  logic [COUNT_BITS-1:0] ack_count = '0;
  logic [COUNT_BITS-1:0] ack_shown = '0;
  logic [1:0]            ack_spacing = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sram_clk)
    if (stage2.valid && stage2.host)
      ack_count <= ack_count + 1'b1;

  // Step the shown count by one every third cycle at most. Writes can finish in consecutive
  // cycles, and eng_clk samples the Gray code per bit, so it must move less than once per
  // eng_clk period (22.5 ns against 13.9 ns at 72 MHz).
  assign acks_pending = stage1.valid || stage2.valid || ack_shown != ack_count;

  always_ff @(posedge sram_clk) begin
    if (ack_spacing != 2'd0)
      ack_spacing <= ack_spacing - 2'd1;
    else if (ack_shown != ack_count) begin
      ack_shown   <= ack_shown + 1'b1;
      ack_spacing <= 2'd2;
    end
    write_ack_gray <= ack_shown ^ (ack_shown >> 1);
  end

  // Read tags

  logic [LINE-1:0]       read_line;
  read_tag_t             tag_memory [LINE];
  logic [5:0]            tag_write;
  logic [5:0]            tag_read;
  logic                  tag_due;

  assign tag_due = read_line[0] && aligned;

  // Test the scrub's room in the return FIFO from counts three cycles old. Up to three returns
  // sit between the tag memory and the FIFO count, and four more reads can issue before the
  // granted scrub read, so the test keeps eight entries and one spare.
  logic [6:0] spare;

  always_ff @(posedge sram_clk) begin
    in_flight   <= tag_write - tag_read;
    return_free <= ret_free;
    spare       <= 7'(return_free) - 7'(in_flight);
    scrub_room  <= !spare[6] && spare[5:0] >= 6'd9;
  end

  always_ff @(posedge sram_clk) begin
    if (sram_rst || !aligned) begin
      read_line <= '0;
      tag_write <= '0;
      tag_read  <= '0;
    end else begin
      read_line <= {1'b0, read_line[LINE-1:1]} | (issue_read ? tap : '0);
      if (issue_read)
        tag_write <= tag_write + 6'd1;
      if (tag_due)
        tag_read <= tag_read + 6'd1;
    end
  end

  always_ff @(posedge sram_clk)
    if (issue_read)
      tag_memory[tag_write[4:0]] <= issue_tag;

  // Decode and return

  logic                 held_valid;
  read_tag_t            held_tag;
  logic                 checked_valid;
  read_tag_t            checked_tag;
  logic [WORD_BITS-1:0] checked_word;
  logic [6:0]           checked_syndrome;
  ecc_result_t          decoded;

  always_ff @(posedge sram_clk) begin
    if (sram_rst) begin
      held_valid    <= 1'b0;
      checked_valid <= 1'b0;
    end else begin
      held_valid    <= tag_due;
      checked_valid <= held_valid;
    end
    held_tag         <= tag_memory[tag_read[4:0]];
    held_word        <= cap_head;
    checked_tag      <= held_tag;
    checked_word     <= held_word;
    checked_syndrome <= ecc_syndrome(held_word);
  end

  assign decoded = ecc_correct(checked_word, checked_syndrome);

  assign ret_push_next = checked_valid && !sram_rst;

  always_ff @(posedge sram_clk) begin
    ret_push <= ret_push_next;
    ret_data <= {checked_tag.scrub, checked_tag.slot, checked_tag.epoch, decoded.corrected,
                 decoded.fatal, decoded.data, checked_tag.addr};
  end

  // Load the write-back word from the checked stage. It is the read word with the located bit
  // flipped, which equals the encoded correction and costs no encoder. Only one scrub sequence
  // runs at a time, and the pending flag alone decides the write-back.
  function automatic logic [WORD_BITS-1:0] error_mask(input logic [5:0] syndrome);
    logic [WORD_BITS-1:0] mask;
    mask = '0;
    for (int i = 0; i < DATA_BITS; i++)
      mask[i] = syndrome == data_position(i);
    for (int j = 0; j < 6; j++)
      mask[DATA_BITS + j] = syndrome == 6'(1 << j);
    mask[WORD_BITS-1] = syndrome == 6'd0;
    return mask;
  endfunction

  always_ff @(posedge sram_clk)
    if (checked_valid && checked_tag.scrub)
      writeback_word <= checked_word ^ error_mask(checked_syndrome[5:0]);

  // Scrub sequence. A host write to the word after the scrub read cancels the write-back, also
  // when it issues after the write-back became pending, which a grant made a cycle ahead allows.
  // The cancel acts a cycle after the host write, from a registered address compare, and no
  // write-back is granted in the two cycles after a host write, to leave it that cycle.
  logic scrub_overwritten;

  // A host write always issues the address at the head of the write queue, so compare that
  // register and keep the address mux off this path.
  always_ff @(posedge sram_clk) begin
    host_wrote <= issue_host_write;
    host_match <= wrq_head.addr == scrub_addr_held;
  end

  assign scrub_overwritten = host_wrote && host_match && scrub_busy;

  always_ff @(posedge sram_clk) begin
    if (sram_rst || !aligned) begin
      scrub_busy        <= 1'b0;
      scrub_hit         <= 1'b0;
      writeback_pending <= 1'b0;
    end else if (issue_scrub) begin
      scrub_busy      <= 1'b1;
      scrub_hit       <= 1'b0;
      scrub_addr_held <= scrub_addr;
    end else begin
      if (scrub_overwritten)
        scrub_hit <= 1'b1;
      if (ret_push && ret_data.scrub) begin
        if (ret_data.corrected && !scrub_hit && !scrub_overwritten)
          writeback_pending <= 1'b1;
        else
          scrub_busy <= 1'b0;
      end else if (writeback_pending && (issue_writeback || scrub_overwritten)) begin
        writeback_pending <= 1'b0;
        scrub_busy        <= 1'b0;
      end
    end
  end

endmodule

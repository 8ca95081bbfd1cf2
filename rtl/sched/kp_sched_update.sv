// Table-write path and generations

module kp_sched_update
  import kp_pkg::*;
#(
  parameter int COUNT_BITS = 10
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        board_rst,

  input  table_cmd_t  cmd_data,
  input  logic        cmd_empty,
  output logic        cmd_pop,

  output logic        sram_wr_valid,
  output logic [18:0] sram_wr_addr,
  output logic [28:0] sram_wr_data,
  input  logic        sram_wr_ready,
  input  logic        sram_writes_idle,

  input  logic [1:0]  issued,
  input  logic [1:0]  pass_started,
  input  logic [2:0]  pass_ended_gen0,
  input  logic [2:0]  pass_ended_gen1,
  input  logic        write_ended,
  input  logic [2:0]  left_gen0,
  input  logic [2:0]  left_gen1,
  input  logic [1:0]  scrub_left_gen0,
  input  logic [1:0]  scrub_left_gen1,
  output logic        gen,

  output table_cmd_t  head,
  output logic        write_ok,
  input  logic        write_taken,

  output logic [31:0] tw_applied,
  output logic [31:0] fence_done
);

  localparam int MARKS = 8;

  logic [COUNT_BITS-1:0] in_flight [2];
  logic [COUNT_BITS-1:0] passing [2];
  logic                  fence_second;
  logic [1:0]            settle;
  logic [2:0]            spacing;
  table_cmd_t            second;
  logic [1:0]            stored;
  logic                  idle_q;
  logic [2:0]            left0_q;
  logic [2:0]            left1_q;
  logic [1:0]            scrub_left0_q;
  logic [1:0]            scrub_left1_q;
  logic [2:0]            ended0_q;
  logic [2:0]            ended1_q;

  logic [31:0]           consumed;
  logic [31:0]           sram_base;
  logic [31:0]           marks [MARKS];
  logic [3:0]            mark_head;
  logic [3:0]            mark_tail;
  logic                  marks_empty;

  logic send_go;
  logic flip_go;
  logic finish_go;
  logic write_done;

  logic head_valid;
  logic consume;
  logic quiet;
  logic loaded;
  logic is_sram;
  logic is_fence;
  logic is_on_chip;
  logic drains;
  logic pass_idle;
  logic pass_clear;
  logic other_idle;
  logic send_fits;
  logic write_fits;
  logic flip_fits;
  logic finish_fits;
  logic flip;

  // Pop the command FIFO from a register, at most every other cycle. The
  // FIFO is then never popped on a stale empty flag, and no path runs from
  // its flags through this unit back to its read pointer.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_pop <= 1'b0;
    end else begin
      cmd_pop <= ~cmd_empty & ~cmd_pop & ((stored != 2'd2) | consume);
    end
  end

  // Buffer two commands. The load enables depend on registers only, and a
  // pop that met an empty FIFO loads an unused entry that is never counted.
  assign loaded = cmd_pop & ~cmd_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      head   <= '0;
      second <= '0;
    end else begin
      stored <= stored + 2'(loaded) - 2'(consume);
      if (cmd_pop & ((stored == 2'd0) | ((stored == 2'd1) & consume))) begin
        head <= cmd_data;
      end else if ((stored == 2'd2) & consume) begin
        head <= second;
      end
      if (cmd_pop & (stored == 2'd1) & ~consume) second <= cmd_data;
    end
  end

  // Classify the head command. An SRAM publish drains like a fence first.
  assign head_valid = stored != 2'd0;
  assign is_sram    = head.target == TGT_SRAM;
  assign is_fence   = head.target == TGT_FENCE;
  assign is_on_chip = ~is_sram & ~is_fence;
  assign drains     = is_fence | (is_sram & head.publish);
  assign pass_idle  = passing[~gen] == '0;

  // Release a publish on the pass count that remains after this cycle's
  // registered ends. It can then take the cycle without second passes that
  // the previous publish leaves one pass time later.
  assign pass_clear = passing[~gen] == (gen ? COUNT_BITS'(ended0_q) : COUNT_BITS'(ended1_q));
  assign other_idle = (in_flight[~gen] == '0) & pass_idle;

  // Decide only while no decision is pending and the head is not about to
  // change, so every decision sees the state that it will act on.
  assign quiet = ~send_go & ~flip_go & ~finish_go & ~write_ok & ~write_done;

  // Register the idle flag of the SRAM port. The mask is loaded from the
  // send until the port takes the write and runs three cycles beyond, because
  // the port shows a new write as outstanding only after it has taken it.
  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
      settle <= '0;
    end else begin
      idle_q <= sram_writes_idle & ~send_go & ~sram_wr_valid & (settle == 2'd0);
      if (send_go | sram_wr_valid) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Judge the head command. A fence also waits until every earlier command is
  // applied, so that FENCE_DONE and TW_APPLIED count it in the same cycle.
  assign send_fits   = head_valid & is_sram & ~sram_wr_valid & (~head.publish | (fence_second & other_idle));
  assign write_fits  = head_valid & is_on_chip & idle_q & (spacing <= 3'd1) & (~head.publish | pass_clear);
  assign flip_fits   = head_valid & drains & ~fence_second & other_idle;
  assign finish_fits = head_valid & is_fence & fence_second & other_idle & marks_empty & idle_q;

  // Register the decisions
  always_ff @(posedge clk) begin
    if (rst) begin
      send_go   <= 1'b0;
      flip_go   <= 1'b0;
      finish_go <= 1'b0;
      write_ok  <= 1'b0;
    end else begin
      send_go   <= quiet & send_fits;
      flip_go   <= quiet & flip_fits;
      finish_go <= quiet & finish_fits;
      write_ok  <= write_ok ? ~write_taken : quiet & write_fits;
    end
  end

  // Act on them one cycle later. A write slot flips the generation in its
  // issue cycle, and the head moves on in the cycle after.
  always_ff @(posedge clk) begin
    if (rst) write_done <= 1'b0;
    else     write_done <= write_taken;
  end

  assign consume = send_go | finish_go | write_done;
  assign flip    = flip_go | ((send_go | write_taken) & head.publish);

  // Send SRAM writes in order
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_wr_valid <= 1'b0;
      sram_wr_addr  <= '0;
      sram_wr_data  <= '0;
    end else begin
      if (send_go) begin
        sram_wr_valid <= 1'b1;
        sram_wr_addr  <= head.addr[18:0];
        sram_wr_data  <= head.data[28:0];
      end else if (sram_wr_ready) begin
        sram_wr_valid <= 1'b0;
      end
    end
  end

  // Allow one write slot in every eight cycles, so that writes take at most
  // a quarter of a lane per cycle. write_ok is registered, so it is set when
  // spacing reaches one.
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= '0;
    end else if (write_taken) begin
      spacing <= 3'd7;
    end else if (spacing != 3'd0) begin
      spacing <= spacing - 3'd1;
    end
  end

  // Register the leaving counts, which come from result assembly and the
  // engine at the far side of the die. A count then falls one cycle late,
  // which only lengthens a publish or fence wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      left0_q       <= '0;
      left1_q       <= '0;
      scrub_left0_q <= '0;
      scrub_left1_q <= '0;
      ended0_q      <= '0;
      ended1_q      <= '0;
    end else begin
      left0_q       <= left_gen0;
      left1_q       <= left_gen1;
      scrub_left0_q <= scrub_left_gen0;
      scrub_left1_q <= scrub_left_gen1;
      ended0_q      <= pass_ended_gen0;
      ended1_q      <= pass_ended_gen1;
    end
  end

  // Count lookups in flight, and IPv6 lookups before their second pass, per
  // generation
  always_ff @(posedge clk) begin
    if (rst) begin
      gen          <= 1'b0;
      fence_second <= 1'b0;
      in_flight[0] <= '0;
      in_flight[1] <= '0;
      passing[0]   <= '0;
      passing[1]   <= '0;
    end else begin
      in_flight[0] <= in_flight[0] + (gen ? '0 : COUNT_BITS'(issued))
                    - COUNT_BITS'(left0_q) - COUNT_BITS'(scrub_left0_q);
      in_flight[1] <= in_flight[1] + (gen ? COUNT_BITS'(issued) : '0)
                    - COUNT_BITS'(left1_q) - COUNT_BITS'(scrub_left1_q);
      passing[0]   <= passing[0] + (gen ? '0 : COUNT_BITS'(pass_started)) - COUNT_BITS'(ended0_q);
      passing[1]   <= passing[1] + (gen ? COUNT_BITS'(pass_started) : '0) - COUNT_BITS'(ended1_q);

      if (flip) gen <= ~gen;
      if (flip_go) fence_second <= 1'b1;
      if (finish_go | send_go) fence_second <= 1'b0;
    end
  end

  // Mark each write slot with its command number until it leaves the last
  // stage. At most six slots are in the pipeline at the write spacing.
  assign marks_empty = mark_head == mark_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_head <= '0;
      mark_tail <= '0;
    end else begin
      if (write_done) mark_tail <= mark_tail + 4'd1;
      if (write_ended & ~marks_empty) mark_head <= mark_head + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_done) marks[mark_tail[2:0]] <= consumed + 32'd1;
  end

  // Count commands applied in order, and report those that an engine reset
  // can no longer undo. A command is complete once every earlier one is, an
  // on-chip write when its slot has left the last stage, and an SRAM write
  // when the port is idle. The count survives an engine reset, which drops
  // the incomplete commands, so consumed restarts from the reported value.
  always_ff @(posedge clk) begin
    if (board_rst) begin
      consumed   <= '0;
      sram_base  <= '0;
      tw_applied <= '0;
    end else if (rst) begin
      consumed   <= tw_applied;
      sram_base  <= tw_applied;
    end else begin
      consumed <= consumed + 32'(consume);
      if (idle_q & ~send_go) sram_base <= consumed + 32'(consume);
      if (~marks_empty) begin
        tw_applied <= marks[mark_head[2:0]] - 32'd1;
      end else if (idle_q & ~send_go) begin
        tw_applied <= consumed + 32'(finish_go);
      end else begin
        tw_applied <= sram_base;
      end
    end
  end

  // Count fences
  always_ff @(posedge clk) begin
    if (rst) begin
      fence_done <= '0;
    end else if (finish_go) begin
      fence_done <= fence_done + 32'd1;
    end
  end

endmodule

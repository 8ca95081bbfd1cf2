// Table-write path and generations

module kp_sched_update
  import kp_pkg::*;
#(
  parameter int COUNT_BITS = 10
) (
  input  logic        clk,
  input  logic        rst,

  input  table_cmd_t  cmd_data,
  input  logic        cmd_empty,
  output logic        cmd_pop,

  output logic        sram_wr_valid,
  output logic [18:0] sram_wr_addr,
  output logic [28:0] sram_wr_data,
  input  logic        sram_wr_ready,
  input  logic        sram_writes_idle,

  input  logic [1:0]  issued,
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

  logic [COUNT_BITS-1:0] in_flight [2];
  logic                  fence_second;
  logic [1:0]            settle;
  logic [1:0]            spacing;
  table_cmd_t            second;
  logic [1:0]            stored;
  logic [2:0]            left0_q;
  logic [2:0]            left1_q;
  logic [1:0]            scrub_left0_q;
  logic [1:0]            scrub_left1_q;

  logic head_valid;
  logic consume;
  logic is_sram;
  logic is_fence;
  logic is_on_chip;
  logic other_idle;
  logic sram_idle;
  logic sram_send;
  logic fence_flip;
  logic fence_complete;
  logic flip;

  // Prefetch commands into a two-entry buffer. The pop is decided from
  // cmd_empty and the buffer count only, because a decision taken from the
  // FIFO's read data would loop back across the die to its read pointer.
  assign cmd_pop = ~cmd_empty & (stored != 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      head   <= '0;
      second <= '0;
    end else begin
      stored <= stored + 2'(cmd_pop) - 2'(consume);
      if (stored == 2'd0 || (stored == 2'd1 && consume)) begin
        if (cmd_pop) head <= cmd_data;
      end else if (stored == 2'd2 && consume) begin
        head <= second;
      end
      if (stored == 2'd1 && cmd_pop && !consume) second <= cmd_data;
    end
  end

  // Classify the head command
  assign head_valid = stored != 2'd0;
  assign is_sram    = head.target == TGT_SRAM;
  assign is_fence   = head.target == TGT_FENCE;
  assign is_on_chip = ~is_sram & ~is_fence;
  assign other_idle = in_flight[~gen] == '0;

  // The port may show a new write as outstanding a few cycles after taking
  // it, so sram_writes_idle is ignored until settle has run down.
  assign sram_idle = sram_writes_idle & ~sram_wr_valid & (settle == 2'd0);

  // Send SRAM writes in order
  assign sram_send = head_valid & is_sram & (~sram_wr_valid | sram_wr_ready)
                   & (~head.publish | other_idle);

  // Step the fence
  assign fence_flip     = head_valid & is_fence & ~fence_second & other_idle;
  assign fence_complete = head_valid & is_fence & fence_second & other_idle;

  assign consume = sram_send | write_taken | fence_complete;
  assign flip    = fence_flip | ((sram_send | write_taken) & head.publish);

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_wr_valid <= 1'b0;
      sram_wr_addr  <= '0;
      sram_wr_data  <= '0;
      settle        <= '0;
    end else begin
      if (sram_send) begin
        sram_wr_valid <= 1'b1;
        sram_wr_addr  <= head.addr[18:0];
        sram_wr_data  <= head.data[28:0];
      end else if (sram_wr_ready) begin
        sram_wr_valid <= 1'b0;
      end

      if (sram_wr_valid & sram_wr_ready) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // Allow one write slot in every four cycles, so that writes can never keep
  // new keys off both lanes long enough to fill the receive FIFO. write_ok is
  // registered, so it is set when spacing reaches one.
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing <= '0;
    end else if (write_taken) begin
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // Register eligibility of an on-chip write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ok <= 1'b0;
    end else begin
      write_ok <= head_valid & is_on_chip & sram_idle & (spacing <= 2'd1)
                & (~head.publish | other_idle) & ~consume & ~flip;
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
    end else begin
      left0_q       <= left_gen0;
      left1_q       <= left_gen1;
      scrub_left0_q <= scrub_left_gen0;
      scrub_left1_q <= scrub_left_gen1;
    end
  end

  // Count lookups in flight per generation
  always_ff @(posedge clk) begin
    if (rst) begin
      gen          <= 1'b0;
      fence_second <= 1'b0;
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      in_flight[0] <= in_flight[0] + (gen ? '0 : COUNT_BITS'(issued))
                    - COUNT_BITS'(left0_q) - COUNT_BITS'(scrub_left0_q);
      in_flight[1] <= in_flight[1] + (gen ? COUNT_BITS'(issued) : '0)
                    - COUNT_BITS'(left1_q) - COUNT_BITS'(scrub_left1_q);

      if (flip) gen <= ~gen;
      if (fence_flip) fence_second <= 1'b1;
      if (fence_complete) fence_second <= 1'b0;
    end
  end

  // Count applied commands and fences
  always_ff @(posedge clk) begin
    if (rst) begin
      tw_applied <= '0;
      fence_done <= '0;
    end else begin
      if (consume) tw_applied <= tw_applied + 32'd1;
      if (fence_complete) fence_done <= fence_done + 32'd1;
    end
  end

endmodule

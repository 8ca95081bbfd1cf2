// FIFO head registers with order check

module kp_sram_prefetch #(
  parameter int WIDTH      = 8,
  parameter int COUNT_BITS = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  fifo_empty,
  input  logic [WIDTH-1:0]      fifo_data,
  input  logic [COUNT_BITS-1:0] fifo_order,
  output logic                  fifo_pop,
  input  logic                  done_step,
  input  logic [COUNT_BITS-1:0] done_after,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head,
  output logic                  head_due,
  input  logic                  take
);

  // Each entry keeps how many more steps of the other queue it must wait for, counted down
  // with done_step. done_after is the other queue's count including this cycle's step.
  // Every decision that the consumer's take feeds is a 2:1 mux in front of a register, and
  // the consumer must take only a valid head.

  logic                  in_valid;
  logic [WIDTH-1:0]      in_data;
  logic [COUNT_BITS-1:0] in_wait;
  logic                  in_move;
  logic [1:0]            count;
  logic [WIDTH-1:0]      second;
  logic [COUNT_BITS-1:0] head_wait;
  logic [COUNT_BITS-1:0] second_wait;
  logic                  taken;
  logic [COUNT_BITS-1:0] step;
  logic [COUNT_BITS-1:0] wait_in;
  logic [COUNT_BITS-1:0] wait_head;
  logic [COUNT_BITS-1:0] wait_second;
  logic [COUNT_BITS-1:0] keep_wait;
  logic                  keep_valid;
  logic [COUNT_BITS-1:0] take_wait;
  logic                  take_valid;
  (* keep *) logic       keep_due;
  (* keep *) logic       take_due;

  assign in_move    = in_valid && count != 2'd2;
  assign fifo_pop   = !fifo_empty && (!in_valid || in_move);
  assign head_valid = count != 2'd0;
  assign taken      = take;

  // Work out the next head both with and without a take
  assign step        = COUNT_BITS'(done_step);
  assign wait_in     = in_wait - step;
  assign wait_head   = head_wait - step;
  assign wait_second = second_wait - step;
  assign keep_wait   = (count == 2'd0) ? wait_in : wait_head;
  assign keep_valid  = (count != 2'd0) || in_move;
  assign take_wait   = (count == 2'd1) ? wait_in : wait_second;
  assign take_valid  = (count == 2'd2) || in_move;
  assign keep_due    = keep_valid && reaches_zero((count == 2'd0) ? in_wait : head_wait);
  assign take_due    = take_valid && reaches_zero((count == 2'd1) ? in_wait : second_wait);

  // Test for zero after this cycle's step without waiting for the subtraction
  function automatic logic reaches_zero(input logic [COUNT_BITS-1:0] value);
    return done_step ? value == COUNT_BITS'(1) : value == '0;
  endfunction

  // Stage the FIFO output
  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= fifo_pop || (in_valid && !in_move);
    if (fifo_pop) begin
      in_data <= fifo_data;
      in_wait <= fifo_order - done_after;
    end else
      in_wait <= wait_in;
  end

  // Advance the head and the entry behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= '0;
      head_due <= 1'b0;
    end else begin
      count    <= count + 2'(in_move) - 2'(taken);
      head_due <= taken ? take_due : keep_due;
    end
    head_wait   <= taken ? take_wait : keep_wait;
    second_wait <= wait_second;

    case ({taken, in_move})
      2'b01:
        if (count == 2'd0)
          head <= in_data;
        else begin
          second      <= in_data;
          second_wait <= wait_in;
        end
      2'b10:
        head <= second;
      2'b11:
        if (count == 2'd1)
          head <= in_data;
        else begin
          head        <= second;
          second      <= in_data;
          second_wait <= wait_in;
        end
      default: ;
    endcase
  end

endmodule

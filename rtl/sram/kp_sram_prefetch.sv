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
  output logic                  next_due,
  input  logic                  take
);

  // An entry is due once the other queue's count has reached its order number. done_after is
  // that count including this cycle's step, and done_step flags the step. Each entry keeps
  // registered flags for an order equal to the count of the cycle before and one above it, so
  // that the due flags are a small function of registers. The consumer must take only a valid
  // head. next_due is what head_due will be in the next cycle, so that a consumer can
  // register its grant a cycle ahead.

  localparam int GROUPS = (COUNT_BITS + 1) / 2;

  logic                  in_valid;
  logic [WIDTH-1:0]      in_data;
  logic [COUNT_BITS-1:0] in_order;
  logic [GROUPS-1:0]     in_zero_part;
  logic [GROUPS-1:0]     in_one_part;
  logic [1:0]            in_near;
  logic                  in_move;
  logic [1:0]            count;
  logic                  empty;
  logic                  full;
  logic [WIDTH-1:0]      second;
  logic [COUNT_BITS-1:0] head_order;
  logic [COUNT_BITS-1:0] second_order;
  logic [1:0]            head_near;
  logic [1:0]            second_near;
  logic                  taken;
  logic [COUNT_BITS-1:0] done_next;
  logic [COUNT_BITS-1:0] plus_one;
  logic [COUNT_BITS-1:0] plus_two;
  logic [GROUPS-1:0]     zero_part_in;
  logic [GROUPS-1:0]     one_part_in;
  logic [1:0]            near_in;
  logic [1:0]            near_head;
  logic [1:0]            near_second;
  (* keep *) logic [GROUPS-1:0]   zero_part_fifo;
  (* keep *) logic [GROUPS-1:0]   one_part_fifo;
  (* keep *) logic [3*GROUPS-1:0] pairs_in;
  (* keep *) logic [3*GROUPS-1:0] pairs_head;
  (* keep *) logic [3*GROUPS-1:0] pairs_second;
  (* keep *) logic [2:0]          compare_in;
  (* keep *) logic [2:0]          compare_head;
  (* keep *) logic [2:0]          compare_second;
  (* keep *) logic                in_next;
  (* keep *) logic                in_hit;
  (* keep *) logic                other_due;

  assign in_move    = in_valid && !full;
  assign fifo_pop   = !fifo_empty && (!in_valid || in_move);
  assign head_valid = !empty;
  assign taken      = take;
  assign next_due   = in_next && in_hit || other_due;

  // Keep the count plus one and plus two from the cycle before, so that this cycle's count plus
  // one is a mux on the step. A reset of the count breaks this for one cycle, which is harmless
  // because the consumer takes nothing in the first cycle after a reset, so no step follows.
  always_ff @(posedge clk) begin
    plus_one <= done_after + COUNT_BITS'(1);
    plus_two <= done_after + COUNT_BITS'(2);
  end

  assign done_next = done_step ? plus_two : plus_one;

  // Compare an order with a count in pairs of bits. The compares are XOR reductions so that
  // Yosys builds no subtractor for them. The functions take every signal they read as an
  // argument, because Icarus does not re-evaluate an assign on a signal read inside a function.
  function automatic logic [GROUPS-1:0] match_pairs(input logic [COUNT_BITS-1:0] order,
                                                    input logic [COUNT_BITS-1:0] count_now);
    logic [2*GROUPS-1:0] difference;
    logic [GROUPS-1:0]   pairs;
    difference = (2*GROUPS)'(order ^ count_now);
    for (int g = 0; g < GROUPS; g++)
      pairs[g] = ~|difference[2*g +: 2];
    return pairs;
  endfunction

  // Test the flags of the cycle before against this cycle's step
  function automatic logic reaches_zero(input logic [1:0] flags, input logic step);
    return step ? flags[1] : flags[0];
  endfunction

  // Compare the entries in registers with both sums and pick by the step afterwards. The
  // compares, the due terms below and the grants of the consumer are kept nets, because ABC
  // otherwise merged them into chains of up to eight levels that changed with unrelated edits.
  assign pairs_in       = {match_pairs(in_order, plus_two), match_pairs(in_order, plus_one),
                            match_pairs(in_order, done_after)};
  assign pairs_head     = {match_pairs(head_order, plus_two), match_pairs(head_order, plus_one),
                            match_pairs(head_order, done_after)};
  assign pairs_second   = {match_pairs(second_order, plus_two), match_pairs(second_order, plus_one),
                            match_pairs(second_order, done_after)};
  assign compare_in     = {&pairs_in[2*GROUPS +: GROUPS], &pairs_in[GROUPS +: GROUPS],
                           &pairs_in[0 +: GROUPS]};
  assign compare_head   = {&pairs_head[2*GROUPS +: GROUPS], &pairs_head[GROUPS +: GROUPS],
                           &pairs_head[0 +: GROUPS]};
  assign compare_second = {&pairs_second[2*GROUPS +: GROUPS], &pairs_second[GROUPS +: GROUPS],
                           &pairs_second[0 +: GROUPS]};
  assign near_in        = {done_step ? compare_in[2] : compare_in[1], compare_in[0]};
  assign near_head      = {done_step ? compare_head[2] : compare_head[1], compare_head[0]};
  assign near_second    = {done_step ? compare_second[2] : compare_second[1], compare_second[0]};

  // Work out whether the head is due in the next cycle. The entry in the stage becomes the head
  // after a take from one entry or without a take from none, and its test is kept apart from
  // the others because its flags are reduced after the register.
  assign in_next    = in_valid && (taken ? !full : empty);
  assign in_hit     = reaches_zero(in_near, done_step);
  assign other_due  = taken ? full && reaches_zero(second_near, done_step)
                            : !empty && reaches_zero(head_near, done_step);

  // Stage the FIFO output. The entry in the stage keeps its compare in pairs of bits, which
  // are reduced after the register, so that the compare is split between the FIFO's read and
  // the grant.
  assign zero_part_fifo = match_pairs(fifo_order, done_after);
  assign one_part_fifo  = match_pairs(fifo_order, done_next);
  assign zero_part_in   = match_pairs(in_order, done_after);
  assign one_part_in    = match_pairs(in_order, done_next);
  assign in_near        = {&in_one_part, &in_zero_part};

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= fifo_pop || (in_valid && !in_move);
    if (fifo_pop) begin
      in_data      <= fifo_data;
      in_order     <= fifo_order;
      in_zero_part <= zero_part_fifo;
      in_one_part  <= one_part_fifo;
    end else begin
      in_zero_part <= zero_part_in;
      in_one_part  <= one_part_in;
    end
  end

  // Advance the head and the entry behind it. The occupancy is also kept in one-hot flags,
  // which the due flags use, to keep the count decode off the grant path.
  always_ff @(posedge clk) begin
    if (rst) begin
      count    <= '0;
      empty    <= 1'b1;
      full     <= 1'b0;
      head_due <= 1'b0;
    end else begin
      count    <= count + 2'(in_move) - 2'(taken);
      empty    <= count + 2'(in_move) - 2'(taken) == 2'd0;
      full     <= count + 2'(in_move) - 2'(taken) == 2'd2;
      head_due <= next_due;
    end
    head_near   <= near_head;
    second_near <= near_second;

    case ({taken, in_move})
      2'b01:
        if (empty) begin
          head       <= in_data;
          head_order <= in_order;
          head_near  <= near_in;
        end else begin
          second       <= in_data;
          second_order <= in_order;
          second_near  <= near_in;
        end
      2'b10: begin
        head       <= second;
        head_order <= second_order;
        head_near  <= near_second;
      end
      2'b11:
        if (!full) begin
          head       <= in_data;
          head_order <= in_order;
          head_near  <= near_in;
        end else begin
          head         <= second;
          head_order   <= second_order;
          head_near    <= near_second;
          second       <= in_data;
          second_order <= in_order;
          second_near  <= near_in;
        end
      default: ;
    endcase
  end

endmodule

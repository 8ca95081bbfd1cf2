// Result packer

module kp_result_packer
  import kp_pkg::*;
(
  input  logic                eng_clk,
  input  logic                eng_rst,
  input  result_event_t [3:0] events,
  input  logic [3:0]          cur_epoch,
  output logic [2:0]          left_gen0,
  output logic [2:0]          left_gen1,
  input  logic                frame_ready,
  input  logic                frame_empty,
  output logic                frame_push,
  output logic [2:0]          frame_count,
  output result_t [4:0]       frame_results,
  output logic [31:0]         result_count,
  output logic [31:0]         dropped_count,
  output logic [31:0]         no_route_count
);

  // Take the results and retire stale epochs

  result_t [3:0] cleaned, taken;
  logic    [3:0] taken_valid;

  function automatic result_t clean(input result_t incoming, input logic [3:0] epoch,
                                    input logic [3:0] current);
    result_t result;
    result             = incoming;
    result.ecmp_member = 3'd0;
    if (epoch != current) begin
      result.status     = ST_DROPPED;
      result.next_hop   = '0;
      result.prefix_len = '0;
    end
    return result;
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_clean
    assign cleaned[i] = clean(events[i].result, events[i].epoch, cur_epoch);
  end

  always_ff @(posedge eng_clk) begin
    taken <= cleaned;
    if (eng_rst) begin
      taken_valid <= '0;
      left_gen0   <= '0;
      left_gen1   <= '0;
    end else begin
      taken_valid <= {events[3].valid, events[2].valid, events[1].valid, events[0].valid};
      left_gen0   <= 3'(events[0].valid && !events[0].gen) + 3'(events[1].valid && !events[1].gen)
                   + 3'(events[2].valid && !events[2].gen) + 3'(events[3].valid && !events[3].gen);
      left_gen1   <= 3'(events[0].valid && events[0].gen) + 3'(events[1].valid && events[1].gen)
                   + 3'(events[2].valid && events[2].gen) + 3'(events[3].valid && events[3].gen);
    end
  end

  // Count what leaves
  always_ff @(posedge eng_clk) begin
    logic [2:0] dropped, no_route;
    dropped  = 3'd0;
    no_route = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (taken_valid[i] && taken[i].status == ST_DROPPED)
        dropped = dropped + 3'd1;
      if (taken_valid[i] && taken[i].status == ST_NO_ROUTE)
        no_route = no_route + 3'd1;
    end
    if (eng_rst) begin
      result_count   <= '0;
      dropped_count  <= '0;
      no_route_count <= '0;
    end else begin
      result_count   <= result_count + 32'(taken_valid[0]) + 32'(taken_valid[1])
                      + 32'(taken_valid[2]) + 32'(taken_valid[3]);
      dropped_count  <= dropped_count + 32'(dropped);
      no_route_count <= no_route_count + 32'(no_route);
    end
  end

  // Close the gaps, keeping lane 0, lane 1 and the two SRAM answers in order

  result_t [3:0] packed_results;
  logic    [2:0] packed_count;

  always_ff @(posedge eng_clk) begin
    logic [2:0] n;
    n = 3'd0;
    packed_results <= taken;
    for (int i = 0; i < 4; i++)
      if (taken_valid[i]) begin
        packed_results[2'(n)] <= taken[i];
        n = n + 3'd1;
      end
    packed_count <= eng_rst ? 3'd0 : n;
  end

  // Fill the frame from slot 0

  result_t [4:0] slots, merged;
  result_t [2:0] spill;
  logic    [2:0] held;
  logic    [3:0] total;
  logic          full, flush;

  // Slots past the total carry don't-care values, so the placement depends on held alone
  always_comb begin
    total = 4'(held) + 4'(packed_count);
    for (int s = 0; s < 5; s++) begin
      if (3'(s) < held || 3'(s) - held > 3'd3)
        merged[s] = slots[s];
      else
        merged[s] = packed_results[2'(3'(s) - held)];
    end
  end

  // Carry what passes slot 4 into the next frame. Only a held count of 2 to 4 can overflow.
  always_comb
    for (int j = 0; j < 3; j++)
      spill[j] = packed_results[2'(3'(5 + j) - held)];

  assign full = total > 4'd4;

  // Send a partial frame whenever the frame FIFO has run dry, because the link would otherwise
  // carry an idle frame while results wait here. The frame in the output register is not yet
  // counted by the FIFO.
  assign flush = !full && (held != 3'd0 || packed_count != 3'd0) && frame_empty && !frame_push;

  // Drop results while the FIFO is in reset, as the FIFO itself would
  logic ready;

  always_ff @(posedge eng_clk) begin
    ready <= frame_ready && !eng_rst;
    slots <= full ? {merged[4:3], spill} : merged;
    if (!ready || flush)
      held <= 3'd0;
    else if (full)
      held <= 3'(total - 4'd5);
    else
      held <= 3'(total);
  end

  // Register the frame towards the FIFO
  always_ff @(posedge eng_clk) begin
    frame_push    <= ready && (full || flush);
    frame_count   <= full ? 3'd5 : 3'(total);
    frame_results <= merged;
  end

endmodule

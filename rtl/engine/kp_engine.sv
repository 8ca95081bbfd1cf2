// Lookup engine

module kp_engine
  import kp_pkg::*;
  import kp_walk_pkg::*;
#(
  parameter int CYCLES_PER_STAGE = 3
) (
  input  logic                 eng_clk,
  input  logic                 eng_rst,
  input  lane_t         [1:0]  issue,
  output lane_t         [1:0]  lane_out,
  output lane_t         [1:0]  recirc,
  output result_event_t [1:0]  lane_result,
  output lane_t         [1:0]  tail_req,
  output error_event_t  [1:0]  parity_error,
  output logic          [1:0]  scrub_left_gen0,
  output logic          [1:0]  scrub_left_gen1
);

  localparam int DIRECT_CYCLES = 4;

  // Address the direct table straight from the issue register
  table_cmd_t [1:0]       issued_command;
  logic       [1:0][15:0] direct_address;
  logic                   direct_write;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      issued_command[l] = cmd_from_key(issue[l].key);
      direct_address[l] = (issue[l].op == OP_WRITE || issue[l].op == OP_SCRUB) ?
                          issued_command[l].addr[15:0] : issue[l].key[127:112];
    end
    direct_write = issue[0].op == OP_WRITE && issued_command[0].target == TGT_DIRECT;
  end

  // Register the slots before any walk logic
  lane_t        [1:0] front_lane    [1:DIRECT_CYCLES];
  pending_t     [1:0] front_pending [2:DIRECT_CYCLES];
  error_event_t [1:0] front_fault   [2:DIRECT_CYCLES];
  lane_t        [1:0] entering;
  table_cmd_t   [1:0] command;
  logic         [1:0] first_v4;
  logic         [1:0] first_v6;
  logic               root_write;

  always_ff @(posedge eng_clk)
    front_lane[1] <= eng_rst ? {idle(issue[1]), idle(issue[0])} : issue;

  assign entering = front_lane[1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      command[l]  = cmd_from_key(entering[l].key);
      first_v4[l] = entering[l].op == OP_V4 && !entering[l].second_pass;
      first_v6[l] = entering[l].op == OP_V6 && !entering[l].second_pass;
    end
    root_write = entering[0].op == OP_WRITE && command[0].target == TGT_ROOT;
  end

  // Write the root registers as the slot passes. Lookups read them at the
  // same step, so a lookup issued after the write sees the new root. They
  // power up as an invalid leaf with good parity, and a reset leaves them
  // alone because they are table contents like the stage memories.
  /* verilator lint_off PROCASSINIT */
  logic [35:0] root_pointer = '0;
  logic [35:0] root_default = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge eng_clk) begin
    if (root_write && !command[0].addr[0]) root_pointer <= command[0].data;
    if (root_write && command[0].addr[0])  root_default <= command[0].data;
  end

  // Start each walk. IPv6 visits its root pointer here, in parallel with the
  // direct read that IPv4 waits for.
  lane_t        [1:0] start;
  pending_t     [1:0] start_pending;
  error_event_t [1:0] start_fault;

  for (genvar l = 0; l < 2; l++) begin : g_start
    always_comb begin
      logic [3:0]   nibble;
      lane_t        fresh;
      lane_t        lane;
      pending_t     pending;
      error_event_t fault;

      nibble = entering[l].key[127:124];
      fresh  = entering[l];
      fresh.busy      = 1'b0;
      fresh.done      = 1'b0;
      fresh.status    = ST_MATCH;
      fresh.tail      = 1'b0;
      fresh.sram_addr = '0;
      fresh.dflt      = '0;
      fresh.depth     = 7'd16;

      lane    = entering[l];
      pending = '0;
      fault   = '0;

      if (first_v4[l]) lane = fresh;

      if (entering[l].op == OP_WRITE || entering[l].op == OP_SCRUB)
        lane.next_addr = command[l].addr[11:0];

      if (first_v6[l]) begin
        fresh.busy  = 1'b1;
        fresh.depth = 7'd0;
        fresh.dflt  = leaf_of(root_default[33:6]);
        lane    = walk_step(fresh, root_pointer, '0, nibble_select(nibble), nibble,
                            1'b0, 1'b0, 1'b1);
        pending = walk_pending(root_pointer[34], root_pointer[32:17], root_pointer[14:11],
                               fresh.key[63:48], runs_mask(nibble), bitmap_mask(nibble));
        if (^root_default || root_default[35:34] != ENTRY_LEAF) lane = fail(fresh);
        fault.valid  = (^root_pointer) || (^root_default);
        fault.source = TGT_ROOT;
        fault.kind   = FAULT_LOOKUP;
        fault.info   = {23'd0, !(^root_pointer)};
      end

      if (entering[l].op == OP_SCRUB && command[l].target == TGT_ROOT) begin
        fault.valid  = command[l].addr[0] ? ^root_default : ^root_pointer;
        fault.source = TGT_ROOT;
        fault.kind   = FAULT_SCRUB;
        fault.info   = {23'd0, command[l].addr[0]};
      end

      start[l]         = lane;
      start_pending[l] = pending;
      start_fault[l]   = fault;
    end
  end

  // Read the direct table
  logic [1:0][17:0] direct_entry;
  logic [1:0]       direct_bad;

  kp_direct direct (
    .eng_clk    (eng_clk),
    .address    (direct_address),
    .write      (direct_write),
    .write_data (issued_command[0].data[17:0]),
    .entry      (direct_entry),
    .parity_bad (direct_bad)
  );

  // Hold the slots while the direct read completes
  always_ff @(posedge eng_clk) begin
    front_lane[2]    <= start;
    front_pending[2] <= start_pending;
    front_fault[2]   <= start_fault;
    for (int k = 3; k <= DIRECT_CYCLES; k++) begin
      front_lane[k]    <= front_lane[k-1];
      front_pending[k] <= front_pending[k-1];
      front_fault[k]   <= front_fault[k-1];
    end
    if (eng_rst) begin
      for (int k = 2; k <= DIRECT_CYCLES; k++) begin
        front_lane[k]  <= {idle(front_lane[k][1]), idle(front_lane[k][0])};
        front_fault[k] <= {quiet(front_fault[k][1]), quiet(front_fault[k][0])};
      end
    end
  end

  // Apply the direct entry to IPv4 walks and direct scrubs
  lane_t        [1:0] front_out;
  pending_t     [1:0] front_out_pending;
  error_event_t [1:0] front_out_fault;

  for (genvar l = 0; l < 2; l++) begin : g_direct
    always_ff @(posedge eng_clk) begin
      lane_t        lane;
      error_event_t fault;
      logic [17:1]  entry;
      /* verilator lint_off UNUSEDSIGNAL */
      table_cmd_t   held;
      /* verilator lint_on UNUSEDSIGNAL */

      lane  = front_lane[DIRECT_CYCLES][l];
      fault = front_fault[DIRECT_CYCLES][l];
      held  = cmd_from_key(lane.key);
      entry = direct_entry[l][17:1];

      if (lane.op == OP_V4 && !lane.second_pass) begin
        fault.valid  = direct_bad[l];
        fault.source = TGT_DIRECT;
        fault.kind   = FAULT_LOOKUP;
        fault.info   = {8'd0, lane.key[127:112]};
        if (direct_bad[l]) begin
          lane = fail(lane);
        end else if (!entry[17]) begin
          lane = finish(lane, '0);
        end else begin
          lane.busy       = 1'b1;
          lane.next_stage = entry[16:13];
          lane.next_addr  = entry[12:1];
        end
      end

      if (lane.op == OP_SCRUB && held.target == TGT_DIRECT) begin
        fault.valid  = direct_bad[l];
        fault.source = TGT_DIRECT;
        fault.kind   = FAULT_SCRUB;
        fault.info   = {8'd0, held.addr[15:0]};
      end

      front_out[l]         <= eng_rst ? idle(lane) : lane;
      front_out_pending[l] <= front_pending[DIRECT_CYCLES][l];
      front_out_fault[l]   <= eng_rst ? quiet(fault) : fault;
    end
  end

  // Walk the twelve stages
  lane_t        [1:0] stage_lane    [STAGES+1];
  pending_t     [1:0] stage_pending [STAGES+1];
  error_event_t [1:0] stage_fault   [STAGES+1];

  assign stage_lane[0]    = front_out;
  assign stage_pending[0] = front_out_pending;
  assign stage_fault[0]   = front_out_fault;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    kp_stage #(
      .STAGE_ID         (s),
      .CYCLES_PER_STAGE (CYCLES_PER_STAGE)
    ) stage (
      .eng_clk     (eng_clk),
      .eng_rst     (eng_rst),
      .lane_in     (stage_lane[s]),
      .pending_in  (stage_pending[s]),
      .fault_in    (stage_fault[s]),
      .lane_out    (stage_lane[s+1]),
      .pending_out (stage_pending[s+1]),
      .fault_out   (stage_fault[s+1])
    );
  end

  // Sort the lanes at the end of the pass
  lane_t        [1:0] last_lane;
  pending_t     [1:0] last_pending;
  error_event_t [1:0] last_fault;

  assign last_lane    = stage_lane[STAGES];
  assign last_pending = stage_pending[STAGES];
  assign last_fault   = stage_fault[STAGES];

  for (genvar l = 0; l < 2; l++) begin : g_end
    always_ff @(posedge eng_clk) begin
      lane_t         lane;
      lane_t         again_lane;
      lane_t         tail_lane;
      result_event_t result;
      logic          lookup;
      logic          again;

      lane   = last_lane[l];
      lookup = lane.op == OP_V4 || lane.op == OP_V6;

      // Complete the addresses that the last visit left in parts
      lane.next_addr = lane.next_addr + {7'd0, last_pending[l].offset};
      if (lane.tail) lane.sram_addr = lane.sram_addr + {3'd0, last_pending[l].index};

      again  = lane.op == OP_V6 && !lane.second_pass && lane.busy;

      // Fail a walk that is still busy with no pass left
      if (lookup && lane.busy && !again) lane = fail(lane);

      again_lane = lane;
      again_lane.second_pass = 1'b1;
      if (!again) again_lane.op = OP_NONE;

      tail_lane = lane;
      if (!(lookup && lane.tail)) tail_lane.op = OP_NONE;

      result.valid              = lookup && lane.done && !eng_rst;
      result.result.tag         = lane.tag;
      result.result.status      = lane.status;
      result.result.next_hop    = lane.status == ST_MATCH ? lane.dflt.next_hop : '0;
      result.result.prefix_len  = lane.status == ST_MATCH ? lane.dflt.prefix_len : '0;
      result.result.ecmp_member = '0;
      result.epoch              = lane.epoch;
      result.gen                = lane.gen;

      lane_out[l]    <= eng_rst ? idle(lane) : lane;
      recirc[l]      <= eng_rst ? idle(again_lane) : again_lane;
      tail_req[l]    <= eng_rst ? idle(tail_lane) : tail_lane;
      lane_result[l] <= result;
    end
  end

  // Count scrub slots leaving by generation
  logic [1:0] scrub_leaving;
  logic [1:0] scrub_gen;

  assign scrub_leaving[0] = last_lane[0].op == OP_SCRUB;
  assign scrub_leaving[1] = last_lane[1].op == OP_SCRUB;
  assign scrub_gen[0]     = last_lane[0].gen;
  assign scrub_gen[1]     = last_lane[1].gen;

  always_ff @(posedge eng_clk) begin
    scrub_left_gen0 <= '0;
    scrub_left_gen1 <= '0;
    if (!eng_rst) begin
      scrub_left_gen0 <= 2'(scrub_leaving[0] && !scrub_gen[0]) + 2'(scrub_leaving[1] && !scrub_gen[1]);
      scrub_left_gen1 <= 2'(scrub_leaving[0] && scrub_gen[0]) + 2'(scrub_leaving[1] && scrub_gen[1]);
    end
  end

  // Report parity faults of both lanes. The host takes two in one cycle.
  always_ff @(posedge eng_clk)
    for (int l = 0; l < 2; l++)
      parity_error[l] <= eng_rst ? quiet(last_fault[l]) : last_fault[l];

`ifndef SYNTHESIS
  // The scheduler's pass count takes an IPv6 pass as ended on lane_out in the
  // cycle in which the same lookup shows on recirc. The publish rule
  // tolerates one cycle of skew between the two and no more, so flag any.
  always @(posedge eng_clk)
    for (int l = 0; l < 2; l++)
      if (!eng_rst && recirc[l].op != OP_NONE
          && !(lane_out[l].op == OP_V6 && !lane_out[l].second_pass && lane_out[l].tag == recirc[l].tag))
        $error("kp_engine: lane %0d recirculates tag %03h, which is not on lane_out", l, recirc[l].tag);
`endif

endmodule

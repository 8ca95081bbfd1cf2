// Stride stage

module kp_stage
  import kp_pkg::*;
  import kp_walk_pkg::*;
#(
  parameter int STAGE_ID         = 0,
  parameter int CYCLES_PER_STAGE = 3
) (
  input  logic               eng_clk,
  input  logic               eng_rst,
  input  lane_t        [1:0] lane_in,
  input  pending_t     [1:0] pending_in,
  input  error_event_t [1:0] fault_in,
  output lane_t        [1:0] lane_out,
  output pending_t     [1:0] pending_out,
  output error_event_t [1:0] fault_out
);

  localparam logic [3:0] TARGET = 4'(STAGE_ID + 1);

  // Decode the slots. Write and scrub slots carry their entry address in
  // next_addr with a zero offset from the front of the engine.
  table_cmd_t [1:0]       command;
  logic       [1:0]       visit;
  logic       [1:0]       scrub;
  logic       [1:0][11:0] address;
  logic       [1:0][5:0]  offset_below;
  logic       [1:0][11:0] address_below;
  logic       [1:0]       at_limit;
  logic       [1:0]       tail_depth;
  logic                   write;

  for (genvar l = 0; l < 2; l++) begin : g_decode
    always_comb begin
      command[l] = cmd_from_key(lane_in[l].key);
      visit[l]   = (lane_in[l].op == OP_V4 || lane_in[l].op == OP_V6) && lane_in[l].busy &&
                   lane_in[l].next_stage == 4'(STAGE_ID);
      scrub[l]   = lane_in[l].op == OP_SCRUB && command[l].target == TARGET;
      offset_below[l]  = {1'b0, pending_in[l].offset} - 6'd1;
      address[l]       = lane_in[l].next_addr + {7'd0, pending_in[l].offset};
      address_below[l] = lane_in[l].next_addr + {{6{offset_below[l][5]}}, offset_below[l]};
      at_limit[l]   = lane_in[l].op == OP_V4 ? lane_in[l].depth == 7'd32 : lane_in[l].depth == 7'd64;
      tail_depth[l] = lane_in[l].op == OP_V6 && lane_in[l].depth == 7'd64;
    end
  end

  assign write = lane_in[0].op == OP_WRITE && command[0].target == TARGET;

  // Read entry a and a-1 from the even and odd banks. A write slot leaves
  // lane 1 empty, so the banks are marked free of read-write collisions.
  // Without the mark Yosys doubles every bank to give port B old data.
  (* no_rw_check *) logic [35:0] even_bank [2048];
  (* no_rw_check *) logic [35:0] odd_bank  [2048];
  logic [35:0] even_data_a;
  logic [35:0] even_data_b;
  logic [35:0] odd_data_a;
  logic [35:0] odd_data_b;

  // Start from zero like the configured device, where a zero entry is an
  // invalid leaf with good parity
  initial begin
    for (int i = 0; i < 2048; i++) begin
      even_bank[i] = '0;
      odd_bank[i]  = '0;
    end
  end

  always_ff @(posedge eng_clk) begin
    if (write && !address[0][0]) even_bank[address[0][11:1]] <= command[0].data;
    even_data_a <= even_bank[address[0][11:1]];
  end

  always_ff @(posedge eng_clk) even_data_b <= even_bank[address[1][11:1]];

  always_ff @(posedge eng_clk) begin
    if (write && address[0][0]) odd_bank[address_below[0][11:1]] <= command[0].data;
    odd_data_a <= odd_bank[address_below[0][11:1]];
  end

  always_ff @(posedge eng_clk) odd_data_b <= odd_bank[address_below[1][11:1]];

`ifndef SYNTHESIS
  // Lane 1 is empty in a write slot by construction, so port B never reads a
  // row that port A writes in the same cycle.
  always @(posedge eng_clk) begin
    if (!eng_rst && write) begin
      assert (lane_in[1].op == OP_NONE)
        else $error("kp_stage %0d: lane 1 not empty in a write slot", STAGE_ID);
      assert (!((visit[1] || scrub[1]) &&
                (address[0][0] ? address_below[1][11:1] == address[0][11:1]
                               : address[1][11:1] == address[0][11:1])))
        else $error("kp_stage %0d: port B read meets port A write", STAGE_ID);
    end
  end
`endif

  // Carry the slot through the read
  lane_t        [1:0]       lane_read;
  pending_t     [1:0]       pending_read;
  error_event_t [1:0]       fault_read;
  logic         [1:0]       visit_read;
  logic         [1:0]       scrub_read;
  logic         [1:0][11:0] address_read;
  logic         [1:0][3:0]  nibble_read;
  logic         [1:0]       at_limit_read;
  logic         [1:0]       tail_depth_read;

  always_ff @(posedge eng_clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_read[l]       <= eng_rst ? idle(lane_in[l]) : lane_in[l];
      pending_read[l]    <= pending_in[l];
      fault_read[l]      <= eng_rst ? quiet(fault_in[l]) : fault_in[l];
      visit_read[l]      <= visit[l] && !eng_rst;
      scrub_read[l]      <= scrub[l] && !eng_rst;
      address_read[l]    <= address[l];
      nibble_read[l]     <= nibble_at(lane_in[l].key, lane_in[l].depth[6:2]);
      at_limit_read[l]   <= at_limit[l];
      tail_depth_read[l] <= tail_depth[l];
    end
  end

  // Pick entry and default by the low address bit
  logic [1:0][35:0] entry_read;
  logic [1:0][35:0] prev_read;

  always_comb begin
    entry_read[0] = address_read[0][0] ? odd_data_a  : even_data_a;
    prev_read[0]  = address_read[0][0] ? even_data_a : odd_data_a;
    entry_read[1] = address_read[1][0] ? odd_data_b  : even_data_b;
    prev_read[1]  = address_read[1][0] ? even_data_b : odd_data_b;
  end

  // Register the block data when the stage has three cycles
  lane_t        [1:0]       lane_data;
  pending_t     [1:0]       pending_data;
  error_event_t [1:0]       fault_data;
  logic         [1:0]       visit_data;
  logic         [1:0]       scrub_data;
  logic         [1:0][11:0] address_data;
  logic         [1:0][3:0]  nibble_data;
  logic         [1:0][15:0] select_data;
  logic         [1:0][15:0] runs_data;
  logic         [1:0][15:0] marked_below_data;
  logic         [1:0]       at_limit_data;
  logic         [1:0]       tail_depth_data;
  logic         [1:0][35:0] entry_data;
  logic         [1:0][35:0] prev_data;

  if (CYCLES_PER_STAGE >= 3) begin : g_data_register
    always_ff @(posedge eng_clk) begin
      for (int l = 0; l < 2; l++) begin
        lane_data[l]         <= eng_rst ? idle(lane_read[l]) : lane_read[l];
        pending_data[l]      <= pending_read[l];
        fault_data[l]        <= eng_rst ? quiet(fault_read[l]) : fault_read[l];
        visit_data[l]        <= visit_read[l] && !eng_rst;
        scrub_data[l]        <= scrub_read[l] && !eng_rst;
        address_data[l]      <= address_read[l];
        nibble_data[l]       <= nibble_read[l];
        select_data[l]       <= nibble_select(nibble_read[l]);
        runs_data[l]         <= runs_mask(nibble_read[l]);
        marked_below_data[l] <= bitmap_mask(nibble_read[l]);
        at_limit_data[l]     <= at_limit_read[l];
        tail_depth_data[l]   <= tail_depth_read[l];
        entry_data[l]        <= entry_read[l];
        prev_data[l]         <= prev_read[l];
      end
    end
  end else begin : g_data_direct
    always_comb begin
      for (int l = 0; l < 2; l++) begin
        lane_data[l]         = lane_read[l];
        pending_data[l]      = pending_read[l];
        fault_data[l]        = fault_read[l];
        visit_data[l]        = visit_read[l];
        scrub_data[l]        = scrub_read[l];
        address_data[l]      = address_read[l];
        nibble_data[l]       = nibble_read[l];
        select_data[l]       = nibble_select(nibble_read[l]);
        runs_data[l]         = runs_mask(nibble_read[l]);
        marked_below_data[l] = bitmap_mask(nibble_read[l]);
        at_limit_data[l]     = at_limit_read[l];
        tail_depth_data[l]   = tail_depth_read[l];
        entry_data[l]        = entry_read[l];
        prev_data[l]         = prev_read[l];
      end
    end
  end

  // Decode the entry and step the walk
  always_ff @(posedge eng_clk) begin
    for (int l = 0; l < 2; l++) begin
      lane_t        lane;
      pending_t     pending;
      error_event_t fault;
      logic [35:0]  entry;

      entry   = entry_data[l];
      lane    = lane_data[l];
      pending = pending_data[l];
      if (visit_data[l]) begin
        // Give the walk the entry's own address, not the chunk base, for
        // the check of a default read below address 0
        lane.next_addr = address_data[l];
        pending = walk_pending(entry[34], entry[32:17], entry[14:11], lane.key[63:48],
                               runs_data[l], marked_below_data[l]);
        lane    = walk_step(lane, entry, prev_data[l], select_data[l], nibble_data[l],
                            at_limit_data[l], tail_depth_data[l], 1'b0);
      end

      // Report the first parity fault of the slot
      fault = fault_data[l];
      if (!fault_data[l].valid) begin
        fault.source = TARGET;
        fault.kind   = scrub_data[l] ? FAULT_SCRUB : FAULT_LOOKUP;
        fault.info   = {12'd0, address_data[l]};
        fault.valid  = (visit_data[l] || scrub_data[l]) && (^entry) ||
                       visit_data[l] && entry[35] && !entry[33] && (^prev_data[l]);
      end

      lane_out[l]    <= eng_rst ? idle(lane) : lane;
      pending_out[l] <= pending;
      fault_out[l]   <= eng_rst ? quiet(fault) : fault;
    end
  end

endmodule

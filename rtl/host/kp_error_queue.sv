// Error event queue

module kp_error_queue
  import kp_pkg::*;
#(
  parameter int SOURCES = 5
) (
  input  logic                       clk,
  input  error_event_t [SOURCES-1:0] events,
  output logic                       out_valid,
  output logic [31:0]                out_entry,
  input  logic                       out_ready,
  output logic [31:0]                discarded
);

  localparam int TURN_BITS = $clog2(SOURCES);

  // Nothing here is reset. Events keep their place through an engine reset, and the discard
  // count only ever grows, so the register side can take differences.
  /* verilator lint_off PROCASSINIT */
  logic [SOURCES-1:0][1:0]       depth   = '0;
  logic [TURN_BITS-1:0]          turn    = '0;
  logic [31:0]                   dropped = '0;
  logic [TURN_BITS-1:0]          chosen  = '0;
  logic                          waiting = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0]                   first  [SOURCES];
  logic [31:0]                   second [SOURCES];
  logic [TURN_BITS-1:0]          next_choice;
  logic                          take;
  logic [SOURCES-1:0]            discard;

  // Pick the first waiting source from the turn onwards
  always_comb begin
    logic                 found;
    logic [TURN_BITS:0]   source;
    found       = 1'b0;
    next_choice = '0;
    for (int step = 0; step < SOURCES; step++) begin
      source = (TURN_BITS + 1)'(turn) + (TURN_BITS + 1)'(step);
      if (source >= (TURN_BITS + 1)'(SOURCES))
        source = source - (TURN_BITS + 1)'(SOURCES);
      if (!found && depth[source[TURN_BITS-1:0]] != 2'd0) begin
        found       = 1'b1;
        next_choice = source[TURN_BITS-1:0];
      end
    end
  end

  // Register the choice, so that the search stays off the take and the entry updates. The
  // cycle after a take offers nothing, because that choice was made before the take.
  always_ff @(posedge clk) begin
    chosen  <= next_choice;
    waiting <= depth != '0 && !take;
  end

  always_comb begin
    out_entry = first[0];
    for (int s = 1; s < SOURCES; s++)
      if (chosen == TURN_BITS'(s))
        out_entry = first[s];
  end

  assign out_valid = waiting;
  assign take      = out_valid && out_ready;

  always_ff @(posedge clk)
    if (take)
      turn <= (chosen == TURN_BITS'(SOURCES - 1)) ? '0 : chosen + 1'b1;

  // Keep two events per source and discard an arrival that finds both places taken
  for (genvar s = 0; s < SOURCES; s++) begin : g_source
    always_ff @(posedge clk) begin
      logic [1:0] count;
      count = depth[s];
      if (take && chosen == TURN_BITS'(s)) begin
        first[s] <= second[s];
        count = count - 2'd1;
      end
      if (events[s].valid && count == 2'd0)
        first[s] <= {events[s].source, events[s].kind, events[s].info};
      if (events[s].valid && count == 2'd1)
        second[s] <= {events[s].source, events[s].kind, events[s].info};
      if (events[s].valid && count != 2'd2)
        count = count + 2'd1;
      depth[s] <= count;
    end

    assign discard[s] = events[s].valid && depth[s] == 2'd2 && !(take && chosen == TURN_BITS'(s));
  end

  // Count the discards a cycle late, to keep the turn and the take off the count's carry chain
  /* verilator lint_off PROCASSINIT */
  logic [SOURCES-1:0] discard_seen = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    discard_seen <= discard;
    dropped      <= dropped + 32'($countones(discard_seen));
  end

  assign discarded = dropped;

endmodule

// Trie walk step

package kp_walk_pkg;
  import kp_pkg::*;

  // error log codes
  localparam logic [3:0] FAULT_LOOKUP = 4'd1;
  localparam logic [3:0] FAULT_SCRUB  = 4'd2;

  // Address parts that travel beside the lane. The stage that visits next
  // adds offset to next_addr, and the lane end adds index to sram_addr, which
  // keeps both adds out of the decode cycle behind the popcount.
  typedef struct packed {
    logic [4:0]  offset;
    logic [15:0] index;
  } pending_t;

  function automatic leaf_t leaf_of(input logic [33:6] fields);
    return leaf_t'(fields);
  endfunction

  function automatic logic [3:0] nibble_at(input logic [127:0] key, input logic [4:0] level);
    logic [3:0] nibble;
    nibble = key[127 - 4 * int'(level) -: 4];
    return nibble;
  endfunction

  // Runs format counts marked bits 1..n, which equals popcount(bitmap[n:0]) - 1
  // because bit 0 of a runs chunk must be set.
  function automatic logic [15:0] runs_mask(input logic [3:0] nibble);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) mask[i] = (i >= 1) && (i <= int'(nibble));
    return mask;
  endfunction

  function automatic logic [15:0] bitmap_mask(input logic [3:0] nibble);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++) mask[i] = i < int'(nibble);
    return mask;
  endfunction

  function automatic logic [15:0] nibble_select(input logic [3:0] nibble);
    logic [15:0] select;
    for (int i = 0; i < 16; i++) select[i] = i == int'(nibble);
    return select;
  endfunction

  // Count in gates rather than with +, which Yosys would map to carry chains.
  // Leaving the whole count to ABC saves the routing in and out of the chains.
  function automatic logic [4:0] add_ripple(input logic [4:0] x, input logic [4:0] y);
    logic [4:0] sum;
    logic       carry;
    carry = 1'b0;
    for (int i = 0; i < 5; i++) begin
      sum[i] = x[i] ^ y[i] ^ carry;
      carry  = (x[i] & y[i]) | (carry & (x[i] ^ y[i]));
    end
    return sum;
  endfunction

  function automatic logic [4:0] count4(input logic [3:0] bits);
    return add_ripple({3'd0, bits[1] & bits[0], bits[1] ^ bits[0]},
                      {3'd0, bits[3] & bits[2], bits[3] ^ bits[2]});
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    return add_ripple(add_ripple(count4(bits[3:0]), count4(bits[7:4])),
                      add_ripple(count4(bits[11:8]), count4(bits[15:12])));
  endfunction

  function automatic lane_t idle(input lane_t lane);
    lane_t next;
    next    = lane;
    next.op = OP_NONE;
    return next;
  endfunction

  function automatic error_event_t quiet(input error_event_t fault);
    error_event_t next;
    next       = fault;
    next.valid = 1'b0;
    return next;
  endfunction

  function automatic lane_t finish(input lane_t lane, input leaf_t leaf);
    lane_t next;
    next        = lane;
    next.busy   = 1'b0;
    next.done   = 1'b1;
    next.dflt   = leaf;
    next.status = leaf.valid ? ST_MATCH : ST_NO_ROUTE;
    return next;
  endfunction

  function automatic lane_t fail(input lane_t lane);
    lane_t next;
    next        = lane;
    next.busy   = 1'b0;
    next.done   = 1'b1;
    next.status = ST_ERROR;
    return next;
  endfunction

  // One visit of a walking lane. The masks and the one-hot nibble come in
  // precomputed from the cycle before.
  function automatic lane_t walk_step(
    input lane_t       lane,
    input logic [35:0] entry,
    input logic [35:0] prev,
    input logic [15:0] select,
    input logic [3:0]  nibble,
    input logic        at_limit,
    input logic        tail_depth,
    input logic        force_inherit
  );
    lane_t       next;
    logic        inherit;
    logic        bitmap_format;
    logic [15:0] bitmap;
    leaf_t       carried;
    logic        bad;

    next          = lane;
    bitmap_format = entry[34];
    inherit       = entry[33] | force_inherit;
    bitmap        = entry[32:17];
    carried       = (entry[35] && !inherit) ? leaf_of(prev[33:6]) : lane.dflt;

    // Check parity of the entry and of the default it brings
    bad = ^entry;
    if (entry[35] && !inherit)
      bad = bad | (^prev) | (prev[35:34] != ENTRY_LEAF) | prev[5] | (lane.next_addr == 12'd0);

    if (bad) begin
      next = fail(lane);
    end else if (entry[35]) begin
      if (at_limit || (!bitmap_format && !bitmap[0])) begin
        next = fail(lane);
      end else if (bitmap_format && (bitmap & select) == 16'd0) begin
        next = finish(lane, carried);
      end else begin
        next.dflt = carried;
      end
    end else if (entry[34]) begin
      if (!tail_depth || entry[10:1] != 10'd0) begin
        next = fail(lane);
      end else begin
        next.busy      = 1'b0;
        next.tail      = 1'b1;
        next.sram_addr = entry[33:15];
      end
    end else if (entry[5]) begin
      if (at_limit) next = fail(lane);
      else if (nibble == entry[4:1]) next = finish(lane, leaf_of(entry[33:6]));
      else next = finish(lane, lane.dflt);
    end else begin
      next = finish(lane, leaf_of(entry[33:6]));
    end

    // Point at the child chunk on every visit. The fields are dead once the
    // lane stops walking, and leaving them unmuxed keeps the decode short.
    next.next_addr  = entry[12:1];
    next.next_stage = entry[16:13];
    next.depth      = lane.depth + 7'd4;
    return next;
  endfunction

  // Offset of the child within its chunk, and the tail index taken from the
  // S key bits after the first 64
  function automatic pending_t walk_pending(
    input logic        bitmap_format,
    input logic [15:0] bitmap,
    input logic [3:0]  stride,
    input logic [15:0] tail_key,
    input logic [15:0] runs,
    input logic [15:0] marked_below
  );
    pending_t pending;
    pending.offset = popcount16(bitmap & (bitmap_format ? marked_below : runs));
    pending.index  = tail_key >> (4'd15 - stride);
    return pending;
  endfunction

endpackage

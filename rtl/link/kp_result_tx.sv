// Result link framer

module kp_result_tx
  import kp_pkg::*;
#(
  parameter int BURST_PIECES  = 8,
  parameter int GUARD_WORDS   = 256,
  parameter int REQUEST_WORDS = 256
) (
  input  logic          tx_clk,
  input  logic          tx_rst,
  input  logic          frame_empty,
  input  logic [2:0]    frame_count,
  input  result_t [4:0] frame_results,
  output logic          frame_pop,
  input  logic          link_locked,
  input  logic          link_retrain,
  input  logic [3:0]    key_epoch,
  input  logic          far_request,
  input  logic          host_request,
  output logic [55:0]   tx_word
);

  localparam int PIECE_BITS   = $clog2(BURST_PIECES + 1);
  localparam int QUIET_BITS   = $clog2(GUARD_WORDS + 1);
  localparam int REQUEST_BITS = $clog2(REQUEST_WORDS + 1);

  logic [1:0]              phase;
  logic [215:0]            body;
  logic                    slot_piece, slot_second;
  logic [PIECE_BITS-1:0]   pieces_left;
  logic                    forced, in_burst;
  logic [QUIET_BITS-1:0]   quiet_left;
  logic [REQUEST_BITS-1:0] asked_words;
  logic                    wanted, far_before;
  logic                    piece_due, burst_due, take_piece, take_frame;
  logic                    next_half, next_piece, next_frame, next_pop;
  logic [4:0]              mask;
  logic [204:0]            results;
  logic [3:0]              epoch_next;
  logic                    show_locked;
  logic                    head_empty;
  logic [2:0]              head_count;
  result_t [4:0]           head_results;

  // The sent epoch survives a transmit reset, so that the far end never sees it jump
  /* verilator lint_off PROCASSINIT */
  logic [3:0] sent_epoch = 4'd0;
  /* verilator lint_on PROCASSINIT */

  // Sample the queue head a cycle before it is loaded, to keep the distributed RAM read out of
  // the frame path. The head changes only after a pop, and a pop is only on the last word of a
  // slot, so the sample is always current when it is used.
  always_ff @(posedge tx_clk) begin
    head_empty   <= frame_empty;
    head_count   <= frame_count;
    head_results <= frame_results;
  end

  // Place result 0 highest, with its mask bit lowest
  always_comb
    for (int i = 0; i < 5; i++) begin
      mask[i]                   = (3'(i) < head_count);
      results[204 - 41*i -: 41] = mask[i] ? head_results[i] : '0;
    end

  // Plan the next slot
  // The choice is made on the third word of a slot from the queue state that the head sample
  // takes in the same cycle, and is registered, so the last word only carries flops into the
  // frame load and the FIFO pop. A training piece takes two slots. Outside the burst after a
  // transmit reset, a piece starts only when no frame waits.
  assign piece_due  = slot_piece && !slot_second;
  assign in_burst   = slot_piece || pieces_left != '0;
  assign burst_due  = pieces_left != '0 || wanted;
  assign take_piece = !piece_due && burst_due && (forced || frame_empty);
  assign take_frame = !piece_due && !take_piece;

  always_ff @(posedge tx_clk) begin
    next_half  <= (phase == 2'd2) && piece_due && !tx_rst;
    next_piece <= (phase == 2'd2) && take_piece && !tx_rst;
    next_frame <= (phase == 2'd2) && take_frame && !tx_rst;
    next_pop   <= (phase == 2'd2) && take_frame && !frame_empty && !tx_rst;
  end

  assign frame_pop = next_pop;

  // Step the sent epoch by at most one per frame
  assign epoch_next = (sent_epoch != key_epoch) ? sent_epoch + 4'd1 : sent_epoch;

  // Show lock only once the frames have caught up with the engine's epoch, so that the far end
  // never sends keys under an epoch that the next frame still steps away from
  assign show_locked = link_locked && epoch_next == key_epoch;

  // Load the next slot
  always_ff @(posedge tx_clk) begin
    if (next_frame) begin
      sent_epoch <= epoch_next;
      if (head_empty)
        body <= {5'd0, show_locked, link_retrain, epoch_next, 205'd0};
      else
        body <= {mask, show_locked, link_retrain, epoch_next, results};
    end
  end

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      phase       <= 2'd0;
      slot_piece  <= 1'b1;
      slot_second <= 1'b0;
      pieces_left <= PIECE_BITS'(BURST_PIECES - 1);
      forced      <= 1'b1;
    end else begin
      phase <= phase + 2'd1;
      if (next_half)
        slot_second <= 1'b1;
      if (next_frame)
        slot_piece <= 1'b0;
      if (next_piece) begin
        slot_piece  <= 1'b1;
        slot_second <= 1'b0;
        if (pieces_left == '0)
          pieces_left <= PIECE_BITS'(BURST_PIECES - 1);
        else
          pieces_left <= pieces_left - 1'b1;
        if (pieces_left <= PIECE_BITS'(1))
          forced <= 1'b0;
      end
    end
  end

  // Split the frame CRC over two cycles, in quarters of the body. The start value makes the CRC
  // affine, so an even number of parts combines as their XOR with crc(0).
  logic [31:0] crc_parts, crc_parts_q;
  logic [7:0]  crc_zero, frame_crc;

  for (genvar part = 0; part < 4; part++) begin : g_crc
    localparam logic [215:0] PART_BITS = {162'd0, {54{1'b1}}} << (54 * part);
    kp_link_crc #(.WIDTH(216)) u_part (.data(body & PART_BITS), .crc(crc_parts[8*part +: 8]));
  end

  kp_link_crc #(.WIDTH(216)) u_crc_zero (.data(216'd0), .crc(crc_zero));

  always_ff @(posedge tx_clk) begin
    crc_parts_q <= crc_parts;
    frame_crc   <= crc_parts_q[31:24] ^ crc_parts_q[23:16] ^ crc_parts_q[15:8] ^ crc_parts_q[7:0] ^ crc_zero;
  end

  // Training requests
  // The far end's request counts on its rising edge, outside a burst and its guard. A key
  // receiver that has asked for REQUEST_WORDS words without an answer gets a burst as well,
  // because the far end may be unable to read this link's retrain bit. A request that arrives
  // while a piece starts a new burst is taken by that burst.
  always_ff @(posedge tx_clk) begin
    far_before <= far_request;
    if (tx_rst) begin
      quiet_left  <= QUIET_BITS'(GUARD_WORDS);
      asked_words <= '0;
      wanted      <= 1'b0;
    end else begin
      if (in_burst)
        quiet_left <= QUIET_BITS'(GUARD_WORDS);
      else if (quiet_left != '0)
        quiet_left <= quiet_left - 1'b1;

      if (!link_retrain)
        asked_words <= '0;
      else if (!in_burst)
        asked_words <= (asked_words == REQUEST_BITS'(REQUEST_WORDS)) ? '0 : asked_words + 1'b1;

      if (next_piece && pieces_left == '0)
        wanted <= 1'b0;
      else if ((far_request && !far_before && quiet_left == '0) || host_request
               || asked_words == REQUEST_BITS'(REQUEST_WORDS))
        wanted <= 1'b1;
    end
  end

  // Drive the word
  always_ff @(posedge tx_clk) begin
    if (tx_rst)
      tx_word <= '0;
    else if (slot_piece)
      tx_word <= (!slot_second && phase == 2'd0) ? '1 : '0;
    else begin
      case (phase)
        2'd0:    tx_word <= body[215:160];
        2'd1:    tx_word <= body[159:104];
        2'd2:    tx_word <= body[103:48];
        default: tx_word <= {body[47:0], frame_crc};
      endcase
    end
  end

endmodule

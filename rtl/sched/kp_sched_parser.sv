// Key request parser

module kp_sched_parser
  import kp_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       rx_valid,
  input  logic [3:0][71:0] rx_word,
  output logic [3:0]       rx_take,
  input  logic             rx_flush,
  output logic [2:0]       req_count,
  output lane_t            req0,
  output lane_t            req1,
  input  logic [1:0]       req_pop,
  output logic [2:0]       rejects,
  output logic [1:0]       v4_accepted,
  output logic [1:0]       v6_accepted
);

  localparam int BUFFER_DEPTH = 4;

  typedef struct packed {
    logic         v6;
    logic [11:0]  tag;
    logic [127:0] key;
  } request_t;

  request_t    buffer [BUFFER_DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        have_first;
  logic [11:0] first_tag;
  logic [57:0] first_key;

  logic [3:0]  word_end;
  logic [3:0]  word_v4;
  logic [3:0]  word_v6;
  logic [3:0]  word_reject;
  request_t [3:0] word_request;
  logic [1:0]  room;
  logic [3:0]  take;
  logic        end0_valid;
  logic        end1_valid;
  logic [1:0]  end0_at;
  logic [1:0]  end1_at;
  logic        emit0_valid;
  logic        emit1_valid;
  request_t    emit0;
  request_t    emit1;
  logic [1:0]  emit_count;
  logic        next_have_first;
  logic [11:0] next_first_tag;
  logic [57:0] next_first_key;

  // Decode each word against the word before it. Only a request's last word
  // (an IPv4 word, or a second word right behind its first) ends a request.
  logic [3:0]       after_first;
  logic [3:0][11:0] before_tag;
  logic [3:0][57:0] before_key;

  assign after_first[0] = have_first & ~rx_flush;
  assign before_tag[0]  = first_tag;
  assign before_key[0]  = first_key;

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic [71:0] word;

    assign word = rx_word[i];

    if (i > 0) begin : g_before
      assign after_first[i] = rx_word[i-1][71:70] == KW_V6_FIRST;
      assign before_tag[i]  = rx_word[i-1][69:58];
      assign before_key[i]  = rx_word[i-1][57:0];
    end

    assign word_reject[i] = word[71:70] == KW_IDLE;
    assign word_v6[i]     = word[71:70] == KW_V6_SECOND && after_first[i];
    assign word_v4[i]     = word[71:70] == KW_V4;
    assign word_end[i]    = word_v4[i] || word_v6[i];

    assign word_request[i].v6  = word_v6[i];
    assign word_request[i].tag = word_v6[i] ? before_tag[i] : word[69:58];
    assign word_request[i].key = word_v6[i] ? {before_key[i], word[69:0]} : {word[57:26], 96'd0};
  end

  // Find the first two requests that end in the words on offer. The choice
  // does not depend on the buffer count, which only gates the writes, to keep
  // the count off the request data path.
  always_comb begin
    end0_valid = 1'b0;
    end1_valid = 1'b0;
    end0_at    = 2'd0;
    end1_at    = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (rx_valid[i] && word_end[i]) begin
        if (!end0_valid) begin
          end0_valid = 1'b1;
          end0_at    = 2'(i);
        end else if (!end1_valid) begin
          end1_valid = 1'b1;
          end1_at    = 2'(i);
        end
      end
    end
  end

  assign emit0 = word_request[end0_at];
  assign emit1 = word_request[end1_at];

  // Take words up to the end of as many requests as the buffer has room
  // for, two at most. A first word at the end of the take is held. The take
  // is a mask in read order, and a word is taken while fewer requests than
  // the room end before it.
  assign room = (count <= 3'(BUFFER_DEPTH - 2)) ? 2'd2 : 2'(3'(BUFFER_DEPTH) - count);

  always_comb begin
    logic [1:0] ends_before;

    emit0_valid = end0_valid & (room != 2'd0);
    emit1_valid = end1_valid & (room == 2'd2);
    ends_before = 2'd0;
    for (int i = 0; i < 4; i++) begin
      take[i] = rx_valid[i] && ends_before < room;
      if (word_end[i] && ends_before != 2'd2)
        ends_before = ends_before + 2'd1;
    end
    emit_count = 2'(emit0_valid) + 2'(emit1_valid);

    rejects = 3'd0;
    for (int i = 0; i < 4; i++) rejects = rejects + 3'(take[i] && word_reject[i]);
    v6_accepted = 2'(emit0_valid & emit0.v6) + 2'(emit1_valid & emit1.v6);
    v4_accepted = emit_count - v6_accepted;
  end

  assign rx_take = take;

  // Hold the last taken word when it is a first word
  logic [71:0] last_word;

  always_comb begin
    case (take)
      4'b0001: last_word = rx_word[0];
      4'b0011: last_word = rx_word[1];
      4'b0111: last_word = rx_word[2];
      default: last_word = rx_word[3];
    endcase

    next_have_first = have_first & ~rx_flush;
    next_first_tag  = first_tag;
    next_first_key  = first_key;
    if (take[0]) begin
      next_have_first = last_word[71:70] == KW_V6_FIRST;
      next_first_tag  = last_word[69:58];
      next_first_key  = last_word[57:0];
    end
  end

  // Write new requests behind the issued ones
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      have_first    <= 1'b0;
      first_tag     <= '0;
      first_key     <= '0;
    end else begin
      read_pointer  <= read_pointer + req_pop;
      write_pointer <= write_pointer + emit_count;
      count         <= count - 3'(req_pop) + 3'(emit_count);
      have_first    <= next_have_first;
      first_tag     <= next_first_tag;
      first_key     <= next_first_key;
    end
  end

  // Write the free places whether or not a request ends there, so that the
  // enables come from the count alone. An empty place is written again with
  // the next request, because the write pointer moves only over requests.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (write_pointer == 2'(i)) begin
        if (room != 2'd0) buffer[i] <= emit0;
      end else if (write_pointer + 2'd1 == 2'(i)) begin
        if (room == 2'd2) buffer[i] <= emit1;
      end
    end
  end

  // Present the two oldest requests as lane slots
  function automatic lane_t slot(input request_t request);
    lane_t lane;

    lane     = '0;
    lane.op  = OP_V4;
    if (request.v6) lane.op = OP_V6;
    lane.tag = request.tag;
    lane.key = request.key;
    return lane;
  endfunction

  assign req_count = count;
  assign req0      = slot(buffer[read_pointer]);
  assign req1      = slot(buffer[read_pointer + 2'd1]);

endmodule

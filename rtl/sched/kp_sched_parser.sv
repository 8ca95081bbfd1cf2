// Key request parser

module kp_sched_parser
  import kp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  rx_avail,
  input  logic [71:0] rx_word0,
  input  logic [71:0] rx_word1,
  output logic [1:0]  rx_pop,
  input  logic        rx_flush,
  output logic [2:0]  req_count,
  output lane_t       req0,
  output lane_t       req1,
  input  logic [1:0]  req_pop,
  output logic [1:0]  rejects,
  output logic [1:0]  v4_accepted,
  output logic        v6_accepted
);

  localparam int BUFFER_DEPTH = 4;

  typedef struct packed {
    logic         v6;
    logic [11:0]  tag;
    logic [127:0] key;
  } request_t;

  typedef struct packed {
    logic        have_first;
    logic [11:0] first_tag;
    logic [57:0] first_key;
    logic        emit;
    request_t    request;
    logic        reject;
    logic        v4;
    logic        v6;
  } step_t;

  request_t    buffer [BUFFER_DEPTH];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        have_first;
  logic [11:0] first_tag;
  logic [57:0] first_key;

  logic [1:0]  take;
  step_t       step0;
  step_t       step1;
  logic        next_have_first;
  logic [11:0] next_first_tag;
  logic [57:0] next_first_key;
  logic        emit0_valid;
  logic        emit1_valid;
  request_t    emit0;
  request_t    emit1;
  logic [1:0]  emit_count;

  // Decode one word against the held first word
  function automatic step_t decode(input logic [71:0] word, input logic have,
                                   input logic [11:0] tag, input logic [57:0] high);
    step_t step;

    step           = '0;
    step.first_tag = tag;
    step.first_key = high;
    unique case (word[71:70])
      KW_IDLE: begin
        step.reject = 1'b1;
      end

      KW_V4: begin
        step.emit        = 1'b1;
        step.v4          = 1'b1;
        step.request.tag = word[69:58];
        step.request.key = {word[57:26], 96'd0};
      end

      KW_V6_FIRST: begin
        step.have_first = 1'b1;
        step.first_tag  = word[69:58];
        step.first_key  = word[57:0];
      end

      KW_V6_SECOND: begin
        step.emit        = have;
        step.v6          = have;
        step.request.v6  = 1'b1;
        step.request.tag = tag;
        step.request.key = {high, word[69:0]};
      end
    endcase
    return step;
  endfunction

  // Take words only when two requests fit
  always_comb begin
    take = 2'd0;
    if (count <= 3'(BUFFER_DEPTH - 2)) begin
      take = (rx_avail >= 2'd2) ? 2'd2 : rx_avail;
    end
  end

  assign rx_pop = take;

  // Decode the taken words in order
  assign step0 = decode(rx_word0, have_first & ~rx_flush, first_tag, first_key);
  assign step1 = decode(rx_word1, step0.have_first, step0.first_tag, step0.first_key);

  always_comb begin
    next_have_first = have_first & ~rx_flush;
    next_first_tag  = first_tag;
    next_first_key  = first_key;
    if (take == 2'd2) begin
      next_have_first = step1.have_first;
      next_first_tag  = step1.first_tag;
      next_first_key  = step1.first_key;
    end else if (take == 2'd1) begin
      next_have_first = step0.have_first;
      next_first_tag  = step0.first_tag;
      next_first_key  = step0.first_key;
    end

    emit0_valid = (take != 2'd0) & step0.emit;
    emit1_valid = (take == 2'd2) & step1.emit;
    emit0       = emit0_valid ? step0.request : step1.request;
    emit1       = step1.request;
    emit_count  = 2'(emit0_valid) + 2'(emit1_valid);

    rejects     = 2'((take != 2'd0) & step0.reject) + 2'((take == 2'd2) & step1.reject);
    v4_accepted = 2'((take != 2'd0) & step0.v4) + 2'((take == 2'd2) & step1.v4);
    v6_accepted = ((take != 2'd0) & step0.v6) | ((take == 2'd2) & step1.v6);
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (emit_count != 2'd0 && write_pointer == 2'(i)) begin
        buffer[i] <= emit0;
      end else if (emit_count == 2'd2 && write_pointer + 2'd1 == 2'(i)) begin
        buffer[i] <= emit1;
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

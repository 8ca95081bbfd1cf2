// Result link framer

module kp_result_tx
  import kp_pkg::*;
(
  input  logic          tx_clk,
  input  logic          tx_rst,
  input  logic          frame_empty,
  input  logic [2:0]    frame_count,
  input  result_t [4:0] frame_results,
  output logic          frame_pop,
  input  logic          link_locked,
  input  logic          link_retrain,
  input  logic [3:0]    key_epoch,
  input  logic          train_request,
  output logic [55:0]   tx_word
);

  localparam int TRAINING_WORDS = 512;

  logic [1:0]   phase;
  logic [215:0] body;
  logic [9:0]   training_left;
  logic         training_wanted;
  logic [4:0]   mask;
  logic [204:0] results;

  // Place result 0 highest, with its mask bit lowest
  always_comb
    for (int i = 0; i < 5; i++) begin
      mask[i]                   = (3'(i) < frame_count);
      results[204 - 41*i -: 41] = mask[i] ? frame_results[i] : '0;
    end

  // Load a frame, or an idle frame, on the last word of the previous one. Frames that arrive
  // during a training burst are taken and thrown away so that the FIFO cannot back up.
  assign frame_pop = (phase == 2'd3) && !frame_empty;

  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      phase <= 2'd0;
      body  <= '0;
    end else begin
      phase <= phase + 2'd1;
      if (phase == 2'd3) begin
        if (frame_empty)
          body <= {5'd0, link_locked, link_retrain, key_epoch, 205'd0};
        else
          body <= {mask, link_locked, link_retrain, key_epoch, results};
      end
    end
  end

  // Split the frame CRC over two cycles. The start value makes the CRC affine, so the two
  // halves combine as crc(high) ^ crc(low) ^ crc(0).
  logic [7:0] crc_high, crc_low, crc_zero, crc_high_q, crc_low_q, frame_crc;

  kp_link_crc #(.WIDTH(216)) u_crc_high (.data({body[215:108], 108'd0}), .crc(crc_high));
  kp_link_crc #(.WIDTH(216)) u_crc_low  (.data({108'd0, body[107:0]}),  .crc(crc_low));
  kp_link_crc #(.WIDTH(216)) u_crc_zero (.data(216'd0),                 .crc(crc_zero));

  always_ff @(posedge tx_clk) begin
    crc_high_q <= crc_high;
    crc_low_q  <= crc_low;
    frame_crc  <= crc_high_q ^ crc_low_q ^ crc_zero;
  end

  // Training bursts start on a frame boundary and last a whole number of frames
  always_ff @(posedge tx_clk) begin
    if (tx_rst) begin
      training_left   <= 10'(TRAINING_WORDS);
      training_wanted <= 1'b0;
    end else begin
      if (train_request && training_left == 10'd0)
        training_wanted <= 1'b1;
      if (training_left != 10'd0)
        training_left <= training_left - 10'd1;
      else if (phase == 2'd3 && (training_wanted || train_request)) begin
        training_left   <= 10'(TRAINING_WORDS);
        training_wanted <= 1'b0;
      end
    end
  end

  // Drive the word
  always_ff @(posedge tx_clk) begin
    if (tx_rst)
      tx_word <= '0;
    else if (training_left != 10'd0)
      tx_word <= (training_left[2:0] == 3'd0) ? '1 : '0;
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

// Testbench constants and functions

`timescale 1ps / 1ps

package tb_pkg;

  // register word addresses
  localparam logic [15:0] REG_ID                = 16'h000;
  localparam logic [15:0] REG_VERSION           = 16'h001;
  localparam logic [15:0] REG_CONTROL           = 16'h002;
  localparam logic [15:0] REG_STATUS            = 16'h003;
  localparam logic [15:0] REG_RESET_FLAGS       = 16'h004;
  localparam logic [15:0] REG_TW_ACCEPTED       = 16'h005;
  localparam logic [15:0] REG_TW_APPLIED        = 16'h006;
  localparam logic [15:0] REG_TW_SPACE          = 16'h007;
  localparam logic [15:0] REG_FENCE_DONE        = 16'h008;
  localparam logic [15:0] REG_KEY_EPOCH         = 16'h009;
  localparam logic [15:0] REG_IRQ_STATUS        = 16'h00A;
  localparam logic [15:0] REG_SOFT_RESET        = 16'h00B;
  localparam logic [15:0] REG_SCRUB_SRAM_WORDS  = 16'h00C;
  localparam logic [15:0] REG_CNT_KEYS_V4       = 16'h010;
  localparam logic [15:0] REG_CNT_KEYS_V6       = 16'h011;
  localparam logic [15:0] REG_CNT_RESULTS       = 16'h012;
  localparam logic [15:0] REG_CNT_DROPPED       = 16'h013;
  localparam logic [15:0] REG_CNT_CRC_ERRORS    = 16'h014;
  localparam logic [15:0] REG_CNT_LOCK_LOSSES   = 16'h015;
  localparam logic [15:0] REG_CNT_PARITY        = 16'h016;
  localparam logic [15:0] REG_CNT_ECC_CORRECTED = 16'h017;
  localparam logic [15:0] REG_CNT_ECC_FATAL     = 16'h018;
  localparam logic [15:0] REG_CNT_SCRUB_PASSES  = 16'h019;
  localparam logic [15:0] REG_CNT_NO_ROUTE      = 16'h01A;
  localparam logic [15:0] REG_ERRLOG_COUNT      = 16'h020;
  localparam logic [15:0] REG_ERRLOG_POP        = 16'h021;
  localparam logic [15:0] REG_ERRLOG_LOST       = 16'h022;
  localparam logic [15:0] REG_CAP_STAGES        = 16'h030;
  localparam logic [15:0] REG_CAP_STAGE_ENTRIES = 16'h031;
  localparam logic [15:0] REG_CAP_DIRECT        = 16'h032;
  localparam logic [15:0] REG_CAP_SRAM_WORDS    = 16'h033;
  localparam logic [15:0] REG_CAP_TW_QUEUE      = 16'h034;
  localparam logic [15:0] REG_TW_PORT           = 16'h100;

  localparam logic [31:0] ID_VALUE = 32'h4B504C4D;

  // reset domain bits of RESET_FLAGS and SOFT_RESET
  localparam int DOM_REG  = 0;
  localparam int DOM_ENG  = 1;
  localparam int DOM_SRAM = 2;
  localparam int DOM_RX   = 3;
  localparam int DOM_TX   = 4;
  localparam int FLAG_TW_OVERFLOW = 8;

  // key word types
  localparam logic [1:0] TYPE_IDLE      = 2'b00;
  localparam logic [1:0] TYPE_V4        = 2'b01;
  localparam logic [1:0] TYPE_V6_FIRST  = 2'b10;
  localparam logic [1:0] TYPE_V6_SECOND = 2'b11;

  // result status
  localparam logic [1:0] STATUS_MATCH    = 2'd0;
  localparam logic [1:0] STATUS_NO_ROUTE = 2'd1;
  localparam logic [1:0] STATUS_DROPPED  = 2'd2;
  localparam logic [1:0] STATUS_ERROR    = 2'd3;

  // link timing in ps
  localparam real BIT_PS          = 1.0e12 / 480.0e6;
  localparam real KEY_WORD_PS     = 4.0 * BIT_PS;
  localparam real ANSWER_LIMIT_PS = 3.0e6;
  localparam real RELOCK_LIMIT_PS = 10.0e6;
  localparam real TRANSIT_PS      = 200.0e3;
  localparam int  TRAINING_WORDS  = 128;
  localparam int  RETRAIN_HOLDOFF_WORDS = 256;
  localparam int  RESULT_PIECE_WORDS    = 8;

  // key lane faults
  localparam int FAULT_NONE   = 0;
  localparam int FAULT_STUCK0 = 1;
  localparam int FAULT_STUCK1 = 2;
  localparam int FAULT_INVERT = 3;

  // CRC-8, x^8 + x^2 + x + 1, init FF, MSB first, over the low count bits
  function automatic logic [7:0] crc8(input logic [215:0] bits, input int count);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[7] ^ bits[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic logic [7:0] key_crc(input logic [79:0] word);
    return crc8({144'd0, word[79:8]}, 72);
  endfunction

  function automatic logic [7:0] frame_crc(input logic [223:0] frame);
    return crc8(frame[223:8], 216);
  endfunction

  function automatic logic [79:0] seal_key_word(input logic [79:0] word);
    return {word[79:8], key_crc(word)};
  endfunction

  function automatic logic [79:0] idle_word(input logic retrain);
    logic [79:0] word;
    word = '0;
    word[8] = retrain;
    return seal_key_word(word);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

endpackage

// IDDRX2F simulation model

// Behavioural model for simulation only. It drives clocks with blocking
// assignments and ignores the settings that a simulation does not need.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

`timescale 1ps / 1ps

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  D,
    input  SCLK,
    input  ECLK,
    input  RST,
    input  ALIGNWD,
    output reg Q3,
    output reg Q2,
    output reg Q1,
    output reg Q0
);

  reg [3:0] shift = 4'd0;
  reg       second_half = 1'b0;

  initial {Q0, Q1, Q2, Q3} = 4'd0;

  // SCLK only changes on a rising ECLK edge, so read it on the falling edge.
  always @(negedge ECLK) begin
    shift = {shift[2:0], D};
    second_half = !SCLK;
  end

  // Q0 is the oldest bit of the word.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'd0;
    end else begin
      shift = {shift[2:0], D};
      if (second_half) {Q0, Q1, Q2, Q3} <= shift;
    end
  end

endmodule

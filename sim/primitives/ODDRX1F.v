// ODDRX1F simulation model

// Behavioural model for simulation only. It drives clocks with blocking
// assignments and ignores the settings that a simulation does not need.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

`timescale 1ps / 1ps

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

  reg first = 1'b0;
  reg second = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end
  end

  assign Q = SCLK ? first : second;

endmodule

// CLKDIVF simulation model

// Behavioural model for simulation only. It drives clocks with blocking
// assignments and ignores the settings that a simulation does not need.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

`timescale 1ps / 1ps

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  CLKI,
    input  RST,
    input  ALIGNWD,
    output reg CDIVX
);

  integer count = 0;
  reg     align_seen = 1'b0;

  initial CDIVX = 1'b0;

  // Toggle with a blocking assignment, so that every process clocked by
  // CDIVX sees the data of the IOLOGIC models from before the edge.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      count = 0;
      CDIVX = 1'b0;
    end else if (ALIGNWD && !align_seen) begin
      align_seen = 1'b1;
    end else begin
      if (!ALIGNWD) align_seen = 1'b0;
      count = count + 1;
      if (DIV == "2.0" && count >= 1 || DIV == "3.5" && count >= 2 || DIV == "4.0" && count >= 2) begin
        count = 0;
        CDIVX = ~CDIVX;
      end
    end
  end

endmodule

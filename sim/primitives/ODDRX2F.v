// ODDRX2F simulation model

// Behavioural model for simulation only. It drives clocks with blocking
// assignments and ignores the settings that a simulation does not need.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

`timescale 1ps / 1ps

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  SCLK,
    input  ECLK,
    input  RST,
    input  D3,
    input  D2,
    input  D1,
    input  D0,
    output reg Q
);

  reg [3:0] next_word = 4'd0;
  reg [3:0] word = 4'd0;
  reg       second_half = 1'b0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) next_word <= 4'd0;
    else next_word <= {D0, D1, D2, D3};
  end

  // D0 leaves first, on the rising ECLK edge that starts an SCLK cycle.
  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      word = 4'd0;
      Q = 1'b0;
    end else if (second_half) begin
      word = next_word;
      Q = word[3];
    end else begin
      Q = word[1];
    end
  end

  always @(negedge ECLK) begin
    second_half = !SCLK;
    Q = second_half ? word[0] : word[2];
  end

endmodule

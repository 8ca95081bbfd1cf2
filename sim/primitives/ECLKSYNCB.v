// ECLKSYNCB simulation model

// Behavioural model for simulation only. It drives clocks with blocking
// assignments and ignores the settings that a simulation does not need.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

`timescale 1ps / 1ps

module ECLKSYNCB (
    input  ECLKI,
    input  STOP,
    output ECLKO
);

  // Take STOP while the clock is low so that no runt pulse leaves.
  reg stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule

// Local copy of a domain reset

module kp_reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst
);

  // Keep every copy, because a merged copy drives its units across the die
  // again. The copy has no asynchronous set on purpose: a set from the
  // reset request would pack the flop into the slice of the synchronizer, far
  // from the unit. A unit therefore sees its reset one cycle after the
  // synchronizer, also when the reset is asserted.
  (* keep *)
  always_ff @(posedge clk) rst <= rst_in;

endmodule

// Toggle pulse synchronizer

module kp_pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,   // pulses closer than 3 dst_clk cycles can be lost
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle is never reset, because clearing it would look like a pulse to the other side.
  // It takes its start value from configuration instead, hence the waiver.
  /* verilator lint_off PROCASSINIT */
  logic toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic seen;
  logic level;

  // Flip on each source pulse
  always_ff @(posedge src_clk)
    if (src_pulse && !src_rst)
      toggle <= ~toggle;

  kp_sync #(.WIDTH(1), .STAGES(2)) u_sync (.clk(dst_clk), .d(toggle), .q(level));

  // Detect a change of level
  always_ff @(posedge dst_clk) begin
    seen <= level;
    if (dst_rst)
      dst_pulse <= 1'b0;
    else
      dst_pulse <= level != seen;
  end

endmodule

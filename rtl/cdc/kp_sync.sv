// Level synchronizer

module kp_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep the chain free of reset and logic so that each flop has a full cycle to settle.
  (* keep, async_reg = "true" *) logic [STAGES-1:0][WIDTH-1:0] chain;

  always_ff @(posedge clk) begin
    chain[0] <= d;
    for (int i = 1; i < STAGES; i++)
      chain[i] <= chain[i-1];
  end

  assign q = chain[STAGES-1];

endmodule

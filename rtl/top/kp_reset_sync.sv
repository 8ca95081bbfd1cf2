// Reset synchronizer

module kp_reset_sync (
  input  logic clk,
  input  logic hold,
  output logic rst
);

  logic [2:0] stages;

  // assert at once, release on the third clock edge
  always_ff @(posedge clk or posedge hold) begin
    if (hold) stages <= 3'b111;
    else      stages <= {stages[1:0], 1'b0};
  end

  assign rst = stages[2];

endmodule

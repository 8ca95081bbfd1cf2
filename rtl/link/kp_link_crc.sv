// Link CRC-8

module kp_link_crc #(
  parameter int WIDTH = 72
) (
  input  logic [WIDTH-1:0] data,
  output logic [7:0]       crc
);

  // Shift in from the highest bit, polynomial x^8 + x^2 + x + 1
  function automatic logic [7:0] serial(input logic [WIDTH-1:0] bits, input logic [7:0] start);
    logic [7:0] value;
    logic       feedback;
    value = start;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = value[7] ^ bits[i];
      value    = {value[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return value;
  endfunction

  // Find which data bits reach a CRC bit, so that each bit becomes one balanced XOR tree
  function automatic logic [WIDTH-1:0] taps(input logic [2:0] j);
    logic [WIDTH-1:0] result;
    logic [7:0]       column;
    for (int i = 0; i < WIDTH; i++) begin
      column    = serial(WIDTH'(1) << i, 8'h00);
      result[i] = column[j];
    end
    return result;
  endfunction

  localparam logic [7:0] START = serial('0, 8'hFF);

  for (genvar j = 0; j < 8; j++) begin : g_bit
    localparam logic [WIDTH-1:0] TAPS = taps(3'(j));
    assign crc[j] = ^(data & TAPS) ^ START[j];
  end

endmodule

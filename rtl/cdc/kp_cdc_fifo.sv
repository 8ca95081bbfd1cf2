// Dual-clock FIFO

module kp_cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  output logic                  wr_ready,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [DEPTH_LOG2:0]   wr_free,
  input  logic                  rd_clk,
  input  logic                  rd_rst,
  output logic                  rd_ready,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty,
  output logic                  rd_reset_seen
);

  localparam int DEPTH    = 1 << DEPTH_LOG2;
  localparam int PTR_BITS = DEPTH_LOG2 + 1;

  typedef enum logic [1:0] {
    W_READY, W_REQUEST, W_CLEAR, W_RELEASE
  } write_state_e;

  typedef enum logic [1:0] {
    R_READY, R_BUSY, R_ACK
  } read_state_e;

  function automatic logic [PTR_BITS-1:0] to_gray(input logic [PTR_BITS-1:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  function automatic logic [PTR_BITS-1:0] to_binary(input logic [PTR_BITS-1:0] gray);
    logic [PTR_BITS-1:0] bin;
    bin[PTR_BITS-1] = gray[PTR_BITS-1];
    for (int i = PTR_BITS - 2; i >= 0; i--)
      bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  // Storage
  // The read is asynchronous for fall-through, so keep the memory out of block RAM, where
  // Yosys would move a register from the reader into the block's output.
  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

  // Handshake and pointer crossings
  write_state_e          write_state;
  read_state_e           read_state;
  logic                  request, request_seen;
  logic                  busy, busy_seen;
  logic                  ack, ack_seen;
  logic                  reset_pending;
  logic [PTR_BITS-1:0]   wr_bin, wr_gray, wr_gray_seen;
  logic [PTR_BITS-1:0]   rd_gray, rd_gray_seen;
  logic [DEPTH_LOG2-1:0] rd_addr;

  kp_sync #(.WIDTH(1))        u_request_sync (.clk(rd_clk), .d(request),      .q(request_seen));
  kp_sync #(.WIDTH(2))        u_reader_sync  (.clk(wr_clk), .d({busy, ack}),  .q({busy_seen, ack_seen}));
  kp_sync #(.WIDTH(PTR_BITS)) u_wr_ptr_sync  (.clk(rd_clk), .d(wr_gray),      .q(wr_gray_seen));
  kp_sync #(.WIDTH(PTR_BITS)) u_rd_ptr_sync  (.clk(wr_clk), .d(rd_gray),      .q(rd_gray_seen));

  // Write side

  logic [PTR_BITS-1:0] wr_bin_next, wr_gray_next, wr_step, wr_gray_step, rd_gray_full;
  logic [PTR_BITS-1:0] wr_used;
  logic [PTR_BITS-1:0] rd_bin_seen;
  logic                full_flag;
  logic                wr_push;

  assign wr_ready     = (write_state == W_READY) && !wr_rst;
  assign wr_full      = !wr_ready || full_flag;
  assign wr_free      = wr_ready ? PTR_BITS'(DEPTH) - wr_used : '0;
  assign wr_push      = wr_en && !wr_full;
  assign wr_bin_next  = wr_push ? wr_step : wr_bin;
  assign wr_gray_next = wr_push ? wr_gray_step : wr_gray;
  assign rd_gray_full = {~rd_gray_seen[PTR_BITS-1 -: 2], rd_gray_seen[PTR_BITS-3:0]};
  assign request      = (write_state == W_REQUEST) || (write_state == W_CLEAR);

  // The request and acknowledge form a four-phase handshake. The request only rises while the
  // acknowledge is seen low and only falls after it is seen high, so neither side can act on a
  // stale level from the previous round.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      if (ack_seen && write_state == W_RELEASE)
        reset_pending <= 1'b1;
      else begin
        write_state   <= W_REQUEST;
        reset_pending <= 1'b0;
      end
    end else begin
      case (write_state)
        W_READY:
          if (busy_seen)
            write_state <= W_REQUEST;
        W_REQUEST:
          if (ack_seen)
            write_state <= W_CLEAR;
        W_CLEAR:
          write_state <= W_RELEASE;
        default:
          if (!ack_seen) begin
            if (reset_pending || busy_seen)
              write_state <= W_REQUEST;
            else
              write_state <= W_READY;
            reset_pending <= 1'b0;
          end
      endcase
    end
  end

  // Decode the read pointer a cycle before it is used, to keep the Gray decode off the count
  always_ff @(posedge wr_clk)
    rd_bin_seen <= to_binary(rd_gray_seen);

  // Clear the write pointer once the reader has stopped. It is cleared a cycle before the
  // request falls so that the reader never sees the falling request ahead of the new pointer.
  // Full lags the read pointer by a cycle and used by two, which only makes them cautious. The pointer
  // after the next push is kept ready in both codes so that a push costs no adder.
  always_ff @(posedge wr_clk) begin
    if (write_state == W_REQUEST && ack_seen && !wr_rst) begin
      wr_bin       <= '0;
      wr_gray      <= '0;
      wr_step      <= PTR_BITS'(1);
      wr_gray_step <= to_gray(PTR_BITS'(1));
      full_flag    <= 1'b0;
      wr_used      <= '0;
    end else begin
      wr_bin    <= wr_bin_next;
      wr_gray   <= wr_gray_next;
      full_flag <= wr_push ? (wr_gray_step == rd_gray_full) : (wr_gray == rd_gray_full);
      wr_used   <= wr_bin_next - rd_bin_seen;
      if (wr_push) begin
        wr_step      <= wr_step + 1'b1;
        wr_gray_step <= to_gray(wr_step + 1'b1);
      end
    end
  end

  // Write the storage
  // The write enable leaves out the reset and handshake state to keep it short. A word written
  // while the side is not ready lands in the slot after the last published one, which the reader
  // never reads before a later push overwrites it.
  always_ff @(posedge wr_clk)
    if (wr_en && !full_flag)
      mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

  // Read side

  logic [PTR_BITS-1:0] rd_step, rd_gray_step;
  logic                empty_flag;
  logic                rd_pop;

  assign rd_ready    = (read_state == R_READY) && !rd_rst;
  assign rd_empty    = !rd_ready || empty_flag;
  assign rd_pop      = rd_en && !rd_empty;
  assign rd_data     = mem[rd_addr];
  assign busy        = (read_state == R_BUSY);
  assign ack         = (read_state == R_ACK);

  always_ff @(posedge rd_clk) begin
    rd_reset_seen <= 1'b0;
    if (rd_rst) begin
      if (request_seen)
        read_state <= R_ACK;
      else if (read_state != R_ACK)
        read_state <= R_BUSY;
    end else begin
      case (read_state)
        R_READY:
          if (request_seen)
            read_state <= R_ACK;
        R_BUSY:
          if (request_seen)
            read_state <= R_ACK;
        default:
          if (!request_seen) begin
            read_state    <= R_READY;
            rd_reset_seen <= 1'b1;
          end
      endcase
    end
  end

  // Hold the read pointer clear while acknowledging. Empty lags the write pointer by a cycle.
  always_ff @(posedge rd_clk) begin
    if (read_state == R_ACK) begin
      rd_addr      <= '0;
      rd_gray      <= '0;
      rd_step      <= PTR_BITS'(1);
      rd_gray_step <= to_gray(PTR_BITS'(1));
      empty_flag   <= 1'b1;
    end else begin
      empty_flag <= rd_pop ? (rd_gray_step == wr_gray_seen) : (rd_gray == wr_gray_seen);
      if (rd_pop) begin
        rd_addr      <= rd_step[DEPTH_LOG2-1:0];
        rd_gray      <= rd_gray_step;
        rd_step      <= rd_step + 1'b1;
        rd_gray_step <= to_gray(rd_step + 1'b1);
      end
    end
  end

endmodule

// Result assembly and transmitter

module kp_result_asm
  import kp_pkg::*;
#(
  parameter int FRAME_DEPTH_LOG2 = 6,
  parameter int BURST_PIECES     = 8
) (
  input  logic                eng_clk,
  input  logic                eng_rst,
  input  result_event_t [1:0] lane_result,
  input  result_event_t [1:0] sram_result,
  input  logic [3:0]          cur_epoch,
  output logic [2:0]          left_gen0,
  output logic [2:0]          left_gen1,
  output logic                tx_ready_out,
  input  logic                tx_clk,
  input  logic                tx_rst,
  input  logic                keys_open,
  input  logic                retrain_req,
  input  logic                result_retrain_pulse,
  input  logic                train_request_reg,
  input  logic                reg_clk,
  output logic [55:0]         tx_word,
  output logic [31:0]         result_count,
  output logic [31:0]         dropped_count,
  output logic [31:0]         no_route_count,
  output logic                tx_reset_seen
);

  localparam int FRAME_BITS       = 3 + 5 * $bits(result_t);

  // Pack results on the engine side

  logic                      frame_ready, frame_push, frame_full, write_empty;
  logic [2:0]                push_count;
  result_t [4:0]             push_results;
  logic [FRAME_DEPTH_LOG2:0] frame_free;

  // Register the empty flag to keep the packer's flush decision short
  always_ff @(posedge eng_clk)
    write_empty <= (frame_free == (FRAME_DEPTH_LOG2 + 1)'(1 << FRAME_DEPTH_LOG2));

  kp_result_packer u_packer (
    .eng_clk, .eng_rst,
    .events         ({sram_result, lane_result}),
    .cur_epoch,
    .left_gen0, .left_gen1,
    .frame_ready,
    .frame_empty    (write_empty),
    .frame_push,
    .frame_count    (push_count),
    .frame_results  (push_results),
    .result_count, .dropped_count, .no_route_count
  );

  // Cross to the transmit clock

  logic                  pop, read_empty;
  logic [FRAME_BITS-1:0] read_frame;

  /* verilator lint_off PINCONNECTEMPTY */
  kp_cdc_fifo #(.WIDTH(FRAME_BITS), .DEPTH_LOG2(FRAME_DEPTH_LOG2)) u_frames (
    .wr_clk        (eng_clk),
    .wr_rst        (eng_rst),
    .wr_ready      (frame_ready),
    .wr_en         (frame_push),
    .wr_data       ({push_count, push_results}),
    .wr_full       (frame_full),
    .wr_free       (frame_free),
    .rd_clk        (tx_clk),
    .rd_rst        (tx_rst),
    .rd_ready      (),
    .rd_en         (pop),
    .rd_data       (read_frame),
    .rd_empty      (read_empty),
    .rd_reset_seen ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign tx_ready_out = frame_ready;

  // Report lost results
  // The frame queue comes out of a transmit reset empty, and a frame that finds it full is
  // lost. Either way the engine must move to a new key epoch. The end of an engine reset is
  // not reported, because the engine moves on by itself then.

  logic ready_before, engine_reset_seen, frame_lost;

  always_ff @(posedge eng_clk) begin
    ready_before <= frame_ready;
    frame_lost   <= frame_push && frame_ready && frame_full;
    if (eng_rst)
      engine_reset_seen <= 1'b1;
    else if (frame_ready)
      engine_reset_seen <= 1'b0;
    tx_reset_seen <= !eng_rst && (frame_lost || (frame_ready && !ready_before && !engine_reset_seen));
  end

  // Bring key link status, epoch and training requests to the transmit clock

  logic       open_seen, retrain_seen;
  logic [3:0] epoch_gray, epoch_gray_seen, epoch_seen;
  logic       far_request, host_request;

  always_ff @(posedge eng_clk)
    epoch_gray <= cur_epoch ^ (cur_epoch >> 1);

  kp_sync #(.WIDTH(1)) u_open_sync    (.clk(tx_clk), .d(keys_open),   .q(open_seen));
  kp_sync #(.WIDTH(1)) u_retrain_sync (.clk(tx_clk), .d(retrain_req), .q(retrain_seen));
  kp_sync #(.WIDTH(4)) u_epoch_sync   (.clk(tx_clk), .d(epoch_gray),  .q(epoch_gray_seen));

  assign epoch_seen = {epoch_gray_seen[3], epoch_gray_seen[3] ^ epoch_gray_seen[2],
                       ^epoch_gray_seen[3:1], ^epoch_gray_seen};

  kp_sync #(.WIDTH(1)) u_far_sync (.clk(tx_clk), .d(result_retrain_pulse), .q(far_request));

  kp_pulse_sync u_host_train (
    .src_clk (reg_clk), .src_rst (1'b0), .src_pulse (train_request_reg),
    .dst_clk (tx_clk),  .dst_rst (tx_rst), .dst_pulse (host_request)
  );

  // Frame and send

  kp_result_tx #(.BURST_PIECES(BURST_PIECES)) u_tx (
    .tx_clk, .tx_rst,
    .frame_empty   (read_empty),
    .frame_count   (read_frame[FRAME_BITS-1 -: 3]),
    .frame_results (read_frame[FRAME_BITS-4:0]),
    .frame_pop     (pop),
    .link_locked   (open_seen),
    .link_retrain  (retrain_seen),
    .key_epoch     (epoch_seen),
    .far_request,
    .host_request,
    .tx_word
  );

endmodule

// SRAM scrub sweep

module kp_sram_scrub
  import kp_pkg::*;
(
  input  logic                  sram_clk,
  input  logic                  sram_rst,

  input  logic                  run,
  input  logic                  start,
  output logic                  done,

  input  logic [SRAM_ABITS:0]   words,
  input  logic                  words_request,
  output logic                  words_ack,

  output logic                  scrub_valid,
  output logic [SRAM_ABITS-1:0] scrub_addr,
  input  logic                  scrub_ready
);

  // The toggles and the word count copy are never reset. A cleared toggle would look like a
  // new request or a finished pass to the other side, and the count is a copy of a register
  // that only the register domain resets.
  /* verilator lint_off PROCASSINIT */
  logic                done_toggle  = 1'b0;
  logic                ack_toggle   = 1'b0;
  logic [SRAM_ABITS:0] words_copy   = '0;
  /* verilator lint_on PROCASSINIT */
  logic                  run_seen;
  logic                  start_seen;
  logic                  request_seen;
  logic                  active;
  logic [SRAM_ABITS-1:0] next_addr;
  logic [SRAM_ABITS:0]   last_addr;
  logic                  at_end;
  logic                  copied;
  logic                  no_words;

  kp_sync #(.WIDTH(3)) u_sync (
    .clk(sram_clk), .d({run, start, words_request}), .q({run_seen, start_seen, request_seen})
  );

  // Copy the word count once its request has crossed. The host side holds the bus until
  // this acknowledge comes back.
  always_ff @(posedge sram_clk)
    if (request_seen != ack_toggle) begin
      words_copy <= words;
      ack_toggle <= request_seen;
    end

  assign words_ack = ack_toggle;
  assign done      = done_toggle;

  // Keep the last word of the pass and the empty test in registers, so that the end and start
  // tests are short. A new count therefore takes effect a cycle later, and a start waits out the
  // cycle after a copy.
  always_ff @(posedge sram_clk) begin
    copied    <= request_seen != ack_toggle;
    no_words  <= words_copy == '0;
    last_addr <= (words_copy == '0) ? '0 : words_copy - 1'b1;
  end

  // Sweep words 0 to words-1 once per start request. Losing run or a reset rewinds to word 0
  // and keeps the request open, so a pass that finishes always began at word 0.
  assign next_addr   = scrub_addr + 1'b1;
  assign at_end      = {1'b0, scrub_addr} >= last_addr;
  assign scrub_valid = active;

  always_ff @(posedge sram_clk) begin
    if (sram_rst || !run_seen) begin
      active     <= 1'b0;
      scrub_addr <= '0;
    end else if (!active) begin
      if (start_seen != done_toggle && !copied) begin
        if (no_words)
          done_toggle <= start_seen;
        else
          active <= 1'b1;
      end
    end else if (scrub_ready) begin
      if (at_end) begin
        active      <= 1'b0;
        scrub_addr  <= '0;
        done_toggle <= start_seen;
      end else
        scrub_addr <= next_addr;
    end
  end

endmodule

// On-chip scrub sweep and pass count

module kp_scrub
  import kp_pkg::*;
(
  input  logic        eng_clk,
  input  logic        eng_rst,
  input  logic        enable,

  output logic        scrub_valid,
  output table_cmd_t  scrub_cmd,
  input  logic        scrub_ready,

  output logic        sram_run,
  output logic        sram_start,
  input  logic        sram_done,

  output logic [31:0] passes
);

  logic       enable_seen;
  logic       done_seen;
  logic       done_last;
  logic [3:0] target;
  logic [15:0] address;
  logic       last_entry;
  logic       chip_wrap;
  logic       chip_wrapped;
  logic       sram_finish;
  logic       chip_complete;
  logic       sram_complete;
  logic       chip_next;
  logic       sram_next;

  kp_sync #(.WIDTH(2)) u_sync (.clk(eng_clk), .d({enable, sram_done}), .q({enable_seen, done_seen}));

  // Run while enabled and out of reset. The engine reset and a disable both drop run for far
  // longer than the SRAM side needs to see it, so both sweeps restart from word 0.
  always_ff @(posedge eng_clk)
    sram_run <= enable_seen && !eng_rst;

  // Walk the direct table, stages 0 to 11 and the two root registers
  always_comb
    case (target)
      TGT_DIRECT: last_entry = address == 16'hFFFF;
      TGT_ROOT:   last_entry = address[0];
      default:    last_entry = address[11:0] == 12'hFFF;
    endcase

  assign scrub_valid = sram_run;
  assign chip_wrap   = scrub_valid && scrub_ready && target == TGT_ROOT && last_entry;

  always_comb begin
    scrub_cmd         = '0;
    scrub_cmd.target  = target;
    scrub_cmd.addr    = {4'd0, address};
  end

  always_ff @(posedge eng_clk) begin
    if (!sram_run) begin
      target  <= TGT_DIRECT;
      address <= '0;
    end else if (scrub_ready) begin
      address <= last_entry ? '0 : address + 16'd1;
      if (last_entry)
        case (target)
          TGT_ROOT:                  target <= TGT_DIRECT;
          TGT_STAGE0 + 4'(STAGES-1): target <= TGT_ROOT;
          default:                   target <= target + 4'd1;
        endcase
    end
  end

  // Start the next SRAM pass as soon as the last one is acknowledged. The start toggle is
  // never reset, because a cleared toggle would look like a new request to the SRAM side.
  /* verilator lint_off PROCASSINIT */
  logic start_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign sram_start  = start_toggle;
  assign sram_finish = sram_run && done_seen != done_last;

  always_ff @(posedge eng_clk) begin
    done_last <= done_seen;
    if (sram_run && start_toggle == done_seen && done_seen == done_last)
      start_toggle <= ~start_toggle;
  end

  // Count a pass once both sweeps have finished one since the last count
  // The wrap of the on-chip sweep is registered first, because scrub_ready
  // comes from the scheduler's grant logic late in the cycle.
  always_ff @(posedge eng_clk)
    chip_wrapped <= chip_wrap;

  assign chip_next = chip_complete || chip_wrapped;
  assign sram_next = sram_complete || sram_finish;

  always_ff @(posedge eng_clk) begin
    if (eng_rst)
      passes <= '0;
    else if (chip_next && sram_next)
      passes <= passes + 32'd1;

    if (!sram_run || (chip_next && sram_next)) begin
      chip_complete <= 1'b0;
      sram_complete <= 1'b0;
    end else begin
      chip_complete <= chip_next;
      sram_complete <= sram_next;
    end
  end

endmodule

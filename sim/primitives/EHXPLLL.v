// EHXPLLL simulation model

// Behavioural model for simulation only. It drives clocks with blocking
// assignments and ignores the settings that a simulation does not need.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off ZERODLY */

`timescale 1ps / 1ps

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter integer PLL_LOCK_MODE = 0,
    parameter integer PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED",
    // Lock after this many reference cycles. The device takes far longer,
    // so the count is kept short to keep simulations short.
    parameter integer SIM_LOCK_CYCLES = 64
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output reg CLKOS2,
    output reg CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

  // Feedback through CLKOP is the only path modelled.
  localparam integer VCO_PER_PFD = CLKFB_DIV * CLKOP_DIV;

  // Phase of each output against CLKOP, in eighths of a VCO cycle. A
  // CPHASE of DIV-1 is taken as zero phase, as the vendor tools write it.
  localparam integer OFFSET_OP = 0;
  localparam integer ZERO_OP = (CLKOP_CPHASE - CLKOP_DIV + 1) * 8 + CLKOP_FPHASE;
  localparam integer OFFSET_OS = (CLKOS_CPHASE - CLKOS_DIV + 1) * 8 + CLKOS_FPHASE - ZERO_OP;
  localparam integer OFFSET_OS2 = (CLKOS2_CPHASE - CLKOS2_DIV + 1) * 8 + CLKOS2_FPHASE - ZERO_OP;
  localparam integer OFFSET_OS3 = (CLKOS3_CPHASE - CLKOS3_DIV + 1) * 8 + CLKOS3_FPHASE - ZERO_OP;

  realtime last_clki = 0;
  realtime last_pfd = 0;
  realtime ref_period = 0;
  realtime tick = 0;
  realtime next_tick = 0;
  integer  clki_count = 0;
  integer  pfd_count = 0;
  reg      running = 1'b0;

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
  end

  // measure the phase detector period
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      running = 1'b0;
      LOCK = 1'b0;
      pfd_count = 0;
      clki_count = 0;
    end else begin
      ref_period = $realtime - last_clki;
      last_clki = $realtime;
      clki_count = clki_count + 1;
      if (clki_count >= CLKI_DIV) begin
        clki_count = 0;
        if (last_pfd > 0) begin
          tick = ($realtime - last_pfd) / (VCO_PER_PFD * 8);
          if (!running) next_tick = $realtime;
          running = 1'b1;
          if (pfd_count < SIM_LOCK_CYCLES) pfd_count = pfd_count + 1;
          else LOCK = 1'b1;
        end
        last_pfd = $realtime;
      end
    end
  end

  // divide the eighth-VCO tick into the four outputs
  // Each delay is taken from an absolute target time, so the 1 ps rounding
  // of a single tick never accumulates into a frequency error.
  integer phase_op, phase_os, phase_os2, phase_os3;

  function automatic reg level(input integer phase, input integer div, input integer offset);
    integer p;
    begin
      p = (phase - offset) % (div * 8);
      if (p < 0) p = p + div * 8;
      level = p < div * 4;
    end
  endfunction

  initial begin
    phase_op = 0;
    phase_os = 0;
    phase_os2 = 0;
    phase_os3 = 0;
    forever begin
      if (running && ($realtime - last_clki) < 4 * ref_period) begin
        next_tick = next_tick + tick;
        if (next_tick <= $realtime) next_tick = $realtime + tick;
        #(next_tick - $realtime);
        phase_op = (phase_op + 1) % (CLKOP_DIV * 8);
        phase_os = (phase_os + 1) % (CLKOS_DIV * 8);
        phase_os2 = (phase_os2 + 1) % (CLKOS2_DIV * 8);
        phase_os3 = (phase_os3 + 1) % (CLKOS3_DIV * 8);
        CLKOP = CLKOP_ENABLE == "ENABLED" && level(phase_op, CLKOP_DIV, OFFSET_OP);
        CLKOS = CLKOS_ENABLE == "ENABLED" && level(phase_os, CLKOS_DIV, OFFSET_OS);
        CLKOS2 = CLKOS2_ENABLE == "ENABLED" && level(phase_os2, CLKOS2_DIV, OFFSET_OS2);
        CLKOS3 = CLKOS3_ENABLE == "ENABLED" && level(phase_os3, CLKOS3_DIV, OFFSET_OS3);
      end else begin
        if (running) begin
          running = 1'b0;
          LOCK = 1'b0;
          pfd_count = 0;
          last_pfd = 0;
        end
        #1000;
      end
    end
  end

endmodule

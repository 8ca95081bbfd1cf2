// Clock generation

module kp_clocks #(
  parameter int ENG_MHZ = 90
) (
  input  logic ref_clk,
  input  logic key_clk,

  input  logic rx_eclk_stop,
  input  logic rx_div_rst,
  input  logic tx_eclk_stop,
  input  logic tx_div_rst,

  output logic rx_eclk,
  output logic rx_clk,
  output logic tx_eclk,
  output logic tx_clk,
  output logic eng_clk,
  output logic sram_clk,
  output logic sram_cap_clk,
  output logic reg_clk,
  output logic pll_eng_locked,
  output logic pll_sram_locked,
  output logic pll_reg_locked
);

  // Every output of a PLL divides its VCO exactly. 720 MHz serves 240, 90
  // and 72 MHz, 666.67 MHz serves 133.33 MHz and 600 MHz serves 50 MHz.
  localparam int ENG_DIV = 720 / ENG_MHZ;

  logic rx_bridged;
  logic tx_pll;
  logic tx_bridged;
  logic unused_eng_os2;
  logic unused_eng_os3;
  logic unused_sram_os2;
  logic unused_sram_os3;
  logic unused_reg_os;
  logic unused_reg_os2;
  logic unused_reg_os3;
  logic [2:0] unused_eng_status;
  logic [2:0] unused_sram_status;
  logic [2:0] unused_reg_status;

  // key clock onto both left banks
  // The bridge feeds a single ECLKSYNCB, which nextpnr then promotes to the
  // edge clock of both banks. CLK1 stays open because a tied input needs a
  // route that does not exist.
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS rx_bridge (
    .CLK0   (key_clk),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (rx_bridged)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB rx_sync (
    .ECLKI (rx_bridged),
    .STOP  (rx_eclk_stop),
    .ECLKO (rx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) rx_divider (
    .CLKI    (rx_eclk),
    .RST     (rx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // transmit edge clock and engine clock
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (3),
    .CLKOP_CPHASE  (2),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (ENG_DIV),
    .CLKOS_CPHASE  (ENG_DIV - 1),
    .CLKOS_FPHASE  (0)
  ) pll_eng (
    .CLKI         (ref_clk),
    .CLKFB        (tx_pll),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll),
    .CLKOS        (eng_clk),
    .CLKOS2       (unused_eng_os2),
    .CLKOS3       (unused_eng_os3),
    .LOCK         (pll_eng_locked),
    .INTLOCK      (unused_eng_status[0]),
    .REFCLK       (unused_eng_status[1]),
    .CLKINTFB     (unused_eng_status[2])
  );

  // transmit edge clock onto both right banks
  /* verilator lint_off PINCONNECTEMPTY */
  ECLKBRIDGECS tx_bridge (
    .CLK0   (tx_pll),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (tx_bridged)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ECLKSYNCB tx_sync (
    .ECLKI (tx_bridged),
    .STOP  (tx_eclk_stop),
    .ECLKO (tx_eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) tx_divider (
    .CLKI    (tx_eclk),
    .RST     (tx_div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // SRAM clocks
  // The capture clock lags sram_clk by 252 degrees (3.5 VCO cycles, 5.25 ns)
  // on grade 8 and by 279 degrees (5.8125 ns) on grade 7, whose slower input
  // path moves the read window later. Each centres the window of the routed
  // pads. The phase moves in steps of 9 degrees at this VCO.
  localparam int CAPTURE_FPHASE = (kp_pkg::GRADE == 7) ? 7 : 4;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (3),
    .CLKFB_DIV     (4),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (5),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (5),
    .CLKOS_CPHASE  (7),
    .CLKOS_FPHASE  (CAPTURE_FPHASE)
  ) pll_sram (
    .CLKI         (ref_clk),
    .CLKFB        (sram_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sram_clk),
    .CLKOS        (sram_cap_clk),
    .CLKOS2       (unused_sram_os2),
    .CLKOS3       (unused_sram_os3),
    .LOCK         (pll_sram_locked),
    .INTLOCK      (unused_sram_status[0]),
    .REFCLK       (unused_sram_status[1]),
    .CLKINTFB     (unused_sram_status[2])
  );

  // register clock
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (2),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (12),
    .CLKOP_CPHASE  (11),
    .CLKOP_FPHASE  (0)
  ) pll_reg (
    .CLKI         (ref_clk),
    .CLKFB        (reg_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (reg_clk),
    .CLKOS        (unused_reg_os),
    .CLKOS2       (unused_reg_os2),
    .CLKOS3       (unused_reg_os3),
    .LOCK         (pll_reg_locked),
    .INTLOCK      (unused_reg_status[0]),
    .REFCLK       (unused_reg_status[1]),
    .CLKINTFB     (unused_reg_status[2])
  );

endmodule

# Host port out of context

`kp_host` with the QSPI target, the register file, the table command FIFO and
the error log was synthesized with `synth_ecp5 -nowidelut` and placed and
routed alone with nextpnr-ecp5 0.11, with reg_clk and qspi_sck at 50 MHz and
eng_clk at 120 MHz. Seeds 1 and 2 were run side by side, one thread each.

```
yosys -p "read_slang rtl/kp_pkg.sv rtl/cdc/kp_sync.sv rtl/cdc/kp_pulse_sync.sv \
  rtl/cdc/kp_cdc_fifo.sv rtl/host/kp_qspi_target.sv rtl/host/kp_host.sv --top kp_host; \
  synth_ecp5 -nowidelut -top kp_host -json kp_host.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --threads 1 --seed 1 --pre-pack clocks.py --json kp_host.json --report report.json
```

The pre-pack file holds `ctx.addClock("eng_clk", 120)`,
`ctx.addClock("reg_clk", 50)` and `ctx.addClock("qspi_sck", 50)`. Synthesis
takes 5 s and each routed run about 30 s.

## Timing

Every run met its clocks on the first try, with wide margins. The QSPI
target uses both edges of qspi_sck, so its figure includes the half-cycle
paths from the sampling edge to the output edge.

| Run | Seed | reg_clk (MHz) | qspi_sck (MHz) | eng_clk (MHz) |
|---|---|---|---|---|
| Final RTL | 1 | 162.65 | 138.97 | 292.31 |
| Final RTL | 2 | 173.43 | 130.72 | 285.23 |

```
Info: Max frequency for clock         'reg_clk': 162.65 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock        'qspi_sck': 138.97 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock         'eng_clk': 292.31 MHz (PASS at 120.00 MHz)
```

In this first version nextpnr also listed `crc_error_pulse` and
`lock_lost_pulse` as clocks at its default 12 MHz, because each receive-side
pulse clocked its own 4-bit Gray counter. The unit now takes `rx_clk` and
the receiver's 16-bit Gray counts, and copies them into reg_clk with a toggle
handshake. It was run again on seed 1 with rx_clk added at 160 MHz.

| Run | Seed | reg_clk (MHz) | qspi_sck (MHz) | eng_clk (MHz) | rx_clk (MHz) | LUT4 | TRELLIS_FF |
|---|---|---|---|---|---|---|---|
| First version | 1 | 162.65 | 138.97 | 292.31 | none | 907 | 1,319 |
| rx_clk handshake, TW_PORT rules | 1 | 154.58 | 138.27 | 250.63 | 422.48 | 914 | 1,394 |

The pre-pack file of this run adds `ctx.addClock("rx_clk", 160)`. Seed 2 was
not run for this version.

## Resources

| Cell | Count |
|---|---|
| TRELLIS_COMB (nextpnr) | 1,421 |
| LUT4 (Yosys) | 907 |
| CCU2C | 90 |
| TRELLIS_DPR16X4 | 48 |
| TRELLIS_FF | 1,319 |
| DP16KD | 0 |

The snapshot bank of eleven engine values accounts for about 650 of the
flip-flops, half on each side of the crossing.

## Not checked

The QSPI pad timing is not part of an out-of-context run. qspi_sck reaches
the clock network through general routing from a configuration pin, and its
insertion delay against the data inputs must be checked in the top-level
run. The multi-bit words that the toggle handshake hands between qspi_sck
and reg_clk are not constrained by nextpnr. A written word is taken by
reg_clk at least two reg_clk cycles (40 ns) after its toggle, and read data
is used by the target at least 90 ns after reg_clk has loaded it, so those
are the routed-delay bounds to check.

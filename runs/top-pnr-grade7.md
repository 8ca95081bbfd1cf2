# Full place and route, grade 7

Each run used the place-and-route rule of the Makefile with `GRADE=7`
(nextpnr-ecp5 0.11.1, `--speed 7`, `--placer static`, one thread) and the
grade 7 LPF, which differs from the grade 8 one only in the engine clock.

## Run 1: release 1.0 netlist at 72 MHz

The RTL of release 1.0 (commit 2162ad6), synthesized for grade 7 with a
72 MHz engine clock, was placed and routed on seed 1 to find out which
clocks grade 7 misses before any change. Synthesis gave 27,732 LUT4,
37,024 flip-flops and 160 DP16KD. Place and route took 14 minutes.

| Clock | Target | Routed |
|---|---|---|
| `eng_clk` | 72 MHz | 80.04 MHz |
| `sram_clk` | 133.33 MHz | 123.90 MHz (fail) |
| `rx_clk` | 120 MHz | 139.80 MHz |
| `tx_clk` | 120 MHz | 126.01 MHz |
| `reg_clk` | 50 MHz | 91.82 MHz |
| `sram_cap_clk` | 133.33 MHz | 247.71 MHz |

Only `sram_clk` failed. Its worst path is the same as in the SRAM port's
out-of-context run: the write-tag compare feeds a carry chain into the scrub
room flag, 12 logic steps in 8.07 ns.

```
Info:   clk-to-q  0.46  0.46 Source sram_port.u_ctrl.tag_write_TRELLIS_FF_Q.Q
...
ERROR: Max frequency for clock               '$glbnet$sram_clk': 123.90 MHz (FAIL at 133.33 MHz)
Info: Max frequency for clock                '$glbnet$eng_clk': 80.04 MHz (PASS at 72.00 MHz)
```

`rx_clk` and `tx_clk` kept 14% and 5% of margin, less than the third that
their units need alone (`make ooc-units GRADE=7`: key receiver 158.28 MHz,
receive FIFO 135.19 MHz, result assembly 133.23 MHz against 160).

![placement](pnr-grade7-run1/placement.png)

## Engine clock of grade 7

The engine clock comes from the 720 MHz VCO of its PLL, so 80 MHz (divide
by 9) is the next step above 72 MHz. The routed engine clock of run 1 was
80.04 MHz, which leaves no margin at 80 MHz on one seed, and the engine
alone on grade 7 reached 112.49 MHz against the 106.67 MHz that 80 MHz would
need out of context. The die-crossing paths of the full design, not the
engine, set the limit. The grade 7 engine clock is therefore 72 MHz, where
run 1 keeps 11% of margin.

Two cycles per stage instead of three would have shortened each pass by 12
engine cycles. The engine with `CYCLES_PER_STAGE = 2` reached only
67.76 MHz out of context on grade 7 against 96 MHz: the block RAM's output
(4.85 ns clock to output without the output register) feeds the stage's
tail-depth and popcount logic in the same cycle, 14.76 ns in all. Both
grades keep three cycles per stage.

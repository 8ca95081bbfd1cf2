# Direct table out of context

`kp_direct` was synthesized with `synth_ecp5 -nowidelut` and placed and routed
alone with nextpnr-ecp5 0.11 (`--85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 120 --seed 1 --threads 1`), through
`make -f flow/ooc/engine.mk engine-ooc-kp_direct`.

## Read mux

The table is 64 inferred blocks of 1024 x 18. A block that the lane does not
address is held in its synchronous output reset, so every unselected block
reads zero and the 64-way read mux is an OR tree. The block write is gated by
the same select, because Yosys only maps the output reset onto RSTA when the
write cannot happen in the same cycle. The row address and the write data are
copied once per group of eight blocks, and each copy loads only when its group
is addressed. Yosys merged identical copies even with `keep` on them, and the
distinct load enables stop that.

The first routed run merged eight blocks per register in the cycle after the
read. It met 120 MHz by 4%. The path was the block's own clock-to-output, a
route out of the RAM row and two LUT levels:

```
Info:   clk-to-q  4.26  4.26 Source g_block[24].memory.0.0.DOB14
Info:    routing  1.79  6.05 Net block_data_b[446] (64,70) -> (64,47)
Info:      logic  0.18  6.23 Source g_block[24].data_b_LUT4_D_Z_LUT4_D_Z_LUT4_Z_12_D_LUT4_Z_1.F
Info:    routing  1.47  7.70 Net g_block[24].data_b_LUT4_D_Z_LUT4_D_Z_LUT4_Z_12_D[0] (64,47) -> (64,64)
Info:      logic  0.18  7.88 Source g_block[24].data_b_LUT4_D_Z_LUT4_D_Z_LUT4_Z_12.F
Info: Max frequency for clock 'eng_clk': 125.05 MHz (PASS at 120.00 MHz)
```

The fix merges four blocks in that cycle, one LUT deep, and the sixteen
results in the next cycle. The latency is unchanged (four cycles from address
to entry register) and the path is now the block output and one LUT:

```
Info:   clk-to-q  4.26  4.26 Source g_block[34].memory.0.0.DOB4
Info:    routing  1.50  5.76 Net block_data_b[616] (46,46) -> (42,47)
Info:      logic  0.18  5.94 Source g_block[32].data_b_LUT4_D_Z_LUT4_Z_3.F
Info: Max frequency for clock 'eng_clk': 164.99 MHz (PASS at 120.00 MHz)
```

## Results

| Run | Merge per cycle | Fmax (MHz) | LUTs | FFs | DP16KD |
|---|---|---|---|---|---|
| Before | 8, then 8 | 125.05 | 1,364 | 764 | 64 |
| After | 4, then 16 | 164.99 | 1,148 | 1,052 | 64 |

LUTs are nextpnr's TRELLIS_COMB count. The DP16KD blocks run NOREG, so their
4.26 ns clock-to-output is in every read path.

Only seed 1 was run. The unit was timed alone, so the fan-out from the issue
register, which sits in the scheduler, is not in these figures.

# Lookup engine out of context

`kp_engine` (direct table, root registers, twelve stages and the lane end,
three cycles per stage) was synthesized with `synth_ecp5 -nowidelut` and
placed and routed alone with nextpnr-ecp5 0.11 (`--85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 120 --threads 1`), through
`make -f flow/ooc/engine.mk engine-ooc-kp_engine`. Seed 2 ran beside seed 1
with `OOC_SEED=2 OOC_DIR=build/engine/ooc/seed2`. A run takes about
15 minutes on one core.

## Runs

The first complete run met 120 MHz by under 4%. Its worst path was the stage
decode, from the block data register through the masked popcount and the
base add into next_addr, with 5.88 ns of its 8.03 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source g_stage[1].stage.entry_data_TRELLIS_FF_Q_70.Q
Info:      setup  0.00  8.03 Source g_stage[1].stage.lane_out_TRELLIS_FF_Q_392.DI
Info: 2.16 ns logic, 5.88 ns routing
Info: Max frequency for clock 'eng_clk': 124.46 MHz (PASS at 120.00 MHz)
```

Two changes in the stage took logic out of that cycle. The base add moved to
the address cycle of the stage that visits next, and the popcount is written
as gates so that it maps to LUTs with no carry chain. Both are described in
the stride stage record. The worst path is now a block output routed across
the die to the entry select, one LUT and a register. In seed 2 it is a direct
table block feeding its first merge:

```
Info:   clk-to-q  4.26  4.26 Source g_stage[7].stage.odd_bank.0.2.DOB4
Info:    routing  3.14  7.41 Net g_stage[7].stage.odd_data_b[22] (55,46) -> (88,47)
Info: Max frequency for clock 'eng_clk': 129.80 MHz (PASS at 120.00 MHz)

Info:   clk-to-q  4.10  4.10 Source direct.g_block[30].memory.0.0.DOA5
Info:    routing  3.21  7.31 Net direct.block_data_a[545] (73,46) -> (35,45)
Info: Max frequency for clock 'eng_clk': 132.86 MHz (PASS at 120.00 MHz)
```

| RTL | Seed | Fmax (MHz) | LUTs | FFs | DP16KD |
|---|---|---|---|---|---|
| Add in the decode cycle | 1 | 124.46 | 16,684 | 25,272 | 160 |
| Add in the next address cycle | 1 | 134.17 | 16,740 | 26,952 | 160 |
| Popcount in gates (final) | 1 | 129.80 | 16,831 | 26,952 | 160 |
| Popcount in gates (final) | 2 | 132.86 | 16,831 | 26,952 | 160 |

LUTs are nextpnr's TRELLIS_COMB count, which includes the 464 carry cells
(CCU2C) of the final netlist. The final RTL is slower in seed 1 than the
second row because its limit moved to block placement, where the seeds vary
by a few percent. The even and odd banks of one stage can land 30 or more
columns apart, and the 4.26 ns clock-to-output of a NOREG block leaves
little room for that route.

## Not covered

The engine's inputs are ports in these runs, so paths from the issue
register in the scheduler are not timed. They are the direct table's select
decode and row copies, and the step into the first front register. The engine
uses 160 of the 208 DP16KD and about a third of the flip-flops, and the rest of
the device will compete for the same block rows. Seed 3 was not run, and
grade 7 was run only for `kp_stage`.

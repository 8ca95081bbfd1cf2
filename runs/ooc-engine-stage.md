# Stride stage out of context

`kp_stage` (STAGE_ID 0, three cycles per stage) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed alone with nextpnr-ecp5 0.11
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static
--freq 120 --threads 1`), through `make -f flow/ooc/engine.mk
engine-ooc-kp_stage`. Seed 2 was run beside seed 1 with `OOC_SEED=2
OOC_DIR=build/engine/ooc/seed2`.

## Bank mapping

The first synthesis mapped each 2048 x 36 bank to eight DP16KD instead of
four. Yosys gave port B old data when port A writes the same row, which the
block cannot do across ports, so it replicated the bank for each read port.
The memory_libmap candidate showed it:

```
  - replicates (for ports): 2
  - replicates (for data): 4
    - emulate transparency with write port 0
```

A write slot leaves lane 1 empty, so port B never reads while port A writes.
The banks now carry `(* no_rw_check *)`, and a simulation assertion checks the
empty lane and that no port B read meets the written row. Yosys picked the
2048 x 9 shape (four blocks side by side per bank), which needs no output mux
after the blocks.

| Synthesis | DP16KD | LUT4 | FFs |
|---|---|---|---|
| Before the mark | 16 | 1,293 | 1,843 |
| After the mark | 8 | 1,105 | 1,826 |

## Decode path

With the child address formed in the decode cycle, the stage met 120 MHz
alone, but inside the whole engine the same path came to 8.03 ns (124.46 MHz),
most of it routing. It ran from the block data register through the masked
popcount, the carry chain of the base add and the visit mux into next_addr.

The add now happens where the address is used. The decode cycle registers the
chunk base in next_addr and the popcount as a separate offset, and the stage
that visits next adds the two (and the offset minus one for the odd bank) in
its address cycle. The SRAM tail is split the same way: the decode cycle
registers the shifted key bits, and the lane end adds the tail base. The
decode cycle is now the masked popcount alone:

```
Info:   clk-to-q  0.40  0.40 Source entry_data_TRELLIS_FF_Q_53.Q
Info:      logic  0.18  4.50 Source pending_out_TRELLIS_FF_Q_20_DI_LUT4_Z_16_D_CCU2C_S1_B0_LUT4_Z.F
Info:      logic  0.35  5.72 Source pending_out_TRELLIS_FF_Q_20_DI_LUT4_Z_16_D_CCU2C_S1$CCU2_COMB0.FCO
Info:      setup  0.00  6.74 Source pending_out_TRELLIS_FF_Q_22.DI
Info: 2.30 ns logic, 4.44 ns routing
Info: Max frequency for clock 'eng_clk': 148.26 MHz (PASS at 120.00 MHz)
```

The carry chain left in the path was Yosys's adder for the partial counts,
with about 1.7 ns of routing into and out of it. The popcount is now written
as gates (ripple full adders with `^`, `&` and `|`), which ABC maps to LUTs
alone. The path is seven LUT levels with no chain:

```
Info:   clk-to-q  0.40  0.40 Source entry_data_TRELLIS_FF_Q_32.Q
Info:      logic  0.18  5.89 Source pending_out_TRELLIS_FF_Q_2_DI_LUT4_Z_17.F
Info:      setup  0.00  6.01 Source pending_out_TRELLIS_FF_Q_5.DI
Info: 1.65 ns logic, 4.35 ns routing
Info: Max frequency for clock 'eng_clk': 166.53 MHz (PASS at 120.00 MHz)
```

| RTL | Seed | Fmax (MHz) | LUTs | FFs | DP16KD |
|---|---|---|---|---|---|
| Add in the decode cycle | 1 | 143.16 | 1,238 | 1,826 | 8 |
| Add in the decode cycle | 2 | 144.28 | 1,238 | 1,826 | 8 |
| Add in the next address cycle | 1 | 148.26 | 1,220 | 1,952 | 8 |
| Add in the next address cycle | 2 | 152.79 | 1,220 | 1,952 | 8 |
| Popcount in gates (final) | 1 | 166.53 | 1,225 | 1,952 | 8 |
| Popcount in gates (final) | 2 | 167.22 | 1,225 | 1,952 | 8 |

LUTs are nextpnr's TRELLIS_COMB count. The 126 extra flip-flops hold the
offset and the tail bits through the stage.

## Grade 7 and two cycles per stage

Grade 7 was run at 96 MHz, a third above the 72 MHz floor of the engine
clock, with `OOC_SPEED=7 OOC_FREQ=96`. The two-cycle variant was built with
`OOC_PARAMS="-G CYCLES_PER_STAGE=2"`. It decodes straight from the block
outputs, so the 5.05 ns grade 7 clock-to-output of a NOREG block sits in front
of the popcount. It fails, and nextpnr stops without a report.

```
Info:   clk-to-q  5.05  5.05 Source odd_bank.0.2.DOB6
Info: 6.71 ns logic, 7.16 ns routing
ERROR: Max frequency for clock 'eng_clk': 72.11 MHz (FAIL at 96.00 MHz)
```

| RTL | Grade | Cycles per stage | Target (MHz) | Fmax (MHz) | LUT4 (Yosys) | FFs |
|---|---|---|---|---|---|---|
| Add in the decode cycle | 7 | 3 | 96 | 121.74 | 1,104 | 1,826 |
| Add in the decode cycle | 7 | 2 | 96 | 72.11 (fail) | 1,074 | 1,068 |
| Add in the next address cycle | 7 | 3 | 96 | 125.14 | 1,098 | 1,952 |
| Add in the next address cycle | 7 | 2 | 96 | 74.10 (fail) | 1,072 | 1,152 |
| Popcount in gates (final) | 7 | 3 | 96 | 144.72 | 1,119 | 1,952 |
| Popcount in gates (final) | 7 | 2 | 96 | 76.99 (fail) | 1,108 | 1,152 |

Two cycles per stage are therefore not a usable way to win back latency on
grade 7 while the block output register stays in the fabric. The Yosys
memory library for DP16KD has no output register option (REGMODE OUTREG),
whose clock-to-output in the grade 8 timing data is 0.72 ns instead of
4.26 ns. With it the two-cycle stage would be worth timing again.
Seed 3 was not run for any configuration.

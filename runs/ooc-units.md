# Units out of context on both grades

`make ooc-units` synthesizes each unit of `flow/ooc_units.txt` with
`flow/synth.tcl` and places and routes it alone with nextpnr-ecp5 0.11.1
(`--out-of-context --placer static --seed 1 --threads 1`), each clock a third
above its own: `rx_clk` and `tx_clk` at 160 MHz, `sram_clk` and
`sram_cap_clk` at 177.78 MHz, `reg_clk` and `qspi_sck` at 66.67 MHz, and
`eng_clk` at 96 MHz on grade 7 (72 MHz) and 120 MHz on grade 8 (90 MHz).
The run fails when a clock misses or a count cannot be read.

## Release 1.0 RTL on grade 7

Run on commit bfaf56a (the RTL of release 1.0), seed 1. Four units missed:

| Unit | Clock | Grade 7 | Worst path |
|---|---|---|---|
| `kp_key_rx` | `rx_clk` | 158.28 | lane bit-age test into the 20-lane AND |
| `kp_rx_fifo` | `rx_clk` | 135.19 | bank write path |
| `kp_sram_port` | `sram_clk` | 133.30 | write-tag compare through a carry chain into the scrub room flag |
| `kp_result_asm` | `tx_clk` | 133.23 | training count compare into the frame FIFO's read pointer |
| `kp_host` | `eng_clk` | 92.70 | error queue choice into its entry updates |
| `kp_sched` | `eng_clk` | 122.70 | |
| `kp_engine` | `eng_clk` | 112.49 | |

## Commit 6f6bc3b

The units were re-timed as the run records of each unit describe
(`ooc-link-key-rx.md`, `ooc-host-sram-port.md`, `ooc-result-baseline.md`),
and the crossing FIFO's storage write enable no longer goes through its
reset state. Seed 1, post-route MHz, with the LUT4 count after synthesis:

| Unit | Clock | Grade 7 | Grade 8 | LUT4 |
|---|---|---|---|---|
| `kp_key_rx` | `rx_clk` | 170.71 | 177.90 | 1,638 |
| `kp_rx_fifo` | `rx_clk` / `eng_clk` | 182.18 / 133.30 | 233.81 / 143.60 | 1,452 |
| `kp_sram_port` | `sram_clk` / `eng_clk` | **169.20** / 110.22 | 200.00 / 129.94 | 3,244 |
| `kp_result_asm` | `tx_clk` / `eng_clk` | 186.74 / 137.84 | 207.30 / 154.27 | 2,128 |
| `kp_host` | `reg_clk` / `eng_clk` | 93.31 / 145.73 | 101.43 / 150.08 | 1,334 |
| `kp_sched` | `eng_clk` | 112.30 | 134.52 | 3,868 |
| `kp_engine` | `eng_clk` | 112.49 | 139.80 | 15,502 |

Every unit passes on grade 8. On grade 7 every unit passes but the SRAM
port, whose `sram_clk` reached 169.20 MHz against 177.78 on seed 1. The
re-timed controller alone passed (178.92 MHz on seed 1 before the second
return FIFO), and the two return FIFOs added a free-count compare and
subtract on `sram_clk`:

```
  clk-to-q 0.46 0.46 sram_ret_free_held_TRELLIS_FF_Q_1.Q
  ...
  setup 0.00 5.91 sram_ret_free_TRELLIS_FF_Q_4.DI
FAIL sram_clk 169.20 MHz at 177.78
```

Moving the compare and the decrement into the first register of that count
gave 172.21 MHz on seed 1 and 155.79 MHz on seed 2, where the worst path was
the read calibration's marker test into the delay tap reset. That change is
not in the design, and the SRAM port stays a listed miss on grade 7. The
full design on grade 7 keeps `sram_clk` at 157.53 MHz against 133.33 on the
committed seed (`top-pnr-grade7.md`, run 3).

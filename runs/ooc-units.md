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
| `kp_sram_port`, re-timed afterwards | `sram_clk` / `eng_clk` | 187.72 / 115.13 | 206.31 / 134.03 | 3,238 |
| `kp_result_asm` | `tx_clk` / `eng_clk` | 186.74 / 137.84 | 207.30 / 154.27 | 2,128 |
| `kp_host` | `reg_clk` / `eng_clk` | 93.31 / 145.73 | 101.43 / 150.08 | 1,334 |
| `kp_host`, pad-facing QSPI flops (commit 31adc65) | `reg_clk` / `eng_clk` / `qspi_sck` | 92.47 / 145.92 / 179.76 | 107.50 / 148.96 / 193.39 | 1,296 (grade 7), 1,323 (grade 8) |
| `kp_sched` | `eng_clk` | 112.30 | 134.52 | 3,868 |
| `kp_engine` | `eng_clk` | 112.49 | 139.80 | 15,502 |

Every unit passes on grade 8. At commit 6f6bc3b every unit passed on grade 7
but the SRAM port, whose `sram_clk` reached 169.20 MHz against 177.78 on
seed 1. The two return FIFOs had added a free-count compare and subtract on
`sram_clk`:

```
  clk-to-q 0.46 0.46 sram_ret_free_held_TRELLIS_FF_Q_1.Q
  ...
  setup 0.00 5.91 sram_ret_free_TRELLIS_FF_Q_4.DI
FAIL sram_clk 169.20 MHz at 177.78
```

The port was then re-timed as `ooc-host-sram-port.md` describes (section
"Return room, calibration pop and ECC correction"). The compare and the
subtraction of the free count now sit in separate registers, the
calibration pops from a flop, each return FIFO gets its own write enable and
reset flops, and the ECC correction no longer waits for the error class.
No cycle was added between a tail request and its answer. The row
"re-timed afterwards" gives `make ooc-units UNITS=kp_sram_port` on that RTL,
and it passes on both grades. The worst `sram_clk` path on grade 7 is now
the write request FIFO's empty flag behind the queue head's pop (5.33 ns).

```
== kp_sram_port, grade 7, seed 1: PASS
PASS sram_clk 187.72 MHz at 177.78
PASS eng_clk 115.13 MHz at 96.01
```

## Release 2.0 commit

`make ooc-units` and `make ooc-units GRADE=7` ran on the release 2.0 clones
of commit 7d8955c after their releases, seed 1, four units at a time. Every
unit passes a third above its clocks on both grades. Every figure that the
rows above give is the same here as for the RTL that its row names, so the
scrubber wrap register of commit 31adc65 moved none of them.

| Unit | Clock | Grade 7 | Grade 8 | LUT4, grade 8 |
|---|---|---|---|---|
| `kp_key_rx` | `rx_clk` | 170.71 | 177.90 | 1,638 |
| `kp_rx_fifo` | `rx_clk` / `eng_clk` | 182.18 / 133.30 | 233.81 / 143.60 | 1,452 |
| `kp_sram_port` | `sram_clk` / `sram_cap_clk` / `eng_clk` | 187.72 / 255.82 / 115.13 | 206.31 / 308.17 / 134.03 | 3,238 |
| `kp_result_asm` | `tx_clk` / `eng_clk` / `reg_clk` | 186.74 / 137.84 / 1009.08 | 207.30 / 154.27 / 1154.73 | 2,128 |
| `kp_host` | `reg_clk` / `eng_clk` / `qspi_sck` | 92.47 / 145.92 / 179.76 | 107.50 / 148.96 / 193.39 | 1,323 |
| `kp_sched` | `eng_clk` | 112.30 | 134.52 | 3,868 |
| `kp_engine` | `eng_clk` | 112.49 | 139.80 | 15,502 |

```
== kp_sram_port, grade 7, seed 1: PASS
PASS sram_clk 187.72 MHz at 177.78
7 passed, 0 failed
```

The grade 7 run took 21 min 43 s and the grade 8 run 17 min 23 s, beside CI.
Only seed 1 was run. The SRAM port's 0.5% margin on grade 7 seed 2 (178.67
MHz, from the run after its re-timing) was not run again.

## SRAM port and host after the closing-cycle and paused-reset fixes

The SRAM port now clears a slot's pending drop when its return is taken, and
the QSPI target reads its reset flop directly instead of through a
synchronizer. `make ooc-units UNITS="kp_sram_port kp_host"` ran on both
grades with seed 1, and `make ooc-units GRADE=7 UNITS=kp_sram_port SEED=2`
ran the seed that had kept only 0.5% before. The RTL is that of commit
1284ed5, which the release commit b94aa3a keeps. The other five units did
not change and were not run again.

| Unit | Clock | Grade 7, seed 1 | Grade 7, seed 2 | Grade 8, seed 1 | LUT4, grade 8 |
|---|---|---|---|---|---|
| `kp_sram_port` | `sram_clk` / `sram_cap_clk` / `eng_clk` | 182.72 / 267.17 / 114.08 | 182.52 / 267.45 / 112.84 | 213.17 / 285.63 / 134.88 | 3,244 |
| `kp_host` | `reg_clk` / `eng_clk` / `qspi_sck` | 92.00 / 141.78 / 152.25 | not run | 103.23 / 144.72 / 183.59 | 1,310 |

```
== kp_sram_port, grade 7, seed 2: PASS
PASS sram_clk 182.52 MHz at 177.78
PASS sram_cap_clk 267.45 MHz at 177.78
PASS eng_clk 112.84 MHz at 96.01
```

Every clock passes a third above its own. The SRAM port's smallest margin on
grade 7 is now 2.7% (`sram_clk`, seed 2), where the run after its re-timing
gave 0.5% on that seed. The host's `qspi_sck` fell from 179.76 to 152.25 MHz
on grade 7 and from 193.39 to 183.59 MHz on grade 8, still more than twice
the 66.67 MHz target. Its worst grade 7 path (6.57 ns, five logic steps)
ends at the target's write address register.

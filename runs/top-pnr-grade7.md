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

## Run 2: re-timed fixed-rate units, commit 7f5d2bd

The RTL of commit 7f5d2bd holds the re-timed key receiver, receive FIFO,
SRAM controller and result transmitter, the training pieces, the lock bit
from the receive FIFO, the SRAM wait queues and the 44-cycle publish, with
one SRAM answer per engine cycle. It was synthesized for both grades (27,699
LUT4 each) and placed and routed with `make pnr-seeds GRADE=7`. Seeds 1 to 3
met every clock.

| Seed | `eng_clk` (72) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) |
|---|---|---|---|---|---|
| 1 | 81.57 | 170.65 | 134.41 | 167.20 | 91.50 |
| 2 | 83.07 | 179.18 | 145.05 | 147.30 | 94.63 |
| 3 | 84.93 | 182.02 | 134.17 | 146.46 | 91.42 |

`sram_clk` went from 123.90 MHz (run 1) to 170.65 to 182.02 MHz, because
the SRAM controller now decides each access a cycle ahead and the scrub room
test is registered. Seed 4 was stopped in routing after 40 minutes to make
room for run 3, with `eng_clk` and `sram_clk` below their targets in the
placer's estimate, so it is not counted. On grade 8 the same netlist met every
clock on seeds 1 and 2 (`eng_clk` 97.39 and 96.96 MHz against 90, `sram_clk`
207.73 and 213.49 MHz); seeds 3 and 4 were stopped to make room for run 3.

![placement](pnr-grade7-run2/placement.png)

## Run 3: two SRAM answers per cycle, commit 6f6bc3b

Commit 6f6bc3b adds two SRAM answers per engine cycle (four results a cycle
into result assembly) and keeps the reset state off the crossing FIFO's
storage write enable. Synthesis gave 28,680 LUT4, 37,793 flip-flops, 549
distributed RAMs and 160 DP16KD for each grade. `make pnr-seeds GRADE=7` and
`make pnr-seeds` ran side by side, one thread per seed. The committed seed 1
met every clock and hold on both grades:

| Clock | Target | Grade 7, seed 1 | Grade 8, seed 1 |
|---|---|---|---|
| `eng_clk` | 72 / 90 MHz | 79.50 | 101.06 |
| `sram_clk` | 133.33 MHz | 157.53 | 187.76 |
| `rx_clk` | 120 MHz | 132.59 | 161.32 |
| `tx_clk` | 120 MHz | 182.78 | 189.61 |
| `reg_clk` | 50 MHz | 92.45 | 101.43 |

Placed on grade 7 the design took 35,230 of 83,640 logic cells (42%),
37,699 flip-flops, 160 DP16KD (76%), 105 I/O and 3 PLLs.

The checks of the committed seed, each on the routed design of its grade:

| Check | Grade 7 | Grade 8 |
|---|---|---|
| `make crossing-check` | 32 of 32 rows | 32 of 32 rows |
| `make latency` | 2.87 µs against 3 µs | 2.40 µs |
| `make pin-check` | 21 of 21 | 21 of 21 |
| `make pad-check`, SRAM | 12 of 13, read data setup at the capture flop -0.218 ns | 13 of 13 |
| `make pad-check`, QSPI | 11 of 11 | 11 of 11 |
| `make bit` | packs | packs |

The grade 7 SRAM read capture misses its setup by 0.218 ns at
`sram_dq[35]`, with +0.864 ns of hold. The capture clock runs 252 degrees
(5.25 ns) behind `sram_clk` on both grades, and the slower grade 7 input
path uses up the setup side. Moving the grade 7 capture phase two or three
fine steps of the PLL later (0.375 to 0.56 ns) would balance the window, but
that was not made in this round, so the miss is listed.

```
FAIL read data at the capture flop setup: worst -0.218 ns at sram_dq[35] (36 signals)
PASS read data at the capture flop hold: worst +0.864 ns at sram_dq[15]
PASS worst case 2.87 us against 3.00 us, margin 0.13 us
```

All four seeds of each grade met every clock with no hold violation
(`report.py seeds`: 2 of 2 on each grade):

| Grade, seed | `eng_clk` | `sram_clk` | `rx_clk` | `tx_clk` | `reg_clk` |
|---|---|---|---|---|---|
| 7, 1 (committed) | 79.50 | 157.53 | 132.59 | 182.78 | 92.45 |
| 7, 2 | 88.43 | 147.73 | 145.58 | 178.60 | 93.41 |
| 7, 3 | 85.79 | 163.08 | 128.62 | 169.06 | 92.13 |
| 7, 4 | 85.59 | 165.76 | 131.03 | 172.32 | 92.10 |
| 8, 1 (committed) | 101.06 | 187.76 | 161.32 | 189.61 | 101.43 |
| 8, 2 | 97.98 | 187.93 | 151.86 | 196.50 | 106.30 |
| 8, 3 | 92.30 | 177.27 | 160.41 | 199.68 | 106.18 |
| 8, 4 | 90.42 | 190.26 | 149.59 | 192.68 | 102.80 |

The pad budgets were also run on the other seeds. They show that the host
port's margins still move with the placement, and that the grade 7 read
capture misses on every seed:

| Grade, seed | QSPI | SRAM |
|---|---|---|
| 7, 1 | 11 of 11 | 12 of 13, read setup -0.218 ns |
| 7, 2 | 9 of 11, line release -1.110 ns, write data setup -1.384 ns | 12 of 13, read setup -0.275 ns |
| 7, 3 | 9 of 11, line release -2.249 ns, write data setup -0.062 ns | 12 of 13, read setup -0.327 ns |
| 7, 4 | 10 of 11, line release -1.751 ns | 12 of 13, read setup -0.275 ns |
| 8, 1 | 11 of 11 | 13 of 13 |
| 8, 2 | 9 of 11, line release -0.224 ns, write data setup -0.761 ns | 13 of 13 |
| 8, 3 | 10 of 11, line release -0.142 ns | 13 of 13 |
| 8, 4 | 10 of 11, line release -0.047 ns | 13 of 13 |

The QSPI target is still placed freely (the region of
`qspi-placement-grade8.md` cost `eng_clk` closure), so the host port's pad
budget holds only on the committed seeds.

The tool outputs of the committed seed are in `pnr-grade7-run3/` and
`pnr-grade8-run3/`, with the summary of all four seeds.

![grade 7 placement](pnr-grade7-run3/placement.png)

## Run 4: grade 7 capture phase, commit 8a1bea9

Commit 8a1bea9 sets the grade 7 capture clock three fine steps later, at 279
degrees (5.8125 ns). The PLL phase is the only change to the grade 7
netlist, and seed 1 placed and routed exactly as in run 3, with the same
figure for every clock (`eng_clk` 79.50 MHz, `sram_clk` 157.53 MHz). The
read data window now closes on both sides:

```
sram_clk 7.500 ns, sram_cap_clk 5.812 ns later (279.0 degrees), clocks.pll_sram VCO 666.67 MHz
PASS read data at the capture flop setup: worst +0.345 ns at sram_dq[35] (36 signals)
PASS read data at the capture flop hold: worst +0.302 ns at sram_dq[15]
13 passed, 0 failed
```

The QSPI budget (11 of 11), crossing check (32 of 32), pin check (21 of 21)
and latency (2.87 µs) gave the figures of run 3, and the bitstream packs.
Seeds 2 to 4 also routed exactly as in run 3, so all four seeds meet every
clock and hold (`report.py seeds`: 2 of 2), and each passes all 13 SRAM
checks:

| Seed | Read setup | Read hold |
|---|---|---|
| 1 (committed) | +0.345 ns | +0.302 ns |
| 2 | +0.288 ns | +0.387 ns |
| 3 | +0.236 ns | +0.443 ns |
| 4 | +0.288 ns | +0.377 ns |

The pad check output of seed 1 and the summary of the four seeds are in
`pnr-grade7-run4/`.

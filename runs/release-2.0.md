# Release 2.0, grades 7 and 8

Release 2.0 is commit 7d8955c. Its RTL, netlists and placements are those of
commit 31adc65. The one later change gives the checks of the checkers the
speed grade of the routed run. `make release GRADE=7` and `make release
GRADE=8` ran side by side, each on its own fresh clone of the commit with an
empty HOME and `build/` linked to an empty folder under `/var/cache`, with
Yosys 0.69 and nextpnr-ecp5 0.11.1 on a 15-core machine. Each release
synthesized its grade once and then ran the implementation and verification
steps side by side. Every step of both passed.

| Group | Step | Grade 7 (engine 72 MHz) | Time | Grade 8 (engine 90 MHz) | Time |
|---|---|---|---|---|---|
| | `synth` | 28,667 LUT4, 37,819 flip-flops, 1,184 CCU2C, 549 distributed RAMs, 160 DP16KD | 7 min 35 s | 28,499 LUT4, 37,819 flip-flops, 1,188 CCU2C, 549 distributed RAMs, 160 DP16KD | 7 min 34 s |
| Implementation | `pack-check` | clock nets 14 of 14, pins 18 of 18, packing | 19 s | the same | 19 s |
| | `pnr-seeds` | all four seeds meet every clock and hold | 105 min 10 s | all four seeds meet every clock and hold | 124 min 54 s |
| | `pin-check` | 21 of 21 | 4 s | 21 of 21 | 3 s |
| | `crossing-check` | 32 of 32 rows | 5 s | 32 of 32 rows | 4 s |
| | `pad-check` | SRAM 13 of 13, QSPI 11 of 11 | 9 s | SRAM 13 of 13, QSPI 11 of 11 | 7 s |
| | `pad-check-seeds` | SRAM 13 of 13 and QSPI 11 of 11 on each of the four seeds | 40 s | the same | 29 s |
| | `latency` | 2.87 µs against 3 µs | 1 s | 2.40 µs against 3 µs | 1 s |
| | `bit` | bitstream packs | 6 s | bitstream packs | 4 s |
| | `report` | summary, unit table and picture, kept as `runs/release-2.0-grade7/` | 11 s | kept as `runs/release-2.0-grade8/` | 7 s |
| | `check-selftest` | 26 of 26 checker self-tests fail on their bad inputs | 2 min 22 s | 26 of 26 | 89 s |
| | `ooc-result` | 16 of 16, `tx_clk` 186.74 MHz against 160, `eng_clk` 137.84 against 96, 2,128 LUT4 | 103 s | 16 of 16, `tx_clk` 207.30 against 160, `eng_clk` 154.27 against 120, 2,128 LUT4 | 70 s |
| Verification | `lint` | 29 of 29 | 32 s | 29 of 29 | 30 s |
| | `top-unit` | clock and reset bench, 37 of 37 in Icarus and in Verilator | 77 s | the same | 78 s |
| | `model-test` | 129 of 129 model tests | 5 min 52 s | 129 of 129 | 5 min 43 s |
| | `sim` | 46 of 46 scenarios at 72 MHz, no known miss | 8 min 5 s | 46 of 46 at 90 MHz | 7 min 28 s |
| | `sim-icarus` | 3 of 3, no unknown control output after reset, 40 keys answered | 69 s | the same | 72 s |
| | `sim-long` | 46 of 46 on the sparse reference tables; of 224,713 keys sent while the frames showed lock, 223,838 answered and 875 covered by a later epoch step | 17 min 24 s | 46 of 46; 223,855 keys, 223,096 answered, 759 covered by an epoch step | 17 min 37 s |
| | `sim-rate` | seven streams of 1,000,000 keys at 72 MHz pass | 71 min 52 s | seven streams at 90 MHz pass | 71 min 38 s |
| | `coverage` | 1,949 of 1,983 lines (98.3%), 15 excluded with their reasons | 9 min 38 s | 1,938 of 1,981 lines (97.8%) | 9 min 13 s |
| | `sim-netlist` | smoke scenario passes on the grade 7 netlist at 72 MHz, 3 of 3 | 11 min 28 s | on the grade 8 netlist at 90 MHz, 3 of 3 | 11 min 38 s |
| | `mutants` | 3 of 3 active planted faults caught (M002, M003, M004), M001 equivalent | 2 min 18 s | the same | 2 min 6 s |

The grade 7 release took 8,230 s (2 h 17 min) and the grade 8 release
8,182 s. The slowest seed of each set its length: grade 7 seed 1 and grade 8
seed 3 were estimated at 71.78 and 79.21 MHz after placement and took most of
the run to route. The two releases shared the machine with each other and
with the unit benches and `make model` below, so every step ran slower than
it would alone (release 1.0 placed its four grade 8 seeds in 52 min 28 s).

## Place and route

Grade 7, targets in brackets:

| Seed | `eng_clk` (72) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) | `qspi_sck` (50) | Hold | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 89.75 | 156.76 | 144.76 | 168.58 | 90.51 | 124.49 | 0 | met |
| 2 | 88.11 | 165.29 | 137.93 | 167.00 | 93.26 | 118.37 | 0 | met |
| 3 | 86.81 | 151.63 | 140.96 | 158.35 | 91.24 | 134.61 | 0 | met |
| 4 | 80.04 | 152.60 | 135.83 | 159.13 | 93.17 | 136.56 | 0 | met |

Grade 8:

| Seed | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) | `qspi_sck` (50) | Hold | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 98.30 | 188.25 | 145.20 | 186.12 | 108.47 | 172.44 | 0 | met |
| 2 | 99.37 | 192.72 | 162.42 | 182.18 | 105.50 | 158.10 | 0 | met |
| 3 | 99.87 | 205.38 | 157.73 | 183.32 | 108.01 | 151.03 | 0 | met |
| 4 | 98.40 | 185.22 | 168.98 | 201.82 | 109.25 | 144.97 | 0 | met |

On both grades the worst `eng_clk` path of the committed seed is still the
receive FIFO's pop loop into the parser's request buffer, 9 logic levels:

```
grade 7: Source rx_fifo.read_bank_TRELLIS_FF_Q.Q ... sched.parser.buffer[0]_TRELLIS_FF_Q_101.DI
Info: 2.33 ns logic, 8.81 ns routing                          (11.14 ns, 89.75 MHz)
grade 8: Source rx_fifo.read_bank_TRELLIS_FF_Q.Q ... sched.parser.buffer[3]_TRELLIS_FF_Q_100.DI
Info: 2.02 ns logic, 8.16 ns routing                          (10.17 ns, 98.30 MHz)
```

Utilization on the committed seed: 35,215 LUT4 (42%) on grade 7 and 35,063
on grade 8, 37,725 flip-flops (45%), 549 distributed RAMs, 160 DP16KD (77%),
105 I/O, 3 PLLs, no multipliers.

## Checks on the committed seed

```
grade 7
32 passed, 0 failed                                  (make crossing-check)
PASS bus handover from a read to a write: worst +0.217 ns at sram_dq[0] (negative is drive overlap)
PASS read data at the capture flop setup: worst +0.754 ns at sram_dq[0] (36 signals)
PASS half cycle into the I/O registers: worst +0.633 ns at sram_a[10] TXDATA0 (94 registers)
13 passed, 0 failed                                  (make pad-check, SRAM)
PASS read data setup at the host: +6.560 ns (qspi_io[1] valid 11.440 ns after the host's edge)
PASS lines released within the 16 ns qspi_cs_n high time: +8.467 ns (qspi_io[3] released 7.533 ns after qspi_cs_n rises)
11 passed, 0 failed                                  (make pad-check, QSPI)
PASS worst case 2.87 us against 3.00 us, margin 0.13 us   (make latency)

grade 8
32 passed, 0 failed                                  (make crossing-check)
PASS bus handover from a read to a write: worst +0.243 ns at sram_dq[0] (negative is drive overlap)
PASS read data at the capture flop setup: worst +0.316 ns at sram_dq[33] (36 signals)
PASS half cycle into the I/O registers: worst +0.981 ns at sram_a[1] TXDATA0 (94 registers)
13 passed, 0 failed                                  (make pad-check, SRAM)
PASS read data setup at the host: +7.848 ns (qspi_io[1] valid 10.152 ns after the host's edge)
PASS command, address and write data hold at the target: +5.141 ns (qspi_io[0] to host.u_target.nibble_seen_TRELLIS_FF_Q.M 0.589 ns routed)
11 passed, 0 failed                                  (make pad-check, QSPI)
PASS worst case 2.40 us against 3.00 us, margin 0.60 us   (make latency)
```

The full outputs are in `runs/release-2.0-grade7/` and
`runs/release-2.0-grade8/` (`crossings.txt`, `pad-check.txt`,
`latency.txt`), with the run summary, the unit table `floorplan.txt` and the
placement picture of the committed seed.

`make pad-check-seeds` printed only the pass counts of each seed. The
margins below were read afterwards with `scripts/pad_budget.py` and
`scripts/qspi_budget.py` on the same routed designs:

| Grade, seed | SRAM read setup | SRAM read hold | Half cycle | Smallest QSPI margin | QSPI line release |
|---|---|---|---|---|---|
| 7, 1 | +0.754 ns | +0.536 ns | +0.633 ns | +4.788 ns | 7.533 ns |
| 7, 2 | +0.599 ns | +0.552 ns | +0.648 ns | +4.788 ns | 7.530 ns |
| 7, 3 | +0.306 ns | +0.321 ns | +0.229 ns | +4.518 ns | 7.533 ns |
| 7, 4 | +0.061 ns | +0.288 ns | +0.801 ns | +4.708 ns | 7.530 ns |
| 8, 1 | +0.316 ns | +0.509 ns | +0.981 ns | +5.141 ns | 6.883 ns |
| 8, 2 | +0.715 ns | +0.680 ns | +0.989 ns | +5.141 ns | 7.012 ns |
| 8, 3 | +0.684 ns | +0.871 ns | +0.981 ns | +5.141 ns | 6.872 ns |
| 8, 4 | +0.208 ns | +0.519 ns | +0.981 ns | +5.141 ns | 6.872 ns |

The QSPI figures now hardly move between seeds, because the pad-facing
flops and the enable LUT are fixed. The SRAM read setup still moves by
0.7 ns, because the capture flops are placed freely, and grade 7 seed 4
passes by only 0.061 ns.

## Verification figures

The rate runs offered 1,000,000 keys per stream at the pins, after loading
`sparse_v4`, `sparse_v6` and `rate_tails` through the host port, and every
answer was checked against the model. `TW_APPLIED` equalled `TW_ACCEPTED`
after both storms at both clocks.

```
grade 7, engine 72 MHz
PASS v4: 1000000 offered, 1000000 answered, 120.012 M keys per second, max latency 907 ns
PASS v6_tail: 1000000 offered, 1000000 answered, 50.005 M keys per second, max latency 1840 ns
PASS mixed: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1925 ns
PASS collide: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1846 ns
PASS storm: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1893 ns,
  storm 22476 commands in 8499 us, 2.645 M applied per second, TW_SPACE 1918 polls, 251 short, 251 empty, host waited 133.0 us
PASS exhaust: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 2046 ns
PASS storm1: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1890 ns,
  storm 20000 commands in 13891 us, 1.440 M applied per second, TW_SPACE 1250 polls, 0 short, 0 empty, host waited 0.0 us

grade 8, engine 90 MHz
PASS v4: 1000000 offered, 1000000 answered, 120.012 M keys per second, max latency 841 ns
PASS v6_tail: 1000000 offered, 1000000 answered, 50.005 M keys per second, max latency 1546 ns
PASS mixed: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1649 ns
PASS collide: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1579 ns
PASS storm: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1596 ns,
  storm 22476 commands in 7869 us, 2.857 M applied per second, TW_SPACE 958 polls, 4 short, 4 empty, host waited 2.1 us
PASS exhaust: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1641 ns
PASS storm1: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1595 ns,
  storm 20000 commands in 13891 us, 1.440 M applied per second, TW_SPACE 1250 polls, 0 short, 0 empty, host waited 0.0 us
```

Highest queue fills, grade 7 at 72 MHz:

| Stream | Receive FIFO | Parser | SRAM slots per lane | SRAM returns | Frame queue | Table commands |
|---|---|---|---|---|---|---|
| v4 | 10 of 128 | 2 of 4 | 0 and 0 of 16 | 0 of 32 | 3 of 64 | 0 of 32 |
| v6_tail | 10 | 1 | 13 and 10 | 5 | 2 | 0 |
| mixed | 10 | 4 | 9 and 7 | 5 | 4 | 0 |
| collide | 10 | 2 | 8 and 4 | 3 | 3 | 0 |
| storm | 15 | 4 | 9 and 7 | 6 | 4 | 32 of 32 |
| exhaust | 27 | 4 | 16 and 16 | 11 | 8 | 0 |
| storm1 | 10 | 3 | 3 and 2 | 2 | 3 | 6 |

At 90 MHz the receive FIFO held at most 9 words, the exhaust stream took 14
and 7 slots and the storm1 stream at most 4 table commands. No receive FIFO
overflowed in any run. The planner storm (`storm`) writes multi-command
changes back to back and fills the table command queue at both clocks, so
the host waits on `TW_SPACE` (133.0 µs in total at 72 MHz). The one-write
storm (`storm1`) never read `TW_SPACE` short of a burst at either clock.

Line coverage was 98.3% on grade 7 and 97.8% on grade 8, with the lowest
files in the SRAM path (`kp_sram_prefetch.sv` 81.4% on both,
`kp_sram_ctrl.sv` 95.5% and 93.5%). The netlist smoke run sent 250 keys and
answered 148 on grade 7 and 151 on grade 8, holding the answers that the
scenario's corrupted key word puts behind an epoch step. `make sim-smoke`
on the RTL, run on each clone after its release, gave the same counts.

## Beside the release

On a third clone of commit 7d8955c, while the releases ran:

| Run | Result | Time |
|---|---|---|
| SRAM port unit bench with its planted bugs | 114 of 114 | 57 min 30 s |
| Host port unit bench with its planted bugs | 172 of 172 | 104 s |
| Link unit benches with their planted bugs | 9 of 9 | 6 min 21 s |
| Scheduler unit bench, Icarus and Verilator, with its planted bugs | 31 of 31 (184 checks in each simulator) | 34 min 54 s |
| Scrub sweep bench with its planted bugs | 5 of 5 | 135 s |
| Engine unit bench, 3 and 2 cycles per stage, Icarus and Verilator | 57 of 57 in each of the four runs | 170 s |
| `make model` (rumur v2025.02.02) | 25 of 25, 21 planted protocol bugs caught | 10 min 31 s |

## Grade 8 against release 1.0

| Figure | Release 1.0 (commit 2162ad6) | Release 2.0 |
|---|---|---|
| Seeds meeting every clock and hold | 3 of 4 (seed 3 `eng_clk` 89.41 MHz) | 4 of 4 |
| `eng_clk`, committed seed | 96.02 MHz | 98.30 MHz |
| `sram_clk`, committed seed | 141.52 MHz | 188.25 MHz |
| `rx_clk`, committed seed | 151.47 MHz | 145.20 MHz |
| `tx_clk`, committed seed | 149.99 MHz | 186.12 MHz |
| `reg_clk`, committed seed | 104.61 MHz | 108.47 MHz |
| LUT4 placed | 33,936 | 35,063 |
| Crossing rows | 25 of 25 | 32 of 32 |
| Worst-case latency | 2.64 µs | 2.40 µs |
| SRAM smallest margin (handover) | +0.243 ns | +0.243 ns |
| SRAM read data setup | +0.417 ns | +0.316 ns |
| SRAM half cycle into the I/O registers | +1.172 ns | +0.981 ns |
| QSPI smallest margin | +2.327 ns | +5.141 ns |
| Worst answers, v4 / v6_tail / mixed / collide | 782 / 1,540 / 2,042 / 1,999 ns | 841 / 1,546 / 1,649 / 1,579 ns |
| Planner storm | 2.856 M applied/s, host waited 1.6 µs | 2.857 M applied/s, host waited 2.1 µs |
| Line coverage | 97.5% | 97.8% |
| Checker self-tests | 20 of 20 | 26 of 26 |
| Result assembly out of context | 1,981 LUT4, `tx_clk` 169.41 MHz, `eng_clk` 196.66 MHz | 2,128 LUT4, `tx_clk` 207.30 MHz, `eng_clk` 154.27 MHz |

Figures that got worse, with their causes:

- `rx_clk` on the committed seed fell to 145.20 MHz. Its worst path runs
  from the key receiver's training burst index through the pattern check to
  the failure age count (`key_rx.burst_index` to `key_rx.fail_age`, 8 logic
  levels), logic that the grade 7 re-timing of the receiver left in one
  cycle. On this placement 5.05 ns of its 6.89 ns are routing, with the
  receiver's cells spread over rows 36 to 76. Seeds 2 to 4 reach 157.73 to
  168.98 MHz. The cause was read from the report, and no run separates the
  placement from the logic.
- The LUT4 count grew by 1,127 with the SRAM slot queues, the training
  pieces, the second SRAM return FIFO and the four-result packer.
- The SRAM read data setup (+0.316 ns) and the half cycle (+0.981 ns) moved
  with the placement of the capture flops and the address flops, which are
  not fixed. Seeds 2 and 3 give +0.715 and +0.684 ns of read setup.
- The worst v4 and v6_tail answers grew by 59 and 6 ns. The latency sum
  gives the unqueued path one more receive cycle and one more engine cycle
  than at release 1.0 (`7 Trx + 106 Teng` against `6 Trx + 105 Teng`, about
  20 ns at 90 MHz), and a queued frame may now wait behind a training piece
  (up to 10 `tx_clk` cycles, 83 ns). Which of these set the 59 ns was not
  traced. The mixed and colliding streams' worst answers fell by about
  400 ns, because a training piece replaced the 64-word burst.
- The planner storm's host wait grew from 1.6 to 2.1 µs, four short reads
  of `TW_SPACE` in 958 polls, while it applied commands at the same rate.
  Publishes now wait out the 44-cycle publish rule of the grade 7 work,
  which is the likely cause, but the wait was not traced to it.
- Result assembly out of context grew by 147 LUT4 with the four-result
  packer, and its `eng_clk` fell to 154.27 MHz, still 29% above its 120 MHz
  target. Its `tx_clk` rose to 207.30 MHz.

## Before this run

The first release run of commit 31adc65 started on another machine of the
same kind and was cut off when that machine was replaced. By then its grade
7 implementation steps had all passed, with the same seed figures and check
outputs as above, byte for byte in `summary.md`, `floorplan.txt`,
`crossings.txt`, `pad-check.txt` and `latency.txt`. Its verification steps
had reached `sim-rate` (grade 8 passed in 29 min 15 s). That run showed a
weakness in `check-selftest`: the QSPI cases ran the budget without the
grade, so on grade 7 `qspi-missing-net` failed for the grade 8 pip delays (0
of 27 arrivals agreed) rather than for the planted missing net. The script
now takes the grade of the routed run (commit 7d8955c), and on grade 7 the
case fails with 16 of 27 arrivals agreeing and the missing net named first.
Both releases were then run again from the start.

## Not run or not checked

The release runs no unit bench and no Murphi model. They ran beside it, as
listed above. `make capacity-growth` and `make ooc-units` were not run on
this commit. The units were last timed out of context on the commits named
in `runs/ooc-units.md`. The pad budgets rest on assumed SRAM, host, board,
oscillator and duty-cycle figures, and the grade 7 device figures come from
the timing data of the place-and-route tool, not from a data sheet. nextpnr
does not time the key and result link pads against their edge clocks, so
those windows come from the arithmetic in the budgets. No bitstream has been
loaded into a device.

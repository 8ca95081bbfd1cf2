# Release 2.1, grades 7 and 8

Release 2.1 is commit bb00ea7. It mends an SRAM reset that answered a tail
lookup twice, a register reset that let a paused QSPI write through, and an
SRAM read hold check that left out the capture flop's hold, and it keeps the
name of the QSPI target's reset flop for the crossing check. `make release
GRADE=7` and `make release GRADE=8` ran side by side, each on its own fresh
clone of the commit with an empty HOME and `build/` linked to an empty folder
under `/var/cache`, with Yosys 0.69 and nextpnr-ecp5 0.11.1 on a 15-core
machine. Every step of both passed.

| Group | Step | Grade 7 (engine 72 MHz) | Time | Grade 8 (engine 90 MHz) | Time |
|---|---|---|---|---|---|
| | `synth` | 28,601 LUT4, 37,816 flip-flops, 160 DP16KD | 5 min 6 s | 28,645 LUT4, 37,816 flip-flops, 160 DP16KD | 5 min 10 s |
| Implementation | `pack-check` | clock nets, pins and packing | 14 s | the same | 15 s |
| | `pnr-seeds` | all four seeds meet every clock and hold | 16 min 21 s | all four seeds meet every clock and hold | 87 min 59 s |
| | `pin-check` | 21 of 21 | 3 s | 21 of 21 | 3 s |
| | `crossing-check` | 32 of 32 rows | 3 s | 32 of 32 rows | 5 s |
| | `pad-check` | SRAM 13 of 13, QSPI 11 of 11 | 6 s | SRAM 13 of 13, QSPI 11 of 11 | 9 s |
| | `pad-check-seeds` | SRAM 13 of 13 and QSPI 11 of 11 on each of the four seeds | 23 s | the same | 29 s |
| | `latency` | 2.87 µs against 3 µs | 1 s | 2.40 µs against 3 µs | 1 s |
| | `bit` | bitstream packs | 3 s | bitstream packs | 4 s |
| | `report` | summary, unit table and picture, kept as `runs/release-2.1-grade7/` | 6 s | kept as `runs/release-2.1-grade8/` | 8 s |
| | `check-selftest` | 26 of 26 checker self-tests fail on their bad inputs | 93 s | 26 of 26 | 73 s |
| | `ooc-result` | `tx_clk` 186.74 MHz against 160, `eng_clk` 137.84 against 96, 2,128 LUT4 | 61 s | `tx_clk` 207.30 against 160, `eng_clk` 154.27 against 120, 2,128 LUT4 | 45 s |
| Verification | `lint` | 29 of 29 | 17 s | 29 of 29 | 20 s |
| | `top-unit` | clock and reset bench in Icarus and in Verilator | 43 s | the same | 37 s |
| | `model-test` | 129 of 129 model tests | 3 min 46 s | 129 of 129 | 3 min 48 s |
| | `sim` | 48 of 48 scenarios at 72 MHz, no known miss | 4 min 16 s | 48 of 48 at 90 MHz | 4 min 15 s |
| | `sim-icarus` | 3 of 3, no unknown control output after reset, 40 keys answered | 27 s | the same | 29 s |
| | `sim-long` | 48 of 48 on the sparse reference tables; of 224,749 keys sent while the frames showed lock, 223,874 answered and 875 covered by a later epoch step | 8 min 2 s | 48 of 48; 223,903 keys, 223,144 answered, 759 covered by an epoch step | 7 min 55 s |
| | `sim-rate` | seven streams of 1,000,000 keys at 72 MHz pass | 32 min 8 s | seven streams at 90 MHz pass | 32 min 23 s |
| | `coverage` | 1,948 of 1,982 lines (98.3%), 15 excluded with their reasons | 5 min 56 s | 1,940 of 1,982 lines (97.9%) | 5 min 46 s |
| | `sim-netlist` | smoke scenario passes on the grade 7 netlist at 72 MHz, 3 of 3 | 8 min 5 s | on the grade 8 netlist at 90 MHz, 3 of 3 | 8 min 1 s |
| | `mutants` | 3 of 3 active planted faults caught (M002, M003, M004), M001 equivalent | 2 min 0 s | the same | 1 min 57 s |

The grade 7 release took 4,246 s (71 min) and the grade 8 release 5,781 s
(96 min). Grade 8 seed 2 set the length of its run: its placement was
estimated at 80.65 MHz and it took most of the run to route, ending at 95.94
MHz. The two releases shared the machine with each other, and the last 16
minutes of the grade 8 run with a CI run.

## What changed from release 2.0

Three faults were mended, each with a test that fails on the release 2.0 RTL
and passes now.

**SRAM reset answering a tail lookup twice.** In the first engine cycle in
which the SRAM crossing reads closed, a return head could still be valid and
was taken and answered from its SRAM data, while the closing set the slot's
pending drop. The take cleared only the slot's busy bit, so the drop path
answered the same tag again with the dropped status. Every result event
counts its lookup as leaving its generation, so the count fell one below the
lookups in flight and the next fence never completed. The take now clears
the pending drop together with busy (`rtl/sram/kp_sram_port.sv`).

**Register reset during a paused QSPI write.** The target's refusal came
through a two-flop synchronizer on `qspi_sck`, which cannot move while the
host holds the clock low, so the first two edges after a reset in a pause
still accepted. A write paused after clock 12 or 13 of its 14 was handed over
after the reset. The target now reads its reset flop (`cut`) directly from
the fourth edge of a transfer, and the flop also gates the data-line enable,
so the lines stay released after a reset that ends in a pause
(`rtl/host/kp_qspi_target.sv`). The clock and reset plan gives the new
argument for that crossing (Host port crossings).

**SRAM read hold without the capture flop's hold.** `doc/sram_timing.csv`
gave the capture flop a hold of 0.0 ns. It now takes the slice flop's worst
hold from the Project Trellis timing data, 0.232 ns on grade 8 and 0.269 ns
on grade 7, as the QSPI budget already did.

| Test | Release 2.0 RTL, 90 MHz | Release 2.0 RTL, 72 MHz | This RTL |
|---|---|---|---|
| `sram_close_take` (top level) | FAIL: tag 4d2 answered twice, the fence does not complete, `TW_APPLIED` grows by 0 for it | FAIL: the same | PASS at 90 and 72 MHz |
| `paused_write_reset` (top level) | FAIL: `SCRUB_SRAM_WORDS` reads `00001234` after pauses at clocks 12 and 13 | FAIL: the same | PASS at 90 and 72 MHz |
| SRAM port bench, closing-cycle case | FAIL in Icarus and Verilator (tag 1433 answered again with status 2) | | 121 of 121 with 11 planted bugs |
| Host bench, pauses after clocks 1 to 13 and a paused read | FAIL for clocks 12 and 13 and the released lines, in Icarus and Verilator | | 202 of 202 |

The top-level runs on the release 2.0 RTL used `make sim TB_ARGS=+faults_only`
and `make sim-72 TB_ARGS=+faults_only` on a checkout of commit a6afa53 with
the new scenario file copied in.

## Place and route

Grade 7, targets in brackets:

| Seed | `eng_clk` (72) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) | `qspi_sck` (50) | Hold | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 84.50 | 152.74 | 148.96 | 146.86 | 91.22 | 135.39 | 0 | met |
| 2 | 85.75 | 165.98 | 138.16 | 150.58 | 92.59 | 130.67 | 0 | met |
| 3 | 86.54 | 178.03 | 132.31 | 168.41 | 89.64 | 124.63 | 0 | met |
| 4 | 87.29 | 156.18 | 145.60 | 164.91 | 94.92 | 140.31 | 0 | met |

Grade 8:

| Seed | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) | `qspi_sck` (50) | Hold | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 96.48 | 188.47 | 155.09 | 195.92 | 110.42 | 150.92 | 0 | met |
| 2 | 95.94 | 197.55 | 162.10 | 197.86 | 110.95 | 117.95 | 0 | met |
| 3 | 97.39 | 176.80 | 160.51 | 190.80 | 107.24 | 169.41 | 0 | met |
| 4 | 97.29 | 204.08 | 179.37 | 185.49 | 108.23 | 123.81 | 0 | met |

On both grades the worst `eng_clk` path of the committed seed is still the
receive FIFO's pop loop into the parser's request buffer, 9 logic levels:

```
grade 7: Source rx_fifo.read_bank_TRELLIS_FF_Q.Q ... sched.parser.buffer[3]_TRELLIS_FF_Q_139
Info: 2.33 ns logic, 9.50 ns routing                          (11.83 ns, 84.50 MHz)
grade 8: Source rx_fifo.held_valid_TRELLIS_FF_Q.Q ... sched.parser.buffer[3]_TRELLIS_FF_Q_139
Info: 2.02 ns logic, 8.35 ns routing                          (10.37 ns, 96.48 MHz)
```

Utilization on the committed seed: 35,183 LUT4 (42%) on grade 7 and
35,201 on grade 8, 37,722 flip-flops (45%), 549 distributed RAMs, 160
DP16KD (77%), 105 I/O, 3 PLLs, no multipliers. Synthesis gave 28,601 LUT4
and 37,816 flip-flops on grade 7 and 28,645 and 37,816 on grade 8.

## Pad budgets on every seed

`make pad-check-seeds` printed only the pass counts of each seed. The
margins below were read afterwards with `scripts/pad_budget.py` and
`scripts/qspi_budget.py` on the same routed designs. The SRAM read hold
includes the capture flop's hold, 0.269 ns on grade 7 and 0.232 ns on
grade 8.

| Grade, seed | SRAM read setup | SRAM read hold | Half cycle | Smallest QSPI margin | QSPI line release | Checks |
|---|---|---|---|---|---|---|
| 7, 1 | +0.394 ns | +0.038 ns | +0.707 ns | +4.788 ns | 7.694 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 7, 2 | +0.125 ns | +0.033 ns | +0.688 ns | +4.788 ns | 7.700 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 7, 3 | +0.062 ns | +0.066 ns | +0.688 ns | +4.699 ns | 7.697 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 7, 4 | +0.345 ns | +0.033 ns | +0.725 ns | +4.788 ns | 7.700 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 8, 1 | +0.264 ns | +0.417 ns | +0.926 ns | +5.058 ns | 7.021 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 8, 2 | +0.539 ns | +0.421 ns | +0.981 ns | +5.141 ns | 6.883 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 8, 3 | +0.674 ns | +0.351 ns | +0.686 ns | +4.970 ns | 7.021 ns | 13 passed, 0 failed / 11 passed, 0 failed |
| 8, 4 | +0.683 ns | +0.287 ns | +0.942 ns | +5.141 ns | 6.883 ns | 13 passed, 0 failed / 11 passed, 0 failed |

Every seed of both grades passes, but the grade 7 read window is thin. Its
read hold is +0.033 to +0.066 ns on the four seeds, and seed 3 keeps only
+0.062 ns of read setup. The worst hold falls on `sram_dq[17]`, `[12]`,
`[17]` and `[16]` on the four seeds, each the line with the shortest routed
delay from its pad to its capture flop, and the worst setup on the line with
the longest. The capture flops are placed freely, so the spread of those
routes takes most of the window. Release 2.0 had given grade 7 seed 4 +0.288 ns of
read hold without the capture flop's hold, which is +0.019 ns with it.

## Checks on the committed seed

```
grade 7
32 passed, 0 failed                                  (make crossing-check)
PASS row 23 reg_clk -> qspi_sck (Register reset or PLL loss (``blocked``)): worst 3.43 ns, bound 20.00 ns, 1 arcs (host.blocked to host.u_target.cut_TRELLIS_FF_Q.LSR)
PASS bus handover from a read to a write: worst +0.217 ns at sram_dq[0] (negative is drive overlap)
PASS read data at the capture flop setup: worst +0.394 ns at sram_dq[35] (36 signals)
PASS read data at the capture flop hold: worst +0.038 ns at sram_dq[17]
PASS half cycle into the I/O registers: worst +0.707 ns at sram_a[18] TXDATA0 (94 registers)
13 passed, 0 failed                                  (make pad-check, SRAM)
PASS read data setup at the host: +7.099 ns (qspi_io[0] valid 10.901 ns after the host's edge)
PASS lines released within the 16 ns qspi_cs_n high time: +8.306 ns (qspi_io[3] released 7.694 ns after qspi_cs_n rises)
11 passed, 0 failed                                  (make pad-check, QSPI)
PASS worst case 2.87 us against 3.00 us, margin 0.13 us   (make latency)

grade 8
32 passed, 0 failed                                  (make crossing-check)
PASS row 23 reg_clk -> qspi_sck (Register reset or PLL loss (``blocked``)): worst 1.60 ns, bound 20.00 ns, 1 arcs (host.blocked to host.u_target.cut_TRELLIS_FF_Q.LSR)
PASS bus handover from a read to a write: worst +0.243 ns at sram_dq[0] (negative is drive overlap)
PASS read data at the capture flop setup: worst +0.264 ns at sram_dq[33] (36 signals)
PASS read data at the capture flop hold: worst +0.417 ns at sram_dq[17]
PASS half cycle into the I/O registers: worst +0.926 ns at sram_a[16] TXDATA0 (94 registers)
13 passed, 0 failed                                  (make pad-check, SRAM)
PASS read data setup at the host: +7.564 ns (qspi_io[0] valid 10.436 ns after the host's edge)
PASS lines released within the 16 ns qspi_cs_n high time: +8.979 ns (qspi_io[2] released 7.021 ns after qspi_cs_n rises)
11 passed, 0 failed                                  (make pad-check, QSPI)
PASS worst case 2.40 us against 3.00 us, margin 0.60 us   (make latency)
```

The full outputs are in `runs/release-2.1-grade7/` and
`runs/release-2.1-grade8/` (`crossings.txt`, `pad-check.txt`,
`latency.txt`), with the run summary, the unit table `floorplan.txt` and the
placement picture of the committed seed.

Row 23 of the crossing check reaches one arc on both grades, from
`host.blocked` to the reset input of `host.u_target.cut_TRELLIS_FF_Q`.
Synthesis also names some flops of the target after nets that start at
`cut` (for example `host.u_target.cut_TRELLIS_FF_Q_CE_...`), and the check
takes every cell whose name starts with a listed synchronizer as that
synchronizer. In these runs no other crossing arc lands on such a cell, as
the arc count of row 23 shows.

## Verification figures

The rate runs gave the same rates, worst answers, slot fills and storm figures at both
clocks (listed in `runs/release-2.0.md`): IPv4 120.012 M keys/s, IPv6 tails
50.005 M keys/s, mixed, colliding and storm streams 120.012 M slots/s, worst
answers 907 to 2,046 ns at 72 MHz and 841 to 1,649 ns at 90 MHz, planner
storm 2.645 and 2.857 M applied per second. The mends change nothing on the
paths that those streams use. The top-level testbench has the two new
scenarios (48 of 48 on each grade). `make sim-long` sent 224,749 keys while
the frames showed lock on grade 7 (223,874 answered, 875 covered by a later
epoch step) and 223,903 on grade 8 (223,144 answered, 759 covered). Line
coverage is 1,948 of 1,982 lines (98.3%) on grade 7 and 1,940 of 1,982
(97.9%) on grade 8. The netlist smoke run answered 249 of the 250 keys sent
while the frames showed lock on each grade, and the other was covered by
an epoch step. Result assembly out of context gave the release 2.0 figures (2,128
LUT4, `tx_clk` 186.74 and 207.30 MHz, `eng_clk` 137.84 and 154.27 MHz).

## Beside the release

| Run | Commit | Result |
|---|---|---|
| Host port unit bench with its planted bugs, pauses after clocks 1 to 13 and a paused read added | 1284ed5 (same RTL as the release) | 202 of 202 |
| SRAM port unit bench with its planted bugs, closing-cycle case added | 8747adc (same RTL) | 121 of 121 |
| `make ooc-units` for the SRAM port and the host, both grades, and the SRAM port on grade 7 seed 2 | 1284ed5 | every clock a third above its own (`runs/ooc-units.md`) |
| `make sim` and `make sim-72`, whole sequence | b94aa3a | 48 of 48 at 90 and at 72 MHz |

The link, scheduler, scrub sweep and engine unit benches and `make model`
read none of the changed files and were not run again. Their release 2.0
results (`runs/release-2.0.md`) stand for these sources.

## The first release attempts

The first two attempts were stopped, and each led to one change.

The attempt on commit 1284ed5 ran the new top-level scenarios in their full
sequence for the first time. `sram_close_take` failed at once on both
grades, because it compared `TW_APPLIED` with `TW_ACCEPTED` directly and the
earlier `reg_reset` scenario had restarted `TW_ACCEPTED` (`TW_APPLIED 2917
behind TW_ACCEPTED 506`). The faults-only runs made before it had no register
reset ahead of the scenario. Commit b94aa3a compares the steps of the two
counts across each fence. Both releases were stopped 25 minutes in and
started again from fresh clones of b94aa3a.

The attempt on commit b94aa3a passed every grade 8 step up to the out of
context baseline except `crossing-check`:

```
FAIL reg_clk -> qspi_sck: host.u_target.blocked_TRELLIS_FF_LSR.LSR lands on no listed synchronizer or source register (launched by host_reg_reset.rst_TRELLIS_FF_Q, 1 arcs, worst 1.68 ns)
FAIL row 23 reg_clk -> qspi_sck: no routed arc reaches host.u_target.cut
31 passed, 2 failed
```

With the synchronizer gone and every reader taking `!cut`, synthesis kept no
wire named `cut`, so the flop that the clock and reset plan names for the
`blocked` crossing took the name of its reset net. The routed delay (1.68 ns
against 20 ns) was within its bound. Commit bb00ea7 puts a keep on `cut`,
which brings back `host.u_target.cut_TRELLIS_FF_Q` and changes no logic. The
keep changes the netlist's names, so both releases were started again from
fresh clones of bb00ea7 rather than reusing the layouts.

| Seed | Grade 8 `eng_clk` (90) | Grade 8 read setup / hold | Grade 7 `eng_clk` (72) | Grade 7 read setup / hold |
|---|---|---|---|---|
| 1 | 100.70 | +0.757 / +0.351 ns | not routed when stopped | |
| 2 | 95.26 | +0.722 / +0.576 ns | 83.44 | +0.497 / +0.033 ns |
| 3 | 94.10 | +0.679 / +0.268 ns | not routed when stopped | |
| 4 | 97.39 | +0.755 / +0.444 ns | 77.17 | +0.677 / +0.361 ns |

Every grade 8 seed met every clock and hold, and all four passed both pad
budgets with the capture flop's hold taken. `runs/release-2.1-attempt-grade8/`
keeps that run's summary, crossing report and placement picture.

# Release 1.0, grade 8

Release 1.0 is commit 2162ad6. `make release` ran on a fresh clone of that
commit with an empty HOME, `build/` linked to an empty folder under
`/var/cache`, Yosys 0.69 and nextpnr-ecp5 0.11.1. It synthesized the design
once and then ran the implementation and verification steps side by side.
Every step passed.

| Group | Step | Result | Time |
|---|---|---|---|
| | `synth` | 27,732 LUT4, 37,024 flip-flops, 1,139 CCU2C, 513 distributed RAMs, 160 DP16KD | 5 min 19 s |
| Implementation | `pack-check` | clock nets 14 of 14, pins, packing | 14 s |
| | `pnr-seeds` | committed seed 1 and seeds 2 and 4 meet every clock and hold, seed 3 misses `eng_clk` | 52 min 28 s |
| | `pin-check` | 21 of 21 | 2 s |
| | `crossing-check` | 25 of 25 pairs | 1 s |
| | `pad-check` | SRAM 13 of 13, QSPI 11 of 11 | 6 s |
| | `latency` | 2.64 µs against 3 µs | 0 s |
| | `bit` | bitstream packs | 3 s |
| | `report` | summary, unit table and picture, kept as `runs/release-1.0/` | 6 s |
| | `check-selftest` | 20 of 20 checker self-tests fail on their bad inputs | 46 s |
| | `ooc-result` | 16 of 16 checks, `tx_clk` 169.41 MHz against 160, `eng_clk` 196.66 against 120, 1,981 LUT4 | 48 s |
| Verification | `lint` | 29 of 29 | 20 s |
| | `top-unit` | clock and reset bench in Icarus and Verilator | 42 s |
| | `model-test` | 129 of 129 model tests | 3 min 48 s |
| | `sim` | 42 of 42 scenarios, no known miss | 4 min 18 s |
| | `sim-icarus` | 3 of 3, no unknown control output after reset | 31 s |
| | `sim-long` | 42 of 42 scenarios on 53,188 keys of the sparse reference tables | 7 min 41 s |
| | `sim-rate` | five streams of 1,000,000 keys pass | 22 min 0 s |
| | `coverage` | 1,828 of 1,875 lines (97.5%), 15 excluded with their reasons | 6 min 51 s |
| | `sim-netlist` | smoke scenario passes on the synthesized netlist, 3 of 3 | 7 min 21 s |
| | `mutants` | 3 of 3 active planted faults caught (M002, M003, M004), M001 equivalent | 94 s |

The whole run took 3,625 s (60 minutes). Seed 3 set its length: it was estimated at
69.27 MHz after placement and took about 45 minutes to route.

## Place and route

| Seed | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) | Hold | Verdict |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 96.02 | 141.52 | 151.47 | 149.99 | 104.61 | 0 | met |
| 2 | 96.36 | 153.33 | 152.30 | 144.78 | 109.94 | 0 | met |
| 3 | 89.41 | 144.74 | 149.86 | 170.13 | 100.72 | 0 | missed `eng_clk` |
| 4 | 91.81 | 146.61 | 161.94 | 147.41 | 104.18 | 0 | met |

The committed seed's worst `eng_clk` path is the receive pop loop into the
parser's request buffer:

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo.held_valid_TRELLIS_FF_Q.Q
Info:      setup  0.00  10.41 Source sched.parser.buffer[1]_TRELLIS_FF_Q_69.DI
Info: 2.19 ns logic, 8.22 ns routing
```

Utilization on the committed seed: 33,936 LUT4 (40%), 36,930 flip-flops
(44%), 513 distributed RAMs, 160 DP16KD (76%), 105 I/O, 3 PLLs, no
multipliers.

## Checks on the committed seed

```
25 passed, 0 failed                                  (make crossing-check)
PASS half cycle into the I/O registers: worst +1.172 ns at sram_dq[22] TXDATA0 (94 registers)
13 passed, 0 failed                                  (make pad-check, SRAM)
PASS read data setup at the host: +4.928 ns (qspi_io[1] valid 13.072 ns after the host's edge)
11 passed, 0 failed                                  (make pad-check, QSPI)
PASS worst case 2.64 us against 3.00 us, margin 0.36 us   (make latency)
```

The full outputs are in `runs/release-1.0/` (`crossings.txt`,
`pad-check.txt`, `latency.txt`), with the run summary, the unit table
`floorplan.txt` and the placement picture of the committed seed.

## Verification figures

The rate runs offered 1,000,000 keys per stream at the pins at 90 MHz, and
every answer was checked against the model:

```
PASS v4: 1000000 offered, 1000000 answered, 120.012 M keys per second, max latency 782 ns
PASS v6_tail: 1000000 offered, 1000000 answered, 50.005 M keys per second, max latency 1540 ns
PASS mixed: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 2042 ns
PASS collide: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1999 ns
PASS storm: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1565 ns,
  storm 22476 commands in 7871 us, 2.856 M applied per second, host waited 1.6 us
```

Line coverage was 97.5% with the lowest files in the SRAM path
(`kp_sram_prefetch.sv` 86.7%, `kp_sram_port.sv` 91.8%, `kp_sram_ctrl.sv`
91.9%). The netlist smoke run loaded 40 commands and answered 152 of 250
keys, holding the 97 answers that the scenario's own corrupted key word
puts behind an epoch step, as the RTL run does.

## Before this run

A release run of commit 1cd78ed, whose netlist is the same, passed every step
but `sim-long`. On the sparse reference tables every direct-table entry is
read by 32 keys or more, so the parity scenarios found no entry read by four
or fewer and did not run, and `counters_errlog` and `scrub_pass` failed for
the same reason. The scenarios now take the entry with the fewest readers
and send two of them, which the error queue holds without a loss (commit
2162ad6). The place-and-route, check and rate figures of that run are the
same as the ones above.

## Not run or not checked

The grade 7 build was not placed. The Murphi models (`make model`) and the
capacity growth (`make capacity-growth`) are not part of `make release` and
were last run on the commits named in the README. The unit benches are not
part of it either. The SRAM port (71 of 71 with its planted bugs), host port
(172 of 172), link (9 of 9) and scheduler (27 of 27) benches were run on a
clone of commit 2162ad6 beside the release run. The engine and scrubber
benches were not run on it, and their RTL has not changed since they last
passed. The
pad budgets rest on assumed SRAM, host, board, oscillator and duty-cycle
figures. nextpnr does not time the key and result link pads against their
edge clocks, so those windows come from the arithmetic in the budgets.

# kingpost-lpm

kingpost-lpm is the FPGA image of a route-lookup coprocessor that sits beside
an enterprise switch ASIC on the line card. The ASIC sends each destination
key with a 12-bit tag over a 20-pair LVDS key link. The FPGA finds the
longest matching IPv4 or IPv6 prefix and returns the tag, a next-hop index,
the matched prefix length and a status over a 14-pair LVDS result link. The
line-card CPU loads the tables through a QSPI register port, and IPv6 tail
arrays sit in an external synchronous SRAM. The target is the LFE5U-85F in
CABGA381, grade 8 first and grade 7 next, at 120 million IPv4 lookups per
second.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | Interface specification, memory plan, hitless updates, clock and reset plan, pin and bank plan, floorplan, rate and latency budgets, reference tables, test plan, design review |
| `rtl/` | SystemVerilog RTL (`kp_top` and its units) |
| `sim/primitives/` | Behavioural models of the device primitives, for simulation only |
| `constraints/` | The LPF, written by `scripts/pinplan.py` |
| `model/` | Bit-exact C++ model, table builder and update planner (`kpmodel`), the plain longest-prefix reference, generators and unit tests |
| `formal/` | Murphi models of the hitless-update protocol |
| `tb/` | Top-level testbench and unit benches |
| `flow/`, `scripts/`, `mk/` | Synthesis, place-and-route and report scripts |
| `tests/cases/` | Tables, key streams, update storms and the planted-fault table written by the project |
| `runs/` | Records of the runs that decided something |

## Test command

CI runs `bash .ci/run`, which installs what it needs and then runs

```
make ci
```

`make ci` lints the RTL, runs the model's unit tests, runs the top-level
testbench, synthesizes the whole design, checks that every clock pin of the
netlist takes a known clock, packs it for the device and checks that the
planted faults are caught. Full-size runs are separate targets:

| Target | What it does |
|---|---|
| `make pnr` | Places and routes the whole design on grade 8 with the committed seed |
| `make pnr-seeds` | The committed seed and three others side by side |
| `make bit` | Packs the bitstream |
| `make report` | Writes the utilization, clock, hold and placement record |
| `make floorplan` | Writes the cell count, span and centroid of each unit (`floorplan.txt`, also part of `make report`) |
| `make model` | Runs the Murphi models (outside CI) |
| `make sim-long` | The testbench with the sparse reference tables |
| `make capacity-growth` | Grows both reference pairs until the table builder refuses them |
| `make sim-rate` | Full-length rate runs, five streams of 1,000,000 keys (`TB_ENG_MHZ=72` for grade 7) |
| `make sim-72` | The CI testbench at the 72 MHz engine clock |
| `make crossing-check`, `make pad-check`, `make pin-check` | Routed clock crossings, SRAM and QSPI pad budgets and pins of the committed seed |
| `make coverage` | Line coverage of the RTL from the CI testbench, at least 90% |
| `make sim-netlist` | The smoke scenario on the synthesized netlist |
| `make release` | Every full-size result from a clean checkout |

Set `GRADE=7` for the grade 7 build (engine clock 72 MHz).

`build/` may be a link to a folder under `/var/cache`. A build stage is redone
when the content of its inputs changes.

## Status

Grade 8 is the current target. Each figure below names the commit and the
run that made it. Records of the runs are in `runs/`. The RTL of commit
200a8ab is the one that was placed and routed. Later commits change the
testbench, comments, documents and run records only.

### Met

| Item | Figure | From |
|---|---|---|
| Capacity, sparse pair (16,384 IPv4 /24s over 1,024 regions, 8,192 IPv6 /64s by VLAN ID) | 37,559 of 49,152 stage entries, every stage within its 64-entry reserve, loads up to 1.22 times its counts | `kpmodel capacity` and `make capacity-growth`, commit 16354bd, `runs/capacity-growth.md` |
| Capacity, campus pair (17,069 IPv4, 8,192 IPv6) | 38,323 of 49,152 stage entries, 168,274 SRAM words, loads up to 1.11 times its counts (the 11% margin of the memory plan) | same runs |
| Stage use | Every stage takes entries: campus stage 0 holds 536 and stage 1 1,760 (139 and 1,203 before), stages 2 to 11 fill together | same runs |
| Walker against the plain search | 1,000,000 keys per full reference table, no difference | `make model-test`, commit 3bfc23d |
| Hitless updates in the model | 12,000 planned updates, every intermediate state answers old or new | `make model-test`, commit 3bfc23d |
| Hitless-update protocol | 15 of 15 model runs pass. The pipeline model follows the two-phase command cadence and the second-pass publish rule (3,221,832 states, no error, liveness proved on a smaller run), and 12 planted protocol bugs are caught | `make model`, commit de421dd, `runs/formal-models.md` |
| Top-level testbench, CI tables | 42 of 42 scenarios pass, no known miss, worst answer 1.75 µs. 42 of 42 also at 72 MHz on the design with 64 SRAM slots (commit 68d1a94) | `make sim` in `.ci/run`, commit 4613b0d. `make sim-72`, commit 68d1a94 |
| Key-lane faults while the clock runs | One lane stuck at 0 or 1, every lane stuck at 0 or 1, and one inverted lane each lose lock, advance the epoch and count, and relock 315 to 351 ns after the lanes return, against 10 µs | `make sim`, same run |
| Error injection and counters | Parity faults in the direct table and a stage, SRAM single- and double-bit faults: every lookup that meets one answers as specified, and the log entry, counters, `IRQ_STATUS` and `irq_n` follow. Every counter and log field moves with its own event, and the log overflows into `ERRLOG_LOST` | `make sim`, same run |
| Scrubber | An SRAM single-bit error corrected in place 11.5 µs after scrub enable with no lookup touching it, a pass counted, parity errors logged with kind 2, and the scrub write-back and host write made to collide at the pins (1 collision in 161 tries, no write-back over host data) | `make sim`, same run |
| Rate runs at the pins, 1,000,000 keys each, every answer checked | 90 MHz: IPv4 at 120.012 M keys/s (worst answer 782 ns), IPv6 from SRAM tails at 50.005 M keys/s (1,540 ns), mixed and colliding streams at 120.012 M slots/s with 629 and 534 result-link bursts (2,042 and 1,999 ns). Update storm of 22,476 planner commands written back to back during the mixed stream: 2.856 M commands applied per second, the host waited 1.6 µs on `TW_SPACE`, every key answered | `make sim-rate`, commit 200a8ab, `runs/sim-rate.md` |
| Rate runs at 72 MHz | On the design with 64 SRAM slots (commit 4db18d9): IPv4, IPv6 tails, mixed and colliding streams pass at the same rates (worst answer 2,364 ns). The storm answered every key at 2.624 M commands per second, but fails its check that `TW_APPLIED` reaches `TW_ACCEPTED` (see Open) | `make sim-rate TB_ENG_MHZ=72`, `runs/sim-rate.md` |
| Worst-case latency, every burst and backlog counted, grade 8 | 2.64 µs against 3 µs with the routed clocks of seed 2 (one 64-word result-link burst, the receive wait bound of 32 engine cycles, bunched results) | `scripts/latency.py --report` on the routed committed seed, rate and latency budgets |
| Utilization, grade 8 | 33,617 LUT4 (40%), 36,665 flip-flops (44%), 160 DP16KD (77%), 105 I/O, 3 PLLs | seed 2 of `make pnr-seeds` on commit 200a8ab, `runs/pnr-grade8-units/` |
| Clock nets | Every flop, block RAM and I/O register clocked by a planned clock, 14 of 14 nets (a flop clocked by `qspi_cs_n` planted and caught) | `make clock-net-check` in `make pack-check`, CI |
| SRAM pads | 13 of 13 checks, smallest margin +0.243 ns (read-to-write handover), with assumed SRAM and board figures | `make pad-check SEED=2`, same run |
| QSPI pads | 11 of 11 checks, smallest margin +2.260 ns (write data setup at the target), with assumed host, board and clock-network figures | `make pad-check SEED=2`, same run |
| Pins | Every port on its pin with its I/O standard, one voltage per bank, 21 of 21 checks | `make pin-check SEED=2`, same run |
| Bitstream | Packs | `make bit SEED=2`, same run |
| Four-state run | No unknown control output after reset (3 checks) | `make sim-icarus`, commit a6e3e19 |
| Planted faults | 3 active rows, each caught (one more shown equivalent) | `make mutants` in `.ci/run`, commit 4613b0d, `runs/planted-faults.md` |
| Units out of context, 120 MHz engine target | stage 166.5, direct table 165.0, engine 129.8, scheduler 129.6 MHz (seed 1) | `runs/ooc-*.md` |
| CI | 6 of 6 steps pass in 1,015 s from a fresh clone with an empty HOME (lint 29 of 29, model tests 129, testbench 42 of 42, synthesis, clock-net and pin checks and packing, planted faults) | `.ci/run`, commit 4613b0d |

### Open

The known-issues list. A listed test stays in and is reported as a known
miss.

| Item | State | Reason |
|---|---|---|
| Place and route, grade 8, every clock and hold | Met on seed 2 only | Commit 200a8ab (`runs/pnr-grade8-units/`, run 10): seed 2 meets every clock and hold (`eng_clk` 93.11 MHz against 90, `sram_clk` 136.72, `rx_clk` 155.28, `tx_clk` 164.85, `reg_clk` 105.03 MHz). Seeds 3 and 4 miss `eng_clk` (88.94 and 88.51 MHz) and `sram_clk` (132.50 and 132.84 MHz), and the committed seed 1 stayed in the static placer's legalisation for over 20 minutes and was stopped. The limit is the receive pop loop (the banks' held words, the parser's take and the read pointers in one cycle), which closes on some placements and misses by up to 1.6 ns of routing on others. Registering the take is the likely fix and is not built. |
| Clock crossings, grade 8 | 24 of 25 pairs on seed 2 | `rx_clk` to `reg_clk` is 9.47 ns against the one-period bound of 8.33 ns, on the handshake copy of the key link's CRC and lock-loss counts, which has at least 20 ns to settle. Every pair passed on the earlier runs. |
| Worst-case latency at 72 MHz (R43) | 3.16 µs against 3 µs | The receive wait bound (48 engine cycles) and one 64-word result-link burst put the sum 0.16 µs over the limit. The measured worst answers stay below it (the rate runs, `make sim-72`). This belongs to the grade 7 release. |
| Publish rate of one-command changes (R23) | 1.36 M/s at 72 MHz and 1.70 M/s at 90 MHz under full IPv6 traffic, against the host's 3.125 M/s | A publish waits for older IPv6 lookups before their second pass, one pass time (about 53 cycles). Changes with one or two writes ahead of the publish run at the host's rate, and the planner storm of the rate runs did (2.852 M/s). |
| SRAM pending slots (R39) | Can run out | After a receive backlog a lane can ask for SRAM tails in every cycle of a run and need up to 29 of its 16 slots at 90 MHz, and a refused lookup answers with the table-error status. The rate runs never came close (12 of 16), but a stream built for it can. A change to 32 slots per lane passed its unit bench and the 72 MHz rate runs, but reached 112.83 MHz out of context against 120 and did not finish placement, so it is not in the design. |
| External interface timing, QSPI pads | Assumed figures | `make pad-check` checks each routed design against the QSPI budget, but the host, board, global clock network and flop reset figures are assumed. Nothing keeps the target near its pads, so the write setup slack and the release after `qspi_cs_n` move with the placement, and the host must keep `qspi_cs_n` high for 16 ns after a read. A placement region for the target stalled the placer's legalisation and was dropped. |
| Key and result link pad timing | Budget only | nextpnr does not time pads against edge clocks, so the capture and output windows rest on the arithmetic in the budgets, with assumed board and far-end figures. The grade 7 device figures are not confirmed. |
| SRAM and reference clock figures | Assumed | The SRAM, board, oscillator and duty-cycle figures of the pad budget are assumed and must be replaced by the data sheets of the chosen parts. |
| Second wait of an SRAM publish | Not covered by the models | The pipeline model's script has a fence before its SRAM publish, so removing the wait is not caught. The messages model keeps the previous publish rule. |
| Stage 0 fill | 536 of 4,096 entries with the campus pair | The walk rules let stage 0 hold only the first visit of a chain, so no placement fills it. The capacity guarantee holds only for tables shaped like the reference pairs. |
| `TW_APPLIED` after the storm at 72 MHz | One short of `TW_ACCEPTED` | Read after the closing fence completed, in the 72 MHz storm only (commit 4db18d9), so the 72 MHz rate runs fail on it. Not diagnosed. |
| Static placer legalisation | Stalls on most seeds | On the netlist of run 10, seeds 1, 5, 6 and 8 stayed in strict legalisation for 16 to 20 minutes without progress and were stopped, and seeds of runs 9 and 11 did the same. The cause was not found. |
| Line coverage and netlist smoke test on the current RTL | Not run | `make coverage` gave 93.5% of RTL lines on an earlier commit and `make sim-netlist` passed there (`runs/coverage.md`, `runs/netlist-smoke.md`). Neither was run on the current RTL. The fault and rate scenarios reach into the RTL hierarchy, so a netlist build replaces them with stubs that fail if called. |
| Grade 7 release, ECMP member | Not started | |
| Placement pictures of the out-of-context runs | Missing | Those runs did not write the placed design, so only the full place-and-route records carry a picture. |

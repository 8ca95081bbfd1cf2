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
testbench, synthesizes the whole design for grades 8 and 7 side by side,
checks for each grade that every clock pin of the netlist takes a known
clock, packs it for the device and checks that the planted faults are
caught. Full-size runs are separate targets:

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
| `make sim-rate` | Full-length rate runs, seven streams of 1,000,000 keys at each engine clock of `RATE_CLOCKS` (72 and 90 MHz) |
| `make sim-72` | The CI testbench at the 72 MHz engine clock |
| `make crossing-check`, `make pad-check`, `make pin-check`, `make latency` | Routed clock crossings, SRAM and QSPI pad budgets, pins and the worst-case latency of the committed seed |
| `make ooc-result` | Result assembly and the response transmitter out of context, each clock a third above its own (the baseline for the ECMP change) |
| `make ooc-units` | Every unit of `flow/ooc_units.txt` placed and routed alone, each clock a third above its own (`UNITS=` picks some) |
| `make coverage` | Line coverage of the RTL from the CI testbench, at least 90% |
| `make sim-netlist` | The smoke scenario on the synthesized netlist |
| `make release` | Every full-size result from a clean checkout: synthesis, then the implementation steps (packing, four seeds, pins, crossings, pads, latency, bitstream, report, checker self-test, out-of-context baseline) and the verification steps (lint, clock bench, model tests, CI and long testbenches, four-state run, rate runs, coverage, netlist smoke test, planted faults) side by side |

Set `GRADE=7` for the grade 7 build (engine clock 72 MHz). The grade sets
`KP_GRADE` and the engine clock for every tool.

`build/` may be a link to a folder under `/var/cache`. A build stage is redone
when the content of its inputs changes.

## Status

Release 1.0 is the grade 8 image of commit 2162ad6. `make release` ran on a
clean clone of that commit with an empty HOME and passed every step
(`runs/release-1.0.md`). Its figures are in the first table.

The grade 7 work for release 2.0 is on main. Its figures come from commit
6f6bc3b and the runs named in the second table. Later commits move the grade
7 SRAM capture phase to 279 degrees (8a1bea9, place-and-route run 4), wait
for the storm's commands before the rate runs' closing fence, and change
checks, documents and run records. Release 2.0 has
not been made, so the full release steps (coverage, netlist smoke test,
four-state run and `make release` for each grade) have not been run on this
RTL.

### Release 1.0 (grade 8, commit 2162ad6)

| Item | Figure | From |
|---|---|---|
| Place and route, grade 8, every clock and hold | The committed seed 1 and seeds 2 and 4 meet every clock with no hold violation. Seed 1: `eng_clk` 96.02 MHz against 90, `sram_clk` 141.52 against 133.33, `rx_clk` 151.47 and `tx_clk` 149.99 against 120, `reg_clk` 104.61 against 50. Seed 3 misses `eng_clk` at 89.41 MHz (see Open) | `make pnr-seeds` in the release run, `runs/release-1.0/summary.md` |
| Utilization, grade 8 | 33,936 LUT4 (40%), 36,930 flip-flops (44%), 513 distributed RAMs, 160 DP16KD (76%), 105 I/O, 3 PLLs, no multipliers | committed seed of the release run |
| Clock crossings | 25 of 25 listed pairs within their bounds in the routed design | `make crossing-check`, release run |
| Worst-case latency, every burst and backlog counted | 2.64 µs against 3 µs from the routed clocks (one 64-word result-link burst, the receive wait bound of 32 engine cycles, bunched results, a drained backlog) | `make latency`, release run |
| SRAM pads | 13 of 13 checks, smallest margin +0.243 ns (read-to-write handover), half cycle into the I/O registers +1.172 ns, with assumed SRAM and board figures | `make pad-check`, release run |
| QSPI pads | 11 of 11 checks from the routed pad-to-pad delays, smallest margin +2.327 ns (write data setup at the target), read setup at the host +4.928 ns, with assumed host, board and clock-network figures | `make pad-check`, release run |
| Pins | Every port on its pin with its I/O standard, one voltage per bank, 21 of 21 checks | `make pin-check`, release run |
| Bitstream | Packs | `make bit`, release run |
| Rate runs at the pins, 1,000,000 keys each, every answer checked | IPv4 at 120.012 M keys/s (worst answer 782 ns), IPv6 from SRAM tails at 50.005 M keys/s (1,540 ns), mixed and colliding streams at 120.012 M slots/s (2,042 and 1,999 ns), update storm of 22,476 commands at 2.856 M applied per second during the mixed stream (the host waited 1.6 µs on `TW_SPACE`) | `make sim-rate`, release run, `runs/sim-rate.md` |
| Top-level testbench | 42 of 42 scenarios on the CI tables and 42 of 42 on the sparse reference tables (53,188 keys), no known miss | `make sim` and `make sim-long`, release run |
| Line coverage of the RTL | 1,828 of 1,875 lines (97.5%), 15 excluded with their reasons in `tb/coverage_exclusions.txt` | `make coverage`, release run, `runs/coverage.md` |
| Netlist smoke test | The smoke scenario passes on the synthesized netlist with the cell models (3 of 3, the same answers as the RTL run) | `make sim-netlist`, release run, `runs/netlist-smoke.md` |
| Four-state run | No unknown control output after reset, 40 keys sent and answered (3 of 3 checks) | `make sim-icarus`, release run |
| Planted faults | 3 of 3 active rows caught (M002, M003, M004), M001 listed as equivalent | `make mutants`, release run, `runs/planted-faults.md` |
| Result assembly out of context, the ECMP baseline | 1,981 LUT4 and 1,298 flip-flops after synthesis, `tx_clk` 169.41 MHz against 160, `eng_clk` 196.66 against 120 (each a third above its clock). The ECMP change may add 198 LUT4 | `make ooc-result`, release run, `runs/ooc-result-baseline.md` |
| Capacity, sparse pair (16,384 IPv4 /24s over 1,024 regions, 8,192 IPv6 /64s by VLAN ID) | 37,559 of 49,152 stage entries, every stage within its 64-entry reserve, loads up to 1.22 times its counts | `kpmodel capacity` and `make capacity-growth`, commit 16354bd, `runs/capacity-growth.md` |
| Capacity, campus pair (17,069 IPv4, 8,192 IPv6) | 38,323 of 49,152 stage entries, 168,274 SRAM words, loads up to 1.11 times its counts (the 11% margin of the memory plan) | same runs |
| Walker against the plain search | 1,000,000 keys per full reference table, no difference | `make model-test`, commit 3bfc23d, and the model tests of the release run |
| Hitless updates in the model | 12,000 planned updates, every intermediate state answers old or new | same |
| Hitless-update protocol | 15 of 15 model runs pass, 3,221,832 states, 12 planted protocol bugs caught | `make model`, commit de421dd, `runs/formal-models.md` (not part of the release run) |
| Key-lane faults, error injection, scrubber, counters and error log | Each scenario passes as listed in the test plan | `make sim`, release run |
| CI | 6 of 6 steps pass in 754 s from a fresh clone with an empty HOME (lint 29 of 29, model tests 129 of 129, testbench 42 of 42, synthesis, clock-net and pin checks and packing, planted faults 3 of 3) | `.ci/run`, commit 947a7b0 |

### Grade 7 work on main

| Item | Figure | From |
|---|---|---|
| Grade 7 engine clock | 72 MHz. The engine PLL's next step, 80 MHz, had no margin: the release 1.0 netlist routed `eng_clk` at 80.04 MHz on grade 7 | `runs/top-pnr-grade7.md`, runs 1 and 3 |
| Place and route, grade 7 | All four seeds meet every clock and hold. Committed seed 1: `eng_clk` 79.50 MHz against 72, `sram_clk` 157.53 against 133.33, `rx_clk` 132.59 and `tx_clk` 182.78 against 120, `reg_clk` 92.45 against 50; `eng_clk` 88.43, 85.79 and 85.59 on seeds 2 to 4 | `make pnr-seeds GRADE=7`, run 3, commit 6f6bc3b, `runs/pnr-grade7-run3/summary.md` |
| Place and route, grade 8, same RTL | All four seeds meet every clock and hold. Seed 1: `eng_clk` 101.06 MHz against 90 (96.02 at release 1.0), `sram_clk` 187.76, `rx_clk` 161.32, `tx_clk` 189.61, `reg_clk` 101.43; `eng_clk` 97.98, 92.30 and 90.42 on seeds 2 to 4 | `make pnr-seeds`, run 3, `runs/pnr-grade8-run3/summary.md` |
| Utilization | 28,680 LUT4 and 37,793 flip-flops after synthesis, 35,230 logic cells (42%) placed, 549 distributed RAMs, 160 DP16KD, 105 I/O, 3 PLLs | run 3 |
| Worst-case latency from the routed clocks | 2.87 µs on grade 7 and 2.40 µs on grade 8 against 3 µs, with training pieces, two SRAM answers per cycle, the slot queue and every added cycle counted | `make latency`, run 3 |
| Clock crossings | 32 of 32 rows of the plan on each grade, every routed crossing arc matched to its synchronizer | `make crossing-check`, run 3 |
| Pins, QSPI pads, bitstream | 21 of 21 pin checks and 11 of 11 QSPI checks on the committed seed of each grade (not on the other seeds, see Open), both bitstreams pack | run 3 |
| SRAM pads | Grade 8: 13 of 13 on all four seeds of run 3. Grade 7: 13 of 13 on all four seeds with the 279-degree capture phase (smallest read data setup +0.236 ns, hold +0.302 ns); at 252 degrees every grade 7 seed missed the read setup by 0.218 to 0.327 ns | `make pad-check`, runs 3 and 4, commit 8a1bea9 |
| Units out of context | Every unit passes a third above its clocks on grade 8, and on grade 7 every unit but the SRAM port (see Open) | `make ooc-units`, commit 6f6bc3b, `runs/ooc-units.md` |
| Result-link training | 8-word pieces in the link's spare capacity; a queued frame waits at most one frame slot for training (worst 4 words measured) | `make sim`, `make sim-72`, link unit benches |
| SRAM slots | A tail request that finds no slot waits in its lane's queue; the burst cases that gave 41 table-error answers on the release RTL answer in full | SRAM unit bench |
| Publish rate | One-write changes every 44 engine cycles under IPv6 traffic; a storm of them at the host's rate keeps at most one command queued at 72 and 90 MHz (it filled the queue at 72 MHz on the release RTL) | scheduler unit bench |
| Lock bit and relock | The frames show lock only while the receive FIFO takes keys; every key sent from the first frame that shows lock is answered after an engine reset, clock return and a CRC relock | `make sim`, `make sim-72` |
| Scrub write-back | A host write issued in the cycle after a scrub return cancels the write-back (sweep of offsets -3 to +4) | SRAM unit bench |
| Top-level testbench | 46 of 46 at 90 MHz and 46 of 46 at 72 MHz, no known miss | `make sim`, `make sim-72`, commit 6f6bc3b |
| Rate runs at 72 and 90 MHz, 1,000,000 keys each, every answer checked | 14 of 14 streams pass. At 72 MHz: IPv4 120.012 M keys/s (worst answer 907 ns), IPv6 tails 50.005 M keys/s (1,840 ns), mixed and colliding 120.012 M slots/s (1,925 and 1,846 ns), planner storm 2.643 M applied per second, slot exhaustion with both lanes at 16 of 16 slots and no table error (2,046 ns), one-write storm with no `TW_SPACE` read short of a burst; `TW_APPLIED` equals `TW_ACCEPTED` after both storms at both clocks | `make sim-rate`, commit 96c8fa2, `runs/sim-rate.md` |
| Unit benches | SRAM 109 of 109, scheduler 31 of 31, host 172 of 172, links 9 of 9, each with its planted bugs caught | commit 6f6bc3b |
| CI | 6 of 6 steps in 894 s from a fresh clone with an empty HOME, both grades synthesized and packed (lint 19 s, model tests 191 s, testbench 245 s, synthesis of both grades side by side 278 s, packing 23 s, planted faults 138 s) | `.ci/run`, commit 4da9c31 |
| Hitless-update models | 25 of 25 runs, 4,641,828 states, 21 planted protocol bugs caught, with the one-cycle-late SRAM grant and the 44-cycle publish rule | `make model`, commit 4e0138f, `runs/formal-models.md` |

### Open

The known-issues list. A listed test stays in and is reported as a known
miss.

| Item | State | Reason |
|---|---|---|
| Seed 3 of the release netlist | Misses `eng_clk` | Routed at 89.41 MHz against 90, every other clock met (release run). Closure at 90 MHz on grade 8 still depends on the placement, because the worst engine-clock paths carry 8 to 9.5 ns of routing. Three of the four release seeds meet every clock, and of seeds 5 to 8 of the same netlist, placed outside the release, seed 6 met and seed 8 missed at 89.06 MHz (run 15 of the place-and-route record). |
| Release 2.0 | Not made | The grade 7 architecture work is on main (second table). The release steps of both grades (four seeds each with their reports, coverage, netlist smoke test, four-state run, `make release GRADE=7` and `GRADE=8`) have not been run on this RTL. |
| SRAM port out of context on grade 7 | `sram_clk` 169.20 MHz against 177.78 | The second return FIFO added a free-count compare and subtract on `sram_clk`. Registering them gave 172.21 and 155.79 MHz on seeds 1 and 2 (the read calibration path then limits) and is not in the design. The full design keeps `sram_clk` at 157.53 MHz against 133.33 on grade 7 (run 3). |
| Tail term of the latency sum | Measured, not derived | The delay of the last tail of a run (9 engine cycles at 72 MHz, 17 at 90 MHz) is the SRAM unit bench's figure for the longest possible run of 44 cycles, not a bound worked out from the slot pool and the SRAM bus. |
| Publish rate of one-command changes | 44 cycles per publish | One-write changes (a chunk write and its publish) keep up with the host port at both engine clocks, but a stream of single publishing writes at the host's full 3.125 M/s would need one every 23 cycles at 72 MHz. The top-level `storm1` stream offers single publishing writes at the rate of two-command changes, because the model plans a next-hop change as one write; the two-command case runs in the scheduler unit bench. |
| Publish rule margin | One cycle | The pipeline model shows that the publish decision is safe with the second pass shown on `recirc` in the same cycle as its first pass on `lane_end`, or one cycle later, and unsafe with two. `kp_engine` drives both from one register stage, and a simulation check in it flags any skew (seen to fire on a copy with `recirc` a cycle late); the check covers the engine, not the wiring between the engine and the scheduler. |
| Host port placement | Unconstrained | The QSPI target sits 60 or more rows from its pads, so its pad margins move with the placement. The QSPI budget passes on the committed seed of each grade in run 3 and misses on seeds 2 to 4 of both (down to -2.249 ns on grade 7 seed 3), and seed 3 of the release netlist misses by 0.561 ns. A placement region (`QSPI_REGION=1`) passed every QSPI check on six grade 8 runs but met `eng_clk` on only two (`runs/qspi-placement-grade8.md`). |
| External interface figures | Assumed | The SRAM, board, oscillator, host and duty-cycle figures of the pad budgets are assumed and must be replaced by the data sheets of the chosen parts. nextpnr does not time the key and result link pads against their edge clocks, so those windows rest on the arithmetic in the budgets. The QSPI check reimplements nextpnr's pip delays from the Trellis timing tables and fails if they disagree with the report. The grade 7 device figures are not confirmed. |
| Stage 0 fill | 536 of 4,096 entries with the campus pair | The walk rules let stage 0 hold only the first visit of a chain, so no placement fills it. The capacity guarantee holds only for tables shaped like the reference pairs. |
| Logic before three synchronizers | Accepted | `key_clock_present` is a compare in front of a `kp_sync` (glitch-free for its count sequence), the receive FIFO's lock input is a compare of the receiver's state in front of its `kp_sync`, and `retrain_req` is forced by `rx_rst` before its own. |
| Placement pictures of the out-of-context runs | Missing | Those runs did not write the placed design, so only the full place-and-route records carry a picture. |
| ECMP member | Not started | Result assembly now has 2,128 LUT4 (the four-result packer added about 280), so the ECMP change will be measured against the release 2.0 baseline. |

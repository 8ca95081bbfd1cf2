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
| `tests/cases/` | Tables, key streams, update storms, the planted-fault table and the reported-fault table written by the project |
| `runs/` | Records of the runs that decided something |

## Test command

CI runs `bash .ci/run`, which installs what it needs and then runs

```
make ci
```

`make ci` lints the RTL, runs the model's unit tests, runs the top-level
testbench and checks that the planted faults, and the faults reported
against the design, are caught. Beside these it
synthesizes the whole design for grades 8 and 7 side by side, checks for
each grade that every clock pin of the netlist takes a known clock, and
packs it for the device. The synthesis side writes its own log, which is
printed at the end. Full-size runs are separate targets:

| Target | What it does |
|---|---|
| `make pnr` | Places and routes the whole design with the committed seed |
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
| `make pad-check-seeds` | Both pad budgets on every seed of `make pnr-seeds` |
| `make ooc-result` | Result assembly and the response transmitter out of context, each clock a third above its own (the baseline for the ECMP change) |
| `make ooc-units` | Every unit of `flow/ooc_units.txt` placed and routed alone, each clock a third above its own (`UNITS=` picks some) |
| `make coverage` | Line coverage of the RTL from the CI testbench, at least 90% |
| `make sim-netlist` | The smoke scenario on the synthesized netlist |
| `make release` | Every full-size result from a clean checkout: synthesis, then the implementation steps (packing, four seeds, pins, crossings, pads on the committed seed and on every seed, latency, bitstream, report, checker self-test, out-of-context baseline) and the verification steps (lint, clock bench, model tests, CI and long testbenches, four-state run, rate runs, coverage, netlist smoke test, planted faults) side by side |

Set `GRADE=7` for the grade 7 build (engine clock 72 MHz). The grade sets
`KP_GRADE` and the engine clock for every tool.

`build/` may be a link to a folder under `/var/cache`. A build stage is redone
when the content of its inputs changes.

## Status

Release 2.1 is commit bb00ea7, the grade 7 image and the grade 8 image of one
RTL. `make release GRADE=7` and `make release GRADE=8` ran on fresh clones of
that commit with an empty HOME and `build/` on an empty folder, and every
step of both passed (`runs/release-2.1.md`). The figures below come from
those two runs unless a row names another run. Later commits leave the RTL
and constraints as they are. They change documents and run records, add the
top-level scenario `rx_reset_request` and a port trace to the testbench, and
add the reported-fault table to `make mutants` (`runs/reported-faults.md`).
Release 1.0 (commit 2162ad6, grade 8 only) is recorded in
`runs/release-1.0.md`.

The changes from release 2.0 (commit 7d8955c, `runs/release-2.0.md`) are
these:

* An SRAM domain reset no longer answers a waiting IPv6 tail lookup twice.
  A return taken in the cycle in which the SRAM crossing closes now clears
  the slot's pending drop, so the fence after such a reset completes.
* A register reset or PLL loss that meets a transfer while the host has
  paused `qspi_sck` now refuses it from the first edge after the pause, and
  the data lines stay released once the reset has ended.
* The SRAM read data and calibration marker hold checks now take the
  capture flop's hold, 0.232 ns on grade 8 and 0.269 ns on grade 7, from
  the same Project Trellis timing data as the rest of the pad budgets.
* The QSPI target's reset flop keeps the name `cut` that the crossing check
  looks for.

### Release 2.1, grade 7 (engine clock 72 MHz)

| Target | Figure | Run |
|---|---|---|
| Engine clock at least 72 MHz, chosen as the highest that closes with margin | 72 MHz. The engine PLL's next step, 80 MHz, had no margin: the release 1.0 netlist routed `eng_clk` at 80.04 MHz on grade 7 | `runs/top-pnr-grade7.md`, runs 1 and 3 |
| Every clock and hold on the committed seed and on at least one of three others, all four reported | All four seeds meet every clock with no hold violation. Committed seed 1: `eng_clk` 84.50 MHz against 72, `sram_clk` 152.74 against 133.33, `rx_clk` 148.96 and `tx_clk` 146.86 against 120, `reg_clk` 91.22 and `qspi_sck` 135.39 against 50. `eng_clk` 85.75, 86.54 and 87.29 MHz on seeds 2 to 4 | `make pnr-seeds GRADE=7`, `runs/release-2.1-grade7/summary.md` |
| Utilization | 35,183 LUT4 (42%), 37,722 flip-flops (45%), 549 distributed RAMs, 160 DP16KD (77%), 105 I/O, 3 PLLs | committed seed |
| Pins and banks | 21 of 21 checks, every port on its pin with its I/O standard, one voltage per bank | `make pin-check` |
| Clock crossings listed, synchronized and bounded in the routed delays | 32 of 32 rows of the clock and reset plan, each routed crossing arc matched to its synchronizer or FIFO | `make crossing-check`, `runs/release-2.1-grade7/crossings.txt` |
| SRAM pad budget with grade 7 device figures | 13 of 13 on all four seeds, with the capture flop's hold. Committed seed: read data hold +0.038 ns (smallest), read data setup +0.394 ns, read-to-write handover +0.217 ns, half cycle into the I/O registers +0.707 ns. Over the four seeds the read hold is +0.033 to +0.066 ns and the read setup +0.062 to +0.394 ns. SRAM and board figures assumed | `make pad-check`, `make pad-check-seeds`, `runs/release-2.1.md` |
| QSPI pad budget on every seed | 11 of 11 on all four seeds, smallest margin +4.699 to +4.788 ns. Committed seed: read setup at the host +7.099 ns, lines released 7.694 ns after `qspi_cs_n` rises (+8.306 ns), with assumed host, board and clock-network figures | same |
| Key and result link capture budgets | 0.152 ns on each side of the key bit and 0.532 ns of the result window left, with the grade 8 device figures scaled by an assumed 1.285 | Rate and latency budgets, sections Key link capture and Result link output (arithmetic, not a run) |
| Every answer within 3 µs of its key's last bit | 2.87 µs from the routed clocks, with a training piece, two SRAM answers per cycle, the slot queue, the receive wait bound and every added cycle counted | `make latency`, `runs/release-2.1-grade7/latency.txt` |
| Bitstream | Packs | `make bit` |
| Rate runs, 1,000,000 keys per stream, every answer checked | 7 of 7 streams at 72 MHz. IPv4 120.012 M keys/s (worst answer 907 ns), IPv6 tails 50.005 M keys/s (1,840 ns), mixed and colliding 120.012 M slots/s (1,925 and 1,846 ns), slot exhaustion with both lanes at 16 of 16 slots and no table error (2,046 ns), planner storm 2.645 M commands applied per second, one-write storm with no `TW_SPACE` read short of a burst; `TW_APPLIED` equals `TW_ACCEPTED` after both storms | `make sim-rate`, `runs/sim-rate.md` (the same figures as release 2.0) |
| Top-level testbench | 48 of 48 at 72 MHz, and 48 of 48 on the sparse reference tables (224,749 keys), no known miss | `make sim`, `make sim-long` |
| Line coverage at least 90% | 1,948 of 1,982 lines (98.3%), 15 excluded with their reasons | `make coverage`, `runs/coverage.md` |
| Smoke test on the grade 7 netlist | 3 of 3 | `make sim-netlist`, `runs/netlist-smoke.md` |
| Four-state run | 3 of 3, no unknown control output after reset, 40 keys answered | `make sim-icarus` |
| Planted faults | 3 of 3 active rows caught (M002, M003, M004), M001 equivalent | `make mutants`, `runs/planted-faults.md` |
| Checks of the checkers | 26 of 26 bad inputs fail for the planted reason | `make check-selftest` |
| Result assembly out of context, the ECMP baseline | 2,128 LUT4 and 1,440 flip-flops, `tx_clk` 186.74 MHz against 160, `eng_clk` 137.84 against 96 | `make ooc-result`, `runs/ooc-result-baseline.md` |
| Units out of context, a third above their clocks | Every unit passes. The SRAM port and the host port were run again on the release RTL, the other five units on release 2.0, whose RTL they keep | `make ooc-units GRADE=7`, `runs/ooc-units.md` |

### Release 2.1, grade 8 (engine clock 90 MHz)

| Target | Figure | Run |
|---|---|---|
| Every clock and hold on the committed seed and on at least one of three others, all four reported | All four seeds meet every clock with no hold violation. Committed seed 1: `eng_clk` 96.48 MHz against 90, `sram_clk` 188.47, `rx_clk` 155.09, `tx_clk` 195.92, `reg_clk` 110.42, `qspi_sck` 150.92. `eng_clk` 95.94, 97.39 and 97.29 MHz on seeds 2 to 4 | `make pnr-seeds`, `runs/release-2.1-grade8/summary.md` |
| Utilization | 35,201 LUT4 (42%), 37,722 flip-flops (45%), 549 distributed RAMs, 160 DP16KD (77%), 105 I/O, 3 PLLs | committed seed |
| Pins and banks | 21 of 21 | `make pin-check` |
| Clock crossings | 32 of 32 rows | `make crossing-check`, `runs/release-2.1-grade8/crossings.txt` |
| SRAM pad budget | 13 of 13 on all four seeds, with the capture flop's hold. Committed seed: handover +0.243 ns (smallest), read data setup +0.264 ns, read data hold +0.417 ns, half cycle +0.926 ns. Over the four seeds the read hold is +0.287 to +0.421 ns and the read setup +0.264 to +0.683 ns. SRAM and board figures assumed | `make pad-check`, `make pad-check-seeds`, `runs/release-2.1.md` |
| QSPI pad budget on every seed | 11 of 11 on all four seeds, smallest margin +4.970 to +5.141 ns. Committed seed: read setup at the host +7.564 ns, lines released after 7.021 ns | same |
| Key and result link capture budgets | 0.272 ns on each side of the key bit, 0.607 ns of the result window | Rate and latency budgets, same sections (arithmetic) |
| Every answer within 3 µs | 2.40 µs from the routed clocks | `make latency` |
| Bitstream | Packs | `make bit` |
| Rate runs, 1,000,000 keys per stream, every answer checked | 7 of 7 streams at 90 MHz. IPv4 120.012 M keys/s (841 ns), IPv6 tails 50.005 M keys/s (1,546 ns), mixed and colliding 120.012 M slots/s (1,649 and 1,579 ns), slot exhaustion (1,641 ns), planner storm 2.857 M applied per second (host waited 2.1 µs on `TW_SPACE`), one-write storm with no short read | `make sim-rate`, `runs/sim-rate.md` (the same figures as release 2.0) |
| Top-level testbench | 48 of 48 at 90 MHz, and 48 of 48 on the sparse reference tables (223,903 keys) | `make sim`, `make sim-long` |
| Line coverage | 1,940 of 1,982 lines (97.9%) | `make coverage` |
| Smoke test on the grade 8 netlist | 3 of 3 | `make sim-netlist` |
| Four-state run | 3 of 3 | `make sim-icarus` |
| Planted faults | 3 of 3 active rows caught, M001 equivalent | `make mutants` |
| Checks of the checkers | 26 of 26 | `make check-selftest` |
| Result assembly out of context | 2,128 LUT4, `tx_clk` 207.30 MHz against 160, `eng_clk` 154.27 against 120 | `make ooc-result` |
| Units out of context | Every unit passes, the SRAM port and the host port on the release RTL | `make ooc-units`, `runs/ooc-units.md` |

### Both grades

| Target | Figure | Run |
|---|---|---|
| Unit benches | SRAM port 121 of 121 and host port 202 of 202 on the release RTL. Links 9 of 9, scheduler 31 of 31, scrub sweep 5 of 5, engine 57 of 57 at 3 and 2 cycles per stage on release 2.0, whose sources for those benches are unchanged. Each with its planted bugs caught | `runs/release-2.1.md`, `runs/release-2.0.md` |
| Top-level testbench after release 2.1 | 49 of 49 at 90 MHz and 49 of 49 at 72 MHz, no known miss. The added scenario `rx_reset_request` checks 65 frames for the retrain request after a receive reset at each clock, and none lacks it | `make sim`, `make sim-72`, commit df9a03f |
| Faults reported against the design | R002 (the hunting count kept through a receive reset) is caught by `rx_reset_request`, 15 of 76 frames without the retrain request. R001 (the crossing FIFO's second reset round skipped) changes only when the SRAM crossing reopens after an SRAM reset, which the interface specification leaves free, so no check can fail on it, and it is not run | `make mutants`, `runs/reported-faults.md` |
| Hitless-update protocol | 25 of 25 model runs, 4,641,828 states in the largest, 21 planted protocol bugs caught, with the one-cycle-late SRAM grant and the 44-cycle publish rule | `make model`, commit 7d8955c, `runs/formal-models.md` (the models have not changed since) |
| Walker against the plain search | 1,000,000 keys per full reference table, no difference | `make model-test`, 129 of 129 in both release runs |
| Capacity, sparse pair (16,384 IPv4 /24s over 1,024 regions, 8,192 IPv6 /64s by VLAN ID) | 37,559 of 49,152 stage entries, every stage within its 64-entry reserve, loads up to 1.22 times its counts | `kpmodel capacity` and `make capacity-growth`, commit 16354bd, `runs/capacity-growth.md` (the table builder has not changed since) |
| Capacity, campus pair (17,069 IPv4, 8,192 IPv6) | 38,323 of 49,152 stage entries, 168,274 SRAM words, loads up to 1.11 times its counts | same |
| CI near twenty minutes, both grades synthesized and packed | `.ci/run` passes in 822 s (13 min 42 s) from a fresh clone with an empty HOME: lint 29 of 29 (15 s), model tests 129 of 129 (177 s), testbench 49 of 49 (265 s), planted faults 3 of 3 and reported faults 1 of 1 (365 s, the faulted and unfaulted testbench side by side), and beside them synthesis of both grades (240 s) with clock-net and pin checks and packing (23 s). Before the reported faults were added it passed in 568 s on commit 1fd03e9 | `.ci/run`, commit a2a706e |

### Release 2.1 against release 2.0

Both releases meet every target on both grades, with all four seeds of each
closing. These figures moved:

| Figure | Release 2.0 (commit 7d8955c) | Release 2.1 | Cause |
|---|---|---|---|
| Grade 7 `eng_clk`, committed seed and range | 89.75 MHz, seeds 80.04 to 89.75 | 84.50 MHz, seeds 84.50 to 87.29 | Placement of the receive FIFO's pop loop, whose routing grew from 8.81 to 9.50 ns on seed 1. The slowest seed rose |
| Grade 8 `eng_clk`, committed seed and range | 98.30 MHz, seeds 98.30 to 99.87 | 96.48 MHz, seeds 95.94 to 97.39 | The same loop, 8.35 ns of routing |
| Grade 7 `tx_clk`, committed seed | 168.58 MHz | 146.86 MHz | A transmit reset copy into the frame FIFO's empty flag, 6.81 ns on this placement. Not traced further |
| Grade 7 SRAM read window | Setup +0.061 to +0.754 ns, hold +0.288 to +0.552 ns without the capture flop's hold | Setup +0.062 to +0.394 ns, hold +0.033 to +0.066 ns with it | The capture flop's hold (0.269 ns) is now taken, and the capture flops are placed freely |
| Grade 8 SRAM read window | Setup +0.208 to +0.715 ns, hold +0.509 to +0.871 ns without the capture flop's hold | Setup +0.264 to +0.683 ns, hold +0.287 to +0.421 ns with it | The same, 0.232 ns |
| `rx_clk`, committed seed | 144.76 MHz on grade 7, 145.20 on grade 8 | 148.96 and 155.09 MHz | Not traced |
| QSPI read setup at the host, committed seed | +6.560 ns on grade 7, +7.848 on grade 8 | +7.099 and +7.564 ns | Not traced |
| Top-level scenarios | 46 | 48 | `sram_close_take` and `paused_write_reset` |
| Line coverage | 98.3% and 97.8% | 98.3% and 97.9% | The new scenarios |

The latency sums (2.87 and 2.40 µs), the rate runs, the crossing rows,
the pin checks and result assembly out of context are unchanged.

### Open

The known-issues list. A listed test stays in and is reported as a known
miss.

| Item | State | Reason |
|---|---|---|
| SRAM read window on grade 7 | Met on every seed with +0.033 ns of read hold and +0.062 ns of read setup at the least | With the capture flop's hold taken, the grade 7 read hold is +0.033 to +0.066 ns on the four seeds, and the read setup falls to +0.062 ns on seed 3. The capture flops of the 36 data lines are placed freely, so the spread of their routes from the pads takes most of the window, and a new placement can miss it. Fixing the capture flops beside their pads and moving the capture phase to the middle of the window has not been tried. |
| Grade 7 latency margin | 0.13 µs | The worst-case sum is 2.87 µs against 3 µs at 72 MHz. A lower engine clock or one more queued term would not fit. |
| Crossing check by name | A synchronizer is matched by the start of its cell name | Synthesis names some flops after a net that starts at a synchronizer (for example `host.u_target.cut_TRELLIS_FF_Q_CE_...`), and an arc into such a flop would be taken as landing on the synchronizer. In both release runs row 23 reaches one arc, so none does, but the check would not see one. |
| Key clock stop detection on grade 7 | About 40 ns between the two detectors | The receive FIFO's watch reports every key clock stop longer than about 230 ns on grade 7 and the register-domain detector needs about 270 ns, so every stop that resets the receive domain also stops the reads, with about 40 ns to spare (90 ns on grade 8). These figures are worked out in the clock and reset plan and have not been measured. |
| Lookup lost on a full SRAM wait queue | No answer and no epoch step | The queue bound in the budgets rules this out, so the SRAM port only logs it as a fault (error log kind 3). If it happened, the ASIC would not see the loss through the result link. |
| Tail term of the latency sum | Measured, not derived | The delay of the last tail of a run (9 engine cycles at 72 MHz, 17 at 90 MHz) is the SRAM unit bench's figure for the longest possible run of 44 cycles, not a bound worked out from the slot pool and the SRAM bus. |
| Publish rate of one-command changes | 44 cycles per publish | One-write changes (a chunk write and its publish) keep up with the host port at both engine clocks, but a stream of single publishing writes at the host's full 3.125 M/s would need one every 23 cycles at 72 MHz. The top-level `storm1` stream offers single publishing writes at the rate of two-command changes, because the model plans a next-hop change as one write; the two-command case runs in the scheduler unit bench. |
| Publish rule margin | One cycle | The pipeline model shows that the publish decision is safe with the second pass shown on `recirc` in the same cycle as its first pass on `lane_end`, or one cycle later, and unsafe with two. `kp_engine` drives both from one register stage, and a simulation check in it flags any skew (seen to fire on a copy with `recirc` a cycle late); the check covers the engine, not the wiring between the engine and the scheduler. |
| Murphi run time | 25 s of a 300 s limit under load | The full pipeline model took 275 s beside the two release 2.0 runs. A run that reaches the limit fails `make model`, so a loaded machine can fail the target without a fault in the model. |
| Protocol models and the SRAM crossing | The closing cycle is not modelled | The messages model answers the waiting lookups in the step of the SRAM reset, so the double answer mended in release 2.1 could not occur in it. The top-level scenario `sram_close_take` and the SRAM port bench make that case. |
| External interface figures | Assumed | The SRAM, board, oscillator, host and duty-cycle figures of the pad budgets are assumed and must be replaced by the data sheets of the chosen parts. The grade 7 device figures of the link budgets are the grade 8 figures scaled by an assumed 1.285, and the pad budgets take theirs from the place-and-route tool's timing data, not from a data sheet. nextpnr does not time the key and result link pads against their edge clocks, so those windows rest on the arithmetic in the budgets. The QSPI check reimplements nextpnr's pip delays from the Trellis timing tables and fails if they disagree with the report. |
| Engine clock closure | Depends on the placement | The worst `eng_clk` path on both grades is the receive FIFO's pop loop into the parser, with 8.35 to 9.50 ns of routing against 2.02 to 2.33 ns of logic on the committed seeds. All eight release 2.1 seeds met, but in release 1.0 one grade 8 seed missed at 89.41 MHz, so every RTL change needs `make pnr-seeds` on both grades. A region for the receive FIFO and the parser has not been tried. |
| Stage 0 fill | 536 of 4,096 entries with the campus pair | The walk rules let stage 0 hold only the first visit of a chain, so no placement fills it. The capacity guarantee holds only for tables shaped like the reference pairs. |
| Logic before three synchronizers | Accepted | `key_clock_present` is a compare in front of a `kp_sync` (glitch-free for its count sequence), the receive FIFO's lock input is a compare of the receiver's state in front of its `kp_sync`, and `retrain_req` is forced by `rx_rst` before its own. |
| Placement pictures of the out-of-context runs | Missing | Those runs do not write the placed design, so only the full place-and-route records carry a picture. |
| Second reset round of the crossing FIFO | No test can see it | `kp_cdc_fifo` runs another reset round after a write-side reset that came and went while the reader still acknowledged an earlier round. Both pointers are already clear then, so the round changes nothing that the FIFO holds. Its only effects are a `rd_reset_seen` pulse, which no instance connects, and the time at which the write side is ready again. Without it (reported fault R001) the SRAM crossing reopens one round sooner after an SRAM reset, and at 72 MHz one lookup of `sram_replay` was answered with its route instead of the dropped status. The interface specification allows both. |
| Every-lane fault shorter than four words | A changed word can be answered with a route | A fault or disturbance of every lane that is over before four words are rejected leaves the link locked. The word in which it ends can differ in every lane, and about one such word in 256 passes the CRC, as the word in which a fault begins can (interface specification, Lane faults). That word is taken after the rejected words have advanced the key epoch, or with no step at all when the disturbance lies within one word, so it is answered with the route of a key that the ASIC did not send, under the tag that the word shows. The ASIC discards the answer when no key is outstanding under that tag, but a key outstanding under it and not held by the epoch rule takes the wrong route when this answer arrives before its own. This follows from the specification's framing and `kp_key_rx`; no scenario makes such a fault, since the bench aligns its every-lane faults to whole words. |
| ECMP member | Not started | It will be measured against the result assembly baseline, 2,128 LUT4, with at most 212 more. |

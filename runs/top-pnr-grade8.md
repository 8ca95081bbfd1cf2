# Full place and route, grade 8, committed seed

All the runs used `make pnr` (nextpnr-ecp5 0.11, `--placer static`, seed 1,
one thread) with the committed LPF, which constrains every clock. No other
seed was run. The RTL of the other units changed between the runs, so the
engine and scheduler figures are not comparable from run to run.

## Run 1: one reset synchronizer per domain

The first routed run (scheduler still a stand-in kept under `build/`) missed
`rx_clk` and `sram_clk`. Both worst paths start at a reset synchronizer
in `kp_resets`, placed near the reference clock pin on the right side, and
cross the die before any logic:

```
Info:   clk-to-q  0.40  0.40 Source key_rx.rx_rst_TRELLIS_FF_Q.Q
Info:    routing  3.00  3.39 Net rx_rst (88,54) -> (21,55)
...
Info: 2.39 ns logic, 7.34 ns routing
Info:   clk-to-q  0.40  0.40 Source resets.sram_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  2.84  3.24 Net sram_rst (95,56) -> (82,12)
```

The fix gave every unit its own copy flop of its domain reset in `kp_top`.

## Run 2: copies with an asynchronous set

The copies took the reset request as an asynchronous set, so that they
asserted at once like the synchronizer. `sram_clk` then passed, but yosys
merged the identical copies of each domain into one flop, and nextpnr packed
that flop into the slice of the synchronizer, which has the same clock and
set. The reset paths became longer:

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo_rx_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  4.58  4.98 Net key_rx_rst (110,41) -> (14,27)
Info:   clk-to-q  0.40  0.40 Source host_eng_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  5.14  5.53 Net engine_rst (117,54) -> (21,27)
```

The copies now have no asynchronous set and carry `keep`, so each stays a
separate flop that the placer can move to its unit. A unit therefore sees
its reset one cycle after the synchronizer in assertion too, which the clock
and reset plan states.

## Run 3: kept copies without a set

With separate copies, the receive and SRAM clocks pass. The worst
`sram_clk` and `reg_clk` paths still start at a reset copy, with slack
(181.88 and 138.64 MHz), and no failing path starts at a reset. `eng_clk` still misses its target. Its worst
path now starts and ends inside the engine-side units, from the table
command FIFO of `kp_host` to the update logic of `kp_sched`:

```
ERROR: Max frequency for clock                '$glbnet$eng_clk': 80.47 MHz (FAIL at 90.00 MHz)
Info:   clk-to-q  0.40  0.40 Source host.u_commands.rd_addr_TRELLIS_FF_Q_3.Q
Info:    routing  1.68  3.12 Net host.u_commands.mem.0.30_DO_3[0] (93,35) -> (71,35)
Info: 2.19 ns logic, 10.23 ns routing
```

That path belongs to the units, not to the top level. The routed crossing
check (`make crossing-check`) passes on all 24 clock pairs that nextpnr
lists and fails on one, a `reg_clk` to `qspi_cs_n` arc, because `kp_host`
uses `qspi_cs_n` as a clock that has no constraint. The pin check of the
routed design passes (21 checks). The summary and the placement picture are
in `runs/pnr-grade8/`.

## Figures

| Clock | Target MHz | Run 1 | Run 2 | Run 3 |
|---|---|---|---|---|
| `rx_clk` | 120 | 102.68 FAIL | 107.90 FAIL | 150.88 |
| `tx_clk` | 120 | 146.91 | 182.45 | 162.10 |
| `eng_clk` | 90 | 106.81 | 64.20 FAIL | 80.47 FAIL |
| `sram_clk` | 133.33 | 110.07 FAIL | 161.06 | 181.88 |
| `sram_cap_clk` | 133.33 | 181.39 | 317.56 | 277.93 |
| `reg_clk` | 50 | 138.22 | 150.67 | 138.64 |
| `qspi_sck` | 50 | 129.37 | 129.37 | 133.42 |
| `ref_clk` | 100 | 261.16 | 264.13 | 248.14 |
| LUT4 used | | 16,306 | 28,047 | 29,316 |
| Flip-flops | | 26,258 | 34,714 | 34,858 |
| DP16KD | | 96 | 160 | 160 |

Run 1 used a stand-in scheduler, so its `eng_clk` figure does not include the
scheduler. Hold violations were reported as zero in every run (nextpnr prints
a count only when it is above zero). `crc_error_pulse` and `lock_lost_pulse`
appear as clocks because `kp_host` counts those pulses on their own edges.

## Not checked

Only seed 1 was run, so `make pnr-seeds` and the bitstream (`make bit`,
which needs a run that meets timing) have not been run. The edge clock paths
inside the IOLOGIC cells are not timed by nextpnr.

## Run 4: four seeds after the command prefetch

Commit cbd84d7 was placed and routed with `make pnr-seeds` (seeds 1 to 4 side
by side, `--placer static`). Every clock but `eng_clk` passed on the seeds
that finished. Seeds 2 and 3 were still routing after 40 minutes and were
stopped. The summary is in `runs/pnr-grade8-second/`.

| Seed | eng_clk MHz | Result |
|---|---|---|
| 1 | 83.58 | FAIL at 90 |
| 2 | 69.57 (placer estimate) | stopped while routing |
| 3 | 74.47 (placer estimate) | stopped while routing |
| 4 | 83.72 | FAIL at 90 |

Every `eng_clk` endpoint over 11.11 ns was in the scheduler's command path.
The prefetch buffer had cut the path through the FIFO's read data, but the
decision logic still ran from the SRAM port's ready flag through the send,
fence and consume logic into a LUT that Yosys merged into the host FIFO's
pop, and back to the buffer's load enable:

```
Info:   clk-to-q  0.40  0.40 Source sram_port.keep_head_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  6.43 Source sched.update.flip_LUT4_Z_D_LUT4_Z.F
Info:    routing  2.61  9.04 Net sched.update.flip_LUT4_Z_D[1] (72,27) -> (80,71)
Info:    routing  1.61  10.84 Net sched.update.consume (80,71) -> (71,54)
Info:      setup  0.00  11.96 Source sched.update.head_TRELLIS_FF_Q_14.CE
Info: 2.68 ns logic, 9.28 ns routing
```

The fix took every command decision from registers and acted on it in the
next cycle, with the pop itself a register (commit fbcdd58). Out of context
the failing endpoints dropped from 9.8 to 12.0 ns to 2.7 to 4.8 ns.

## Run 5: four seeds after the two-phase command cadence

Commit fbcdd58 was placed and routed with `make pnr-seeds`. Every clock and
hold are met on the committed seed and on the three others, and the
bitstream packs (`make bit`). The summary and the placement picture are in
`runs/pnr-grade8-final/`.

| Seed | eng_clk MHz | rx_clk | tx_clk | sram_clk | reg_clk | Hold violations |
|---|---|---|---|---|---|---|
| 1 (committed) | 111.40 | 152.00 | 148.94 | 166.36 | 158.70 | 0 |
| 2 | 114.80 | 146.65 | 157.43 | 175.38 | 161.08 | 0 |
| 3 | 104.01 | 154.87 | 168.32 | 164.15 | 170.36 | 0 |
| 4 | 112.79 | 150.81 | 142.59 | 168.04 | 158.55 | 0 |

| Run | eng_clk, seed 1 | Worst eng_clk path |
|---|---|---|
| 3 (first full design) | 80.47 MHz | command FIFO read data into the scheduler |
| 4 (prefetch buffer) | 83.58 MHz | SRAM port ready through the command decisions into the pop |
| 5 (two-phase cadence) | 111.40 MHz | receive FIFO read address into the parser buffer, 8.98 ns |

The committed seed took about 90 minutes to route, against 30 to 45 for the
others. The design uses 30,595 LUT4, 35,594 flip-flops and 160 DP16KD.

The pin check of the routed design passes (21 checks). The crossing check of
the routed delays (`make crossing-check`, `runs/pnr-grade8-final/crossings.txt`)
passes 23 clock pairs and fails one: `qspi_cs_n` drives flops of the QSPI
target as a clock, so the pair from `reg_clk` has no constraint to check
against. The QSPI and SRAM pad timing (the external budgets) were not
checked.

## Run 6: QSPI target without a chip-select clock

Runs 3 and 5 left one crossing pair failing, `reg_clk` to `qspi_cs_n`. The
QSPI target armed each transfer in a flop clocked by the falling edge of
`qspi_cs_n`, so nextpnr treated the pin as a clock without a constraint.
The synthesized netlist of the commit before the fix shows it in the new
clock net check:

```
FAIL qspi_cs_n: 1 TRELLIS_FF, not a clock of the clock list or the LPF (qspi_cs_n_TRELLIS_FF_CLK.CLK)
14 passed, 1 failed
```

The target now runs on `qspi_sck` alone. `qspi_cs_n` is the asynchronous
reset of its transfer state, and a register reset or PLL loss sets a flop
that a two-flop synchronizer brings into `qspi_sck`. The clock and reset
plan lists the three host port crossings and their bounds, and the crossing
check now takes its pairs and rules from that table. The design was
synthesized and placed and routed once with `make pnr` (seed 1, one thread,
15 min 50 s, of which 265 s placement and 372 s routing).

```
Info: Max frequency for clock '$glbnet$qspi_sck$TRELLIS_IO_IN': 110.96 MHz (PASS at 50.00 MHz)
PASS qspi_cs_n -> qspi_sck: worst 2.39 ns, bound 8.00 ns, 11 loads on LSR, row 17
PASS reg_clk -> qspi_sck: worst 3.29 ns, bound 20.00 ns, 89 arcs, rows 15, 16
24 passed, 0 failed
```

| Check | Run 5 | Run 6 |
|---|---|---|
| Clock nets of the netlist | `qspi_cs_n` clocks a flop | 14 nets, all known |
| Crossing pairs passing | 23 of 24 | 23 of 23, and the `qspi_cs_n` pin row |
| `qspi_sck` flops | 178 | 182 |
| `eng_clk`, seed 1 | 111.40 MHz | 116.16 MHz |
| `reg_clk`, seed 1 | 158.70 MHz | 144.43 MHz |
| Hold violations | 0 | 0 |

Every clock and hold are met on seed 1, the pin check of the routed design
passes (21 checks) and the bitstream packs (`make bit`). The per-pair
results are in `runs/pnr-grade8-qspi/crossings.txt` and the summary in
`runs/pnr-grade8-qspi/summary.md`. Seeds 2 to 4 were not run. The I/O
buffer, global clock and host figures of the QSPI budget are assumed, and
nextpnr does not time the pads against them. The budget shows that a host
sampling read data on the rising edge fails at 50 MHz by 4.7 ns, so the
interface now asks for a half-clock read sample delay.

## Run 7: read data launched on the rising edge

Run 6 left the host sampling read data half a clock late, because a nibble
launched on the falling edge of `qspi_sck` reached the host 12.66 ns later,
against the 8.0 ns that a rising-edge sample leaves. The target now
launches each nibble on the rising edge at which the host samples the one
before, so the nibble has a full clock, and it turns its drivers on with the
first nibble at the ninth dummy clock. No flop of the target uses the
falling edge any more. The design was synthesized and placed and routed
once with `make pnr` (seed 1, one thread, 33 min on a loaded machine,
of which 316 s placement and 1375 s routing).

```
Info: Max frequency for clock '$glbnet$qspi_sck$TRELLIS_IO_IN': 147.58 MHz (PASS at 50.00 MHz)
Info: Max delay posedge $glbnet$qspi_sck$TRELLIS_IO_IN -> <async>                               : 5.34 ns
PASS qspi_cs_n -> qspi_sck: worst 4.07 ns, bound 8.00 ns, 11 loads on LSR, row 17
24 passed, 0 failed
```

| Check | Run 6 | Run 7 |
|---|---|---|
| Host read sample point at 50 MHz | Falling edge, half a clock late | Rising edge |
| Read data, host edge to host pin | 12.66 ns | 14.21 ns |
| Read setup slack at the host, rising-edge sample | -4.7 ns | 3.79 ns |
| Read hold slack at the host, routed part only | 5.1 ns | 6.48 ns |
| Lines released after `qspi_cs_n` rises | 14.1 ns | 15.57 ns |
| Write data setup slack at the target | 3.89 ns | 1.82 ns |
| `qspi_cs_n` to its reset inputs | 1.95 to 2.39 ns | 3.72 to 4.07 ns |
| `eng_clk`, seed 1 | 116.16 MHz | 103.25 MHz |
| `reg_clk`, seed 1 | 144.43 MHz | 125.06 MHz |
| Hold violations | 0 | 0 |
| Crossing pairs passing | 23 of 23, and the `qspi_cs_n` pin row | 23 of 23, and the `qspi_cs_n` pin row |

The flop to pad path grew from 3.79 to 5.34 ns and the `qspi_cs_n` reset
net from 2.39 to 4.07 ns, because the placer put the target further from
bank 8 in this run (its flops near column 84, the pads at columns 4 to 18).
The release after `qspi_cs_n` therefore rose to 15.57 ns, past the 15 ns
high time that the interface asked of the host after a read, and the
interface now asks for 16 ns. Nothing holds the target near its pads, so
these figures move with the placement.

Every clock and hold are met on seed 1, and the pin check of the routed
design passes (21 checks). The per-pair results are in
`runs/pnr-grade8-qspi2/crossings.txt` and the summary in
`runs/pnr-grade8-qspi2/summary.md`. Seeds 2 to 4 were not run, nor was
`make bit`. The I/O buffer, global clock, board and host figures of the
QSPI budget are assumed, and nextpnr does not time the pads against them.

## Run 8: receive parser after the four-word take

Once the receive FIFO was split into four banks read four words at a time,
`eng_clk` failed on seed 2 at 80.70 MHz. The worst path ran from the read
address of a FIFO bank through the LUT-RAM read and eight LUT levels of the
parser to the clock enable of the key epoch, which is placed next to its
users on the right side of the die:

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo.g_bank[0].u_bank.rd_addr_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  1.48 Source rx_fifo.g_bank[0].u_bank.mem.0.35$DPRAM_COMB3.F
Info:    routing  3.10  10.95 Net sched.engine_was_reset_LUT4_C_Z_LUT4_C_Z_LUT4_D_Z[3] (21,31) -> (78,35)
Info:    routing  1.26  12.39 Net sched.cur_epoch_TRELLIS_FF_Q_CE (78,35) -> (95,36)
Info: 2.38 ns logic, 10.02 ns routing
```

The parser decided its take, its reject count and so the epoch step from
words read straight out of the LUT-RAM, and the step then drove the enable
of a count that sits far from the receive side. Three changes cut this:

* Each FIFO bank shows its head word from an output register, which is
  refilled in the cycle it is popped. The parser now starts from flops. The
  crossing takes one more engine cycle, so the unqueued latency is
  `6 Trx + 105 Teng + 19 Tsram + 11 Ttx` and the worst case is 2.57 µs at
  90 MHz and 3.14 µs at 72 MHz (`scripts/latency.py`). The FIFO depth does
  not change, because the output register holds the word outside the bank.
* The epoch step is registered and added to the count after the register
  (`cur_epoch = epoch_base + epoch_step`). This gives exactly the same epoch
  in every cycle as the enable did, so no lookup changes its epoch. The unit
  bench now compares the epoch in every cycle with a count stepped by
  `epoch_event` and `engine_exit`, and the planted bug `late-epoch`, which
  shows the epoch one cycle late as a plain register of the step would,
  fails that check.
* The lane-busy flags are registered with the second passes, and the reject
  count is registered before the CRC error counter like the request counts.

The scheduler out of context (`make ooc UNIT=kp_sched FREQ=120`, seed 1)
went from 110.90 MHz (FAIL) to 131.18 MHz, with the worst path now inside the
parser, from `have_first` through the take to `first_tag`.

Seeds 1 and 2 were then placed and routed side by side (`make -j2` on both
`routed.json` targets, one thread each). `eng_clk` passed on both, 90.83 and
93.62 MHz, but on both seeds the worst path ended in `v6_counted`, the
register that was meant to keep the parser off the key counters. It was
placed next to the counters near the host, so the parser still crossed the
die:

```
Info:    routing  2.28  10.71 Net sched.epoch_step_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_C_LUT4_C_Z_LUT4_Z_1_C_LUT4_D_1_Z_LUT4_D_A_LUT4_C_Z_LUT4_D_1_Z_LUT4_D_Z[1] (51,57) -> (91,59)
Info:      setup  0.00  11.01 Source sched.v6_counted_TRELLIS_FF_Q_1.DI
Info: 2.02 ns logic, 8.99 ns routing
```

The request and reject counts now pass two registers before the adders, so
`CNT_KEYS_V4`, `CNT_KEYS_V6` and `CNT_CRC_ERRORS` trail by two cycles. Seed 2
of that first change also missed `sram_clk` by 0.08 ns (132.71 MHz) on a path
from the `sram_sram_reset` copy to the SRAM controller, which is described
under Not checked below.

With the second change, both seeds meet every clock. Seed 1 took 17.5
minutes and seed 2 took 21.3. The worst `eng_clk` paths are now the FIFO pop
loop on seed 1 and a parser buffer write from the FIFO's reset copy on
seed 2:

```
Info:   clk-to-q  0.40  0.40 Source rx_fifo.read_bank_TRELLIS_FF_Q_1.Q
Info:    routing  1.75  9.82 Net rx_fifo.bank_load[0] (19,40) -> (21,63)
Info:      setup  0.00  10.57 Source rx_fifo.g_bank[0].u_bank.rd_gray_step_TRELLIS_FF_Q_5.CE
Info:   clk-to-q  0.40  0.40 Source rx_fifo_eng_reset.rst_TRELLIS_FF_Q.Q
Info:    routing  1.90  2.30 Net rx_fifo_eng_rst (59,47) -> (16,47)
Info:      setup  0.00  10.32 Source sched.parser.buffer[2]_TRELLIS_FF_Q_15.DI
```

Out of context the final scheduler reaches 129.57 MHz against 120, with its
worst path from `parser.count` to `update.in_flight`.

| Clock | Target MHz | Before, seed 2 | First change, seed 1 | First change, seed 2 | Final, seed 1 | Final, seed 2 |
|---|---|---|---|---|---|---|
| `eng_clk` | 90 | 80.70 FAIL | 90.83 | 93.62 | 94.56 | 96.85 |
| `rx_clk` | 120 | 136.13 | 149.54 | 144.93 | 137.95 | 136.76 |
| `tx_clk` | 120 | 167.90 | 139.28 | 151.88 | 144.49 | 153.00 |
| `sram_clk` | 133.33 | 168.35 | 160.41 | 132.71 FAIL | 138.18 | 138.45 |
| `sram_cap_clk` | 133.33 | 273.30 | 303.86 | 279.56 | 283.45 | 262.54 |
| `reg_clk` | 50 | 151.22 | 146.03 | 136.87 | 133.71 | 126.02 |
| `qspi_sck` | 50 | 112.28 | 110.64 | 114.13 | 93.09 | 94.86 |
| `ref_clk` | 100 | 213.81 | 230.68 | 223.16 | 231.16 | 228.21 |
| LUT4 (before packing) | | 32,440 | 32,518 | 32,518 | 32,492 | 32,492 |
| Flip-flops | | 35,902 | 36,222 | 36,222 | 36,226 | 36,226 |

No run reported a hold violation. On the final routed designs the crossing
check passes 24 of 24 on both seeds, the pin check passes (21 checks, seed
1), and `scripts/latency.py --report` gives 2.57 µs on both seeds.

The scheduler bench (`tb/unit/sched/run.sh`) passes in Icarus and Verilator
with 172 checks each and catches all 27 planted bugs. The link benches
(`tb/unit/link/run.sh --mutants`) pass and catch every planted bug,
including two new ones for the output registers (a register kept through a
FIFO reset, and a register that is not refilled when popped). `make lint`
passes, and `make sim` passes 39 of 42 scenarios, the three failures being
listed known misses (`counters_errlog`, `scrub_pass`, `scrub_collision`).

## Not checked after the parser change

Seeds 3 and 4 were not run, and neither was `make bit`. The `sram_clk`
margin is small on both final seeds (7.24 ns of 7.50 ns). Its worst path
starts at the `sram_sram_reset` copy, which serves both the SRAM port's
FIFOs beside the engine and the controller at the top pads, and so crosses
the die (3.78 ns on seed 1). A second copy for the controller would cut it.
The worst `eng_clk` path of seed 2 starts at the FIFO's engine reset copy,
placed 43 columns from the FIFO. The scheduler bench feeds the parser from a
queue without the crossing, so the backlog figures of the receive FIFO were
not measured again with the output registers. `make sim-72`, `make sim-long`
and grade 7 were not run.

## Run 9: the integrated design with the scrubber, the SRAM I/O registers and 64 SRAM slots

The design of run 8 was merged with the scrubber and error queue, the SRAM
I/O registers and register-domain PLL, the rising-edge QSPI launch, a reset
copy of its own for the SRAM controller, and (in one of two variants) the
64 pending SRAM slots of review row R39. Both variants were synthesized and
placed and routed on seeds 1 to 4 side by side. Both missed two clocks on
every seed that finished:

| Variant | Seed | `eng_clk` (90) | `sram_clk` (133.33) |
|---|---|---|---|
| 64 slots | 1 | 80.05 FAIL | 72.47 FAIL |
| 64 slots | 2 | 80.39 FAIL | 68.29 FAIL |
| 32 slots | 2 | 82.60 FAIL | 73.01 FAIL |

Seeds 3 and 4 of both variants, and seed 1 of the 32-slot variant, were
stopped once the result was clear. Two seeds of the 32-slot variant had
spent over 20 minutes in the static placer's strict legalisation without
progress, which an earlier run with a placement region for the QSPI target
had shown as well (that region was dropped for it).

```
ERROR: Max frequency for clock '$glbnet$sram_clk': 72.47 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock '$glbnet$eng_clk': 80.05 MHz (FAIL at 90.00 MHz)
```

The `sram_clk` path ran from the scrubber's room test in the SRAM controller
(a carry chain comparing the return FIFO's free count with the reads in
flight) through the access pick, the issue address mux and the compare that
cancels a write-back under a host write, 13.8 ns in all. The room test is
now registered a cycle ahead with two entries more in hand, and the cancel
compares the write queue's head address, which is the issued address of
every host write, so neither waits for the pick. The `eng_clk` path, 12.49
ns of which 9.76 ns routing, started at the receive FIFO's engine reset
copy and went through the banks' ready chain, the parser and the pop enables
to a read pointer. The FIFO now takes the banks' ready a cycle late, and a
bank that enters reset may give up its held words in that cycle, which the
flush that follows covers with an epoch step.

## Run 10: after the register fixes, with and without 64 SRAM slots

Both variants were synthesized again with the fixes of run 9 and placed and
routed side by side. On the 64-slot variant (28,808 LUT4 before packing)
seeds 1 and 2 stayed in the static placer's strict legalisation for over 20
minutes and were stopped. On the 32-slot variant (27,381 LUT4) seed 1 did
the same, and seeds 2 to 4 finished:

| Seed (32 slots) | `eng_clk` (90) | `sram_clk` (133.33) | Verdict |
|---|---|---|---|
| 1 | not reached | not reached | stopped in legalisation |
| 2 | 93.11 | 136.72 | met |
| 3 | 88.94 FAIL | 132.50 FAIL | missed |
| 4 | 88.51 FAIL | 132.84 FAIL | missed |

The misses are small. The `eng_clk` path of seed 3 (11.24 ns, 8.69 ns of
routing) is the receive FIFO's pop loop from `read_bank` through the parser
to a bank's read pointer. The `sram_clk` path (7.55 ns) runs from the
write-back cancel compare through `scrub_hit` to the enable of the
corrected word. That word is now loaded with every scrub return, and only
the pending flag depends on the cancel. The 64 pending slots of review row
R39 are left out of the placed design, because that variant neither closed
out of context (112.83 MHz against 120) nor finished placement.

`runs/pnr-grade8-units/` holds the summary that `make report` wrote for the
32-slot variant (commit 200a8ab), with the placement picture of seed 2,
because seed 1 wrote no placement. The unit table `floorplan.txt` beside
them was written later from the same routed design with
`make floorplan SEED=2 RUN=pnr-grade8-units`. On seed 2:

```
PASS every placed bank has one voltage, the planned one
21 passed, 0 failed                                   (make pin-check)
13 passed, 0 failed                                   (make pad-check, smallest margin +0.243 ns)
FAIL rx_clk -> reg_clk: worst 9.47 ns, bound 8.33 ns, 36 arcs, rows 22, 23, 25
24 passed, 1 failed                                   (make crossing-check)
PASS worst case 2.64 us against 3.00 us, margin 0.36 us (scripts/latency.py --report)
```

The crossing that fails is the copy of the key link's CRC error and lock
loss counts into `reg_clk` (`host.crc_now`), which the register side takes
only after the acknowledge of a request and acknowledge handshake has
passed two `reg_clk` flops, so the held value has at least one `reg_clk`
period (20 ns) to settle. The check holds every pair to the faster clock's
period and so fails it. It passed on every earlier run (5.96 ns in run 6).
The bitstream of seed 2 packs (`make bit SEED=2`).

## Run 11: the corrected-word load moved off the cancel

The change after run 10 loaded the scrub's corrected word with every scrub
return, to take the cancel compare off its enable. Six seeds were started.
Seed 2 routed with `sram_clk` at 164.66 MHz but `eng_clk` at 80.85 MHz: the
receive pop loop again, with 9.81 ns of routing, two hops of which went
through a parser LUT placed 23 rows away from both the FIFO and the parser
(4.44 ns). Seeds 1, 3 and 5 stayed in strict legalisation for over 10
minutes and were stopped, and seeds 4 and 6 were estimated at 73.5 and
77.8 MHz after placement. The change did not help the clock that decides
closure and moved the placement, so it was taken back. The design that is
landed is the RTL of run 10, whose seed 2 meets every clock.

The receive pop loop (banks' held words, the parser's take and the banks'
read pointers in one cycle) is the limit of this design at 90 MHz on
grade 8. It closes on some placements and misses by up to 1.6 ns of routing
on others. A form that registers the take, so that the banks shift a cycle
later and the parser accounts for the words it took, is the likely fix and
is not built.

## Seeds 1 and 5 to 8 of run 10 again

To see whether the stall of seed 1 repeats and whether another seed closes,
seeds 1, 5, 6, 7 and 8 were run on the netlist of run 10. Seeds 1, 5, 6 and
8 stayed in strict legalisation (`Strict legalising 53210 cells...`) for 16
minutes without a further line and were stopped, so the stall of seed 1
repeats and is common on this design. Seed 7 was still routing after 20
minutes with `eng_clk` estimated at 66.56 MHz after placement and was
stopped. No further seed met timing, so run 10 stands with one seed of the
eight tried meeting every clock. The cause of the stalls was not found.


## Run 12: a spare word behind each receive bank, and the SRAM pad regions

Commit 38fd8be added a spare register behind each receive bank's head word,
so that a bank's read is decided from flops, copied the receive error counts
into `reg_clk` after decoding them, and brought back the corrected-word load
of run 11. The netlist was placed with the committed flow on seeds 1 to 4 and
with two variants of `flow/sram_pads.py` on seed 1 to find the cause of the
legalisation stalls. The HeAP placer was tried once with the committed
regions.

| Placement | Seed | Strict legalisation | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) |
|---|---|---|---|---|---|
| Pad regions 3 columns either side, rows 1 to 5 | 1, 2, 3 | over 14 minutes, stopped | | | |
| Same | 4 | passed | 86.68 FAIL | 138.95 | 128.92 |
| Same, without the LUT in front of each flop | 1 | over 14 minutes, stopped | | | |
| No pad regions | 1 | passed | 75.32 FAIL | 152.35 | 118.84 FAIL |
| Pad regions 6 columns either side, rows 1 to 9 | 1 | passed | 93.63 | 146.26 | 119.60 FAIL |
| Same | 2 | passed | 81.87 FAIL | 136.56 | 122.09 |
| Same | 3 | passed | 81.47 FAIL | 146.95 | 120.32 |
| Same | 4 | passed | 81.95 FAIL | 124.39 FAIL | 123.35 |
| HeAP, pad regions 3 columns, rows 1 to 5 | 1 | failed | | | |

The HeAP placer stopped with `Unable to find legal placement for cell
'sram_dq_pad[4].release_register.d_TRELLIS_FF_Q' ... after 107677697
attempts`, and the static placer's stalls all sat in `Strict legalising
53834 cells`, so the small regions were the cause of the stalls. Each
region held 224 flop sites for 95 flops spread over 31 regions, so the
limit is not the count of sites. The wider regions legalised on every seed,
and they keep the half-cycle margin into the SRAM I/O registers at +1.018 ns
on seed 1 (`scripts/pad_budget.py`, against +1.268 ns with the small regions
in run 10). The flow now uses them.

Three paths set the clocks. The receive pop loop still had 12 LUT levels
(13.28 ns on the seed without regions, 2.56 ns of logic), because the FIFO
counted the words on offer, the parser compared that count, counted its
take and the FIFO compared the take again. The error queue's turn drove its
32-bit discard counter in the same cycle (11.54 ns on seed 4). The `rx_clk`
miss is the Gray decode of the error counts, which synthesis built as a
16-level XOR chain in front of the held copy (8.36 ns). The placement
picture of seed 1 with the wide regions is `runs/pnr-grade8-run12/placement.png`.

The fixes that followed (commits 3956851 and 6de5f17): the words on offer and
the take pass between the FIFO and the parser as masks in read order, the
error queue counts its discards a cycle late, and the receiver hands its
binary counters to the handshake copy, which never needed them in Gray.

## Run 13: masks on the pop loop

Commit 6de5f17 was placed on seeds 1 to 6 with the wide pad regions. Seeds 1
and 6 were estimated at 64.72 and 55.54 MHz after placement and stopped.

| Seed | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) |
|---|---|---|---|---|
| 2 | 87.56 FAIL | 138.68 | 151.72 | 153.66 |
| 3 | 85.19 FAIL | 151.58 | 159.13 | 156.69 |
| 4 | 86.18 FAIL | 161.52 | 153.35 | 171.35 |
| 5 | 87.94 FAIL | 147.47 | 161.76 | 164.26 |

`rx_clk` and `sram_clk` now pass on every routed seed, and seed 2 passes the
crossing check on all 25 pairs and both pad checks (SRAM 13 of 13, QSPI 11
of 11). The pop loop fell to 9 LUT levels, 2.02 ns of logic, and now ends at
the enables of the parser's request buffer (11.42 ns on seed 2, with a
2.23 ns route back from the take to the buffer). On seeds 4 and 5 the worst
path is the scheduler's issue choice, from `recirc_busy` through the update
logic's `write_ok` and the scrub's ready to the synchronous reset of the
350-bit issue register (11.37 ns on seed 5, 2.68 ns of it the reset net).
Both are routing-dominated, with about 9.4 ns of routing. The picture of
seed 2 is `runs/pnr-grade8-run13/placement.png`.

The fixes that followed: the parser writes its free buffer places whatever
the take, so their enables come from the buffer count alone, and the issue
register loads its fields from the chosen source every cycle with the scrub
slot as the default, so that only the operation field takes the late choice.
The SRAM controller chooses the read tag from its sources alone, off the
issue tests, after seed 4 of run 12 missed `sram_clk` on the path into the
tag memory.

## Run 14: the late choices off the wide enables, and two other placers and routers

The parser's buffer enables, the issue register's fields and the SRAM read
tag were taken off the late choices, and the netlist of that tree was placed
on seeds 1 to 4 with the committed flow. The same netlist was also routed
with `--router router2 --tmg-ripup` on the placements of seeds 1 and 4, and
the netlist of run 13 was placed with HeAP (`--placer heap`) and the wide pad
regions on seeds 1 to 4.

| Flow | Seed | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) |
|---|---|---|---|---|---|
| Committed (static placer, router1) | 1 | 96.61 | 146.07 | 151.19 | 148.06 |
| Same | 4 | 100.81 | 146.82 | 146.31 | 163.32 |
| Same | 2, 3 | estimated 75.07 and 71.10 after placement, stopped | | | |
| router2 with timing-driven rip-up | 4 | 87.40 FAIL | 133.96 | 138.35 | 132.21 |
| router2 with timing-driven rip-up | 1 | stopped in routing after the result of seed 4 | | | |
| HeAP placer, run 13 netlist | 1 to 4 | estimated 43.54 to 55.96 after placement, stopped | 86.72 to 105.43 estimated | | |

Both routed seeds of the committed flow met every clock with no hold
violation, the first time that two seeds of one netlist did. On seed 4 the
worst `eng_clk` path is the receive pop loop at 9.92 ns (2.02 ns of logic,
7.91 ns of routing). The same placement routed 1.6 ns worse on that clock
with router2, and HeAP placed every clock far below its target, so the flow
keeps the static placer and router1.

This tree differs from the release commit only in how the issue register's
operation is written (the testbench's Icarus build needs it unrolled), but
the synthesized netlists differ (66,727 against 66,674 cells), so these
seeds do not carry over and the release run places its own netlist.
The placement picture of seed 4 is `runs/pnr-grade8-run14/placement.png`.

## Release run and run 15: the release netlist

`make release` placed the netlist of commit 1cd78ed on the committed seed 1
and seeds 2 to 4. Seeds 5 to 8 of the same netlist were placed beside it
with the same flow, outside the release, to see how many seeds close. Commit
2162ad6 changes only the testbench and documents, synthesizes to the same
netlist (same checksum of `kp_top.json`), and its release run repeats these
results, which are deterministic for a netlist and seed.

| Seed | `eng_clk` (90) | `sram_clk` (133.33) | `rx_clk` (120) | `tx_clk` (120) | `reg_clk` (50) | Verdict |
|---|---|---|---|---|---|---|
| 1 (committed) | 96.02 | 141.52 | 151.47 | 149.99 | 104.61 | met |
| 2 | 96.36 | 153.33 | 152.30 | 144.78 | 109.94 | met |
| 3 | 89.41 FAIL | 144.74 | 149.86 | 170.13 | 100.72 | missed |
| 4 | 91.81 | 146.61 | 161.94 | 147.41 | 104.18 | met |
| 5 | 82.77 estimated | 118.69 estimated | | | | stopped while routing |
| 6 | 91.04 | 144.11 | 143.06 | 135.39 | 109.25 | met (stopped while writing its outputs) |
| 7 | 82.12 estimated | 130.19 estimated | | | | stopped while routing |
| 8 | 89.06 FAIL | 143.53 | 143.08 | 148.43 | 108.73 | missed |

Four of the six seeds that finished routing met every clock with no hold
violation, and the two that missed did so on `eng_clk` by 0.5 and 0.7%. Every seed legalised within a few minutes with the wide SRAM pad
regions. The committed seed's worst `eng_clk` path is 10.41 ns. On the
committed seed the crossing check passes all 25 pairs, the SRAM and QSPI pad
checks pass 13 of 13 and 11 of 11, and the worst-case latency from the
routed clocks is 2.64 µs. Seed 3 was estimated at 69.27 MHz after placement
and took about 45 minutes to route, which set the length of the release
run. `runs/release-1.0/` holds the summary, the
unit table, the checks and the placement picture of the committed seed.

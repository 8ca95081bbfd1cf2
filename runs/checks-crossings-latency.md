# Crossing check by synchronizer, and the latency terms for grade 7

## Crossing check

`scripts/crossings.py` used to match the routed crossing arcs to the clock
and reset plan by clock pair. A new crossing between two clocks that already
had a row was timed but never reported, so an unsynchronized path from
`eng_clk` into a `tx_clk` flop passed as long as the result FIFO kept its own
row.

Each row of the crossing table now names its synchronizers and, for held
values and asynchronously asserted resets, its source registers. The check
takes every arc from nextpnr's detailed net timings and accepts it only when
it ends in a synchronizer of a row for its two clocks, or when the registers
that launch it, traced back through the routed netlist, are all source
registers of such a row. Each row must then have an arc, and every arc of a
row must arrive within the smaller of its two periods.

The check was run on the routed design of the release run (commit 2162ad6,
grade 8, committed seed 1):

```
1177 crossing arcs, 29 rows checked by delay
PASS row 19 qspi_sck -> reg_clk (Write, read and done toggles, with the address and data they hand over): worst 9.56 ns, bound 20.00 ns, 399 arcs (host.entry_ack_LUT4_C_Z_LUT4_D_Z_CCU2C_CIN_S1_LUT4_C_Z_CCU2C_S1_A0_LUT4_D_Z[30] to host.lost_count_TRELLIS_FF_Q_31.DI)
PASS row 29 ref_clk -> reg_clk/eng_clk/sram_clk/rx_clk/tx_clk (Domain reset requests, board reset): worst 3.83 ns, bound 8.33 ns, 24 arcs (resets.board_rst to resets.rx_board_reset.stages_TRELLIS_FF_Q_1.LSR)
30 passed, 0 failed
```

The same 30 checks pass on the six placements of the QSPI region runs
(`runs/qspi-placement-grade8.md`), whose cell positions differ but whose
netlist is the same.

Two crossings were then planted in copies of that report, each between two
clocks that already have rows, and `make check-selftest` caught both:

```
FAIL eng_clk -> tx_clk: result_asm.u_tx.asked_words_TRELLIS_FF_Q.DI lands on no listed synchronizer or source register (driven by result_asm.epoch_gray_TRELLIS_FF_Q_3, 1 arcs, worst 1.11 ns)
FAIL qspi_sck -> reg_clk: host.irq_status_TRELLIS_FF_Q.DI lands on no listed synchronizer or source register (launched by host.u_target.word_addr_TRELLIS_FF_Q_3, 1 arcs, worst 2.50 ns)
```

| Check | By clock pair | By synchronizer |
|---|---|---|
| Items checked on the release design | 24 pairs and the `qspi_cs_n` pin row | 29 rows and the `qspi_cs_n` pin row |
| Arcs | 1,177 | 1,177, each assigned to a row |
| Planted epoch arc into a `tx_clk` flop | Passes | Fails |
| Planted live address read in `reg_clk` | Passes | Fails |

The planted crossings are edits of copies of the report, not RTL changes,
so they do not show how synthesis would name a real unsynchronized flop. The matching relies on the cell names that synthesis
derives from the register a flop drives. A register renamed in the RTL will
therefore fail the check until its row is updated, which is the safe
direction.

## Latency

`scripts/latency.py` now takes every term from one table at the top of the
script. Each term has its clock and cycle count, or a rule that derives the
count from the clocks (receive wait, training, unseen frames, bunched
results, drained backlog). The 64-word training burst is replaced by the
wait for a training piece of 8 words: at most 7 words plus the 3 words
left of the frame on the link. A tail request queue wait of 14 engine
cycles and four added pipeline terms of 0 cycles (receive, engine, SRAM
read path, transmit) are placeholders for the grade 7 changes. `--eng`
sets or overrides the engine clock.

| Clocks | Release 1.0 sum | New sum | Verdict |
|---|---|---|---|
| Routed release design, `eng_clk` 90 MHz | 2.64 µs | 2.35 µs | Pass |
| `--eng 72` | 3.14 µs | 2.89 µs | Pass |
| Routed release clocks with `eng_clk` set to 72 MHz | | 2.89 µs | Pass (self-test) |
| Same, `eng_clk` 69 MHz | | 3.01 µs | Fail (self-test) |
| Same, without `sram_clk` | | | Fail, `reports no sram_clk` (self-test) |

At 70 MHz the sum is just within 3 µs. Below 68.6 MHz the two lanes cannot
carry the key rate with the released write queue, so the receive backlog has
no bound, and the script fails with that message.

No grade 7 design has been placed and routed, so the grade 7 figures come
from the command line and from the grade 8 report with its engine clock
constraint rewritten. The 14-cycle queue wait is a placeholder. The term for
2 frames written but not yet seen by the transmitter was kept from the burst
model and may be pessimistic with training pieces. `doc/budgets.rst` still
describes the release 1.0 terms.

`make check-selftest` (run with the release run's routed design): 25 of 25
cases pass.

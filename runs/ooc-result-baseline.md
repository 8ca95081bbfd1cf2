# Result assembly baseline, out of context

`kp_result_asm` contains the result packer, the 64-frame queue of 208-bit frames (the frame
FIFO) and the transmitter `kp_result_tx`. Its size and timing on its own are the baseline for
the ECMP member choice, which may grow result assembly by at most a tenth and must close again
on both grades.

You can repeat the run with `make ooc-result` (add `GRADE=7` for grade 7). The target
synthesizes the unit with `flow/synth.tcl` and places and routes it with nextpnr-ecp5 0.11.1
(`--85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 --threads 1`).
It writes into `build/top/grade8/ooc/result/` and fails when nextpnr reports an error, a clock
misses or is missing, or a count cannot be read. The RTL is that of commit
`873631fecca4d45f08e3270b0f69948f1dc26a26`, with Yosys 0.69.

## Clock targets

Each clock is held a third above its own frequency, because a unit placed alone gives about
that back on the full device. The target takes the frequencies from `flow/clocks.txt` and
scales them by 4/3.

| Clock | Grade 8 | Target, grade 8 | Grade 7 | Target, grade 7 |
|---|---|---|---|---|
| `eng_clk` | 90 MHz | 120.00 MHz | 72 MHz | 96.00 MHz |
| `tx_clk` | 120 MHz | 160.00 MHz | 120 MHz | 160.00 MHz |
| `reg_clk` | 50 MHz | 66.67 MHz | 50 MHz | 66.67 MHz |

nextpnr takes a single `--freq` for all clocks. An LPF with `FREQUENCY NET` lines is refused
in out-of-context mode (`ERROR: IO 'tx_word[55]' is unconstrained in LPF`) unless
`--lpf-allow-unconstrained` is given, which the project does not use. The targets are
therefore passed as a pre-pack script of `ctx.addClock` lines, and the log confirms each one:

```
Info: constraining clock net 'tx_clk' to 160.00 MHz
Info: constraining clock net 'eng_clk' to 120.00 MHz
Info: constraining clock net 'reg_clk' to 66.67 MHz
```

nextpnr keeps the period in whole picoseconds, so the grade 7 engine target is shown as
96.01 MHz.

## Size

Synthesis does not depend on the grade, so both runs have the same counts.

| Resource | Synthesis | Packed (nextpnr) |
|---|---|---|
| LUT4 | 1,981 | |
| CCU2C | 77 | |
| TRELLIS_DPR16X4 | 208 | |
| TRELLIS_COMB | | 3,427 of 83,640 |
| TRELLIS_FF | 1,298 | 1,298 of 83,640 |
| TRELLIS_RAMW | | 208 of 10,455 |
| DP16KD | 0 | 0 of 208 |

The ECMP allowance is a tenth of the synthesis LUT4 count, which is 198 LUT4. The changed
unit passes if `make ooc-result` reports at most 2,179 LUT4 and meets every clock. On the
packed count the same tenth is 342 TRELLIS_COMB (at most 3,769).

## Timing

| Clock | Target, grade 8 | Grade 8 | Target, grade 7 | Grade 7 |
|---|---|---|---|---|
| `eng_clk` | 120.00 MHz | 196.66 MHz | 96.01 MHz | 154.23 MHz |
| `tx_clk` | 160.00 MHz | 169.41 MHz | 160.00 MHz | 133.23 MHz (miss) |
| `reg_clk` | 66.67 MHz | 1154.73 MHz | 66.67 MHz | 1009.08 MHz |

Grade 8 meets every clock with no hold violation. On `tx_clk` the path runs from the training
counter through its compare carry chain into the frame load and the pop of the frame FIFO, and
ends at the enable of the read address (3.99 ns of its 5.90 ns are routing):

```
Info:   clk-to-q  0.40  0.40 Source u_tx.training_left_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.53 Source u_tx.load_LUT4_Z.F
Info:    routing  1.50  5.03 Net u_tx.load (68,53) -> (56,42)
Info:      setup  0.00  5.90 Source u_frames.rd_addr_TRELLIS_FF_Q_3.CE
```

On `eng_clk` the path runs from the FIFO write state through the packer's ready and the push
decode into the write enable of one distributed RAM block (5.09 ns, 3.88 ns of it routing):

```
Info:   clk-to-q  0.40  0.40 Source u_frames.write_state_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.54 Source u_frames.wr_push_LUT4_Z.F
Info:    routing  1.41  4.82 Net u_frames.wr_push_LUT4_D_Z[2] (66,56) -> (48,50)
Info:      setup  0.27  5.09 Source u_frames.mem.0.150$DPRAM_COMB3.WRE
```

`reg_clk` only clocks the toggle of the training request (0.87 ns).

## Grade 7 miss

At grade 7 `tx_clk` misses its unit target by 17%, on the same path as at grade 8. The load
still meets the 120 MHz of the clock itself, but not the margin.

```
Info:      logic  0.21  4.38 Source u_tx.load_LUT4_Z.F
Info:    routing  1.78  6.16 Net u_tx.load (67,53) -> (52,43)
Info:    routing  1.14  7.51 Net u_frames.empty_flag_TRELLIS_FF_Q_DI_LUT4_Z_C[3] (52,43) -> (56,49)
ERROR: Max frequency for clock  'tx_clk': 133.23 MHz (FAIL at 160.00 MHz)
```

The compare `training_left <= 1` in `load` is a carry chain that could be computed a cycle
earlier and registered, which would leave the load and the FIFO pop. That change has not been
made, and grade 7 is not part of this baseline.

## Not run or not checked

Only seed 1 was run on each grade. The paths between `eng_clk`, `tx_clk` and `reg_clk` (the
frame FIFO pointers and handshake, the training request) are reported by nextpnr but not
constrained, and the unit's ports are not timed out of context. No placement picture was
written.

## Release run

`make ooc-result` in the release run (commit 2162ad6, grade 8, seed 1) gave
the same figures: 1,981 LUT4 and 1,298 flip-flops after synthesis, `tx_clk`
169.41 MHz against 160, `eng_clk` 196.66 MHz against 120, `reg_clk` 1154.73
MHz against 66.67, 16 of 16 checks. The result path's RTL has not changed
since the first run, so this is the baseline for the ECMP change: at most
198 more LUT4 (2,179), and every clock at its scaled target on both grades.

## Training pieces and grade 7

The frame queue is no longer held by a whole training burst. A burst is now eight pieces of
8 words (one all-ones word and seven all-zero words), each starting on a frame boundary. The
burst after a transmit reset still goes out as one block of 64 words. Every other piece starts
only at a boundary where the frame queue is empty, so frames go out between pieces while results
wait, and on an idle link the pieces follow each other as before. The lock bit now follows the
receive FIFO (`keys_open`) instead of the key receiver state.

The grade 7 miss came from the load decision on the last word of a frame slot. It compared the
training counter, chose between training and a frame, and drove the FIFO pop in the same cycle.
The transmitter now makes that choice on the third word of the slot from the queue state that
the head sample takes in the same cycle, and registers it. The last word then carries only
flops into the frame load and the read pointer enables, and the 64-word counter is gone. The
first grade 7 run then met 160 MHz at 169.03 MHz, with the frame CRC as the worst path (5.92 ns
through the XOR tree of one half of the frame). The CRC is now split into four parts of 54 bits
instead of two of 108, and the worst grade 7 path became the slot choice itself.

The choice uses the same queue sample as before, so a frame leaves in the same cycle as in
release 1.0 and no cycle is added between a result and its frame. The unit bench gave the same
worst latencies as the release 1.0 transmitter in its steps before the first burst (245 ns and
434 ns at 90 MHz, seed 1).

```
PASS tx_clk 182.78 MHz at 160.00
PASS eng_clk 160.36 MHz at 96.01
PASS no hold violations: 0 violations
     tx_clk 5.47 ns, 5 logic steps, u_frames.empty_flag_TRELLIS_FF_Q -> u_tx.next_pop_TRELLIS_FF_Q
```

| Figure | Release 1.0 | Training pieces |
|---|---|---|
| LUT4 after synthesis | 1,981 | 1,843 |
| TRELLIS_FF after synthesis | 1,298 | 1,312 |
| CCU2C | 77 | 70 |
| TRELLIS_COMB packed | 3,427 | 3,265 |
| Grade 7 `tx_clk`, seed 1 (target 160) | 133.23 MHz | 182.78 MHz |
| Grade 7 `tx_clk`, seed 2 | | 182.42 MHz |
| Grade 7 `eng_clk`, seed 1 (target 96) | 154.23 MHz | 160.36 MHz |
| Grade 7 `eng_clk`, seed 2 | | 163.96 MHz |
| Grade 8 `tx_clk`, seed 1 (target 160) | 169.41 MHz | 198.22 MHz |
| Grade 8 `eng_clk`, seed 1 (target 120) | 196.66 MHz | 174.67 MHz |
| Grade 8 `tx_clk`, seed 2 | | 221.24 MHz |
| Grade 8 `eng_clk`, seed 2 | | 186.08 MHz |

`reg_clk` stays above 1,000 MHz on both grades. Seed 1 of each grade is the `make ooc-result`
run (16 of 16 checks on each grade, no hold violation). Seed 2 was run with the same synthesis
and nextpnr options and read from its log, which reports no hold violation either. Synthesis
does not depend on the grade, so both grades have the counts above. The ECMP change is measured
against 1,843 LUT4, of which a tenth is 184 LUT4 (at most 2,027).

The whole design was not placed with this change, so the routed `tx_clk` and the latency sum
of the full device are not updated here. The crossing from `keys_open` to `tx_clk` is a new
two-flop synchronizer and is not yet in the crossing list.

## Release 2.0 run

`make ooc-result` ran in both release 2.0 runs (commit 7d8955c, seed 1). Result assembly now
holds the four-result packer as well as the training pieces, so it is larger than the
training-piece figures above, and this run is the baseline for the ECMP change.

| Figure | Grade 7 | Grade 8 |
|---|---|---|
| LUT4 after synthesis | 2,128 | 2,128 |
| TRELLIS_FF after synthesis | 1,440 | 1,440 |
| CCU2C, TRELLIS_DPR16X4 | 70, 208 | 70, 208 |
| TRELLIS_COMB packed | 3,550 of 83,640 | 3,550 of 83,640 |
| `tx_clk` (target 160) | 186.74 MHz | 207.30 MHz |
| `eng_clk` (target 96.01 on grade 7, 120 on grade 8) | 137.84 MHz | 154.27 MHz |
| `reg_clk` (target 66.67) | 1009.08 MHz | 1154.73 MHz |
| Checks | 16 of 16 | 16 of 16 |

The worst `eng_clk` path on both grades runs from the packer's `held` flag into the reset of
another `held` flop (7.26 ns on grade 7, 5.61 ns of it routing). On grade 7 the worst `tx_clk`
path ends in one part of the frame CRC (5.36 ns), and on grade 8 in the transmit word (4.82 ns).

```
grade 7: Info:   clk-to-q  0.46  0.46 Source u_packer.held_TRELLIS_FF_Q.Q
         Info:      setup  0.36  7.26 Source u_packer.held_TRELLIS_FF_Q_1.LSR
         Info: 1.65 ns logic, 5.61 ns routing
```

The ECMP allowance is a tenth of 2,128, which is 212 LUT4. The changed unit passes if
`make ooc-result` reports at most 2,340 LUT4 and meets every clock on both grades. On the
packed count the same tenth is 355 TRELLIS_COMB (at most 3,905).

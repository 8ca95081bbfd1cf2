# QSPI target beside its pads, grade 8

## Cause

Nothing held the QSPI target near bank 8, and in the release run the placer
put the host port around row 28, 50 to 60 rows above its pads on row 95.
The pad margins of the host port then moved with every placement. The
release run checked them on the committed seed only. Run on the other three
routed designs of that run, the QSPI budget fails on seed 3:

```
FAIL lines released within the 16 ns qspi_cs_n high time: -0.718 ns
FAIL command, address and write data setup at the target: -0.561 ns
9 passed, 2 failed
```

## Fix tried

`flow/qspi_pads.py` runs before placement, after `flow/sram_pads.py`. It
follows each QSPI data pad and `qspi_cs_n` forward through up to three LUTs
to the `qspi_sck` flops that capture them, and each data output and enable
back to the flops that launch them, and holds those flops and the LUTs
between them in one region above the pads. Two region shapes were tried,
both wide because small regions stall the static placer's strict
legalisation (run 12 of the place and route record):

| Region | Columns | Rows | Tiles |
|---|---|---|---|
| Block (the script as it stands) | 2 to 30 | 75 to 94 | 580 |
| Strip along the bottom edge | 2 to 50 | 86 to 94 | 441 |

```
qspi_pads: 35 flops and 13 LUTs held in columns 2 to 30, rows 75 to 94
```

The rest of the host port followed its target. With the block region on
seed 1 the centroid of `host` moved from column 26.6, row 27.9 to column
25.0, row 76.3, and `scrub` and the reset controller moved down with it.

## Runs

The RTL of the release (commit 2162ad6) was synthesized with `make synth`
(27,732 LUT4 and 37,024 flip-flops before packing). Each seed was placed
and routed with the command of the `pnr` rule plus `--pre-place` of the
region script, one thread per run, two runs side by side. A run took 14 to
42 minutes, and strict legalisation passed on every run without a stall.
Every run passed all 11 QSPI checks, the 13 SRAM pad checks, the 30
crossing checks and the 21 pin checks, and none had a hold violation. The `eng_clk` constraint is
90 MHz.

| Placement | Seed | `eng_clk` | `sram_clk` | `rx_clk` | `tx_clk` | `reg_clk` | QSPI write setup | QSPI release |
|---|---|---|---|---|---|---|---|---|
| Release, no region | 1 | 96.02 | 141.52 | 151.47 | 149.99 | 104.61 | +2.327 ns | +2.817 ns |
| Release, no region | 2 | 96.36 | 153.33 | 152.30 | 144.78 | 109.94 | +1.332 ns | +0.980 ns |
| Release, no region | 3 | 89.41 FAIL | 144.74 | 149.86 | 170.13 | 100.72 | -0.561 ns | -0.718 ns |
| Release, no region | 4 | 91.81 | 146.61 | 161.94 | 147.41 | 104.18 | +1.750 ns | +1.591 ns |
| Block region | 1 | 90.32 | 153.99 | 156.37 | 141.86 | 100.76 | +4.747 ns | +6.643 ns |
| Block region | 2 | 82.16 FAIL | 143.86 | 154.20 | 155.50 | 107.32 | +4.625 ns | +6.292 ns |
| Block region | 3 | 81.77 FAIL | 146.24 | 162.55 | 152.84 | 108.03 | +3.978 ns | +5.942 ns |
| Strip region | 1 | 87.51 FAIL | 148.65 | 148.70 | 152.42 | 110.45 | +4.199 ns | +5.959 ns |
| Strip region | 2 | 92.08 | 136.26 | 149.66 | 142.11 | 104.84 | +4.804 ns | +6.653 ns |
| Strip region | 3 | 74.90 FAIL | 149.75 | 136.99 | 165.84 | 107.20 | +4.326 ns | +6.064 ns |

QSPI margins of the committed seed, before and with the block region:

| Check | Release, seed 1 | Release, seeds 2 to 4 (worst) | Block region, seed 1 |
|---|---|---|---|
| Read data setup at the host | +4.928 ns | +3.580 ns | +7.340 ns |
| Read data hold at the host | +7.992 ns | +8.297 ns | +5.999 ns |
| First nibble and output enable | +24.685 ns | +23.105 ns | +26.818 ns |
| Target drives after the host has released | +9.107 ns | +9.504 ns | +7.297 ns |
| Lines released after `qspi_cs_n` rises | +2.817 ns | -0.718 ns | +6.643 ns |
| Command, address and write data setup | +2.327 ns | -0.561 ns | +4.747 ns |
| Command, address and write data hold | +7.801 ns | +8.050 ns | +5.593 ns |
| `qspi_cs_n` falls ahead of the first edge | +6.848 ns | +4.841 ns | +8.762 ns |
| `qspi_cs_n` rises after the last edge | +6.869 ns | +7.501 ns | +5.160 ns |

The hold-type margins shrink because the routes are shorter, and each keeps
more than 5 ns. The routed figures of the block region on seed 1 are in
`runs/pnr-grade8-qspi-region/`.

## Result

Either region fixes the host port. Over six runs the write data setup stays
between +3.98 and +4.80 ns and the release after `qspi_cs_n` between +5.94
and +6.65 ns, where the release placements spread from -0.56 to +2.33 ns
and from -0.72 to +2.82 ns.

The engine clock pays for it. Only 2 of the 6 runs with a region meet
90 MHz, against 3 of the 4 release seeds, and the misses are large (74.90
to 87.51 MHz against 89.41 MHz). The worst paths carry 9 to 11 ns of
routing. On seed 3 both regions give the same path, from
`sched.recirc_busy` to the reset of `scrub.sram_complete`, because `scrub`
follows the host port into the lower left corner. On the other misses it
runs from a receive FIFO head word through the parser and the banks' ready
logic, or from the SRAM port's counters to `sram_port.sram_result`.

The region is therefore not added to the `pnr` rule. A region for the
target alone pulls the whole host port and its neighbours, so a fix must
also keep `scrub` and the host's engine side where the release placement
had them, or cut the engine-clock paths that they lengthen.

## Not checked

Seed 4 was not run with either region, the bitstreams were not packed, and
no simulation used the new placements. The self-test case of a slow host
(`qspi-slow-host`) asked for 9 ns of host setup, which the shorter routes
of the block region met, so it now asks for 12 ns, more than any placement
can leave.

## Region on the grade 7 RTL, both grades

The block region was tried again on commit 3afe2b6 (the grade 7 RTL, before
the pad-facing flops) with `QSPI_REGION=1`, seeds 1 to 4 of each grade side
by side. After placement nextpnr estimated `eng_clk` far below its target on
every seed, yet five of the six runs that finished routing met every clock.
Seed 1 of both grades was stopped while routing, once the fixed pad-facing
flops below were ready to place.

| Grade | Seed | `eng_clk` after placement | `eng_clk` routed | Other clocks | QSPI checks |
|---|---|---|---|---|---|
| 7 (72) | 1 | 64.29 | stopped | | |
| 7 (72) | 2 | 60.45 | 82.67 | met | 11 of 11 |
| 7 (72) | 3 | 52.16 | 79.26 | `rx_clk` 119.46 FAIL, `tx_clk` 136.48 | not run (no routed design) |
| 7 (72) | 4 | 60.14 | 83.15 | met | 11 of 11 |
| 8 (90) | 1 | 71.90 | stopped | | |
| 8 (90) | 2 | 64.69 | 93.23 | met | 11 of 11 |
| 8 (90) | 3 | 64.18 | 90.76 | met | 11 of 11 |
| 8 (90) | 4 | 64.88 | 91.55 | met | 11 of 11 |

The region keeps the pad margins, but it holds 35 flops and 13 LUTs of the
target in the corner and the rest of the host port follows them, which
leaves `eng_clk` on grade 8 within 0.76 to 3.23 MHz of its target and cost
`rx_clk` on one grade 7 seed.

## Pad-facing flops fixed above the pads

Cause. Every QSPI check that missed on a seed was a route between a pad and
the target: the data lines ran through LUTs into five registers
(`command`, `word_addr`, `shift_in`, `write_data`, `read_addr`), and the
release after `qspi_cs_n` went through the reset of `drive` and back. Any
constraint that held those cells held the whole target.

Fix. Each data line now goes straight into two flops, `nibble_seen` (every
edge) and `write_low` (the last nibble of a write word, the only nibble
that must be taken in its own edge), and is driven by one flop
(`shift_out[31:28]`). The enable LUT takes `qspi_cs_n` directly.
`flow/qspi_pads.py` fixes these twelve flops and the LUT in row 93, above
the pads, and leaves every other cell to the placer. The rest of the target
works on `nibble_seen`, one clock late, so the first read request leaves at
the first dummy clock (8 clocks ahead of its data).

The change (on top of commit 3bee12e, before the SRAM port re-timing) was
placed and routed on seeds 1 to 4 of both grades side by side. Seeds 1 and
3 of grade 7 and seed 1 of grade 8 were stopped while routing, once the
release runs were due.

| Grade | Seed | `eng_clk` | Other clocks | QSPI checks | Release after `qspi_cs_n` |
|---|---|---|---|---|---|
| 7 (72) | 2 | 73.58 | met | 11 of 11 | 7.697 ns |
| 7 (72) | 4 | 83.04 | met | 11 of 11 | 7.533 ns |
| 8 (90) | 2 | 98.99 | met | 11 of 11 | 7.012 ns |
| 8 (90) | 3 | 83.98 FAIL | met | 11 of 11 | 6.883 ns |
| 8 (90) | 4 | 97.44 | met | 11 of 11 | 6.872 ns |

```
release of qspi_io[3]: 0.500 + 1.055 + 2.859 routed through the enable LUT + 2.783 + 0.500 = 7.697 ns
11 passed, 0 failed
```

The `eng_clk` miss on grade 8 seed 3, and the thin grade 7 seed 2, were one
path that had not limited before: the scheduler's write grant through
`scrub_ready` and the scrubber's pass count into the reset of
`chip_complete`, seven LUTs with 5.9 ns of routing on grade 8:

```
  clk-to-q 0.40 0.40 sched.update.write_ok_TRELLIS_FF_Q.Q
  route 2.93 8.05 scrub.chip_next
  route 2.70 10.94 scrub.sram_next_LUT4_D_Z[1]
  setup 0.29 11.91 scrub.chip_complete_TRELLIS_FF_Q.LSR
```

The scrubber now registers the wrap of its on-chip sweep before it counts a
pass, so the count comes one cycle later and the path ends at that flop.
The release runs place the design with both changes. The placement picture
of grade 8 seed 2 is `runs/pnr-qspi-fixed/placement.png`, with the host port
(white) in the lower left.

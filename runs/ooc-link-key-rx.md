# Key link receiver, out of context

The receiver (`kp_key_rx`) and the receive FIFO (`kp_rx_fifo`) were each placed and routed alone
on the LFE5U-85F, grade 8, CABGA381, with every clock at 160 MHz, a third above the 120 MHz word
clock. The flow is `tb/unit/link/ooc.sh`: Yosys `synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`.

## First run

The first run reached 91.87 MHz on `rx_clk`. The critical path ran from the aligned lane nibbles
through 16 levels of LUT into `word_good`, which is the CRC-8 over word bits 79:8. The CRC was
written as the bit-serial loop of the specification, and Yosys kept the chain of XORs that the
loop implies instead of rebuilding it as one tree per CRC bit.

```
Info:   clk-to-q  0.40  0.40 Source g_lane[17].nibble_TRELLIS_FF_Q_1.Q
Info:    routing  0.85  1.25 Net lane_nibble[71] (55,48) -> (54,47)
...
ERROR: Max frequency for clock 'rx_clk': 91.87 MHz (FAIL at 160.00 MHz)
```

## Fix

`kp_link_crc` now works out at elaboration which data bits reach each CRC bit and computes each
bit as one reduction XOR of the masked data, plus the constant left by the start value. Each CRC
bit of the key word is then an XOR of about 36 bits, three LUT levels. The same module serves
the 216-bit frame CRC of the result link.

```
Info: Critical path report for clock 'rx_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_lane[9].age_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.26 Source g_lane[11].slip_TRELLIS_FF_Q_1.CE
Info: Max frequency for clock 'rx_clk': 189.97 MHz (PASS at 160.00 MHz)
```

The critical path is now the capture of slip and delay at the end of training, which ANDs the
age of all 20 lanes into the enable of every lane register.

## Results

| Unit | Seed | `rx_clk` | `eng_clk` |
|---|---|---|---|
| `kp_key_rx`, bit-serial CRC | 1 | 91.87 MHz | |
| `kp_key_rx` | 1 | 189.97 MHz | |
| `kp_key_rx` | 2 | 191.86 MHz | |
| `kp_rx_fifo` | 1 | 212.90 MHz | 310.75 MHz |
| `kp_rx_fifo` | 2 | 255.56 MHz | 288.18 MHz |

Yosys maps `kp_key_rx` to 1,367 LUT4, 19 CCU2C and 1,171 flip-flops, and `kp_rx_fifo` to 249
LUT4, 12 CCU2C, 36 DPR16X4 and 148 flip-flops. Neither uses a block RAM.

## Not checked

Seeds 3 and 4 were not run. Hold time and the routed delay of the clock crossings inside
`kp_rx_fifo` were not examined, because nextpnr leaves paths between unrelated clocks
unconstrained. They must be bounded in the full design.

## Second round

The receiver was changed for the specification's new lock rules: lock is lost at 4 CRC
failures within 1,024 words (`LOSS_WINDOW`), training words drop the retrain request and
restart the hunting count, and two 16-bit Gray counts of CRC errors and lock losses were added.
The receive FIFO gained a watch on the key clock and a flush pulse at both ends of a flush.
Both units were placed and routed again with one seed, using the same script.

```
Info: Max frequency for clock 'rx_clk': 187.13 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock  'rx_clk': 204.83 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'eng_clk': 289.60 MHz (PASS at 160.00 MHz)
```

The critical path of `kp_key_rx` is still the capture of slip and delay at the end of training
(5.34 ns). The longer failure ages add no path near it.

| Unit | Seed | `rx_clk` | `eng_clk` | LUT4 | Flip-flops |
|---|---|---|---|---|---|
| `kp_key_rx`, first round | 1 | 189.97 MHz | | 1,367 | 1,171 |
| `kp_key_rx`, second round | 1 | 187.13 MHz | | 1,428 | 1,254 |
| `kp_rx_fifo`, first round | 1 | 212.90 MHz | 310.75 MHz | 249 | 148 |
| `kp_rx_fifo`, second round | 1 | 204.83 MHz | 289.60 MHz | 262 | 165 |

Seeds 2 to 4 were not run in this round. The new crossings (the key clock beat into `eng_clk`
and the Gray counts towards the register domain) are unconstrained here like the others, so
their routed delay is not checked.

## Third round

The receiver now lines up lanes that lag the earliest lane by up to 15 bit times, which needs
a delay of 0 to 4 words and a test of every lane in bit times. The 20-lane reductions of that
test are registered before the capture. `kp_key_rx` was placed and routed again with seed 1.

```
Info: Critical path report for clock 'rx_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source g_lane[9].nibble_TRELLIS_FF_Q_1.Q
Info: 1.48 ns logic, 4.09 ns routing
Info: Max frequency for clock 'rx_clk': 179.63 MHz (PASS at 160.00 MHz)
```

The critical path now runs from the aligned nibbles into `word_training`, the check for an
all-zero or all-ones word, and no longer through the capture.

| Unit | Seed | `rx_clk` | LUT4 (nextpnr) | Flip-flops |
|---|---|---|---|---|
| `kp_key_rx`, second round | 1 | 187.13 MHz | 1,514 | 1,254 |
| `kp_key_rx`, third round | 1 | 179.63 MHz | 1,698 | 1,462 |

Seeds 2 to 4 were not run in this round.

## Grade 7

Both units were placed and routed alone on grade 7 with `rx_clk` at 160 MHz and, for the FIFO,
`eng_clk` at 96 MHz, a third above the 120 MHz word clock and the 72 MHz engine clock. The
flow is `tb/unit/link/ooc.sh <unit> <seed> <grade>`, which synthesizes with `flow/synth.tcl`
and the engine clock of the grade, then runs `nextpnr-ecp5 --out-of-context --placer static`.
Grade 8 was run at the same targets. The figures are the post-route ones.

The release 1.0 receiver missed by 1% on seed 1:

```
ERROR: Max frequency for clock 'rx_clk': 158.28 MHz (FAIL at 160.00 MHz)
```

Its path ran from `last_slip` through the test of every lane's bit age, which Yosys built on a
carry chain, and the 20-lane AND into `all_in_reach`. Each lane now registers its own four
youngest and in-reach tests, and the 20-lane reductions take the next cycle. The tested age
and slip are held for two cycles to stay in step, so the capture comes one word later in the
training burst and the learned delays are unchanged. The path moved to the word check
(`word_good`, `word_zeros`) and the failure ages, about 6.1 ns.

The release 1.0 FIFO missed by 16%:

```
ERROR: Max frequency for clock  'rx_clk': 135.19 MHz (FAIL at 160.00 MHz)
```

The write bank was chosen by a 2-bit pointer, so the write enable of the LUT RAM passed the
bank mux of the full flags, the ready of all four banks and the bank's own full check before
it fanned out to 36 RAM cells. The word and a one-hot push are now registered on the way into
the banks, and the one-hot bank pointer rotates on every word taken. A bank is then written
at most once in four cycles, so its full flag is settled when its next word is chosen.

With that change alone the path ran from the overflow flop through the OR with `rx_rst`, the
bank's ready and full checks and the RAM write enable, and it passed or failed by seed:

```
Info: Max frequency for clock  'rx_clk': 163.85 MHz (PASS at 160.00 MHz)
ERROR: Max frequency for clock  'rx_clk': 150.83 MHz (FAIL at 160.00 MHz)
```

The banks now take `rx_rst` through a register, and `rx_ready` drops with `rx_rst` itself, so
no word is taken in the cycle between. A word already in the push register when `rx_clk`
stops is still written at the first edge after the clock returns, because the local reset
copies in `kp_top` are stale at that edge. By the same reading of the RTL, release 1.0 had
this exposure one stage earlier, in the receiver's output register. The top-level testbench showed it at 72 MHz as an
answer 3.7 µs after its key. The engine side now stops reading while the key clock is lost,
and the clock watch's timeout was cut from 32 to 16 engine cycles so that it expires before
the reset controller reports the key clock lost. The reset that follows clears the banks
before reading resumes. The unit bench takes the receive reset through a register as
`kp_top` does and fails any word that leaves the FIFO more than 1 µs after it was sent.

| Unit | Grade | Seed | `rx_clk` (MHz) | `eng_clk` (MHz) | LUT4 | Flip-flops |
|---|---|---|---|---|---|---|
| `kp_key_rx`, release 1.0 | 7 | 1 | 158.28 | | 1,639 | 1,459 |
| `kp_key_rx` | 7 | 1 | 170.71 | | 1,638 | 1,719 |
| `kp_key_rx` | 7 | 2 | 164.69 | | 1,638 | 1,719 |
| `kp_key_rx` | 8 | 1 | 177.90 | | 1,638 | 1,719 |
| `kp_key_rx` | 8 | 2 | 190.15 | | 1,638 | 1,719 |
| `kp_rx_fifo`, release 1.0 | 7 | 1 | 135.19 | 126.63 | 1,444 | 944 |
| `kp_rx_fifo` | 7 | 1 | 175.69 | 129.99 | 1,455 | 1,029 |
| `kp_rx_fifo` | 7 | 2 | 178.86 | 126.86 | 1,455 | 1,029 |
| `kp_rx_fifo` | 8 | 1 | 199.56 | 155.09 | 1,455 | 1,029 |
| `kp_rx_fifo` | 8 | 2 | 194.51 | 148.32 | 1,455 | 1,029 |

LUT4 and flip-flops are the Yosys counts. The `kp_rx_fifo` figures include `keys_open`, the
lock state taken from the engine side of the FIFO.

The FIFO's push register adds one `rx_clk` cycle between a key's last bit and the parser, so
the receive part of the latency sum becomes 7 `rx_clk` cycles. The receiver's extra stage
lies on the alignment path only and adds nothing to a key.

Seeds 3 and 4 were not run. Crossing delays are unconstrained out of context and are left to
the routed check of the whole design, which was not run here.

# SRAM port out of context

`kp_sram_port` with its controller, capture FIFO and the three crossings was
synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with
nextpnr-ecp5 0.11 at a third above each clock: sram_clk and sram_cap_clk at
178 MHz, eng_clk at 120 MHz. Seeds were run two at a time, one thread each.

```
yosys -p "read_slang rtl/kp_pkg.sv rtl/cdc/kp_sync.sv rtl/cdc/kp_pulse_sync.sv \
  rtl/cdc/kp_cdc_fifo.sv rtl/sram/kp_sram_pkg.sv rtl/sram/kp_sram_prefetch.sv \
  rtl/sram/kp_sram_ctrl.sv rtl/sram/kp_sram_port.sv --top kp_sram_port; \
  synth_ecp5 -nowidelut -top kp_sram_port -json kp_sram_port.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
  --threads 1 --seed 1 --pre-pack clocks.py --json kp_sram_port.json --report report.json
```

The pre-pack file holds three lines: `ctx.addClock("eng_clk", 120)`,
`ctx.addClock("sram_clk", 178)` and `ctx.addClock("sram_cap_clk", 178)`.
Synthesis takes 12 s and each routed run about 55 s.

## Timing

The first routed version met none of the three clocks. The paths were long
decisions that ended inside the crossing FIFOs: the slot search of the
pending table fed the request FIFO's write enable, the order compare of the
queue heads fed the FIFO pops, and the ECC decode fed the scrub re-encode in
the same cycle.

```
ERROR: Max frequency for clock 'sram_cap_clk': 149.43 MHz (FAIL at 178.03 MHz)
ERROR: Max frequency for clock     'sram_clk':  90.11 MHz (FAIL at 178.03 MHz)
ERROR: Max frequency for clock      'eng_clk':  81.08 MHz (FAIL at 120.00 MHz)
```

The fixes, in the order they were made:

* The decode was split into a syndrome cycle and a correction cycle, and the
  scrub write-back is encoded from the registered result.
* Each lane owns half of the 32 slots. The next free slot of each half is
  picked a cycle ahead, with a balanced 16-bit search, and the request FIFO
  is written a cycle after the grant.
* The crossing levels (open, side reset) are registered.
* Both SRAM-side queue heads sit in registers. Each head counts down the
  number of steps of the other queue it still waits for, so the order check
  is a register bit.
* The capture marker compare is registered, the read-data delay is a one-hot
  insertion point instead of a 32:1 tap, and the ECC check bits are added on
  the engine side before the write FIFO.
* The due flags of the queue heads test the wait count against zero or one
  by the step, instead of after the subtraction.

A shared search over all 32 slots for both lanes was also tried. It added
660 LUT4 and brought eng_clk down to 114.64 MHz on seed 1, so each lane
keeps its own half.

The owner of `kp_cdc_fifo` also registered its flags during this work, which
moved the sram_cap_clk figure without any change on this side.

| Version | Seed | eng_clk (MHz) | sram_clk (MHz) | sram_cap_clk (MHz) |
|---|---|---|---|---|
| First routed version | 1 | 81.08 | 90.11 | 149.43 |
| Decode split, slot halves, registered heads | 1 | 120.85 | 139.14 | 188.22 |
| Order wait counters in the heads | 1 | 120.18 | 143.76 | 200.96 |
| Marker compare registered | 1 | 121.64 | 185.08 | 246.31 |
| One-hot read delay, engine-side encode | 2 | 141.60 | 192.49 | 286.04 |
| Shared 32-slot search (dropped) | 2 | 117.77 | 156.25 | 262.26 |
| Halves again, subtraction-free due flags | 1 | 140.25 | 183.76 | 302.21 |
| Same | 2 | 136.28 | 189.50 | 266.31 |
| Same | 3 | 136.37 | 198.93 | 292.57 |
| Same | 4 | 141.70 | 180.15 | 260.62 |

All four seeds of the final RTL meet every clock. The worst sram_clk path on
seed 1 is the scrub write-back encode, from the returned data register to the
write-back word. On eng_clk it runs from the overflow count through the
emission choice into the result register.

```
Info: Max frequency for clock 'sram_cap_clk': 302.21 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock     'sram_clk': 183.76 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock      'eng_clk': 140.25 MHz (PASS at 120.00 MHz)
```

## Resources

| Cell | Count |
|---|---|
| TRELLIS_COMB (nextpnr) | 3,363 |
| LUT4 (Yosys) | 2,445 |
| CCU2C | 107 |
| TRELLIS_DPR16X4 | 99 |
| TRELLIS_FF | 2,543 |
| DP16KD | 0 |

The plan estimates 1,800 LUTs for the SRAM controller. The port is above it,
mostly in the pending table (32 slots with tag, epoch and generation in
flip-flops, two write ports and two read muxes), the two-entry head registers
of three queues and the capture and decode pipeline.

## Replay buffer

The port was run again, seed 1 only, after SRAM writes gained a keep buffer
in the engine domain. Every write is held in a 16-entry distributed RAM until
the SRAM side acknowledges it, and after an SRAM reset the unacknowledged
writes are sent again before any new request. The acknowledge count on the
SRAM side is no longer reset, and it steps at most once every three sram_clk
cycles. Before this change it could move twice within one eng_clk period,
which a per-bit synchronizer of a Gray count cannot follow.

```
Info: Max frequency for clock 'sram_cap_clk': 264.90 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock     'sram_clk': 187.48 MHz (PASS at 178.03 MHz)
Info: Max frequency for clock      'eng_clk': 134.84 MHz (PASS at 120.00 MHz)
```

| Version | Seed | eng_clk (MHz) | sram_clk (MHz) | sram_cap_clk (MHz) | LUT4 | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|
| Before the keep buffer | 1 | 140.25 | 183.76 | 302.21 | 2,445 | 99 |
| Keep buffer and replay | 1 | 134.84 | 187.48 | 264.90 | 2,498 | 113 |

The worst eng_clk path is unchanged, from the overflow count through the
emission choice into the result register. Seeds 2 to 4 were not run for this
version.

## Not checked

The runs time the clocks inside the unit only. The pad timing of the SRAM
interface (clock-to-out, the capture clock phase, board delays) is not part of
an out-of-context run and is left to the top-level runs. nextpnr reported no
hold figures for these runs. The crossings between the three clocks are
reported as cross-domain delays (1.0 to 1.4 ns) and are not constrained.

## Grade 7

The grade 7 target for the port is 177.8 MHz on `sram_clk` and
`sram_cap_clk` and 96 MHz on `eng_clk`, each a third above its clock. The
grade 8 figures below are at the same targets. Every run used
`synth_ecp5 -nowidelut` (Yosys 0.69) and `nextpnr-ecp5 --out-of-context
--placer static --threads 1` (nextpnr 0.11.1).

The release RTL reached 133.30 MHz on `sram_clk` (grade 7, seed 1). Its worst
path ran from the read tag pointer through two carry chains (the reads in
flight and the free entries of the return FIFO) into the scrub room flag.
Behind it sat the issue decision, which was made combinationally in the
cycle of the access, from the due flags of the queue heads through the
priority chain to the SRAM address register and the queue takes.

```
ERROR: Max frequency for clock     'sram_clk': 133.30 MHz (FAIL at 177.81 MHz)
```

### Changes

The access for each cycle is now granted in the cycle before and held in
five one-hot grant registers (second read of a pair, lookup read, scrub
read, scrub write-back, host write). The issue stage only muxes the address,
word and tag by those registers. To grant a cycle ahead, the controller
predicts the next cycle from the current grants: the pending second read,
the two-cycle hold of reads after a write, the ban on a write right after a
read, and the due flag of each queue head as it will be after this cycle's
take (`next_due` of `kp_sram_prefetch`). For lookups the prediction is
exact, so no lookup read waits longer than before. The scrub and write-back
terms may only err towards waiting. A scrub read is granted only when both
queue heads and their input stages are empty and nothing else is pending,
which needs no due flag.

The queue heads no longer count down a wait per entry. Each entry keeps its
order number and is due once the other queue's count has reached it. Each
entry also holds registered flags for an order equal to the count and one
above it, taken from compares with registered sums of the count, so that the
due flag of the next cycle is three LUT levels from registers. The entry just
popped from the FIFO keeps its compare as pairs of bits, reduced after the
register, which splits the compare between the FIFO read and the grant. The
compares are written as XOR reductions, because Yosys otherwise built them
from the subtractor. Each grant is one LUT behind the due flags: every other
term, the open crossing included, is gathered into a gate first. The
compares, the due terms, the due flags and these gates are kept nets,
because ABC otherwise merged them into chains of up to eight levels, and
removing an unused function from the prefetch moved seed 1 from 172.65 to
140.75 MHz. The
grants are plain gates, because an `if` with a zero let Yosys move the whole
decision into the flops' sync reset.

The other changes:

* The scrub room test uses counts three cycles old, with a margin of eight
  entries and one spare (up to three returns between the tag memory and the
  FIFO count and four reads before the granted scrub read).
* The scrub write-back word is the read word with the located bit flipped,
  loaded from the checked stage, so the encoder is gone.
* The capture marker is compared with the registered read word, two cycles
  late, and the read tag is placed `cal_count` places up instead of
  `cal_count+1`. The search range is unchanged.
* The scrub sweep keeps the last word of the pass and the zero-count test in
  registers. A new count takes effect a cycle later, and a start waits out the
  cycle after a count copy.

### Scrub write-back cancel

With grants made a cycle ahead, a write-back that becomes pending in cycle n
(a corrected scrub return of word X) is seen by the grant logic only in
n+1. A host write to X granted in n for n+1 then issues in n+1 ahead of the
write-back, which would restore the old word in n+2. The controller now
registers a compare of the host write's address with the scrub word, and in
the cycle after a host write to X it clears a pending write-back and ends the
sequence. A host write in the cycle of the return is seen only after the
write-back has become pending, so the same clear drops it. No write-back is
granted in the two cycles after any host write, so the cancel always lands
first.

The SRAM unit bench sweeps a host write to word 2 across the scrub return
of that word in 96 runs, 0.625 ns apart, and measures the SRAM cycle of the
write against the return. Offset +2 cannot occur in this design, because a
write-back that was not cancelled takes that cycle.

| RTL | -3 | -2 | -1 | 0 | +1 | +2 | +3 | +4 | Result |
|---|---|---|---|---|---|---|---|---|---|
| Release | 11 | 10 | 10 | 14 | 0 | 34 | 3 | 9 | fails "host write one cycle after the scrub return issued" |
| Final, clear of the pending write-back removed | 16 | 10 | 11 | 15, all stale | 13, all stale | 0 | 22 | 7 | fails "host write one cycle after the scrub return wins" and "host write beside the scrub return wins" |
| Final | 16 | 10 | 11 | 15 | 13 | 0 | 22 | 7 | passes |

Each cell gives the runs at that offset in Icarus. Verilator schedules the
crossings differently and puts 13, 3, 22, 9, 20, 0, 16 and 9 runs at the same
offsets on the final RTL, all correct. The release RTL decides in the
cycle of the access, so the pending write-back always goes first and the
host write can never land one cycle after the return. Its words were all
correct. It ran with the bench before the grant monitors were added, which
name signals that the release RTL does not have. The second row is the
planted bug `no-late-cancel` of `tb/unit/sram/run.sh`.

### Read path

No `sram_clk` cycle was added between a tail request and its return. The
lone lookup of the SRAM unit bench takes 255,576 ps (23 engine cycles at
90 MHz) on the release RTL and on the new RTL. Cycles were added only off
the read path: the scrub room test is two cycles older, a write-back waits
two cycles after a host write, the marker is seen a cycle later during
calibration, and a new scrub word count applies a cycle later. The scrub
sweep still takes 15.00 SRAM cycles per word at idle and 15.22 beside
lookups at the IPv6 rate (4,485 and 4,566 cycles for 300 words).

### Figures

| RTL | Grade | Seed | sram_clk (MHz) | sram_cap_clk (MHz) | eng_clk (MHz) | LUT4 |
|---|---|---|---|---|---|---|
| Release | 7 | 1 | 133.30 | 261.57 | 116.09 | 2,559 |
| Release | 8 | 1 | 159.08 | 269.98 | 122.31 | 2,559 |
| Grants a cycle ahead, wait counters | 7 | 1 | 127.89 | 214.41 | 110.13 | 2,603 |
| Flags beside the wait counters, scrub room and cancel compare registered | 7 | 1 | 155.81 | 252.78 | 112.63 | 2,658 |
| Order numbers, split FIFO compare, scrub only when idle | 7 | 1 | 155.64 | 264.06 | 122.67 | 2,666 |
| Final | 7 | 1 | 173.67 | 219.54 | 112.79 | 2,703 |
| Final | 7 | 2 | 168.69 | 258.67 | 119.59 | 2,703 |
| Final | 8 | 1 | 185.87 | 283.13 | 140.51 | 2,703 |
| Final | 8 | 2 | 190.99 | 281.61 | 133.82 | 2,703 |

The intermediate rows are single runs, and runs of nearly equal RTL moved
by up to 19% before the grant structure was held with kept nets, so only the
final rows should be compared.

```
Info: Max frequency for clock 'sram_cap_clk': 219.54 MHz (PASS at 177.81 MHz)
ERROR: Max frequency for clock     'sram_clk': 173.67 MHz (FAIL at 177.81 MHz)
Info: Max frequency for clock      'eng_clk': 112.79 MHz (PASS at 96.01 MHz)
```

### Not met

`sram_clk` misses its grade 7 target on both seeds, by 2.3% and 5.1%.
Grade 8 meets it on both. Two paths set the figure.

On seed 1 the worst path is the update of the order flags of the write queue
head: the compare of the entry in the input stage with a sum of the count,
the pick by the step and the head mux, five LUT levels with 4.3 ns of
routing.

```
0.46 u_ctrl.u_wrq_head.in_data_TRELLIS_FF_Q.Q
5.76 u_ctrl.u_wrq_head.head_near_TRELLIS_FF_Q.DI
```

On seed 2 it lies inside `kp_cdc_fifo`, on the write side of the return
FIFO. The synchronized read pointer is converted from Gray code and
subtracted from the write pointer in one cycle to give the free count that
the scrub room test reads.

```
0.46 u_returns.u_rd_ptr_sync.chain_TRELLIS_FF_Q_10.Q
5.93 u_returns.wr_used_TRELLIS_FF_Q.DI
```

Registering the converted pointer removes that path and only makes the free
count one cycle more cautious. It belongs to the shared FIFO and is not made
here. A copy of the final RTL with that change alone met the grade 7
target on both seeds:

| RTL | Grade | Seed | sram_clk (MHz) | sram_cap_clk (MHz) | eng_clk (MHz) | LUT4 |
|---|---|---|---|---|---|---|
| Final, FIFO free count registered | 7 | 1 | 186.12 | 257.60 | 115.05 | 2,678 |
| Final, FIFO free count registered | 7 | 2 | 178.60 | 253.04 | 109.64 | 2,678 |

Its worst path on seed 2 is the ECC correction into the return register
(5.60 ns), and on seed 1 the order flags of the lookup queue head (5.37 ns).

### Not checked

`flow/sram_pads.py` was not run, because no full place and route was made.
It finds the SRAM output flops by cell type (`IOLOGIC` on `sram_clk`) and by
the nets on `TXDATA0` and `TSDATA0`, not by name, and every SRAM output and
enable is still a fabric flop in `kp_sram_ctrl`, so it should still match.
The routed crossing and pad figures were not redone.

## Return room, calibration pop and ECC correction

On the RTL of commit 6f6bc3b the port missed `sram_clk` on grade 7 on both
seeds (169.20 and 166.31 MHz). The worst path on both was the room figure of
the two return FIFOs, where the smaller of the two free counts was picked
and decremented in one cycle. The sync reset of that register sat at the end
of the same chain on seed 2.

```
  clk-to-q 0.46 0.46 sram_ret_free_held_TRELLIS_FF_Q_2.Q
  ...
  setup 0.36 6.01 sram_ret_free_TRELLIS_FF_Q_4.LSR
ERROR: Max frequency for clock     'sram_clk': 166.31 MHz (FAIL at 177.81 MHz)
```

The room figure now passes three registers. The first holds both FIFO free
counts, the second holds the compare and, for each FIFO, twice its free
count less three, and the third picks one of the two. Writes alternate
between the FIFOs, so twice the smaller free count always fits, and every
write taken meanwhile lowers that figure by exactly one, whichever FIFO it
goes to. At most three writes fall within the three registers, so three are
taken off. The FIFO's own free count sees the engine side's reads late and
can only be too low, so the figure never exceeds the real room. The scrub
room test in the controller is unchanged.

Once the room figure was split, the read calibration and then the write side
of the return FIFOs set the figure. Three more changes were made:

* The capture FIFO pops from a flop that is set on leaving `CAL_FILL`,
  instead of from a decode of `cal_state`. The delay tap loads in a block of
  its own whose enable is `cal_state` and the registered `marker_seen`, so
  no path runs from the capture FIFO's empty flag through the marker compare
  into the tap. A load in the cycle of a restart is replaced by the next
  search. The calibration takes the same number of cycles as before.
* Each return FIFO's write enable is a flop loaded from the values of the
  cycle before (the controller now gives `ret_push_next`), and each return
  FIFO gets its own kept copy of the side reset. Both feed the FIFO's push,
  pointer and free count in one cycle, and the shared side reset flop was
  placed 2 ns of routing away.
* The ECC correction flips the located data bit without waiting for the
  error class. On an uncorrectable word the data may then differ from the
  raw word in one bit. Every user drops it on the fatal flag.

Every change keeps the port's behaviour cycle for cycle. The SRAM unit bench
gives the same output in Icarus as on the RTL of commit 6f6bc3b, apart from
its new lines. The lone lookup still takes 255,576 ps (23 engine cycles at
90 MHz), and no cycle was added to the read path or to calibration.

The bench now follows both return FIFOs from their two pointers. It fails
when the port's room figure exceeds the room that turn-order writes really
have, or when a ready FIFO refuses a return, and it prints the peak level of
each FIFO in every burst. The planted bug `room-two-writes` of
`tb/unit/sram/run.sh` takes off two writes instead of three and is caught by
"return room never overstated".

| RTL | Grade | Seed | sram_clk (MHz) | sram_cap_clk (MHz) | eng_clk (MHz) | LUT4 |
|---|---|---|---|---|---|---|
| Commit 6f6bc3b | 7 | 1 | 169.20 | 274.80 | 110.22 | 3,244 |
| Commit 6f6bc3b | 7 | 2 | 166.31 | 274.88 | 118.99 | 3,244 |
| Room in three registers, calibration pop from a flop | 7 | 1 | 171.41 | 255.89 | 111.69 | 3,241 |
| Same | 7 | 2 | 183.76 | 236.69 | 114.53 | 3,241 |
| Write enables in flops | 7 | 1 | 168.55 | 264.55 | 114.93 | 3,274 |
| Same | 7 | 2 | 171.47 | 230.04 | 114.76 | 3,274 |
| Reset copies for the return FIFOs | 7 | 1 | 172.65 | 245.58 | 113.05 | 3,247 |
| Same | 7 | 2 | 178.19 | 228.99 | 111.52 | 3,247 |
| ECC correction apart from the class (final) | 7 | 1 | 187.72 | 255.82 | 115.13 | 3,238 |
| Final | 7 | 2 | 178.67 | 293.51 | 109.93 | 3,238 |
| Final | 8 | 1 | 206.31 | 308.17 | 134.03 | 3,238 |

Each run used `eng_clk` at 96 MHz. The intermediate rows were limited by
the return FIFO's write side inside `kp_cdc_fifo`: its full flag or side
reset through the push and the write pointer into the used count
(5.79 ns with the reset copies on seed 1). A copy of the reset-copy RTL with
the ECC change and the room figure tied to a constant met 180.67 and
187.65 MHz on seeds 1 and 2, so that FIFO path costs margin whenever the
free count is read.

```
Info: Max frequency for clock 'sram_cap_clk': 293.51 MHz (PASS at 177.81 MHz)
Info: Max frequency for clock     'sram_clk': 178.67 MHz (PASS at 177.81 MHz)
Info: Max frequency for clock      'eng_clk': 109.93 MHz (PASS at 96.01 MHz)
```

Seed 2 passes by 0.5%. Its worst path is the order flags of the write queue
head (5.60 ns), and on seed 1 it is the write request FIFO's empty flag
behind the head's pop (5.33 ns). For more margin on seed 2, the queue heads
were given kept select nets for the source of each entry. That gave
164.18 MHz on seed 2, because the selects fan out to every bit of the head,
so it is not in the design.

On the final RTL the SRAM unit bench passes 114 of 114 checks (both
simulators and the ten planted bugs), and `make sim-72` passes 46 of 46. The
grade 8 netlist of `kp_top` was packed with `flow/pll_sites.py`, and
`flow/sram_pads.py` then reported `sram_pads: 95 flops held beside 31 pad
columns`. It finds the flops by cell type and net, and none of the new
flops feeds an SRAM I/O register.

### Not checked

Seeds 3 and 4 were not run, and no full place and route was made, so the
routed crossing and pad figures were not redone. The pad count was not
compared with one from the previous RTL. The bursts of the unit bench write
both return FIFOs, but neither holds more than three entries, because the
engine side takes up to two returns per cycle. The room figure is therefore
checked against the real room at low levels only, and no case runs a FIFO
near full.

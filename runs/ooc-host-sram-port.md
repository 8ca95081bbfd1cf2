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

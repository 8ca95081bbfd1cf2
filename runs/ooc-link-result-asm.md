# Result assembly, out of context

`kp_result_asm` was placed and routed alone on the LFE5U-85F, grade 8, CABGA381, with
`eng_clk`, `tx_clk` and `reg_clk` all at 160 MHz, using `tb/unit/link/ooc.sh kp_result_asm`.
The engine part (packer, write side of the frame FIFO) and the transmit part (read side, framer,
frame CRC) are timed in the same run.

## Runs and fixes

The first run reached 47.12 MHz on `tx_clk` and 96.35 MHz on `eng_clk`. The transmit path was
the 216-bit frame CRC, built as a chain of XORs for the same reason as in the receiver. After
the CRC became one XOR tree per bit (see the receiver record), `tx_clk` reached 142.51 MHz and
`eng_clk` 120.05 MHz.

Both clocks were then limited by `kp_cdc_fifo`. On the write side, the synchronized read
pointer went through the Gray-to-binary chain, a subtraction and the full compare into the
write enable of all 52 distributed RAM blocks of the 208-bit frame FIFO. On the read side, the
empty compare drove the select of the 216-bit frame register.

```
Info:   clk-to-q  0.40  0.40 Source u_frames.u_rd_ptr_sync.chain_TRELLIS_FF_Q_8.Q
...
Info:    routing  1.38  8.06 Net u_frames.wr_push_LUT4_Z_C_LUT4_C_Z[1] (58,47) -> (73,52)
Info:      setup  0.27  8.33 Source u_frames.mem.0.80$DPRAM_COMB3.WRE
```

The FIFO now registers full and empty, computed from the pointer after the current cycle's
transfer. They lag the other side by one more cycle, which only makes them cautious. The
pointer after the next transfer is kept ready in binary and Gray, so a transfer needs no adder
in the same cycle. The packer registers its frame towards the FIFO, samples the FIFO's ready
one cycle late, places results by the held count alone, and uses a registered empty flag for
its flush decision.

| Step | Seed | `eng_clk` | `tx_clk` |
|---|---|---|---|
| Bit-serial frame CRC | 1 | 96.35 MHz | 47.12 MHz |
| CRC as XOR trees | 1 | 120.05 MHz | 142.51 MHz |
| Registered full and empty, packer output register | 1 | 138.43 MHz | 159.77 MHz |
| Packer ready registered, slots without enable | 1 | 159.41 MHz | 167.70 MHz |
| Placement by held count alone | 1 | 155.33 MHz | 164.20 MHz |
| Full decoded directly, empty registered | 1 | 181.03 MHz | 158.70 MHz |
| Next pointers kept ready (final) | 1 | 193.91 MHz | 170.44 MHz |
| Next pointers kept ready (final) | 2 | 203.13 MHz | 181.98 MHz |

`reg_clk` only clocks the toggle of the training request and reaches 1154.73 MHz.

```
Info: Critical path report for clock 'eng_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_packer.held_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  5.16 Source u_packer.slots_TRELLIS_FF_Q_13.DI
Info: Critical path report for clock 'tx_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_frames.rd_addr_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.87 Source u_tx.body_TRELLIS_FF_Q_203.DI
```

The transmit path that remains is the distributed RAM read of the frame FIFO into the frame
register.

## Size

The final netlist has 1,333 LUT4, 62 CCU2C, 104 DPR16X4 and 1,049 flip-flops, and no block RAM.
The frame FIFO (32 frames of 208 bits) accounts for the 104 DPR16X4.

## Not checked

Seeds 3 and 4 were not run. Hold time and the routed delay of the crossings (frame FIFO pointers
and handshake, link state, retrain request, key epoch, training requests) were not examined,
because nextpnr leaves paths between unrelated clocks unconstrained.

## Second round

The result path was changed so that results wait in the frame queue through a training burst
instead of being thrown away. The queue grew from 32 to 64 frames of 208 bits to hold one
128-word burst at the full key rate. The transmitter gained the request guard, the automatic
burst and the one-step epoch walk.

The first run with the deeper queue missed on `tx_clk`. The read of the 64-deep distributed
RAM needs a 4:1 mux after the 16-deep blocks, and that mux fed the frame register through the
mask and idle-frame selection.

```
Info:   clk-to-q  0.40  0.40 Source u_frames.rd_addr_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  6.82 Source u_tx.body_TRELLIS_FF_Q_127.DI
ERROR: Max frequency for clock  'tx_clk': 146.52 MHz (FAIL at 160.00 MHz)
```

The transmitter now samples the queue head every cycle into a register and builds the frame
from the sample. The head only changes after a pop, which is on the last word of a frame, so
the sample taken a cycle earlier is always current. With that register in place, Yosys moved
it into the output register of six DP16KD blocks, whose 4.26 ns clock-to-output made the path
worse (133.21 MHz). The FIFO memory is now marked `ram_style = "distributed"`, which keeps it
in DPR16X4 as the memory plan intends.

```
Info: Max frequency for clock  'tx_clk': 172.56 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'eng_clk': 174.43 MHz (PASS at 160.00 MHz)
```

| Step | Seed | `eng_clk` | `tx_clk` | LUT4 | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| First round, 32 frames | 1 | 193.91 MHz | 170.44 MHz | 1,333 | 104 | 0 |
| 64 frames | 1 | 178.99 MHz | 146.52 MHz | 1,812 | 208 | 0 |
| Head register, mapped to block RAM | 1 | 181.36 MHz | 133.21 MHz | 1,558 (nextpnr count) | 0 | 6 |
| Head register, distributed RAM (final) | 1 | 174.43 MHz | 172.56 MHz | 1,984 | 208 | 0 |

The `tx_clk` path that remains runs from the training counter to the enable of the FIFO read
address (5.80 ns), and the `eng_clk` path is still the packer's held count (5.73 ns). The
result path is now about 2,000 LUT4 and 208 DPR16X4 against the 3,200 LUTs of its estimate.

Seeds 2 to 4 were not run in this round, and the crossings are unconstrained as before.

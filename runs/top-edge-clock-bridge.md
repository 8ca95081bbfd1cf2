# Edge clock bridge on nextpnr-ecp5 0.11

The first full place and route of `kp_top` (grade 8, seed 1, `--placer static`)
aborted in the static placer while it set up its sites:

```
Info: Running Static placer...
Info: ⌁ initialising bels...
terminate called after throwing an instance of 'nextpnr_ecp5::assertion_failure'
  what():  Assertion failure: ctx->checkBelAvail(bel) (/.in/nextpnr/common/place/placer_static.cc:283)
```

At that point `kp_clocks` fed each side's edge clock through an
`ECLKBRIDGECS` into two `ECLKSYNCB` cells, one per bank. A small design with
the same clock tree (two `IDDRX2F`, one in bank 6 and one in bank 7) gave the
same abort, and it placed without the bridge. With `--placer heap` the packer
showed the cause:

```
ERROR: Cell 's6' cannot be bound to bel 'X0/Y46/BRGECLKSYNC1' since it is already bound to cell 's7'
```

nextpnr binds every `ECLKSYNCB` behind a bridge to the bridge's own
`ECLKSYNC` site, so only one can follow it. With one `ECLKSYNCB` behind the
bridge, nextpnr promotes that cell to the edge clock of both banks:

```
Info: Promoted 'e6' to bank 6 ECLK1.
Info: Promoted 'e6' to bank 7 ECLK1.
```

The bridge's unused `CLK1` input, tied to zero, then failed in the router
(`Unable to route edge clock source '$PACKER_GND_NET' to pin 'br.CLK1' using
dedicated routing`), so it is left open. The small design then placed and
routed with the static placer.

`kp_clocks` now has one bridge and one `ECLKSYNCB` per side, for the key clock
on the left and the transmit edge clock on the right, each followed by one
`CLKDIVF`.

| Clock tree per side | Packer | Static placer | Router |
|---|---|---|---|
| Bridge, two `ECLKSYNCB` | fails (`--placer heap`) | aborts | not reached |
| Bridge with `CLK1` tied, one `ECLKSYNCB` | passes | passes | fails on `CLK1` |
| Bridge with `CLK1` open, one `ECLKSYNCB` | passes | passes | passes |

Not checked: the skew of the bridged edge clock between the two banks. nextpnr
does not time the IOLOGIC paths, so the 240 MHz capture and launch windows
depend on the device's own edge clock skew and are not covered by any run.

# kp_sched out of context

`kp_sched` was synthesized alone with `flow/synth.tcl` (Yosys 0.69,
`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed with
nextpnr-ecp5 0.11.1:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json kp_sched.json \
  --out-of-context --freq 120 --placer static --seed 1 --threads 1
```

Synthesis took 7 s and place and route 51 s.

## First run

The first version kept the parser's four-entry request buffer as a shift
register. Every entry could load from two later entries or from either new
request, and the pop count from the slot pick selected the source:

```
Info: Max frequency for clock 'eng_clk': 131.73 MHz (PASS at 120.00 MHz)
     3932   LUT4
     2052   TRELLIS_FF
```

The parser alone took 3,050 LUT4. The critical path ran from the second-pass
register through the pick and the pop count into the load enables of the
buffer. The buffer was changed to a ring with read and write pointers, so an
entry loads only from one of the two new requests and the pop count only
moves the read pointer.

## Result

```
Info: Max frequency for clock 'eng_clk': 148.74 MHz (PASS at 120.00 MHz)
Info: 	          TRELLIS_FF:    1744/  83640     2%
Info: 	        TRELLIS_COMB:    2889/  83640     3%
```

| Figure | Shift buffer | Ring buffer |
|---|---|---|
| Fmax at 120 MHz target | 131.73 MHz | 148.74 MHz |
| LUT4 | 3,932 | 2,715 |
| CCU2C | 74 | 74 |
| TRELLIS_FF | 2,052 | 1,744 |
| Block RAM | 0 | 0 |

The critical path is now inside the parser. It runs from the buffer count
through the number of words taken (`rx_pop`), the decode of both words and
the write pointer to the clock enable of a buffer entry, 1.48 ns of logic and
5.25 ns of routing.

The scheduler needs no block RAM, so the plan's four blocks for this unit
are free for the stages.

## Epoch, counters and write spacing

The second version keeps the key epoch through engine resets, adds the
`crc_errors` and `lock_losses` counters and spaces write slots four cycles
apart. It was run again with the same options, through `make ooc
UNIT=kp_sched FREQ=120 BUILD=build/sched`:

```
Info: Max frequency for clock 'eng_clk': 144.45 MHz (PASS at 120.00 MHz)
Info: 	          TRELLIS_FF:    1812/  83640     2%
Info: 	        TRELLIS_COMB:    2968/  83640     3%
```

| Figure | Ring buffer | Epoch and counters |
|---|---|---|
| Fmax at 120 MHz target | 148.74 MHz | 144.45 MHz |
| LUT4 | 2,715 | 2,722 |
| CCU2C | 74 | 106 |
| TRELLIS_FF | 1,744 | 1,812 |
| Block RAM | 0 | 0 |

The two 32-bit counters account for the 32 new CCU2C and most of the new
flip-flops. The critical path has moved from the parser to the slot pick. It
runs from a second-pass register through the lane-busy decode, the write
choice and the scrub choice to the reset input of an `issue` register, 1.76
ns of logic and 5.16 ns of routing. Only seed 1 was run, so the 4.3 MHz drop
is not separated from placement variation.

## Not checked

The run has no I/O constraints, so paths from `kp_rx_fifo` into `rx_pop` and
from the engine's lane end into the second-pass register are timed only
inside this unit. One seed was run each time, and grade 7 (`--speed 7`) was
not run.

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

## Not checked

The run has no I/O constraints, so paths from `kp_rx_fifo` into `rx_pop` and
from the engine's lane end into the second-pass register are timed only
inside this unit. One seed was run.

# Reported faults

Two one-line faults were reported against commit 0064d3c, each passing every
check of CI. They are rows R001 and R002 of `tests/cases/reported_faults.tsv`,
and `make mutants` runs every active row of that table after the drawn table.
No RTL was changed for them.

| Row | Fault | Result |
|---|---|---|
| R001 | `kp_cdc_fifo`, line 107: `reset_pending \|\| busy_seen` becomes `reset_pending && busy_seen` | Changes only timing that the interface specification leaves free. Kept as `timing-only` and not run |
| R002 | `kp_key_rx`, line 279: the reload of the hunting count at a receive reset is removed | Caught by the new scenario `rx_reset_request` (15 of 76 frames lack the retrain request) |

## Effect at the ports

`make sim` (90 MHz) ran on commit 0064d3c and on a copy with each fault, and
`make sim-72` on commit 0064d3c and on the copy with R001, each with a trace of
every good result frame that differs from the one before it and of every
register read. The trace code was a local edit then and is now the option
`+port_trace=FILE` (commit 2176cae), and `scripts/compare_traces.py` compares
two traces. All five runs passed 48 of 48. R002 was not traced at 72 MHz.

| Run | First frame that differs | Results | Register reads |
|---|---|---|---|
| R001, 90 MHz | 1,265.261 µs in `sram_replay`: one frame of five results leaves one frame slot (33.3 ns) later | 88,586 in both, no difference | 1,037 in both, no difference |
| R001, 72 MHz | 1,276.295 µs in `sram_replay`: frames regroup up to 1,282 µs | 89,280 in both. Tag `8fd` is answered with its route (next hop `bad6`, /66) instead of the dropped status | 1,025 in both, no difference |
| R002, 90 MHz | 588.2 µs in `clock_stop`, then in `rx_reset`, in each relock of `skew_sweep`, in `clock_return_relock` and after the board resets of `paused_write_reset` | 88,586 in both, no difference | no difference |

```
$ python3 scripts/compare_traces.py base-72.txt r001-72.txt
frames: 31124 and 31123, register reads: 1025 and 1025
first frame difference at entry 18046: 1276294603 ps fc91fe06... against 1276327937 ps fc91fe06...
results: 89280 and 89280
  only in the first: tag 8fd status 2 next hop 0000 length 0 (1)
  only in the second: tag 8fd status 0 next hop bad6 length 66 (1)
register reads that differ: 0
```

## R001

The changed line decides where the write side of the FIFO goes when the
acknowledge of a reset round falls. With the fault, a write-side reset that
came and went during the release of an earlier round no longer starts a round
of its own. A copy with a `$display` at that decision (not in the
repository) showed it taken differently only in `sram_port.u_requests` and
`sram_port.u_writes`, twice at each clock: in `sram_reset` (943.68 µs at
90 MHz, 951.55 µs at 72 MHz) and in `sram_replay` (1,264.05 and
1,275.92 µs). There the engine side's write reset pulses while the lookups
that the SRAM reset cleared are answered dropped, and the SRAM side still
holds its acknowledge because it is in reset.

In the release state both pointers are already clear and the write side
takes no word, so the skipped round would only clear them again. The FIFO's
contents are therefore the same, the write side is ready one round sooner,
and `rd_reset_seen` gives one pulse fewer. No instance connects
`rd_reset_seen`. At the ports the SRAM crossing reopens one reset round
sooner after such an SRAM reset, and a lookup that
arrives in that time is answered with its route where the unfaulted design
answers it dropped. The Resets table of the interface specification (SRAM
row) asks for the dropped status only until the port has sent its writes
again and sets no time for that, so both answers are correct and the
testbench accepts both.

The other case that the fault changes, a read-side reset seen in the same
writer cycle as the falling acknowledge, did not occur in these runs. It
gives the write side one ready cycle before the round that the read-side
reset starts, and a word taken in it is lost in that round, as a word taken
in the writer cycles before a read-side reset is seen is lost without the
fault. It needs a read side on the faster clock that leaves its reset and
enters it again within one writer cycle. In the SRAM port's request and write
FIFOs, the frame FIFO and the command FIFO that read side's reset is a domain
reset or the SRAM calibration, and no scenario starts one so soon after the
last one ended.

No check taken from the specification can therefore fail on R001. The row
stays in the table as `timing-only`, and the README lists the round as one
that no test sees.

## R002

With the fault, the hunting count keeps its value through a receive reset.
A link that was locked leaves the count below 64, so one cycle after the
reset ends the receiver, untrained, drops the retrain request until the count
reaches 64 words, and then raises it again. The existing scenarios passed
because the bench's far end answers the rising edge that the reset itself
gives at once, and its 128-word burst outlasts the soft reset (0.64 to
0.72 µs, about 80 words), so the link trains on the rest of it whether or not
the request stays raised.

`rx_reset_request` trains the link afresh, makes the far end answer 300 words
late, resets the receive domain and checks every good frame from the first
that shows the request until the answering burst starts.

| Tree | `rx_reset_request` |
|---|---|
| Commit bec8345, 90 MHz | Pass: 65 frames checked from 101 ns after the write, 0 without the request, `STATUS` state 0 in a read from 1,200 to 1,730 ns, burst 2,635 ns after the write, relock 1,629 ns after the burst |
| Commit bec8345, 72 MHz | Pass: 65 frames, 0 without the request, relock 1,662 ns after the burst |
| R002 applied, 90 MHz | Fail: 15 of 76 frames lack the request, the first 801 ns after the write. No other scenario fails |

```
[637623306 ps] ERROR 15 of 76 frames lacked the retrain request before the burst, the first 801 ns after the write
FAIL rx_reset_request: 1 errors, 76 frames checked from 101 ns after the write, 15 without the request, ...
48 passed, 1 failed
```

## Runner

A row that names a scenario counts as caught only when that scenario fails.
Run on a copy of the table whose R002 row names `rx_reset` instead, the
runner reported the row as not caught and exited non-zero, on commit df9a03f
and again on commit ae22395:

```
baseline: testbench passes (244 s)
  scenario rx_reset did not fail
  R002: not caught by the testbench (249 s)
FAIL R002: the fault was not caught
0 passed, 1 failed
```

One after the other, the baseline and the faulted testbench took 590 s of
`make mutants` in a CI run of 1,103 s on commit df9a03f, with other
simulations on the machine. The runner now runs the baseline and every
faulted copy side by side, and `make ci` on commit ae22395 passed in 777 s,
with `make mutants` at 376 s:

```
not run: R001 (rtl/cdc/kp_cdc_fifo.sv:107) is timing-only
baseline: testbench (make sim)
running R002 (delete-statement rtl/link/kp_key_rx.sv:279) with testbench
  R002: caught by the testbench (exit 2, 279 s)
baseline: testbench passes (286 s)
PASS R002
1 passed, 0 failed
```

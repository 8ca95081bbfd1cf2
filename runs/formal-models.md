# Hitless-update models

Run with `make model` on rumur v2025.02.02 and gcc 12.4 (`-O2 -mcx16`), four
threads for the clean runs and one for the planted bugs so that their traces
repeat. Each run has a 300 s limit.

## Release 2.0 commit

`make model` ran on a clean clone of commit 7d8955c with an empty HOME,
beside the two release runs of that commit. The models are those of the
section below, and every result is the same in states and rules. Only the
times grew, because the machine was running both releases.

| Run | States | Rules fired | Time |
|---|---|---|---|
| Messages | 310,752 | 1,179,024 | 3 s |
| Pipeline, full | 4,641,828 | 16,130,388 | 275 s |
| Pipeline, deadlock | 281,396 | 597,505 | 31 s |
| Pipeline, `recirc` one cycle late | 328,852 | 685,925 | 39 s |
| `make model` | 25 of 25, 21 planted bugs caught | | 10 min 31 s |

```
model: pipeline (plant 0)
  pass: 4641828 states, 16130388 rules fired in 275s. (275 s)
25 passed, 0 failed
```

The full pipeline run kept 25 s of its 300 s limit under that load. A run
that reaches the limit fails `make model`, so on a loaded machine the target
can fail without a fault in the model.

## Publish on the registered ends

The pipeline model now follows the current publish rule of `kp_sched` and
`kp_sched_update`. An IPv6 pass counts as ended when its first pass is on
`lane_end`, whether or not it goes round again, and the end reaches the pass
count through `ended_q` one cycle later. `publish_may_issue` decides a
publish when the pass count of the other generation equals its registered
ends. A fence finishes only with no write slot marked in flight and `idle_q`
set, so write slots now travel to `lane_end` and a mark register counts
them as the RTL does. A new check fails a fence that completes ahead of an
earlier command. `RECIRC_DELAY` shows the second pass on `recirc` 0 to 2
cycles after its first pass on `lane_end`.

In the messages model the first pass now ends one step before the second
pass reads the pointer, and no on-chip write is applied between the two.
Its publish wait is still a pass count of zero, because that model has no
registers.

No counterexample was found to the rule as the RTL has it. Every run
finished within its limit:

| Run | Previous rule | Current rule |
|---|---|---|
| Messages | 237,652 states, 2 s | 310,752 states, 1,179,024 rules, 3 s |
| Pipeline, full | 3,956,461 states, 193 s | 4,641,828 states, 16,130,388 rules, 212 s |
| Pipeline, deadlock | 266,214 states, 21 s | 281,396 states, 597,505 rules, 23 s |
| Pipeline, `recirc` one cycle late | | 328,852 states, 685,925 rules, 26 s |
| `make model` | 18 of 18, 5 min 38 s | 25 of 25, 7 min 25 s |

```
model: pipeline (plant 0)
  pass: 4641828 states, 16130388 rules fired in 212s. (212 s)
model: pipeline-skew-1 (plant 0)
  with RECIRC_DELAY=1 IPV4_KEYS=false HOST_PACED=false DEADLOCK_CHECK=true
  pass: 328852 states, 685925 rules fired in 26s. (26 s)
model: pipeline-skew-2 (plant 0)
  with RECIRC_DELAY=2 KEY_LIMIT=2 IPV4_KEYS=false HOST_PACED=false DEADLOCK_CHECK=true
  pass: planted bug caught (data: default and chunk belong to different tables) after 7238 states, 11410 rules fired in 1s.
25 passed, 0 failed
```

The machine is shared by other jobs. The load average was 9.6 when `make
model` started, 10.3 during the full pipeline run and 7.5 at the end, on 15
cores. The full pipeline run also took 198 s alone at a load of 8.3 to 11,
so it keeps about 90 s of its limit. It grew by 17% in states because write
slots now stay in the pipeline until `lane_end`.

### Planted bugs

Planted bug 9 of the pipeline model was the old by-hand run that counted the
pass at the lane end, which is now the design, so bugs 9 to 12 are new. Bug
2 still counts the pass when the first pass leaves the root stage.

| Planted bug | Model | Caught as | States at error |
|---|---|---|---|
| On-chip write applied while a second pass is pending | messages | data | 81,232 |
| Publish decided with one pass still counted | pipeline | data (default and chunk) | 6,019 |
| Pass counted as ended again when its second pass issues | pipeline | count below zero | 1,543 |
| Fence finished with earlier commands not applied | pipeline | applied | 6,277 |
| Second pass on `recirc` two cycles after `lane_end` | pipeline | data (default and chunk) | 7,238 |
| Publish decided from the unregistered ends, `recirc` one cycle late | pipeline | data (default and chunk) | 6,620 |
| Publish decided from the unregistered ends (by hand) | pipeline | not caught | 24,311, 278,053 and 4,644,358 explored |

The other fifteen planted bugs are still caught, the pipeline ones within
1,113 to 17,466 states and the messages ones within 46,797 to 367,967.

### The publish has one cycle of margin

Deciding a publish in the cycle in which the last first pass is on
`lane_end`, from the ends before their register, is not caught at any of
the three sizes (planted bug, deadlock and full, the last in 214 s). The
slot then waits in `write_ok` for one cycle, because the second pass takes
its lane in that cycle, and issues behind it. When the last pass goes round
again, the registered ends therefore cost no cycle and give one cycle of
margin. That margin is what absorbs a `recirc` one cycle late, and with both
the model fails. A `recirc` two cycles late fails with the registered ends too,
so the claim that one cycle of skew is safe and two are not holds, with no
cycle to spare at one.

The trace of the two-cycle skew, by engine cycle:

| Cycle | Event |
|---|---|
| 7 | Two IPv6 keys issue in generation 0, the one in lane 1 with a second pass |
| 9 | Lane 1 reads the root default of the first table in the root stage |
| 11 | The root default publish issues and flips to generation 1 |
| 13 | Both first passes are on `lane_end` (E) |
| 14 | `ended_q[0]` is 2, equal to `passing[0]`, and the pointer publish is decided |
| 15 | The pointer publish issues ahead of the second pass, flips to generation 0, and `recirc` shows the second pass (E + 2) |
| 16 | The second pass issues in lane 1 |
| 18 | The pointer write slot writes the pointer to word 1 |
| 19 | The second pass reads that pointer, two publishes after its default |

```
	data: default and chunk belong to different tables
```

### Not checked

`TW_APPLIED` is not modelled, so the claim that it steps with `FENCE_DONE`
rests on the scheduler's unit bench. The SRAM half of the fence's applied
wait is not exercised, because in both scripts the publish ahead of the
fence already waits for the SRAM port. Only a late `recirc` is modelled, not
a late `lane_end`. The RTL shows `recirc` and `lane_end` from one register
stage of `kp_engine`, so it has no skew, but no bench asserts that.

## Late SRAM grant, current publish rule in the messages model

The SRAM controller is to decide its grants a cycle ahead. A corrected scrub
return can then make the write-back of word X pending after the grant for the
next cycle has gone to a host write to X. The messages model now has the
controller's grant register, the pending write-back and the cancel, and it
checks that every tail read finds the last host write to its word. That data
check replaces the invariant "SRAM word holds the last host write", which
also flagged stale words in released space that no lookup reads.

The messages model also moved from the previous publish rule to the current
one. An on-chip publish waits for the pass count of the other generation, an
SRAM publish drains like a fence before it is sent, and the script ends with
an SRAM publish. An answer must match one table version between the lookup's
issue and its answer, and an SRAM publish counts as visible when it lands.

In the pipeline model the SRAM publish was behind a fence, so removing its
second wait was not caught. The script now publishes a pointer to the
rewritten word 0 and a root default between the fence and an SRAM publish
into word 0. The on-chip publish wait is one function (`publish_may_issue`)
in both models.

| Run | Before | After |
|---|---|---|
| Messages | 66,639 states, 1 s (previous rule) | 237,652 states, 875,523 rules, 2 s |
| Pipeline, full | 3,221,832 states, 147 s (133 s on this machine) | 3,956,461 states, 14,005,968 rules, 193 s |
| Pipeline, deadlock | 250,283 states, 19 s | 266,214 states, 567,081 rules, 21 s |
| Pipeline, SRAM publish without its second wait | not caught, 20,877 explored (by hand) | caught as data (tail), 15,216 states |

```
model: messages-late-grant (plant 7)
  pass: planted bug caught (data: tail read found a scrub write-back over a host write) after 96478 states, 323339 rules fired in 1s.
model: messages-granted-writeback (plant 8)
  pass: planted bug caught (data: tail read found a scrub write-back over a host write) after 97302 states, 325968 rules fired in 1s.
model: pipeline (plant 0)
  pass: 3956461 states, 14005968 rules fired in 193s. (193 s)
model: pipeline-sram-second-wait (plant 4)
  with KEY_LIMIT=2 IPV4_KEYS=false HOST_PACED=false DEADLOCK_CHECK=true
  pass: planted bug caught (data: tail belongs to another table than the walk) after 15216 states, 26272 rules fired in 1s.
18 passed, 0 failed
```

The full `make model` took 5 min 38 s of wall time with gcc 12.4, at a
machine load of 11 to 15, and every run stayed inside its 300 s limit. The
full pipeline run is the longest at 193 s. The old script took 133 s on the
same machine just before, at a load that rose from 6 to 16.

### Planted bugs

| Planted bug | Model | Caught as | States at error |
|---|---|---|---|
| Publish without the second-pass wait | messages | data | 62,804 |
| Fence without the drain | messages | ownership | 303,993 |
| Scrub write-back never dropped | messages | data (stale tail) | 98,463 |
| No replay after an SRAM reset | messages | ownership | 33,648 |
| Acknowledge count kept after an SRAM reset | messages | liveness | 249,084 |
| Pending write-back not cancelled by a host write | messages | data (stale tail) | 96,478 |
| Granted write-back issued after its cancel | messages | data (stale tail) | 97,302 |
| SRAM publish without its second wait | pipeline | data (tail) | 15,216 |
| On-chip write not held for SRAM acknowledges (by hand) | messages | not caught | 574,043 explored |
| Pass counted as ended at the lane end (by hand) | pipeline | not caught | 22,477 explored |

The other six pipeline bugs are caught as in the section below, within
1,113 to 14,674 states. The two runs by hand are not part of `make model`.

### Counterexample

Planted bug 7 fails on the first change. The scrubber queues a read of word
1 just before the host's tail write to it. The controller grants the host
write while the scrub read is issuing, the scrub return then makes the
write-back pending, and the host write issues on its old grant. The
write-back follows and puts back the unwritten word, and the lookup that
follows the new pointer reads it:

```
	data: tail read found a scrub write-back over a host write
 8 SRAM controller cycle            grant:G_HEAD
 9 SRAM controller cycle            scrub_state:SC_READ scrub_word:1
10 SRAM controller returns scrub read   scrub_state:SC_PENDING
11 SRAM controller cycle            sram[1]:2 grant:G_WRITEBACK
13 engine applies on-chip write     published:2
16 SRAM controller cycle            sram[1]:5 grant:G_HEAD
17 SRAM controller cycle            (tail read of word 1)
```

Planted bug 8 takes the same path. The host write clears the pending flag
in step 11, but the write-back was granted in that step from the flag as it
stood before, and issues in step 16. The controller must therefore also
check the pending flag in the cycle of a granted write-back. The unit-bench
case that follows from both is given in Hitless updates, section Scrub
write-back and a late grant.

A copy of the messages model that chooses each access in its own cycle, as
the release 1.0 controller does, passes with planted bug 7 (118,029 states)
and still catches planted bug 3. The cancel is needed only with the grant a
cycle ahead.

### Not checked

The models check which lookups a publish waits for, not how many cycles it
waits, so a faster publish wait needs the unit bench's rate figures as
well as `make model`. The messages model serves SRAM reads and writes from
one FIFO and leaves out the read and write queues of the controller, the
settle cycles and the bus turnaround. The pipeline model still leaves out
SRAM resets and scrub slots, and neither model has engine or register domain
resets, key epochs, `TW_APPLIED`, IPv4 answers, ECC or the parser. No
unit-bench case has been written for the late grant yet, and the controller
does not yet decide its grants a cycle ahead.

## Pipeline model on the two-phase cadence

The pipeline model now follows `kp_sched` and `kp_sched_update` register by
register: the command pop and two-entry buffer, decisions taken while none is
pending and acted on a cycle later, the 8-cycle spacing scaled to 4, the
masked SRAM idle flag, the in-flight and pass counts with their registered
inputs, and an SRAM publish that drains like a fence. The messages model is
unchanged.

| Run | Size | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| Messages | as before | 66,639 | 252,542 | 1 s | No error found |
| Pipeline, full | 3 lookups, IPv4 keys, paced host | 3,221,832 | 11,270,071 | 147 s | No error found (safety) |
| Pipeline, deadlock | 3 lookups, no IPv4, script written at once | 250,283 | 534,724 | 19 s | No error found, liveness proved |

```
model: pipeline (plant 0)
  pass: 3221832 states, 11270071 rules fired in 147s. (147 s)
model: pipeline-deadlock (plant 0)
  with IPV4_KEYS=false HOST_PACED=false DEADLOCK_CHECK=true
  pass: 250283 states, 534724 rules fired in 19s. (19 s)
15 passed, 0 failed

real	4m17.854s
```

The model found no fault in the RTL rule, so no unit-bench case was added.

### Planted bugs

The pipeline bugs run with two lookups, no IPv4 keys and the host script
written at once.

| Planted bug | Caught as | States at error |
|---|---|---|
| Publish without the second-pass wait | data (default and chunk) | 5,872 |
| Pass counted as ended when the first pass leaves the root stage | data (default and chunk) | 5,550 |
| SRAM publish sent without the drain | data (tail) | 14,043 |
| Decision taken while a generation flip is pending | ownership | 9,459 |
| On-chip write not held behind an offered SRAM write | order | 1,113 |
| Fence without the drain | ownership | 9,107 |
| Table write ahead of a second pass | pipeline | 2,214 |
| Pass counted as ended at the lane end (by hand) | not caught | 21,226 explored |
| SRAM publish without its second wait (by hand) | not caught | 20,877 explored |

Counting the pass at the lane end is safe. The count reaches the publish
decision two cycles later through `ended_q`, and the second pass issues from
`recirc_q` ahead of any write. The second wait of an SRAM publish is not
exercised because the fence in the script drains every older lookup first.

A shortened trace of the flip-decision bug shows how it is caught: two IPv6
keys issue in cycle 5, both publishes follow, the fence then decides and
flips twice (cycles 17 and 18), finishes in cycle 20 with the lookup still
waiting for its tail, and the rewrite of word 0 reaches the SRAM queue first.
The lines below give the cycle and the registers that changed in it.

```
	ownership: lookup read reused or unwritten SRAM word
17 flip_go:true
18 fence_second:true gen:1 pointer:2 tail_count:1
19 flip_go:false gen:0
20 finish_go:true
21 cmd_pc:4 finish_go:false fence_second:false fences:1
22 send_go:true
25 tail_count:0 sram_done:2
```

### Runs that decided the model

The first full run checked liveness on the end of the script. The search
finished with 4.9 million states in 161 s, but rumur then proved about 1,200
liveness obligations per second with 4.6 million left, and the run was
stopped at 600 s. Restating the goal as the end of any command did not help
(4.3 million left after the search). Deadlock now runs in its own smaller
configuration, and the full run sets `DEADLOCK_CHECK` false.

With the script ordered as default, pointer, default, SRAM publish, fence,
the fence and flip-decision bugs were not caught, because the SRAM publish
drained every lookup before the fence. Moving the fence behind the pointer
publish was not enough either. With the two-phase cadence the reuse write
reaches the SRAM queue at least 9 cycles after the pointer publish issues,
and a tail read got there 6 cycles after its second pass, so it was always
ahead. Tail reads now wait any number of cycles before they join the queue,
which stands for the 41-cycle pass of the engine.

| Pipeline model | States | Time | Planted bugs caught |
|---|---|---|---|
| Full, liveness on the script end | over 4,900,000 | over 600 s | not run |
| Small, fence after the SRAM publish | 26,470 | 3 s | 5 of 9 |
| Small, fence after the pointer publish, no tail wait | 19,150 | 3 s | 5 of 9 |
| Small, fence after the pointer publish, tail wait | 21,137 | 7 s | 7 of 9 |
| Full with tail wait, safety only | 3,221,832 | 147 s | |

### Not checked

Engine, register and SRAM domain resets, scrub slots, key epochs,
`TW_APPLIED`, IPv4 answers, ECC and the parser are outside the pipeline
model. Deadlock is checked at the smaller size only, as reachability of a
completed command from every state. The second wait of an SRAM publish is
checked by neither model.

## Previous publish rule

These runs checked the rule under which a publish waited for every older
lookup to leave, with the pipeline model acting in the cycle of each
decision.

### Results

| Model | States | Rules fired | Time | Result |
|---|---|---|---|---|
| Messages | 66,639 | 252,542 | 1 s | No error found |
| Pipeline | 269,279 | 4,847,022 | 49 s | No error found |

```
model: messages (plant 0)
  pass: 66639 states, 252542 rules fired in 1s. (1 s)
model: pipeline (plant 0)
  pass: 269279 states, 4847022 rules fired in 49s. (49 s)
11 passed, 0 failed
```

Both clean runs also report the liveness property as proved (`No error
found` comes after `trying to prove remaining liveness constraints`).

### Planted bugs

| Planted bug | Model | Caught as | States at error |
|---|---|---|---|
| Publish without the generation wait | messages | data | 22,713 |
| Fence without the drain | messages | ownership | 90,449 |
| Scrub write-back never dropped | messages | order invariant | 2,239 |
| No replay after an SRAM reset | messages | ownership | 16,392 |
| Acknowledge count kept after an SRAM reset | messages | liveness | 70,592 |
| Publish without the generation wait | pipeline | data | 34,576 |
| Eligibility kept after the write issues | pipeline | data | 29,994 |
| Fence without the drain | pipeline | ownership | 209,112 |
| Table write ahead of recirculation | pipeline | pipeline invariant | 18,754 |
| On-chip write not held for SRAM acknowledges | messages | not caught | 128,740 explored |
| On-chip write not held for SRAM acknowledges | pipeline | not caught | 395,829 explored |

The last two are not part of `make model`. They were run by hand with
`PLANT: 5` and show that the SRAM hold is not needed while tail reads and
host SRAM writes share one ordered queue.

### Counterexamples and fixes

The reset behaviour as the architecture states it (both counts clear
together, queued requests are lost) fails in the messages model. An SRAM
write to the new tail is still in the request FIFO when the SRAM domain is
reset. The FIFO reset loses it, `sram_writes_idle` rises, the pointer publish
goes ahead, and a lookup reads a word that was never written:

```
	ownership: lookup read reused or unwritten SRAM word
Rule "engine issues SRAM write" fired.
Rule "lookup issues and reads default", l: 0 fired.
Rule "SRAM domain reset" fired.
Rule "engine applies on-chip write" fired.
```

Keeping the acknowledge count instead makes the publish wait forever, which
the liveness check reports. The fix is the SRAM replay rule: the engine side
keeps each SRAM write until its acknowledge and sends the unacknowledged ones
again after the reset. With it both variants pass.

In the pipeline model the write eligibility is registered one cycle ahead.
Computed from the registers alone, it still says "eligible" in the cycle after
a publish has flipped the generation, and a second publish can issue while
lookups from before the first are in flight. The fix clears the register in
every cycle in which a command is consumed or the generation flips.

The first pipeline run had three stages and no limit on keys in flight. It
was stopped at the 600 s limit of that run with 3.0 million states explored
and the liveness proof still running. The model was cut to four lookups in
flight, and a fourth stage was added after the fence plant was not caught
with three (the SRAM write and the lookup's tail read met in one cycle, so
the lookup always stayed ahead). An assumption that discarded SRAM queue
overflow then made the liveness check fail on states whose every successor
was discarded. The SRAM queue was made deep enough for four lookups instead,
with overflow as an error.

| Pipeline model | States | Time | Result |
|---|---|---|---|
| Three stages, no key limit | over 3,000,000 | over 600 s | stopped |
| Three stages, four keys, SRAM queue 3 with assumption | 85,964 | 15 s | liveness failure (model artefact) |
| Three stages, four keys, SRAM queue 6 | 86,101 | 15 s | no error, fence plant not caught |
| Four stages, four keys, SRAM queue 6 | 269,279 | 49 s | no error |

The host in the messages model queues the reuse writes directly behind the
fence without reading `FENCE_DONE`. An earlier version that made the host wait
for the fence gave the same result, and the fence plant is caught either way,
because commands behind a fence wait for it in the engine.

### Not checked

Engine and register domain resets, key epochs, IPv4 answers, ECC and the
parser are outside both models. Deadlock is checked as reachability of the
finished script from every state, not as progress under unbroken traffic.

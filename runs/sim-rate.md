# Full-length rate runs and the held result-link burst

## Release 2.0 runs

`make sim-rate` ran in both release 2.0 runs (commit 7d8955c), each at the
engine clock of its grade (`RATE_CLOCKS=72` in the grade 7 release and 90 in
the grade 8 release, with `KP_GRADE` set to match). All seven streams of
1,000,000 keys passed at both clocks, every answer matched the model, no
receive FIFO overflowed, and `TW_APPLIED` equalled `TW_ACCEPTED` after both
storms.

| Stream | 72 MHz, grade 7 | 90 MHz, grade 8 |
|---|---|---|
| v4 | 120.012 M keys/s, 907 ns | 120.012 M keys/s, 841 ns |
| v6_tail | 50.005 M keys/s, 1,840 ns | 50.005 M keys/s, 1,546 ns |
| mixed | 120.012 M slots/s, 1,925 ns | 120.012 M slots/s, 1,649 ns |
| collide | 120.012 M slots/s, 1,846 ns | 120.012 M slots/s, 1,579 ns |
| storm | 2.645 M applied/s, 1,893 ns, host waited 133.0 µs (251 of 1,918 polls empty) | 2.857 M applied/s, 1,596 ns, host waited 2.1 µs (4 of 958 polls empty) |
| exhaust | 120.012 M slots/s, 2,046 ns, 16 and 16 of 16 slots | 120.012 M slots/s, 1,641 ns, 14 and 7 of 16 slots |
| storm1 | 1.440 M applied/s, 1,890 ns, no `TW_SPACE` read short | 1.440 M applied/s, 1,595 ns, no `TW_SPACE` read short |

Against commit 96c8fa2 below, the 72 MHz worst answers are the same but for
the planner storm (1,893 against 1,890 ns, with 133.0 against 128.3 µs of
host wait), and at 90 MHz they moved by 44 ns at most (v6_tail 1,546
against 1,590 ns). The SRAM port re-timing, the QSPI pad flops and the
scrubber wrap register lie between the two commits. The release record (`runs/release-2.0.md`) has the
queue fills of every stream. The streams took 71 min 52 s at 72 MHz and
71 min 38 s at 90 MHz, four at a time, on a machine shared with the two
place-and-route runs.

## Runs on the finished units

`make sim-rate` was run again on the design that finished the units. At
90 MHz it ran on commit 200a8ab, the RTL of the grade 8 place-and-route run
10, and every stream passed. At 72 MHz it ran on commit 4db18d9, which
differs from 200a8ab in its 64 pending SRAM slots (review row R39), a
two-cycle SRAM answer pick and the register changes of run 9.

| Stream | 90 MHz, 200a8ab | 72 MHz, 4db18d9 |
|---|---|---|
| v4 | 120.012 M keys/s, 782 ns, pass | 120.012 M keys/s, 974 ns, pass |
| v6_tail | 50.005 M keys/s, 1,540 ns, pass | 50.005 M keys/s, 1,857 ns, pass |
| mixed | 120.012 M slots/s, 2,042 ns, pass | 120.012 M slots/s, 2,364 ns, pass |
| collide | 120.012 M slots/s, 1,999 ns, pass | 120.012 M slots/s, 2,311 ns, pass |
| storm | 120.012 M slots/s, 1,565 ns, pass | 120.012 M slots/s, 1,888 ns, fail |

Every key of every stream was answered and matched the model. The storm
wrote 22,476 commands back to back and applied 2.856 M commands per second
at 90 MHz (the host waited 1.6 µs on `TW_SPACE`) and 2.624 M at 72 MHz
(148.9 µs). At 72 MHz it fails one check:

```
ERROR TW_ACCEPTED grew by 22477 and TW_APPLIED by 22476 for 22476 commands and a fence
```

so `TW_APPLIED` still ends one short at 72 MHz only, and the cause is not
known. No receive FIFO overflowed in any run.

Highest queue fills at 90 MHz: parser buffer 4 of 4, recirculation 2 of 2,
SRAM slots 12 and 7 of 16 per lane, SRAM requests 4 of 32, SRAM writes 2 of
16, SRAM returns 5 of 32, frame queue 12 of 64, table command queue 32 of 32
during the storm. The receive FIFO figure of the 90 MHz runs (4) counts two
of the four banks only, because the bench of commit 200a8ab still read the
two-bank FIFO. The 72 MHz bench reads all four: at most 13 of 128 words,
and at most 13 and 10 of 32 SRAM slots per lane.

## First runs

The five streams of `make sim-rate` were run at both engine clocks on a tree that held
the held, 64-word result-link burst before the scheduler changes (review row R27). The bench was fixed between rounds (see
the end), so the streams ran as the targets of `make sim-rate` one round at a time, and the
tables below come from the last run of each, summed up by `scripts/rate_summary.py`, which
passes at 90 MHz and fails at 72 MHz on the storm. Each stream sent 1,000,000 keys at the pins
after loading `sparse_v4`, `sparse_v6` and `rate_tails` (43,425 table commands) through the host
port, with the key clock 100 ppm fast and the reference 100 ppm slow. The `mixed` and `collide`
streams also wrote `CONTROL` bit 1 every 2 to 40 µs (629 times in each `mixed` run and 534 times in each `collide` run), so that result-link
bursts met full traffic.

## Results

| Stream | Engine | Rate | Answered | Worst answer | Result |
|---|---|---|---|---|---|
| v4 | 90 MHz | 120.012 M keys/s | 1,000,000 | 782 ns | pass |
| v4 | 72 MHz | 120.012 M keys/s | 1,000,000 | 941 ns | pass |
| v6_tail | 90 MHz | 50.005 M keys/s | 1,000,000 | 1,527 ns | pass |
| v6_tail | 72 MHz | 50.005 M keys/s | 1,000,000 | 1,810 ns | pass |
| mixed | 90 MHz | 120.012 M slots/s | 1,000,000 | 2,029 ns | pass |
| mixed | 72 MHz | 120.012 M slots/s | 1,000,000 | 2,308 ns | pass |
| collide | 90 MHz | 120.012 M slots/s | 1,000,000 | 1,988 ns | pass |
| collide | 72 MHz | 120.012 M slots/s | 1,000,000 | 2,271 ns | pass |
| storm | 90 MHz | 120.012 M slots/s | 1,000,000 | 1,554 ns | pass |
| storm | 72 MHz | 120.012 M slots/s | 999,331 | 1,977 ns | fail |

The `collide` pool took its IPv4 keys from direct-table group 4 (key bits 31:29), all ending on
an even entry of stage 11 (468 distinct keys, a quarter of the sends repeating one of them), and
its IPv6 keys from tails whose SRAM addresses are 15 mod 16 (316 distinct keys).

The storm wrote 22,565 commands from 2,500 planned updates (adds, withdrawals and one-command
next-hop changes) back to back on the host port, paced only by `TW_SPACE`.

| Storm | 90 MHz | 72 MHz |
|---|---|---|
| Commands applied per second, first write to fence done | 2.751 M | 2.498 M |
| `TW_SPACE` reads, of which zero | 1,427, 114 | 2,747, 659 |
| Time the host spent on reads that returned zero | 60.4 µs | 349.3 µs |
| Receive FIFO overflows | 0 | 6 |

Highest fill of each queue against its depth:

| Queue | v4 90/72 | v6_tail 90/72 | mixed 90/72 | collide 90/72 | storm 90/72 |
|---|---|---|---|---|---|
| Receive FIFO (32) | 8 / 9 | 8 / 9 | 8 / 14 | 8 / 9 | 11 / 32, overflowed 6 times |
| Parser buffer (4) | 2 / 2 | 1 / 1 | 2 / 4 | 2 / 2 | 4 / 4 |
| Recirculation (2) | 0 / 0 | 1 / 1 | 1 / 2 | 1 / 1 | 2 / 2 |
| SRAM slots, lane 0 and lane 1 (16 each) | 0, 0 / 0, 0 | 12, 5 / 13, 10 | 8, 7 / 9, 7 | 7, 7 / 8, 4 | 9, 6 / 9, 7 |
| SRAM requests (32) | 0 / 0 | 4 / 5 | 4 / 5 | 2 / 3 | 4 / 5 |
| SRAM writes (16) | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | 2 / 2 |
| SRAM returns (32) | 0 / 0 | 5 / 5 | 4 / 5 | 3 / 3 | 5 / 5 |
| Frame queue (64) | 3 / 3 | 2 / 2 | 13 / 14 | 11 / 11 | 4 / 4 |
| Table command queue (32) | 0 / 0 | 0 / 0 | 0 / 0 | 0 / 0 | 32 / 32 |

The SRAM capture FIFO reads 9 of 16 in every run, traffic or not, because its write-side count
runs ahead of the synchronized read pointer. The longest hold of a training request was 32
words at 90 MHz and 21 words at 72 MHz in `mixed`, 12 and 16 words in `collide`.

## Storm at 72 MHz

```
[24899015711 ps] ERROR TW_ACCEPTED grew by 22566 and TW_APPLIED by 22565 for 22565 commands and a fence
[27979852205 ps] ERROR 0 dropped, 669 held and 148 retired in clean traffic
FAIL rate_storm: 3 errors, 1000000 offered, 999331 answered, 120.012 M slots per second, ...
```

Six receive FIFO overflows each flushed the FIFO and advanced the key epoch, so 669 keys in
flight were answered dropped or not at all, and 148 were never answered. This is review row R26:
at 72 MHz a write slot every 4 engine cycles leaves the two lanes 1.5 words per cycle against
1.67 arriving, and the queued storm commands keep that up for long enough to fill the 32-word
FIFO. The run was made before the write spacing of the scheduler changed, and was
not repeated on it here (see Runs on the finished units above). `TW_APPLIED` ended one short of `TW_ACCEPTED` at 72 MHz, 2 µs after the
closing fence was reported done, while it matched at 90 MHz. The cause was not found.

## Fixes during the runs

The first round failed `mixed` at both clocks with 41 requests never answered, while every
answer that arrived was right. The bench's result receiver, after each of the 629 bursts, held
the first good frame until a second one arrived four words later, and dropped it whenever one of
the three misaligned windows in between passed its CRC by chance (3 in 256). The monitor now
locks on the first good frame a whole number of frames after a burst, because a burst ends on a
frame boundary.

The first round also printed the queue fills through a concatenated format string, which
Verilator turned into a number, read `TW_APPLIED` before the 1 µs snapshot had caught up, and
read the receive FIFO count while an overflow reset the FIFO (46 of 32). Each was fixed in the
bench, and only the runs listed above count.

Not run: the rate streams on a netlist or with routed delays, `scripts/latency.py` on the
`report.json` of a routed run (none is in this tree), and the storm on the changed write spacing.

## Release run

`make sim-rate` in the release run (commit 2162ad6, 90 MHz) gave the same
figures as the 90 MHz column above for all five streams, and passed. The
72 MHz runs were not repeated on the release RTL.

## Grade 7 streams on the release 1.0 RTL

Two streams were added for faults that the grade 7 release must fix, and
`make sim-rate` now runs every stream at each clock of `RATE_CLOCKS` (72 and
90 MHz). `exhaust` sends runs of 96 IPv4 keys and 64 SRAM tail keys, so that
the second passes of one tail run take lanes from the IPv4 run behind it and
the next tail run asks for tails on both lanes (review row R39). `storm1`
writes 20,000 next-hop changes of IPv6 routes during full IPv6 traffic, each
planned by the model as one stage write that carries its own publish (R23).
Both ran with 1,000,000 keys on the release 1.0 RTL (commit cdd7e29, the RTL
of 2162ad6), and both fail there as intended.

| Stream | 90 MHz | 72 MHz |
|---|---|---|
| exhaust | pass, 14 and 7 of 16 SRAM slots, 1,632 ns | fail, 104,501 answers with status 3, 16 and 16 of 16 slots, 2,133 ns |
| storm1 | fail, 1.939 M applied per second, 5,713 of 6,963 `TW_SPACE` reads short of a burst, host waited 3,028 µs | fail, 1.518 M applied per second, 11,101 of 12,351 reads short, host waited 5,884 µs |

```
[26523316308 ps] rate: 104501 table errors, error log 0 entries, 0 lost
[26523316308 ps] FAIL rate_exhaust: 104503 errors, 1000000 offered, 895499 answered, 120.012 M slots per second, max latency 2133 ns
[15878605711 ps] ERROR TW_SPACE read 11 before a burst of 16, after 48 of 20000 commands
```

At 72 MHz the IPv4 run after a tail run wants 2.5 lanes a cycle, the receive
backlog reaches 26 words, and the tail keys behind it leave the FIFO two a
cycle, so both lanes take all 16 of their slots and a tenth of the keys are
refused. At 90 MHz the same pattern wants exactly two lanes, no backlog
forms, and a lane sees at most one tail request in every 1.5 cycles, which
holds about 14 slots. No stream at the link rate exhausts the slots at
90 MHz on this RTL. Patterns of 48 and 48 keys and of 96 and 96 keys, tried
on a small table first, also stopped at 14 of 16. The bound of 29 slots in
the budgets needs a backlog that no key pattern builds at 90 MHz, because a
write slot yields to second passes.

The first form of `storm1` let the host send whatever `TW_SPACE` offered,
as `storm` does, and it passed at 90 MHz with no read of zero in 5,570 reads.
The host had slowed to the engine's 1.939 M commands per second, reading
`TW_SPACE` after every three or four commands. The host now sends bursts of
16 commands (half the queue) and fails whenever a read shows less room than
a burst, so the storm has to keep up with the host port's full rate.
`TW_APPLIED` equalled `TW_ACCEPTED` after the closing fence in all three
`storm1` runs.

The 90 MHz `exhaust` run and the first `storm1` run used a bench built from
this tree before the relock scenarios were added. Its rate-run code was the
same as in the final tree.

The five streams of release 1.0 were run at 72 MHz on the release RTL for
the first time, with the new checks (no status 3, an empty error log, and
`TW_APPLIED` equal to `TW_ACCEPTED` after each storm).

| Stream | 72 MHz, release RTL | 90 MHz, release RTL |
|---|---|---|
| v4 | pass, 120.012 M keys/s, 974 ns | pass, 120.012 M keys/s, 782 ns |
| v6_tail | pass, 50.005 M keys/s, 1,824 ns, 13 and 10 of 16 SRAM slots | stopped for time |
| mixed | pass, 120.012 M slots/s, 2,353 ns | pass, 120.012 M slots/s, 2,042 ns |
| collide | pass, 120.012 M slots/s, 2,285 ns | pass, 120.012 M slots/s, 1,999 ns |
| storm | fail, `TW_APPLIED` one short, 2.637 M applied per second, host waited 136.2 µs, 1,882 ns | pass, 2.856 M applied per second, host waited 1.6 µs, 1,565 ns |

```
[24389035711 ps] ERROR TW_ACCEPTED grew by 22477 and TW_APPLIED by 22476 for 22476 commands and a fence
[24389035711 ps] ERROR TW_APPLIED 65902 but TW_ACCEPTED 65903 after the closing fence
```

So the 72 MHz storm still ends one command short on the release RTL, as on
commit 4db18d9, and the new check reports it as well. The 72 MHz planner
storm had no receive FIFO overflow this time (at most 10 of 128 words).

Not run: `make sim-rate` as one target, and `v6_tail` at 90 MHz, which was
stopped for time. The other runs were started stream by stream with the
same arguments, two at a time on a shared machine, from benches built by its
rules. The `TW_APPLIED` equality check failed only on
the 72 MHz planner storm, a real fault, and has not been seen to fail on a
planted one.

## Grade 7 changes, both engine clocks

`make sim-rate` ran on commit 96c8fa2 (the RTL of 6f6bc3b: training pieces,
the lock bit from the receive FIFO, the SRAM wait queues and two SRAM answers
per cycle, the 44-cycle publish), with 7 runs side by side. Every stream of
1,000,000 keys passed at both engine clocks, every answer matched the model,
no answer had the table-error status and the error log stayed empty.

| Stream | 72 MHz | 90 MHz |
|---|---|---|
| v4 | 120.012 M keys/s, 907 ns | 120.012 M keys/s, 841 ns |
| v6_tail | 50.005 M keys/s, 1,840 ns, slots 13 and 10 of 16 | 50.005 M keys/s, 1,590 ns, slots 12 and 5 |
| mixed | 120.012 M slots/s, 1,925 ns | 120.012 M slots/s, 1,639 ns |
| collide | 120.012 M slots/s, 1,846 ns | 120.012 M slots/s, 1,580 ns |
| storm | 2.643 M applied per second, host waited 128.3 µs on `TW_SPACE`, 1,890 ns | 2.858 M applied per second, host waited 2.1 µs, 1,607 ns |
| exhaust | 120.012 M slots/s, slots 16 and 16 of 16, 2,046 ns | 120.012 M slots/s, slots 14 and 7, 1,641 ns |
| storm1 | 0 of 1,250 `TW_SPACE` reads short of a burst, 1,890 ns | 0 of 1,250 short, 1,595 ns |

```
[26523216308 ps] rate: fill receive FIFO 27/128, parser 4/4, recirculation 2/2, SRAM slots 16/16 and 16/16, SRAM requests 6/32, SRAM writes 0/16, SRAM returns 11/32, SRAM capture 10/16, frame queue 8/64, table commands 0/32, 0 receive FIFO overflows
[26523216308 ps] PASS rate_exhaust: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 2046 ns
PASS rate_storm1: 1000000 offered, 1000000 answered, 120.012 M slots per second, max latency 1595 ns, storm 20000 commands in 13891 us, 1.440 M applied per second, TW_SPACE 1250 polls, 0 short, 0 empty, host waited 0.0 us
```

At 72 MHz `exhaust` fills all 16 slots of both lanes and the wait queues
take the rest, where the release RTL answered 104,501 keys with the table
error. `storm1` now sends its single publishing writes in bursts of 16 and
stays idle after each burst for as long as it took, so the publishes come at
the rate of two-command changes at the port's full rate; no read showed less
room than a burst at either clock (the release RTL had 11,101 short reads at
72 MHz under the unpaced form). Both storms ended with `TW_APPLIED` equal to
`TW_ACCEPTED`, now that the closing fence waits for every storm command to
be applied. The fill line reports the SRAM slots but not the wait queues,
whose fill is seen only in the SRAM unit bench. The grade 7 capture phase
(commit 8a1bea9) came after these runs and was run in `make sim-72`, not in
the rate runs. These 72 MHz benches were also built with `KP_GRADE=8`,
because the rate makefile then set only the engine clock per bench. It now
gives every clock but 90 MHz the grade 7 pipeline, and the release rate
runs are made with it.

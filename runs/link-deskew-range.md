# Key link deskew range and key clock stop

## Lanes lagging by 13 to 15 bit times

The top-level testbench never locked the key link when lane 0 lagged the other lanes by 13, 14
or 15 bit times (`make sim TB_ARGS="+short +lane0_delay=15"`). The receiver asked for training
again and again, and the run ended with:

```
[56397913 ps] key link: training burst on request
[504430000 ps] ERROR key link not reported locked, STATUS 0000007c
FAIL ipv4_only: 4 errors, 400 sent, 0 answered, 0 dropped, 400 lost, 0 corrupted, max latency 0 ns
```

The receiver lined the lanes up at the word in which the youngest lane saw its training run,
and took each lane's age in words (0 to 3) as its delay. The word distance between two lanes
depends on the bit lag and also on where the word clock falls in the bit stream, which the
divider sets at random. A lag of 15 bits at an offset of 3 bits puts the two runs 4 words
apart, which the 2-bit delay could not hold. At word resolution an age of 4 is also ambiguous,
because the runs repeat every 8 words.

`kp_key_rx` now compares the lanes in bit times. Each lane forms the bits since its last run
started from its age and slip, and the capture waits for the word in which the youngest lane
has just seen its run while every other lane saw its own at most 15 bit times earlier. The runs
repeat every 32 bit times, so this word is unique for any lag of 0 to 15 bits. The delay is now
0 to 4 words, with a five-word delay line per lane. The reductions over the 20 lanes are
registered, so the capture comes one word after the test and uses the age and slip held from
it.

| Run | Before | After |
|---|---|---|
| Top level, `+short +lane0_delay=12` | pass | pass |
| Top level, `+short +lane0_delay=13` | no lock, 81 training bursts | pass, 1 burst |
| Top level, `+short +lane0_delay=14` | no lock, 81 training bursts | pass, 1 burst |
| Top level, `+short +lane0_delay=15` | no lock, 81 training bursts | pass, 1 burst |
| `tb_key_rx` sweep, offset 0 bits | every lag locks | every lag locks |
| `tb_key_rx` sweep, offset 1 bit | lag 15 fails | every lag locks |
| `tb_key_rx` sweep, offset 2 bits | lags 14 and 15 fail | every lag locks |
| `tb_key_rx` sweep, offset 3 bits | lags 13 to 15 fail | every lag locks |
| `tb_key_rx`, 16 random lane sets, seed 1 | 13 fail | all lock |

The "before" column of the unit bench comes from the new bench run on the previous receiver.
Out of context, `kp_key_rx` reaches 179.63 MHz on `rx_clk` at 160 MHz (seed 1), with 1,698
LUT4 and 1,462 flip-flops. The critical path is now the training-word check, not the capture.

## Key clock stop

After the key clock stops, the result frames and `STATUS` kept showing the link locked until
the clock came back. A probe on the top-level run shows why:

```
[566154052 ps] key link: clock stopped
[566578031 ps] probe: rx_rst 1
[566653281 ps] key epoch 8 -> 9
[569684052 ps] key link: clock started, 37.0 ppm, lane delays 7 2 1 6 12 6 10 10 8 8 14 7 9 6 13 4 11 14 2 7 bits
[569685093 ps] probe: link_state 0
[569685093 ps] probe: key_rx_rst 1
[569786687 ps] key link not locked
```

The reset controller asserts `rx_rst` 424 ns after the last key clock edge, but `kp_key_rx`
takes its reset from a local copy in `kp_top` (`key_rx_rst`, a `kp_reset_copy`), which is a
plain flop on `rx_clk`. With the clock stopped, the copy does not follow, so `link_state`
stays at 2 for the whole 3.5 µs stop. The cause is in the top level and is not fixed here. It
is fixed if the receiver sees `rx_rst` at once, for example through an asynchronous assert of
the two `rx_clk` copies, or by driving its reset with `rx_rst || key_rx_rst`.

The epoch side works. The receive FIFO watches the key clock from `eng_clk` and gives its
flush start pulse 0.5 µs after the stop. In `tb_key_rx` every key word sent in the last 100
words before the stop was either delivered or sent less than 3 µs before that pulse (seed 1: 85
delivered and 9 lost in the receiver, covered by the pulse 395 ns after the stop).

## Not checked

The full top-level run was not used as a pass mark, because its IPv6, reset and update
scenarios fail for reasons outside the link. Only the short top-level run and the unit benches
were compared. Seeds 2 to 4 of the out-of-context run, grade 7 and the four-state Icarus run of
the top level were not run.

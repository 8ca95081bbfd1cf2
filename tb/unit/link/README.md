# Link unit benches

These benches check the clock-crossing FIFO, the key link receive path and the result path on
their own, in Icarus Verilog. Each bench drives its unit from a small model of the far end,
checks every word or result that comes out, and ends with a line `N passed, N failed`.

You run all of them with `tb/unit/link/run.sh`, which builds each bench in
`build/links/unit/`, prints one summary line per run and a total. With `--mutants` it also
plants one bug at a time in a copy of the RTL and expects the bench to fail. A bench that does
not build, crashes or times out counts as failed, and so does a planted bug that no bench
catches.

## Benches

| Bench | Unit | What it checks |
|---|---|---|
| `tb_cdc_fifo.sv` | `kp_cdc_fifo` | 60 resets in mid traffic (write side alone, read side alone, short and long, both, and one during the other's handshake), with writes and reads offered in the first cycle after ready rises. Every word read must be the next one written since the reader's last reset, and after a final drain no word may be missing. Ready must be low whenever its own reset is asserted, at least one two-sided reset must complete after each reset step, and no control output may be unknown outside reset. |
| `tb_key_rx.sv` | `kp_key_rx` with `kp_rx_fifo` | Training with lane delays made of a common offset of 0 to 3 bits and a random lag of 0 to 15 bits behind the earliest lane (one lane at 0 and one at 15), lock, three CRC failures within 64 words, four failures over 1,050 words (lock kept), four failures within 900 words (lock lost), a 12-word corruption burst at full rate with relock from data alone, garbage until the retrain request rises, the request dropped through a training burst and raised again 64 words after it, the request repeated after 512 unanswered words, a training burst while locked (which must raise the result-link request), an engine reset alone, the result-link request in idle words, a second burst while that request is already high (which must still give a new rising edge), a key clock stop of 1.3 µs, a receive reset with new lane delays, a deskew sweep and 16 trainings with random lane delays, six lane faults held for 600 words with equal lane delays and a far end that answers retrain requests (lane 0 stuck at 0, lane 7 stuck at 1, every lane stuck at 0, every lane stuck at 1, lane 13 inverted, and lane 5 stuck at 0 with idle words while unlocked), an unrequested burst while hunting, a requested burst after lock returned on data words, and a burst 300 words after the request fell. The sweep trains once for every lag of 0 to 15 bits on one lane at each common offset (64 trainings), and every training must lock and deliver a short run of traffic. Each lane fault must end in a loss of lock with rejected words counted and the FIFO flushed, raise the retrain request (or, with idle words left intact, lose lock again after locking on them), and the link must lock again within 1,200 words of the lanes' return with no result-link request from the bursts that answer its requests. Every key word must arrive once and in order, none may be missing while the link is locked, and none may come out that was written before the FIFO last left reset. Each flush must give a start and an end pulse, and the Gray counts must move one bit at a time and match the error pulses. Every key word sent in the last 100 words before the clock stop must be delivered, or be sent less than 3 µs before the flush start pulse that the stop causes, and no word taken at the normal pace may leave the FIFO more than 1 µs after it was sent. The FIFO takes the receive reset through a register, as in `kp_top`, so a word held in the write path at the stop reaches a bank at the first edge after the clock returns and must not come out. Three more steps use a far end that sends keys only while it sees `keys_open`, taken through two flops and the next four-word frame: an engine reset of 60 cycles, an overflow with the reads held, and a 12-word corruption burst with relock on idle words. Each key sent on that view must be delivered or be followed within 3 µs by a flush pulse. Throughout the run `keys_open` must fall within one `rx_clk` and four `eng_clk` cycles of the FIFO no longer taking keys (link not locked, either side of a bank not ready, or engine reset), and the bench reports how many words after `fifo_ready` rose the first key on each new opening reached the FIFO. |
| `tb_result_asm.sv` | `kp_result_asm` | Idle frames, light traffic in partial frames, full key rate with stale epochs, bursts of four results per cycle, a far-end request held high at full key rate, a second request inside and after the 256-word guard, the register request, a second register request during a burst, a burst on an idle link, the automatic burst on an unanswered key-link request, header fields with the receive FIFO closed, a walk of six epoch steps, a transmit reset and an engine reset in traffic. The far-end model learns the frame boundary from the burst after a transmit reset, which must come as eight pieces back to back, and then follows frames and training pieces. It checks every frame CRC with its own division, every result in order, the counters, the epoch step between frames, that no all-ones word appears inside a frame or piece, and that at least one burst at the full key rate is split by frames. |

The run script uses two engine clocks for the result path: 90 MHz and 72 MHz (`+eng_half=6944`).

## Rules the benches apply

A reset may lose data that was in flight, but never duplicate, reorder or replay it. The
benches mark results and words that were sent close to a reset, and only those may be missing.
A training burst loses nothing: results made during a burst wait in the frame queue, and every
one of them must reach the far end within 1 µs of leaving the engine. The result bench times each
frame from the cycle it reaches the head of the frame queue. With no training it leaves at the
first frame boundary at least 3 words later, and any longer wait must come from a training piece
in that wait and stay within 7 words. The burst after a transmit reset is exempt.

Reject markers written just before a loss of lock can be flushed with the FIFO, so the key
link bench requires at most one marker per CRC error over the whole run and exactly one per
error while the link stays locked.

## Planted bugs

| Name | Change | Caught by |
|---|---|---|
| `early_ready` | The writer leaves the reset handshake without waiting for the reader. | `tb_cdc_fifo` |
| `stale_read_pointer` | The reader keeps its pointer through a reset. | `tb_cdc_fifo` |
| `one_sided_read` | A read-side reset stays on the read side. | `tb_cdc_fifo` |
| `rx_fifo_engine_reset` | The receive FIFO ignores an engine reset. | `tb_key_rx` |
| `held_word_kept` | A bank's output register keeps its word through a FIFO reset. | `tb_key_rx` |
| `held_word_not_refilled` | A bank's output register is refilled only when it is empty. | `tb_key_rx` |
| `reads_through_clock_loss` | The engine side keeps reading while the key clock is lost, so a word written at the first edge after the clock returns comes out late. | `tb_key_rx` |
| `keys_open_lock_only` | `keys_open` follows the link lock alone. | `tb_key_rx` |
| `keys_open_before_ready` | `keys_open` ignores the write side of the FIFO. | `tb_key_rx` |
| `three_failures` | Three CRC failures in the window lose the lock. | `tb_key_rx` |
| `short_window` | The failure window is 512 words. | `tb_key_rx` |
| `request_through_training` | Training words do not restart the hunting count. | `tb_key_rx` |
| `short_deskew` | Lanes are lined up only within 14 bit times. | `tb_key_rx` |
| `flush_end_only` | The receive FIFO pulses only at the end of a flush. | `tb_key_rx` |
| `no_clock_watch` | A stopped key clock gives no flush pulse. | `tb_key_rx` |
| `burst_no_request` | An unrequested training burst raises no result-link request. | `tb_key_rx` |
| `burst_no_gap` | That request is raised without first going low. | `tb_key_rx` |
| `any_training_word` | Every all-zero or all-ones word counts as training. | `tb_key_rx` |
| `ones_reopen_burst` | A word that breaks the burst pattern leaves the next burst free to open. | `tb_key_rx` |
| `burst_request_locked_only` | Only a burst that finds the link locked raises the result-link request. | `tb_key_rx` |
| `requested_burst_requests` | A burst that answers a request raises the result-link request as well. | `tb_key_rx` |
| `request_never_expires` | A request claims any later burst, however late. | `tb_key_rx` |
| `crc_polynomial` | The CRC uses x^8 + x^2 + 1. | `tb_result_asm` |
| `no_epoch_drop` | Stale results keep their status. | `tb_result_asm` |
| `short_training` | A burst has four pieces. | `tb_result_asm` |
| `level_request` | The far-end request starts a burst as a level. | `tb_result_asm` |
| `no_guard` | A far-end edge right after a burst starts another. | `tb_result_asm` |
| `guard_from_first_piece` | The 256-word guard counts from the first piece of a burst. | `tb_result_asm` |
| `no_automatic_burst` | An unanswered key-link request never starts a burst. | `tb_result_asm` |
| `discard_in_burst` | Frames are taken and thrown away during a training piece. | `tb_result_asm` |
| `epoch_jump` | The sent epoch jumps to the engine's value. | `tb_result_asm` |
| `burst_behind_backlog` | A training piece starts without waiting for an empty frame queue. | `tb_result_asm` |
| `reset_burst_split` | The burst after a transmit reset waits for an empty frame queue between pieces. | `tb_result_asm` |
| `lock_from_link` | The frames always show the key link locked. | `tb_result_asm` |
| `tx_reset_unreported` | A transmit reset gives no `tx_reset_seen` pulse. | `tb_result_asm` |

Clearing the write pointer as soon as the request rises, without waiting for the acknowledge,
was also tried and is not caught. It is equivalent at these synchronizer depths, because the
request leads the pointer by one write cycle and the reader stops before it can see the new
pointer. The acknowledge is kept as a margin.

A write-side reset that comes and goes while the reader still acknowledges an earlier round
gets a round of its own. Both pointers are already clear then and no word can be written, so
the round changes nothing that the FIFO holds. Only the time at which the write side is ready
again and `rd_reset_seen`, which no instance connects, show whether it ran, and the bench does
not check it. Skipping it is kept as row R001 of `tests/cases/reported_faults.tsv`.

No bench fills the frame queue until a frame is lost, so the `tx_reset_seen` pulse for a lost
frame is not exercised.

## Out-of-context timing

`tb/unit/link/ooc.sh <unit> [seed] [grade]` synthesizes `kp_key_rx`, `kp_result_asm` or
`kp_rx_fifo` with `flow/synth.tcl` and the engine clock of the grade (7 by default), places and
routes it alone, and prints the achieved frequencies. Each clock is held a third above its
grade 7 frequency on both grades: `rx_clk` and `tx_clk` at 160 MHz, `eng_clk` at 96 MHz and
`reg_clk` at 66.67 MHz. It exits with an error if any clock misses. The results are recorded
in `runs/ooc-link-*.md`.

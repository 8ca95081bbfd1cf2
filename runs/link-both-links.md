# Both links broken at once

## Symptom

The top-level scenario `both_links` breaks the key link with 24 corrupted words while the far
end's result receiver drops its word alignment, with IPv4 keys offered at full rate. It failed
in the full CI run and again in a short run of a copy with only this scenario:

```
[477313200 ps] result monitor: word alignment dropped
[477315672 ps] key link: training burst, result receiver unlocked
...
[520460552 ps] result monitor: word alignment from training
[524840559 ps] FAIL both_links: 1 errors, relock not seen, 14 key bursts, 1 result bursts, ...
```

## Cause

A probe on `kp_key_rx` and `kp_result_tx` showed the key link relocking about 1 µs after each
far-end burst, and the far end raising its result-link request (bit 8 of idle words) at
479.4 µs. The receiver first saw the bit at 520.3 µs, when the scenario stopped the background
traffic, and the result-link burst followed at once.

Both ends kept the specification. The failing sequence is as follows:

1. The far end's result receiver is unlocked, so it sends a key-link burst every 384 words
   (128 words of training and the 256-word guard).
2. After each burst the key receiver locks again within four words, because request words
   carry good CRCs. It never hunts for 64 words, so it never asks for training, and the
   transmitter's own burst after 256 words of unanswered requests never starts.
3. The far end's request for a result-link burst travels only in idle words. Its last frames
   showed the key link locked, and no rule stops its traffic while it receives no frames, so at
   full rate it sends no idle word and the request never arrives.

The result link stays down for as long as the key traffic stays at full rate.

## Fix

A burst that reaches a locked key receiver can only come from a far end whose result receiver
is unlocked, because a burst on request or after a clock start meets an unlocked receiver.
`kp_key_rx` now reads the first training word seen while locked as a result-link request. It
drives `result_retrain_pulse` low for three words and then high, so that the transmitter sees a
new rising edge even when the last idle word already asked. The transmitter treats it like any
far-end request, with the same 256-word guard. The next idle word in lock sets the level from
bit 8 again.

This adds a trigger that the interface specification does not yet list. The Result link
section needs this sentence: "The transmitter also sends a burst when a key-link training burst
starts while the key receiver is locked, with the same guard as the idle-word request."

A burst that answers a key-link request can still reach the receiver after it has relocked from
data words. It then causes one result-link burst that nobody asked for, and the results wait in
the frame queue for it.

## Results

| Run | Before | After |
|---|---|---|
| Top level, `both_links` alone, seed 1 | fail, relock not seen, 14 key bursts, 1 result burst | pass, relock 315 ns, 1 key burst, 1 result burst |
| Top level, `both_links` alone, seeds 2 to 4 | not run | pass, relock 312 to 315 ns |
| Top level, `both_links` alone, key clock -100 ppm, reference +100 ppm | not run | pass, relock 323 ns |
| Top level, every scenario (`make sim`), seed 1 | 22 passed, 1 failed | 23 passed, 0 failed |
| `tb_key_rx` seed 1, new bench | 31,610 passed, 3 failed (the new burst checks) | 31,613 passed, 0 failed |
| `tb/unit/link/run.sh --mutants` | not run | 31 passed, 0 failed (22 planted bugs caught) |

The scenario-only runs used a copy of the tree with a plusarg that skips the other scenarios
and the probe. Neither is committed.

## Not checked

The out-of-context timing of `kp_key_rx` was not run again after the change. The Icarus
four-state run of the top level and grade 7 were not run.

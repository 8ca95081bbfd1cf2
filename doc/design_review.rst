Design review
=============

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second review of the plan added
cases R11 to R15, and a review of the specification's changes to the plan
added R16 to R25. A review of the later changes (the result burst on an
unrequested key burst, the two-phase command cadence, the command discard
after resets and the budgets) added R26 to R31. The rows R32 to R38 come
from the work that finished the units (lane faults, capture cells, the QSPI
target, the SRAM pads, the error path), and a review of that work's changes
to the specification added R39 to R42. R43 records the latency part of R26
at 72 MHz. The grade 7 plan was reviewed by working cases through it
(R44 to R47), and a review of the specification's grade 7 changes added R48
to R53. Each row gives the failing case, the fix, and the test or run that
shows the fix.

The budgets that the first review recomputed and found to hold are the issue
slots at 90 and 72 MHz with a full-rate write storm, the key-link payload, the
result packing, the SRAM demand, the left and right pair counts and the
unqueued latency. The rate and latency budgets derive them again for the
design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 16,384 /24s over 1,024 /16 regions and 8,192 /64s numbered by VLAN ID
       need more than the 49,152 stage entries when every unshared level
       costs a default and a pointer.
     - critical
     - A pointer carries an inherit flag or takes its child's default from
       the entry before it, a lone route one level down becomes a guarded
       leaf, and the capacity report decides the block split.
     - Capacity test of the model's unit tests on every reference pair (sparse 37,559 and campus 38,323 of 49,152 entries). ``make sim-long`` loads both sparse tables through the host port (outside CI).
   * - R2
     - At full rate no gap carries a training word, so a receiver that loses
       its deskew after a 100 ns error burst never relocks.
     - major
     - The far end sends a training burst after every clock start and on the
       retrain request of the result frames. Bit slip and deskew survive a
       loss of lock, and lock returns from the CRC of data words.
     - Top-level scenarios ``burst_relock`` and ``clock_stop``, with the relock time measured against 10 µs, and ``rx_reset_request`` (the retrain request held after a receive reset until a burst answers it).
   * - R3
     - A reset of the receive side alone moves one FIFO pointer, so the
       engine reads stale keys and answers tags that the ASIC may reuse.
     - major
     - Every crossing has a two-sided reset, the engine flushes the receive
       FIFO, and the key epoch in the result frames marks lost keys.
     - Top-level scenario ``rx_reset``, and the reset cases of the clock-crossing FIFO's unit bench.
   * - R4
     - An engine reset clears the issued SRAM write count only, an SRAM reset
       one cycle after a write address leaves the bus undriven, and returns
       from before an engine reset pair with new lookups.
     - major
     - Counts clear on both sides together, the controller finishes the data
       phase of issued writes, and requests and returns carry a reset epoch.
     - Top-level scenarios ``engine_reset`` and ``sram_reset`` with the SRAM model's undriven-data check, and the SRAM port's unit bench.
   * - R5
     - A register-domain reset during a write storm loses table writes with
       no sign to the host.
     - major
     - The host port ignores CS# while the register domain is in reset or its
       PLL is unlocked. A sticky reset flag and the accepted-write count are
       read back before each publish.
     - Top-level scenario ``reg_reset``, and the host port's unit bench (a transfer in the first register cycle after reset).
   * - R6
     - A scrub write-back of a corrected word overwrites a newer host write
       to the same SRAM word.
     - major
     - Read, correction and write-back are one sequence in the SRAM
       controller, and the write-back is dropped when a host write to that
       word arrived after the read. The fence waits for scrub sequences.
     - Messages model (a write-back that is never dropped is caught), SRAM unit bench (24 timed runs, 2 with the host write between the scrub read and its write-back), top-level ``scrub_collision`` (161 tries at the pins, 1 collision, no write-back over host data).
   * - R7
     - A root register written by handshake takes effect before the chunk
       writes it publishes.
     - major
     - Root registers are written through the ordered table-command path.
     - Top-level scenario ``root_change``.
   * - R8
     - IPv6 prefixes longer than /80 cannot be held, and flat tails exhaust
       the SRAM.
     - major
     - S is stored as S-1, tails are allocated with a reserve, and /80 is the
       longest supported prefix. No fix for /81 to /128, because a second
       SRAM read breaks the SRAM budget.
     - Rejection test of the model's unit tests.
   * - R9
     - The unqueued IPv6 path is longer at 72 MHz than at 90 MHz.
     - major
     - The latency that the second release keeps is the ASIC's 3 µs bound,
       and the budget is worked out for both grades from the routed clocks.
     - Rate and latency budgets, filled from the routed clocks of the place-and-route record.
   * - R10
     - The SRAM takes 60 of the 60 top-bank pins, not 59.
     - minor
     - The pin plan uses 60 of 60, with the spare SRAM controls tied off on
       the board.
     - Pin check of the placed design (``make pin-check``).
   * - R11
     - Read data captured on the shifted clock reaches ``sram_clk`` without a
       crossing mechanism, and slow bits arrive a cycle late in back-to-back
       reads.
     - major
     - The captured data passes into ``sram_clk`` through a small FIFO with
       Gray pointers, so no path between the two clocks is timed.
     - SRAM port unit bench, and the crossing check of the routed design (``make crossing-check``).
   * - R12
     - A default carried from the first IPv6 pass meets a chunk published
       later, after a second publish, and the answer matches neither table.
     - major
     - A publish command waits until every lookup issued before the previous
       publish has left the engine.
     - Pipeline model, and top-level scenario ``second_publish``.
   * - R13
     - After an epoch change, a late answer to a lost key is applied to a new
       packet that reuses its tag.
     - major
     - The ASIC holds such a tag unused for 3 µs plus the link transit and
       discards answers to it meanwhile.
     - The testbench's tag rule, exercised by ``single_corrupt``, ``burst_relock`` and every reset scenario.
   * - R14
     - An SRAM reset alone loses the lookups waiting for the SRAM, and the
       fence then never completes.
     - major
     - The engine domain keeps every waiting lookup and answers each with
       the dropped status on an SRAM reset, counting it as having left.
     - Top-level scenario ``sram_reset`` (waiting lookups answered dropped, none missing) and the SRAM port's unit bench.
   * - R15
     - A key word with an isolated CRC error is lost while the link stays
       locked, and nothing tells the ASIC.
     - major
     - Every rejected word advances the key epoch, and lookups in flight
       from the old epoch return with the dropped status.
     - Top-level scenario ``single_corrupt``.
   * - R16
     - A retrain request held as a level starts a new training burst after every burst, and the key link never settles. One retry of a 512-word burst uses 9.3 µs of the 10 µs relock budget.
     - critical
     - The far end starts one burst per rising edge of the request and ignores it during a burst and for 256 words after. The receiver drops its request on training words. The burst is 128 words.
     - Link unit bench (one burst per request edge, the guard, the request dropped on training words), top-level ``burst_relock`` and ``clock_stop``.
   * - R17
     - With both links unlocked, neither retrain request can be delivered, and only a host write recovers the links.
     - major
     - The transmitter sends a result-link burst on its own after 256 words of unanswered key-link requests, and when a key-link burst arrives while the key receiver is locked. The far end sends a key burst while its result receiver is unlocked.
     - Top-level scenario ``both_links`` and the link unit bench (a burst while locked starts a result burst).
   * - R18
     - A result-link burst or transmit reset delays results past 3 µs or loses them without an epoch change, and the 4-bit epoch can alias.
     - major
     - Results wait in a frame queue sized for one 128-word burst, a transmit reset advances the epoch, and the sent epoch moves by at most one per frame.
     - Top-level scenarios ``result_training`` and ``tx_reset``, and the link unit bench's epoch walk.
   * - R19
     - A marginal lane with 2 errors in 64 words never loses lock, so the epoch advances every 267 ns and every answer is discarded. Keys sent while hunting are never retired.
     - major
     - Lock is lost at 4 errors within 1,024 words, the epoch also advances when lock returns, the ASIC sends only idle words while the link shows unlocked, and it retires a tag 3 µs plus transit after sending it.
     - Link unit bench (the 1,024-word window), top-level ``single_corrupt``.
   * - R20
     - Engine, receive and transmit resets clear lookups in flight without an epoch change, so their tags are never retired.
     - major
     - The epoch is kept in logic that only the board reset clears, and it advances on each of these resets.
     - Top-level scenarios ``tx_reset``, ``engine_reset`` and ``rx_reset``, and the scheduler's unit bench (epoch across an engine reset).
   * - R21
     - A register or engine reset between queued chunk writes and their publish loses the writes, and the publish then exposes unwritten entries.
     - major
     - After such a reset the table command port discards every command until the host clears the reset flags. A half command is discarded when CS# rises.
     - Top-level scenarios ``tw_port_discard_reg`` and ``tw_port_discard_engine``, and the host port's unit bench.
   * - R22
     - A guard miss or an inherit gives the chunk's default where the position's pushed leaf differs (10.1.0.0/16, 10.1.16.0/20 and 10.1.18.0/24, key 10.1.19.1).
     - major
     - The builder uses a guard, an unmarked nibble or inherit only where the pushed leaf equals the carried default.
     - Walker against the plain search in the model's unit tests, on the campus tables with nested routes.
   * - R23
     - The publish wait lets one-command changes through at 0.78 million per second at 72 MHz, a quarter of the host port's rate.
     - major
     - An on-chip publish waits only for IPv6 lookups issued before the previous publish, an IPv6 pass counts as ended when its first pass reaches the lane end, and the publish is decided a cycle before the pass count empties, so it takes the cycle after the last released second pass. An SRAM publish drains like a fence. Publishes under full IPv6 traffic run every 44 cycles at 72 and 90 MHz (were 53), and one-write changes at the host's 3.125 million commands per second keep at most one command queued. A stream of one-command publishes at the host's full rate is still faster than 44 cycles allow.
     - Scheduler unit bench (one-write storm at the host's rate at 72 and 90 MHz, which fills the queue on the release 1.0 RTL, straddling second pass, planted early and late publishes), the pipeline model.
   * - R24
     - Some walk cases are undefined (a-1 at address 0 or not a leaf, runs bitmap bit 0 clear, stage 12 to 15), so the RTL and the model can disagree.
     - minor
     - Each case is listed as a table error in the memory plan.
     - Engine unit bench (malformed entries) and the model's walker.
   * - R25
     - The ordering table says a lookup issued before a write reads the old entry, which is false for an IPv6 second pass.
     - minor
     - The table defines issue per pass.
     - Specification only.
   * - R26
     - At 72 MHz, 28 or more queued on-chip writes released after a chain of publish waits take one slot in every 4 cycles, and the receive FIFO backlog reaches 28 words, so a key waits 16 cycles and the answer takes 3.02 µs.
     - major
     - Write slots are 8 cycles apart, so a released queue adds at most a quarter lane per cycle. The rate bound then showed a second case: IPv6 at the link rate followed by IPv4 leaves second passes and new keys wanting 2.5 lanes per cycle for one pass time. The parser took two words a cycle, so a lane idled beside each IPv6 first pass, and IPv6 and IPv4 in turns of 48 and 24 cycles grew the backlog without bound at 72 MHz. The receive FIFO now has four banks and 128 words, and the parser takes up to four words, so no lane idles while words wait. The backlog bound is 80 words at 72 MHz and 36 at 90 MHz. The receive wait it adds (48 cycles at 72 MHz) fits within 3 µs once training goes in pieces and the SRAM port answers two tails a cycle (R43, R48): 2.87 µs at 72 MHz.
     - Scheduler unit bench (spacing, host-rate storm, family changes at 72 and 90 MHz, planted two-word take) and top-level ``write_backlog`` in ``make sim-72``.
   * - R27
     - Two result-link bursts 256 words apart, or a CONTROL training request at the end of a burst, stack in the frame queue, and an answer takes 3.08 µs at 90 MHz and 3.40 µs at 72 MHz.
     - major
     - Every burst but the one after a transmit reset is held until the frame queue is empty, and the result-link burst is 64 words. The worst case is 2.38 µs at 90 MHz and 2.68 µs at 72 MHz. The hold alone would leave 3.22 µs at 72 MHz.
     - Link unit bench (register request near the end of a burst, planted bug ``burst_behind_backlog``), top-level ``stacked_result_bursts`` in ``make sim`` and ``make sim-72``, ``scripts/latency.py`` and the rate runs (``make sim-rate``), which report the longest hold.
   * - R28
     - A far end whose result receiver is unlocked may send key bursts back to back, so the key receiver is never locked when a burst starts and nothing starts a result burst.
     - major
     - The specification puts the 256-word guard on every far-end cause and defines an unlocked result receiver. The key receiver asks for a result burst on every key burst that it did not ask for, in any state, and takes a burst as arrived at its first alignment, which stuck or inverted lanes cannot fake.
     - Link unit bench (an unrequested burst while hunting, while locked, and 300 words after a request), top-level ``far_end_bursts_back_to_back`` and ``both_links``.
   * - R29
     - A key burst that the receiver asked for, arriving after lock returned on data words, starts an unneeded result burst.
     - minor
     - A key burst counts as asked for when it arrives while the retrain request is raised or within 256 words after it was last raised. Only the first burst after a request counts so, and the far end must answer within 64 words of the frame that carries the edge.
     - Link unit bench (a requested burst after lock returned on data words, and after lane faults), top-level ``requested_burst_after_lock``.
   * - R30
     - An SRAM write that has left the command buffer but that the SRAM port has not taken (for example during an SRAM reset) does not hold a following on-chip publish, which can then expose its tail before it is written.
     - major
     - The SRAM idle flag is masked from the send until three cycles after the port takes the write.
     - Scheduler unit bench (publish behind a write that the port does not take), the pipeline model (mask removed, planted and caught) and top-level ``publish_wait``.
   * - R31
     - After an engine reset the host cannot tell which accepted commands were lost, so a later batch may point into a batch that was never applied.
     - major
     - TW_APPLIED is cleared only by the board reset and counts a command only when an engine reset can no longer undo it.
     - Scheduler unit bench (count kept and in-flight commands not counted across an engine reset) and top-level ``applied_kept``.
   * - R32
     - Key lanes stuck at zero while the link is locked give all-zero words, which the receiver takes as training, so it stays locked, drops keys and never advances the epoch. Every lane stuck at one gives all-ones words, which look like a burst.
     - major
     - While locked, an all-zero or all-ones word counts as training only inside the burst pattern, and any other one is rejected like a CRC failure. One lane stuck at 0 or 1, every lane stuck at 0 or 1 and one inverted lane each lose lock and relock through the retrain request.
     - Link unit bench (five faults, relock 66 to 83 ns) and top-level ``lane_stuck_low``, ``lane_stuck_high``, ``lanes_stuck_low``, ``lanes_stuck_high`` and ``lane_inverted`` (relock 315 to 351 ns after the lanes return).
   * - R33
     - The key data reach ``IDDRX2F`` with no input delay, so the sample point within the 2.08 ns bit depends on the forwarded clock's insertion delay through ``ECLKBRIDGECS`` and ``ECLKSYNCB``.
     - major
     - Each key lane passes a ``DELAYG`` in the centred mode of the edge clock bridge, so the generic X2 receive figures apply. The front end wrote ``DEL_VALUE`` 0, which made nextpnr set 0 taps, so the value is given as ``DELAY0``.
     - Key link capture budget (0.272 ns on each side with assumed board and far-end figures), pack check (29 taps on 20 lanes), ``runs/link-capture-delay.md``. nextpnr does not time the pads.
   * - R34
     - ``qspi_cs_n`` clocks flops of the QSPI target, so that crossing has no bound and the routed crossing check fails. Read data launched on the falling edge reach a rising-edge host sample 4.7 ns late at 50 MHz.
     - major
     - The target runs on ``qspi_sck`` with ``qspi_cs_n`` as its asynchronous reset, and launches each read nibble on the rising edge at which the host samples the one before.
     - Routed crossing check 25 of 25 and QSPI budget 11 of 11 (``make pad-check``, read setup slack +4.928 ns with assumed host and board figures) on the release run (commit 2162ad6, committed seed 1, ``runs/release-1.0/``), clock-net check (a flop clocked by ``qspi_cs_n`` planted and caught), host unit bench, ``runs/top-pnr-grade8.md`` runs 6 and 7.
   * - R35
     - Every SRAM output is launched from a fabric flop on the edge that forwards the SRAM clock: write-data hold -0.621 ns, read-to-write handover -2.401 ns, calibration marker hold -0.712 ns, and the SRAM PLL's VCO at the top of its range.
     - major
     - Every SRAM output and data enable is launched from its I/O cell on the falling edge, the read capture moves to 252 degrees, and ``reg_clk`` gets a PLL of its own so that the SRAM PLL runs its VCO at 666.67 MHz.
     - ``make pad-check`` 13 of 13 on the release run (smallest margin +0.243 ns, the handover), SRAM unit bench, ``runs/sram-io-registers-grade8.md``.
   * - R36
     - A full error log held back the crossing FIFO, the engine's four-deep parity queue dropped events silently, ``CNT_PARITY`` counted one event per cycle, and ECC errors found by the scrubber were ignored after the first SRAM reset.
     - major
     - An engine-side error queue takes up to five events a cycle, and every event enters the 16-entry log or is counted in ``ERRLOG_LOST``. The counters count discarded events too.
     - Host unit bench (log stall, clear-on-read, IRQ bit 3 planted and caught), top-level ``counters_errlog`` and ``scrub_pass``.
   * - R37
     - The receive FIFO gave the parser two words a cycle, so an IPv6 first pass had the cycle to itself. With IPv6 and IPv4 in turns at the link rate the backlog grew without bound at 72 MHz (506 words in 2,500 cycles in a cycle model).
     - major
     - The FIFO has four banks (128 words) read four words a cycle, and the parser takes two requests a cycle. The backlog bound is derived from rates. The first form missed ``eng_clk`` (80.70 MHz) and each bank's head word is now registered.
     - Scheduler unit bench (family changes at 72 and 90 MHz, planted two-word take), routed runs 8 and 9 in ``runs/top-pnr-grade8.md``.
   * - R38
     - Stacked result-link bursts and the receive wait push the worst answer past 3 µs.
     - major
     - The result-link burst is 64 words and every burst but the one after a transmit reset waits for an empty frame queue. The worst case is 2.65 µs at 90 MHz and 3.16 µs at 72 MHz (R26).
     - ``scripts/latency.py``, top-level ``stacked_result_bursts``, ``make sim-rate``.
   * - R39
     - With two IPv6 first passes a cycle, a lane's second passes ask for SRAM tails in every cycle for a run, and 16 pending slots per lane run out (each is held about 21 engine cycles at 90 MHz and 18 at 72 MHz). The refused lookups answer with the table-error status.
     - major
     - A tail request that finds no free slot waits in a 32-entry queue of its lane and takes the next slot that the lane frees, in order. A lane asks for at most 44 cycles in a row, so at most 18 wait. Answers still leave one per engine cycle, so the last tail of a run answers up to the run's length late (35 engine cycles at 72 MHz), which enters the latency sum (R43).
     - SRAM unit bench (both lanes asking for 31, 36 and 44 cycles, one lane for 40 and 44, with SRAM and engine resets), which gave 41 table-error answers and 29 lost lookups on the release 1.0 RTL and none after the change.
   * - R40
     - The bunching bound ignored a receive backlog of IPv4 words draining through both lanes, which outruns the result link at 90 MHz.
     - minor
     - The latency sum counts 2 more frames at 90 MHz, and none at 72 MHz where two lanes stay below the link's rate.
     - ``scripts/latency.py``.
   * - R41
     - The receive FIFO's crossing allowance counted 3 unseen pops, but 3 engine cycles of 4 pops each can be unseen.
     - minor
     - The allowance is 17 words, which leaves 31 words of margin at 72 MHz.
     - Specification only.
   * - R42
     - Figures stated twice with different values: the 90 MHz receive wait (31 and 32 cycles), the worst-case latency in the README, the command-queue lifetime (2 and 3 µs), and the result link's jitter term missing.
     - minor
     - Each figure is stated once, and the result link budget takes half the ``tx_eclk`` jitter from each side (0.607 ns left).
     - Specification only. The scheduler unit bench checks the 32-cycle wait.
   * - R43
     - At 72 MHz the receive wait bound of 48 engine cycles and one result-link burst give 3.16 µs, over the 3 µs limit.
     - major
     - Training goes in 8-word pieces in the link's spare capacity, which hold a frame for at most one frame slot, in place of the 64-word burst, and the SRAM port answers two tails per engine cycle (R48). The sum from the constraint clocks is 2.87 µs at 72 MHz and 2.40 µs at 90 MHz.
     - ``scripts/latency.py --eng 72`` and ``make latency GRADE=7`` on a routed report, with a too-slow report failing in ``make check-selftest``.
   * - R44
     - A lane learns that a lookup needs an SRAM tail only inside its second pass, so a gate at issue must reserve a slot for every IPv6 second pass. Each slot is then held 42 + 18.3 = 60.3 engine cycles at 72 MHz, and 16 slots per lane allow 38.2 million IPv6 lookups per second (45.8 million at 90 MHz) against 50 million.
     - critical
     - No gate at issue. The grant stays at the lane end, and a tail request that finds no free slot waits in a queue of its lane, in order, and is never refused (R39). The queue wait enters the latency sum.
     - SRAM unit bench (the burst case that refused 30 lookups), top-level stream ``exhaust`` in ``make sim-rate`` at 72 and 90 MHz, ``scripts/latency.py``.
   * - R45
     - One-write changes sent at 3.125 million commands per second offer 1.5625 million publishes per second during full IPv6 traffic. At 72 MHz one publish every 53 cycles gives 1.36 million, so the 32-entry command queue fills in about 78 µs and the storm runs at 87% of the port's rate.
     - major
     - The publish wait under IPv6 traffic is cut to no more than 46 cycles at 72 MHz (R23).
     - Scheduler unit bench (one-write storm at the host's rate at 72 and 90 MHz), top-level stream ``storm1`` in ``make sim-rate`` with the host's wait on ``TW_SPACE`` reported.
   * - R46
     - In cycle n a corrected scrub read of word X returns and sets its write-back pending, while a host write to X is granted for n+1 by a decision made before the write-back was pending. The host write issues in n+1, the write-back in n+2, and X returns to its old contents with valid ECC.
     - major
     - A host write to X that issues while the write-back of X is pending cancels it, and a granted write-back issues only if it is still pending in its own cycle.
     - Messages model with the grant decided a cycle ahead (planted bugs 7 and 8 caught), SRAM unit bench with the host write one cycle after the scrub return.
   * - R47
     - An engine reset alone holds the receive FIFO for 0.64 to 0.72 µs while the frames still show the key link locked, so the ASIC sends about 80 keys that are discarded.
     - minor
     - The frames' lock bit comes from the engine side of the receive FIFO and reads unlocked whenever the FIFO does not take keys, after lock before the FIFO is ready and through an engine reset alone.
     - Top-level scenarios with an engine reset alone, clock return and a CRC-error relock, in which the ASIC end sends from the first frame that shows lock and every such key is answered.
   * - R48
     - Both lanes ask for SRAM tails in every cycle of a run after a receive backlog (up to 35 cycles at 72 MHz), but the SRAM port answered one tail per engine cycle, so the last tail of a run answered up to the run's length late. With the slot queue of R44 the 72 MHz sum became 3.20 µs.
     - critical
     - The SRAM port answers up to two tails per engine cycle from two return FIFOs written in turn, and result assembly takes four results a cycle. The last tail of the longest run (44 cycles) answers 9 engine cycles late at 72 MHz and 17 at 90 MHz, where the SRAM bus sets the pace.
     - SRAM unit bench burst cases (answer time of the last tail, answer order per lane), ``scripts/latency.py``.
   * - R49
     - One-write changes at 72 MHz under IPv6 traffic came 48 to 54 cycles apart with the publish decided when the pass count reached zero, against a change every 46.1 cycles, so the command queue fills in about 130 µs.
     - major
     - The publish is decided a cycle before the pass count empties, on the registered first-pass ends, and takes the cycle after the last released second pass, which the publish's own cycle keeps free: 44 cycles apart (R23).
     - Scheduler unit bench (one-write storm at 72 and 90 MHz), the pipeline model (publish decided with one pass still counted, second pass two cycles late, both caught).
   * - R50
     - The lock-bit crossings (``rx_clk`` to ``eng_clk`` for ``keys_open`` and ``eng_clk`` to ``tx_clk`` for the frame bit) had no rows, and the crossing check, which matched by clock pair, could not report them.
     - major
     - Both crossings have rows, and the check matches every routed crossing arc to a listed synchronizer.
     - ``make crossing-check``, planted crossings in ``make check-selftest``.
   * - R51
     - A host write that waits behind a read turnaround issues after a scrub read of the same word, although it arrived before it. The update rules said "arrives after" for the write-back drop, so the stale word would be restored.
     - major
     - Every document says "issued after the scrub read", which the controller compares.
     - SRAM unit bench sweep of host-write offsets from 3 cycles before to 4 after the scrub return.
   * - R52
     - After an engine reset alone, frame bit 218 could show lock one frame before the frames took the reset's second epoch step, so the ASIC would drop the answers to up to 4 keys sent in between.
     - minor
     - The transmitter sets bit 218 only in a frame whose epoch equals the engine's epoch as it sees it.
     - Top-level ``engine_reset_relock`` (every key sent after the frames show lock answered), link unit bench.
   * - R53
     - The documents disagreed on the grade 7 changes: table-error answers for lack of a slot against the wait queue, 53 against 44 publish cycles, and a 90 MHz sum without the tail answers.
     - minor
     - Each figure is stated once, in the budgets and the update rules.
     - Specification only.

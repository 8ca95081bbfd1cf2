Top-level test plan
===================

The top-level testbench drives the pins of ``kp_top`` with models of the
switch ASIC, the line-card CPU, the reference oscillator and the SRAM. It
loads the tables through the QSPI port, sends keys over the key link, decodes
the result frames and compares every answer with the model. It is written
from the Interface specification and the Memory plan, not from the RTL.

Running it
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Simulator
     - Tables
     - What it runs
   * - ``make sim``
     - Verilator
     - ``ci_lite_v4`` and ``ci_lite_v6`` with four update sets
     - Every scenario below, 400 requests for each traffic scenario (part of
       ``make ci``)
   * - ``make sim-smoke``
     - Verilator
     - ``tb_smoke``
     - Board reset, table load, 200 IPv4 and 50 IPv6 requests with one
       corrupted key word. The planted-fault runner uses this target.
   * - ``make sim-icarus``
     - Icarus Verilog
     - ``tb_tiny``
     - Board reset, table load and 40 IPv4 requests, with every control
       output checked for unknown values once the design is up
   * - ``make sim-long``
     - Verilator
     - ``sparse_v4`` and ``sparse_v6``, with the few tails of ``tb_tails``
     - Every scenario with 20,000 requests for each traffic scenario
   * - ``make sim-rate``
     - Verilator
     - ``sparse_v4``, ``sparse_v6`` and ``rate_tails``
     - Seven full-length streams of 1,000,000 keys each at the pins, at
       72 and 90 MHz, outside CI (see below)
   * - ``make sim-planted``
     - Verilator
     - ``ci_lite_v4`` and ``ci_lite_v6``
     - Table load and IPv4 traffic with one expected answer flipped. The
       target passes only when the scoreboard reports that answer.
   * - ``make sim-72``
     - Verilator
     - As ``make sim``
     - Every scenario of ``make sim`` with the 72 MHz engine clock and the
       SRAM capture phase of grade 7. The bench is built in ``build/tb-72``.

A release (``make release GRADE=8`` or ``make release GRADE=7``) runs the
bench targets for its own grade. ``make sim``, ``make sim-long``,
``make sim-icarus``, ``make coverage`` and ``make sim-netlist`` are built
with that grade's engine clock and SRAM capture phase (90 MHz on grade 8,
72 MHz on grade 7), ``make sim-netlist`` runs the netlist that the release
synthesized for the grade, and ``make sim-rate`` runs at that engine clock
alone. Each grade's release must therefore reach 90% line coverage, pass
the netlist smoke test and show no unknown control output in the four-state
run on its own.

Each scenario prints ``PASS`` or ``FAIL`` with its counts, and the run ends
with a line ``N passed, N failed``. A failing run exits non-zero, and
``tb/run_tb.sh`` also fails a run that crashes, times out or ends without
that line. Logs are written to ``build/tb/``. When you pass ``BUILD=<dir>``
on the make command line, the bench, its stimulus and its own build of the
model go to ``<dir>/tb`` and ``<dir>/model`` instead, so a copy of the tree
can be run with ``make -C <copy> sim-smoke BUILD=<copy>/build``.

The CI tables leave out the routes that expand into thousands of table
commands (a /8 or shorter IPv4 route writes 256 or more direct entries, and a
/80 tail writes 65,536 SRAM words). Every command crosses the QSPI port at
about 0.33 µs, so ``ci_v4`` and ``ci_v6`` would take 44 ms of simulated time
to load.

You can change a run with these variables and plusargs:

.. list-table::
   :header-rows: 1

   * - Setting
     - Effect
   * - ``TB_ROUTES``, ``TB_UPDATES``, ``TB_SEED``, ``TB_REQUESTS``
     - Tables, update set, seed for keys and lane skew, requests per scenario
   * - ``TB_ARGS``
     - Extra plusargs for the simulator
   * - ``TB_ENG_MHZ``
     - Engine clock of the bench build (90 unless ``GRADE=7``). Use a
       separate ``TB_BUILD`` for each clock, because the build does not track
       it, or run ``make sim-72``.
   * - ``+skew_limit=N``, ``+slip_limit=N``, ``+no_skew``, ``+lane0_delay=D``
     - Limit the random lane skew (words) and bit offset (bits), turn them
       off, or delay lane 0 alone by ``D`` bits
   * - ``+key_ppm=X``, ``+ref_ppm=X``
     - Starting clock offsets (37 and -23 ppm by default)
   * - ``+answer_limit_ns=X``, ``+relock_limit_ns=X``
     - Tighter limits, used to show that the latency and relock checks fail
   * - ``+sram_read_edge=1``
     - Drive SRAM read data one edge earlier (see SRAM model)
   * - ``+flip_expect=N``
     - Flip the expected answer of the first IPv4 request at or after ``N``
   * - ``+corrupt_in_name_only``, ``+fault_in_name_only``
     - Send the corrupted words, or the words that a lane fault would
       damage, intact while the scoreboard still expects no answer
   * - ``+short``, ``+smoke``
     - Stop after the IPv4 scenario, or run the smoke scenario alone
   * - ``+spoil_frame=N``
     - Flip one bit of the Nth result frame after frame lock, which the
       frame CRC check must report
   * - ``+sweep_lane=N``
     - Lane moved by ``skew_sweep`` (7 by default)
   * - ``+v4_only``
     - Send IPv4 requests in every scenario. Use it to look past a fault
       that affects every IPv6 answer.
   * - ``+backlog_chain=N``, ``+backlog_writes=N``, ``+backlog_train_ns=X``
     - Length of the publish and fence chain (24), number of writes held
       behind it (30), and the wait from the chain's end (as seen in
       ``TW_APPLIED``) to the ``CONTROL`` write (2,300 ns) in ``write_backlog``
   * - ``+faults_only``
     - Load the tables, write versions 1 to 4, and run only the fault,
       scrubber and counter scenarios
   * - ``+scrub_limit_us=X``
     - Longest wait for a counted scrub pass (4,000 µs by default)
   * - ``+fault_in_name_only``
     - Expect every table fault of the fault scenarios but plant none

Stimulus
--------

``tb/tb_keys.py`` draws keys inside every route of the tables, adds random
keys of both families and the all-zero and all-ones addresses, and the keys
of ``ci_bank.keys`` (bank collisions) and ``tb_publish.keys`` (the new routes
of the update sets) are appended. ``kpmodel stim`` then writes the table
commands, the request words and the expected answers. Tags run from 0 in
request order.

The tables pass through five versions in one run. Version 0 is the load, and
each later version adds one update file to the ones before it:

.. list-table::
   :header-rows: 1

   * - Version
     - Update file
     - Change
   * - 1
     - ``tb_root.updates``
     - Four prefixes of /7 and shorter, which rewrite the IPv6 root chunk
   * - 2
     - ``tb_publish_default.updates``
     - New ``::/0`` next hop, a publish of root register 1
   * - 3
     - ``tb_publish_tail.updates``
     - New /66 in SRAM, published by a stage pointer
   * - 4
     - ``tb_replay.updates``
     - A second new /66 in SRAM

Version ``v`` is made by one ``kpmodel stim`` run with the update files of
versions 1 to ``v`` joined, in ``build/tb/stim-v<v>``. The scoreboard checks
that the commands of the earlier versions are a prefix of each such file and
that the request words are the same, and sends only the new commands. Each
update file changes the answer of any key at most once, so every
intermediate table equals one of the versions for each key, which is all the
scoreboard can check.

Fault answers
~~~~~~~~~~~~~

For a run that injects faults, give ``kpmodel stim`` a fault file with
``--faults``. Each line names one broken location as
``<target> <address> <kind> [<bit> ...]``, and ``#`` starts a comment.

.. list-table::
   :header-rows: 1

   * - Field
     - Values
   * - target
     - ``direct``, ``stage0`` to ``stage11``, ``root`` or ``sram``
   * - address
     - Entry or word address in hex, with or without ``0x``
   * - kind
     - ``parity`` for an on-chip entry (one bit flipped), ``single`` or
       ``double`` for an SRAM word (one or two bits flipped)
   * - bit
     - Bits to flip, by default bit 0, or bits 0 and 1 for ``double``

The model flips these bits in the loaded images and writes two more files.
``expect_fault.hex`` holds the answers in the format of ``expect.hex``, so the
scoreboard can read it in place of that file. ``faults.txt`` has one line a
key with the key index, the tag, the status and the first fault that the
lookup meets (target, address in hex and kind), or ``none 00000 none``. A
lookup that meets a single-bit SRAM fault answers as without it, and one that
meets a parity or double-bit fault answers status 3 with next hop and length
zero. A lookup meets a location that its walk reads and uses, so the entry at
``a-1`` counts only where a pointer takes its default from it. With
``--updates`` the model also writes ``expect_new_fault.hex`` and
``faults_new.txt``, in which a table write to a faulty location has cleared
its fault. A bad fault file stops the model before it writes any file.

Testbench parts
---------------

.. list-table::
   :header-rows: 1

   * - Module
     - Models
     - Checks
   * - ``tb_key_link``
     - ASIC key transmitter: 20 lanes at 480 Mb/s, 240 MHz forwarded clock
       centred on the data, its own clock offset, lane skew of 0 to 3 words
       and bit offset of 0 to 3 bits, a 128-word training burst after every
       clock start, on the retrain bit of the result frames and while its
       own result receiver is unlocked, idle words
       carrying the result-link retrain request, stalls, corrupted words and
       bursts, clock stop and start, lane faults (stuck at 0, stuck at 1,
       inverted) at the pins or aligned to whole words
     - Holds a tag back while it is still in use or held after an epoch
       change, and keeps the ASIC rules below
   * - ``tb_result_monitor``
     - ASIC result receiver: samples each lane 500 ps after every clock edge,
       finds the word boundary from training words and the frame boundary
       from the CRC (two good frames four words apart), asks for result-link
       training in bit 8 of the idle words
     - Frame CRC once locked, results filling the slots from result 0
   * - ``tb_qspi_host``
     - Line-card CPU: mode 0, quad command, address, 10 dummy clocks on
       reads, 50 MHz, pull-ups on ``qspi_io``, read data sampled at the
       rising edge and delayed by the longest read figure of the host timing
     - Register values, table command batches checked with
       ``TW_ACCEPTED`` and ``RESET_FLAGS``, fences with ``FENCE_DONE``
   * - ``tb_sram``
     - Pipelined no-turnaround SRAM, 512K x 36, address and controls sampled
       at edge N, write data taken at edge N+2, read data driven after edge
       N+2. Bit flips in stored words, a record of every read and write of
       one word, and a single-bit error kept in that word
     - Write data not fully driven, unknown controls, a write following a
       read in the next cycle
   * - ``tb_table_image``
     - The tables as the command sets leave them, and the engine's walk
       over them
     - The walk of every request against the model's answers, and which
       requests read a spoiled entry
   * - ``tb_scoreboard``
     - Stimulus store and tag table
     - Every answer, the 3 µs limit, missing and stale answers
   * - ``tb_top``
     - 100 MHz reference oscillator with its own offset, board reset, the
       scenario sequence
     - Control outputs known once the design is up, ``irq_n`` never driven
       high (four-state only)

ASIC rules
----------

The key link model keeps the far-end rules of the Interface specification
(Key link, Training burst and Lock and epoch).

* It sends a training burst after every clock start, on every rising edge of
  the retrain bit in the result frames, and while its own result receiver is
  unlocked. It ignores both causes during a burst and for 256 words after it.
* The result receiver counts as unlocked when it has no word alignment, or
  when it has hunted for frames for 32 words outside a training burst. A
  result-link burst alone therefore starts no key-link burst.
* The result receiver raises bit 8 of the idle words after 256 words without
  frame lock, and drops it on training words and for 16 words in every 512,
  so that every retry is a new rising edge.
* It sends only idle words while the last result frame shows the key link
  unlocked, and before the first frame.

Two scenarios change the far end on purpose. ``far_end_bursts_back_to_back``
removes the 256-word guard after a burst, and ``requested_burst_after_lock``
answers a retrain request 200 words after its edge. ``stacked_result_bursts``
sends idle words with the retrain bit set at chosen times, which the
specification allows at any time.

Scoreboard rules
----------------

Every request must be answered exactly once with its expected result. The
answer time is taken at the first bit of the frame that carries it and must
be within 3 µs of the last bit of the key. An answer to a tag that is not in
flight is reported as stale or duplicate.

These exceptions apply:

* A request that the bench corrupted must never be answered. Its tag is
  retired 3 µs plus 0.2 µs of transit after it was sent. A request that a
  lane fault changed counts as corrupted, because a fault on one lane changes
  at most four adjacent bits, which the CRC always detects, and a fault on
  every lane gives an all-zero or all-ones word.
* When a frame shows a new key epoch, every tag in flight is held for 3 µs
  plus transit. An answer to a held tag may be its result or the dropped
  status (next hop and length zero) and is then discarded, and a missing
  answer is retired. A second answer to a held tag, or any answer after the
  hold, is an error.
* After an engine reset, requests in flight and those sent in the next 3 µs
  may be dropped or missing. After an SRAM reset they may only be dropped.
* A tag whose answer window overlaps a time when the result receiver had no
  frame lock is retired when its answer is missing, because the answer could
  not be seen.
* While a version is being written, each answer may come from any version
  from the last one behind a completed fence up to the one being written.
* A request that reads an entry with bad parity, or an SRAM word with two
  bad bits, must be answered with status 3 and a zero next hop and length.
  A request that reads an SRAM word with one bad bit must get its normal
  answer.

Any other missing answer is an error. A traffic scenario without faults must
have no dropped, held or retired requests. The counts of each scenario give
the requests sent, answered, dropped, held (with the answers discarded) and
retired (with those corrupted).

Scenarios
---------

The scenarios run in this order in one simulation, so every scenario after
the first uses the loaded tables. The rows refer to the Design review table.

.. list-table::
   :header-rows: 1
   :widths: 14 46 30 10

   * - Scenario
     - Stimulus
     - Checks
     - Review row
   * - ``stimulus``
     - The model's files read and indexed
     - Every request word has a good CRC, every expected answer carries the
       tag of its request
     -
   * - ``load_tables``
     - Board reset, ``ID`` polled until it answers, ``STATUS`` polled for
       the PLLs and domains, table load paced by ``TW_SPACE``, then a fence
     - ``CAP_*`` values, ``TW_ACCEPTED`` equals ``TW_APPLIED``, no command
       overflow, key link locked in the frames
     - R1 (with the sparse tables in ``sim-long``)
   * - ``ipv4_only``
     - IPv4 requests back to back
     - Every answer, ``CNT_RESULTS`` and ``CNT_KEYS_V4`` grow by the count
     -
   * - ``ipv6_on_chip``
     - IPv6 requests whose answer is /64 or shorter
     - As above
     -
   * - ``ipv6_tails``
     - IPv6 requests answered by a route longer than /64, which needs the
       SRAM
     - As above
     - R8
   * - ``mixed_stalls``
     - Both families, idle gaps of 1 to 6 words before 15% of the requests
     - As above
     -
   * - ``single_corrupt``
     - One request word with a bad CRC in a full-rate stream
     - That request never answered, the epoch advances, ``CNT_CRC_ERRORS``
       grows by one, ``CNT_LOCK_LOSSES`` unchanged, ``KEY_EPOCH`` matches
       the frames
     - R15
   * - ``burst_relock``
     - 24 corrupted words (200 ns) in full-rate IPv4 traffic
     - First answered key sent within 10 µs of the end of the burst,
       ``CNT_LOCK_LOSSES`` grows
     - R2, R13, R19
   * - ``clock_stop``
     - Key clock stopped for 3.5 µs in traffic, new lane skews, restart with
       a training burst
     - ``STATUS`` shows the clock absent and the link not locked during the
       stop, first answered key within 10 µs of clock return
     - R2, R13, R20
   * - ``rx_reset``
     - ``SOFT_RESET`` bit 3 in traffic, keys sent on without a gap
     - Frames show the link down, first answered key within 10 µs of that,
       ``RESET_FLAGS`` shows bit 3 alone, no stale tag
     - R3, R20
   * - ``rx_reset_request``
     - A training burst from the far end while locked, then, once the link
       has locked again and the far end's 256-word guard has run out,
       ``SOFT_RESET`` bit 3 in light traffic with the far end answering the
       retrain request 300 words late
     - Every good frame from the first that shows the retrain request (bit
       217) until the answering burst starts shows it, ``STATUS`` reads
       untrained after the reset has ended, the burst comes within 512
       words of the latest reset end, first answered key within 10 µs of
       the burst, ``RESET_FLAGS`` bit 3 alone
     - R2, R3
   * - ``tx_reset``
     - ``SOFT_RESET`` bit 4 in mixed traffic
     - Frames back within 10 µs, a result-link training burst, the epoch
       advances, ``RESET_FLAGS`` bit 4 alone, every tag answered, dropped
       or retired under the rules above
     - R18, R20
   * - ``result_training``
     - ``CONTROL`` bit 1 written in mixed traffic
     - A result-link burst, bit 1 reads back zero, no epoch change, every
       answer within 3 µs and none dropped, held or retired
     - R18
   * - ``both_links``
     - 24 corrupted key words and, at the same time, the result receiver
       drops its word alignment, IPv4 traffic, no host access
     - First answered key sent within 10 µs of the end of the burst
     - R17
   * - ``engine_reset``
     - ``SOFT_RESET`` bit 1 in mixed traffic while 256 loaded table commands
       are written again, then the batch sent once more with the accepted
       count check
     - SRAM write data driven, ``STATUS`` engine ready, ``RESET_FLAGS`` bit
       1 alone, fence completes, keys after the reset answered
     - R4, R20
   * - ``sram_reset``
     - ``SOFT_RESET`` bit 2 in IPv6 traffic while up to 256 SRAM table
       commands are written again
     - As above with the SRAM ready bit, lookups waiting for the SRAM
       answered or dropped
     - R4, R14
   * - ``reg_reset``
     - ``SOFT_RESET`` bit 0 in the middle of a table write storm, then
       ``ID`` probed between storm writes until it answers
     - ``ID`` back whole, ``RESET_FLAGS`` bit 0, the lost batch found by
       ``TW_ACCEPTED`` and sent again, lookups unaffected
     - R5
   * - ``tw_port_discard_reg``, ``tw_port_discard_engine``
     - ``SOFT_RESET`` bit 0 or bit 1, then four load commands and a fence
       with the reset flag still set, then the flags cleared and a fence
     - ``TW_ACCEPTED`` and ``FENCE_DONE`` unchanged while the flag is set,
       ``TW_ACCEPTED`` grows by one for the fence after clearing
     - R21
   * - ``root_change``
     - Version 1 written during full-rate IPv6 traffic
     - Old or new answer during the updates, new answer after the fence
     - R7
   * - ``second_publish``
     - Versions 2 and 3 (root register 1 publish, SRAM tail writes, stage
       pointer publish, fence) sent in one stream without a register read,
       during IPv6 traffic that uses the root default and the new tail
     - Each answer from version 1, 2 or 3, only version 3 after the fence,
       ``TW_ACCEPTED`` and ``TW_APPLIED`` grow by the command count
     - R12
   * - ``sram_replay``
     - Version 4 with ``SOFT_RESET`` bit 2 written between its SRAM tail
       writes and its publish, IPv6 traffic
     - The publish and fence complete, ``TW_APPLIED`` reaches the count,
       only version 4 after the fence, lookups waiting for the SRAM answered
       or dropped, none missing
     - R4, R14
   * - ``skew_sweep``
     - Every other lane at zero skew, one lane (7) delayed by 0 to 15 bit
       times, a clock stop and restart for each, 24 mixed requests each
     - Every delay answers its requests, first answer within 10 µs of the
       clock start
     - R2, R16
   * - ``drifting_clocks``
     - Key clock swept from +100 to -100 ppm and the reference from -100 to
       +100 ppm in 9 steps of 4 µs, mixed full-rate traffic
     - Every answer
     -
   * - ``table_walk``
     - The bench's table images built for the current version
     - The walk of every request gives the model's answer
     -
   * - ``direct_parity``, ``stage_parity``
     - One bit flipped in a direct-table or stage entry that few requests
       read, two of those requests and 24 others, ``CONTROL`` bit 2 set,
       then the entry written again by the host
     - Status 3 for the requests that read the entry, ``CNT_PARITY`` grows
       by their count, one log entry each (the table, kind 1, the entry
       address), ``IRQ_STATUS`` bit 0 and ``irq_n`` low until cleared,
       ``ERRLOG_POP`` reads 0 when empty, normal answers after the rewrite
     -
   * - ``sram_corrected``, ``sram_fatal``
     - One or two next-hop bits flipped in an SRAM word that one to four
       IPv6 requests read
     - Normal answers and ``CNT_ECC_CORRECTED``, or status 3 and
       ``CNT_ECC_FATAL``, one log entry each (source 13, kind 1 or 2, the
       word address), the word not rewritten by the lookups
     -
   * - ``counters_errlog``
     - Lookups of both families with some that have no route, one corrupted
       key word, a burst of 24, one parity, one corrected and one
       uncorrectable lookup, then 20 parity events
     - Every counter from ``010`` to ``01A`` moves by its events only, 4 CRC
       errors and one lock loss for the burst, log entries in order, 16
       entries and ``ERRLOG_LOST`` 4 (then 0) after 20 events,
       ``IRQ_STATUS`` bits 0, 1 and 3 each cleared by writing one, no
       counter cleared by reading
     -
   * - ``scrub_pass``
     - Bad parity in a direct and a stage entry and one bad bit in an SRAM
       word, ``SCRUB_SRAM_WORDS`` set to the words the table uses, the
       scrubber started with no lookups, the log popped and each entry
       written again by the host, then two bad bits in another SRAM word
     - The SRAM word written back corrected within 100 µs, each on-chip
       entry logged once with kind 2, ``CNT_SCRUB_PASSES`` advances, the
       word with two bad bits logged with kind 2 and not rewritten, the
       error counters equal to the entries plus ``ERRLOG_LOST``
     -
   * - ``scrub_collision``
     - ``SCRUB_SRAM_WORDS`` 16, a single-bit error kept in SRAM word 5, and a
       host write to that word started one SRAM cycle later on each try
       after a scrub read of it
     - At least one host write lands while a write-back is owed, no
       write-back of the old data after the host write, the word holds the
       host data
     - R6
   * - ``applied_kept``
     - ``SOFT_RESET`` bit 1 in the middle of a batch of 192 rewrites that
       ends with the way back from version 4 to version 3, mixed traffic
     - ``TW_APPLIED`` not restarted, the commands after it sent again,
       ``TW_APPLIED`` grows by them and the fence, every answer from version
       3 afterwards
     - R31
   * - ``publish_wait``
     - Version 4 written again: its tail words but the last, then
       ``SOFT_RESET`` bit 2 and at once the last tail word and the publish
       in one burst, with the requests that version 4 changes in flight
     - Every answer from version 3 or 4, the publish complete at the pins
       before the tail word is written
     - R30
   * - ``sram_close_take``
     - Six IPv6 tail lookups, one key word apart, and ``SOFT_RESET`` bit 2
       written so that the SRAM reset reaches the crossing while their
       returns come back, moved in 5 ns steps until a live return is taken
       in the cycle in which the crossing closes, then a fence after each try
     - Each lookup answered once, by its SRAM answer or the dropped status,
       ``FENCE_DONE``, ``TW_ACCEPTED`` and ``TW_APPLIED`` each grow by one for
       each fence, and the closing-cycle take is seen within 60 tries
     -
   * - ``paused_write_reset``
     - A write of ``00001234`` to ``SCRUB_SRAM_WORDS`` with ``qspi_sck`` held
       low for 4 µs after clock 2, 7, 11, 12 or 13, and ``rst_n`` low for
       200 ns, 1 µs into the pause. The register was written 0 before
     - The register reads 0 after each case, so the rest of the write was
       refused
     -

   * - ``lane_stuck_low``, ``lane_stuck_high``, ``lane_inverted``
     - Lane 0 stuck at 0, lane 12 stuck at 1 or lane 5 inverted at the pins
       for 2 µs of mixed full-rate traffic, no host write
     - ``STATUS`` not locked during the fault, the epoch advances, first
       answered key within 10 µs of the lanes' return, 64 clean requests
       afterwards all answered, ``CNT_CRC_ERRORS`` and ``CNT_LOCK_LOSSES``
       grow, ``KEY_EPOCH`` matches the frames
     -
   * - ``lanes_stuck_low``, ``lanes_stuck_high``
     - Every lane stuck at 0 or at 1 from one word boundary to another, so
       that every word in between is all zero or all ones
     - As above
     -
   * - ``stacked_result_bursts``
     - Mixed full-rate traffic. A retrain edge starts a result-link burst,
       edges every 8 words from the end of its guard start a second one
       about 256 words after it, and a third burst is followed by a
       ``CONTROL`` bit 1 write that lands as it ends
     - Four result-link bursts, every answer within 3 µs, none dropped, no
       epoch change
     - R27
   * - ``far_end_bursts_back_to_back``
     - 12 bad key words in IPv4 traffic, then the far end's result receiver
       loses word alignment and the far end sends key bursts with no gap
     - A result-link burst, first answered key within 10 µs of the bad
       words, ``CNT_LOCK_LOSSES`` grows
     - R28
   * - ``requested_burst_after_lock``
     - 100 bad key words, so the receiver asks for training, and the far end
       answers 200 words late, when lock has returned on data words
     - The burst was requested and arrived while the frames showed the link
       locked, no result-link burst, answers within 10 µs of the burst
     - R29
   * - ``write_backlog``
     - A chain of 24 publish and fence commands, then 30 on-chip writes of
       loaded entries that no update rewrites, in mixed full-rate traffic.
       A ``CONTROL`` bit 1 write 2.3 µs after the chain ends trains the
       result link as the keys delayed by the writes are answered
     - At least 28 commands queued when the last write is accepted, no
       epoch change, every answer within 3 µs, ``TW_APPLIED`` counts every
       command
     - R26 (at 72 MHz)
   * - ``sram_exhaust``
     - Six rounds of 30 IPv6 requests, 120 IPv4 requests and the 20 SRAM tail
       requests of the CI tables, queued at once so that the link never
       idles. At 72 MHz the second passes of the IPv6 requests take lanes
       from the IPv4 requests and build a receive backlog, and the tail
       requests behind it leave the FIFO two first passes a cycle
     - Every answer from the model, no status 3, an empty error log, the
       highest SRAM slot fill of each lane reported
     - R39
   * - ``engine_reset_relock``
     - ``SOFT_RESET`` bit 1 in mixed full-rate traffic. The ASIC sends keys
       from the word after the first frame that shows the key link locked
       again
     - Frames that leave 0.5 to 0.7 µs after the write show the link
       unlocked, the frames show it unlocked and then locked again, and no
       key sent after that frame is held by an epoch change
     - R20
   * - ``clock_return_relock``, ``crc_error_relock``
     - The key clock stopped for 3 µs, or 24 bad key words, in mixed
       full-rate traffic, then keys from the first frame that shows lock
     - Lock shown within 10 µs, and no key sent after that frame is held by
       an epoch change
     - R2, R13

The frames must show the key link unlocked whenever the receive FIFO does
not take keys, because the ASIC sends keys as soon as a frame shows lock. The
engine reset starts within 0.2 µs of the ``SOFT_RESET`` write and lasts at
least 640 ns, so every frame that leaves the pins 0.5 to 0.7 µs after the
write was made while the engine was in reset, with up to 0.2 µs allowed for
the frame queue and the transmitter. The ASIC model reacts to a frame once
all four of its words have arrived and the CRC has passed, three words later
than the lock bit itself, so a window shorter than that round trip is not
exercised.

The table writes of ``engine_reset``, ``sram_reset`` and ``reg_reset`` write
the loaded table again, so answers do not change. A first transfer "right
after" a reset is as close as the pins allow: keys follow each other without
a gap, and the ``ID`` probes of ``reg_reset`` are about 0.5 µs apart.

SRAM model
----------

The model drives read data from 4.2 ns after the clock edge and holds it for
1.5 ns after the next edge. These are assumed figures for a 133 MHz pipelined
part. Inputs are seen through a 300 ps delay so that a value that the FPGA
launches on the same simulation edge counts for the next edge.

With read data driven after edge N+2, as the contract states, a read at edge
N and a write at edge N+1 would both use the data bus in the cycle after edge
N+2, and the model reports that as an error. A pipelined no-turnaround part
drives read data after edge N+1 and has no such conflict. ``+sram_read_edge=1``
selects that timing.

Icarus sees an undriven bit as Z. Verilator has no Z, so the bus is pulled up
there, and a write of all ones is reported as undriven. Data bit 0 of an SRAM
word is always zero, so that value never occurs in a real write.

Checking the checks
-------------------

Each kind of check has been seen to fail on a bad input:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Checks that failed
   * - ``make sim-planted`` (``+flip_expect=3``)
     - Answer comparison
   * - ``+answer_limit_ns=1000``
     - 3 µs limit, missing answer, stale or duplicate answer
   * - ``+relock_limit_ns=100``
     - Relock limits of ``burst_relock``, ``clock_stop``, ``rx_reset`` and
       the single-lane faults
   * - ``+corrupt_in_name_only``
     - Answer to a corrupted key
   * - ``+fault_in_name_only``
     - Answer to a key damaged by a lane fault
   * - ``+backlog_chain=10``
     - Queued-command check of ``write_backlog`` (the chain ended before the
       writes were in)
   * - The RTL before the fixes that emptied the known-miss list (commit
       bc05e64)
     - ``STATUS``, epoch, ``CNT_CRC_ERRORS`` and ``CNT_LOCK_LOSSES`` checks of
       ``lanes_stuck_low`` and ``lanes_stuck_high``, the 3 µs limit in
       ``stacked_result_bursts``, the result-burst checks of
       ``far_end_bursts_back_to_back`` and ``requested_burst_after_lock``
   * - The release 1.0 RTL (commit cdd7e29) at 72 MHz
     - Table-error and slot checks of ``sram_exhaust``, the held-key checks
       of ``engine_reset_relock``, ``clock_return_relock`` and
       ``crc_error_relock`` (these three at 90 MHz as well), the status 3
       check of the ``exhaust`` rate stream and the ``TW_SPACE`` check of
       ``storm1`` (also at 90 MHz)
   * - ``sim-smoke`` with ``+v4_only``, which passes on the current RTL,
       and then ``+flip_expect=3``, ``+spoil_frame=40`` or
       ``+answer_limit_ns=300``
     - Wrong answer, result frame CRC, missing answer (each run exits
       non-zero)
   * - ``tb/run_tb.sh`` on a command that prints a passing summary and then
       dies on a signal
     - Crash (exit 139 reported as a failure)
   * - A behavioural stand-in for ``kp_top`` that drives SRAM write data one
       cycle late, puts an X on a result lane, or flips one frame CRC bit
     - Undriven SRAM write data (Verilator and Icarus), unknown control
       output (Icarus), result frame CRC
   * - ``tb/run_tb.sh`` on a command that times out, one that prints no
       summary, and one whose summary shows a failure
     - Run wrapper
   * - The hunting count kept through a receive reset (row R002 of
       ``tests/cases/reported_faults.tsv``)
     - Retrain request check of ``rx_reset_request`` (15 of 76 frames
       without the request)
   * - A copy of ``tests/cases/reported_faults.tsv`` whose R002 row names
       ``rx_reset`` instead
     - The planted-fault runner's scenario match (R002 not caught, exit 1)

``tests/cases/reported_faults.tsv`` holds one-line faults reported against
the design, each with the check that must catch it, and ``make mutants``
runs its active rows after the drawn table. A row that names a scenario
counts as caught only when that scenario fails. Row R001 skips the second
reset round of ``kp_cdc_fifo``. It changes only when the SRAM crossing
reopens after an SRAM reset, which the interface specification leaves free,
so no check can fail on it, and it is kept as ``timing-only`` and not run.
The port traces that show this are in ``runs/reported-faults.md``.

The stand-in was kept under ``build/`` and is not part of the repository, so
only the plusarg cases can be repeated from a checkout. The counter, flag and
``STATUS`` checks failed on real faults of the RTL. The SRAM read and write
collision check and the result mask check have not been seen to fail.

Status
------

Release 2.1 is commit bb00ea7. Its two release runs (``runs/release-2.1.md``)
ran every step of this plan that ``make release`` holds, each grade at its
own engine clock, and every one passed:

.. list-table::
   :header-rows: 1

   * - Target
     - Grade 7, 72 MHz
     - Grade 8, 90 MHz
   * - ``make sim``
     - 48 of 48
     - 48 of 48
   * - ``make sim-long``
     - 48 of 48, 224,749 keys sent while the frames showed lock
     - 48 of 48, 223,903 keys
   * - ``make sim-icarus``
     - 3 of 3, no unknown control output after reset
     - 3 of 3
   * - ``make sim-rate``
     - 7 of 7 streams of 1,000,000 keys
     - 7 of 7 streams
   * - ``make coverage``
     - 1,948 of 1,982 lines (98.3%)
     - 1,940 of 1,982 lines (97.9%)
   * - ``make sim-netlist``
     - 3 of 3 on the grade 7 netlist
     - 3 of 3 on the grade 8 netlist
   * - ``make mutants``
     - 3 of 3 active rows caught
     - 3 of 3

``tests/cases/known_misses.txt`` lists no scenario. The unit benches and the
Murphi models are not part of ``make release``. The SRAM port bench (121 of
121) and the host port bench (202 of 202) ran on the release RTL. The link,
scheduler, scrub sweep and engine benches and ``make model`` read no file
that release 2.1 changed, and their release 2.0 results stand (links 9 of 9,
scheduler 31 of 31, scrub sweep 5 of 5, engine 57 of 57 at 3 and 2 cycles
per stage, ``make model`` 25 of 25, commit 7d8955c).

Each scenario written for release 2.1 was first run on the release 2.0 RTL
(commit a6afa53) with ``TB_ARGS=+faults_only``, where it failed for the fault
that it targets. Both pass on the release 2.1 commit at both engine clocks.

.. list-table::
   :header-rows: 1

   * - Scenario
     - 90 MHz, release 2.0 RTL
     - 72 MHz, release 2.0 RTL
   * - ``sram_close_take``
     - Fail, tag ``4d2`` answered twice, the next fence did not complete and
       ``TW_APPLIED`` grew by 0 for it
     - Fail, the same
   * - ``paused_write_reset``
     - Fail, ``SCRUB_SRAM_WORDS`` read ``00001234`` after the pauses at
       clocks 12 and 13
     - Fail, the same

Each scenario written for the grade 7 release was first run on the release
1.0 RTL (commit cdd7e29), where it failed for the fault that it targets,
except ``sram_exhaust`` at 90 MHz. All four pass on the release 2.1 commit at
both engine clocks.

.. list-table::
   :header-rows: 1

   * - Scenario
     - 90 MHz, release 1.0 RTL
     - 72 MHz, release 1.0 RTL
   * - ``sram_exhaust``
     - Pass, lane 0 took 14 of its 16 SRAM slots
     - Fail, 16 of 16 slots taken and 2 answers with status 3
   * - ``engine_reset_relock``
     - Fail, 6 of 6 frames in the reset showed lock, 18 keys sent after
       the lock frame were held
     - Fail, 6 of 6 frames showed lock, 18 keys held
   * - ``clock_return_relock``
     - Fail, 6 keys sent after the lock frame were held, and the last key
       sent before the clock stopped was answered 3.69 µs after its last
       bit, 0.68 µs after the clock returned
     - Fail, 5 keys held
   * - ``crc_error_relock``
     - Fail, lock shown 204 ns after the bad words while the frames' epoch
       still stepped, 4 keys held
     - Fail, 9 keys held

Fault injection
---------------

The direct table and the stages are inferred block RAMs with no model of
their own, so the bench flips bits in the RTL arrays through the hierarchy
(``dut.engine.direct.g_block[b].memory`` and the even and odd banks of
``dut.engine.g_stage[s].stage``). A change of those names breaks the
deposit, which the scenario reports. SRAM faults are flipped in the SRAM
model.

The bench finds the requests that meet a fault with its own walk over the
table images, which ``table_walk`` checks against the model first. Only
entries that no request reads as the neighbour of a pointer are spoiled, and
the bench takes one that four or fewer requests read. The sparse reference
tables of ``make sim-long`` read every direct entry 32 times or more, so
there the bench takes the entry with the fewest readers. The parity
scenarios send two of the readers at most, because the error queue holds two
events of a source without a loss, so each event count is exact.

The scrubber reads every SRAM word below ``SCRUB_SRAM_WORDS``. Words that
the table never wrote are set to zero in the SRAM model before the scrub,
which is a valid code word. A real SRAM powers up with random contents.

Rate runs
---------

``make sim-rate`` runs the top-level testbench once per stream and engine
clock, two or more at a time (``RATE_JOBS``, 4 by default). Each run loads the tables through the host port, sends 1,000,000 keys
(``RATE_KEYS``) from a request pool that it cycles through, and checks every
answer against the model. The key clock runs 100 ppm fast and the reference
oscillator 100 ppm slow. The pools and the storm are drawn into
``build/rate/`` by ``tb/tb_rate_keys.py`` and ``model/gen/kpgen.py``.

.. list-table::
   :header-rows: 1

   * - Stream
     - Pool
     - Keys and target
   * - ``v4``
     - 131,072 IPv4 keys, mostly inside routes
     - Back to back, 120 million keys per second
   * - ``v6_tail``
     - 65,536 IPv6 keys under the 32 tail owners of ``rate_tails``, so every
       lookup reads the SRAM
     - Five keys in every 12 words, 50 million keys per second
   * - ``mixed``
     - 98,304 keys, IPv4, IPv6 and 15% SRAM tails
     - Back to back, 120 million slots per second
   * - ``collide``
     - 24,576 keys sent as IPv6, IPv4, IPv4. The IPv4 keys share one
       direct-table block group and end on one stage and one bank (a quarter
       of them repeat one key), the IPv6 keys read SRAM addresses that share
       their low four bits, and every IPv6 second pass meets new keys
     - Back to back, 120 million slots per second
   * - ``storm``
     - As ``mixed`` with 65,536 keys, and 2,500 updates from the update
       planner (about 22,000 table commands) written 1 ms into the stream
     - Back to back, 120 million slots per second
   * - ``exhaust``
     - 65,536 keys in runs of 96 IPv4 keys and 64 SRAM tail keys. At 72 MHz
       the second passes of each tail run take lanes from the IPv4 run
       behind it and build a receive backlog, so the next tail run leaves
       the FIFO two first passes a cycle and both lanes ask for tails in
       every cycle
     - Back to back, 120 million slots per second, no status 3 and an empty
       error log
   * - ``storm1``
     - 65,536 IPv6 keys, and 20,000 next-hop changes of IPv6 routes written
       1 ms into the stream. ``tb/tb_rate_keys.py`` keeps only changes that
       the model plans as one stage write that carries its own publish
     - Back to back, 120 million slots per second, and every ``TW_SPACE``
       read shows room for the next burst of 16 changes

``make sim-rate`` runs every stream at each engine clock of ``RATE_CLOCKS``,
with one bench build per clock in ``build/rate/eng<MHz>/``. On its own the
target runs both engine clocks, 72 and 90 MHz. A release runs its rate runs
at its own grade's engine clock only, because ``make release`` sets
``RATE_CLOCKS`` to that clock (90 MHz for ``GRADE=8``, 72 MHz for
``GRADE=7``). The 90 MHz bench takes the grade 8 pipeline and every other
clock the grade 7 one, as in ``make sim``. A run takes 12 to 17 minutes of one core, 6 of
them for the table load, so the 14 runs of the standalone target take about
an hour with the default of four at a time. Reduce ``RATE_JOBS`` on a shared
machine.

A run fails when its rate falls below the target, when any answer is wrong,
dropped or late, or when a key waits for a busy tag. The rate is taken from
the first word of the first key to the first word of the last. Each run
prints the highest fill of every queue against its depth (taken through
hierarchical references), the longest time a training request was held, and
for the storm the commands applied per second and the time the host spent on
``TW_SPACE`` reads that returned zero. The model plans a next-hop change as
one publishing write in place, so in ``storm1`` the host sends bursts of 16
such changes and after each burst stays idle for as long as the burst took,
the time that a chunk write ahead of each publish would take. The publishes
then come at 1.5625 million per second, the rate of changes of one chunk
write and its publish at the port's full rate, and a read that shows less
room than a burst fails the run. The scheduler's unit bench runs the same
changes with the chunk write in place of the idle time. A host that sent whatever ``TW_SPACE`` offered would slow
itself to the engine's rate and never read zero. Both storms end with a
fence, after which ``TW_APPLIED`` must equal ``TW_ACCEPTED``. Every stream
also fails on an answer with the table-error status or an entry in the error
log, because the tables carry no fault. The storm writes at the full
``qspi_sck`` clock, paced only by ``TW_SPACE``. While it runs, an answer must
equal the key's answer after one of the updates whose commands have been
written, which the model lists per update (``kpmodel stim --steps``). After
the closing fence only the final table is accepted. ``scripts/rate_summary.py``
lists every stream and fails the target if any stream failed or left no
result.

Not covered
-----------

These are not exercised by the testbench: a held SRAM return (the fence test
with an SRAM read outstanding, because the SRAM timing is fixed at the
pins), the test of two publishes back to back, parity errors in the root
registers and in an entry read as a neighbour, ``ERRLOG_LOST`` saturation,
SRAM errors in check bits and a full SRAM wait queue. CI runs the bench at
90 MHz only, and the grade 7 engine clock runs in ``make sim-72``, the rate
runs and a grade 7 release. The second-publish case (R12) is driven as the
hitless-update test plan describes, but whether a carried default can meet
a later chunk depends on the builder's encoding, and no run has shown that
the mixed answer would be caught. The pin-level timing cannot place a
publish inside one engine cycle of a lookup, so ``TW_APPLIED`` lagging the
key is not checked directly.

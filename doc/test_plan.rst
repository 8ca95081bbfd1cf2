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
     - ``ci_lite_v4`` and ``ci_lite_v6``
     - Every scenario below, 400 requests for each traffic scenario (part of
       ``make ci``)
   * - ``make sim-icarus``
     - Icarus Verilog
     - ``tb_tiny``
     - Board reset, table load and 40 IPv4 requests, with every control
       output checked for unknown values once the design is up
   * - ``make sim-long``
     - Verilator
     - ``sparse_v4`` and ``sparse_v6``, with the few tails of ``tb_tails``
     - Every scenario with 20,000 requests for each traffic scenario
   * - ``make sim-planted``
     - Verilator
     - ``ci_lite_v4`` and ``ci_lite_v6``
     - Table load and IPv4 traffic with one expected answer flipped. The
       target passes only when the scoreboard reports that answer.

Each scenario prints ``PASS`` or ``FAIL`` with its counts, and the run ends
with a line ``N passed, N failed``. A failing run exits non-zero, and
``tb/run_tb.sh`` also fails a run that crashes, times out or ends without
that line. Logs are written to ``build/tb/``.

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
   * - ``+corrupt_in_name_only``
     - Send the corrupted words intact while the scoreboard still expects no
       answer
   * - ``+short``
     - Stop after the IPv4 scenario

Stimulus
--------

``tb/tb_keys.py`` draws keys inside every route of the tables, adds random
keys of both families and the all-zero and all-ones addresses, and the
bank-collision keys of ``ci_bank.keys`` are appended. ``kpmodel stim`` then
writes the table commands, the request words, the expected answers and, with
``tests/cases/tb_root.updates``, the update commands and the answers after
the updates. Tags run from 0 in request order.

The updates in ``tb_root.updates`` only add prefixes of /7 and shorter, the
more specific ones first, so they rewrite the IPv6 root chunk and change the
answer of any key at most once. That keeps every intermediate table equal to
the old or the new one for each key, which is all the scoreboard can check.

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
       and bit offset of 0 to 3 bits, a 512-word training burst after every
       clock start and on the retrain bit of the result frames, idle words
       carrying the result-link retrain request, stalls, corrupted words and
       bursts, clock stop and start
     - Holds a tag back while it is still in use or held after an epoch
       change
   * - ``tb_result_monitor``
     - ASIC result receiver: samples each lane 500 ps after every clock edge,
       finds the word boundary from training words and the frame boundary
       from the CRC (two good frames four words apart)
     - Frame CRC once locked, results filling the slots from result 0
   * - ``tb_qspi_host``
     - Line-card CPU: mode 0, quad command, address, 10 dummy clocks on
       reads, 50 MHz, pull-ups on ``qspi_io``
     - Register values, table command batches checked with
       ``TW_ACCEPTED`` and ``RESET_FLAGS``, fences with ``FENCE_DONE``
   * - ``tb_sram``
     - Pipelined no-turnaround SRAM, 512K x 36, address and controls sampled
       at edge N, write data taken at edge N+2, read data driven after edge
       N+2
     - Write data not fully driven, unknown controls, a write following a
       read in the next cycle
   * - ``tb_scoreboard``
     - Stimulus store and tag table
     - Every answer, the 3 µs limit, missing and stale answers
   * - ``tb_top``
     - 100 MHz reference oscillator with its own offset, board reset, the
       scenario sequence
     - Control outputs known once the design is up, ``irq_n`` never driven
       high (four-state only)

Scoreboard rules
----------------

Every request must be answered exactly once with its expected result. The
answer time is taken at the first bit of the frame that carries it and must
be within 3 µs of the last bit of the key. An answer to a tag that is not in
flight is reported as stale or duplicate.

These exceptions apply:

* A request that the bench corrupted must never be answered.
* A request that was in flight when a frame showed a new key epoch, or a frame
  with the lock bit clear, may be answered with its result or with the
  dropped status (next hop and length zero), or not at all. The tag is held
  unused for 3 µs plus 0.2 µs of transit after the epoch change, and an answer
  after that is an error.
* After an engine or SRAM reset is requested, requests in flight and those
  sent in the next 3 µs get the same allowance.
* While an update set is being written, each answer may come from the old or
  the new table. After the fence behind the updates completes, only the new
  table is accepted.

A traffic scenario without faults must have no dropped and no lost requests.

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
     - R2, R13
   * - ``clock_stop``
     - Key clock stopped for 3.5 µs in traffic, new lane skews, restart with
       a training burst
     - ``STATUS`` shows the clock absent and the link not locked during the
       stop, first answered key within 10 µs of clock return
     - R2, R13
   * - ``rx_reset``
     - ``SOFT_RESET`` bit 3 in traffic, keys sent on without a gap
     - Frames show the link down, first answered key within 10 µs of that,
       ``RESET_FLAGS`` shows bit 3 alone, no stale tag
     - R3
   * - ``engine_reset``
     - ``SOFT_RESET`` bit 1 in mixed traffic while 256 loaded table commands
       are written again, then the batch sent once more with the accepted
       count check
     - SRAM write data driven, ``STATUS`` engine ready, ``RESET_FLAGS`` bit
       1 alone, fence completes, keys after the reset answered
     - R4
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
   * - ``root_change``
     - ``tb_root.updates`` written during full-rate IPv6 traffic
     - Old or new answer during the updates, new answer after the fence
     - R7
   * - ``drifting_clocks``
     - Key clock swept from +100 to -100 ppm and the reference from -100 to
       +100 ppm in 9 steps of 4 µs, mixed full-rate traffic
     - Every answer
     -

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
     - Relock limits of ``burst_relock``, ``clock_stop`` and ``rx_reset``
   * - ``+corrupt_in_name_only``
     - Answer to a corrupted key
   * - A behavioural stand-in for ``kp_top`` that drives SRAM write data one
       cycle late, puts an X on a result lane, or flips one frame CRC bit
     - Undriven SRAM write data (Verilator and Icarus), unknown control
       output (Icarus), result frame CRC
   * - ``tb/run_tb.sh`` on a command that times out, one that prints no
       summary, and one whose summary shows a failure
     - Run wrapper

The stand-in was kept under ``build/`` and is not part of the repository, so
only the plusarg cases can be repeated from a checkout. The counter, flag and
``STATUS`` checks failed on real faults of the RTL. The SRAM read and write
collision check and the result mask check have not been seen to fail.

Status
------

These runs were made against the RTL in the working tree while its units
were still changing, so the same target gave different results from one
build to the next.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make sim``
     - Fails at ``load_tables``. With the lane skews of seed 1 the key link
       never locks, and the receiver asks for training again and again. A
       run that delays lane 0 alone (``+lane0_delay``) locks up to 12 bits
       and never at 13, 14 or 15 bits, which are 3 words of skew with 1 to 3
       bits of offset.
   * - ``make sim TB_ARGS=+skew_limit=2``
     - 13 passed and 1 failed on one build. In ``clock_stop``, ``STATUS``
       still reports the key link locked 3.5 µs after the key clock stopped,
       and the frames show the link down only after the clock returns. On a
       later build every IPv6 lookup after the table load was answered with
       the table error status until ``root_change`` wrote the root register
       again.
   * - ``make sim-long TB_ARGS=+skew_limit=2``
     - 14 passed in 4 min 20 s. The sparse tables load in 38,879 commands
       (13.3 ms simulated).
   * - ``make sim-icarus TB_ARGS=+skew_limit=2``
     - 3 passed, no unknown control output
   * - ``make sim-planted TB_ARGS=+skew_limit=2``
     - The flipped answer of request 3 was reported

``make sim`` takes about 2 minutes, of which the Verilator build is 70
seconds. The longest answer seen was 1.52 µs after the last bit of its key.

Not covered
-----------

These are not exercised by the testbench: a transmit reset alone
(``SOFT_RESET`` bit 4), ``CONTROL`` bit 1, the scrubber and the scrub
write-back race (R6), the second-publish case (R12), ECC and parity error
injection, the error log, ``IRQ_STATUS`` and the interrupt, and the grade 7
engine clock.

Hitless updates
===============

A route change reaches the engine as a stream of table commands through
``TW_PORT``. You write the new chunks into free table space, then make them
visible with one write that has the publish bit set, usually a pointer in the
parent chunk or a root register. The old chunks are released by that publish,
and you may reuse their space once a fence placed after the publish has
completed. A lookup in flight answers from the table before the publish or
from the table after it, never from a mix of the two.

The scheduler (``kp_sched``) applies the commands in the order they were
accepted. SRAM writes leave for the SRAM controller directly. Every on-chip
write (direct table, stage entries and root registers) is issued as a write
slot, which takes both lanes in its issue cycle and travels down the pipeline
in order with the lookups. A lookup issued before the slot reads the old
entry at every stage, and a lookup issued after it reads the new one.

Generations
-----------

The scheduler keeps a one-bit generation, a count of lookups in flight for
each value, and a count of IPv6 lookups whose first pass has not yet left
the last stage (a second pass follows it in the next cycle). Every new
lookup and scrub slot carries the current generation and adds one to its
count. It is subtracted when the lookup leaves the engine, which includes its
second pass, its SRAM read and an answer with the dropped status. A
generation flip therefore divides lookups into those issued before it and
those issued after it, and the count of the other generation tells you when
the older ones have gone.

Each cycle the scheduler fills both lanes in this order: second passes,
then a table write (which takes both lanes), then new keys (two requests of
either family), then a scrub slot. The choice is made from registers only and
is itself registered as the ``issue`` slots. A table write is issued at most
once in every eight cycles, for the reason given under Receive FIFO headroom.

Rules
-----

The engine keeps the following rules. The first five are the
specification's, the next two were added after the model checks below, and
the write spacing follows from the receive FIFO depth.

.. list-table::
   :header-rows: 1

   * - Rule
     - Effect
   * - Order
     - Commands are applied in accepted order. A command waits for every
       command ahead of it, a fence included.
   * - SRAM hold
     - An on-chip write waits until every earlier SRAM write has been
       acknowledged (``sram_writes_idle``). The scheduler ignores
       ``sram_writes_idle`` from the send of an SRAM write until three cycles
       after the port takes it, so the port must lower it within three engine
       cycles of taking a write.
   * - Publish
     - An on-chip publish waits until no IPv6 lookup of the other generation
       is still before the end of its first pass, is issued, and flips the
       generation in its issue cycle. An SRAM publish first flips the
       generation and drains it like a fence, then waits until the other
       generation is empty again, and is sent. A lookup therefore sees at
       most one publish.
   * - Fence
     - A fence waits until the other generation is zero, flips, waits until the
       other generation is zero again and every earlier command is applied
       (no write slot in the pipeline, ``sram_writes_idle`` seen), and then
       increments ``FENCE_DONE``. Lookups and scrub slots issued before the
       fence have then left.
   * - Recirculation first
     - A second pass is issued ahead of a table write and of new keys. It is
       held in one register per lane and issued in its own lane in the next
       cycle, so the recirculation queue is one entry per lane and never
       fills.
   * - Registered eligibility
     - Every decision on the head command (an SRAM send, a write slot or a
       fence step) is taken from registers and acted on in a later cycle. No
       decision is taken while another is pending or while the head is about
       to change, and the write slot decision is cleared in the cycle that
       the slot issues, so a decision is never applied to the next command or
       to the old generation.
   * - SRAM replay
     - The engine side of the SRAM port keeps every SRAM write until it is
       acknowledged. After an SRAM domain reset the unacknowledged writes are
       sent again in their original order before any new request, and
       ``sram_writes_idle`` stays low until they are acknowledged.
   * - Write spacing
     - A write slot is issued only if no write slot was issued in the seven
       cycles before it.
   * - Applied count
     - ``TW_APPLIED`` advances over a command when every command up to it is
       complete (a write slot past the last stage, SRAM writes acknowledged).
       It counts a fence in the same cycle as ``FENCE_DONE`` does. Only the
       board reset clears it, and an engine reset restarts the command count
       from it.

Command cadence
---------------

``kp_sched`` takes table commands through a two-entry buffer and handles the
head command in two steps. In the first cycle the head is judged from
registers only and the decision is registered. In the next cycle the decision
is carried out: the SRAM write is loaded into the port register, the fence
steps, or the write slot waits in ``write_ok`` for two lanes free of second
passes. The head leaves the buffer at the end of the action, or in the cycle
after a write slot issues. A publish flips the generation in the cycle that
its SRAM write is sent or its write slot issues, as before.

The inputs from other units enter the decisions through registers.
``sram_writes_idle`` is registered together with the settle mask, and the
leaving counts are registered before the generation counters. ``cmd_pop`` is
itself a register and is asserted at most every other cycle, so the FIFO is
never popped on an empty flag that is one cycle old. The buffer load enables
depend on ``cmd_pop``, the buffer count and the registered decisions only.
``cmd_empty`` reaches only the pop register and the buffer count, and
``sram_wr_ready`` only ``sram_wr_valid`` and the settle counter.

.. list-table:: Command timing (engine cycles)
   :header-rows: 1

   * - Case
     - Cycles
   * - On-chip write, from the FIFO head to ``issue``
     - 4
   * - SRAM write, from the FIFO head to its transfer to the port
     - 4
   * - SRAM write buffered behind a write slot, from the slot on ``issue``
       to its transfer to the port
     - 3
   * - Consecutive SRAM writes on a ready port
     - 3 apart
   * - Consecutive on-chip writes
     - 8 apart (write spacing)
   * - Fence on an idle engine
     - 4

An SRAM send needs ``sram_wr_valid`` low when it is decided, and the register
is seen low only in the cycle after the port has taken the previous write.
Consecutive SRAM writes are therefore three cycles apart. The slowest stream
is one of on-chip writes at eight cycles each, which is 9 million commands
per second at 72 MHz. That is 2.9 times the 3.125 million commands per
second that the host port can carry, so the cadence never holds the host
back. Publishes are slower, as described under Publish rate.

A decision stays valid in the cycle in which it is acted on, and for as long
as a write slot waits for its lanes, because nothing that it was taken from
can change against it in between:

* The head changes only at the end of an action, and no decision is taken
  while one is pending.
* The generation flips only in an action cycle.
* New lookups and scrub slots are counted in the current generation, so the
  count of the other generation can only fall.
* ``sram_wr_valid`` is set only by this path's own SRAM send.
* ``sram_writes_idle`` falls only when the port takes a write, which is a
  send from this path. An SRAM reset can also lower it, but with no write
  outstanding there is nothing for an on-chip write to wait for.
* The write spacing counter only runs down until a write slot issues.
* The fence phase changes only in a fence action.

The scrubber reads a table word in an idle slot. In the SRAM controller the
read, the correction and the write-back are one sequence. The write-back is
dropped when a host write to that word is issued after the scrub read, because
the host data is newer. The controller decides each grant a cycle ahead, so a
host write to the word that issues while the write-back is pending also
cancels it, and a granted write-back issues only if it is still pending in
its own cycle (Scrub write-back and a late grant).

An SRAM domain reset answers every lookup that waits for the SRAM with the
dropped status, and each one counts as having left its generation. Scrub
sequences in flight are abandoned and also count as left.

Receive FIFO headroom
---------------------

Every key word takes exactly one lane slot over the life of its request (an
IPv4 request one, an IPv6 request its first and second pass), and a write
slot takes both lanes. The issue stage offers two lanes per cycle. The key
link delivers at most 120 million words per second, 1.33 words per cycle at
90 MHz and 1.67 at 72 MHz. The host adds at most 3.125 million writes per
second, and a queue of commands released at once adds one write every eight
cycles, a quarter lane per cycle. The budgets derive the backlog from these
rates.

The write spacing was four cycles. A released queue then asked for 1.67 +
0.5 lanes per cycle at 72 MHz, more than the two lanes, so the backlog grew
for as long as the queue lasted. At eight cycles the demand is 1.92 lanes.

The unit bench feeds IPv6 keys or a mix of both families, returns every
first pass on its lane after a fixed delay, and either keeps on-chip writes
queued without a gap (unlimited supply) or releases 32 queued writes and then
adds one at the host rate (link-rate supply, 5 words per 3 cycles and one
command per 23 cycles at 72 MHz, 4 words and one per 29 cycles at 90 MHz).
It records the longest run of cycles in which words were waiting and none
was taken, the largest backlog and the longest wait of a word, and it fails
when a lane is empty after four words have waited for three cycles. A
link-rate run must stay within the backlog and wait bounds of the budgets
for its clock (80 words and 48 cycles at 72 MHz, 36 words and 32 cycles at
90 MHz).

.. list-table::
   :header-rows: 1

   * - Return delay (cycles)
     - IPv6 share
     - Word supply
     - Longest stall
     - Backlog (words)
     - Longest wait (cycles)
   * - 41
     - 100%
     - unlimited
     - 41
     - 8
     - 44
   * - 41
     - 70%
     - unlimited
     - 6
     - 9
     - 15
   * - 80
     - 100%
     - 72 MHz link rate
     - 0
     - 4
     - 1
   * - 83
     - 50%
     - 72 MHz link rate
     - 1
     - 10
     - 5
   * - 42
     - 100% and 0% in turns of 44 cycles
     - 72 MHz link rate
     - 17
     - 39
     - 22
   * - 42
     - 100% and 0% in turns of 90 cycles
     - 72 MHz link rate
     - 12
     - 45
     - 26
   * - 42
     - 100% for 48 cycles, 0% for 24
     - 72 MHz link rate
     - 19
     - 41
     - 23
   * - 42
     - 100% for 80 cycles, 0% for 8
     - 72 MHz link rate
     - 4
     - 24
     - 13
   * - 42
     - 100% and 0% in turns of 44 cycles
     - 90 MHz link rate
     - 3
     - 16
     - 11
   * - 42
     - 100% and 0% in turns of 90 cycles
     - 90 MHz link rate
     - 1
     - 13
     - 9

The figures are from Icarus Verilog, 3,000 cycles each. The backlog is that
of the bench's FIFO model, which holds up to 256 words. With unlimited supply
the engine is overloaded, and two IPv6 first passes per cycle come back as a
run of second passes on both lanes. Such a run is never longer than the run
of first passes that caused it, and that run ends when its own second passes
return, so a stall lasts at most one pass time. The bench checks that bound.
When the parser is limited to two words a cycle, as it was, the 48 and 24
cycle turns grow the backlog past 256 words.

Key epoch and counters
----------------------

The key epoch is a 4-bit count held in ``kp_sched``. Only ``board_rst``
clears it, so it survives an engine reset, and every lookup and scrub slot
carries the value current at its issue. It advances by one in any cycle with
one or more of these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Seen as
   * - A word rejected by its CRC
     - A reject marker (type ``00``) taken from the receive FIFO
   * - Start of a receive FIFO flush (lock or key clock lost, receive or
       engine reset)
     - An ``rx_flush`` pulse
   * - End of a flush (lock regained, reset ended)
     - The next ``rx_flush`` pulse
   * - Transmit domain reset
     - A ``tx_reset_seen`` pulse from result assembly
   * - End of an engine reset
     - ``eng_rst`` falling

Events are ignored while ``eng_rst`` is asserted, because the step at the
end of the reset covers every lookup that the reset cleared. The receive
FIFO ends its own reset with an ``rx_flush`` pulse after every engine reset,
so an engine reset normally advances the epoch by two. After a board reset
it counts from 0 every event of this table as it occurs, the end of the
transmit reset and the first lock of the link included.

The scheduler adds these ports for the epoch and its counters:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``board_rst``
     - in
     - 1
     - Board reset, synchronous to ``eng_clk``. Clears the key epoch and the
       flush phase.
   * - ``tx_reset_seen``
     - in
     - 1
     - One ``eng_clk`` pulse from result assembly after a transmit reset
   * - ``crc_errors``
     - out
     - 32
     - Reject markers taken from the receive FIFO
   * - ``lock_losses``
     - out
     - 32
     - Receive FIFO flushes, counted at their start

Both counters wrap and clear on an engine reset, like ``keys_v4`` and
``keys_v6``. Two reject markers taken in one cycle count two.

``rx_flush`` looks the same at the start and at the end of a flush, so
``lock_losses`` counts every second pulse. A phase bit, which only the board
reset clears, records whether a flush is open, and a pulse is counted when
none is. An engine reset sets the bit, so the single pulse with which the
receive FIFO ends its reset is not counted. Note that the count includes
receive resets and overflow flushes as well as losses of lock and of the key
clock.

Host sequence
-------------

For each change, send these commands in one stream:

#. Write the new chunks and tails into free space, SRAM words first if the
   change has any.
#. Write the pointer or root register that makes the change visible, with the
   publish bit set.
#. Send a fence if the change released space that you intend to reuse.
#. Write into the released space only after the fence.

Commands behind a fence wait for it, so you can queue the reuse writes
directly after the fence without reading ``FENCE_DONE`` first. The messages
model checks this order.

Model checks
------------

The protocol is checked by two Murphi models in ``formal/``. Run ``make
model`` (outside CI) to build them with rumur and run them, together with the
planted protocol bugs that each must catch. Every run must finish within
5 minutes.

Both models use the smallest table in which the rules can be broken: a
default leaf held in root register 1 and read in the first pass, a pointer
entry read in the second pass, and two SRAM words that the pointer selects.
Both models follow the publish rule given under Publish rule. The pipeline model
follows the engine cycle by cycle. The messages model covers the SRAM
domain, the scrub sequence and the SRAM reset, which the pipeline model
leaves out.

.. list-table::
   :header-rows: 1

   * - Model
     - Contents
   * - Messages (``update_messages.m``)
     - Host script through a two-entry command queue, the update engine with
       generations, pass counts, the fence and the SRAM publish drain, two
       IPv6 lookups whose first pass ends one step before their second pass
       reads, one scrubber, the request and return FIFOs between the
       engine and SRAM domains, the SRAM controller with its grant decided
       one cycle ahead and the scrub sequence, and one SRAM domain reset at
       any time. A return that its receiver does not expect is an error.
   * - Pipeline (``update_pipeline.m``)
     - One rule per engine cycle, following the registers of ``kp_sched`` and
       ``kp_sched_update``: the command FIFO pop and the two-entry buffer,
       the decisions taken from registers and acted on in the next cycle, the
       write spacing, the SRAM idle flag behind its mask, the generation with
       its in-flight and pass counts and their registered inputs, the marks
       of write slots in flight, the slot picker with the recirculation
       registers, and two lanes through a four-stage pipeline. The root
       default is read and written in the first stage and the pointer entry
       in the second. A second pass can be shown on ``recirc`` 0 to 2 cycles
       after its first pass on ``lane_end`` (``RECIRC_DELAY``). Tail reads
       and SRAM writes meet in one queue in engine order.

In the messages model each step of each party is one rule, and the rules
interleave in any order. In each of its cycles the SRAM controller carries
out the access granted in the previous cycle and grants the next one from
the state before that access, so a scrub return that lands between two
cycles is seen one grant late. A pending write-back is granted ahead of the
request FIFO. Every scrub read is taken to find a correctable error. A
lookup leaves the pass count when its first pass ends, and no on-chip write
is applied until its second pass has read the pointer, because a write slot
needs both lanes free of second passes. The host script is:

#. Publish a new root default.
#. Write a new tail into the free SRAM word 1.
#. Publish a pointer to word 1, which releases word 0.
#. Send a fence.
#. Rewrite word 0.
#. Publish a pointer to word 0, which releases word 1.
#. Publish new data in word 0 with an SRAM publish.

In the pipeline model, every cycle the host may write its next command, the
parser offers up to two keys (IPv4, IPv6 with a tail read, or IPv6 that
answers after its first pass), the SRAM port takes an offered write or not,
and the SRAM controller serves the head of its queue or not. A tail read
waits any number of cycles before it joins the SRAM queue, which stands for
the stages after the pointer entry. The host script is:

#. Write a new tail into the free SRAM word 1.
#. Publish a new root default.
#. Publish a pointer to word 1, which releases word 0.
#. Send a fence.
#. Rewrite word 0.
#. Publish a pointer to word 0, which releases word 1.
#. Publish another root default.
#. Publish new data in word 0 with an SRAM publish.

The SRAM publish has two on-chip publishes between it and the fence. A
lookup issued before step 6 can read the pointer to word 0 in its second
pass and still wait for its tail when the SRAM publish flips the generation,
two flips after its own. Only the second wait of the SRAM publish holds the
new data back from that lookup.

Every table value in the pipeline model carries the number of the command
that wrote it. The model replays the script to find the table versions in
which each value is visible, and each lookup keeps the range of versions
that agree with what it has read so far. The messages model lists its five
table versions directly, and an answer must match one version between the
lookup's issue and its answer.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - The SRAM word that a tail read finds belongs to a table version in
       which the pointer that the lookup followed selects that word.
   * - Data
     - The default carried from the first pass and the pointer entry read in
       the second pass belong to one table version, and the tail to that
       version as well. In the messages model every tail read must also find
       the last host write to its word, never a scrub write-back of older
       data.
   * - Order
     - SRAM writes land in command order, and an on-chip write lands only
       after every earlier SRAM write. The messages model also checks that
       every acknowledge matches an outstanding SRAM write.
   * - Applied
     - In the pipeline model, a fence completes only with no write slot in
       the pipeline, no SRAM write offered or queued, and every earlier SRAM
       write served.
   * - Counts
     - The in-flight count of each generation equals the lookups and scrub
       sequences of that generation in flight plus those in the registered
       leaving count. In the messages model the pass count also equals the
       IPv6 lookups of that generation before the end of their first pass.
       No count may fall below zero.
   * - Pipeline
     - A write slot never shares a cycle with a lookup and never takes the
       lane of a second pass.
   * - Deadlock
     - From every reachable state a command can complete or the script has
       finished, so the script always completes (rumur ``liveness``).

The deadlock check is reachability from every state. It does not assume that
key traffic ever stops or keeps going, so it does not show that a publish
completes under unbroken traffic. That follows from new lookups taking the
new generation, which the models do not prove.

The on-chip publish wait is one function in each model
(``publish_may_issue``). In the pipeline model it compares the pass count of
the other generation with its registered ends, as ``kp_sched_update`` does.
The messages model has no registers, so its count falls in the step in
which the first pass ends and the wait is for a count of zero. If you change
the wait in ``kp_sched_update``, change that function in both models and run
``make model``. Keep its planted cases, so that planted bug 1 still removes
the whole wait and planted bugs 9 and 10 still decide early.

Pipeline model sizes
~~~~~~~~~~~~~~~~~~~~

rumur proves liveness at under 2,000 states per second once the search is
over, which would take hours at the full size. The pipeline model therefore
runs in four configurations of the same file:

.. list-table::
   :header-rows: 1

   * - Run
     - Lookups in flight
     - Keys
     - Host
     - Checks
   * - Full
     - 3
     - IPv4 and both IPv6 kinds
     - One command at any cycle
     - All but deadlock
   * - Deadlock
     - 3
     - Both IPv6 kinds
     - Whole script written at the start
     - All
   * - Skew of one cycle
     - 3
     - Both IPv6 kinds
     - Whole script written at the start
     - All, ``RECIRC_DELAY`` 1
   * - Planted bugs
     - 2
     - Both IPv6 kinds
     - Whole script written at the start
     - All

IPv4 keys only take lane slots and in-flight counts, which an IPv6 key that
answers after its first pass also does.

Scrub write-back and a late grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the SRAM controller decides its grants a cycle ahead, a corrected scrub
return can make the write-back of word X pending after the grant for the
next cycle has gone to a host write to X. The messages model finds two ways
in which the write-back then restores the old word, with valid ECC, after
the host write:

* The write-back stays pending through the host write and issues after it
  (planted bug 7).
* The host write clears the pending flag, but the grant for the following
  cycle was decided from the flag before it cleared, and the write-back
  issues on that grant (planted bug 8).

The controller must therefore cancel a pending write-back of X when a host
write to X issues, and a granted write-back must issue only if it is still
pending in its own cycle. With both, the model finds no stale word. The
counterexample gives the following case for the SRAM port unit bench, in
``sram_clk`` cycles, with old data A held in X with a single-bit error and
new host data D:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stimulus and controller
     - Expected
   * - Before n
     - The scrubber reads X. The host write of D to X reaches the head of
       the write queue.
     -
   * - n
     - The scrub return is corrected and makes the write-back pending. The
       grant for n + 1, decided from the registers of cycle n, goes to the
       host write.
     -
   * - n + 1
     - The host write of D to X issues. The grant for n + 2 can name the
       write-back, because the pending flag was still set when it was
       decided.
     - The write-back is no longer pending at the end of the cycle.
   * - n + 2
     - The write-back grant is void.
     - No write to X (``sram_we_n`` high or another address).
   * - Later
     - A read of X.
     - Returns D with no ECC event.

Planted bugs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Planted bug
     - Messages
     - Pipeline
   * - Publish without the second-pass wait
     - data error
     - data error (default and chunk)
   * - Pass counted as ended when the first pass leaves the root stage
     - not modelled
     - data error (default and chunk)
   * - SRAM publish sent without the drain
     - not modelled
     - data error (tail)
   * - SRAM publish sent without its second wait
     - not modelled
     - data error (tail)
   * - Decision taken while a generation flip is pending
     - not modelled
     - ownership error
   * - On-chip write not held behind an offered SRAM write
     - not modelled
     - order error
   * - Fence without the drain
     - ownership error
     - ownership error
   * - Table write ahead of a second pass
     - data error
     - pipeline error
   * - Scrub write-back never dropped
     - data error (stale tail)
     - not modelled
   * - Pending write-back not cancelled by a host write
     - data error (stale tail)
     - not modelled
   * - Granted write-back issued after its cancel
     - data error (stale tail)
     - not modelled
   * - No replay after an SRAM reset, counts cleared
     - ownership error
     - not modelled
   * - SRAM reset keeps the acknowledge count, no replay
     - deadlock
     - not modelled
   * - Publish decided with one pass still counted
     - not modelled
     - data error (default and chunk)
   * - Pass counted as ended again when its second pass issues
     - not modelled
     - count below zero
   * - Fence finished before every earlier command is applied
     - not modelled
     - applied error
   * - Second pass shown on ``recirc`` two cycles after ``lane_end``
     - not modelled
     - data error (default and chunk)
   * - Publish decided from the unregistered ends, second pass one cycle
       late on ``recirc``
     - not modelled
     - data error (default and chunk)

The publish decision has one cycle of margin. Deciding in the cycle in
which the last first pass is on ``lane_end`` (planted bug 10, from the ends
before their register) is not caught when ``recirc`` and ``lane_end`` show
the pass in the same cycle. The write slot then waits in ``write_ok`` for one
cycle, because the second pass takes its lane, and issues behind it. The
same margin absorbs a second pass that is shown on ``recirc`` one cycle
late, and the two together fail. A skew of two cycles fails with the
registered ends as well. If the engine ever shows ``recirc`` later than
``lane_end``, keep the registered ends and make the skew at most one cycle.
Planted bug 10 alone is run by hand and is not part of ``make model``.

The scheduler's unit bench plants only the whole drain of an SRAM publish,
not its second wait alone.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Engine and register domain resets, key epochs, the receive flush and
  ``TW_APPLIED``. The pipeline model checks that a fence completes only
  after every earlier command is applied, but not that ``TW_APPLIED`` steps
  with ``FENCE_DONE``. The pipeline model also leaves out SRAM resets and
  scrub slots. A port that never takes an offered write stands for an SRAM
  reset, but tail reads during it are answered rather than dropped.
* The cycles around the closing of the SRAM crossing. The messages model
  answers every waiting lookup in the step of the SRAM reset, so a return
  taken in the cycle in which the crossing closes does not occur in it. The
  top-level scenario ``sram_close_take`` makes that case.
* The SRAM half of the fence's applied wait. In both scripts the on-chip
  publish ahead of the fence already waits for every earlier SRAM write, so
  only the wait for write slots in flight is exercised. The messages model
  applies on-chip writes in one step and leaves the fence's applied wait
  out.
* Skew with ``lane_end`` behind ``recirc``. Only a late ``recirc`` is
  modelled, because a late ``lane_end`` only delays the count.
* IPv4 answers. An IPv4 lookup reads the tables in a single pass, in order
  with the write slots, so it cannot see two versions.
* Table depth. One pointer level stands for the whole walk. The model's pass
  takes 7 cycles from issue to the second pass where the engine's takes
  about 41, and the tail wait stands for the rest of the engine.
* Write spacing. The model spaces write slots 4 cycles apart where the RTL
  spaces them 8, so that a second publish can issue within one pass of the
  model. With the host writing one command at any cycle, the later
  decisions of the 8-cycle spacing are among the schedules that the full
  run checks.
* Publish wait in cycles. The models check which lookups a publish waits
  for, not how long it waits. The publish rate is measured by the unit
  bench.
* Capacity. At most three lookups are in flight. The SRAM queue is deep
  enough for them, so overflow is not checked.
* The SRAM controller's queues and bus. The messages model serves reads and
  writes from one FIFO in engine order, where the controller has a read
  queue and a write queue with order counts, and it leaves out the settle
  cycles after a write and the bus turnaround. Every scrub read finds a
  correctable error.
* Registered counts and lane timing in the messages model. Its counts change
  in the step of each event, and it has IPv6 lookups with a tail read only.
  The one-cycle margin of the publish decision is checked in the pipeline
  model alone.
* ECC, parsing, key order and result assembly.

Publish rule
------------

A write slot travels the pipeline in order with the lookups, so every pass
reads the tables as they stood at its issue. An IPv4 lookup makes one pass
and reads one prefix of the command stream. Between two publishes only free
space is written, so each such prefix is a whole table version. An IPv6 lookup
reads twice, at its first and at its second pass, and its SRAM tail once more
after that.

A publish changes exactly one visible entry, and a walk reads each entry at
most once. A lookup whose reads fall on both sides of one publish therefore
reads either the old or the new value of that entry and the same value of
every other entry in both versions, so its answer belongs to one of them.
Only a lookup that read the entry of one publish before it and the entry of
a later publish after it answers from neither table. For an on-chip publish
the later read is a second pass, so the publish must issue after the second
pass of every IPv6 lookup issued before the previous publish. Older lookups
that wait for the SRAM need no wait, because SRAM reads never see an on-chip
entry and the words they read are not reused before a fence. For an SRAM
publish the later read is the tail read, so it waits until every lookup
issued before the previous publish has left the engine.

The scheduler meets the on-chip rule with the pass count of each generation,
as follows:

#. An IPv6 lookup is added to the pass count of the current generation in
   the cycle that it issues.
#. Its first pass leaves the last stage in some cycle E, where the engine
   shows it on ``lane_end``. If the walk goes on, the engine shows the second
   pass on ``recirc`` in the same cycle E.
#. ``kp_sched`` registers ``recirc`` and issues the second pass in its own
   lane in cycle E + 1. Nothing can hold it back, because a second pass is
   taken ahead of everything else and a write slot needs both lanes free of
   second passes.
#. The scheduler counts the pass as ended in cycle E, registers the end
   (``ended0_q``, ``ended1_q``) in E + 1 and takes it off the count at the end
   of E + 1. A lookup without a second pass ends the same way.
#. A publish is decided in cycle C only if the count of the other generation
   equals its registered ends, so that it reaches zero at the end of C. For
   the lookup above this means C is E + 1 or later. The decision is
   registered in ``write_ok``, so the slot issues in C + 1 or later, after
   the second pass of E + 1.
#. The other generation holds the lookups issued between the two previous
   flips (by a publish, a fence or an SRAM publish). Those issued before the
   older flip were waited for by the later one, so every IPv6 lookup issued
   before the previous flip has issued its second pass when the slot
   issues.
#. While the slot waits for two free lanes the decision stays valid, because
   the count of the other generation can only fall.

The one-bit generation returns to its value after two publishes. The pass
count stays exact because every flip comes after a decision that found the
count of the other generation at zero, so the generation that the flip makes
current starts from zero and counts only lookups issued after the flip. The
in-flight count can hold lookups from several flips back, which the fence
tolerates because it waits for both generations in turn. The SRAM publish
reuses the fence steps for the same reason.

A fence completes only when every command before it is applied, and
``TW_APPLIED`` counts the fence in the same cycle as ``FENCE_DONE``. Both
counters are read from one snapshot, so when ``FENCE_DONE`` shows the fence
that you wrote last, ``TW_APPLIED`` equals the commands accepted. Note that
``FENCE_DONE`` also counts the fences inside a batch. To wait for your own
fence, wait until ``FENCE_DONE`` has advanced by every fence that you have
written since you read it.

Publish rate
~~~~~~~~~~~~

A write slot takes both lanes, so the cycle in which a publish issues (T)
holds no first pass. One pass time later, in T + 44, that cycle comes back
as a cycle without second passes, the only one near that time that is
certain to be free. The last lookup issued before the publish (in T - 1)
leaves the last stage in T + 42, its end is registered in T + 43, the next
publish is decided in T + 43 and it issues in T + 44, in that free cycle.
Under full IPv6 traffic publishes therefore follow each other every 44
cycles, the pass time, while the command queue holds them. The chunk write
of a one-write change issues between two publishes in the free cycle that
the previous chunk write left, and without IPv6 traffic a publish follows
the previous one after the 8-cycle write spacing.

The previous rule counted a pass as ended when its second pass issued
(T + 43), so the count fell in T + 45 and the next publish was decided in
T + 45. That missed the free cycle of T + 44, and the publish waited for
the next cycle in which both lanes happened to be free.

A one-write change is two commands, so the host's 3.125 million commands
per second carry 1.5625 million changes per second, one every 46.1 cycles at
72 MHz and 57.6 cycles at 90 MHz. The unit bench measured the following
under IPv6 traffic at the link rate:

.. list-table::
   :header-rows: 1

   * - Stream
     - Previous rule
     - Current rule
   * - One-command publishes, queue kept full, 72 MHz link rate
     - 53 cycles apart
     - 44 cycles apart
   * - One-write changes, queue kept full, 72 MHz
     - 49 cycles apart
     - 44 cycles apart (1.64 million per second)
   * - One-write changes, queue kept full, 90 MHz
     - 48 cycles apart
     - 44 cycles apart (2.05 million per second)
   * - One-write changes at the host rate, 72 MHz
     - queue full (32 of 32)
     - at most 1 command queued
   * - One-write changes at the host rate, 90 MHz
     - at most 1 command queued
     - at most 1 command queued

One-write changes at the host rate therefore never fill the queue, and
``TW_SPACE`` never reads zero, at either clock. The margin at 72 MHz is
2 cycles a change. A stream of one-command publishes at the host's rate (23
cycles apart at 72 MHz) is still not absorbed under full IPv6 traffic, so
the queue fills and you must wait for ``TW_SPACE`` before each burst.

Test plan
---------

Each counterexample that the models found is a directed test for the
top-level testbench. Every test checks each answer against the old and the
new table with the plain longest-prefix reference.

The scheduler's own bench (``tb/unit/sched``, run with ``make sched-unit``)
checks the parser, the slot order, the publish, fence and SRAM hold rules,
the key epoch and its counters, the write spacing, the command cadence and
the receive FIFO headroom at the ports of ``kp_sched``, in Icarus Verilog and Verilator. It
also plants one bug per rule in a copy of the RTL and must fail on each, on
the check named for it where one is given.

.. list-table::
   :header-rows: 1

   * - Test
     - Scenario
     - Expected
   * - Second publish during a second pass
     - Send an IPv6 key whose route uses the root default. While it is in its
       first pass, queue a publish of root register 1 (new default leaf), an
       SRAM tail write into free space and a stage pointer write with publish
       that points to the new tail.
     - The pointer publish is issued only after the key's second pass. The
       answer equals the route before or after the first publish.
   * - Two publishes back to back
     - Queue two on-chip publish writes with no command between them, the
       first one issued while an IPv6 key is between its passes.
     - The second publish is issued only after the key's second pass, and
       the key answers from the table after the first publish.
   * - Fence with an SRAM read outstanding
     - Hold SRAM returns (a slow SRAM model) while an IPv6 key waits for its
       tail word W. Publish a pointer to a new tail, fence, and rewrite W.
     - ``FENCE_DONE`` increments only after the key has been answered, and the
       key answers from the old tail.
   * - SRAM reset with a queued write
     - Queue an SRAM tail write and reset the SRAM domain alone before the
       write is acknowledged. Then publish a pointer to the tail and send a
       key to it.
     - The publish waits until the replayed write is acknowledged. The key
       answers with the new route.
   * - SRAM reset with an acknowledge in flight
     - Reset the SRAM domain alone after an SRAM write has reached the SRAM
       but before its acknowledge reaches the engine, then publish and fence.
     - The publish and the fence complete. ``TW_APPLIED`` reaches the number
       of commands sent.
   * - Scrub write-back against a host write
     - Inject a single-bit error in SRAM word W and enable the scrubber. Write
       new data to W between the scrub read and its write-back, with the host
       write issued in the cycle after the scrub return among the offsets.
     - W holds the host data afterwards, and a key to W answers with it.
   * - Second passes during a write storm
     - Send IPv6 keys on both lanes while on-chip table writes are queued
       without a gap.
     - Every second pass appears on ``issue`` two cycles after it leaves the
       engine on ``recirc``, in the same lane. Writes are issued only in
       cycles without a second pass.

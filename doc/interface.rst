Interface specification
=======================

The kingpost-lpm image answers longest-prefix-match lookups for the switch
ASIC beside it. The ASIC sends each destination key with a 12-bit tag over the
key link, and the FPGA returns the tag, a next-hop index, the matched prefix
length and a status over the result link. The line-card CPU loads the tables
through the QSPI register port. IPv6 tail arrays sit in an external
synchronous SRAM.

This document gives everything that you can see at the ports and registers.
The table formats are in the memory plan, the way the clocks and resets are
built in the clock and reset plan, and the pins in the pin and bank plan.

Top-level ports
---------------

Every port is listed with its bank and I/O standard. The package pin of each
port is in the pin and bank plan (Pin table) and in
``constraints/kingpost.lpf``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Banks
     - I/O standard
     - Function
   * - ``key_clk``
     - in
     - 1 pair
     - 6
     - LVDS, 100 ohm on-chip termination
     - Forwarded key clock, 240 MHz, both edges carry data
   * - ``key_data[19:0]``
     - in
     - 20 pairs
     - 6, 7
     - LVDS, 100 ohm on-chip termination
     - Key link lanes, 480 Mb/s each
   * - ``res_clk``
     - out
     - 1 pair
     - 3
     - LVDS
     - Forwarded result clock, 240 MHz
   * - ``res_data[13:0]``
     - out
     - 14 pairs
     - 2, 3
     - LVDS
     - Result link lanes, 480 Mb/s each
   * - ``ref_clk``
     - in
     - 1
     - 3
     - LVCMOS25
     - 100 MHz reference oscillator (assumed 100 ppm)
   * - ``rst_n``
     - in
     - 1
     - 3
     - LVCMOS25
     - Board reset, active low, asynchronous. Every domain is in reset while
       it is low
   * - ``sram_clk_o``
     - out
     - 1
     - 0, 1
     - LVCMOS33
     - SRAM clock, 133.33 MHz
   * - ``sram_a[18:0]``
     - out
     - 19
     - 0, 1
     - LVCMOS33
     - SRAM word address
   * - ``sram_dq[35:0]``
     - inout
     - 36
     - 0, 1
     - LVCMOS33
     - SRAM data, 29 data bits and 7 check bits, laid out as in the memory
       plan (SRAM words)
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_adv_n``
     - out
     - 4
     - 0, 1
     - LVCMOS33
     - SRAM chip enable, write enable, output enable, ADV/LD#
   * - ``qspi_sck``
     - in
     - 1
     - 8
     - LVCMOS33
     - Host serial clock, up to 50 MHz
   * - ``qspi_cs_n``
     - in
     - 1
     - 8
     - LVCMOS33
     - Host chip select, active low
   * - ``qspi_io[3:0]``
     - inout
     - 4
     - 8
     - LVCMOS33
     - Host quad data
   * - ``irq_n``
     - out
     - 1
     - 8
     - LVCMOS33
     - Interrupt to the host, active low, open drain, pulled up on the board

Speed grades
------------

One commit is built for both speed grades with ``make release GRADE=8`` and
``make release GRADE=7``. In the RTL the grade sets only the engine clock
(``KP_ENG_MHZ``, which sets the divider of ``pll_eng``), the phase of the SRAM
capture clock and the grade field of ``VERSION`` (``kp_pkg::GRADE``). The
pins, I/O standards, link rates, framing, register map, reset values and every
count given in engine cycles are the same on both grades. ``VERSION`` tells
the two images apart. A figure that this document gives in engine cycles takes
the time below on each grade.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - Engine clock ``eng_clk``
     - 90 MHz (11.11 ns)
     - 72 MHz (13.89 ns)
   * - Engine cycles per stride stage
     - 3
     - 3
   * - One pass of a lookup (42 engine cycles)
     - 467 ns
     - 583 ns
   * - Publish spacing under IPv6 traffic (44 engine cycles)
     - 489 ns
     - 611 ns
   * - Table write slot spacing (8 engine cycles)
     - 88.9 ns
     - 111 ns
   * - Key clock stop seen by the engine (16 engine cycles without a beat)
     - 178 ns
     - 222 ns
   * - SRAM read data capture after the launching ``sram_clk`` edge
     - 252 degrees (5.25 ns)
     - 279 degrees (5.8125 ns)
   * - Worst-case answer latency from the routed clocks
     - 2.40 µs
     - 2.87 µs

The latency figures are the output of ``make latency`` on the committed seed
of each grade in the release 2.1 run (commit bb00ea7,
``runs/release-2.1-grade8/latency.txt`` and
``runs/release-2.1-grade7/latency.txt``), and both are below the 3 µs limit.
The rate and latency budgets (Latency) derive them term by term.

SRAM bus
--------

The SRAM is a pipelined synchronous part with ``sram_adv_n`` held low. Every
SRAM output, and the driver enable of every ``sram_dq`` pad, changes half a
``sram_clk_o`` period after a rising edge of ``sram_clk_o`` and is sampled by
the SRAM at the next rising edge. Write data follows its address by two
edges, and the SRAM drives read data after the second edge that follows the
read. A write never follows a read in the next cycle, so that read data and
write data do not meet on the bus, and at least two cycles separate a write
from the next read. ``sram_ce_n`` is high in every cycle without an access,
and ``sram_oe_n`` is low whenever the SRAM domain is out of reset. Lookup
reads, host writes and the scrubber's reads and write-backs all follow these
rules. The timing budget of these pads is in the rate and latency budgets
(SRAM interface timing).

While the SRAM domain is in reset, ``sram_ce_n``, ``sram_we_n`` and
``sram_oe_n`` are high and ``sram_dq`` is released. A write whose address has
already reached the SRAM still gets its data phase. After the reset the FPGA
calibrates its capture path before any access. It drives the marker
``5A3C96E17`` and then its inverse onto ``sram_dq`` for one cycle each, with
``sram_ce_n`` high, and repeats the pair until it has captured both.

Key link
--------

The key link carries one 80-bit word in every cycle of the 120 MHz word clock.
Lane ``i`` carries word bits ``4i+3`` down to ``4i``, the highest bit first in
time. The forwarded clock is a 240 MHz clock whose rising and falling edges are
both centred on data bits. The receiver captures the lanes in the centred X2
receive mode, and the rate and latency budgets give the window that the far
end and the board must leave it.

Key word
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 79:78
     - Type: ``00`` idle, ``01`` IPv4 request, ``10`` first word of an IPv6
       request, ``11`` second word of an IPv6 request
   * - 77:8
     - Payload, 70 bits
   * - 7:0
     - CRC-8 over bits 79:8

.. list-table:: Payload by type
   :header-rows: 1

   * - Type
     - Payload bits 77:8
   * - Idle
     - Bit 8 is the result-link retrain request. The other bits are sent as
       zero and ignored.
   * - IPv4
     - Tag in 77:66, key in 65:34. Bits 33:8 are sent as zero and ignored.
   * - IPv6 first
     - Tag in 77:66, key bits 127:70 in 65:8
   * - IPv6 second
     - Key bits 69:0 in 77:8

The CRC-8 uses the polynomial x^8 + x^2 + x + 1, an initial value of ``FF``,
no reflection and no final inversion, and takes the bits from the highest
first. The same CRC is used by the result link.

The two words of an IPv6 request are always sent in consecutive word cycles.
The receiver pairs a second word only with the first word accepted directly
before it. An idle word or a rejected word between the two breaks the pair,
while a word that the receiver takes as training is not accepted and does
not. A first word that is not followed directly by its second word, and
a second word without its first, are discarded. Neither is answered or
counted, and the key epoch does not advance for them. A second word that
fails its CRC is rejected like any other word, and the epoch step of the
rejection covers its first word.

Training burst
~~~~~~~~~~~~~~

The far end sends a training burst of 128 words after every start of the key
clock, on every rising edge of the retrain request in the result frames, and
while its own result receiver is unlocked, which means that it has no word
alignment or has hunted for a frame for more than 32 words outside a
training burst. It starts no burst, for any of these causes, during a burst
and for 256 words after it, so one request gives one burst. It must start the
burst that answers a request within 64 words of the end of the result frame
that carries the rising edge. In word ``k`` of the burst every lane carries
``F`` when ``k`` is a multiple of 8 and ``0`` otherwise. The receiver learns
the delay of each lane from the burst, and it locks when every lane lags the
earliest lane by 0 to 15 bit times, which is a skew of 0 to 3 words plus a bit
slip of 0 to 3 bits.

An all-zero word or an all-ones word is never a valid key word, and the
receiver takes one as a training word only where the burst pattern puts it. An
all-ones word opens a burst when the word before it was neither all zero nor
all ones, or when it is the first word after a receive reset. In the burst,
every eighth word from the first must be all ones and every other word all
zero. The burst closes after its 128th word or at the first word that breaks
the pattern, and the next burst can open only after a word of another kind.
With every lane stuck at one, at most one burst opens and its second word
breaks it, and with every lane stuck at zero none opens.

Lock and epoch
~~~~~~~~~~~~~~

The receiver keeps the learned bit slip and skew until the next training
burst. It has three states. ``STATUS`` shows the state, and the result frames
show whether it is locked.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Words accepted
   * - Untrained
     - After a receive reset, which includes a loss of the key clock
     - None
   * - Hunting
     - After a training burst, or when lock is lost
     - None
   * - Locked
     - After 4 consecutive words with a good CRC that are neither all zero
       nor all ones. These 4 words are not accepted.
     - Every word with a good CRC that is neither all zero nor all ones

While the link is locked, a word is rejected when it fails its CRC, and an
all-zero or all-ones word is rejected when it does not follow the burst
pattern. Every rejected word counts in ``CNT_CRC_ERRORS`` and advances the
key epoch. Lock is lost when 4 words are rejected within 1,024 words. A
training burst that arrives while the link is locked ends lock as well, but
it is not counted as a loss. While the link is not locked, no word is
accepted. The receive FIFO leaves its reset a few words after lock returns
and discards the words before that. Those are idle words under the ASIC's
rules below, because the frames show lock only once the FIFO takes keys
(Key-link lock in the frames). The engine stops reading the FIFO when it has
seen no beat of the key clock for 16 engine cycles (see Speed grades), which
is before the stop resets the receive domain, so a word held in the receive
path across the stop never comes out.

The receiver asks for a training burst, through the retrain bit of the result
frames, while it is untrained or after 64 words of hunting. Training words
restart the hunting count, so the request drops when a burst arrives and the
count starts again when the burst ends. An all-zero or all-ones word outside
the pattern counts as a hunting word. A request that no burst answers is held
for 512 words, dropped for 16 words and raised again, so that a far end that
starts bursts on rising edges retries a failed burst.

Lane faults
~~~~~~~~~~~

Each of these faults, while the key clock runs, ends in a loss of lock:

* one lane stuck at 0 or at 1,
* every lane stuck at 0 or every lane stuck at 1,
* one lane inverted.

A stuck or inverted lane changes up to four contiguous bits of a word, which
the CRC always detects, and the words that it turns all zero or all ones
break the burst pattern. The word in which a fault of several lanes begins
can differ in every lane, and the CRC misses about one such change in 256.
The receiver then takes that word as a request under the tag and key that it
shows. It answers it with the dropped status, because the rejected words
behind it advance the key epoch first. A stuck or inverted lane never trains,
so no fault of the lanes can start a new alignment. Keys in flight are
answered with the dropped status or not at all, ``CNT_LOCK_LOSSES`` advances,
and the receiver keeps its bit slip and skew. After the lanes return, the
link locks again within 10 µs without host action, from data words or from
the burst that answers the retrain request, and the tables are untouched.

Note that a lane stuck at the value that idle words carry on it (lane 5 at 0,
for example) leaves idle words intact. Because the ASIC sends only idle words
while the link is unlocked, the link then locks on idle words and loses lock
again on the next keys for as long as the fault lasts. Keys are dropped and
counted but never delivered wrong.

Key epoch
~~~~~~~~~

The key epoch is a 4-bit count in the engine that only the board reset
clears. It advances by one in every engine cycle with one or more of these
events:

* a rejected word,
* the link leaving the locked state (through rejected words, a training
  burst, a receive reset or a loss of the key clock) and its return to lock,
* a receive FIFO overflow, when its flush starts and when it ends,
* a result frame that finds the frame queue full,
* the end of an engine reset, which gives two steps (see Resets), or of a
  transmit reset.

An SRAM reset does not advance it. Every lookup that was issued in an older
epoch is answered with the dropped status. The status is set as the result
enters result assembly, so a result made before a step can leave with its own
status in a frame that already carries the new epoch. The ASIC discards it
under the rules below. A lookup that a reset cleared is
not answered at all, and the epoch change covers it. Every result frame
carries the epoch. The epoch in the frames follows the engine's epoch by at
most one step per frame, so it never jumps. It is never cleared, so after a
board reset the frames step it, one per frame, to the engine's new value.
``KEY_EPOCH`` reads the engine's epoch.

The ASIC keeps these rules, which make every lost key visible.

* It sends only idle words while its result receiver has no frame
  alignment and while the result frames show the key link unlocked.
* When it sees the epoch change, it holds each tag that was sent and not yet
  answered unused for 3 µs plus the result link's transit time, and discards
  any answer to such a tag in that time. Without this rule a late answer to a
  lost key could be applied to a new packet that reuses its tag.
* It retires any tag that is not answered within 3 µs plus transit of being
  sent.
* It discards an answer to a tag that has no key outstanding. Such an answer
  (see Lane faults) can arrive after the ASIC has sent a new key under that
  tag. It is then taken for the new key, which reads as dropped.

Result link
-----------

The result link carries one 56-bit word in every cycle of the 120 MHz transmit
word clock, with the lane order of the key link. The edges of the 240 MHz
forwarded clock ``res_clk`` are aligned with the bit transitions of the lanes,
so the far end places its own sample point, for example a quarter clock period
after each edge. The rate and latency budgets give the window it gets. Four
words make a 224-bit frame, which holds up to five results. The four words of
a frame carry frame bits 223:168, 167:112, 111:56 and 55:0, in that order.

.. list-table:: Result frame
   :header-rows: 1

   * - Bits
     - Field
   * - 223:219
     - Valid mask, bit 219 + ``i`` set when result ``i`` is present
   * - 218
     - Key link locked
   * - 217
     - Retrain request for the key link, also set during a receive reset
   * - 216:213
     - Key epoch
   * - 212:172
     - Result 0
   * - 171:131
     - Result 1
   * - 130:90
     - Result 2
   * - 89:49
     - Result 3
   * - 48:8
     - Result 4
   * - 7:0
     - CRC-8 over bits 223:8

Results fill the slots from result 0 upwards. A frame with an empty mask is an
idle frame. Every bit of a slot whose mask bit is clear is zero.

.. list-table:: Result
   :header-rows: 1

   * - Bits
     - Field
   * - 40:29
     - Tag
   * - 28:27
     - Status
   * - 26:11
     - Next-hop index
   * - 10:3
     - Matched prefix length
   * - 2:0
     - ECMP member, zero in this release

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
     - Next hop and length
   * - 0
     - Match
     - The matched route
   * - 1
     - No route
     - Zero
   * - 2
     - Dropped after a key epoch change, or because the SRAM domain was in
       reset or had not yet sent its writes again
     - Zero
   * - 3
     - Table error (parity, uncorrectable ECC or a malformed entry)
     - Zero

The frame carries 150 million results per second at 120 MHz, 25% above the 120
million keys per second that the key link can carry. The transmitter uses
that spare capacity for training.

Training
~~~~~~~~

A training piece is 8 words that start on a frame boundary: one all-ones word
and seven all-zero words. A training burst is 8 pieces, 64 words, in the
pattern of the key link. No frame word can be all ones, because every frame
word holds a whole prefix-length field and a length is at most 128. A receiver
that holds the frame boundary therefore knows a piece by an all-ones word where
a frame would start, and it skips the 7 words after it. A receiver without
alignment learns the lag of each lane and the frame boundary from the 8 pieces
of one burst, whether they come back to back or with frames between them,
because 8 all-ones words are enough to learn a lane lag of up to 15 bit times
and no frame word can be taken for one.

The burst after the transmit domain leaves reset is sent at once, with its
pieces back to back, because the reset empties the frame queue. Every other
burst is sent piece by piece. A piece starts only at a frame boundary where
the frame queue is empty, and frames go out between pieces whenever results
wait. When the queue stays empty the pieces follow each other with no gap, so
on an idle link the burst is the same 64 words. The transmitter chooses
between a frame and a piece in the third word of each frame slot, from the
state of the frame queue in that word, so a piece holds a waiting frame for
at most one frame slot (4 words) beyond the boundary that the frame would
have taken, and training never holds a result for longer.

The burst after a transmit reset is the exception. Results that reach the
queue during it wait up to 64 words. They belong to keys from before the
reset, which the key epoch step at the end of the reset covers, so they carry
the dropped status (Key epoch).

The transmitter sends a burst for each of these causes:

* a rising edge of the retrain request in key-link idle words, which it reads
  only from idle words that the key receiver accepts while locked,
* a key-link training burst that the key receiver did not ask for, whatever
  the receiver's state, because such a burst means that the far end's result
  receiver is unlocked,
* a write of one to ``CONTROL`` bit 1,
* the key receiver's own retrain request (frame bit 217) held for 256 words,
  not counting the words of a result-link burst, and again after every
  further 257 such words while it stays raised, in case the far end cannot
  read the retrain bit.

The transmitter ignores the first two causes during a burst and for 256
words after its last piece. The other two count at any time, so a
``CONTROL`` write during a burst gives another burst after it. A cause that
arrives in the cycle in which a burst starts is served by that burst.

A key burst counts as asked for when it arrives while the key receiver wants
training (untrained, or hunting for 64 words or more) or within 256 key words
after it last did, and only the first burst after that counts so. A burst
that answers a request therefore starts no result burst, even when lock has
returned on data words before it arrives. The receiver takes a burst as
arrived when it first aligns on it, in the first 30 words of the burst, and
an alignment counts as a new arrival only when there was none in the 160
words before it, so one burst arrives once. The ASIC takes the frame boundary
from the training pieces and checks it with the CRC of every frame.

A far end whose result receiver has lost alignment sends only idle key words,
so its link drains and the pieces of the burst that it asked for then follow
each other. If frames still split the burst, the far end asks again after its
own wait (Key link, Training burst), and the next burst finds the queue
empty. The worst case is worked out in the rate and latency budgets
(Latency).

Key-link lock in the frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Frame bit 218 shows that the receive FIFO takes keys. It is set only while
the key receiver is locked, both sides of the receive FIFO are out of reset
and ready, no overflow flush runs, the engine side sees the key clock beat
and the engine is out of reset, and only in a frame whose epoch equals the
engine's epoch as the transmitter sees it. The
last condition keeps the bit clear while the frames still step towards the
engine's epoch after an engine reset, so a key sent under a set bit is never
covered by a later step of the same reset. The bit
comes from the engine side of the receive FIFO through a synchronizer, so it
reads unlocked through an engine reset alone and between lock and the end of
the FIFO's reset. Every key that the ASIC sends from the first word of a
frame that shows the bit set is taken and answered, unless the FIFO stops
taking keys before the key arrives. Keys that are on their way when the FIFO
stops are discarded, and the key epoch advances for them (Key epoch).
``STATUS`` still shows the key receiver's own state.

Answers
~~~~~~~

The FPGA answers every request that it takes in (an IPv4 word, or an IPv6
first word with its second word directly behind it) exactly once. Answers
leave in no fixed order, because an IPv6 lookup that reads the SRAM takes
longer than one that ends on chip. Every answer must leave within 3 µs of
its key's last bit. The rate and latency budgets (Latency) derive the worst
case from the routed clocks of each grade, with every queue counted.

Each lane has 16 SRAM read slots, and the SRAM port answers up to two tails
per engine cycle. An IPv6 lookup that finds every slot of its lane taken
waits in its lane's queue of 32 entries for the next slot that the lane
frees, in order. The rate and latency budgets (Queues) show that this queue
cannot fill at the specified rates.

A key that a reset clears, or whose result a transmit reset or a full frame
queue discards, is not answered, and the key epoch advances after it. A
lookup that finds its lane's SRAM wait queue full is not answered either,
but the epoch does not advance for it. The SRAM port logs it (Error log,
source 13, kind 3), and the ASIC retires its tag after 3 µs.

Host port
---------

The host port is a QSPI target in mode 0. Every phase uses all four data
lines, and both ends sample on the rising edge of ``qspi_sck``. The host
changes its outputs after the falling edge. The target changes each read
nibble on the rising edge at which the host samples the one before, so a
nibble has a full clock to reach the host. A transfer starts when
``qspi_cs_n`` falls.

.. list-table::
   :header-rows: 1

   * - Phase
     - Clocks
     - Content
   * - Command
     - 2
     - ``02`` write or ``0B`` read
   * - Address
     - 4
     - 16-bit register word address
   * - Dummy (read only)
     - 10
     - Host releases the data lines in the first clock, and the target
       drives them from the ninth
   * - Data
     - 8 per word
     - 32-bit words, highest nibble first

Any other command is ignored until ``qspi_cs_n`` rises, and the target does
not drive the data lines in that transfer. The word address advances after
each data word and wraps from ``FFFF`` to ``0000``, except at ``TW_PORT``,
where every word of a burst goes to the table command stream. A word that is cut short by ``qspi_cs_n`` rising is
discarded, and the next transfer starts afresh. A read of ``ERRLOG_POP`` or
``ERRLOG_LOST`` that is cut short removes or clears nothing. Transfers can
follow each other at the minimum ``qspi_cs_n`` high time below.

A write takes effect within 80 ns of the rising edge of ``qspi_sck`` that
samples its last nibble. A read returns the value that the register holds at
one moment in the 80 ns after the first dummy clock for the first word, and
in the 80 ns after the first data clock of the word before it for every later
word. The target takes every nibble from the host into a flop beside its pad
and works on it one clock later, except the last nibble of a write word, so
the first read request leaves at the first dummy clock.

A register domain reset or a loss of its PLL lock refuses every transfer
that it meets, whether the transfer starts during the reset or the reset
comes in its middle, even while ``qspi_sck`` is paused. The target then
releases the data lines at once, discards the word in progress and ignores
the rest of the transfer until ``qspi_cs_n`` rises. A word or read request
that ends on the very rising edge at which the reset starts may be taken or
discarded. A transfer is taken normally when the register domain is out of
reset at its first rising edge of ``qspi_sck`` and stays so until
``qspi_cs_n`` rises. The sticky
``RESET_FLAGS`` bit 0 and ``TW_ACCEPTED`` let you check, before you publish a
change, that no table write was lost.

Host timing
~~~~~~~~~~~

The target needs the following from the host. They are assumed figures for
the line-card CPU's QSPI controller, and you must check them against its
data sheet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``qspi_sck`` frequency
     - 50 MHz at most
   * - ``qspi_sck`` high time and low time
     - 9 ns at least
   * - ``qspi_cs_n`` falling to the first rising edge of ``qspi_sck``
     - 10 ns at least
   * - Last rising edge of ``qspi_sck`` to ``qspi_cs_n`` rising
     - 10 ns at least
   * - ``qspi_cs_n`` high time
     - 10 ns at least, 16 ns after a read
   * - ``qspi_sck`` level while ``qspi_cs_n`` moves
     - Low
   * - Read data sample point
     - Rising edge of ``qspi_sck``
   * - Read data setup and hold at the host
     - 2.0 ns and 1.0 ns at most
   * - Data lines released on a read
     - Before the rising edge of the ninth dummy clock

The target gives the host the following read timing, measured at the host's
pins from the rising edge of ``qspi_sck``. The figures come from the
committed seed of each grade in the release 2.1 run (commit bb00ea7,
``runs/release-2.1-grade8/pad-check.txt`` and
``runs/release-2.1-grade7/pad-check.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - Next nibble valid, at most
     - 10.436 ns
     - 10.901 ns
   * - Nibble held after the edge at which it is sampled, at least
     - 6.657 ns
     - 6.732 ns
   * - First nibble and output enable, from the ninth dummy clock, at most
     - 11.252 ns
     - 11.775 ns
   * - Lines released after ``qspi_cs_n`` rises, at most
     - 7.021 ns
     - 7.694 ns

At 50 MHz the first two figures leave the host 7.564 ns of setup slack and
5.657 ns of hold slack on grade 8, and 7.099 ns and 5.732 ns on grade 7. The
release comes 8.979 ns (grade 8) and 8.306 ns (grade 7) inside the
``qspi_cs_n`` high time after a read. The flops and the enable LUT at the
pads sit at fixed sites, so only their routes change from one placement to
the next. ``make pad-check`` recomputes the figures on each routed design,
``make pad-check-seeds`` runs the same check on every seed, and both fail
when the target misses a host figure above. The derivation and its assumed
figures are in the QSPI section of the rate and latency budgets.

Registers
---------

Registers are 32 bits wide. Reserved bits read as zero, and writes to them
are ignored. An address that the table does not list reads as zero, and
writes to it or to a read-only register are ignored. Write-only registers
read as zero. Writing one to an RW1C bit clears it, and an event that sets
the bit in the same cycle wins. The last column gives the value that a reset
leaves and the reset that sets it. A board reset resets every domain, and it
is the only reset that clears ``TW_APPLIED`` and ``KEY_EPOCH``. A register
marked live shows the current state of the design and has no reset value of
its own.

The ``CNT_`` counters are 32 bits wide, wrap at 2^32, and reading never
clears them. Every counter shows an event within 1 µs on both grades.
``CNT_CRC_ERRORS`` and ``CNT_LOCK_LOSSES`` are kept in the register domain,
from counts that the receiver passes on while the key clock runs. The other
counters, ``TW_APPLIED``, ``FENCE_DONE`` and ``KEY_EPOCH`` are kept in the
engine domain and read from a snapshot, with two exceptions to that bound.
While the engine domain is in reset, the snapshot keeps its values from
before the reset. For 0.3 µs after a register domain reset ends, a snapshot
value can read zero or a value from before that reset. Every word of a burst
is read at its own moment, so two counters read in one burst can differ by
the events between the two reads.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 46 18

   * - Address
     - Name
     - Access
     - Bits and content
     - After reset
   * - ``000``
     - ``ID``
     - RO
     - 31:0 ``4B504C4D``
     - Constant
   * - ``001``
     - ``VERSION``
     - RO
     - 31:0 ``00080200`` on grade 8 and ``00070200`` on grade 7, with the
       major release 2 in 15:8, the minor release 0 in 7:0 and the speed
       grade in 19:16
     - Constant
   * - ``002``
     - ``CONTROL``
     - RW
     - Bit 0 scrub enable, bit 1 result-link training, bit 2 interrupt
       enable. Writing one to bit 1 requests a result-link burst, and bit 1
       reads as zero. A write sets bits 0 and 2 as well, so write their
       current values with bit 1. Clearing bit 0 stops both scrub sweeps,
       and setting it again starts them from their first entry
     - 0, register reset
   * - ``003``
     - ``STATUS``
     - RO
     - Bits 1:0 key link state (0 untrained, 1 hunting, 2 locked, never 3),
       bit 2 key clock present, bit 3 engine PLL locked, bit 4 SRAM PLL
       locked, bit 5 SRAM domain out of reset (its calibration can still be
       running), bit 6 engine domain out of reset. Bits 1:0 change only
       after the receiver's state has held for two ``reg_clk`` samples, and
       they read 0 within 0.1 µs of the start of a receive reset, also
       while the key clock is stopped
     - Live
   * - ``004``
     - ``RESET_FLAGS``
     - RW1C
     - Sticky. Bit 0 register, bit 1 engine, bit 2 SRAM, bit 3 receive, bit 4
       transmit, each set when that domain leaves reset for any cause. Bit 1
       is also set when an engine reset begins. Bit 8 table command overflow
     - ``001``, register reset
   * - ``005``
     - ``TW_ACCEPTED``
     - RO
     - 31:0 table commands accepted into the command queue
     - 0, register reset
   * - ``006``
     - ``TW_APPLIED``
     - RO
     - 31:0 table commands applied by the engine (see Table commands)
     - 0, board reset only
   * - ``007``
     - ``TW_SPACE``
     - RO
     - 5:0 free entries in the table command queue, 0 to 32. It can read
       low for a few cycles after the engine takes commands, never high
     - Live, 0 while the queue is in reset
   * - ``008``
     - ``FENCE_DONE``
     - RO
     - 31:0 completed fences
     - 0, engine reset
   * - ``009``
     - ``KEY_EPOCH``
     - RO
     - 3:0 the engine's key epoch
     - 0, board reset only
   * - ``00A``
     - ``IRQ_STATUS``
     - RW1C
     - Sticky. Bit 0 an entry entered the error log, bit 1
       ``CNT_LOCK_LOSSES`` advanced, bit 2 a ``RESET_FLAGS`` bit was set, bit
       3 an error event was discarded. ``irq_n`` is low from the
       ``reg_clk`` cycle after ``CONTROL`` bit 2 and any bit here are both
       set
     - ``4``, register reset
   * - ``00B``
     - ``SOFT_RESET``
     - WO
     - Writing one to a bit holds that domain alone in reset for 64 to 72
       ``ref_clk`` cycles, from within 0.2 µs of the write. Bit 0 register,
       bit 1 engine, bit 2 SRAM, bit 3 receive, bit 4 transmit. A write
       during that domain's soft reset starts the count again
     -
   * - ``00C``
     - ``SCRUB_SRAM_WORDS``
     - RW
     - 19:0. The scrubber covers SRAM words 0 to this value minus 1. A
       written word above 524288, reserved bits included, is stored and read
       back as 524288, and a new value applies to the pass in progress. At 0 the scrubber reads no SRAM word
       and a pass counts once the on-chip sweep completes. Set it to the
       number of SRAM words your table builder uses
     - 0, register reset
   * - ``010``
     - ``CNT_KEYS_V4``
     - RO
     - IPv4 requests taken in by the engine
     - 0, engine reset
   * - ``011``
     - ``CNT_KEYS_V6``
     - RO
     - IPv6 requests taken in by the engine, both words present
     - 0, engine reset
   * - ``012``
     - ``CNT_RESULTS``
     - RO
     - Results made by the engine, counted as they enter result assembly. A
       result that a transmit reset or a full frame queue then discards is
       counted but never sent
     - 0, engine reset
   * - ``013``
     - ``CNT_DROPPED``
     - RO
     - Results made with the dropped status, counted like ``CNT_RESULTS``
     - 0, engine reset
   * - ``014``
     - ``CNT_CRC_ERRORS``
     - RO
     - Key words rejected while locked (a CRC failure, or a training-like word
       that breaks the burst pattern)
     - 0, register reset
   * - ``015``
     - ``CNT_LOCK_LOSSES``
     - RO
     - Losses of key word lock through rejected words or a receive reset. A
       loss of the key clock counts when the clock returns, and a training
       burst does not count
     - 0, register reset
   * - ``016``
     - ``CNT_PARITY``
     - RO
     - Table parity errors found by lookups or by the scrubber. A pass of a
       lookup reports at most one, the first that it meets
     - 0, engine reset
   * - ``017``
     - ``CNT_ECC_CORRECTED``
     - RO
     - SRAM single-bit errors corrected, for lookups or the scrubber
     - 0, engine reset
   * - ``018``
     - ``CNT_ECC_FATAL``
     - RO
     - SRAM double-bit errors, for lookups or the scrubber
     - 0, engine reset
   * - ``019``
     - ``CNT_SCRUB_PASSES``
     - RO
     - Scrub passes. A pass counts when the on-chip sweep and the SRAM sweep
       have each completed once since the last count
     - 0, engine reset
   * - ``01A``
     - ``CNT_NO_ROUTE``
     - RO
     - Results made with the no-route status, counted like ``CNT_RESULTS``
     - 0, engine reset
   * - ``020``
     - ``ERRLOG_COUNT``
     - RO
     - 4:0 entries in the error log, 0 to 16
     - 0, register reset
   * - ``021``
     - ``ERRLOG_POP``
     - RO, clear on read
     - Oldest entry, removed by the read. Source in 31:28, kind in 27:24,
       address in 23:0. Reads 0 when the log is empty, and that read removes
       nothing
     - 0, register reset (the log is emptied)
   * - ``022``
     - ``ERRLOG_LOST``
     - RO, clear on read
     - 31:0 error events discarded because the log or its queue was full,
       saturating at ``FFFFFFFF``
     - 0, register reset
   * - ``030``
     - ``CAP_STAGES``
     - RO
     - Number of stride stages (12)
     - Constant
   * - ``031``
     - ``CAP_STAGE_ENTRIES``
     - RO
     - Entries per stage (4096)
     - Constant
   * - ``032``
     - ``CAP_DIRECT_ENTRIES``
     - RO
     - Direct table entries (65536)
     - Constant
   * - ``033``
     - ``CAP_SRAM_WORDS``
     - RO
     - SRAM words (524288)
     - Constant
   * - ``034``
     - ``CAP_TW_QUEUE``
     - RO
     - Table command queue depth (32)
     - Constant
   * - ``100``
     - ``TW_PORT``
     - WO
     - Table command stream, two words per command
     -

The bits of ``IRQ_STATUS`` are set by events, whether or not ``CONTROL`` bit
2 is set, which gates only ``irq_n``. Clearing a bit leaves its cause alone,
so an error log that still holds entries does not set bit 0 again, and only
a new event does. The register that drives ``irq_n`` starts released at
configuration, before ``reg_clk`` runs, and has no reset of its own. A
register reset clears ``CONTROL`` bit 2, so ``irq_n`` is released from the
second ``reg_clk`` cycle of that reset.

Error log
~~~~~~~~~

An ``ERRLOG_POP`` entry names the memory in its source field, using the
table command targets, and the event in its kind field. The address is the
entry address within that memory, or zero for a lost lookup. Kind 0 is never
used, so an entry never reads as zero. Root register 0 (the IPv6 root
pointer) is address 0 and root register 1 address 1, and a lookup that finds
both bad logs address 0. A lookup that uses the default entry at ``a-1`` of a
pointer and finds a parity error only there logs the address ``a`` of the
pointer.

The engine lanes and the SRAM port can report up to five events in one
engine cycle, and each of them either enters the log or is counted in
``ERRLOG_LOST``. The log holds 16 entries. Events wait in a small queue on
the engine side, two per source, and cross to the register domain at about
one entry per 100 ns. The five sources are the parity check of each lane,
the SRAM read returns and the lost lookups of each lane. The events of one
source enter the log in order, and the order between sources is free. An
event that finds the log full, or its queue place taken, is discarded,
counted in ``ERRLOG_LOST`` and sets ``IRQ_STATUS`` bit 3. It still counts in
``CNT_PARITY``, ``CNT_ECC_CORRECTED`` or ``CNT_ECC_FATAL``. A full log never
holds up the engine. An engine reset keeps queued events. A register domain
reset clears the log and ``ERRLOG_LOST``, events that arrive during it wait
and are logged after it, and discards up to 0.3 µs after it are not counted.
``ERRLOG_LOST`` is cleared by taking off the value that the read returned,
so a discard that happens during the read is kept for the next one.

.. list-table:: Error log entries
   :header-rows: 1

   * - Source
     - Kind
     - Event
   * - 0 direct table, 1 to 12 stage 0 to 11, 14 root register
     - 1
     - Parity error found by a lookup, which is answered with status 3 and
       counted in ``CNT_PARITY``
   * - 0 direct table, 1 to 12 stage 0 to 11, 14 root register
     - 2
     - Parity error found by the scrubber, counted in ``CNT_PARITY``. The
       entry is left as it is, and you rewrite it from your shadow copy
   * - 13 SRAM
     - 1
     - Single-bit error, found by a lookup (answered from the corrected
       data, the word is not rewritten) or by the scrubber (the corrected
       word is written back). Counted in ``CNT_ECC_CORRECTED``
   * - 13 SRAM
     - 2
     - Uncorrectable error, found by a lookup (answered with status 3) or by
       the scrubber (the word is not rewritten). Counted in
       ``CNT_ECC_FATAL``
   * - 13 SRAM
     - 3
     - Lookup lost because its lane's SRAM wait queue was full. The queue
       bound (rate and latency budgets, Queues) rules this out, so the entry
       marks a fault

Table commands
~~~~~~~~~~~~~~

Every write that a lookup can see goes through ``TW_PORT``, root pointers
included. The engine applies commands in the order they were accepted. A
command is two words, and the command is accepted when its second word is.
A command that arrives while the queue is full is discarded and sets
``RESET_FLAGS`` bit 8, so read ``TW_SPACE`` before each burst. A command cut
short by ``qspi_cs_n`` rising is discarded. After a reset of the register or
engine domain, ``TW_PORT`` discards every command until you clear
``RESET_FLAGS`` bits 0 and 1, because commands queued before the reset may
have been lost and a later publish must not expose their entries. A command
discarded this way does not set bit 8. Clear the bits once ``STATUS`` bit 6
reads 1, because bit 1 is set again when an engine reset ends.

``TW_APPLIED`` counts a command once an engine reset can no longer undo it:
an on-chip write when its slot has passed the last stage, an SRAM write when
the SRAM port has acknowledged every write sent so far, and a fence when it
completes, each only after every earlier command. A fence completes only
after every earlier command is counted, and ``TW_APPLIED`` takes the fence in
the same cycle as ``FENCE_DONE`` increments, so a read of ``FENCE_DONE`` that
shows the fence is never followed by a smaller ``TW_APPLIED``. An engine reset drops the
commands that were not yet counted, so after one you read ``TW_APPLIED`` and
send again every command after that count. Treat a batch as delivered only
when ``TW_APPLIED`` has reached it. During a long run of SRAM writes the
count can stay behind until the SRAM port is idle. A register-domain reset
clears ``TW_ACCEPTED`` but not ``TW_APPLIED``, so compare the steps of the
two counts, never their values.

.. list-table:: First word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Target: 0 direct table, 1 to 12 stage 0 to 11, 13 SRAM, 14 root
       register, 15 fence
   * - 27
     - Publish
   * - 26:24
     - Reserved
   * - 23:20
     - Data bits 35:32
   * - 19:0
     - Entry address

The second word carries data bits 31:0. Each target uses the bits below and
ignores the other address and data bits. The SRAM controller adds the check
bits to an SRAM word.

.. list-table:: Bits used by each target
   :header-rows: 1

   * - Target
     - Address bits
     - Data bits
   * - Direct table
     - 15:0
     - 17:0
   * - Stage
     - 11:0
     - 35:0
   * - SRAM
     - 18:0
     - 28:0
   * - Root register
     - 0 (0 the IPv6 root pointer, 1 the IPv6 default leaf)
     - 35:0
   * - Fence
     - None
     - None, and the publish bit is ignored

The engine keeps these rules for commands.

* An on-chip write waits until every earlier SRAM write has been written and
  acknowledged.
* An on-chip write also waits while an SRAM write is offered to the SRAM
  port and for three cycles after the port takes it.
* An on-chip publish waits until every IPv6 lookup that was issued before the
  previous publish has finished its first pass, and it issues in a cycle
  that carries no second pass, so it lands after their second passes
  have issued. An SRAM
  write with the publish bit first waits like a fence, so every lookup issued
  before the previous publish has left when it is sent. A lookup therefore
  never sees more than one publish, which keeps a default carried from an old
  table apart from a chunk of a newer one.
* A fence waits until every lookup and scrub sequence issued before it has
  left the engine, including lookups that are recirculating or waiting for
  the SRAM, and every earlier command has been applied (no write slot in
  the pipeline and no SRAM write unacknowledged), and then increments
  ``FENCE_DONE``. Reuse freed table space only
  after the fence that follows its release has completed.
* An SRAM write is kept on the engine side until it is acknowledged. After an
  SRAM domain reset, every unacknowledged SRAM write is sent again, in its
  original order, before any new SRAM request.
* A write slot issues at most once in eight engine cycles, and only in a
  cycle in which neither lane has a second pass.

Resets
------

The image has five reset domains: register, engine, SRAM, receive and
transmit. A domain is held in reset while ``rst_n`` is low, while its soft
reset from ``SOFT_RESET`` runs, and while its clock is not ready. That means
``pll_reg`` unlocked for the register domain, ``pll_eng`` unlocked for the
engine and transmit domains, ``pll_sram`` unlocked for the SRAM domain, and
the key clock absent for the receive domain. The receive and transmit
domains also wait for their edge clock to be aligned after the key clock
returns or ``pll_eng`` locks. No reset clears a table memory, a root register
or the SRAM, and no port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Domain
     - While it is in reset
     - When the reset ends
   * - Register
     - ``qspi_io`` and ``irq_n`` are released and every transfer is refused.
       The registers, the error log and the command queue are cleared, and
       commands in the queue are lost. Lookups go on
     - A transfer whose first rising edge of ``qspi_sck`` comes after the
       reset is taken. The registers hold their reset values, so the
       scrubber and the interrupt stay off until you write ``CONTROL``, and
       ``TW_PORT`` stays closed until you clear ``RESET_FLAGS`` bit 0.
       ``TW_SPACE`` reads 0 until the command queue has left its reset
   * - Engine
     - Lookups in flight, results that have not reached the transmitter and
       table commands not yet counted in ``TW_APPLIED`` are lost. No key word
       is accepted, the result link sends idle frames, and the SRAM bus is
       idle. ``RESET_FLAGS`` bit 1 is set, so ``TW_PORT`` is closed, and
       ``TW_SPACE`` reads 0
     - The key epoch advances when the reset ends and again when the receive
       FIFO has left its reset, and keys are accepted from then on. Key words
       that arrive before that are discarded, and the second step covers
       them. The engine counters and ``FENCE_DONE`` read 0, ``RESET_FLAGS``
       bit 1 is set again, and both scrub sweeps start from address 0
   * - SRAM
     - The SRAM pins are deselected (see SRAM bus). Lookups that wait for the
       SRAM are answered with the dropped status, and so is every lookup that
       needs the SRAM until the port has sent its writes again. SRAM writes
       are kept on the engine side. ``STATUS`` bit 5 reads 0
     - The FPGA calibrates its capture path, sends again every write that
       was not acknowledged, in order, and then takes new requests.
       ``RESET_FLAGS`` bit 2 is set. The SRAM sweep starts again from word 0
       within the same pass. No counter is cleared and the key epoch does not
       advance
   * - Receive
     - The key lanes are ignored. ``STATUS`` and the result frames show the
       link untrained, with the retrain request raised. If the link was
       locked, the words in the receive FIFO are discarded and the key epoch
       advances
     - The link is untrained until a training burst arrives, and the first
       word after the reset can open one. The key epoch advances again when
       the link locks. ``RESET_FLAGS`` bit 3 is set, and a reset that broke a
       locked link counts in ``CNT_LOCK_LOSSES``
   * - Transmit
     - Every result lane is held low, and ``res_clk`` keeps running unless
       ``pll_eng`` is unlocked or the edge clock is being aligned. A frame
       cut by the reset fails its CRC. Results made meanwhile are discarded
     - The first word is the first word of a training burst, and frames
       follow the burst. The key epoch advances once the result path is
       ready, and ``RESET_FLAGS`` bit 4 is set

A board reset does all of the above and also clears ``KEY_EPOCH`` and
``TW_APPLIED``. ``RESET_FLAGS`` then shows bits 0 to 4 once every domain has
left reset, bit 3 only after the key clock has started.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is fixed
as follows.

Tables and lookups
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Both lanes read one table block
     - Each lane has its own port, so both reads complete in the same cycle.
   * - An on-chip table write and a lookup or scrub read of the same entry
     - The write holds both lanes in its issue cycle and travels down the
       pipeline in order. A pass or scrub slot issued before the write reads
       the old entry, and one issued after it reads the new one. An IPv6
       second pass is issued separately from its first pass, so only a
       publish keeps the two passes of one lookup on one table.
   * - A table write, second passes, new keys and a scrub slot in one cycle
     - Second passes go first, then the write, then new keys, then the scrub
       slot.
   * - Two table commands
     - The engine applies them one at a time, in the order in which they
       were accepted.
   * - A publish and lookups in flight
     - Each lookup answers from the old or the new table. A second publish
       waits as described under Table commands.
   * - A fence and lookups or scrub reads in flight
     - The fence completes only after every one issued before it has left
       the engine, including lookups that recirculate or wait for the SRAM.

SRAM
~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A host SRAM write and a lookup read of the same word
     - The SRAM port keeps the order in which reads and writes reach it. A
       lookup reaches it at the end of its walk, so it reads every SRAM write
       sent before then, which can include a write accepted after the lookup
       was issued.
   * - A scrub write-back and a host SRAM write to the same word
     - The host write wins. The controller drops the write-back when a host
       write to that word is issued after the scrub read, also when the host
       write was granted before the write-back became pending and issues in
       the cycle after the scrub return. A host write issued before the scrub
       read is seen by that read.
   * - A scrub write-back and a lookup read of the same word
     - The order is free, because both give the same corrected data.
   * - An SRAM reset and lookups that need the SRAM
     - Each is answered with the dropped status and counts as having left
       the engine.
   * - An SRAM reset and SRAM writes
     - A write whose address has reached the SRAM completes. The writes not
       yet acknowledged are sent again in order, and on-chip writes behind
       them wait until they are acknowledged.
   * - More IPv6 lookups than free SRAM read slots
     - The lookups wait in their lane's queue in order and take slots as the
       lane frees them (see Answers).
   * - An IPv6 lookup and a full SRAM wait queue
     - The lookup is lost without an answer or an epoch step, and the SRAM
       port logs it (see Answers).
   * - Two SRAM answers in one engine cycle that both carry an ECC event
     - The older leaves in that cycle and the other in the next, so the
       order of the answers holds and one ECC event is reported per
       cycle.

Links
~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two or more results in one engine cycle
     - Lane 0 is placed first, then lane 1, then the SRAM answers, the older
       first. The SRAM answers of each lane leave in the order the lane asked
       for them. The order of results with different tags is otherwise free.
   * - Two keys with the same tag in flight
     - Both are answered, in either order.
   * - A key word and a full receive FIFO
     - The FIFO discards every word in it and every word that arrives until
       it has left its reset, and the key epoch advances when the discard
       starts and when it ends.
   * - A frame and a full frame queue
     - The frame is discarded and the key epoch advances.
   * - A key-link training burst and a locked key link
     - The link returns to hunting and the key epoch advances, but no lock
       loss is counted.
   * - A ``CONTROL`` bit 1 write and a result-link burst
     - A write during a burst gives another burst after it, and one that
       reaches the transmitter in the cycle in which a burst starts is
       served by that burst. A write during a transmit reset is covered by
       the burst that ends the reset.
   * - A far-end retrain edge, or an unasked key burst, and a result-link
       burst or its guard
     - The cause is ignored. A far end whose result receiver stays unlocked
       sends its next key burst after its own guard (Key link, Training
       burst), and that burst counts.

Host port and registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A QSPI transfer and a register domain reset
     - The transfer is refused as described under Host port, and a table
       command whose second word it cuts is discarded.
   * - A table command and the command queue closing for an engine reset
     - The command is discarded. One that arrives in the cycle the queue
       closes also sets ``RESET_FLAGS`` bit 8.
   * - A write that clears ``RESET_FLAGS`` bit 1 while the engine is still
       in reset
     - Bit 1 is set again when the reset ends. A command sent in between
       finds the queue closed, is discarded and sets bit 8, so wait for
       ``TW_SPACE`` to show room.
   * - A counter read and an event that moves the counter
     - The read returns a snapshot, and the event shows in a later read.
   * - A write of one to an RW1C bit and an event that sets the bit
     - The bit stays set.
   * - A read of ``ERRLOG_POP`` and an entry that arrives during it
     - The read returns and removes the oldest entry present when it was
       requested, or returns zero and removes nothing if the log was empty
       then.
   * - Error events of several sources in one engine cycle
     - The events of one source enter the log in order, and the order
       between sources is free.
   * - Error events and a full log
     - Each event that finds the log full, or its queue place taken, is
       discarded and counted in ``ERRLOG_LOST``.
   * - A read of ``ERRLOG_LOST`` and a discard
     - A discard after the value was sampled is kept for the next read.
   * - A ``SOFT_RESET`` write and a soft reset of the same domain
     - The reset count starts again.
   * - A ``SCRUB_SRAM_WORDS`` write and a running SRAM sweep
     - The new value applies to the pass in progress.

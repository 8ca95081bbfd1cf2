Rate and latency budgets
========================

The engine is sized in issue slots. Each of the two lanes issues one slot per
engine cycle. An IPv4 lookup takes one slot, an IPv6 lookup two (its first
pass and its recirculated second pass), a table write to on-chip memory holds
both lanes for one cycle, and scrub reads take idle slots only.

Issue slots
-----------

The key link carries one slot per word, 120 million slots per second at most,
whatever the mix of families. The host port carries at most one table
command per 16 ``qspi_sck`` cycles (two 32-bit words on four lines), so a
write storm at 50 MHz is 3.125 million commands per second, or 6.25 million
slots.

.. list-table::
   :header-rows: 1

   * - Engine clock
     - Slots per second
     - Keys
     - Write storm
     - Load
   * - 90 MHz (grade 8)
     - 180 M
     - 120 M
     - 6.25 M
     - 70.1%
   * - 72 MHz (grade 7 floor)
     - 144 M
     - 120 M
     - 6.25 M
     - 87.7%

SRAM
----

The SRAM runs at 133.33 MHz, and the budget counts 70% of its cycles, 93.3
million accesses per second. An IPv6 lookup reads the SRAM at most once. The
key link can carry 60 million IPv6 requests per second, 10 million above the
specification's IPv6 rate, and a write storm adds 3.125 million writes, so
the demand is at most 63.1 million accesses (68% of the budget, 47% of the
cycles). Scrub reads use the remaining cycles.

Links
-----

An IPv4 request fills one 80-bit key word and an IPv6 request fills two. Each
word has 70 payload bits, so an IPv6 request's tag and key (140 bits) fill its
two words exactly.

A result frame of four 56-bit words holds five 41-bit results, so the result
link carries 150 million results per second at 120 MHz. That is 25% above the
120 million results that the key link can cause, and 19% above the 126
million (120 million plus 5%) that the requirements ask for. A local
transmit clock 100 ppm slow loses 15,000 results per second of that margin.

Latency
-------

Every answer must leave within 3 µs of its key's last bit. The unqueued path
and the queue bounds are listed below. ``Trx``, ``Teng``, ``Tsram`` and ``Ttx``
are the periods of the four clocks, taken from the routed design.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Receive, deskew, CRC, receive FIFO
     - to be filled from the receiver as built
   * - Direct table and twelve stages, per pass
     - to be filled from the engine as built
   * - SRAM request, read, ECC, return
     - to be filled from the SRAM controller as built
   * - Merge, frame FIFO, framing, serializer
     - to be filled from the result path as built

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
   * - 72 MHz (grade 7)
     - 144 M
     - 120 M
     - 6.25 M
     - 87.7%

A one-command publish under IPv6 traffic waits until the IPv6 lookups issued
before the previous publish have made their first pass, and then takes the
cycle after their last second pass, so publishes follow each other every 44
cycles, 2.05 million per second at 90 MHz and 1.64 million at 72 MHz. A
change of one chunk write and its publish at the host's 3.125 million
commands per second needs a publish every 46.1 cycles at 72 MHz and 57.6 at
90 MHz, so the command queue never fills (Hitless updates, Publish rate).

Receive FIFO
------------

Key words go round the four banks of the receive FIFO, so the parser can take
up to four words in a cycle and hand the scheduler two requests of either
family, two IPv6 first passes included. No lane therefore idles while four
words wait. Every key word takes one lane slot over the life of its request
and a write slot takes two. ``r`` is the key rate in words per engine cycle,
``w`` the write rate, ``D`` = 44 cycles the delay from a first pass to its
second pass, and ``g`` = 2 - ``r`` - 2 ``w`` the lanes per cycle left over.

The backlog grows only while second passes of first passes issued before the
FIFO last ran empty take lanes from new keys. If the FIFO last ran empty at
cycle ``s``, its backlog ``T`` cycles later is at most the number of IPv6
first passes issued in the ``T`` cycles from ``s - D``, less ``g T``. Each of
those first passes took two words, either held by the FIFO at ``s - D`` (at
most the bound ``B`` itself) or arrived after it, so there are at most
``(B + r T) / 2`` of them. The growth is largest at ``T = D``, which gives
``B <= B/2 + (r/2 - g) D + δ`` and so ``B = D (3r + 4w - 4) + 2δ``. The slack
``δ`` = 7 words covers rounding: two words for the arrivals, two for a write
slot, and three words that may wait at ``s``, because a lane idles only when
fewer than four wait.

.. list-table::
   :header-rows: 1

   * - Engine clock
     - ``r``
     - Writes
     - ``D (3r + 4w - 4)``
     - Bound ``B``
   * - 90 MHz
     - 1.33
     - host rate (0.035)
     - 6 words
     - 20 words
   * - 90 MHz
     - 1.33
     - released queue (0.125)
     - 22 words
     - 36 words
   * - 72 MHz
     - 1.67
     - host rate (0.043)
     - 52 words
     - 66 words
   * - 72 MHz
     - 1.67
     - released queue (0.125)
     - 66 words
     - 80 words

A command queue can be released at the full write spacing after every publish
or fence wait, so the released-queue rows are the bounds. The write side of
the FIFO also counts the words that the engine side does not yet see (about
3 engine cycles, 5 words at 72 MHz) and the pops that it does not yet see.
The pop count crosses in about 25 ns, up to 3 engine cycles of up to 4 pops
each, so the crossing adds 17 words. The FIFO holds 128 words (four banks of
32), which leaves 31 words of margin at 72 MHz and 75 at 90 MHz. Each bank's head
word waits in an output register outside its 32 words, with one spare
register behind it, so the cycle that these registers add to the crossing
takes no depth. The spare register is filled whenever it is free, which
keeps the late pop of the parser away from the bank's read pointer.

The first design took two words a cycle, so an IPv6 first pass had the cycle
to itself and the other lane idled unless a second pass or a write took it.
With IPv6 and IPv4 in turns of about one pass time each (48 and 24 cycles of
arrivals), a turn of ``N`` IPv6 requests then took ``N`` cycles with one lane
idle, and its second passes took one lane through the IPv4 turn that
followed. The FIFO served 1.5 words per cycle against 1.67 arriving at 72 MHz,
and the backlog had no bound.

SRAM
----

The SRAM runs at 133.33 MHz, and the budget counts 70% of its cycles, 93.3
million accesses per second. An IPv6 lookup reads the SRAM at most once. The
key link can carry 60 million IPv6 requests per second, 10 million above the
specification's IPv6 rate, and a write storm adds 3.125 million writes, so
the demand is at most 63.1 million accesses (68% of the budget, 47% of the
cycles). Scrub reads use the remaining cycles.

Scrub pass
----------

An on-chip pass is 65,536 + 12 x 4,096 + 2 = 114,690 scrub slots. The
scheduler issues at most one scrub slot per engine cycle, in a lane that
keys, second passes and table writes leave free. At full traffic the keys
take 120 million of the issue slots, and a write storm takes another 6.25
million.

.. list-table::
   :header-rows: 1

   * - Engine clock
     - Idle
     - 120 M slots
     - 120 M slots and a write storm
   * - 90 MHz (grade 8)
     - 90 M slots/s, 1.27 ms
     - 60 M slots/s, 1.91 ms
     - 53.75 M slots/s, 2.13 ms
   * - 72 MHz (grade 7)
     - 72 M slots/s, 1.59 ms
     - 24 M slots/s, 4.78 ms
     - 17.75 M slots/s, 6.46 ms

The SRAM sweep keeps one read, correction and write-back sequence open at a
time, so its rate is set by the read latency, not by free cycles. The SRAM
unit bench measures 15.0 SRAM cycles per word at idle and 15.2 with lookups
at the IPv6 rate (the read-data delay of its board model, assumed for the
board). At 133.33 MHz that is 59.0 ms for all 524,288 words at idle and
59.8 ms under traffic, and 19.2 ms for the 168,274 words of the campus
pair. Under full traffic the SRAM sweep is the slower one above about
16,800 SRAM words at 90 MHz and 41,900 at 72 MHz, and then sets the period
of ``CNT_SCRUB_PASSES``.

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

Key link capture
----------------

Each key lane passes a fixed input delay (``DELAYG`` with ``DEL_MODE``
``ECLKBRIDGE_CENTERED``) into an ``IDDRX2F`` clocked by ``rx_eclk``, which is
``key_clk`` through ``ECLKBRIDGECS`` and ``ECLKSYNCB``. This is the generic X2
receive mode with a centred clock (``GDDRX2_RX.ECLK.Centered``) of the
technical note ECP5 and ECP5-5G High-Speed I/O Interface, whose section
External Interface Description defines centred and aligned interfaces. The
delay matches the data path to the insertion delay of the edge clock tree,
and the bridge variant of the setting covers the bridge as well (nextpnr 0.11
sets 29 delay taps for it, against 11 for an edge clock without the bridge).
The setup and hold figures of the centred X2 mode then apply at the pins.

The forwarded clock edge sits half a bit (1.042 ns of the 2.083 ns bit at
480 Mb/s) after each data transition. Every effect below moves a transition
towards the sampling edge, on either side.

The technical note quotes the setup and hold of the mode from the ECP5 and
ECP5-5G Family Data Sheet, section External Switching Characteristics, but
names no speed grade. This budget takes the quoted figure for grade 8, which
is an assumption, and derives the grade 7 figure from the timing database of
the installed Project Trellis (``share/trellis/database/ECP5/timing``, the
cell tables ``speed_8/cells.json`` and ``speed_7/cells.json``), which nextpnr
also times the design with. The table below takes the largest of the three
corner figures of each arc and gives the grade 7 to grade 8 ratio for the
PIO and the I/O logic cells that the edge clocks drive. The database has no
entry for ``ECLKSYNCB``, ``CLKDIVF``, ``ECLKBRIDGECS`` or ``DELAYG``.

.. list-table::
   :header-rows: 1

   * - Cell and arc
     - Grade 8
     - Grade 7
     - Ratio
   * - ``PIO`` LVDS, pad to ``PADDI``
     - 0.437 ns
     - 0.467 ns
     - 1.069
   * - ``PIO`` LVDS, ``PADDO`` to pad
     - 0.959 ns
     - 1.013 ns
     - 1.056
   * - ``IDDRX2F``, ``DI`` setup to ``ECLK``
     - 0.284 ns
     - 0.365 ns
     - 1.285
   * - ``IDDRX2F``, ``DI`` hold after ``ECLK``
     - 0.098 ns
     - 0.055 ns
     - 0.561
   * - ``IDDRX2F``, ``ECLK`` pulse width
     - 1.250 ns
     - 1.524 ns
     - 1.219
   * - ``ODDRX2F``, ``ECLK`` to ``IOLDO``
     - 0.977 ns
     - 1.141 ns
     - 1.168
   * - ``ODDRX2F``, ``ECLK`` pulse width
     - 1.250 ns
     - 1.425 ns
     - 1.140

Each grade 7 device figure of both link budgets is its grade 8 figure times
the largest ratio, 1.285, whether the figure is a setup, a hold or a skew.
The hold ratio below one is not used, because the database gives no reason
why the hold at the pins should shrink on the slower grade.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade 8
     - Grade 7
     - Source
   * - Input setup, centred X2 mode
     - 0.320 ns
     - 0.411 ns
     - Technical note ECP5 and ECP5-5G High-Speed I/O Interface, section
       Receive Centered Interface. Grade 8 assumed, grade 7 assumed
       (scaled by 1.285)
   * - Input hold, centred X2 mode
     - 0.320 ns
     - 0.411 ns
     - Same
   * - Far-end data to clock skew at its pins
     - 0.15 ns
     - 0.15 ns
     - Assumed
   * - Far-end clock duty cycle distortion
     - 0.05 ns
     - 0.05 ns
     - Assumed
   * - Board mismatch between a lane and ``key_clk``
     - 0.10 ns
     - 0.10 ns
     - Assumed
   * - Jitter between a lane and ``key_clk``, half of peak to peak
     - 0.05 ns
     - 0.05 ns
     - Assumed
   * - Residual of the bridge compensation
     - 0.10 ns
     - 0.129 ns
     - Assumed, no published figure (grade 7 scaled by 1.285)
   * - Margin on each side
     - 0.272 ns
     - 0.152 ns
     - Half bit less the rows above

The margin on each side is 1.042 - 0.320 - 0.15 - 0.05 - 0.10 - 0.05 - 0.10
= 0.272 ns on grade 8, and 1.042 - 0.411 - 0.15 - 0.05 - 0.10 - 0.05 -
0.129 = 0.152 ns on grade 7. The capture therefore needs 1.540 ns of the
2.083 ns bit on grade 8 and 1.780 ns on grade 7. The data-sheet figures are
given at the highest rate of the mode and are used unchanged at 480 Mb/s.
Both columns must be replaced by the data-sheet figures of each grade.

Skew between lanes in whole bits does not enter this budget, because the
receiver learns a bit slip and a word delay for each lane (0 to 15 bit times,
see the Interface specification). Only the part of a bit by which a lane's
arrival differs from ``key_clk`` does, and that is the board mismatch above.
nextpnr does not time the path from a pad to its ``IDDRX2F``, so this budget
rests on the arithmetic alone, on both grades.

Result link output
------------------

``res_clk`` and the 14 lanes leave through ``ODDRX2F`` cells on ``tx_eclk``,
and ``res_clk`` sends the pattern 1010. This is the generic X2 transmit mode
with an aligned clock (``GDDRX2_TX.ECLK.Aligned``), which matches the edge
aligned clock that the Interface specification gives the far end. The centred
transmit mode would need a second edge clock on the right banks, shifted by 90
degrees in ``pll_eng``.

.. list-table::
   :header-rows: 1

   * - Item
     - Grade 8
     - Grade 7
     - Source
   * - Data transition after a ``res_clk`` edge, aligned X2 mode (tDIA)
     - 0.160 ns
     - 0.206 ns
     - Technical note ECP5 and ECP5-5G High-Speed I/O Interface, sections
       DDR Clock to Out Constraints for Transmit Interfaces and Transmit
       Aligned Interface, which take it from the data sheet section External
       Switching Characteristics. Grade 8 assumed, grade 7 assumed (scaled
       by 1.285)
   * - Data transition before a ``res_clk`` edge (tDIB)
     - 0.160 ns
     - 0.206 ns
     - Same
   * - Edge clock skew between banks 2 and 3 through the bridge
     - 0.10 ns
     - 0.129 ns
     - Assumed (grade 7 scaled by 1.285)
   * - Board mismatch between a lane and ``res_clk``
     - 0.10 ns
     - 0.10 ns
     - Assumed
   * - Transitions within this time of a ``res_clk`` edge
     - 0.36 ns
     - 0.435 ns
     - Sum of the rows above
   * - Stable part of each bit
     - 1.363 ns
     - 1.213 ns
     - 2.083 ns less twice the row above
   * - Margin on each side of a sample point a quarter clock period
       (1.042 ns) after each edge
     - 0.682 ns
     - 0.607 ns
     - 1.042 ns less the transition row
   * - The same, less half of the ``tx_eclk`` jitter on each side
     - 0.607 ns
     - 0.532 ns
     - 0.075 ns taken from each side

Every transition falls within the transition row of a ``res_clk`` edge at the
far end's pins, so on grade 8 each bit is stable for 2.083 - 2 x 0.36 =
1.363 ns and on grade 7 for 2.083 - 2 x 0.435 = 1.213 ns. A far end that
samples a quarter clock period after each edge has 0.682 ns (grade 8) or
0.607 ns (grade 7) on each side for its own setup, hold and delay tolerance.
The period jitter of ``tx_eclk`` (0.15 ns peak to peak, see Reference clock)
moves ``res_clk`` and the lanes together, but it moves the next transition
against a sample point that the far end places by delay, so the budget takes
half of it from each side, which leaves 0.607 ns on grade 8 and 0.532 ns on
grade 7. The PLL jitter is a data-sheet figure without a speed grade and is
the same on both.

Queues
------

Every queue has a bound that follows from the rates above, so none of them
can overflow at the specified rates.

.. list-table::
   :header-rows: 1

   * - Queue
     - Depth
     - Bound
   * - Receive FIFO (rx_clk to eng_clk)
     - 128 words
     - 36 words at 90 MHz and 80 words at 72 MHz, plus 17 words of crossing
       (see Receive FIFO)
   * - Recirculation
     - 1 per lane
     - A second pass is issued in its own lane two cycles after it returns
   * - Table command queue (reg_clk to eng_clk)
     - 32 commands
     - A lookup lives at most 3 µs, so a publish held for one lifetime
       needs 10 entries at the host's full rate, and a fence held for two
       lifetimes 19. The host reads
       ``TW_SPACE`` before each burst
   * - SRAM pending lookups
     - 32 slots, 16 per lane, and a wait queue of 32 per lane
     - A lane asks at most once per cycle, and a slot is held for
       ``8 Teng + 19 Tsram`` (20.8 engine cycles at 90 MHz, 18.3 at
       72 MHz), so a run of R cycles in which a lane asks in every cycle
       needs (R + H) / 2 + 1 slots, because answers leave one per engine
       cycle. A lane's second passes follow its first passes by exactly one
       pass, so no lane asks for more than 44 cycles in a row, which needs
       34 slots at 90 MHz and 33 at 72 MHz, 18 and 17 of them waiting. The
       receive backlog feeds a run of both lanes of at most 14 cycles at
       90 MHz and 35 at 72 MHz
   * - SRAM request FIFO, and the two return FIFOs
     - 32, and 16 each
     - Each entry holds a pending slot, and returns go to the two return
       FIFOs in turn
   * - Result frame queue (eng_clk to tx_clk)
     - 64 frames
     - A training piece holds the queue for at most one frame slot. The
       burst after a transmit reset leaves at most 20 frames (13 made during
       the burst, 2 unseen at its start and 5 of bunched results)

Latency
-------

Every answer must leave within 3 µs of its key's last bit. The path of an
IPv6 lookup with an SRAM tail is the longest. The cycle counts are those of
the units as built, from their unit benches and run records, and each is one
line of the table in ``scripts/latency.py``, which prints every term. The
clock periods come from the routed design.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Deserializer, deskew, CRC, receive FIFO write (with the push register)
     - 7 rx
   * - Receive FIFO crossing, parser and issue
     - 7 eng
   * - Front, twelve stages and lane end, per pass
     - 42 eng (5 + 12 × 3 + 1)
   * - Second pass wait for its lane
     - 2 eng
   * - SRAM port, controller, capture FIFO, ECC and return
     - 8 eng + 19 sram
   * - Result assembly, frame queue, framer and serializer
     - 5 eng + 11 tx

The unqueued total is ``7 Trx + 106 Teng + 19 Tsram + 11 Ttx``, which is
1.470 µs at 90 MHz and 1.765 µs at 72 MHz. These waits add to it:

* The receive wait, 32 engine cycles at 90 MHz and 48 at 72 MHz (Receive
  wait below).
* The tail answers of a run. After a receive backlog both lanes can ask for
  SRAM tails in every cycle of a run, at most 44 cycles long, because a
  lane's second passes follow its first passes by one pass. The SRAM port
  answers up to two tails per engine cycle, so the slot pool and the SRAM
  bus set the delay of the run's last tail: 9 engine cycles at 72 MHz and
  17 at 90 MHz for a 44-cycle run in the SRAM unit bench. This term is the
  bench's figure, not a derived bound (review row R48).
* Training. A piece holds a frame for at most one frame slot, and the sum
  takes the rest of a piece and of a frame, 10 words.
* 2 frames written in the last 4 transmit cycles and not yet seen by the
  transmitter.
* Bunched results. An IPv6 lookup with an SRAM tail, an IPv6 lookup that
  ends on chip and an IPv4 lookup can finish together for at most the SRAM
  part of the path (``8 Teng + 19 Tsram``). In that time the four result
  sources (two lanes and two SRAM answers) deliver at most 240 million
  results per second, so at most 5 frames queue ahead of a result.
* A receive backlog of IPv4 words that drains through both lanes at up to
  180 million results per second at 90 MHz, 2 frames more. At 72 MHz two
  lanes stay below the link's rate.

.. list-table:: Worst case from the constraint clocks
   :header-rows: 1

   * - Term
     - 90 MHz (grade 8)
     - 72 MHz (grade 7)
   * - Unqueued path
     - 1.470 µs
     - 1.765 µs
   * - Receive wait
     - 0.356 µs
     - 0.667 µs
   * - Tail answers of a run
     - 0.189 µs (17 cycles)
     - 0.125 µs (9 cycles)
   * - Training piece and the rest of a frame
     - 0.083 µs
     - 0.083 µs
   * - 2 frames unseen
     - 0.067 µs
     - 0.067 µs
   * - Bunched results
     - 0.167 µs (5 frames)
     - 0.167 µs (5 frames)
   * - Drained receive backlog
     - 0.067 µs (2 frames)
     - 0
   * - Total
     - 2.40 µs
     - 2.87 µs

Both grades meet the limit by this sum, with 0.60 µs to spare on grade 8 and
0.13 µs on grade 7. ``make latency`` printed these totals on the committed
seed of each grade in the release 2.1 run (commit bb00ea7,
``runs/release-2.1-grade8/latency.txt`` and
``runs/release-2.1-grade7/latency.txt``), where it read the constraint of
each clock from the routed report and found every clock met. The release 1.0
sum had a 64-word training burst (0.533 µs) in place of the
piece and no tail term, 2.64 µs at 90 MHz and 3.14 µs at 72 MHz. With one
SRAM answer per engine cycle the tail term alone was 35 cycles at 72 MHz,
which gave 3.20 µs.

Receive wait
~~~~~~~~~~~~

A word that arrives at cycle ``t`` is taken once the words ahead of it are.
Until then every lane is busy with those words, with second passes of first
passes issued before ``t``, or with writes. The words ahead and those second
passes number at most ``(B + r D) / 2 + δ`` (see Receive FIFO), and the lanes
serve them at ``2 - 2w`` per cycle with the released queue. The wait adds to
the crossing, parser and issue cycles of the unqueued path.

.. list-table::
   :header-rows: 1

   * - Engine clock
     - Receive wait bound
     - Longest in the unit bench
   * - 90 MHz (grade 8)
     - 32 cycles (0.36 µs)
     - 11 cycles
   * - 72 MHz (grade 7)
     - 48 cycles (0.67 µs)
     - 26 cycles

``scripts/latency.py`` redoes this sum. You give it the clocks in MHz
(``--eng 72``, with ``--rx``, ``--tx`` and ``--sram`` at 120, 120 and
133.333 unless given) or the ``report.json`` of a routed run
(``--report build/top/grade8/seed1/report.json``), from which it takes the
constraint of each clock and fails when a clock is missing or its achieved
frequency is below the constraint. It fails as well on an unreadable report
and when the total exceeds 3 µs.

The second release keeps the ASIC's 3 µs bound as its latency figure.

The top-level testbench measures the time from each key's last bit to its
result frame, with RTL clocks and no routing delay, and the rate runs report
the longest answer of each stream (``runs/sim-rate.md``).

SRAM interface timing
---------------------

Every SRAM output (address, controls, write data and the enable of each data
pad) leaves from a flop in its own I/O cell, clocked on the falling edge of
``sram_clk`` (7.5 ns). ``kp_sram_ctrl`` computes each value in a fabric flop on
the rising edge, and ``kp_top`` passes it through a ``kp_pad_reg`` (a
``TRELLIS_FF`` with ``syn_useioff``, which nextpnr packs as the ``OREG`` or
``TSREG`` of the I/O logic) half a cycle later. Every data pad has its own
enable flop in the controller, so the 36 tristate registers are not fed from
one net. ``sram_clk_o`` leaves through an ``ODDRX1F`` in the I/O cell of A10 on
the rising edge. The SRAM samples each output at the SRAM clock edge that
follows the launching rising edge, as it did when the outputs left from the
fabric, so the read latency and the controller timing are unchanged. Write
data follows its address by two edges, and read data is driven after the
second SRAM edge that follows the read. Fabric flops on ``sram_cap_clk``
capture the read data at the edge that follows by 252 degrees (5.25 ns) on
grade 8, or 279 degrees (5.8125 ns) on grade 7, the fourth ``sram_clk`` edge
after the read was launched.

The capture FIFO offset is calibrated with a marker that the controller
drives onto the bus with the SRAM deselected. The calibration assumes that a
marker launched at edge M is captured by the same capture edge (M + 1, plus
the capture lag) that captures the data of a read launched at M - 3. The
budget therefore checks the marker as well as the read data.

Figures
~~~~~~~

The SRAM figures are those of a generic 133 MHz pipelined synchronous SRAM
and the board figures are trace delays. All of them are assumed and must be
replaced by the data sheet of the chosen part and the routed board. The duty
cycle of ``sram_clk`` at the I/O cells is assumed as well, because the data
sheet gives none for a PLL output on the primary network. nextpnr ends its
paths at the pad cell, so the ``ODDRX1F``, I/O register and LVCMOS33 buffer
delays come from the timing database that the routed design was timed with
(Project Trellis). The hold of the capture flop (``tHD``) comes from the
slice tables of the same database, the worst of its ``DI``, ``M`` and ``CE``
inputs. The routed arrivals at the I/O registers and from each pad to its
capture flop are read from the routed design itself. You edit the
figures in ``doc/sram_timing.csv``, which ``make pad-check`` reads.

.. csv-table:: SRAM budget figures
   :file: sram_timing.csv
   :header-rows: 1

The uncertainty terms are:

* ``J`` = 0.151 ns, the PLL output jitter (0.10 ns) plus the reference jitter
  (0.05 ns) plus 100 ppm of the period (0.75 ps);
* ``P`` = 0.375 ns, the 5% phase accuracy of the shifted ``sram_cap_clk``;
* ``S`` = 0.30 ns, the assumed clock insertion difference between the loads
  of ``sram_clk`` and ``sram_cap_clk``, which nextpnr gives equal insertion
  delays;
* ``D`` = 0.375 ns, the 5% duty cycle error that moves the falling edge
  either way.

Method
~~~~~~

All FPGA delays of one check are taken at the same corner (all fast, then
all slow), because the 60 pads share two banks, one supply and one die. The
output buffer delay therefore cancels between ``sram_clk_o`` and the other
outputs. SRAM and board figures take their worst end. ``a`` = T/2 + ``tOREG``
is the launch of an output after the rising edge and ``aT`` = T/2 + ``tTSREG``
that of an enable. ``r`` is the
routed delay from a data pad to its capture flop, ``c`` the ``ODDRX1F`` delay
plus the output buffer ``o``, ``e`` the enable buffer, ``i`` the input buffer,
``bc`` and ``bs`` the clock and signal traces, and ``φ`` the capture lag
(5.25 ns on grade 8, 5.8125 ns on grade 7), which the check reads from the
PLL settings in the routed design.
``f`` is the routed arrival at an I/O register input (``TXDATA0`` or
``TSDATA0``), clock-to-out of the fabric flop included, and ``tIS`` the setup
of that register.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - Output setup at the SRAM
     - ``T - J + c + bc_min - (a + D + o) - bs_max - tS - S``
   * - Output hold at the SRAM
     - ``(a - D + o) + bs_min - c - bc_max - tH - S``
   * - Bus handover, read then write
     - ``(aT - D + e) + bs_min - (c + bc_max + tKHQZ) - S``
   * - Read data setup at the capture flop
     - ``T + φ - P - (c + bc_max + tKHQV + bs_max + i + r) - J - S - tSU``
   * - Read data hold at the capture flop
     - ``(T + c + bc_min + tKHQX + bs_min + i + r) - (T + φ) - P - J - S - tHD``
   * - Marker setup at the capture flop
     - ``T + φ - P - (max(a + o, aT + e) + D + i + r) - J - S - tSU``
   * - Marker hold at the capture flop
     - ``(T + a - D + o + i + r) - (T + φ) - P - J - S - tHD``
   * - Half cycle into an I/O register
     - ``T/2 - D - J - S - f - tIS``

nextpnr times the path from a fabric flop to its I/O register as a full
cycle, because it ignores the clock inversion in the I/O logic, so its Fmax
report says nothing about the half cycle. ``make pad-check`` makes the last
check itself on every one of the 94 registers. For the same reason the
placer sees no pressure to put the fabric flops near their pads, so
``flow/sram_pads.py`` holds each of them within six columns of its pad and in
rows 1 to 9 before placement. The route from the controller to a
flop beside a far pad then falls inside the full ``sram_clk`` cycle, which
nextpnr does time. The hold of the I/O registers
has half a cycle of margin and is not checked. ``make pad-check`` also fails
when any output or enable is not registered in its I/O cell, when an I/O
register is not clocked by ``sram_clk``, or when it takes the rising edge.

The handover check covers the idle cycle that the controller leaves between a
read and a write. The FPGA turns its drivers on half a cycle after the edge
after which the SRAM releases the bus, so the overlap is the time from the
first to the second. A read after a write waits two cycles, which leaves more
than a cycle of margin and is not checked.

Results
~~~~~~~

The margins below are the output of ``make pad-check`` on the committed
seed of each grade in the release 2.1 run (commit bb00ea7, capture at
252 degrees on grade 8 and 279 degrees on grade 7,
``runs/release-2.1-grade8/pad-check.txt`` and
``runs/release-2.1-grade7/pad-check.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Grade 8 setup
     - Grade 8 hold
     - Grade 7 setup
     - Grade 7 hold
   * - Address and controls (22 lines)
     - +0.995 ns
     - +2.700 ns
     - +1.026 ns
     - +2.669 ns
   * - Write data (36 lines)
     - +0.995 ns
     - +2.700 ns
     - +1.026 ns
     - +2.669 ns
   * - Data enable (36 lines)
     - +0.905 ns
     - +2.743 ns
     - +0.891 ns
     - +2.717 ns
   * - Bus handover, read then write
     - +0.243 ns
     -
     - +0.217 ns
     -
   * - Read data at the capture flop
     - +0.264 ns (``sram_dq[33]``)
     - +0.417 ns (``sram_dq[17]``)
     - +0.394 ns (``sram_dq[35]``)
     - +0.038 ns (``sram_dq[17]``)
   * - Calibration marker
     - +1.120 ns (``sram_dq[33]``)
     - +1.721 ns (``sram_dq[17]``)
     - +1.236 ns (``sram_dq[35]``)
     - +1.311 ns (``sram_dq[17]``)
   * - Half cycle into the I/O registers (94)
     - +0.926 ns (``sram_a[16]``)
     -
     - +0.707 ns (``sram_a[18]``)
     -

``make pad-check-seeds`` ran both pad budgets on every seed of the release
2.1 run. All four seeds of each grade passed 13 of 13 SRAM checks and 11 of
11 QSPI checks. The read data setup is the SRAM margin that moves most
between seeds, from +0.062 ns (grade 7 seed 3) to +0.683 ns (grade 8 seed
4), because the capture flops are placed freely (``runs/release-2.1.md``).

``sram_adv_n`` is tied low and has no timing. Every output and enable leaves
from its I/O cell, so the SRAM-side margins no longer depend on the
placement, and the lines of one group share the same figures. The placement
still sets the read and marker margins through the routes from the pads to
the capture flops, and the half-cycle margin through the routes into the I/O
registers.

Two worked cases on grade 8 show where the margins come from. The output
setup is 7.5 - 0.151 + (0.739 + 1.819 + 0.45) - (4.125 + 1.018 + 1.819) -
0.60 - 1.5 - 0.30 = +0.995 ns at the fast corner, where the late falling
edge (55% duty cycle) sets the launch. The handover is (3.375 + 0.763 +
2.113) + 0.40 - (0.739 + 1.819 + 0.55 + 3.0) - 0.30 = +0.243 ns, so the FPGA
turns its drivers on 0.24 ns after the SRAM has released the bus in the worst
case. It is the smallest margin of the grade 8 interface and rests on the
assumed 3.0 ns ``tKHQZ`` and the assumed duty cycle. On grade 8, the margins
before the change, with every output launched from the fabric on the rising
edge (run 5 of the place-and-route record, ``runs/pad-check-grade8.md``), and
after it (the release 1.0 run, commit 2162ad6) were:

.. list-table::
   :header-rows: 1

   * - Check
     - Fabric, rising edge, 225 degrees
     - I/O cell, falling edge, 252 degrees
   * - Address and controls, setup and hold
     - +1.620 ns, +0.102 ns
     - +0.995 ns, +2.700 ns
   * - Write data, setup and hold
     - +3.651 ns, -0.621 ns
     - +0.995 ns, +2.700 ns
   * - Bus handover
     - -2.401 ns
     - +0.243 ns
   * - Read data, setup and hold
     - +0.114 ns, +1.246 ns
     - +0.417 ns, +0.509 ns
   * - Marker, setup and hold
     - +2.666 ns, -0.712 ns
     - +1.273 ns, +1.813 ns
   * - ``pll_sram`` VCO at ±100 ppm
     - 799.92 to 800.08 MHz (out of range)
     - 666.60 to 666.73 MHz

The earlier figures did not count the duty cycle, which a rising-edge launch
does not see, and neither column takes a hold for the capture flop.

On grade 7 the slower input buffer and routes move the read data window later.
At 252 degrees every one of the four grade 7 seeds of run 3 of the grade 7
place-and-route record (commit 6f6bc3b) missed the read data setup, by 0.218
to 0.327 ns, with 0.864 to 1.005 ns of hold. At 279 degrees (run 4, commit
8a1bea9) all four seeds passed all 13 checks, with read data setup of +0.236
to +0.345 ns and hold of +0.302 to +0.443 ns. Both runs took no hold for the
capture flop. In the release 2.1 run (commit bb00ea7), which takes the
capture flop hold, every grade 7 seed passes, and the committed seed keeps
+0.394 ns of read data setup and +0.038 ns of hold. The read data window
then holds the smallest margin of every grade 7 seed. Its hold is +0.033 to
+0.066 ns over the four seeds (``runs/release-2.1.md``), and its setup gives
the smallest setup margin of the run (above). Both rest on the assumed SRAM
output timing (``tKHQV``, ``tKHQX``), the assumed board traces and the
assumed clock insertion difference ``S``. The handover (+0.217 ns) rests on
the same assumed ``tKHQZ`` and duty cycle as on grade 8.

QSPI
----

The host port runs in mode 0 at up to 50 MHz (20 ns). The host changes the
command, address and write data after a falling edge of ``qspi_sck``, and
the target samples them on the next rising edge. Read data go the other way
on the rising edge alone. The target launches each nibble from flops clocked
on the rising edge at which the host samples the nibble before, and the host
samples it one clock later. The first nibble and the output enable leave at
the rising edge of the ninth dummy clock, two clocks ahead of their sample.
When ``qspi_cs_n`` rises, it turns the drivers off through the LUT that
drives the enables, which also takes it directly. ``qspi_sck`` enters on a
configuration pin that has no path to the clock network other than general
routing, so its delay to the flops is part of every path below. Each path
starts and ends at a pin of the host.

Every data line goes straight into two flops, and each line is driven by one
flop. ``flow/qspi_pads.py`` fixes these twelve flops and the enable LUT in
the bottom logic row, above their pads, before placement, so that the budget
has the same cells on every seed and only their routes change. The rest of
the target works on the nibble taken one clock earlier, and only paths that
nextpnr times at ``qspi_sck`` join it to the fixed cells.

Figures
~~~~~~~

``make pad-check`` runs ``scripts/qspi_budget.py`` after the SRAM check and
fails if either fails. The script traces every path of the budget through
the routed design, from each pad through any LUTs to its flops and back, and
sums the delay of each routed net over its pips with the pip delays of the
timing model that nextpnr uses (the interconnect tables of Project Trellis
for the grade). nextpnr does not time the route from the ``qspi_sck`` pin to
its clock buffer, so the pips are the only source for it. Every latest
arrival that nextpnr also reports must agree with the script's sum to within
1.5 ps, or the check fails. The earliest arrivals take the minimum pip and
cell delays of the same model, because nextpnr takes every route at its
maximum in its minimum arrivals as well.

The host figures are those of the Host timing table of the interface
specification, which are assumed for the line-card CPU's controller. The
board traces are assumed, and so are the DCCA and primary clock tree and the
reset-to-output, recovery and removal times of a flop, for which the timing
model has no figure. The buffer, flop and LUT delays come from the timing
model. You edit the figures in ``doc/qspi_timing.csv``, which
``make pad-check`` reads.

.. csv-table:: QSPI budget figures
   :file: qspi_timing.csv
   :header-rows: 1

Method
~~~~~~

Every time is measured from an edge of ``qspi_sck`` at the host's pin, and
each term takes its early or late end, whichever is worse for the check. ``C``
is the arrival of the edge at the target's flops (board trace ``b``, input
buffer ``i``, the route from the pin to the DCCA and the global network).
``L`` is the delay from a flop's clock to a data pad and ``E`` to an enable
pad through the LUT that gates the enable, clock to output included. ``E'`` is
``E`` without the clock to output. ``R`` is the delay from a data pad to a
capture flop through any LUTs and ``S`` from ``qspi_cs_n`` to a reset input.
``S'`` is the delay from ``qspi_cs_n`` through the enable LUT to an enable
pad. ``o`` and ``e`` are the output and enable buffers, ``h`` the host's
output delay after its falling edge, ``tRQ`` the reset-to-output time of a
flop and ``tREC`` its recovery and removal time.

.. list-table::
   :header-rows: 1

   * - Check
     - Margin
   * - Read data setup at the host
     - ``T - tSU - (C + L + o + b)``
   * - Read data hold at the host
     - ``(C + L + o + b) - tH``
   * - First nibble and output enable at the host
     - ``2T - tSU - max(C + L + o + b, C + E + e + b)``
   * - Target drives after the host has released
     - ``C + E + e + b``
   * - Lines released after ``qspi_cs_n`` rises
     - ``16 ns - (b + i + S' + e + b)``
   * - Command, address and write data setup
     - ``tLOW + C - (h + b + i + R) - tSU(flop)``
   * - Command, address and write data hold
     - ``tHIGH + (h + b + i + R) - C - tHD(flop)``
   * - ``qspi_cs_n`` falls ahead of the first edge
     - ``10 ns + C - (b + i + S) - tREC``
   * - ``qspi_cs_n`` rises after the last edge
     - ``10 ns + (b + i + S) - C - tREC``

The host releases the data lines before the rising edge of the ninth dummy
clock, so the target may drive them from that edge on. The release after
``qspi_cs_n`` is measured against the 16 ns that the host keeps
``qspi_cs_n`` high after a read, so the host may drive again as soon as
``qspi_cs_n`` falls.

The check also fails when a QSPI pad is not LVCMOS33, when ``qspi_sck``
feeds anything but one DCCA, when a launching or capturing flop is not on
the rising edge of that clock, or when a data output is driven by anything
but ``qspi_sck`` flops. It evaluates the LUT that drives the enable pads and
fails unless that LUT turns the drivers off, whatever its other inputs,
while ``qspi_cs_n`` is high. Where ``qspi_cs_n`` does not feed that LUT, the
check takes the release through the asynchronous reset of the enable flop
instead (``tRQ`` and ``E'`` in place of the LUT path) and fails unless that
flop is reset while ``qspi_cs_n`` is high. The register-reset and PLL-lock
inputs of that LUT come from other clocks and are not timed here.

Results
~~~~~~~

The figures below are the output of ``make pad-check`` on the committed seed
of each grade in the release 2.1 run (commit bb00ea7,
``runs/release-2.1-grade8/pad-check.txt`` and
``runs/release-2.1-grade7/pad-check.txt``), and ``make pad-check``
recomputes them from each routed design. All 26 latest arrivals of each
agree with nextpnr's report. The grade 7 figures take the grade 7 rows of
``doc/qspi_timing.csv`` and the grade 7 interconnect tables.

.. list-table::
   :header-rows: 1

   * - Routed path
     - Grade 8
     - Grade 7
   * - ``qspi_sck`` pin to its DCCA
     - 2.048 to 2.167 ns
     - 2.165 to 2.474 ns
   * - ``qspi_sck`` edge at the flops, from the host's pin (``C``)
     - 2.969 to 5.137 ns
     - 3.121 to 5.529 ns
   * - Flop clock to a data pad (``L``)
     - 1.869 ns (``qspi_io[1]``) to 2.606 ns (``qspi_io[0]``)
     - 1.708 ns (``qspi_io[2]``) to 2.439 ns (``qspi_io[0]``)
   * - Flop clock to an enable pad through the LUT (``E``)
     - 2.158 ns (``qspi_io[0]``) to 3.073 ns (``qspi_io[2]``)
     - 1.944 ns (``qspi_io[0]``) to 2.963 ns (``qspi_io[3]``)
   * - Data pads to their 8 capture inputs (``R``)
     - 0.589 to 0.782 ns
     - 0.630 to 0.888 ns
   * - ``qspi_cs_n`` to its 10 reset inputs (``S``)
     - 0.774 to 1.460 ns
     - 1.153 to 1.629 ns

.. list-table::
   :header-rows: 1

   * - Check
     - Grade 8 worst case
     - Grade 8 margin
     - Grade 7 worst case
     - Grade 7 margin
   * - Read data setup at the host
     - ``qspi_io[0]`` valid 10.436 ns after the edge
     - +7.564 ns
     - ``qspi_io[0]`` valid 10.901 ns after the edge
     - +7.099 ns
   * - Read data hold at the host
     - ``qspi_io[1]`` changes 6.657 ns after the edge
     - +5.657 ns
     - ``qspi_io[2]`` changes 6.732 ns after the edge
     - +5.732 ns
   * - First nibble and output enable at the host
     - ``qspi_io[2]`` driven 11.252 ns after the edge, of 38.0 ns
     - +26.748 ns
     - ``qspi_io[3]`` driven 11.775 ns after the edge
     - +26.225 ns
   * - Target drives after the host has released
     - ``qspi_io[0]`` driven 7.240 ns after the edge
     - +7.240 ns
     - ``qspi_io[0]`` driven 7.223 ns after the edge
     - +7.223 ns
   * - Lines released after ``qspi_cs_n`` rises
     - ``qspi_io[2]`` released after 7.021 ns
     - +8.979 ns
     - ``qspi_io[3]`` released after 7.694 ns
     - +8.306 ns
   * - Command, address and write data setup
     - ``qspi_io[1]`` to ``nibble_seen``, 0.782 ns
     - +6.717 ns
     - ``qspi_io[1]`` to ``write_low``, 0.888 ns
     - +6.678 ns
   * - Command, address and write data hold
     - ``qspi_io[0]`` to ``nibble_seen``, 0.589 ns
     - +5.141 ns
     - ``qspi_io[0]`` to ``nibble_seen``, 0.630 ns
     - +4.788 ns
   * - ``qspi_cs_n`` falls ahead of the first edge
     - 1.460 ns to a reset input
     - +8.539 ns
     - 1.629 ns to a reset input
     - +8.437 ns
   * - ``qspi_cs_n`` rises after the last edge
     - 0.774 ns to a reset input
     - +5.058 ns
     - 1.153 ns to a reset input
     - +5.080 ns

The grade 8 release is 0.500 + 0.970 + 2.509 (routed from ``qspi_cs_n``
through the enable LUT to the enable of ``qspi_io[2]``) + 2.542 + 0.500 =
7.021 ns, and the grade 7 release is 0.500 + 1.055 + 2.856 + 2.783 + 0.500 =
7.694 ns. The twelve pad-facing flops and the enable LUT sit at fixed sites
above the pads (``flow/qspi_pads.py``), so only their routes change from
seed to seed. ``make pad-check-seeds`` checks the budget on every seed (see
the SRAM results for the release 2.1 run).

Before these cells were fixed, the data lines ran through LUTs into five
registers of the target, the release went through the reset of the enable
flop and back, and the margins moved with the placement. In the release 1.0
run (commit 2162ad6) the grade 8 release took 13.183 ns and the write data
setup kept +2.327 ns on the committed seed. On seeds 2 to 4 of run 3 of the
grade 7 place-and-route record (commit 6f6bc3b) the check failed on both
grades, on grade 7 by up to 2.249 ns (line release, seed 3). The earlier
figures of this section were worked out by hand from run 7 of the grade 8
place-and-route record (seed 1) with assumed buffer delays of 1.2 ns in and
3.0 ns out, and gave 14.21 ns for read data and 15.57 ns for the release.

Reference clock
---------------

``ref_clk`` is a 100 MHz LVCMOS25 oscillator on U16, the dedicated input of
the lower right PLL, and it feeds all three PLLs. The oscillator is assumed to
hold 100 ppm, a duty cycle of 45 to 55% and 50 ps of period jitter, peak to
peak. These figures must be replaced by the data sheet of the chosen
oscillator.

The ECP5 and ECP5-5G Family Data Sheet (sysCLOCK PLL Timing) accepts an
input from 8 to 400 MHz and a VCO from 400 to 800 MHz, and tolerates 1,000 ps
of input period jitter when the phase detector runs at 20 MHz or more (0.02
UI below that). The assumed 50 ps is a twentieth of that. The data sheet
gives no loop bandwidth, so the budget passes the whole input jitter to every
output, on top of the output period jitter of 100 ps (outputs of 100 MHz or
more) or 0.025 UI (slower outputs).

.. list-table::
   :header-rows: 1

   * - PLL
     - Phase detector
     - VCO at ±100 ppm
     - In range
   * - ``pll_eng``
     - 20.00 MHz
     - 719.93 to 720.07 MHz
     - Yes
   * - ``pll_sram``
     - 33.33 MHz
     - 666.60 to 666.73 MHz
     - Yes
   * - ``pll_reg``
     - 50.00 MHz
     - 599.94 to 600.06 MHz
     - Yes

``reg_clk`` has its own PLL because 133.33 MHz and 50 MHz share no VCO inside
the range other than 400 and 800 MHz, its two ends. ``pll_sram`` therefore
runs at 666.67 MHz, 133 MHz from either end, and ``make pad-check`` checks its
VCO against the range at ±100 ppm. At this VCO the capture phase moves in
steps of 9 degrees, so the capture clock lags by 252 degrees on grade 8
rather than the 240 degrees that an 800 MHz VCO would allow, and by 279
degrees on grade 7 (see the clock and reset plan, PLL settings).

Every derived clock inherits the oscillator's 100 ppm. The rate budgets above
already allow for it on the links, and it shortens the SRAM period by
0.75 ps. The jitter of each derived clock is spent as follows. The slack
that covers it is the Fmax slack of the committed seed 1 of each grade in
the release 2.1 run (commit bb00ea7).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period jitter, peak to peak
     - Where it is spent
     - Grade 8 slack
     - Grade 7 slack
   * - ``tx_eclk``, 240 MHz
     - 0.15 ns
     - The result link's eye at the ASIC, 7% of a 2.08 ns bit
     - Not budgeted here (the result link budget)
     - Same
   * - ``tx_clk``, 120 MHz
     - 0.15 ns
     - Internal paths
     - 3.23 ns (195.92 MHz)
     - 1.52 ns (146.86 MHz)
   * - ``eng_clk``, 90 MHz on grade 8, 72 MHz on grade 7
     - 0.33 ns, 0.40 ns
     - Internal paths and crossings
     - 0.75 ns (96.48 MHz)
     - 2.05 ns (84.50 MHz)
   * - ``sram_clk``, ``sram_cap_clk``, 133.33 MHz
     - 0.15 ns
     - The SRAM budget (``J``)
     - 2.19 ns (188.47 MHz)
     - 0.95 ns (152.74 MHz)
   * - ``reg_clk``, 50 MHz
     - 0.55 ns
     - Internal paths and the QSPI crossing
     - 10.94 ns (110.42 MHz)
     - 9.04 ns (91.22 MHz)

The receive clocks come from ``key_clk`` and do not depend on the reference.

Floorplan
=========

A lookup crosses the die from left to right. Keys enter on the left banks,
results leave on the right banks, the SRAM sits on the two top banks and the
host port on bank 8 at the bottom, as the pin and bank plan sets out. The
units are placed along that flow. The key receiver and the receive FIFO sit
at the left edge with the scheduler beside them, the lookup engine fills the
middle of the die, the SRAM port runs along the top edge and result assembly
sits at the right edge. Apart from the pins, the flow fixes only the PLL
sites, the flops that feed the SRAM I/O registers and the QSPI target's
pad-facing flops and enable LUT. nextpnr places all other logic, so the
layout changes with every netlist and seed.

Die
---

nextpnr numbers the sites of the LFE5U-85F by column X, from 0 at the left
edge to 126 at the right edge, and by row Y, from 0 at the top edge to 95 at
the bottom edge. The I/O cells sit in columns 0 and 126 and in rows 0 and 95,
and the four PLLs in the corners. Rows of block RAM and multiplier tiles run
across the die and hold no logic slices.

The engine holds all 160 of the design's DP16KD blocks, 77% of those on the
device. It therefore spreads over most of the block RAM rows, which is most
of the die, and the other units take the space between it and their pads.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clocks
     - Placed
     - Reason
   * - Key receiver (``key_rx``)
     - ``rx_clk``
     - Left edge
     - It takes the lane bits from the ``IDDRX2F`` cells of the key pads.
   * - Receive FIFO (``rx_fifo``)
     - ``rx_clk`` write, ``eng_clk`` read
     - Left, beside the key receiver
     - Its write side is fed by the receiver and its read side by the
       scheduler's parser.
   * - Scheduler and scrubber (``sched``, ``scrub``)
     - ``eng_clk``
     - Left half, towards the middle
     - It reads the receive FIFO and issues into the engine.
   * - Engine (``engine``)
     - ``eng_clk``
     - Middle
     - Its block RAMs fill most of the block RAM rows.
   * - SRAM port (``sram_port``)
     - ``eng_clk``, ``sram_clk``, ``sram_cap_clk``
     - Along the top edge
     - The SRAM pads are on banks 0 and 1, and the flops in front of the I/O
       registers are held beside them.
   * - Result assembly (``result_asm``)
     - ``eng_clk``, ``tx_clk``
     - Right edge
     - It feeds the ``ODDRX2F`` cells of the result pads.
   * - Host port (``host``)
     - ``reg_clk``, ``qspi_sck``, ``eng_clk``
     - Pad-facing cells in row 93, the rest in the lower left
     - The twelve flops and the enable LUT that face the QSPI pads on bank 8
       are fixed above them. The rest of the port is placed freely.
   * - Clocks and resets (``clocks``, ``resets``)
     - ``ref_clk`` and every domain
     - PLLs at fixed sites, reset controller in the lower half
     - See the constraints below.

The grade changes only the PLL settings and the grade field of ``VERSION``,
so both grades place nearly the same cells (73,852 on grade 8 and 73,834 on
grade 7). The figures in this document come from the unit tables of the
committed seed 1 of the release 2.1 run (commit bb00ea7,
``runs/release-2.1-grade8/floorplan.txt`` and
``runs/release-2.1-grade7/floorplan.txt``). Another netlist or seed moves
every unit, so read them as an example of the layout and take the figures of
your own run from its table. In this run the two grades place the units
alike. The key receiver, the SRAM port and result assembly keep their edges,
the receive FIFO, the scheduler and the direct table sit in the left half
with the direct table lowest, and the host port sits in the lower left.

.. list-table:: Spans of the middle 90% of each unit's cells, release 2.1 run
   :header-rows: 1

   * - Unit
     - Grade 8 columns
     - Grade 8 rows
     - Grade 7 columns
     - Grade 7 rows
   * - Key receiver (``key_rx``)
     - 2 to 12
     - 35 to 69
     - 2 to 13
     - 36 to 64
   * - Receive FIFO (``rx_fifo``)
     - 7 to 27
     - 40 to 65
     - 11 to 30
     - 36 to 57
   * - Scheduler (``sched``)
     - 20 to 56
     - 32 to 83
     - 19 to 53
     - 25 to 79
   * - Scrubber (``scrub``)
     - 23 to 43
     - 60 to 74
     - 26 to 43
     - 56 to 75
   * - Engine (``engine``)
     - 25 to 111
     - 21 to 79
     - 33 to 110
     - 18 to 81
   * - Direct table (``engine.direct``)
     - 14 to 60
     - 45 to 81
     - 12 to 49
     - 23 to 81
   * - Stage 0 (``engine.g_stage[0]``)
     - 37 to 96
     - 25 to 78
     - 61 to 80
     - 25 to 87
   * - Stage 4
     - 23 to 118
     - 19 to 81
     - 60 to 116
     - 14 to 64
   * - Stage 8
     - 23 to 80
     - 28 to 77
     - 43 to 86
     - 23 to 61
   * - Stage 11
     - 32 to 68
     - 40 to 73
     - 34 to 62
     - 30 to 62
   * - SRAM port (``sram_port``)
     - 34 to 85
     - 3 to 21
     - 26 to 85
     - 3 to 20
   * - Result assembly (``result_asm``)
     - 66 to 123
     - 16 to 45
     - 59 to 122
     - 16 to 48
   * - Host port (``host``)
     - 22 to 46
     - 66 to 88
     - 9 to 32
     - 63 to 85
   * - Reset controller (``resets``)
     - 31 to 100
     - 83 to 90
     - 28 to 102
     - 49 to 85

The twelve stages do not line up from left to right. On both grades a pass
makes a loop through the engine and ends near the scheduler, and in this run
the loop takes the same course on both grades.

The pass starts at the direct table beside the scheduler in the left half
(centroids at column 37.2, row 67.0 and column 38.3, row 54.1 on grade 8, and
at column 32.1, row 60.5 and column 35.8, row 48.7 on grade 7). It runs right
through the lower half from stage 0 (column 77.8 on grade 8 and 71.0 on
grade 7), turns up the right side at stage 3 on grade 8 (column 92.0, row
46.8) and at stage 4 on grade 7 (column 95.1, row 48.5), and comes back to
the left through the upper half, so that stage 11 ends at column 54.3, row
53.9 on grade 8 and at column 50.3, row 47.9 on grade 7.

On both grades the second pass of an IPv6 key therefore starts close to
where the first one ended, and the results make one long hop from the end
of the pass to result assembly (column 106.8 on grade 8 and 105.4 on
grade 7).

Engine-clock paths across the die
---------------------------------

The two ends of the flow run on their link clocks. The key receiver and the
write side of the receive FIFO run on ``rx_clk`` at the left edge, and the
read side of the frame FIFO and the transmitter inside result assembly run on
``tx_clk`` at the right edge. Everything between the two FIFOs runs on
``eng_clk``, so an engine-clock signal may have to cross the width of the die.

Every hop between the units along the flow starts and ends at a register,
with at most a little logic at either end, so no engine-clock path covers
more than one hop. The exception is the pop loop at the left edge, where the
receive FIFO and the parser sit side by side. The lookup pipeline itself
provides the registers along the die. A key passes the scheduler's issue
register, the engine's entry register, the four cycles of the direct table,
the three cycles of each stage and the engine's end register before it
reaches result assembly. Registers outside the pipeline were added only
where a routed run showed a long route (the epoch and counter rows below).

.. list-table::
   :header-rows: 1

   * - Hop
     - From
     - To
     - Handling
   * - Receive FIFO to parser
     - Output register of each bank (``held_word``)
     - Parser in ``kp_sched``
     - The parser starts from flops, not from the LUT-RAM read. Its take
       returns as a mask to the banks' head and spare registers in the same
       cycle, and each bank's read is decided from flops (see below).
   * - Scheduler to engine
     - ``issue``
     - ``front_lane[1]``, direct table address
     - Registered at both ends. The direct table takes its address from the
       issue register and fans it out over its own cycles.
   * - Stage to stage
     - Stage output
     - Next stage
     - Three cycles per stage. The popcount-plus-base result is registered
       before it becomes the next bank's address.
   * - End of pass to result assembly
     - ``lane_result``
     - Packer (``taken``)
     - The packer compares the result's epoch with the key epoch and
       registers the result.
   * - End of pass to scheduler
     - ``recirc``, ``lane_out``
     - ``recirc_q``, the update logic's pass counts
     - Registered at both ends, with a small count in between for the pass
       counts.
   * - Scheduler to result assembly
     - ``epoch_base``, ``epoch_step``
     - Packer (``taken``), ``epoch_gray``
     - The key epoch is the sum of these two registers. The step is
       registered beside the parser, so the parser's decision does not
       drive the route to the epoch's users.
   * - Result assembly to scheduler
     - ``left_gen0``, ``left_gen1``, ``tx_reset_seen``
     - Update logic, ``epoch_step``
     - Registered at both ends.
   * - Parser to key counters
     - ``v4_accepted``, ``v6_accepted``, ``rejects``
     - ``keys_v4``, ``keys_v6``, ``crc_errors``
     - Two registers before the adders (``v4_taken`` and ``v4_counted``,
       and the same for the others), because the counters are placed near
       the host. The counts trail by two cycles.
   * - Domain resets
     - ``kp_reset_copy``
     - Each unit
     - Every unit takes its reset from its own kept copy flop.

The epoch, counter and reset rows come from earlier routed runs, in which
the parser drove the enable of the epoch count and the key counters across
the die, and a single reset flop per domain drove every unit (runs 1, 2 and
8 of the place-and-route record, ``runs/top-pnr-grade8.md``).

The receive FIFO and the frame FIFO are clock crossings. So are the link
state and the retrain requests that result assembly takes from the key
receiver, which run from the left edge to the right edge
outside the engine clock. The clock and reset plan (section Crossings) gives their mechanisms
and routed-delay bounds, and ``make crossing-check`` checks them on each
routed run.

Constraints
-----------

.. list-table::
   :header-rows: 1

   * - Constraint
     - Applied by
     - Covers
   * - Pins and I/O standards
     - ``constraints/kingpost.lpf`` (``LOCATE``, ``IOBUF``)
     - Every port, as in the pin and bank plan
   * - Clock frequencies
     - ``constraints/kingpost.lpf`` (``FREQUENCY``)
     - Every clock, as in the clock and reset plan
   * - PLL sites
     - ``flow/pll_sites.py``, before packing (``--pre-pack``)
     - ``pll_eng`` upper right, ``pll_sram`` lower right, ``pll_reg`` lower
       left
   * - SRAM pad regions
     - ``flow/sram_pads.py``, before placement (``--pre-place``)
     - The fabric flops that feed the SRAM I/O registers
   * - QSPI pad cells
     - ``flow/qspi_pads.py``, before placement (``--pre-place``), after
       ``flow/sram_pads.py``
     - The twelve flops that face the QSPI data pads (``nibble_seen[3:0]``,
       ``write_low[3:0]``, ``shift_out[31:28]``) in slices A to C of columns
       4 and 6, row 93, and the output enable LUT in slice D at X4/Y93

The LPF holds no region or group for any unit. ``make pnr`` adds only the
placer (``--placer static``), one thread, the seed and the speed grade
(``--speed 8`` or ``--speed 7``). The pins and placement constraints are
the same on both grades, and only the engine clock's frequency differs.

PLL sites
~~~~~~~~~

``flow/pll_sites.py`` sets the site of each of the three PLLs and stops if a
PLL cell is missing. ``pll_eng`` must sit on the right side, because its
output feeds the transmit edge clock bridge of banks 2 and 3. Left to itself,
the packer gives that PLL a left-side site, puts both edge clock bridges on
the left, and the static placer then stops. The clock and reset plan
(section PLL settings) gives the details.

SRAM pad regions
~~~~~~~~~~~~~~~~

Every switching SRAM output, and every data enable, leaves from a
falling-edge register in its I/O cell, so the fabric flop in front of it has
half a ``sram_clk`` cycle. nextpnr ignores the clock inversion in the I/O
logic and times that path as a full cycle, so it would place the flop
anywhere between the SRAM controller and the pads. ``flow/sram_pads.py``
therefore makes a region for each pad column that holds such a register, six
columns either side of the pad and rows 1 to 9. It constrains to that region
the flop on the register's data or enable input, and the LUT in front of
that flop when the LUT feeds nothing else, because the two share a slice. It
stops if it finds no such flop. The SRAM pad budget (``make pad-check``)
checks the half cycle on the routed design.

The regions were three columns either side and rows 1 to 5 until run 12.
With them the static placer stayed in its strict legalisation on most seeds
and HeAP gave up on one of the constrained flops, although each region had
more than twice the flop sites it needed. The wider regions legalise on
every seed tried and cost about 0.25 ns of the half-cycle margin (+1.018 ns
against +1.268 ns, runs 10 and 12 of the place-and-route record).

QSPI pad cells
~~~~~~~~~~~~~~

Each QSPI data line goes straight from its pad into two flops of the target,
``nibble_seen`` (taken at every edge) and ``write_low`` (the last nibble of a
write word), and is driven by one flop of ``shift_out[31:28]``. One LUT
drives the output enables of all four lines. ``flow/qspi_pads.py`` finds the
four data pads, which sit in pairs in columns 4 and 6 of row 95, and fixes
these cells in the tiles above them in row 93. Each of slices A to C takes
one group of flops, with the flop of each pad of the column in its own half,
and the enable LUT goes into slice D of column 4. The script stops unless
every data pad reaches exactly this pattern of ``qspi_sck`` flops and one
enable LUT.

The cells of the QSPI pad budget are therefore the same on every seed, and
only their routes change. The release of the data lines after ``qspi_cs_n``
rises took 6.872 to 7.697 ns over the five runs of an earlier netlist with
these cells fixed (``runs/qspi-placement-grade8.md``). The rest of the host
port, the rest of the target included, is placed freely, because it meets
these cells only on paths that nextpnr times at ``qspi_sck``. A wide region
around the whole target was tried first. It kept the pad margins, but it
pulled the host port and the scrubber into the lower left corner, and
``eng_clk`` met 90 MHz on only 2 of the 6 grade 8 runs on the release 1.0
netlist.

Unconstrained placement
-----------------------

No unit has a region, so every layout in this document is the one that the
placer chose for one netlist and one seed. Three consequences matter.

Closure of the engine clock depends on the placement, on grade 8 at 90 MHz
more than on grade 7 at 72 MHz. The engine clock's worst paths carry about 8
to 9.5 ns of routing against 2 to 2.5 ns of logic, so a placement that pulls
one LUT of a loop away misses. The tightest loop is the receive FIFO's pop
loop. Within one cycle the banks' head words feed the parser's take, and the
take, a mask in read order, moves the banks' head and spare registers and
``read_bank``. The banks' reads from their LUT RAM are decided from flops
alone. On the committed seed of both grades in the release 2.1 run (commit
bb00ea7) the worst engine-clock path is this loop, through 9 logic levels to
a word of ``sched.parser.buffer``. On grade 8 it starts at the valid flag of
a bank's output register (``rx_fifo.held_valid``) and takes 10.37 ns, 2.02 ns
of logic and 8.35 ns of routing. On grade 7 it starts at
``rx_fifo.read_bank`` and takes 11.83 ns, 2.33 ns of logic and 9.50 ns of
routing (``runs/release-2.1.md``).

.. list-table:: ``eng_clk`` Fmax of the release 2.1 run, MHz
   :header-rows: 1

   * - Grade, target
     - Seed 1 (committed)
     - Seed 2
     - Seed 3
     - Seed 4
   * - 8, 90 MHz
     - 96.48
     - 95.94
     - 97.39
     - 97.29
   * - 7, 72 MHz
     - 84.50
     - 85.75
     - 86.54
     - 87.29

All four seeds of each grade met every clock with no hold violation
(``runs/release-2.1-grade8/summary.md`` and
``runs/release-2.1-grade7/summary.md``). In the release 1.0 run grade 8 seed
3 missed at 89.41 MHz (runs 12 to 14 and the release run of the grade 8
place-and-route record, ``runs/top-pnr-grade8.md``, show how the loop was cut
down from 12 LUT levels to 9). In the runs that first fixed the QSPI pad cells, a path from the
scheduler's write grant through the scrubber's pass count limited ``eng_clk``
to 73.58 MHz on grade 7 seed 2 and failed grade 8 seed 3 at 83.98 MHz
(``runs/qspi-placement-grade8.md``). The scrubber now registers the wrap of
its on-chip sweep before it counts a pass, which ends that path at a flop.
A seed that closes one netlist does not predict the next, so you must run
``make pnr-seeds`` for both grades after every change of the RTL. A region
for the receive FIFO and the parser has not been tried.

The host port is placed freely except for the twelve flops and the enable
LUT that face its QSPI pads, which ``flow/qspi_pads.py`` fixes in row 93
(QSPI pad cells above). The QSPI pad budget therefore no longer moves with
the placement of the rest of the port. In the release 2.1 run the rest of
the port sits in the lower left on both grades, in columns 22 to 46 and
rows 66 to 88 on grade 8 and in columns 9 to 32 and rows 63 to 85 on
grade 7.
``make pad-check-seeds`` runs both pad budgets on every seed, and the rate
and latency budgets (SRAM interface timing, Results) give its outcome for the
release 2.1 run.

The reset copies are kept flops, but the placer chooses their sites. In the
release 2.1 run the engine-side reset copy of result assembly
(``result_eng_reset``) sits just outside the lower left corner of the unit's
cells on both grades, at column 62, row 48 on grade 8 and at column 59,
row 51 on grade 7. The worst engine-clock path of that seed is the pop loop
on both grades, not a reset.
In run 8 of the grade 8 record a reset copy placed far from its FIFO started
the worst engine-clock path.

Placement picture
-----------------

``runs/release-2.1-grade8/placement.png`` and
``runs/release-2.1-grade7/placement.png`` show the committed seed 1 of the
release 2.1 run on each grade, with row 0 at the top. ``scripts/placement.py``
paints one square per tile, coloured by the unit of its cells:

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
   * - Red
     - Key receiver
   * - Orange
     - Receive FIFO
   * - Yellow
     - Scheduler
   * - Blue
     - Engine
   * - Green
     - Result assembly
   * - Purple
     - SRAM port
   * - White
     - Host port
   * - Pink
     - Reset controller
   * - Magenta
     - Clocks
   * - Grey
     - Everything else (scrubber, reset copies, pad flops, pads)

On both pictures the red key receiver forms a strip at the left edge with
the orange receive FIFO beside it, the purple SRAM port runs under the top
edge, the green result assembly fills the right edge in the upper half, and
the blue engine takes the rest of the die. Two white tiles at columns 4 and
6 of row 93, above the QSPI pads, hold the fixed QSPI pad cells, apart from
the rest of the host port.

The two pictures differ only in detail. On both, the yellow scheduler
spreads through the left half of the engine beside the receive FIFO, the
white host port fills a block in the lower left, and the engine reaches from
under the SRAM port in the upper left across to the lower right. On grade 8
the host port block stands a little further right, with the pink reset
controller along the bottom edge at its right. On grade 7 it lies against
the left edge below the key receiver.

The dark horizontal bands are the block RAM and multiplier rows. A tile
takes the colour of the last cell painted into it, so a unit that shares
tiles with the engine, such as the scheduler, looks smaller than it is. The
table gives its true counts.

Unit table
----------

``make floorplan`` writes ``runs/<RUN>/floorplan.txt`` from the routed design
of ``SEED`` (``routed.json``, or ``routed.json.tmp`` of a run that missed
timing), and ``make report`` runs it first. ``scripts/floorplan.py`` takes the
rows from the first part of each cell name, which is the instance of
``kp_top``, and lists the engine's next level below the engine. It stops on
a missing file, on a design without cells and on a cell without a placed
site.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - Unit
     - Instance of ``kp_top``, the pads of a port (``(pads)``), the clock
       buffers, or ``(kp_top)`` for cells of the top level itself
   * - Cells
     - Every placed cell of the unit
   * - LUT, FF
     - Logic and carry LUTs, flip-flops
   * - DPR16X4, DP16KD
     - Distributed RAMs, block RAMs
   * - IO
     - Pads and I/O logic cells
   * - X, Y
     - Columns and rows of the middle 90% of the unit's cells, with 5% left
       out at each end
   * - Centroid
     - Mean column and row of the unit's cells

Yosys names some cells after a net at one of their ports, and that net may
belong to the neighbouring instance, so a few cells are counted with the
wrong unit. The carry halves that nextpnr splits off lose their names, and
the script counts each with the unit of a net it drives or of its carry
chain.

Clock and reset plan
====================

The image has eight clock domains. Three PLLs derive the transmit, engine, SRAM
and register clocks from the 100 MHz reference oscillator. The receive clocks
come from the forwarded key clock through edge clock cells alone, because a
PLL takes far longer to lock than the 10 µs relock budget allows. The host
clock comes in on its own pin. Every pair of domains is treated as
asynchronous, also where two clocks come from one PLL, and every crossing
goes through one of the mechanisms listed below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Network
   * - ``rx_eclk``
     - 240 MHz
     - ``key_clk`` through ``ECLKBRIDGECS`` and one ``ECLKSYNCB``
     - Edge clock of banks 6 and 7
   * - ``rx_clk``
     - 120 MHz
     - ``CLKDIVF`` of ``rx_eclk``, divide by 2
     - Primary
   * - ``tx_eclk``
     - 240 MHz
     - ``pll_eng`` CLKOP through ``ECLKBRIDGECS`` and one ``ECLKSYNCB``
     - Edge clock of banks 2 and 3
   * - ``tx_clk``
     - 120 MHz
     - ``CLKDIVF`` of ``tx_eclk``, divide by 2
     - Primary
   * - ``eng_clk``
     - 90 MHz (72 MHz on grade 7)
     - ``pll_eng`` CLKOS
     - Primary
   * - ``sram_clk``
     - 133.33 MHz
     - ``pll_sram`` CLKOP
     - Primary
   * - ``sram_cap_clk``
     - 133.33 MHz, 252 degrees after ``sram_clk`` on grade 8 and 279
       degrees on grade 7
     - ``pll_sram`` CLKOS
     - Primary
   * - ``reg_clk``
     - 50 MHz
     - ``pll_reg`` CLKOP
     - Primary
   * - ``ref_clk``
     - 100 MHz (assumed 100 ppm)
     - Pin U16, dedicated input of the lower right PLL
     - Primary
   * - ``qspi_sck``
     - Up to 50 MHz, gated
     - Pin U2, general routing
     - Primary

``ref_clk`` also clocks the reset controller, because it is the only clock
that runs whether or not a PLL is locked.

The two grades differ in two clock settings and in nothing else. The engine
clock is set by the parameter ``ENG_MHZ`` of ``kp_top``, whose default comes
from the macro ``KP_ENG_MHZ`` (90). When you build with ``make GRADE=7``,
every tool gets ``KP_ENG_MHZ=72`` and ``KP_GRADE=7``. ``kp_clocks`` then
divides the same VCO by 10 instead of 8 for ``eng_clk``, and takes the later
SRAM capture phase that ``kp_pkg::GRADE`` selects (PLL settings below). Every
other clock, its source, its network and its pins are the same on both
grades. Only these two engine clocks are built. Any other value must divide
720 MHz exactly, because ``kp_clocks`` rounds the divider down without a
warning.

PLL settings
~~~~~~~~~~~~

Every output of a PLL divides its VCO, so the VCO of each PLL is a common
multiple of its outputs. ``ecppll`` (Project Trellis 1.4) picks the best VCO
for the primary output only, and with several outputs it rounds the others
(``-o 240 --clkout1 90`` gives a 480 MHz VCO and 96 MHz). Each PLL was
therefore started from the single-output result of ``ecppll``, and only the
output dividers were changed to move the VCO to a common multiple. The
reference and feedback dividers, and so the phase detector frequency and the
loop, are the ones ``ecppll`` chose.

.. code-block:: sh

   ecppll -i 100 -o 240       # CLKI_DIV 5, CLKFB_DIV 12, CLKOP_DIV 2, VCO 480
   ecppll -i 100 -o 133.333   # CLKI_DIV 3, CLKFB_DIV 4, CLKOP_DIV 5, VCO 666.67
   ecppll -i 100 -o 50        # CLKI_DIV 2, CLKFB_DIV 1, CLKOP_DIV 12, VCO 600

All three runs give ``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8,
``MFG_ENABLE_FILTEROPAMP`` 1 and ``MFG_GMCREF_SEL`` 2, which ``kp_clocks``
sets as attributes. The feedback path is CLKOP in every PLL. ``pll_sram`` and
``pll_reg`` keep the dividers of ``ecppll`` unchanged.

The device has four PLLs, and the image uses three. ``ref_clk`` enters on the
dedicated input of the lower right PLL and reaches the other two over the
primary clock network. ``flow/pll_sites.py`` fixes the sites before nextpnr
packs the design:

.. list-table::
   :header-rows: 1

   * - PLL
     - Site
   * - ``pll_eng``
     - Upper right
   * - ``pll_sram``
     - Lower right
   * - ``pll_reg``
     - Lower left

``pll_eng`` must sit on the right side, because its CLKOP feeds the transmit
edge clock bridge of banks 2 and 3. Left to itself, the packer gives the upper
right site to the third PLL and the lower left one to ``pll_eng``, and then
places both edge clock bridges on the left, where the static placer stops
with a failed assertion.

.. list-table::
   :header-rows: 1

   * - PLL
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
   * - ``pll_eng``
     - 5
     - 12
     - 20 MHz
     - 720 MHz
     - CLKOP ``tx_eclk``
     - 3
     - 2
     - 0
     - 240 MHz
   * -
     -
     -
     -
     -
     - CLKOS ``eng_clk``
     - 8 (10)
     - 7 (9)
     - 0
     - 90 (72) MHz
   * - ``pll_sram``
     - 3
     - 4
     - 33.33 MHz
     - 666.67 MHz
     - CLKOP ``sram_clk``
     - 5
     - 4
     - 0
     - 133.33 MHz
   * -
     -
     -
     -
     -
     - CLKOS ``sram_cap_clk``
     - 5
     - 7
     - 4 (7)
     - 133.33 MHz
   * - ``pll_reg``
     - 2
     - 1
     - 50 MHz
     - 600 MHz
     - CLKOP ``reg_clk``
     - 12
     - 11
     - 0
     - 50 MHz

Figures in parentheses are those of grade 7, and every other setting is the
same on both grades. The VCO of ``pll_eng`` is 20 MHz × 12 × 3 = 720 MHz,
and 720 MHz divides into 240, 90 and 72 MHz. The VCO of ``pll_sram`` is 33.33 MHz × 4 × 5 =
666.67 MHz and that of ``pll_reg`` 50 MHz × 1 × 12 = 600 MHz, both well
inside the 400 to 800 MHz range of the device. A CPHASE of DIV-1 is zero
phase, as the vendor tools write it.

The capture clock adds 3 whole VCO cycles and 4 eighths, which is
3.5 × 1.5 ns = 5.25 ns, or 252 degrees of ``sram_clk``. At this VCO the phase
moves in steps of one eighth of a VCO cycle (0.1875 ns, 9 degrees), so
225 degrees (25 eighths) can be set exactly but 240 degrees cannot. The
phase comes from the read data window of the SRAM pad budget. At 225
degrees the routed design of run 5 of the place-and-route record
(``runs/top-pnr-grade8.md``, pad check in ``runs/pad-check-grade8.md``) kept
+0.114 ns of setup and +1.246 ns of hold at the capture flops, and three
steps later, at 252 degrees, the same routes would give about +0.68 ns each,
both taking no hold for the capture flop. On the committed seed of the
release 2.1 run (commit bb00ea7, ``runs/release-2.1-grade8/pad-check.txt``),
at 252 degrees and with the capture flop hold taken, the read data kept
+0.264 ns of setup and +0.417 ns of hold, and the calibration marker,
launched from the I/O cells, kept +1.120 ns and +1.721 ns. The read data
setup was +0.417 ns in the release 1.0 run (commit 2162ad6). The routes from
the data pads to the capture flops change with every placement, so you must
rerun ``make pad-check`` on each routed design rather than reuse these
figures.

Grade 7 captures 3 fine steps later, at 3 whole VCO cycles and 7 eighths
(5.8125 ns, 279 degrees). On the four grade 7 seeds of run 3 of the grade 7
place-and-route record (``runs/top-pnr-grade7.md``), still at 252 degrees,
the read data missed its setup by 0.218 to 0.327 ns with 0.864 to 1.005 ns of
hold, because the grade 7 input buffer and routes are slower. The grade sets
``CLKOS_FPHASE`` of ``pll_sram`` to 7 instead of 4. At 279 degrees all four
seeds of run 4 (commit 8a1bea9) passed every SRAM pad check, with +0.236 to
+0.345 ns of read setup and +0.302 to +0.443 ns of hold, taking no hold for
the capture flop. In the release 2.1 run, which takes that hold, all four
grade 7 seeds pass every SRAM pad check, and the committed seed keeps
+0.394 ns of read setup and +0.038 ns of hold
(``runs/release-2.1-grade7/pad-check.txt``).

Edge clocks
~~~~~~~~~~~

Each side feeds its edge clock to both of its banks through the edge clock
bridge. nextpnr 0.11 accepts the bridge only when a single ``ECLKSYNCB``
follows it, and then promotes that one cell to the edge clock of both banks.
A bridge followed by one ``ECLKSYNCB`` per bank fails in the packer (both
cells are bound to the same bridge site), and it also crashes the static
placer. The unused ``CLK1`` input of the bridge is left open, because a tied
input asks for a route that does not exist.

After an edge clock starts (key clock detected, or ``pll_eng`` locked), the
reset controller aligns its divider: it stops the edge clock, resets
``CLKDIVF`` and the ``IDDRX2F`` or ``ODDRX2F`` cells, and restarts the edge
clock, in a 16-cycle ``ref_clk`` sequence. The divided clock stops for
120 ns during the sequence.

The ``IDDRX2F`` cells give the earliest bit of a lane on Q0, which
``kp_top`` places at lane bit ``4i+3``. The ``ODDRX2F`` cells send D0 first,
fed from lane bit ``4i+3``. ``res_clk`` is an ``ODDRX2F`` that sends the
pattern 1010, so it leaves edge aligned with the data lanes.

The sample point of the key lanes depends on the insertion delay of
``key_clk`` through the bridge and ``ECLKSYNCB``. Each lane therefore reaches
its ``IDDRX2F`` through a fixed input delay (``DELAYG``) set to
``ECLKBRIDGE_CENTERED``, which matches the data path to that insertion delay.
This is the centred X2 receive mode, and the result link uses the aligned X2
transmit mode. The rate and latency budgets give both windows. Note that the
delay must carry ``DEL_VALUE`` as the name ``DELAY0``, because the synthesis
front end writes every default parameter and nextpnr takes a numeric
``DEL_VALUE`` (0 by default) over the delay of the mode.

Constraints
~~~~~~~~~~~

``constraints/kingpost.lpf`` gives a ``FREQUENCY`` for the three clock ports
and for every internal clock net in ``flow/clocks.txt``. nextpnr derives the
PLL outputs from ``ref_clk`` as well, and the two must agree. nextpnr has no
false path or maximum delay constraint, so it does not time the crossings as
paths. Their routed delays are checked against the bounds below instead. The
edge clocks (``key_clk``, ``rx_eclk`` and ``tx_eclk``) reach edge clock cells
and IOLOGIC only, so nextpnr reports no Fmax for them, and it does not time
the pads against them either. The key and result link windows rest on the
arithmetic of the budgets.

The SRAM outputs leave from I/O registers on the falling edge of
``sram_clk``, but nextpnr ignores the clock inversion in the I/O cell and
times the path from the fabric flop into each register as a full cycle.
``flow/sram_pads.py`` therefore holds every flop that feeds such a register
within six columns of its pad, and ``make pad-check`` checks the half
cycle on the routed design.

Crossings
---------

Each crossing is one of these mechanisms:

* a FIFO with Gray-coded pointers and a two-sided reset (``kp_cdc_fifo``);
* a level, or a Gray-coded or toggled value, through a two-flop synchronizer
  (``kp_sync``), where the receiver acts only on a value that has held still
  or, for a clock beat, only on its changes;
* a toggle handshake for a pulse (``kp_pulse_sync``), with pulses at least
  three destination cycles apart;
* a request and acknowledge handshake (two ``kp_sync``) around a register
  that is held still from before its request until after the receiver has
  taken it, or a held register that the protocol gives enough time;
* an asynchronous reset or set that is released only while the receiving
  clock cannot capture, or whose release is followed by a synchronizer.

The routed delay from the launching flop to the first synchronizer flop,
from a held register to the register that takes it, and from a FIFO write
port to the read registers, must stay below the smaller of the two clock
periods. That keeps a Gray code from being seen more than one step apart.
Where the engine period sets the bound, the Bound column gives the grade 8
figure and the grade 7 figure in parentheses. The check itself takes both
periods from the constraints of the routed run, so it needs no grade of its
own. A FIFO and a request and
acknowledge handshake also cross back from the reading side (read pointer,
acknowledge), and that direction falls under the same row. The board reset
pin has no routed check, because ``rst_n`` has no timing relation to
``ref_clk`` and two flops follow its release.

Each row names the instances that take its crossing. The Synchronizer column
gives the receiving instance: a ``kp_sync`` or ``kp_pulse_sync``, the flop
that takes an asynchronous set, or, for a FIFO, the ``kp_cdc_fifo``
instance, which stands for its four synchronizers (``u_wr_ptr_sync``,
``u_rd_ptr_sync``, ``u_request_sync`` and ``u_reader_sync``). The Source
register column gives the registers whose value is held still while the
other side reads it, and the reset flops whose assertion is asynchronous.
Their loads can be any flop of the receiving clock. In both columns ``*``
stands for one index or one part of a name.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Unit
     - What crosses
     - Mechanism
     - Synchronizer
     - Source register
     - Bound
     - Routed check
   * - ``rx_clk``
     - ``eng_clk``
     - ``kp_rx_fifo``
     - Key words, four banks
     - FIFO
     - ``rx_fifo.g_bank[*].u_bank``
     -
     - 8.33 ns
     - Delay
   * - ``rx_clk``
     - ``eng_clk``
     - ``kp_rx_fifo``
     - Key clock beat
     - ``kp_sync``
     - ``rx_fifo.u_beat_sync``
     -
     - 8.33 ns
     - Delay
   * - ``rx_clk``
     - ``eng_clk``
     - ``kp_rx_fifo``
     - Link locked and write side ready, for ``keys_open``. Both bits are
       levels, and ``keys_open`` is their AND with the engine side's state,
       so a skew of one cycle between them only delays the opening
     - ``kp_sync``
     - ``rx_fifo.u_open_sync``
     -
     - 8.33 ns
     - Delay
   * - ``eng_clk``
     - ``tx_clk``
     - ``kp_result_asm``
     - Result frames
     - FIFO
     - ``result_asm.u_frames``
     -
     - 8.33 ns
     - Delay
   * - ``eng_clk``
     - ``tx_clk``
     - ``kp_result_asm``
     - Key epoch
     - Gray code, ``kp_sync``
     - ``result_asm.u_epoch_sync``
     -
     - 8.33 ns
     - Delay
   * - ``eng_clk``
     - ``tx_clk``
     - ``kp_result_asm``
     - Receive FIFO taking keys (frame lock bit)
     - ``kp_sync``
     - ``result_asm.u_open_sync``
     -
     - 8.33 ns
     - Delay
   * - ``rx_clk``
     - ``tx_clk``
     - ``kp_result_asm``
     - Retrain request, far-end retrain level
     - ``kp_sync``
     - ``result_asm.u_retrain_sync``, ``result_asm.u_far_sync``
     -
     - 8.33 ns
     - Delay
   * - ``reg_clk``
     - ``tx_clk``
     - ``kp_result_asm``
     - Training request
     - ``kp_pulse_sync``
     - ``result_asm.u_host_train.u_sync``
     -
     - 8.33 ns
     - Delay
   * - ``eng_clk``
     - ``sram_clk``
     - ``kp_sram_port``
     - Read requests, write requests
     - FIFO
     - ``sram_port.u_requests``, ``sram_port.u_writes``
     -
     - 7.50 ns
     - Delay
   * - ``sram_clk``
     - ``eng_clk``
     - ``kp_sram_port``
     - Read returns
     - FIFO
     - ``sram_port.g_returns*.u_returns``
     -
     - 7.50 ns
     - Delay
   * - ``sram_clk``
     - ``eng_clk``
     - ``kp_sram_port``
     - Write acknowledge count
     - Gray code, ``kp_sync``
     - ``sram_port.u_ack_sync``
     -
     - 7.50 ns
     - Delay
   * - ``sram_cap_clk``
     - ``sram_clk``
     - ``kp_sram_ctrl``
     - Captured read data
     - FIFO
     - ``sram_port.u_ctrl.u_capture``
     -
     - 7.50 ns
     - Delay
   * - ``sram_clk``
     - ``sram_cap_clk``
     - ``kp_sram_ctrl``
     - Capture reset
     - ``kp_sync``
     - ``sram_port.u_ctrl.u_cap_rst``
     -
     - 7.50 ns
     - Delay
   * - ``reg_clk``
     - ``eng_clk``
     - ``kp_host``
     - Table commands
     - FIFO
     - ``host.u_commands``
     -
     - 11.1 ns (13.9 ns)
     - Delay
   * - ``eng_clk``
     - ``reg_clk``
     - ``kp_host``
     - Error log entries, one at a time
     - Request and acknowledge, held entry, ``kp_sync``
     - ``host.u_entry_request``, ``host.u_entry_ack``
     - ``host.entry_held``
     - 11.1 ns (13.9 ns)
     - Delay
   * - ``reg_clk``
     - ``sram_clk``
     - ``kp_host``, ``kp_sram_scrub``
     - ``SCRUB_SRAM_WORDS``
     - Request and acknowledge, held value, ``kp_sync``
     - ``sram_port.u_scrub.u_sync``, ``host.u_words_ack``
     - ``host.scrub_words``
     - 7.50 ns
     - Delay
   * - ``reg_clk``
     - ``eng_clk``
     - ``kp_scrub``
     - Scrub enable
     - ``kp_sync``
     - ``scrub.u_sync``
     -
     - 11.1 ns (13.9 ns)
     - Delay
   * - ``eng_clk``
     - ``sram_clk``
     - ``kp_scrub``, ``kp_sram_scrub``
     - SRAM sweep run level and start toggle
     - ``kp_sync``
     - ``sram_port.u_scrub.u_sync``
     -
     - 7.50 ns
     - Delay
   * - ``sram_clk``
     - ``eng_clk``
     - ``kp_sram_scrub``, ``kp_scrub``
     - SRAM sweep done toggle
     - ``kp_sync``
     - ``scrub.u_sync``
     -
     - 7.50 ns
     - Delay
   * - ``eng_clk``
     - ``reg_clk``
     - ``kp_host``
     - Engine counters, ``TW_APPLIED``, ``FENCE_DONE`` and ``KEY_EPOCH``
     - Request and acknowledge, held snapshot, ``kp_sync``
     - ``host.u_snap_request``, ``host.u_snap_ack``
     - ``host.snap_eng``
     - 11.1 ns (13.9 ns)
     - Delay
   * - ``qspi_sck``
     - ``reg_clk``
     - ``kp_host``
     - Write, read and done toggles, with the address and data they hand over
     - Toggles, ``kp_sync``
     - ``host.u_toggle_sync``
     - ``host.u_target.write_addr``, ``host.u_target.write_high``,
       ``host.u_target.write_low``, ``host.u_target.write_first``,
       ``host.u_target.read_addr``, ``host.u_target.done_addr``
     - 20.0 ns
     - Delay
   * - ``reg_clk``
     - ``qspi_sck``
     - ``kp_qspi_target``
     - Read data
     - Held register, taken at least 7 ``qspi_sck`` clocks after its request
     -
     - ``host.read_data``
     - 20.0 ns
     - Delay
   * - PLL lock, ``reg_clk``
     - ``qspi_sck``
     - ``kp_qspi_target``
     - Register reset or PLL loss (``blocked``)
     - Asynchronous set, read from the fourth edge of a transfer
     - ``host.u_target.cut``
     -
     - 20.0 ns
     - Delay
   * - Pin ``qspi_cs_n``
     - ``qspi_sck``
     - ``kp_qspi_target``
     - Transfer start and end
     - Asynchronous reset, moved only while ``qspi_sck`` is low
     -
     -
     - 8.0 ns
     - Pin to reset inputs
   * - ``rx_clk``
     - ``reg_clk``
     - ``kp_host``
     - Link state
     - ``kp_sync``
     - ``host.u_link_sync``
     -
     - 8.33 ns
     - Delay
   * - ``rx_clk``
     - ``reg_clk``
     - ``kp_host``
     - CRC error and lock loss counts, copied in ``rx_clk`` and held
     - Request and acknowledge, held copy, ``kp_sync``
     - ``host.u_rx_request``, ``host.u_rx_ack``
     - ``host.rx_held``
     - 8.33 ns
     - Delay
   * - PLL lock, ``eng_clk``, ``sram_clk``
     - ``reg_clk``
     - ``kp_host``
     - PLL locks, engine ready, SRAM ready
     - ``kp_sync``
     - ``host.u_flag_sync``
     -
     - 7.50 ns
     - Delay
   * - ``rx_clk``
     - ``reg_clk``
     - ``kp_resets``
     - Key clock beat
     - ``kp_sync``
     - ``resets.beat_synchronizer``
     -
     - 8.33 ns
     - Delay
   * - PLL lock, ``reg_clk``
     - ``ref_clk``
     - ``kp_resets``
     - PLL locks, key clock present, soft reset toggles
     - ``kp_sync``
     - ``resets.status_synchronizer``, ``resets.soft_synchronizer``
     -
     - 10.0 ns
     - Delay
   * - ``ref_clk``
     - ``reg_clk``
     - ``kp_resets``
     - Reset-seen toggles
     - ``kp_sync``
     - ``resets.seen_synchronizer``
     -
     - 10.0 ns
     - Delay
   * - ``ref_clk``
     - ``reg_clk``, ``eng_clk``, ``sram_clk``, ``rx_clk``, ``tx_clk``
     - ``kp_reset_sync``, ``kp_resets``
     - Domain reset requests, board reset
     - Asynchronous assertion, three-flop release
     - ``resets.*_reset``, ``resets.*_board_reset``
     - ``resets.board_rst``, ``resets.*_reset.hold``
     - 7.50 ns
     - Delay
   * - ``ref_clk``
     - ``rx_clk``, ``tx_clk``
     - ``kp_resets``, ``kp_clocks``, ``kp_top``
     - Edge clock stop, divider and DDR cell resets
     - Stop input of ``ECLKSYNCB``, and asynchronous resets released while
       the edge clock is stopped
     -
     - ``resets.rx_div_rst``, ``resets.tx_div_rst``
     - 8.33 ns
     - Delay
   * - Pin ``rst_n``
     - ``ref_clk``
     - ``kp_resets``
     - Board reset
     - Asynchronous assertion, two-flop release
     -
     -
     - None
     - None

Host port crossings
~~~~~~~~~~~~~~~~~~~

The QSPI target runs on ``qspi_sck`` alone, which the host gates. No flop is
clocked by ``qspi_cs_n`` or by any other data signal. ``qspi_cs_n`` is the
asynchronous reset of the transfer state (clock count, nibble count, command
pairing and output enable), so a transfer starts when it falls and
ends when it rises. The host moves ``qspi_cs_n`` only while ``qspi_sck`` is
low, with the setup, hold and high times of the Host port section of the
interface specification. The release therefore comes at least 10 ns before
the first rising edge, and the assertion at least 10 ns after the last one.
The bound of 8.0 ns is that setup time less 0.5 ns of board skew between the
two pins and 1.5 ns for the recovery time of the flops, both assumed. The
delay of ``qspi_sck`` itself from its pin to the flops (general routing to
the clock buffer) only adds to the margin and is left out.

The register side takes a toggle within four ``reg_clk`` cycles (80 ns): up
to two to see it through the synchronizer, one more when the first flop
resolves late, and one to act. The target changes a handed-over address or
data word no sooner than 8 ``qspi_sck`` clocks (160 ns) after its toggle, so
the register side always reads a settled value. A read request is answered
in ``read_data`` within those four cycles. The target takes ``read_data`` on
a rising edge of ``qspi_sck``, 8 clocks (160 ns) after the request for the
first word and 7 clocks (140 ns) after it for the next words. With the
routed delays of the toggle and of ``read_data`` inside their 20 ns bounds,
the data are settled at most 120 ns after the request, which leaves 20 ns
at 50 MHz. A slower ``qspi_sck`` only adds time.

A register reset or PLL loss (``blocked``) sets a flop (``cut``) in the
``qspi_sck`` domain at once, even while the host has paused ``qspi_sck``. It
stays set until the first rising edge of the next transfer clears it, so a
reset that starts and ends inside a pause still refuses the first edge after
the pause and every later one. Its set can be released against a different
input only on that first edge. The target reads the flop from the fourth
rising edge on, so a late release there has three ``qspi_sck`` periods (60 ns
at 50 MHz, more when the host pauses) to settle before any action depends on
it. A set that falls just before an edge of a running transfer can reach the
flops of that edge in either state. Each toggle then either moves or does
not, and the word or request that ends on that edge is taken as ending just
before the reset or as cut by it. Both are correct, because the two events
fall together, and no toggle moves after that edge. ``blocked``, ``cut`` and
``qspi_cs_n`` also gate the output enable directly, so the data lines are
released as soon as a reset starts, stay released after it and are released
when the transfer ends.

The routed check covers the delays of these crossings (the rows above). The
cycle counts and the host's timing rest on the argument of this section and
on the host port bench, which runs transfers at the minimum ``qspi_cs_n``
times and reads at 50 MHz at eight phases of ``reg_clk``.

Resets
------

Every domain has its own active-high reset, asserted at once and released on
the third edge of its own clock by ``kp_reset_sync``. The reset controller
in ``kp_resets`` holds a domain in reset while any of these is true:

.. list-table::
   :header-rows: 1

   * - Domain
     - Held while
   * - Register (``reg_rst``)
     - Board reset, its soft reset, ``pll_reg`` unlocked
   * - Engine (``eng_rst``)
     - Board reset, its soft reset, ``pll_eng`` unlocked
   * - SRAM (``sram_rst``)
     - Board reset, its soft reset, ``pll_sram`` unlocked
   * - Receive (``rx_rst``)
     - Board reset, its soft reset, key clock absent or its edge clock not
       yet aligned
   * - Transmit (``tx_rst``)
     - Board reset, its soft reset, ``pll_eng`` unlocked or its edge clock
       not yet aligned

No domain waits for another. When the board reset ends with every PLL
locked, the register, engine and SRAM domains are released in the same
``ref_clk`` cycle, each on its own clock. The transmit domain follows once
its edge clock has been aligned, and the receive domain once the key clock
has been detected and its edge clock aligned. A PLL that locks late only
delays its own domains. Every crossing FIFO completes its two-sided reset
whichever side leaves reset first, so the order does not matter to the
crossings.

Each unit takes its reset from its own copy flop in ``kp_top``
(``kp_reset_copy``), which the placer can put beside the unit, so that no
reset net has to cross the die within one cycle. Every copy follows the
synchronizer of its domain one cycle later, in assertion as in release.

.. list-table::
   :header-rows: 1

   * - Copy
     - Domain
     - Unit
   * - ``key_rx_reset``
     - Receive
     - ``kp_key_rx``
   * - ``rx_fifo_rx_reset``, ``rx_fifo_eng_reset``
     - Receive, engine
     - ``kp_rx_fifo``, one copy for each side
   * - ``sched_reset``, ``engine_reset``, ``scrub_reset``
     - Engine
     - ``kp_sched``, ``kp_engine``, ``kp_scrub``
   * - ``result_eng_reset``, ``result_tx_reset``
     - Engine, transmit
     - ``kp_result_asm``, one copy for each side
   * - ``sram_eng_reset``
     - Engine
     - ``kp_sram_port``, engine side
   * - ``sram_sram_reset``
     - SRAM
     - ``kp_sram_scrub``
   * - ``sram_ctrl_reset``
     - SRAM
     - ``kp_sram_ctrl``, and through it the SRAM side of the port's FIFOs
   * - ``host_reg_reset``, ``host_eng_reset``
     - Register, engine
     - ``kp_host``, one copy for each side

The SRAM controller has a copy of its own, because it is placed at the top
pads. A copy shared with the rest of the SRAM domain started the worst
``sram_clk`` path in run 8 of the place-and-route record. The controller
holds the SRAM side of the port's request, write and return FIFOs in reset
from its copy until it has aligned its read capture again and every finished
write has been acknowledged. It also passes its reset through a two-flop
synchronizer into ``sram_cap_clk`` for the write side of its capture FIFO.

Note that a copy has no asynchronous set, so when a clock stops, its units
see the reset from the second edge after the clock returns. The units of the
receive domain therefore run one cycle on their old state after the key clock
returns, and the two-sided reset of the receive FIFO that follows discards
anything written in that cycle.

A few flops take the board reset alone, through their own synchronizers, so
that they survive a reset of their domain. ``kp_sched`` keeps the key epoch
and its flush phase on the board reset in ``eng_clk``. The key clock
detector, the soft reset toggles and the reset-seen logic use it in
``reg_clk``, and the key clock beat counter in ``rx_clk``.

A reset never clears a table memory. The direct table, the stage memories and
the SRAM keep their contents through every reset, and only the control state
around them is cleared.

Counters
~~~~~~~~

Only ``ERRLOG_LOST`` is cleared by reading it. Every other counter is cleared
only by a reset of the domain that keeps it and by the board reset, which
resets every domain.

.. list-table::
   :header-rows: 1

   * - Counters
     - Kept in
     - Cleared by
   * - ``CNT_KEYS_V4``, ``CNT_KEYS_V6``, ``CNT_PARITY``, ``CNT_SCRUB_PASSES``
     - Engine
     - Engine reset
   * - ``CNT_RESULTS``, ``CNT_DROPPED``, ``CNT_NO_ROUTE``
     - Engine (result assembly)
     - Engine reset
   * - ``CNT_ECC_CORRECTED``, ``CNT_ECC_FATAL``
     - Engine (SRAM port)
     - Engine reset
   * - ``CNT_CRC_ERRORS``, ``CNT_LOCK_LOSSES``
     - Register, from never-reset counts in the receive domain
     - Register reset
   * - ``TW_ACCEPTED``, ``ERRLOG_LOST``
     - Register
     - Register reset (``ERRLOG_LOST`` also by its read)

A receive reset does not clear ``CNT_CRC_ERRORS`` or ``CNT_LOCK_LOSSES``,
and a reset that breaks a locked link counts as a lock loss. An SRAM reset
clears no counter.

Soft resets
~~~~~~~~~~~

Writing one to a bit of ``SOFT_RESET`` makes ``kp_host`` pulse
``soft_reset_req`` in ``reg_clk``. The pulse flips a toggle in ``reg_clk``
that only the board reset clears, and the toggle is counted out in
``ref_clk``. A soft reset of the register domain therefore runs to its end
even though it resets the logic that asked for it. Each soft reset holds
its domain in reset for 64 to 72 ``ref_clk`` cycles, the spread coming from
the synchronizers and the release on the clock of the domain.

When a domain leaves reset for any cause, ``domain_reset_seen`` pulses its
bit for one ``reg_clk`` cycle, and ``kp_host`` sets the sticky bit of
``RESET_FLAGS``. A pulse that falls while the register domain is itself in
reset waits until the register domain is out of reset.

Key clock loss and return
~~~~~~~~~~~~~~~~~~~~~~~~~

A 4-bit counter runs on ``rx_clk``, and its top bit toggles every 8 cycles.
The detector in ``reg_clk`` declares the key clock present after 4 toggles,
each within 16 ``reg_clk`` cycles of the last, and absent after 16
``reg_clk`` cycles with no toggle. The detector takes the board reset only.

When the key clock stops, ``rx_rst`` is asserted within 0.5 µs. The write
side of the receive FIFO stops with the clock, so the FIFO cannot start its
reset handshake. Its read side therefore watches a beat of its own, bit 2 of
a counter on ``rx_clk`` (one change every 33.3 ns), and declares the clock
lost after 16 ``eng_clk`` cycles without a change, 178 ns on grade 8 and
222 ns on grade 7. The engine then stops reading the FIFO, flushes it and
the key epoch advances. The clock counts as back after four changes of the
beat, by which time the write side has started its reset, and the two-sided
reset of the FIFO completes the flush.

The 16 cycles are longer than the 120 ns stop of the edge clock alignment on
both grades. The watch fires when 18 engine cycles pass without a change of
its beat, so, counting the 33.3 ns beat period and a cycle of sampling, it
reports every stop longer than about 180 ns on grade 8 and 230 ns on grade 7.
The detector in ``reg_clk`` reports the clock absent only when 18 of its
cycles (360 ns) pass without a change of its own beat, which changes every
66.7 ns, so it needs a stop of about 270 ns or more. Every stop that resets
the receive domain therefore also stops the reads. Note that grade 7 leaves
only about 40 ns between the two, against about 90 ns on grade 8, so a
slower engine clock would need a shorter count. These figures are worked out
from the counts and have not been measured.

When the key clock returns, ``rx_rst`` is released within 0.60 µs. The bound
is the sum of these worst cases:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - First beat toggle and three more (32 ``rx_clk`` cycles)
     - 267 ns
   * - Synchronizer, edge register and detector (4 ``reg_clk`` cycles)
     - 80 ns
   * - Synchronizer into ``ref_clk`` (3 ``ref_clk`` cycles)
     - 30 ns
   * - Edge clock alignment and hold register (18 ``ref_clk`` cycles)
     - 180 ns
   * - Reset release and local copy (4 ``rx_clk`` cycles)
     - 33 ns
   * - Total
     - 590 ns

The far end starts its 128-word training burst (1.07 µs) when the clock
starts, so at most 72 words of the burst pass before the receiver is out of
reset. The receiver learns its bit slip and skew from the remaining 56 words,
of which it needs at most 28 (three training periods of each lane plus the
skew). Lock then needs 4 words with a good CRC after the burst, so the relock
takes about 1.2 µs from clock return, against the 10 µs of the
specification. If that burst is missed, the request stays raised for 512
words, drops for 16 and rises again, and the far end answers the new edge
within 64 words with another burst. With 4 words for lock, that is
0.59 µs + 724 words = 6.6 µs from clock return.

Refusing transfers in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Domain in reset
     - What happens
     - How each port refuses
   * - Register
     - Registers return to their reset values, and ``RESET_FLAGS.reg`` is
       set when the reset ends.
     - The QSPI target releases ``qspi_io`` at once when ``reg_rst`` is
       asserted or ``pll_reg`` unlocks, and refuses every transfer that
       such a reset meets, from its start or in its middle, until
       ``qspi_cs_n`` rises. The table command FIFO resets on both sides,
       and ``TW_PORT`` takes no command until the host clears bit 0 of
       ``RESET_FLAGS``.
   * - Engine
     - Lookups in flight are lost, and tables keep their contents.
     - The receive FIFO, the table command FIFO, the SRAM request, write and
       return FIFOs and the result frame FIFO reset on both sides, and no
       side writes until it has seen the other side out of reset. Key words
       that arrive meanwhile are not written, and the epoch in the result
       frames marks their tags as lost. ``TW_PORT`` takes no command until
       the host clears bit 1 of ``RESET_FLAGS``.
   * - SRAM
     - The controller finishes the data phase of every write already issued,
       then drops its queues and calibrates its read capture again. Lookups
       waiting for the SRAM are answered with the dropped status.
     - The SRAM request, write and return FIFOs reset on both sides and stay
       closed until the capture is aligned and every finished write is
       acknowledged. Returns carry a reset epoch, so a return from before the
       reset is discarded.
   * - Receive
     - The receiver returns to untrained and asks for a training burst.
     - The receive FIFO resets on both sides and the engine flushes it.
       The edge clock is aligned again before the reset is released when the
       key clock was lost.
   * - Transmit
     - The transmitter sends a training burst when it leaves reset.
     - The result frame FIFO resets on both sides, so the engine side holds
       its frames until the transmit side is ready.

Checks
------

``make top-unit`` simulates the bench ``tb/unit/top/tb_clocks_resets.sv``
in Icarus Verilog and in Verilator with the simulation models of
``sim/primitives/``. It measures every PLL output and ``rx_clk``, the capture
clock phase, the reset release of every domain, three key clock losses and
returns against the bounds above, the bit order of ``IDDRX2F`` and
``ODDRX2F``, each soft reset alone (the reset of that domain only, its
length and one reset-seen pulse) and a board reset.

``make crossing-check`` reads the crossing table above, the detailed timing
report of the routed committed seed and, where it must trace a source, the
routed design beside the report. nextpnr lists each crossing arc as the
net that drives a flop input, with the arrival from the launching clock
edge. The check assigns every arc between two different clocks to a row
checked by delay. The arc must join two clocks of the row, and it must
either end in one of the row's synchronizers or be launched only by the
row's source registers. The launching registers are found by tracing the
routed netlist back through LUTs, carry cells and the read side of LUT RAM
to the first flops of the launching clock. Every arc of a row must arrive
within the smaller of the two periods, taken from the constraints of the
run.

The check fails on an arc that no row takes, and it names the flop input
and its launching registers. A crossing between two clocks that already
have a row therefore fails unless it lands on a listed synchronizer or
comes only from listed source registers. It also fails on a row without an arc,
on a row checked by delay that names no synchronizer or source register, on
a clock without a constraint and when the routed design cannot be read for
a trace. For a pin row, it checks the routed delay from the pin buffer to
every load against the bound of the row, and every load must be a flop of
the listed clock. nextpnr times an asynchronous set or reset input like a
data input of its flop, so those arcs are checked too. A row whose routed
check is None is not checked. A PLL lock output is not clocked, and nextpnr
does not time it.

On the committed seed of each grade in the release 2.1 run (commit bb00ea7,
``runs/release-2.1-grade8/crossings.txt`` and
``runs/release-2.1-grade7/crossings.txt``) the check passes 32 of 32 rows, the
31 rows checked by delay and the ``qspi_cs_n`` pin row. The rows checked by
delay hold 1,189 arcs on grade 8 and 1,193 on grade 7. The smallest margin on
both grades is that of row 32, ``ref_clk`` to the edge clock stop and the
divider and DDR cell resets, which arrive within 5.05 ns on grade 8 and
5.26 ns on grade 7, against 8.33 ns. The ``qspi_cs_n`` pin row reaches its
10 reset inputs within 1.46 ns on grade 8 and 1.63 ns on grade 7, against
8.00 ns. The engine-clock rows take the 13.9 ns period on grade 7, as the
check reads each period from the run's own constraints.
``make check-selftest`` plants two crossings between clocks that already have
rows (the key epoch Gray code taken straight into a transmit flop, and the
live QSPI address read in ``reg_clk``), and the check reports each of them.

``make clock-net-check``, which ``make pack-check`` runs, lists the net on
every clock pin of the synthesized netlist (flops, block and distributed RAM,
DDR cells and the clock network cells). It fails unless each net is a clock
of ``flow/clocks.txt`` or a clock with a ``FREQUENCY`` in the LPF, and on a
cell type whose clock pins it does not know. A clock network cell may also
take the output of another one, such as a PLL output on its way to an edge
clock bridge.

Pin and bank plan
=================

The image targets the LFE5U-85F in the CABGA381 package. The key link enters
on the left banks, the result link leaves on the right banks, the SRAM takes
every bonded pin of the two top banks, and the host port sits on
configuration pins of bank 8 at the bottom. All package facts (bonded pins,
banks, pair positions and pin functions) come from the Trellis database for
this package (``iodb.json`` of the LFE5U-85F).

The plan is the same on both speed grades. Every port keeps its pin, bank,
I/O standard and attributes, and the banks keep their voltages. The grade 7
LPF differs from the grade 8 one in a single line, the ``FREQUENCY`` of
``eng_clk`` (72 MHz instead of 90 MHz).

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used
   * - 6, 7
     - Left
     - 2.5 V
     - ``key_clk`` and ``key_data[19:0]``, LVDS inputs
     - 42 of 65
   * - 2, 3
     - Right
     - 2.5 V
     - ``res_clk`` and ``res_data[13:0]``, LVDS outputs, ``ref_clk``,
       ``rst_n``
     - 32 of 67
   * - 0, 1
     - Top
     - 3.3 V
     - SRAM
     - 60 of 60
   * - 8
     - Bottom
     - 3.3 V
     - QSPI host port and ``irq_n``
     - 7 of 13

A differential port is placed on its true pin (A or C) and takes the
complement pin (B or D) of the same PIO pair with it.

Key link
~~~~~~~~

The left banks hold 32 input pairs (16 in each bank). ``key_clk`` is placed
on ``PCLKT6_0`` (H2, complement G1), a clock input pair of bank 6, so that it
reaches the edge clock bridge on dedicated routing. Lanes 0 to 9 use the
bank 6 pairs nearest the clock pair and lanes 10 to 19 the bank 7 pairs
nearest it. Every key input has the on-chip 100 ohm differential termination
(``DIFFRESISTOR=100``), so the board needs no termination resistor.

Each key lane uses the input delay and the ``IDDRX2F`` of its own PIO. nextpnr
packs a delay only into a PIO with a ``LOCATE``, which every key lane has, and
the delay must drive nothing but the ``IDDRX2F``. The board must keep every
lane within the mismatch to ``key_clk`` that the key link budget assumes.
Whole bit times of skew do not count, because the receiver removes them.

Result link
~~~~~~~~~~~

True LVDS outputs exist only on A/B pairs of the left and right banks, and
the right banks have 17 of them. ``res_clk`` and the 14 lanes use 15, which
leaves out the pairs at rows 11 (C18/D17, the URC PLL input pair) and 92
(U18/U17). ``ref_clk`` is placed on ``LRC_GPLL0T_IN`` (U16), a dedicated PLL
input of bank 3 that is not an A/B pair. ``rst_n`` is placed on R16, a C pin of
bank 3. Both are LVCMOS25 inputs in a 2.5 V bank.

SRAM
~~~~

The two top banks have 60 bonded pins (27 in bank 0 and 33 in bank 1), and
the SRAM needs exactly 60 signals: ``sram_a[18:0]``, ``sram_dq[35:0]``,
``sram_clk_o``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n`` and
``sram_adv_n``. The board must therefore tie off the SRAM byte writes, clock
enable, sleep and burst mode pins. The pins are assigned in column order: the
address from the left corner, then the controls, then ``sram_clk_o`` at the
middle of the die (A10), then the data bus from A11, whose first three bits
are still in bank 0. Outputs use ``SLEWRATE=FAST`` and ``DRIVE=8``.

The address, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, the write data and
the enable of every data pad leave from a register in the I/O cell of their
pin (``kp_pad_reg``), clocked on the falling edge of ``sram_clk``. That is 94
registers in 58 I/O cells. ``sram_adv_n`` is tied low and has no register.
``sram_clk_o`` is forwarded by an ``ODDRX1F`` on the rising edge, so the SRAM
samples each output half a cycle after it leaves. Read data are captured in
the fabric on ``sram_cap_clk``. The clock and reset plan gives the phase of
that clock and the timing exception of the I/O registers.

Host port
~~~~~~~~~

Bank 8 has 13 bonded pins, all of them sysCONFIG pins. A pin of this bank is
usable after configuration when the port that owns it is disabled, so the
LPF sets ``MASTER_SPI_PORT``, ``SLAVE_SPI_PORT`` and ``SLAVE_PARALLEL_PORT``
to ``DISABLE`` and ``CONFIG_IOVOLTAGE`` to 3.3. The usable set was found as
follows:

* The package map of the Trellis database lists the 13 pins as ordinary PIOs,
  so nextpnr can place user I/O on them. The dedicated configuration pins
  (CCLK, CFG, PROGRAMN, INITN, DONE and JTAG) are not in the list.
* The pin functions in the database name the configuration role of each pin.
  The five pins that a master SPI boot flash drives (``D0/MOSI``,
  ``D1/MISO``, ``D2``, ``D3`` and ``CSSPIN``) are left alone, because the
  flash stays connected to them after configuration.
* The remaining eight pins (``D4`` to ``D7``, ``SN/CSN``, ``CS1N``,
  ``DOUT/CSON`` and ``WRITEN``) serve the seven host signals. ``SN/CSN`` is
  left spare, so the host chip select can never select the slave SPI port.
* ``make pack-check`` packs the design with this LPF.

No pin of bank 8 is clock capable, so ``qspi_sck`` (U2, ``CS1N``) reaches
the clock network through general routing. ``qspi_cs_n`` (T3, ``WRITEN``)
drives the asynchronous reset of the target's transfer state, and the clock
and reset plan bounds its routed delay. ``irq_n`` is placed on R3
(``DOUT/CSON``), which the device may drive during configuration, so the
host must ignore the interrupt line until configuration is done. ``irq_n``
is an open-drain output (``OBZ`` with its input tied low) and needs a
pull-up on the board.

Pin table
---------

.. include:: pin_table.inc

Generating and checking
-----------------------

The assignment lives in ``scripts/pinplan.py``, which writes
``constraints/kingpost.lpf`` and the table above. You never edit the LPF by
hand. After a change to the assignment or to ``flow/clocks.txt``, run:

.. code-block:: sh

   make pin-plan

The committed LPF is the grade 8 one. A build with ``GRADE=7`` has
``scripts/pinplan.py`` write its own LPF under ``build/top/grade7/``, from
the same assignment and the grade 7 column of ``flow/clocks.txt``, whenever
either of them changes. Both LPF files are generated, so the two grades
cannot drift apart.

``make pin-check`` reads the LPF back and checks it against the Trellis
database and the port list of ``kp_top``. It fails when any of these rules
is broken:

* every port bit of ``kp_top`` has exactly one ``LOCATE`` and one ``IOBUF``,
  and every LPF line parses;
* every site is a bonded PIO of CABGA381, and no pin is used twice, the
  complement pins of differential ports included;
* the key ports are LVDS on A or C pins of banks 6 and 7, and ``key_clk`` is
  on a ``PCLKT`` pin;
* the result ports are LVDS on A pins of banks 2 and 3;
* ``ref_clk`` is LVCMOS25 on a ``GPLL..T_IN`` pin of bank 2 or 3, and
  ``rst_n`` is LVCMOS25 in bank 2 or 3;
* the SRAM ports are LVCMOS33 and use all 60 top-bank pins;
* the host ports are LVCMOS33 on bank 8 and clear of the boot flash pins, the
  ``SYSCONFIG`` line releases the configuration ports, and ``irq_n`` is open
  drain;
* every I/O standard matches the voltage of its bank;
* every clock has its ``FREQUENCY`` for the grade being built;
* the LPF is exactly what the script writes.

When you have routed the design (``make pnr``), the same target also reads
the routed JSON and checks that every port sits on its planned
pin with its planned I/O standard and that every bank carries a single
voltage. On the committed seed of the release 2.1 run (commit bb00ea7) it
passed 21 of 21 checks on each grade. ``make check-selftest`` feeds the check several broken LPF files
and passes only when each is rejected for the planted reason.

# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 30595 | 83640 | 37% |
| Flip-flops | 35594 | 83640 | 43% |
| Distributed RAM | 405 | 10455 | 4% |
| Block RAM (DP16KD) | 160 | 208 | 77% |
| Multipliers | 0 | 156 | 0% |
| I/O | 105 | 365 | 29% |
| PLLs | 2 | 4 | 50% |
| Edge clock syncs | 2 | 10 | 20% |
| Clock dividers | 2 | 4 | 50% |

## Fmax per clock

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| key_clk | 240.00 | not reported | not reported | not reported | not reported |
| ref_clk | 100.00 | 271.22 PASS | 261.99 PASS | 245.22 PASS | 252.97 PASS |
| qspi_sck | 50.00 | 116.96 PASS | 120.13 PASS | 122.34 PASS | 166.33 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 152.00 PASS | 146.65 PASS | 154.87 PASS | 150.81 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 148.94 PASS | 157.43 PASS | 168.32 PASS | 142.59 PASS |
| eng_clk | 90.00 | 111.40 PASS | 114.80 PASS | 104.01 PASS | 112.79 PASS |
| sram_clk | 133.33 | 166.36 PASS | 175.38 PASS | 164.15 PASS | 168.04 PASS |
| sram_cap_clk | 133.33 | 275.79 PASS | 286.94 PASS | 279.02 PASS | 273.30 PASS |
| reg_clk | 50.00 | 158.70 PASS | 161.08 PASS | 170.36 PASS | 158.55 PASS |

The edge clocks (`key_clk`, `rx_eclk`, `tx_eclk`) reach IOLOGIC only, so nextpnr reports no Fmax for them.

## Hold and verdict

nextpnr prints its count of hold (min-delay) violations only when it is above zero, so a routed log whose post-route timing report lacks that line counts as zero, and a log without a post-route report counts as not known.

| Seed | Hold violations | Verdict |
|---|---|---|
| 1 | 0 | met |
| 2 | 0 | met |
| 3 | 0 | met |
| 4 | 0 | met |

## Worst paths

| Delay ns | From clock | To clock | Start | End | Logic levels |
|---|---|---|---|---|---|
| 12.59 | <async> | <async> | `qspi_cs_n$tr_io` | `qspi_io_pad[2].io_buffer` | 2 |
| 8.98 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.g_bank[1].u_bank.rd_addr_TRELLIS_FF_Q_1` | `sched.parser.buffer[2]_TRELLIS_FF_Q_133` | 7 |
| 8.83 | posedge $glbnet$reg_clk | <async> | `host_reg_reset.rst_TRELLIS_FF_Q` | `qspi_io_pad[2].io_buffer` | 3 |
| 8.25 | negedge qspi_cs_n$TRELLIS_IO_IN | <async> | `qspi_cs_n_TRELLIS_FF_CLK` | `qspi_io_pad[2].io_buffer` | 2 |
| 7.78 | <async> | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `qspi_cs_n$tr_io` | `host.u_target.shift_in_TRELLIS_FF_Q_5` | 1 |

## Placement

![placement](placement.png)

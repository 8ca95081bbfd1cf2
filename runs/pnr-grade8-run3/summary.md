# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35230 | 83640 | 42% |
| Flip-flops | 37699 | 83640 | 45% |
| Distributed RAM | 549 | 10455 | 5% |
| Block RAM (DP16KD) | 160 | 208 | 77% |
| Multipliers | 0 | 156 | 0% |
| I/O | 105 | 365 | 29% |
| PLLs | 3 | 4 | 75% |
| Edge clock syncs | 2 | 10 | 20% |
| Clock dividers | 2 | 4 | 50% |

## Fmax per clock

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| key_clk | 240.00 | not reported | not reported | not reported | not reported |
| ref_clk | 100.00 | 184.09 PASS | 182.22 PASS | 198.97 PASS | 217.20 PASS |
| qspi_sck | 50.00 | 164.77 PASS | 166.81 PASS | 174.86 PASS | 164.28 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 161.32 PASS | 151.86 PASS | 160.41 PASS | 149.59 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 189.61 PASS | 196.50 PASS | 199.68 PASS | 192.68 PASS |
| eng_clk | 90.00 | 101.06 PASS | 97.98 PASS | 92.30 PASS | 90.42 PASS |
| sram_clk | 133.33 | 187.76 PASS | 187.93 PASS | 177.27 PASS | 190.26 PASS |
| sram_cap_clk | 133.33 | 297.97 PASS | 270.71 PASS | 300.66 PASS | 269.61 PASS |
| reg_clk | 50.00 | 101.43 PASS | 106.30 PASS | 106.18 PASS | 102.80 PASS |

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
| 9.90 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.read_bank_TRELLIS_FF_Q` | `sched.parser.buffer[3]_TRELLIS_FF_Q_29` | 9 |
| 9.86 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.log_count_TRELLIS_FF_Q_1` | `host.lost_count_TRELLIS_FF_Q_26` | 59 |
| 7.78 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_13` | `host.read_data_TRELLIS_FF_Q_29` | 7 |
| 6.65 | posedge $glbnet$reg_clk | <async> | `host_reg_reset.rst_TRELLIS_FF_Q` | `qspi_io_pad[3].io_buffer` | 2 |
| 6.32 | <async> | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `qspi_io_pad[0].io_buffer` | `host.u_target.word_addr_TRELLIS_FF_Q` | 2 |

## Placement

![placement](placement.png)

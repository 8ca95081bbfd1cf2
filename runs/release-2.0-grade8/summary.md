# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35063 | 83640 | 42% |
| Flip-flops | 37725 | 83640 | 45% |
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
| ref_clk | 100.00 | 209.56 PASS | 189.00 PASS | 176.24 PASS | 168.27 PASS |
| qspi_sck | 50.00 | 172.44 PASS | 158.10 PASS | 151.03 PASS | 144.97 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 145.20 PASS | 162.42 PASS | 157.73 PASS | 168.98 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 186.12 PASS | 182.18 PASS | 183.32 PASS | 201.82 PASS |
| eng_clk | 90.00 | 98.30 PASS | 99.37 PASS | 99.87 PASS | 98.40 PASS |
| sram_clk | 133.33 | 188.25 PASS | 192.72 PASS | 205.38 PASS | 185.22 PASS |
| sram_cap_clk | 133.33 | 297.00 PASS | 281.69 PASS | 255.75 PASS | 282.89 PASS |
| reg_clk | 50.00 | 108.47 PASS | 105.50 PASS | 108.01 PASS | 109.25 PASS |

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
| 10.17 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.read_bank_TRELLIS_FF_Q` | `sched.parser.buffer[3]_TRELLIS_FF_Q_100` | 9 |
| 9.22 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.lost_last_TRELLIS_FF_Q_2` | `host.lost_count_TRELLIS_FF_Q_26` | 50 |
| 8.92 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_11` | `host.read_data_TRELLIS_FF_Q` | 10 |
| 6.89 | posedge $glbnet$rx_clk | posedge $glbnet$rx_clk | `key_rx.burst_index_TRELLIS_FF_Q_2` | `key_rx.fail_age_TRELLIS_FF_Q_2` | 8 |
| 5.80 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `host.u_target.command_TRELLIS_FF_Q_3` | `host.u_target.write_high_TRELLIS_FF_Q_11` | 5 |

## Placement

![placement](placement.png)

# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35201 | 83640 | 42% |
| Flip-flops | 37722 | 83640 | 45% |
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
| ref_clk | 100.00 | 178.38 PASS | 166.11 PASS | 171.06 PASS | 167.31 PASS |
| qspi_sck | 50.00 | 150.92 PASS | 117.95 PASS | 169.41 PASS | 123.81 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 155.09 PASS | 162.10 PASS | 160.51 PASS | 179.37 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 195.92 PASS | 197.86 PASS | 190.80 PASS | 185.49 PASS |
| eng_clk | 90.00 | 96.48 PASS | 95.94 PASS | 97.39 PASS | 97.29 PASS |
| sram_clk | 133.33 | 188.47 PASS | 197.55 PASS | 176.80 PASS | 204.08 PASS |
| sram_cap_clk | 133.33 | 343.29 PASS | 327.55 PASS | 307.79 PASS | 291.89 PASS |
| reg_clk | 50.00 | 110.42 PASS | 110.95 PASS | 107.24 PASS | 108.23 PASS |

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
| 10.37 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.held_valid_TRELLIS_FF_Q` | `sched.parser.buffer[3]_TRELLIS_FF_Q_139` | 9 |
| 9.06 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.lost_last_TRELLIS_FF_Q` | `host.lost_count_TRELLIS_FF_Q_30` | 63 |
| 8.74 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_8` | `host.read_data_TRELLIS_FF_Q_26` | 8 |
| 6.63 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `host.u_target.command_TRELLIS_FF_Q_7` | `host.u_target.write_low_TRELLIS_FF_Q_1` | 6 |
| 6.45 | posedge $glbnet$rx_clk | posedge $glbnet$rx_clk | `key_rx.burst_index_TRELLIS_FF_Q_1` | `key_rx.fail_age_TRELLIS_FF_Q_2` | 8 |

## Placement

![placement](placement.png)

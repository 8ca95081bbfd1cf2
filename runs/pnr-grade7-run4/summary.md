# Place and route, grade 7

Written by scripts/report.py from the nextpnr logs in build/top/grade7. The committed seed is 1.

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
| ref_clk | 100.00 | 170.53 PASS | 178.57 PASS | 172.89 PASS | 185.22 PASS |
| qspi_sck | 50.00 | 167.03 PASS | 134.64 PASS | 136.43 PASS | 142.49 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 132.59 PASS | 145.58 PASS | 128.62 PASS | 131.03 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 182.78 PASS | 178.60 PASS | 169.06 PASS | 172.32 PASS |
| eng_clk | 72.00 | 79.50 PASS | 88.43 PASS | 85.79 PASS | 85.59 PASS |
| sram_clk | 133.33 | 157.53 PASS | 147.73 PASS | 163.08 PASS | 165.76 PASS |
| sram_cap_clk | 133.33 | 275.41 PASS | 269.91 PASS | 241.55 PASS | 292.65 PASS |
| reg_clk | 50.00 | 92.45 PASS | 93.41 PASS | 92.13 PASS | 92.10 PASS |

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
| 12.58 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.held_word_TRELLIS_FF_Q_215` | `rx_fifo.held_word_TRELLIS_FF_Q_286` | 9 |
| 10.82 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.snap_TRELLIS_FF_Q_19` | `host.lost_count_TRELLIS_FF_Q_30` | 66 |
| 9.19 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_13` | `host.read_data_TRELLIS_FF_Q_4` | 8 |
| 7.54 | posedge $glbnet$rx_clk | posedge $glbnet$rx_clk | `key_rx.g_lane[4].nibble_TRELLIS_FF_Q` | `key_rx.word_good_TRELLIS_FF_Q` | 9 |
| 7.36 | posedge $glbnet$reg_clk | <async> | `host_reg_reset.rst_TRELLIS_FF_Q` | `qspi_io_pad[3].io_buffer` | 2 |

## Placement

![placement](placement.png)

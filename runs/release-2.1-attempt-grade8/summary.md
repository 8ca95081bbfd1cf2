# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35144 | 83640 | 42% |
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
| ref_clk | 100.00 | 199.44 PASS | 175.90 PASS | 167.87 PASS | 175.16 PASS |
| qspi_sck | 50.00 | 139.94 PASS | 159.62 PASS | 122.71 PASS | 147.25 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 161.00 PASS | 174.55 PASS | 165.37 PASS | 155.55 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 190.80 PASS | 193.95 PASS | 183.35 PASS | 194.14 PASS |
| eng_clk | 90.00 | 100.70 PASS | 95.26 PASS | 94.10 PASS | 97.39 PASS |
| sram_clk | 133.33 | 182.88 PASS | 189.93 PASS | 179.69 PASS | 186.43 PASS |
| sram_cap_clk | 133.33 | 320.82 PASS | 297.09 PASS | 326.80 PASS | 337.04 PASS |
| reg_clk | 50.00 | 110.17 PASS | 111.83 PASS | 110.07 PASS | 113.62 PASS |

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
| 9.93 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.read_bank_TRELLIS_FF_Q` | `sched.v6_taken_TRELLIS_FF_Q_1` | 9 |
| 9.08 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.snap_TRELLIS_FF_Q_32` | `host.lost_count_TRELLIS_FF_Q_24` | 57 |
| 7.94 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_8` | `host.read_data_TRELLIS_FF_Q_22` | 9 |
| 7.15 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `host.u_target.command_TRELLIS_FF_Q_7` | `host.u_target.write_low_TRELLIS_FF_Q_3` | 6 |
| 6.21 | posedge $glbnet$rx_clk | posedge $glbnet$rx_clk | `key_rx.word_ones_TRELLIS_FF_Q` | `key_rx.fail_age_TRELLIS_FF_Q_2` | 8 |

## Placement

![placement](placement.png)

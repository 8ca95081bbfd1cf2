# Place and route, grade 7

Written by scripts/report.py from the nextpnr logs in build/top/grade7. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35215 | 83640 | 42% |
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
| ref_clk | 100.00 | 144.05 PASS | 145.31 PASS | 171.26 PASS | 182.08 PASS |
| qspi_sck | 50.00 | 124.49 PASS | 118.37 PASS | 134.61 PASS | 136.56 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 144.76 PASS | 137.93 PASS | 140.96 PASS | 135.83 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 168.58 PASS | 167.00 PASS | 158.35 PASS | 159.13 PASS |
| eng_clk | 72.00 | 89.75 PASS | 88.11 PASS | 86.81 PASS | 80.04 PASS |
| sram_clk | 133.33 | 156.76 PASS | 165.29 PASS | 151.63 PASS | 152.60 PASS |
| sram_cap_clk | 133.33 | 299.13 PASS | 301.66 PASS | 270.71 PASS | 299.49 PASS |
| reg_clk | 50.00 | 90.51 PASS | 93.26 PASS | 91.24 PASS | 93.17 PASS |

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
| 11.14 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.read_bank_TRELLIS_FF_Q` | `sched.parser.buffer[0]_TRELLIS_FF_Q_101` | 9 |
| 11.05 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.lost_last_TRELLIS_FF_Q_1` | `host.lost_count_TRELLIS_FF_Q` | 65 |
| 9.26 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.write_addr_TRELLIS_FF_Q_6` | `host.u_commands.wr_used_TRELLIS_FF_Q_5` | 9 |
| 8.03 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `host.u_target.cut_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_C_CCU2C_COUT_CIN_CCU2C_COUT_S1_CCU2C_S0_1_S1_LUT4_D_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q` | `host.u_target.write_low_TRELLIS_FF_Q_3` | 5 |
| 6.94 | posedge $glbnet$ref_clk$TRELLIS_IO_IN | posedge $glbnet$ref_clk$TRELLIS_IO_IN | `resets.board_rst_TRELLIS_FF_Q` | `resets.soft_count[2]_TRELLIS_FF_Q_6` | 2 |

## Placement

![placement](placement.png)

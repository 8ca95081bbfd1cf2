# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8 of the release run (commit 2162ad6), where `make report` put it in runs/pnr-grade8/. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 33936 | 83640 | 41% |
| Flip-flops | 36930 | 83640 | 44% |
| Distributed RAM | 513 | 10455 | 5% |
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
| ref_clk | 100.00 | 186.05 PASS | 182.65 PASS | 218.25 PASS | 189.72 PASS |
| qspi_sck | 50.00 | 178.64 PASS | 182.42 PASS | 191.42 PASS | 161.92 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 151.47 PASS | 152.30 PASS | 149.86 PASS | 161.94 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 149.99 PASS | 144.78 PASS | 170.13 PASS | 147.41 PASS |
| eng_clk | 90.00 | 96.02 PASS | 96.36 PASS | 89.41 FAIL | 91.81 PASS |
| sram_clk | 133.33 | 141.52 PASS | 153.33 PASS | 144.74 PASS | 146.61 PASS |
| sram_cap_clk | 133.33 | 251.83 PASS | 282.49 PASS | 278.16 PASS | 245.10 PASS |
| reg_clk | 50.00 | 104.61 PASS | 109.94 PASS | 100.72 PASS | 104.18 PASS |

The edge clocks (`key_clk`, `rx_eclk`, `tx_eclk`) reach IOLOGIC only, so nextpnr reports no Fmax for them.

## Hold and verdict

nextpnr prints its count of hold (min-delay) violations only when it is above zero, so a routed log whose post-route timing report lacks that line counts as zero, and a log without a post-route report counts as not known.

| Seed | Hold violations | Verdict |
|---|---|---|
| 1 | 0 | met |
| 2 | 0 | met |
| 3 | 0 | ERROR: Max frequency for clock                '$glbnet$eng_clk': 89.41 MHz (FAIL at 90.00 MHz); eng_clk 89.41 MHz against 90.00 |
| 4 | 0 | met |

## Worst paths

| Delay ns | From clock | To clock | Start | End | Logic levels |
|---|---|---|---|---|---|
| 10.41 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.held_valid_TRELLIS_FF_Q` | `sched.parser.buffer[1]_TRELLIS_FF_Q_69` | 10 |
| 9.56 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.log_count_TRELLIS_FF_Q_3` | `host.lost_count_TRELLIS_FF_Q_31` | 70 |
| 7.28 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_14` | `host.read_data_TRELLIS_FF_Q_29` | 8 |
| 7.07 | posedge $glbnet$sram_clk | posedge $glbnet$sram_clk | `sram_port.u_ctrl.tag_read_TRELLIS_FF_Q` | `sram_port.u_ctrl.scrub_room_TRELLIS_FF_Q` | 9 |
| 6.67 | posedge $glbnet$tx_clk | posedge $glbnet$tx_clk | `result_asm.u_tx.training_left_TRELLIS_FF_Q` | `result_asm.u_frames.empty_flag_TRELLIS_FF_Q` | 12 |

## Placement

![placement](placement.png)

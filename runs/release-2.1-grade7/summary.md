# Place and route, grade 7

Written by scripts/report.py from the nextpnr logs in build/top/grade7. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 35183 | 83640 | 42% |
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
| ref_clk | 100.00 | 181.03 PASS | 152.42 PASS | 190.91 PASS | 158.18 PASS |
| qspi_sck | 50.00 | 135.39 PASS | 130.67 PASS | 124.63 PASS | 140.31 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 148.96 PASS | 138.16 PASS | 132.31 PASS | 145.60 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 146.86 PASS | 150.58 PASS | 168.41 PASS | 164.91 PASS |
| eng_clk | 72.00 | 84.50 PASS | 85.75 PASS | 86.54 PASS | 87.29 PASS |
| sram_clk | 133.33 | 152.74 PASS | 165.98 PASS | 178.03 PASS | 156.18 PASS |
| sram_cap_clk | 133.33 | 262.54 PASS | 245.70 PASS | 257.93 PASS | 259.13 PASS |
| reg_clk | 50.00 | 91.22 PASS | 92.59 PASS | 89.64 PASS | 94.92 PASS |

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
| 11.83 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `rx_fifo.read_bank_TRELLIS_FF_Q` | `sched.parser.buffer[3]_TRELLIS_FF_Q_139` | 9 |
| 10.96 | posedge $glbnet$reg_clk | posedge $glbnet$reg_clk | `host.snap_TRELLIS_FF_Q_31` | `host.lost_count_TRELLIS_FF_Q` | 68 |
| 9.13 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_11` | `host.read_data_TRELLIS_FF_Q_1` | 10 |
| 7.39 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `host.u_target.command_TRELLIS_FF_Q_6` | `host.u_target.write_low_TRELLIS_FF_Q_3` | 6 |
| 6.81 | posedge $glbnet$tx_clk | posedge $glbnet$tx_clk | `result_tx_reset.rst_TRELLIS_FF_Q` | `result_asm.u_frames.empty_flag_TRELLIS_FF_Q` | 5 |

## Placement

![placement](placement.png)

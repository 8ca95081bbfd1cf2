# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 30254 | 83640 | 36% |
| Flip-flops | 35585 | 83640 | 43% |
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
| ref_clk | 100.00 | 239.12 PASS | 268.38 PASS | 259.74 PASS | 227.53 PASS |
| qspi_sck | 50.00 | 120.28 PASS | 103.28 PASS | 110.35 PASS | 146.24 PASS |
| rx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| rx_clk | 120.00 | 170.94 PASS | 133.99 PASS | 150.90 PASS | 153.89 PASS |
| tx_eclk | 240.00 | not reported | not reported | not reported | not reported |
| tx_clk | 120.00 | 182.68 PASS | 149.61 PASS | 139.28 PASS | 181.19 PASS |
| eng_clk | 90.00 | 83.58 FAIL | 69.57 FAIL | 74.47 FAIL | 83.72 FAIL |
| sram_clk | 133.33 | 170.56 PASS | 139.39 PASS | 174.98 PASS | 185.46 PASS |
| sram_cap_clk | 133.33 | 262.47 PASS | 307.98 PASS | 316.96 PASS | 248.45 PASS |
| reg_clk | 50.00 | 152.35 PASS | 117.66 PASS | 121.20 PASS | 161.45 PASS |

The edge clocks (`key_clk`, `rx_eclk`, `tx_eclk`) reach IOLOGIC only, so nextpnr reports no Fmax for them.

## Hold and verdict

nextpnr prints its count of hold (min-delay) violations only when it is above zero, so a routed log whose post-route timing report lacks that line counts as zero, and a log without a post-route report counts as not known.

| Seed | Hold violations | Verdict |
|---|---|---|
| 1 | 0 | ERROR: Max frequency for clock                '$glbnet$eng_clk': 83.58 MHz (FAIL at 90.00 MHz); eng_clk 83.58 MHz against 90.00 |
| 2 | not known | routing did not complete; eng_clk 69.57 MHz against 90.00; no post-route timing report, so hold is not known |
| 3 | not known | routing did not complete; eng_clk 74.47 MHz against 90.00; no post-route timing report, so hold is not known |
| 4 | 0 | ERROR: Max frequency for clock                '$glbnet$eng_clk': 83.72 MHz (FAIL at 90.00 MHz); eng_clk 83.72 MHz against 90.00 |

## Worst paths

| Delay ns | From clock | To clock | Start | End | Logic levels |
|---|---|---|---|---|---|
| 11.96 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `sram_port.keep_head_TRELLIS_FF_Q_1` | `sched.update.head_TRELLIS_FF_Q_14` | 11 |
| 10.30 | <async> | <async> | `qspi_cs_n$tr_io` | `qspi_io_pad[0].io_buffer` | 2 |
| 8.49 | posedge $glbnet$reg_clk | <async> | `host_reg_reset.rst_TRELLIS_FF_Q` | `qspi_io_pad[0].io_buffer` | 3 |
| 7.92 | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | posedge $glbnet$reg_clk | `host.u_target.read_addr_TRELLIS_FF_Q_10` | `host.read_data_TRELLIS_FF_Q_28` | 8 |
| 7.22 | negedge qspi_cs_n$TRELLIS_IO_IN | <async> | `qspi_cs_n_TRELLIS_FF_CLK` | `qspi_io_pad[0].io_buffer` | 2 |

## Placement

![placement](placement.png)

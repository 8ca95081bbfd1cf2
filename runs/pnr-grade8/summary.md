# Place and route, grade 8

Written by scripts/report.py from the nextpnr logs in build/top/grade8. The committed seed is 1.

## Utilisation

| Resource | Used | Available | Share |
|---|---|---|---|
| LUT4 | 29316 | 83640 | 35% |
| Flip-flops | 34858 | 83640 | 42% |
| Distributed RAM | 391 | 10455 | 4% |
| Block RAM (DP16KD) | 160 | 208 | 77% |
| Multipliers | 0 | 156 | 0% |
| I/O | 105 | 365 | 29% |
| PLLs | 2 | 4 | 50% |
| Edge clock syncs | 2 | 10 | 20% |
| Clock dividers | 2 | 4 | 50% |

## Fmax per clock

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| key_clk | 240.00 | not reported | not run | not run | not run |
| ref_clk | 100.00 | 248.14 PASS | not run | not run | not run |
| qspi_sck | 50.00 | 133.42 PASS | not run | not run | not run |
| rx_eclk | 240.00 | not reported | not run | not run | not run |
| rx_clk | 120.00 | 150.88 PASS | not run | not run | not run |
| tx_eclk | 240.00 | not reported | not run | not run | not run |
| tx_clk | 120.00 | 162.10 PASS | not run | not run | not run |
| eng_clk | 90.00 | 80.47 FAIL | not run | not run | not run |
| sram_clk | 133.33 | 181.88 PASS | not run | not run | not run |
| sram_cap_clk | 133.33 | 277.93 PASS | not run | not run | not run |
| reg_clk | 50.00 | 138.64 PASS | not run | not run | not run |

Clocks that nextpnr reported and the plan does not list: `lock_lost_pulse`, `crc_error_pulse`.

The edge clocks (`key_clk`, `rx_eclk`, `tx_eclk`) reach IOLOGIC only, so nextpnr reports no Fmax for them.

## Hold and verdict

nextpnr prints its count of hold (min-delay) violations only when it is above zero, so a log without that line counts as zero.

| Seed | Hold violations | Verdict |
|---|---|---|
| 1 | 0 | ERROR: Max frequency for clock                '$glbnet$eng_clk': 80.47 MHz (FAIL at 90.00 MHz); eng_clk 80.47 MHz against 90.00 |
| 2 | - | not run |
| 3 | - | not run |
| 4 | - | not run |

## Worst paths

| Delay ns | From clock | To clock | Start | End | Logic levels |
|---|---|---|---|---|---|
| 13.81 | <async> | <async> | `qspi_cs_n$tr_io` | `qspi_io_pad[2].io_buffer` | 2 |
| 12.43 | posedge $glbnet$eng_clk | posedge $glbnet$eng_clk | `host.u_commands.rd_addr_TRELLIS_FF_Q_3` | `sched.update.write_ok_TRELLIS_FF_Q` | 10 |
| 9.90 | posedge $glbnet$reg_clk | <async> | `host_reg_reset.rst_TRELLIS_FF_Q` | `qspi_io_pad[2].io_buffer` | 3 |
| 9.16 | <async> | posedge $glbnet$qspi_sck$TRELLIS_IO_IN | `qspi_cs_n$tr_io` | `host.u_target.shift_in_TRELLIS_FF_Q_5` | 1 |
| 8.98 | negedge qspi_cs_n$TRELLIS_IO_IN | <async> | `qspi_cs_n_TRELLIS_FF_CLK` | `qspi_io_pad[2].io_buffer` | 2 |

## Placement

![placement](placement.png)

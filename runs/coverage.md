# Line coverage of the RTL

`make coverage` builds the top-level testbench with Verilator's line
coverage, runs the CI scenarios and annotates the sources with
`verilator_coverage`. `scripts/coverage.py` counts, for each RTL file, the
lines that carry a coverage point and how many of them were hit, leaves out
the lines listed with a reason in `tb/coverage_exclusions.txt`, and fails
below 90%, on a file with no points that is not listed, and on a listed line
that no longer carries a point.

| Run | Commit | Lines hit | Excluded | Result |
|---|---|---|---|---|
| 1 | RTL before the scrubber and link-fault work | 1,520 of 1,626 (93.5%) | 15 | pass |
| 2 | 38fd8be | 1,808 of 1,856 (97.4%) | 15 | fail, `kp_pad_reg.sv` had no coverage points and no exclusion |
| 3 | 2162ad6, release run | 1,828 of 1,875 (97.5%) | 15 | pass |
| 4 | 7d8955c, release 2.0 run, grade 7 at 72 MHz | 1,949 of 1,983 (98.3%) | 15 | pass |
| 5 | 7d8955c, release 2.0 run, grade 8 at 90 MHz | 1,938 of 1,981 (97.8%) | 15 | pass |

The lowest files in run 1 were the SRAM controller (80.7%), the SRAM prefetch
(78.8%), the SRAM port (87.4%) and the host (86.6%): the error paths of the
SRAM and the error log had no scenario yet. The exclusions are the constant
functions of the link CRC, which run at elaboration only, and four files
with no coverage points (packages and the clock primitives).

The check was seen to fail on a bad input: with an exclusion naming a line
without a coverage point it prints `FAIL exclusion kp_host.sv:1 names no
line with a coverage point`, and with the minimum set to 99% it prints `FAIL
below the minimum`.

Run 2 failed only on the file check: `kp_pad_reg.sv` is one primitive
instance, which carries no coverage point, and it now has an exclusion with
that reason. In the release run the lowest files are the SRAM prefetch
(86.7%), the SRAM port (91.8%) and the SRAM controller (91.9%). The spare
registers of the receive banks are hit in the rate runs, not in the CI
scenarios.

In the release 2.0 runs the lowest files are again in the SRAM path: the
SRAM prefetch (81.4% on both grades), the SRAM controller (95.5% on grade 7,
93.5% on grade 8) and the SRAM port (96.0% and 95.6%). The grade 7 build
counts two more lines because the grade selects a different capture phase
in the clock block and the testbench takes other branches at 72 MHz.

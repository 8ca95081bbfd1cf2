# Smoke test on the synthesized netlist

`make sim-netlist` writes the `synth_ecp5` output of the grade 8 build as
Verilog, keeps Yosys's own models of the logic cells (LUT4, TRELLIS_FF,
CCU2C, PFUMX, L6MUX21, TRELLIS_DPR16X4) and adds the project's models of the
block RAM, the pads and the clock and I/O cells, then runs the smoke scenario
of the top-level testbench in Verilator.

## Runs

| Run | Netlist models | Result |
|---|---|---|
| 1 | Yosys's `cells_sim_ecp5.v` | Build fails: Verilator refuses the `TRELLIS_IO` model, which compares the enable with `z` |
| 2 | `TRELLIS_IO` renamed to `KP_NETLIST_IO` with a model of its own | `smoke_traffic` fails, 137 errors, every walk answered "no route" |
| 3 | Own `DP16KD` model | 3 passed, 0 failed, 250 keys sent, 156 answered, max latency 1,538 ns |

Run 2 failed because Yosys declares `DP16KD` as a black box, so every table
read returned zero. The project's model covers the two configurations that
synthesis writes for this design (64 blocks 1,024 x 18 with a synchronous
output reset and 96 blocks 2,048 x 9 with an asynchronous one, both without
an output register) and stops with an error on any other. That failing run
is the check seen to fail on a bad netlist model.

The 93 held answers and the retired tag belong to the smoke scenario's own
corrupted key word, and the RTL run of the same scenario gives the same
counts.

The netlist build takes about 15 minutes of Verilator and compiler time and
the run 4 seconds, so the target is part of `make release`, not CI. These
runs were made on the RTL of the commit before the scrubber and link-fault
work; the release record gives the run on the release commit.

## Release run

`make sim-netlist` in the release run (commit 2162ad6) passed: the smoke
scenario loaded 40 commands and answered 152 of 250 keys, the same counts as
the RTL run, in 7 minutes 21 seconds with the netlist build.

## Release 2.0 runs

`make sim-netlist` ran in both release 2.0 runs (commit 7d8955c), each on
the netlist of its own grade at its own engine clock, and passed 3 of 3:

```
grade 7, 72 MHz: PASS smoke_traffic: 250 sent, 148 answered, 0 dropped, 101 held (101 answers discarded), 1 retired (1 corrupted), max latency 1863 ns
grade 8, 90 MHz: PASS smoke_traffic: 250 sent, 151 answered, 0 dropped, 98 held (98 answers discarded), 1 retired (1 corrupted), max latency 1563 ns
```

The build and run took 11 min 28 s on grade 7 and 11 min 38 s on grade 8,
with the machine shared by both releases.

`make sim-smoke`, the same scenario on the RTL, was run afterwards on each
release clone at the same grade and engine clock, and gave the same counts
(148 answered and 101 held on grade 7, 151 and 98 on grade 8) and the same
worst answers.


# Planted faults

The table in `tests/cases/mutants.tsv` was drawn with `scripts/mutants.py
draw --seed 20261220` (two RTL rows, one constraint row) and committed before
the first run. `make mutants` copies the tree once per row, applies the fault
and runs the unit bench of the file's area, then the smoke run of the
top-level testbench, or the constraint check for a constraint row.

## First run

```
running M001 (lt-to-le rtl/sram/kp_sram_pkg.sv:89) with unit bench
  not caught by the unit bench (105 s)
running M001 (lt-to-le rtl/sram/kp_sram_pkg.sv:89) with smoke run
  not caught by the smoke run (57 s)
FAIL M001: the fault was not caught
running M002 (and-to-or rtl/engine/kp_engine.sv:202) with unit bench
  caught by the unit bench (exit 2, 3 s)
running M003 (io-type-lvcmos18 constraints/kingpost.lpf:216) with constraints
  caught by the constraints (exit 2, 0 s)
2 passed, 1 failed
```

M002 was caught by the engine bench's scrub check (56 passed, 1 failed).

M001 turns the SECDED check-bit loop `for (int j = 0; j < 6; j++)` into
`j <= 6`. The loop body reads `position[j]` of a 6-bit vector, so the extra
pass reads bit 6, which is out of range. Verilog returns x for it, the `if`
is then not taken, and Verilator and Yosys give 0. The check bits are
therefore unchanged in every tool, and the fault is equivalent. It stays in
the table as `equivalent`, and M004 was drawn in its place with
`--seed 20261221`.

| Row | Fault | Result |
|---|---|---|
| M001 | SECDED loop bound | equivalent, kept in the table |
| M002 | scrub-slot condition in the engine | caught by the engine unit bench |
| M003 | I/O standard of an SRAM pin | caught by the constraint check |
| M004 | write enable of a direct-table block group | caught by the engine unit bench |

## Second run

```
PASS M002
PASS M003
PASS M004
3 passed, 0 failed
```

M004 makes every direct-table block group take a write whenever its address
group matches, so lookups overwrite entries. The engine unit bench caught it.

## Release run

`make mutants` in the release run (commit 2162ad6) caught M002, M003 and
M004 (3 passed, 0 failed). M001 stays listed as equivalent.

## Release 2.0 runs

`make mutants` in both release 2.0 runs (commit 7d8955c) caught M002, M003
and M004 on grade 7 and on grade 8 (3 passed, 0 failed each). The constraint
row is checked against each grade's own LPF, which for grade 7 is derived
from the committed one. M001 stays listed as equivalent. No row was added.


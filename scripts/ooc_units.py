#!/usr/bin/env python3
"""Units out of context"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from fractions import Fraction

SCALE = Fraction(4, 3)


def read_clocks(path, grade):
    column = 1 if grade == 8 else 2
    clocks = {}
    with open(path) as f:
        for line in f:
            fields = line.split("#")[0].split()
            if fields:
                clocks[fields[0]] = float(fields[column])
    return clocks


def read_units(path, clocks):
    units = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split("#")[0].split()
            if not fields:
                continue
            targets = {}
            for pair in fields[1:]:
                port, _, source = pair.partition("=")
                if not port or not source:
                    sys.exit(f"{path}:{number}: cannot read '{pair}'")
                try:
                    base = float(source)
                except ValueError:
                    if source not in clocks:
                        sys.exit(f"{path}:{number}: no frequency for {source}")
                    base = clocks[source]
                targets[port] = base
            units.append((fields[0], targets))
    if not units:
        sys.exit(f"{path}: no units")
    return units


def run_unit(unit, targets, args, environment):
    folder = os.path.join(args.out, unit)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "run.txt")
    with open(log, "w") as out:
        # synthesize the unit alone
        print(f"ooc-units: {unit}, synthesizing", flush=True)
        env = dict(environment, KP_TOP=unit, KP_JSON=os.path.join(folder, f"{unit}.json"),
                   KP_STAT=os.path.join(folder, "synth.stat"))
        status = subprocess.call(["yosys", "-q", "-l", os.path.join(folder, "synth.log"), "-c",
                                  "flow/synth.tcl"], env=env, stdout=out, stderr=out)
        if status:
            return unit, f"synthesis failed (exit {status}), log in {folder}/synth.log", 1

        # hold each clock a third above its own
        with open(os.path.join(folder, "clocks.py"), "w") as f:
            for port, base in targets.items():
                f.write(f'ctx.addClock("{port}", {float(base * SCALE):.3f})\n')

        print(f"ooc-units: {unit}, placing and routing", flush=True)
        status = subprocess.call(
            ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", str(args.grade),
             "--json", os.path.join(folder, f"{unit}.json"), "--out-of-context", "--placer", "static",
             "--seed", str(args.seed), "--threads", "1", "--pre-pack", os.path.join(folder, "clocks.py"),
             "--report", os.path.join(folder, "report.json"), "--log", os.path.join(folder, "pnr.log")],
            stdout=subprocess.DEVNULL, stderr=out)

        # judge the routed figures
        result = subprocess.run(
            [sys.executable, "scripts/report.py", "ooc", "--log", os.path.join(folder, "pnr.log"),
             "--stat", os.path.join(folder, "synth.stat"), "--targets", os.path.join(folder, "clocks.py"),
             "--report", os.path.join(folder, "report.json"), "--exit-status", str(status)],
            capture_output=True, text=True)
        out.write(result.stdout + result.stderr)
    return unit, result.stdout + result.stderr, result.returncode


def main():
    parser = argparse.ArgumentParser(description="place and route each unit alone")
    parser.add_argument("--grade", type=int, choices=(7, 8), required=True)
    parser.add_argument("--eng-mhz", type=int, required=True)
    parser.add_argument("--units", default="flow/ooc_units.txt")
    parser.add_argument("--clocks", default="flow/clocks.txt")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="", help="units to run, separated by spaces")
    args = parser.parse_args()

    units = read_units(args.units, read_clocks(args.clocks, args.grade))
    if args.only:
        wanted = args.only.split()
        missing = [u for u in wanted if u not in dict(units)]
        if missing:
            sys.exit(f"not in {args.units}: {' '.join(missing)}")
        units = [(u, t) for u, t in units if u in wanted]

    environment = dict(os.environ, KP_RTL=args.rtl, TMPDIR="/tmp",
                       KP_SLANG_FLAGS=f"-DKP_GRADE={args.grade} -DKP_ENG_MHZ={args.eng_mhz}")
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda u: run_unit(u[0], u[1], args, environment), units))

    failed = 0
    for unit, text, status in results:
        print(f"== {unit}, grade {args.grade}, seed {args.seed}: {'PASS' if status == 0 else 'FAIL'}")
        print(text.rstrip())
        failed += status != 0
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Planted-fault table and runner

import argparse
import concurrent.futures
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants.tsv")
TITLES = {
    "mutants.tsv": "# Planted faults drawn by scripts/mutants.py draw; rows are only added.",
    "reported_faults.tsv": "# Faults reported against the design, each with the check that must catch it; rows are only added.",
}
COLUMNS = ["id", "kind", "file", "line", "operator", "original", "mutated", "check", "state"]

# Fault operators, fixed. Each is (name, pattern, replacement).
RTL_OPERATORS = [
    ("eq-to-ne", r"==", "!="),
    ("ne-to-eq", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-to-minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - "),
    ("lt-to-le", r"(?<=[\w)\]]) < (?=[\w(])", " <= "),
    ("one-to-zero", r"1'b1", "1'b0"),
    ("zero-to-one", r"1'b0", "1'b1"),
]
CONSTRAINT_OPERATORS = [
    ("halve-frequency", r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHz",
     lambda m: "FREQUENCY %s %s %g MHz" % (m.group(1), m.group(2), float(m.group(3)) / 2)),
    ("io-type-lvcmos", r"IO_TYPE=LVDS25?\b", "IO_TYPE=LVCMOS25"),
    ("io-type-lvcmos18", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS18"),
]
RTL_GLOBS = ["rtl"]

# Checks that run on a faulted copy: the unit bench of the file's area first,
# then the top-level smoke run
UNIT_CHECKS = {
    "rtl/engine": ["make", "all"],
    "rtl/sched": ["bash", "tb/unit/sched/run.sh", "build/sched/unit"],
    "rtl/link": ["bash", "tb/unit/link/run.sh"],
    "rtl/cdc": ["bash", "tb/unit/link/run.sh"],
    "rtl/sram": ["bash", "tb/unit/sram/run.sh"],
    "rtl/host": ["bash", "tb/unit/host/run.sh"],
}
UNIT_FOLDERS = {"rtl/engine": "tb/unit/engine"}
CONSTRAINT_FILES = ["constraints/kingpost.lpf"]
SKIP_LINE = re.compile(r"^\s*(//|`|import|package|endpackage|localparam|parameter|typedef)")


LOG_LOCK = threading.Lock()


def log(message):
    with LOG_LOCK:
        print(message, flush=True)


def read_table(table=TABLE):
    rows = []
    if not os.path.exists(table):
        return rows
    with open(table) as handle:
        for text in handle:
            if text.startswith("#") or not text.strip():
                continue
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise SystemExit("mutants: malformed row in %s: %r" % (table, text))
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def write_table(rows, table=TABLE):
    with open(table, "w") as handle:
        handle.write(TITLES[os.path.basename(table)] + "\n")
        handle.write("# " + "\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row[name] for name in COLUMNS) + "\n")


def candidate_lines(kind):
    files = []
    if kind == "rtl":
        for top in RTL_GLOBS:
            for base, _, names in os.walk(os.path.join(ROOT, top)):
                files += [os.path.join(base, n) for n in sorted(names) if n.endswith(".sv")]
        operators = RTL_OPERATORS
    else:
        files = [os.path.join(ROOT, f) for f in CONSTRAINT_FILES]
        operators = CONSTRAINT_OPERATORS
    found = []
    for path in sorted(files):
        with open(path) as handle:
            lines = handle.read().split("\n")
        for number, text in enumerate(lines, 1):
            if kind == "rtl" and SKIP_LINE.match(text):
                continue
            for name, pattern, replacement in operators:
                match = re.search(pattern, text)
                if match:
                    mutated = text[:match.start()] + (replacement(match) if callable(replacement)
                                                      else replacement) + text[match.end():]
                    found.append((os.path.relpath(path, ROOT), number, name, text, mutated))
    return found


def draw(arguments):
    rows = read_table()
    taken = {(r["file"], r["line"], r["operator"]) for r in rows}
    generator = random.Random(arguments.seed)
    for kind, count in (("rtl", arguments.rtl), ("constraint", arguments.constraint)):
        pool = [c for c in candidate_lines(kind) if (c[0], str(c[1]), c[2]) not in taken]
        if len(pool) < count:
            raise SystemExit("mutants: only %d %s candidates" % (len(pool), kind))
        for path, number, name, text, mutated in generator.sample(pool, count):
            identity = "M%03d" % (len(rows) + 1)
            check = "sim" if kind == "rtl" else "constraints"
            rows.append({"id": identity, "kind": kind, "file": path, "line": str(number),
                         "operator": name, "original": text.strip(), "mutated": mutated.strip(),
                         "check": check, "state": "active"})
            log("drew %s: %s:%d %s" % (identity, path, number, name))
    write_table(rows)


def apply_fault(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = int(row["line"]) - 1
    if index >= len(lines) or lines[index].strip() != row["original"]:
        return False
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + row["mutated"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return True


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    ignore = shutil.ignore_patterns("build", ".git", "runs")
    shutil.copytree(ROOT, destination, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(destination, "build"), exist_ok=True)


def row_steps(row, tree, arguments):
    steps = []
    if row["check"] == "constraints":
        steps.append(("constraints", ["make", "constraint-check"], tree))
        return steps
    if row["check"].startswith("scenario "):
        steps.append(("testbench", ["make", "sim"], tree))
        return steps
    area = "/".join(row["file"].split("/")[:2])
    if area in UNIT_CHECKS:
        folder = os.path.join(tree, UNIT_FOLDERS.get(area, ""))
        steps.append(("unit bench", UNIT_CHECKS[area], folder))
    steps.append(("smoke run", ["make", arguments.sim_target], tree))
    return steps


# A row that names a scenario is caught only when that scenario fails in the
# testbench log, so that a fault caught by some other check does not hide a
# scenario that no longer sees it
def named_failure(row, tree):
    if not row["check"].startswith("scenario "):
        return True
    name = row["check"].split(" ", 1)[1]
    path = os.path.join(tree, "build", "tb", "sim.log")
    if not os.path.exists(path):
        log("  no testbench log at %s" % path)
        return False
    with open(path) as handle:
        found = any(re.search(r"\] FAIL %s: " % re.escape(name), text) for text in handle)
    if not found:
        log("  scenario %s did not fail" % name)
    return found


def run_step(name, command, folder, timeout):
    started = time.time()
    try:
        code = subprocess.run(command, cwd=folder, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    return code, time.time() - started


# Run every check once on an unfaulted copy, so that a check that fails on
# its own is never taken for a catch
def run_baseline(rows, work, arguments):
    baseline = os.path.join(work, "baseline")
    copy_tree(baseline)
    commands = []
    for row in rows:
        for step in row_steps(row, baseline, arguments):
            if step[1:] not in [c[1:] for c in commands]:
                commands.append(step)
    for name, command, folder in commands:
        log("baseline: %s (%s)" % (name, " ".join(command)))
        code, elapsed = run_step(name, command, folder, arguments.timeout)
        if code != 0:
            log("baseline: %s does not pass on the unfaulted tree (exit %s, %.0f s)" % (name, code, elapsed))
            return False
        log("baseline: %s passes (%.0f s)" % (name, elapsed))
    return True


def run_row(row, work, arguments):
    tree = os.path.join(work, row["id"])
    copy_tree(tree)
    if not apply_fault(row, tree):
        log("%s: line %s of %s no longer matches the table" % (row["id"], row["line"], row["file"]))
        return False
    for name, command, folder in row_steps(row, tree, arguments):
        log("running %s (%s %s:%s) with %s" % (row["id"], row["operator"], row["file"],
                                              row["line"], name))
        code, elapsed = run_step(name, command, folder, arguments.timeout)
        if code is None:
            log("  %s: %s timed out after %.0f s" % (row["id"], name, elapsed))
            return False
        if code != 0 and named_failure(row, tree):
            log("  %s: caught by the %s (exit %d, %.0f s)" % (row["id"], name, code, elapsed))
            return True
        log("  %s: not caught by the %s (%.0f s)" % (row["id"], name, elapsed))
    return False


# The baseline and the faulted copies run side by side, each in its own tree
def run(arguments):
    table = os.path.abspath(arguments.table)
    rows = [r for r in read_table(table) if r["state"] == "active"]
    if len(rows) < arguments.minimum:
        log("FAIL fewer than %d active rows in %s" % (arguments.minimum, table))
        log("0 passed, 1 failed")
        return 1
    for row in read_table(table):
        if row["state"] != "active":
            log("not run: %s (%s:%s) is %s" % (row["id"], row["file"], row["line"], row["state"]))
    work = os.path.abspath(arguments.work)

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        baseline = pool.submit(run_baseline, rows, work, arguments)
        caught = [pool.submit(run_row, row, work, arguments) for row in rows]
        baseline_passed = baseline.result()
        caught = [future.result() for future in caught]

    if not baseline_passed:
        log("FAIL the baseline does not pass, so no catch counts")
        log("0 passed, %d failed" % len(rows))
        return 1
    passed = failed = 0
    for row, row_caught in zip(rows, caught):
        if row_caught:
            log("PASS %s" % row["id"])
            passed += 1
        else:
            log("FAIL %s: the fault was not caught" % row["id"])
            failed += 1
    log("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--rtl", type=int, default=2)
    draw_parser.add_argument("--constraint", type=int, default=1)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--minimum", type=int, default=3)
    run_parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    run_parser.add_argument("--sim-target", default="sim-smoke")
    run_parser.add_argument("--timeout", type=int, default=1200)
    run_parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())

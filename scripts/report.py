#!/usr/bin/env python3
# Place-and-route report

import argparse
import json
import os
import re
import sys

FMAX = re.compile(r"(?:Info|ERROR|Warning): Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = re.compile(r"Info:\s+([A-Z0-9_]+):\s+(\d+)/\s*(\d+)\s+(\d+)%")
STAT = re.compile(r"\s+(\d+)\s+([A-Z][A-Z0-9_]+)")
STAT_CELLS = ("LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "DP16KD")
OOC_CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
ADD_CLOCK = re.compile(r'ctx\.addClock\("([^"]+)", ([0-9.]+)\)')
CONSTRAINED = re.compile(r"Info: constraining clock net '([^']+)' to ([0-9.]+) MHz")
PORT_CLOCKS = {"key_clk": 240.0, "ref_clk": 100.0, "qspi_sck": 50.0}

# These clocks reach edge clock cells and IOLOGIC only, so nextpnr has no
# fabric path to time on them and reports no Fmax.
EDGE_CLOCKS = {"key_clk", "rx_eclk", "tx_eclk"}


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        sys.stdout.flush()
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


def clock_name(net):
    """Name of a clock as the design gives it, without the global buffer prefix."""
    net = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    return net.split("$")[0]


def parse_log(path):
    """Final Fmax per clock, hold violations, utilisation and completion of one nextpnr log."""
    result = {"fmax": {}, "hold": None, "util": {}, "routed": False, "error": None, "exists": False}
    if not os.path.exists(path):
        return result
    result["exists"] = True
    text = open(path, errors="replace").read()

    # take Fmax from the report after routing when there is one
    routed_at = text.rfind("Routing complete")
    final = text[routed_at:] if routed_at >= 0 else text
    for m in FMAX.finditer(final):
        result["fmax"][clock_name(m.group(1))] = (float(m.group(2)), m.group(3), float(m.group(4)))
    in_util = False
    for line in text.splitlines():
        if "Device utilisation" in line:
            in_util = True
            result["util"] = {}
            continue
        if in_util:
            m = UTIL.match(line)
            if m:
                result["util"][m.group(1)] = (int(m.group(2)), int(m.group(3)))
            elif line.strip() not in ("Info:", ""):
                in_util = False
    # nextpnr prints the hold count only when it is above zero, so a zero is
    # taken only from a log whose post-route timing report is present
    holds = HOLD.findall(final)
    post_route_report = routed_at >= 0 and "Slack histogram" in final
    result["hold"] = int(holds[-1]) if holds else (0 if post_route_report else None)
    result["routed"] = routed_at >= 0
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    result["error"] = errors[-1] if errors else None
    return result


def read_clocks(path, grade):
    clocks = dict(PORT_CLOCKS)
    with open(path) as f:
        for line in f:
            fields = line.split("#")[0].split()
            if fields:
                clocks[fields[0]] = float(fields[1] if grade == 8 else fields[2])
    return clocks


def seed_verdict(log, clocks):
    """Problems that stop a seed from meeting timing."""
    problems = []
    if not log["exists"]:
        return ["not run"]
    if log["error"]:
        problems.append(log["error"])
    if not log["routed"]:
        problems.append("routing did not complete")
    for clock, mhz in clocks.items():
        if clock not in log["fmax"]:
            continue
        achieved, verdict, target = log["fmax"][clock]
        if verdict != "PASS":
            problems.append(f"{clock} {achieved:.2f} MHz against {target:.2f}")
    if log["hold"] is None:
        problems.append("no post-route timing report, so hold is not known")
    elif log["hold"]:
        problems.append(f"{log['hold']} hold violations")
    return problems


def seeds_command(args):
    tally = Tally()
    clocks = read_clocks(args.clocks, args.grade)
    seeds = [args.committed] + [int(s) for s in args.seeds.split()]
    met = {}
    for seed in seeds:
        log = parse_log(os.path.join(args.build, f"seed{seed}", "pnr.log"))
        problems = seed_verdict(log, clocks)
        worst = min((a / t for a, _, t in log["fmax"].values()), default=0.0)
        label = "committed seed" if seed == args.committed else "seed"
        print(f"{label} {seed}: {len(log['fmax'])} clocks reported, worst Fmax ratio {worst:.3f}, "
              f"hold violations {log['hold']}")
        met[seed] = not problems
        for p in problems[:6]:
            print(f"     {p}")
    tally.check(f"committed seed {args.committed} meets every clock and hold", met[args.committed])
    others = [s for s in seeds[1:] if met[s]]
    tally.check("at least one other seed meets every clock and hold", bool(others),
                f"seeds {others}" if others else "none")
    return tally.finish()


def utilisation_rows(log):
    names = [("LUT4", "TRELLIS_COMB"), ("Flip-flops", "TRELLIS_FF"), ("Distributed RAM", "TRELLIS_RAMW"),
             ("Block RAM (DP16KD)", "DP16KD"), ("Multipliers", "MULT18X18D"), ("I/O", "TRELLIS_IO"),
             ("PLLs", "EHXPLLL"), ("Edge clock syncs", "ECLKSYNCB"), ("Clock dividers", "CLKDIVF")]
    rows = []
    for label, key in names:
        if key in log["util"]:
            used, available = log["util"][key]
            rows.append((label, used, available, f"{100.0 * used / available:.0f}%"))
        else:
            rows.append((label, "missing", "", ""))
    return rows


def worst_paths(report_path, count):
    if not os.path.exists(report_path):
        return None
    with open(report_path) as f:
        report = json.load(f)
    paths = []
    for entry in report.get("critical_paths", []):
        steps = entry.get("path", [])
        if not steps:
            continue
        delay = sum(step.get("delay", 0.0) for step in steps)
        first = steps[0].get("from", {}).get("cell", "?")
        last = steps[-1].get("to", {}).get("cell", "?")
        logic = sum(1 for step in steps if step.get("type") == "logic")
        paths.append((delay, entry.get("from", "?"), entry.get("to", "?"), first, last, logic))
    return sorted(paths, reverse=True)[:count]


def summary_command(args):
    tally = Tally()
    clocks = read_clocks(args.clocks, args.grade)
    seeds = [args.committed] + [int(s) for s in args.seeds.split()]
    logs = {s: parse_log(os.path.join(args.build, f"seed{s}", "pnr.log")) for s in seeds}
    committed = logs[args.committed]
    os.makedirs(args.out, exist_ok=True)
    lines = [f"# Place and route, grade {args.grade}", ""]
    lines.append(f"Written by scripts/report.py from the nextpnr logs in {args.build}. "
                 f"The committed seed is {args.committed}.")
    lines.append("")

    # utilisation
    tally.check("committed seed log exists", committed["exists"])
    rows = utilisation_rows(committed)
    tally.check("utilisation section present", all(r[1] != "missing" for r in rows[:2] + rows[5:6]))
    lines += ["## Utilisation", "", "| Resource | Used | Available | Share |", "|---|---|---|---|"]
    lines += [f"| {a} | {b} | {c} | {d} |" for a, b, c, d in rows]
    lines.append("")

    # clocks
    lines += ["## Fmax per clock", ""]
    lines.append("| Clock | Target MHz | " + " | ".join(
        f"Seed {s}{' (committed)' if s == args.committed else ''}" for s in seeds) + " |")
    lines.append("|---|---|" + "---|" * len(seeds))
    missing = []
    for clock, mhz in clocks.items():
        cells = []
        for s in seeds:
            f = logs[s]["fmax"].get(clock)
            if not logs[s]["exists"]:
                cells.append("not run")
            else:
                cells.append(f"{f[0]:.2f} {f[1]}" if f else "not reported")
        if clock not in committed["fmax"] and clock not in EDGE_CLOCKS:
            missing.append(clock)
        lines.append(f"| {clock} | {mhz:.2f} | " + " | ".join(cells) + " |")
    lines.append("")
    extra = [c for c in committed["fmax"] if c not in clocks]
    if extra:
        lines.append("Clocks that nextpnr reported and the plan does not list: "
                     + ", ".join(f"`{c}`" for c in extra) + ".")
        lines.append("")
    tally.check("every planned fabric clock reported by nextpnr", not missing, ", ".join(missing))
    lines.append("The edge clocks (" + ", ".join(f"`{c}`" for c in sorted(EDGE_CLOCKS)) + ") reach "
                 "IOLOGIC only, so nextpnr reports no Fmax for them.")
    lines.append("")
    tally.check("no unplanned clock", not extra, ", ".join(extra))

    # hold and verdicts
    lines += ["## Hold and verdict", "",
              "nextpnr prints its count of hold (min-delay) violations only when it is above zero, "
              "so a routed log whose post-route timing report lacks that line counts as zero, "
              "and a log without a post-route report counts as not known.", "",
              "| Seed | Hold violations | Verdict |", "|---|---|---|"]
    for s in seeds:
        problems = seed_verdict(logs[s], clocks)
        hold = logs[s]["hold"] if logs[s]["exists"] else "-"
        hold = "not known" if hold is None else hold
        lines.append(f"| {s} | {hold} | {'met' if not problems else '; '.join(problems[:3])} |")
    lines.append("")
    tally.check(f"committed seed {args.committed} meets timing", not seed_verdict(committed, clocks))

    # worst paths
    paths = worst_paths(os.path.join(args.build, f"seed{args.committed}", "report.json"), 5)
    lines += ["## Worst paths", ""]
    if paths is None:
        lines.append("The committed seed wrote no report.json.")
    else:
        lines += ["| Delay ns | From clock | To clock | Start | End | Logic levels |", "|---|---|---|---|---|---|"]
        lines += [f"| {d:.2f} | {a} | {b} | `{c}` | `{e}` | {n} |" for d, a, b, c, e, n in paths]
    lines.append("")
    tally.check("worst paths present", bool(paths))

    lines += ["## Placement", "", "![placement](placement.png)", ""]
    with open(os.path.join(args.out, "summary.md"), "w") as f:
        f.write("\n".join(lines))
    print(f"wrote {os.path.join(args.out, 'summary.md')}")
    return tally.finish()


def read_stat(path):
    """Cell counts of a Yosys stat report, the last count of each cell type."""
    counts = {}
    with open(path) as f:
        for line in f:
            m = STAT.fullmatch(line.rstrip())
            if m:
                counts[m.group(2)] = int(m.group(1))
    return counts


def read_targets(path):
    """Clock targets of a pre-pack script, and the lines that are not targets."""
    targets, unparsed = {}, []
    with open(path) as f:
        for line in f:
            m = ADD_CLOCK.fullmatch(line.strip())
            if m:
                targets[m.group(1)] = float(m.group(2))
            elif line.strip():
                unparsed.append(line.strip())
    return targets, unparsed


def ooc_command(args):
    tally = Tally()
    log = parse_log(args.log)
    tally.check("log exists", log["exists"])
    if args.exit_status is not None:
        tally.check("nextpnr finished", args.exit_status == 0, f"exit status {args.exit_status}")
    tally.check("routing complete", log["routed"])
    tally.check("no nextpnr error", not log["error"], log["error"] or "")

    # synthesis counts
    if args.stat:
        stat = read_stat(args.stat) if os.path.exists(args.stat) else {}
        for cell in ("LUT4", "TRELLIS_FF"):
            tally.check(f"synthesis {cell} counted", cell in stat, str(stat.get(cell, "missing")))
        print("     synthesis: " + ", ".join(f"{cell} {stat.get(cell, 0)}" for cell in STAT_CELLS))

    # packed cells
    for cell in OOC_CELLS:
        if cell in log["util"]:
            used, available = log["util"][cell]
            print(f"     {cell} {used}/{available}")
        else:
            tally.check(f"{cell} in the device utilisation", False)

    # clocks against their targets
    constrained = {m.group(1): float(m.group(2)) for m in CONSTRAINED.finditer(
        open(args.log, errors="replace").read())} if log["exists"] else {}
    if args.targets:
        targets, unparsed = read_targets(args.targets)
        tally.check("clock targets read", bool(targets) and not unparsed, "; ".join(unparsed))
        for clock, mhz in targets.items():
            given = constrained.get(clock)
            tally.check(f"{clock} constrained to {mhz:.2f} MHz",
                        given is not None and abs(given - mhz) < 0.006, f"log gives {given}")
            fmax = log["fmax"].get(clock)
            if fmax is None:
                tally.check(f"{clock} reported", False)
                continue
            # nextpnr keeps the period in whole picoseconds
            achieved, verdict, target = fmax
            tally.check(f"{clock} {achieved:.2f} MHz at {target:.2f}",
                        verdict == "PASS" and achieved >= mhz and abs(1e3 / target - 1e3 / mhz) < 0.002)
        extra = [c for c in log["fmax"] if c not in targets]
        tally.check("no unplanned clock", not extra, ", ".join(extra))
    else:
        for clock, (achieved, verdict, target) in log["fmax"].items():
            tally.check(f"{clock} {achieved:.2f} MHz at {target:.2f}", verdict == "PASS")
        tally.check("at least one clock reported", bool(log["fmax"]))

    # hold
    tally.check("no hold violations", log["hold"] == 0,
                "not known" if log["hold"] is None else f"{log['hold']} violations")

    # worst path of each clock
    if args.report:
        paths = worst_paths(args.report, 100) or []
        for delay, source, sink, first, last, logic in paths:
            if source == sink:
                print(f"     {source.split()[-1]} {delay:.2f} ns, {logic} logic steps, {first} -> {last}")
        tally.check("critical paths in the report", bool(paths))
    return tally.finish()


def main():
    parser = argparse.ArgumentParser(description="nextpnr run reports")
    sub = parser.add_subparsers(dest="command", required=True)
    for name in ("seeds", "summary"):
        p = sub.add_parser(name)
        p.add_argument("--build", required=True)
        p.add_argument("--committed", type=int, required=True)
        p.add_argument("--seeds", default="")
        p.add_argument("--grade", type=int, default=8)
        p.add_argument("--clocks", default="flow/clocks.txt")
        if name == "summary":
            p.add_argument("--out", required=True)
    p = sub.add_parser("ooc")
    p.add_argument("--log", required=True)
    p.add_argument("--stat")
    p.add_argument("--targets", help="pre-pack script of ctx.addClock lines")
    p.add_argument("--report", help="nextpnr --report JSON")
    p.add_argument("--exit-status", type=int)
    args = parser.parse_args()
    return {"seeds": seeds_command, "summary": summary_command, "ooc": ooc_command}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())

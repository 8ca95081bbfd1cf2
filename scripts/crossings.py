#!/usr/bin/env python3
# Routed delays of clock crossings

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pad_budget import BudgetError, Routed  # noqa: E402
from report import clock_name  # noqa: E402

# Mechanisms whose pointers or acknowledge also cross back from the reading side
BOTH_WAYS = ("FIFO", "Request and acknowledge")

# Cell name suffixes that synthesis and packing append to a register or instance path
CELL_SUFFIX = r"(?:$|[.$\[]|_TRELLIS_|_LUT4_|_CCU2C_|_DPRAM)"
CLOCK_PINS = ("CLK", "WCK")
FIFO_SYNCS = ("u_wr_ptr_sync", "u_rd_ptr_sync", "u_request_sync", "u_reader_sync")
STOP_TYPES = ("TRELLIS_IO", "EHXPLLL", "DCCA")


class PlanError(Exception):
    pass


def edge_clock(event):
    """Clock of a timing event such as 'posedge $glbnet$eng_clk', or None."""
    parts = event.split()
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        return None
    return clock_name(parts[1])


def list_table(lines, start):
    """Rows of the first RST list-table at or after line start, as lists of cell texts."""
    index = start
    while index < len(lines) and not lines[index].startswith(".. list-table::"):
        index += 1
    rows = []
    for line in lines[index + 1:]:
        if line.startswith("   * - ") or line.rstrip() == "   * -":
            rows.append([line[7:].strip()])
        elif (line.startswith("     - ") or line.rstrip() == "     -") and rows:
            rows[-1].append(line[7:].strip())
        elif line.startswith("       ") and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + line.strip()).strip()
        elif line.strip() and not line.startswith("   :") and rows:
            break
    return rows


def pattern(text):
    """Regular expression for an instance path in which * stands for one index or name part."""
    body = "".join("[^.]*" if char == "*" else re.escape(char) for char in text)
    return re.compile(body + CELL_SUFFIX)


def names(cell):
    return re.findall(r"``([^`]+)``", cell)


def read_plan(path):
    """Crossing rows of the clock and reset plan."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    try:
        start = next(i for i in range(len(lines) - 1) if lines[i] == "Crossings" and lines[i + 1].startswith("---"))
    except StopIteration:
        raise PlanError(f"{path} has no Crossings section")
    rows = list_table(lines, start)
    if len(rows) < 2:
        raise PlanError(f"{path}: no crossing table under Crossings")
    header = rows[0]
    wanted = ("From", "To", "What crosses", "Mechanism", "Synchronizer", "Source register", "Bound", "Routed check")
    try:
        columns = {name: header.index(name) for name in wanted}
    except ValueError as error:
        raise PlanError(f"{path}: crossing table header {header}: {error}")
    plan = []
    for number, row in enumerate(rows[1:], 1):
        if len(row) != len(header):
            raise PlanError(f"{path}: crossing row {number} has {len(row)} cells, want {len(header)}")
        cell = {name: row[index] for name, index in columns.items()}
        bound = re.search(r"([0-9.]+) ns", cell["Bound"])
        entry = {
            "number": number,
            "from": [n for n in names(cell["From"]) if re.fullmatch(r"[A-Za-z0-9_]+", n)],
            "to": [n for n in names(cell["To"]) if re.fullmatch(r"[A-Za-z0-9_]+", n)],
            "what": cell["What crosses"],
            "mechanism": cell["Mechanism"],
            "synchronizers": names(cell["Synchronizer"]),
            "held": names(cell["Source register"]),
            "bound": float(bound.group(1)) if bound else None,
            "check": cell["Routed check"],
        }
        if entry["mechanism"].startswith("FIFO"):
            entry["synchronizers"] = [f"{fifo}.{sync}" for fifo in entry["synchronizers"] for sync in FIFO_SYNCS]
        entry["sync_patterns"] = [pattern(text) for text in entry["synchronizers"]]
        entry["held_patterns"] = [pattern(text) for text in entry["held"]]
        entry["pairs"] = {(source, target) for source in entry["from"] for target in entry["to"]}
        if entry["mechanism"].startswith(BOTH_WAYS):
            entry["pairs"] |= {(target, source) for source, target in entry["pairs"]}
        plan.append(entry)
    return plan


def matches(patterns, name):
    return any(p.match(name) for p in patterns)


class Launchers:
    """Registers that launch a crossing arc, traced back through logic in the routed design."""

    def __init__(self, path):
        self.path = path
        self.design = None
        self.cache = {}

    def load(self):
        print(f"reading {self.path} to trace launching registers")
        sys.stdout.flush()
        try:
            self.design = Routed(self.path)
        except BudgetError as error:
            raise PlanError(str(error))

    def clock_of(self, name):
        cell = self.design.cells[name]
        for pin in CLOCK_PINS:
            net = self.design.net(name, pin) if cell["connections"].get(pin) else None
            if net is not None:
                return clock_name(net)
        return None

    def find(self, driver, clock):
        """Registers on clock in the fan-in of a driving cell, stopping at every other register."""
        key = (driver, clock)
        if key in self.cache:
            return self.cache[key]
        if self.design is None:
            self.load()
        if driver not in self.design.cells:
            raise PlanError(f"{driver} drives a crossing arc but is not in {self.path}")
        found, seen, pending = set(), set(), [driver]
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            cell = self.design.cells[name]
            registered = self.clock_of(name)
            if registered == clock:
                found.add(name)
            if cell["type"] in STOP_TYPES or registered is not None and cell["type"] != "TRELLIS_COMB":
                continue

            # follow the read side of a LUT RAM, whose write side belongs to its write clock
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "input" or pin in CLOCK_PINS or pin == "WRE" or pin.startswith(("WD", "WAD")):
                    continue
                for bit in cell["connections"].get(pin, []):
                    if bit in self.design.driver_of_bit:
                        pending.append(self.design.driver_of_bit[bit][0])
            if len(seen) > 5000:
                raise PlanError(f"the fan-in of {driver} has over 5000 cells")
        self.cache[key] = found
        return found


def main():
    parser = argparse.ArgumentParser(description="check routed crossing arcs against the synchronizers of the plan")
    parser.add_argument("report", help="nextpnr report.json written with --detailed-timing-report")
    parser.add_argument("--routed", help="routed design, to trace the registers that launch an arc "
                                         "(default: routed.json or routed.json.tmp beside the report)")
    parser.add_argument("--plan", default="doc/clock_reset_plan.rst", help="clock and reset plan with the crossing table")
    args = parser.parse_args()

    passed = failed = 0
    try:
        plan = read_plan(args.plan)
        print(f"reading {args.report}")
        sys.stdout.flush()
        with open(args.report) as f:
            report = json.load(f)
    except (OSError, ValueError, PlanError) as error:
        print(f"FAIL {error}")
        print("0 passed, 1 failed")
        return 1

    # A run that missed timing leaves its routed design as routed.json.tmp
    routed = args.routed or os.path.join(os.path.dirname(args.report), "routed.json")
    if not args.routed and not os.path.exists(routed) and os.path.exists(routed + ".tmp"):
        routed += ".tmp"
    launchers = Launchers(routed)

    periods = {clock_name(name): 1000.0 / value["constraint"] for name, value in report.get("fmax", {}).items()}
    nets = report.get("detailed_net_timings")
    if not nets:
        print("FAIL the report has no detailed net timings")
        print("0 passed, 1 failed")
        return 1

    # sort the rows by their routed check
    delay_rows, pin_rows = [], []
    for row in plan:
        if row["check"].startswith("Delay"):
            if not row["pairs"] or not row["synchronizers"] and not row["held"]:
                print(f"FAIL crossing row {row['number']}: a delay rule needs its clocks and a synchronizer "
                      f"or source register")
                failed += 1
            else:
                delay_rows.append(row)
        elif row["check"].startswith("Pin to"):
            if row["bound"] is None or not row["from"] or not row["to"]:
                print(f"FAIL crossing row {row['number']}: a pin rule needs a pin, a clock and a bound in ns")
                failed += 1
            else:
                pin_rows.append(row)
        elif not row["check"].startswith("None"):
            print(f"FAIL crossing row {row['number']}: unknown routed check '{row['check']}'")
            failed += 1

    # collect every arc whose launch and capture clocks differ
    arcs = []
    unknown = set()
    for net in nets:
        source = edge_clock(net.get("event", ""))
        for endpoint in net.get("endpoints", []):
            target = edge_clock(endpoint.get("event", ""))
            if source is None or target is None or source == target:
                continue
            if source not in periods or target not in periods:
                unknown.add((source, target))
                continue
            arcs.append({"source": source, "target": target, "delay": max(endpoint["delay"]),
                         "cell": endpoint["cell"], "port": endpoint["port"], "net": net["net"],
                         "driver": net.get("driver", "")})
    print(f"{len(arcs)} crossing arcs, {len(delay_rows)} rows checked by delay")

    # match each arc to the rows whose synchronizer takes it, or whose source registers launch it
    found = collections.defaultdict(list)
    strays = collections.defaultdict(list)
    try:
        for arc in arcs:
            pair = (arc["source"], arc["target"])
            rows = [row for row in delay_rows if pair in row["pairs"]]
            hits = [row for row in rows if matches(row["sync_patterns"], arc["cell"])]
            if not hits and any(row["held"] for row in rows):
                registers = launchers.find(arc["driver"], arc["source"])
                arc["launch"] = sorted(registers)
                hits = [row for row in rows
                        if registers and row["held"] and all(matches(row["held_patterns"], r) for r in registers)]
            if hits:
                for row in hits:
                    found[row["number"]].append(arc)
            else:
                strays[(pair, arc["cell"])].append(arc)
    except PlanError as error:
        print(f"FAIL {error}")
        failed += 1

    # report every arc that lands on no listed synchronizer
    for (pair, cell), group in sorted(strays.items()):
        worst = max(group, key=lambda arc: arc["delay"])
        launch = worst.get("launch")
        origin = f"launched by {', '.join(launch[:3])}" if launch else f"driven by {worst['driver']}"
        listed = [row for row in delay_rows if pair in row["pairs"]]
        reason = "lands on no listed synchronizer or source register" if listed else "between clocks that no row lists"
        print(f"FAIL {pair[0]} -> {pair[1]}: {cell}.{worst['port']} {reason} ({origin}, {len(group)} arcs, "
              f"worst {worst['delay']:.2f} ns)")
        failed += 1

    # check each row against the smaller period of each arc
    for row in delay_rows:
        group = found.get(row["number"], [])
        label = f"row {row['number']} {'/'.join(row['from'])} -> {'/'.join(row['to'])}"
        instances = ", ".join(row["synchronizers"] + row["held"])
        if not group:
            print(f"FAIL {label}: no routed arc reaches {instances}")
            failed += 1
            continue
        worst = min(group, key=lambda arc: min(periods[arc["source"]], periods[arc["target"]]) - arc["delay"])
        bound = min(periods[worst["source"]], periods[worst["target"]])
        ok = all(arc["delay"] <= min(periods[arc["source"]], periods[arc["target"]]) for arc in group)
        print(f"{'PASS' if ok else 'FAIL'} {label} ({row['what']}): worst {worst['delay']:.2f} ns, "
              f"bound {bound:.2f} ns, {len(group)} arcs ({worst['net']} to {worst['cell']}.{worst['port']})")
        passed += ok
        failed += not ok

    # check each reset pin from its buffer to every load
    for row in pin_rows:
        for pin in row["from"]:
            loads = []
            for net in nets:
                if net.get("driver") != f"{pin}$tr_io":
                    continue
                for endpoint in net.get("endpoints", []):
                    loads.append((max(endpoint["delay"]), edge_clock(endpoint.get("event", "")), endpoint["cell"],
                                  endpoint["port"]))
            clocked = [load for load in loads if load[1] is not None]
            stray = [load for load in clocked if load[1] not in row["to"]]
            if not clocked:
                print(f"FAIL {pin} -> {', '.join(row['to'])}: pin rule of row {row['number']}, "
                      f"but the report has no clocked load of {pin}")
                failed += 1
                continue
            if stray:
                print(f"FAIL {pin} -> {stray[0][1]}: pin reaches a domain outside row {row['number']} "
                      f"({stray[0][2]}.{stray[0][3]})")
                failed += 1
            worst = max(clocked)
            ok = worst[0] <= row["bound"]
            ports = ", ".join(sorted({load[3] for load in clocked}))
            print(f"{'PASS' if ok else 'FAIL'} {pin} -> {', '.join(row['to'])}: worst {worst[0]:.2f} ns, "
                  f"bound {row['bound']:.2f} ns, {len(clocked)} loads on {ports}, row {row['number']} "
                  f"({worst[2]}.{worst[3]})")
            passed += ok
            failed += not ok

    for source, target in sorted(unknown):
        print(f"FAIL {source} -> {target}: a clock without a constraint")
        failed += 1
    if not arcs:
        print("FAIL no crossing arc found in the report")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

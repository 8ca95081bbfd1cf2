#!/usr/bin/env python3
# Routed delays of clock crossings

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import clock_name  # noqa: E402


def edge_clock(event):
    """Clock of a timing event such as 'posedge $glbnet$eng_clk', or None."""
    parts = event.split()
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        return None
    return clock_name(parts[1])


def main():
    parser = argparse.ArgumentParser(description="check routed crossing delays against their bounds")
    parser.add_argument("report", help="nextpnr report.json written with --detailed-timing-report")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    passed = failed = 0
    try:
        with open(args.report) as f:
            report = json.load(f)
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read {args.report}: {error}")
        print("0 passed, 1 failed")
        return 1

    # clock periods from the constraints
    periods = {clock_name(name): 1000.0 / value["constraint"] for name, value in report.get("fmax", {}).items()}
    nets = report.get("detailed_net_timings")
    if not nets:
        print("FAIL the report has no detailed net timings")
        print("0 passed, 1 failed")
        return 1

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
            delay = max(endpoint["delay"])
            bound = min(periods[source], periods[target])
            arcs.append((delay - bound, delay, bound, source, target, net["net"], endpoint["cell"]))

    pairs = sorted({(a[3], a[4]) for a in arcs})
    print(f"{len(arcs)} crossing arcs between {len(pairs)} clock pairs")
    for source, target in pairs:
        worst = max(a for a in arcs if (a[3], a[4]) == (source, target))
        ok = worst[0] <= 0
        print(f"{'PASS' if ok else 'FAIL'} {source} -> {target}: worst {worst[1]:.2f} ns, bound {worst[2]:.2f} ns "
              f"({worst[5]} to {worst[6]})")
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

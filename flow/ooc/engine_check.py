#!/usr/bin/env python3
"""Engine unit timing check"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--freq", type=float, required=True, help="required Fmax in MHz")
    parser.add_argument("--clock", default="eng_clk")
    parser.add_argument("report", help="nextpnr --report JSON")
    args = parser.parse_args()

    passed = 0
    failed = 0

    def record(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    # Read the report
    print(f"checking {args.report}", flush=True)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        record(False, f"report unreadable: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    # Check the clock
    fmax = report.get("fmax", {}).get(args.clock)
    if not isinstance(fmax, dict) or "achieved" not in fmax:
        record(False, f"no Fmax for {args.clock}")
    else:
        achieved = float(fmax["achieved"])
        record(achieved >= args.freq, f"{args.clock} Fmax {achieved:.2f} MHz, need {args.freq:.2f} MHz")

    # Show the cells used
    utilization = report.get("utilization")
    if not isinstance(utilization, dict):
        record(False, "no utilization section")
    else:
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            entry = utilization.get(cell)
            if not isinstance(entry, dict) or "used" not in entry:
                record(False, f"no {cell} count")
            else:
                print(f"  {cell}: {entry['used']} of {entry['available']}", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

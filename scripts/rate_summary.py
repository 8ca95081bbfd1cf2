#!/usr/bin/env python3
# Summary of the rate runs

import argparse
import os
import re
import sys


def read_run(path):
    stream = os.path.basename(path).rsplit(".", 1)[0]
    run = {"stream": stream, "verdict": None, "detail": "", "fill": "", "hold": "", "table_errors": "", "errors": []}
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        run["errors"].append("cannot read %s: %s" % (path, error))
        return run
    for text in lines:
        match = re.match(r"^(PASS|FAIL) rate_%s: (.*)$" % re.escape(stream), text)
        if match:
            run["verdict"], run["detail"] = match.group(1), match.group(2)
        match = re.search(r"rate: fill (.*)$", text)
        if match:
            run["fill"] = match.group(1)
        match = re.search(r"rate: (longest training hold .*)$", text)
        if match:
            run["hold"] = match.group(1)
        match = re.search(r"rate: (\d+ table errors, .*)$", text)
        if match:
            run["table_errors"] = match.group(1)
        if re.match(r"^\[\d+ ps\] ERROR ", text):
            run["errors"].append(text)
    if not any(re.fullmatch(r"\d+ passed, \d+ failed", text) for text in lines):
        run["errors"].append("no summary line, so the run crashed or timed out")
    if run["verdict"] is None:
        run["errors"].append("no result line for rate_%s" % stream)
    return run


def figure(text, pattern):
    match = re.search(pattern, text)
    return match.group(1) if match else "-"


def main():
    parser = argparse.ArgumentParser(description="summary of the rate runs")
    parser.add_argument("--engine-mhz", required=True)
    parser.add_argument("logs", nargs="+")
    arguments = parser.parse_args()

    print("rate runs at %s MHz engine clock" % arguments.engine_mhz)
    failed = []
    rows = []
    for path in arguments.logs:
        run = read_run(path)
        verdict = run["verdict"] or "FAIL"
        print("%s %s: %s" % (verdict, run["stream"], run["detail"] or "no result"))
        if run["fill"]:
            print("  fill: %s" % run["fill"])
        if run["hold"]:
            print("  %s" % run["hold"])
        if run["table_errors"]:
            print("  %s" % run["table_errors"])
        for text in run["errors"][:5]:
            print("  %s" % text)
        if verdict != "PASS" or run["errors"]:
            failed.append(run["stream"])
        rows.append((run["stream"], verdict, figure(run["detail"], r"([\d.]+ M (?:keys|slots)) per second"),
                     figure(run["detail"], r"max latency (\d+ ns)"),
                     figure(run["fill"], r"SRAM slots (\d+/\d+ and \d+/\d+)"),
                     figure(run["detail"], r"host waited ([\d.]+ us)")))

    # one line a stream
    print("%-8s %-5s %-18s %-8s %-16s %s" % ("stream", "", "rate", "worst", "SRAM slots", "TW_SPACE wait"))
    for row in rows:
        print("%-8s %-5s %-18s %-8s %-16s %s" % row)
    if failed:
        print("rate runs failed: %s" % " ".join(failed))
        return 1
    print("every rate run passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

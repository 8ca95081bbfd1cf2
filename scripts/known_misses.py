#!/usr/bin/env python3
# Testbench summary against the known-issues list

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: known_misses.py LOG LIST")
        return 2
    log_path, list_path = sys.argv[1], sys.argv[2]

    # Read the listed misses, one scenario and its reason a line
    listed = {}
    with open(list_path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text or text.startswith("#"):
                continue
            parts = text.split(None, 1)
            if len(parts) != 2:
                print("known_misses: line %d of %s has no reason" % (number, list_path))
                return 1
            listed[parts[0]] = parts[1]

    # Take the scenario lines of the closing summary
    try:
        with open(log_path, errors="replace") as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        print("known_misses: cannot read %s: %s" % (log_path, error))
        print("0 passed, 1 failed")
        return 1
    summary = [i for i, text in enumerate(lines) if re.fullmatch(r"\d+ passed, \d+ failed", text)]
    if not summary:
        print("known_misses: %s has no summary line, so the run crashed or timed out" % log_path)
        print("0 passed, 1 failed")
        return 1
    results = {}
    for text in lines[:summary[-1]]:
        match = re.match(r"^(PASS|FAIL) ([A-Za-z0-9_]+):", text)
        if match:
            results[match.group(2)] = match.group(1)
    if not results:
        print("known_misses: no scenario lines before the summary in %s" % log_path)
        print("0 passed, 1 failed")
        return 1

    # Judge each scenario
    passed = failed = known = 0
    for name, verdict in results.items():
        if verdict == "PASS":
            passed += 1
            if name in listed:
                print("NOTE %s passes but is listed as a known miss (%s)" % (name, listed[name]))
        elif name in listed:
            known += 1
            print("KNOWN MISS %s: %s" % (name, listed[name]))
        else:
            failed += 1
            print("FAIL %s is not a listed miss" % name)
    for name in listed:
        if name not in results:
            print("NOTE listed miss %s did not run" % name)
    print("%d known misses" % known)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

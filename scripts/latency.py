#!/usr/bin/env python3
# Worst-case answer latency from the clock periods

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from report import clock_name  # noqa: E402

LIMIT_NS = 3000.0
CLOCKS = ("rx_clk", "eng_clk", "sram_clk", "tx_clk")

# Latency terms of an IPv6 lookup with an SRAM tail, in the order a key meets them.
# Cycles is a count in the clock of the term, or the name of a rule below that
# derives the count from the clocks. Update a count here when a unit changes.
TERMS = [
    {"key": "receive", "name": "deserializer, deskew, CRC, receive FIFO write", "clock": "rx_clk", "cycles": 7},
    {"key": "receive_added", "name": "added receive pipeline", "clock": "rx_clk", "cycles": 0},
    {"key": "receive_wait", "name": "receive FIFO wait", "clock": "eng_clk", "cycles": "receive_wait"},
    {"key": "issue", "name": "receive FIFO crossing, parser and issue", "clock": "eng_clk", "cycles": 7},
    {"key": "first_pass", "name": "first pass, front, twelve stages, lane end", "clock": "eng_clk", "cycles": 42},
    {"key": "second_pass_wait", "name": "second pass wait for its lane", "clock": "eng_clk", "cycles": 2},
    {"key": "second_pass", "name": "second pass", "clock": "eng_clk", "cycles": 42},
    {"key": "engine_added", "name": "added engine pipeline", "clock": "eng_clk", "cycles": 0},
    {"key": "tail_queue", "name": "tail answers of a run of both lanes", "clock": "eng_clk", "cycles": "tail_queue"},
    {"key": "sram_port", "name": "SRAM port, request and return", "clock": "eng_clk", "cycles": 8},
    {"key": "sram_read", "name": "SRAM controller, capture FIFO, ECC", "clock": "sram_clk", "cycles": 19},
    {"key": "sram_added", "name": "added SRAM read path pipeline", "clock": "sram_clk", "cycles": 0},
    {"key": "assembly", "name": "result assembly, frame queue free count", "clock": "eng_clk", "cycles": 5},
    {"key": "transmit", "name": "frame queue, framer, serializer", "clock": "tx_clk", "cycles": 11},
    {"key": "transmit_added", "name": "added transmit pipeline", "clock": "tx_clk", "cycles": 0},
    {"key": "training", "name": "training piece and the rest of a frame", "clock": "tx_clk", "cycles": "training"},
    {"key": "unseen", "name": "frames written but not yet seen", "clock": "tx_clk", "cycles": "unseen"},
    {"key": "bunched", "name": "bunched results", "clock": "tx_clk", "cycles": "bunched"},
    {"key": "drained", "name": "drained receive backlog", "clock": "tx_clk", "cycles": "drained"},
]

# Link and rate figures of the rules
FRAME_WORDS = 4
FRAME_RESULTS = 5
PIECE_WORDS = 8
UNSEEN_FRAMES = 2
KEY_WORDS = 120.0e6
LINK_RESULTS = 150.0e6
KEY_RESULTS = 120.0e6
RESULT_SOURCES = 4
ROUNDING_WORDS = 7
RELEASED_WRITES = 0.125


def cycles(key):
    return next(term["cycles"] for term in TERMS if term["key"] == key)


def backlog(words, writes):
    """Receive backlog bound B = D (3r + 4w - 4) + 2 delta, in words."""
    delay = cycles("first_pass") + cycles("second_pass_wait")
    return max(0.0, delay * (3 * words + 4 * writes - 4)) + 2 * ROUNDING_WORDS


def receive_wait(mhz):
    """Words ahead of a key and the second passes due, served at 2 - 2w lanes per cycle."""
    words = KEY_WORDS / (mhz["eng_clk"] * 1.0e6)
    delay = cycles("first_pass") + cycles("second_pass_wait")
    held = backlog(words, RELEASED_WRITES)
    return math.ceil(((held + words * delay) / 2 + ROUNDING_WORDS) / (2 - 2 * RELEASED_WRITES))


# The SRAM unit bench's longest possible run, both lanes asking for tails in every cycle for
# 44 cycles (one pass), made the last tail answer this many engine cycles late, at each
# engine clock it was run at. Two answers leave per cycle, so the slot pool and the SRAM bus
# set the figure.
TAIL_RUN_CYCLES = {72: 9, 90: 17}


def tail_queue(mhz):
    """The last tail of a run of both lanes answers late by the unit bench's figure. An engine
    clock that the bench did not run takes the largest figure."""
    clock = round(mhz["eng_clk"])
    if clock not in TAIL_RUN_CYCLES:
        largest = max(TAIL_RUN_CYCLES.values())
        print("latency: no unit-bench tail figure at %d MHz, taking the largest, %d cycles" % (clock, largest))
        return largest
    return TAIL_RUN_CYCLES[clock]


def training(mhz):
    """A queued result waits for at most the rest of a piece and the rest of the frame on the link."""
    return (PIECE_WORDS - 1) + (FRAME_WORDS - 1)


def unseen(mhz):
    return UNSEEN_FRAMES * FRAME_WORDS


def bunched(mhz):
    """Frames queued while lookups of different lengths finish together, for the SRAM part of the path."""
    period = {clock: 1000.0 / mhz[clock] for clock in CLOCKS}
    spread = (cycles("sram_port") * period["eng_clk"]
              + (cycles("sram_read") + cycles("sram_added")) * period["sram_clk"])
    arrival = min(2.0 * KEY_RESULTS, RESULT_SOURCES * mhz["eng_clk"] * 1.0e6)
    frames = math.ceil((arrival - LINK_RESULTS) * spread * 1.0e-9 / FRAME_RESULTS)
    return max(0, frames) * FRAME_WORDS


def drained(mhz):
    """Frames queued while both lanes drain a receive backlog of IPv4 words faster than the link."""
    words = KEY_WORDS / (mhz["eng_clk"] * 1.0e6)
    frames = 0
    for writes in (0.0, RELEASED_WRITES):
        spare = 2 - words - 2 * writes
        if spare <= 0:
            raise ValueError("the engine clock cannot carry the key rate")
        seconds = backlog(words, writes) / spare * 1.0e-6 / mhz["eng_clk"]
        rate = (2 - 2 * writes) * mhz["eng_clk"] * 1.0e6
        frames = max(frames, math.ceil(max(0.0, rate - LINK_RESULTS) * seconds / FRAME_RESULTS))
    return frames * FRAME_WORDS


RULES = {"receive_wait": receive_wait, "tail_queue": tail_queue, "training": training, "unseen": unseen, "bunched": bunched,
         "drained": drained}


def clocks_from_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit("latency: cannot read %s: %s" % (path, error))
    fmax = report.get("fmax") if isinstance(report, dict) else None
    if not isinstance(fmax, dict) or not fmax:
        sys.exit("latency: %s has no fmax section" % path)

    # The design runs at each clock's constraint, which the route must have met
    clocks = {}
    for name, value in fmax.items():
        try:
            achieved, constraint = float(value["achieved"]), float(value["constraint"])
        except (KeyError, TypeError, ValueError):
            sys.exit("latency: %s: clock %s has no achieved and constraint figures" % (path, name))
        if achieved < constraint:
            sys.exit("latency: %s: %s reaches %.2f MHz, below its %.2f MHz" % (path, clock_name(name), achieved,
                                                                              constraint))
        clocks[clock_name(name)] = constraint
    missing = [clock for clock in CLOCKS if clock not in clocks]
    if missing:
        sys.exit("latency: %s reports no %s" % (path, ", ".join(missing)))
    return clocks


def main():
    parser = argparse.ArgumentParser(description="worst-case answer latency")
    parser.add_argument("--report", help="nextpnr report.json of a routed run")
    parser.add_argument("--eng", type=float, help="engine clock in MHz (overrides the report)")
    parser.add_argument("--rx", type=float, default=120.0, help="receive word clock in MHz")
    parser.add_argument("--tx", type=float, default=120.0, help="transmit word clock in MHz")
    parser.add_argument("--sram", type=float, default=133.333, help="SRAM clock in MHz")
    arguments = parser.parse_args()

    if arguments.report:
        mhz = clocks_from_report(arguments.report)
        source = arguments.report
        if arguments.eng:
            mhz["eng_clk"] = arguments.eng
            source += ", eng_clk from the command line"
    elif arguments.eng:
        mhz = {"rx_clk": arguments.rx, "eng_clk": arguments.eng, "sram_clk": arguments.sram, "tx_clk": arguments.tx}
        source = "the command line"
    else:
        sys.exit("latency: give --report or --eng")
    for clock in CLOCKS:
        if not mhz[clock] > 0.0:
            sys.exit("latency: %s of %s MHz is not a clock" % (clock, mhz[clock]))
    print("latency: clocks from %s: %s" % (source, ", ".join("%s %.3f MHz" % (c, mhz[c]) for c in CLOCKS)))

    # Sum the terms in the order of the table
    total = 0.0
    for term in TERMS:
        count = term["cycles"]
        if isinstance(count, str):
            try:
                count = RULES[count](mhz)
            except ValueError as error:
                sys.exit("latency: %s: %s" % (term["name"], error))
        value = count * 1000.0 / mhz[term["clock"]]
        total += value
        print("  %-46s %4d %-8s %8.1f ns" % (term["name"], count, term["clock"], value))

    verdict = "PASS" if total <= LIMIT_NS else "FAIL"
    print("%s worst case %.2f us against %.2f us, margin %.2f us" % (verdict, total / 1000.0, LIMIT_NS / 1000.0,
                                                                    (LIMIT_NS - total) / 1000.0))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

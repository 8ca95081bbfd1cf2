#!/usr/bin/env python3
# Port trace comparison

import argparse
import collections
import sys

RESULT_BITS = 41


def read_trace(path):
    frames, reads = [], []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if len(fields) == 3 and fields[1] == "F":
                frames.append((int(fields[0]), int(fields[2], 16) << 8))
            elif len(fields) == 4 and fields[1] == "R":
                reads.append((int(fields[0]), fields[2], fields[3]))
            else:
                raise SystemExit("compare_traces: line %d of %s is not a trace line: %r" % (number, path, text))
    return frames, reads


# Unpack the results of each frame as tag, status, next hop and length
def results(frames):
    found = collections.Counter()
    for _, frame in frames:
        mask = (frame >> 219) & 0x1F
        for slot in range(5):
            if mask >> slot & 1:
                result = (frame >> (172 - RESULT_BITS * slot)) & ((1 << RESULT_BITS) - 1)
                found[(result >> 29, (result >> 27) & 3, (result >> 11) & 0xFFFF, (result >> 3) & 0xFF)] += 1
    return found


def describe(result):
    return "tag %03x status %d next hop %04x length %d" % result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first_frames, first_reads = read_trace(arguments.first)
    second_frames, second_reads = read_trace(arguments.second)
    print("frames: %d and %d, register reads: %d and %d"
          % (len(first_frames), len(second_frames), len(first_reads), len(second_reads)))

    # Report the first frame that differs in time or content
    for index, (one, two) in enumerate(zip(first_frames, second_frames)):
        if one != two:
            print("first frame difference at entry %d: %d ps %054x against %d ps %054x"
                  % (index, one[0], one[1] >> 8, two[0], two[1] >> 8))
            break
    else:
        if len(first_frames) == len(second_frames):
            print("frames: no difference")

    # Compare the results without their timing
    one, two = results(first_frames), results(second_frames)
    print("results: %d and %d" % (sum(one.values()), sum(two.values())))
    for result, count in sorted((one - two).items()):
        print("  only in the first: %s (%d)" % (describe(result), count))
    for result, count in sorted((two - one).items()):
        print("  only in the second: %s (%d)" % (describe(result), count))

    # Compare the register values read, in order
    differ = [(a, b) for a, b in zip(first_reads, second_reads) if a[1:] != b[1:]]
    for a, b in differ[:20]:
        print("  register %s read %s at %d ps against %s at %d ps" % (a[1], a[2], a[0], b[2], b[0]))
    print("register reads that differ: %d" % (len(differ) + abs(len(first_reads) - len(second_reads))))
    return 0


if __name__ == "__main__":
    sys.exit(main())

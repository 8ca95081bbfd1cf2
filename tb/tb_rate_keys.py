#!/usr/bin/env python3
# Key pools for the full-length rate runs

import argparse
import os
import random
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model", "gen"))
import kpgen  # noqa: E402

STREAMS = ("v4", "v6_tail", "mixed", "collide", "storm", "exhaust", "storm1")


def tail_owners(routes):
    owners = sorted({kpgen.network(True, prefix[1], 64) for prefix in routes if prefix[0] and prefix[2] > 64})
    if not owners:
        sys.exit("tb_rate_keys: no IPv6 route longer than /64, so no SRAM tails to aim at")
    return owners


# A key under a tail owner, inside one of its longer routes half of the time
def tail_key(rng, owners, longer):
    owner = rng.choice(owners)
    if longer[owner] and rng.random() < 0.5:
        return (True, kpgen.random_inside(rng, rng.choice(longer[owner])))
    return (True, owner | rng.getrandbits(64))


def tail_keys(rng, routes, count):
    owners = tail_owners(routes)
    longer = {owner: [] for owner in owners}
    for prefix in routes:
        if prefix[0] and prefix[2] > 64:
            longer[kpgen.network(True, prefix[1], 64)].append(prefix)
    return [tail_key(rng, owners, longer) for _ in range(count)]


# Run the model's walk over keys and return the trace lines of each
def trace(kpmodel, route_files, keys, scratch):
    path = scratch + ".trace.keys"
    with open(path, "w") as out:
        for v6, value in keys:
            out.write(kpgen.text_address(v6, value) + "\n")
    command = [kpmodel, "lookup", "--keys", path, "--trace"]
    for route_file in route_files:
        command += ["--routes", route_file]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("tb_rate_keys: kpmodel lookup failed: " + result.stderr.strip())
    traces = []
    for line in result.stdout.splitlines():
        if line.startswith("  "):
            traces[-1].append(line.split())
        else:
            traces.append([])
    if len(traces) != len(keys):
        sys.exit("tb_rate_keys: %d traces for %d keys" % (len(traces), len(keys)))
    os.remove(path)
    return traces


def largest(buckets, what):
    if not buckets:
        sys.exit("tb_rate_keys: no keys for " + what)
    return max(sorted(buckets), key=lambda name: len(buckets[name]))


# Keys that meet on one direct-table group, one stage bank and one SRAM
# address pattern, sent as IPv6, IPv4, IPv4 so second passes meet new keys
def collide_keys(rng, routes, count, kpmodel, route_files, scratch):
    v4_routes = [prefix for prefix in routes if not prefix[0] and prefix[2] > 16]
    groups = {}
    for prefix in v4_routes:
        groups.setdefault(prefix[1] >> 29, []).append(prefix)
    group = largest(groups, "a direct-table group")
    candidates = [(False, kpgen.random_inside(rng, prefix)) for prefix in groups[group] for _ in range(3)]

    # bucket the IPv4 keys by the stage and bank of their last visit
    banks = {}
    for key, lines in zip(candidates, trace(kpmodel, route_files, candidates, scratch)):
        visits = [line for line in lines if line[0] == "pass"]
        if visits:
            stage, address = int(visits[-1][3]), int(visits[-1][5], 16)
            banks.setdefault((stage, address & 1), []).append(key)
    bank = largest(banks, "one stage bank")
    v4 = banks[bank]

    # bucket the tail keys by the low four bits of their SRAM address
    tails = tail_keys(rng, routes, 4096)
    patterns = {}
    for key, lines in zip(tails, trace(kpmodel, route_files, tails, scratch)):
        for line in lines:
            if line[0] == "sram":
                patterns.setdefault(int(line[1], 16) & 15, []).append(key)
    pattern = largest(patterns, "one SRAM address pattern")
    v6 = patterns[pattern]

    print("tb_rate_keys: direct group %d, stage %d %s bank (%d keys), SRAM addresses %d mod 16 (%d keys)"
          % (group, bank[0], "odd" if bank[1] else "even", len(v4), pattern, len(v6)))
    repeat = rng.choice(v4)
    keys = []
    for index in range(count):
        if index % 3 == 0:
            keys.append(rng.choice(v6))
        else:
            keys.append(repeat if rng.random() < 0.25 else rng.choice(v4))
    return keys


# Runs of IPv4 keys, each followed by a run of SRAM tail keys. The second
# passes of a tail run take lanes from the IPv4 run behind it, which builds a
# receive backlog at 72 MHz. The next tail run then leaves the FIFO two first
# passes a cycle, and their second passes ask for tails on both lanes.
def exhaust_keys(rng, routes, count, v4_run, tail_run, seed):
    v4 = kpgen.make_keys("v4", routes, count, seed)
    tails = tail_keys(rng, routes, count)
    keys = []
    v4_index = tail_index = 0
    while len(keys) < count:
        for _ in range(v4_run):
            keys.append(v4[v4_index % count])
            v4_index += 1
        for _ in range(tail_run):
            keys.append(tails[tail_index % count])
            tail_index += 1
    return keys[:count]


def write_updates(path, updates, seed):
    with open(path, "w") as out:
        out.write("# generated by tb/tb_rate_keys.py (stream storm1), seed %d\n" % seed)
        for _, prefix, value in updates:
            out.write("add %s %d\n" % (kpgen.text_prefix(prefix), value))


# Plan the updates with the model and tell for each one whether it came out
# as a single on-chip write with its publish bit set
def plan_shapes(kpmodel, route_files, updates, scratch):
    keys_path = scratch + ".plan.keys"
    updates_path = scratch + ".plan.updates"
    out = scratch + ".plan"
    with open(keys_path, "w") as handle:
        handle.write("10.0.0.1\n")
    write_updates(updates_path, updates, 0)
    command = [kpmodel, "stim", "--keys", keys_path, "--updates", updates_path, "--steps", "--out", out]
    for route_file in route_files:
        command += ["--routes", route_file]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("tb_rate_keys: kpmodel stim failed: " + result.stderr.strip())
    with open(os.path.join(out, "update_ends.hex")) as handle:
        ends = [int(line, 16) for line in handle if line.strip()]
    with open(os.path.join(out, "tw_update.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(ends) != len(updates):
        sys.exit("tb_rate_keys: %d update ends for %d updates" % (len(ends), len(updates)))
    single = []
    start = 0
    for end in ends:
        batch = words[start:end]
        single.append(len(batch) == 1 and (batch[0] >> 60) not in (13, 15) and (batch[0] >> 59) & 1 == 1)
        start = end
    for path in (keys_path, updates_path):
        os.remove(path)
    shutil.rmtree(out)
    return single


# Give every update a next hop that differs from the one before it
def fresh_values(rng, routes, updates):
    current = dict(routes)
    result = []
    for kind, prefix, value in updates:
        while value == current[prefix]:
            value = kpgen.next_hop(rng)
        current[prefix] = value
        result.append((kind, prefix, value))
    return result


# Next-hop changes of IPv6 routes that the model plans as one write that
# carries its own publish. Updates that plan otherwise are dropped and the
# rest planned again, because each plan depends on the ones before it.
def one_write_storm(rng, routes, count, kpmodel, route_files, scratch):
    prefixes = sorted(prefix for prefix in routes if prefix[0])
    updates = [("add", rng.choice(prefixes), kpgen.next_hop(rng)) for _ in range(count + count // 20 + 16)]
    updates = fresh_values(rng, routes, updates)
    for round_number in range(1, 9):
        single = plan_shapes(kpmodel, route_files, updates, scratch)
        dropped = single.count(False)
        print("tb_rate_keys: planning round %d, %d of %d updates are one publishing write"
              % (round_number, len(updates) - dropped, len(updates)))
        if dropped == 0:
            break
        updates = fresh_values(rng, routes, [update for update, good in zip(updates, single) if good])
    else:
        sys.exit("tb_rate_keys: the one-write storm did not settle in 8 planning rounds")
    if len(updates) < count:
        sys.exit("tb_rate_keys: only %d one-write updates of %d wanted" % (len(updates), count))

    # plan the shortened list once more
    updates = updates[:count]
    if not all(plan_shapes(kpmodel, route_files, updates, scratch)):
        sys.exit("tb_rate_keys: the shortened storm no longer plans as single writes")
    return updates


def main():
    parser = argparse.ArgumentParser(description="key pools for the rate runs")
    parser.add_argument("--stream", required=True, choices=STREAMS)
    parser.add_argument("--routes", action="append", required=True)
    parser.add_argument("--count", type=int, default=0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--kpmodel", default="build/model/kpmodel")
    parser.add_argument("--v4-run", type=int, default=96, help="IPv4 keys in each run of the exhaust stream")
    parser.add_argument("--tail-run", type=int, default=64, help="tail keys in each run of the exhaust stream")
    parser.add_argument("--updates", type=int, default=0,
                        help="write this many one-write updates for the storm1 stream instead of keys")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    routes = {}
    for path in arguments.routes:
        routes.update(kpgen.read_routes(path))

    # plan the one-write storm
    if arguments.updates:
        if arguments.stream != "storm1":
            sys.exit("tb_rate_keys: --updates belongs to the storm1 stream")
        updates = one_write_storm(rng, routes, arguments.updates, arguments.kpmodel, arguments.routes, arguments.out)
        write_updates(arguments.out, updates, arguments.seed)
        print("tb_rate_keys: %d one-write updates in %s" % (len(updates), arguments.out))
        return
    if arguments.count <= 0:
        sys.exit("tb_rate_keys: --count must be positive")

    # draw the pool of the chosen stream
    if arguments.stream == "v4":
        keys = kpgen.make_keys("v4", routes, arguments.count, arguments.seed)
    elif arguments.stream == "v6_tail":
        keys = tail_keys(rng, routes, arguments.count)
    elif arguments.stream == "exhaust":
        keys = exhaust_keys(rng, routes, arguments.count, arguments.v4_run, arguments.tail_run, arguments.seed)
    elif arguments.stream == "storm1":
        keys = kpgen.make_keys("v6", routes, arguments.count, arguments.seed)
    elif arguments.stream == "collide":
        keys = collide_keys(rng, routes, arguments.count, arguments.kpmodel, arguments.routes, arguments.out)
    else:
        mixed = kpgen.make_keys("mixed", routes, arguments.count, arguments.seed)
        tails = tail_keys(rng, routes, arguments.count)
        keys = [tails[index] if rng.random() < 0.15 else mixed[index] for index in range(arguments.count)]

    with open(arguments.out, "w") as out:
        out.write("# generated by tb/tb_rate_keys.py (stream %s), seed %d\n" % (arguments.stream, arguments.seed))
        for v6, value in keys:
            out.write(kpgen.text_address(v6, value) + "\n")
    print("tb_rate_keys: %d %s keys in %s" % (len(keys), arguments.stream, arguments.out))


if __name__ == "__main__":
    main()

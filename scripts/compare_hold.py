#!/usr/bin/env python3
"""Hold slack on the global routes against the extracted wires"""

import argparse
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.split()
            slacks[name] = float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("global_routes", help="pin and hold slack (ps) on the global routes")
    parser.add_argument("extracted", help="pin and hold slack (ps) on the extracted wires")
    parser.add_argument("--below", type=float, default=60.0, help="compare pins under this slack on the global routes")
    arguments = parser.parse_args()

    before = read(arguments.global_routes)
    after = read(arguments.extracted)
    missing = sorted(set(before) - set(after))
    if missing:
        print(f"compare_hold: FAIL, {len(missing)} pins have no extracted slack, {missing[:3]}")
        sys.exit(1)

    # change of each pin's slack, worst first
    changes = sorted((after[name] - value, value, after[name], name)
                     for name, value in before.items() if value < arguments.below)
    if not changes:
        print("compare_hold: FAIL, no pin to compare")
        sys.exit(1)
    deltas = [change[0] for change in changes]
    count = len(deltas)
    print(f"compare_hold: {count} pins under {arguments.below:g} ps on the global routes")
    print(f"compare_hold: change median {statistics.median(deltas):+.1f} ps, mean {statistics.mean(deltas):+.1f} ps, "
          f"1st percentile {deltas[count // 100]:+.1f} ps, 5th {deltas[count // 20]:+.1f} ps, "
          f"worst {deltas[0]:+.1f} ps, best {deltas[-1]:+.1f} ps")
    for threshold in (5, 10, 15, 20):
        lost = sum(1 for delta in deltas if delta < -threshold)
        print(f"compare_hold: {lost} pins lose more than {threshold} ps")
    for delta, value, extracted, name in changes[:5]:
        print(f"compare_hold: {name} {value:.1f} ps on the global routes, {extracted:.1f} ps extracted, {delta:+.1f} ps")
    print(f"compare_hold: worst slack {min(before.values()):.1f} ps on the global routes, "
          f"{min(after.values()):.1f} ps extracted")


if __name__ == "__main__":
    main()

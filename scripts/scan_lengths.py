#!/usr/bin/env python3
"""Chain lengths from the layout's scan chain report, one hex word a chain, for the shift testbench."""

import argparse
import sys

CHAIN_COUNT = 16


def read_report(path):
    lengths = {}
    positions = {chain: [] for chain in range(CHAIN_COUNT)}
    lockups = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "length" and len(fields) == 3:
                lengths[int(fields[1])] = int(fields[2])
            elif kind == "flop" and len(fields) == 5:
                chain = int(fields[1])
                if chain not in positions:
                    raise ValueError(f"line {number}: chain {chain} out of range")
                positions[chain].append(int(fields[2]))
            elif kind == "lockup" and len(fields) == 5:
                lockups += 1
            else:
                raise ValueError(f"line {number}: cannot read '{line.strip()}'")
    return lengths, positions, lockups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="scan chain report of the layout")
    parser.add_argument("output", help="hex file of chain lengths")
    args = parser.parse_args()

    try:
        lengths, positions, lockups = read_report(args.report)
    except (OSError, ValueError) as problem:
        sys.exit(f"scan lengths: {problem}")

    counted = []
    for chain in range(CHAIN_COUNT):
        flops = sorted(positions[chain])
        if flops != list(range(len(flops))):
            sys.exit(f"scan lengths: chain {chain} has gaps or repeats in its positions")
        if lengths.get(chain) != len(flops) or not flops:
            sys.exit(f"scan lengths: chain {chain} lists {len(flops)} flops against a length of {lengths.get(chain)}")
        counted.append(len(flops))
    if max(counted) - min(counted) > 1:
        sys.exit(f"scan lengths: chains from {min(counted)} to {max(counted)} flops")

    with open(args.output, "w") as output:
        for length in counted:
            output.write(f"{length:08x}\n")
    print(f"scan lengths: {CHAIN_COUNT} chains of {min(counted)} to {max(counted)} flops, "
          f"{sum(counted)} in all, {lockups} lockup latches")


if __name__ == "__main__":
    main()

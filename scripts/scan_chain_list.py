#!/usr/bin/env python3
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Chain lengths from the stitcher's scan_chains.csv")
    parser.add_argument("--chains", required=True, help="scan_chains.csv of the routed run")
    parser.add_argument("--count", type=int, required=True, help="scan_in ports of the block")
    parser.add_argument("--out", required=True, help="list of 'chain length' lines for the testbench")
    args = parser.parse_args()

    positions = {}
    with open(args.chains, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["chain", "position", "clock", "instance"]:
            sys.exit(f"scan-shift: unexpected header {reader.fieldnames} in {args.chains}")
        for row in reader:
            try:
                chain = int(row["chain"])
                position = int(row["position"])
            except (TypeError, ValueError):
                sys.exit(f"scan-shift: unreadable line {reader.line_num} in {args.chains}")
            positions.setdefault(chain, []).append(position)

    # Every port has a chain, and every chain runs from position 0 without gaps
    if sorted(positions) != list(range(args.count)):
        sys.exit(f"scan-shift: chains {sorted(positions)} in {args.chains}, expected 0 to {args.count - 1}")
    for chain, seen in positions.items():
        if sorted(seen) != list(range(len(seen))):
            sys.exit(f"scan-shift: chain {chain} has missing or repeated positions")

    with open(args.out, "w") as out:
        for chain in sorted(positions):
            out.write(f"{chain} {len(positions[chain])}\n")
    lengths = [len(positions[chain]) for chain in sorted(positions)]
    print(f"scan-shift: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


if __name__ == "__main__":
    main()

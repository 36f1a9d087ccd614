#!/usr/bin/env python3
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Chain lengths from the stitcher's scan_chains.csv")
    parser.add_argument("--chains", required=True, help="scan_chains.csv of the routed run")
    parser.add_argument("--count", type=int, required=True, help="scan_in ports of the block")
    parser.add_argument("--out", required=True, help="list of 'chain length' lines for the testbench")
    parser.add_argument("--blocks", help="the stitcher's list of the chains that pass through hardened blocks")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=CSV",
                        help="scan_chains.csv of a hardened block's own run")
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

    # BLOCK CHAINS
    # A chain that passes through a hardened block holds the block's chain
    # as well, whose length comes from the block's own list.
    extra = {}
    if args.blocks or args.block:
        if not args.blocks:
            sys.exit("scan-shift: --block needs --blocks")
        block_lengths = {}
        for item in args.block:
            instance, _, path = item.partition("=")
            if not path:
                sys.exit(f"scan-shift: --block {item} is not INSTANCE=CSV")
            counts = {}
            with open(path, newline="") as handle:
                reader = csv.DictReader(handle)
                if reader.fieldnames != ["chain", "position", "clock", "instance"]:
                    sys.exit(f"scan-shift: unexpected header {reader.fieldnames} in {path}")
                for row in reader:
                    try:
                        counts[int(row["chain"])] = counts.get(int(row["chain"]), 0) + 1
                    except (TypeError, ValueError):
                        sys.exit(f"scan-shift: unreadable line {reader.line_num} in {path}")
            block_lengths[instance] = counts
        used = set()
        with open(args.blocks, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != ["chain", "engine", "engine_chain", "engine_flops", "top_flops"]:
                sys.exit(f"scan-shift: unexpected header {reader.fieldnames} in {args.blocks}")
            for row in reader:
                try:
                    chain, block_chain = int(row["chain"]), int(row["engine_chain"])
                    stitched = int(row["engine_flops"])
                except (TypeError, ValueError):
                    sys.exit(f"scan-shift: unreadable line {reader.line_num} in {args.blocks}")
                instance = row["engine"]
                if instance not in block_lengths:
                    sys.exit(f"scan-shift: chain {chain} passes through {instance}, whose chain list is not given")
                if block_chain not in block_lengths[instance]:
                    sys.exit(f"scan-shift: {instance} has no chain {block_chain}")
                if chain not in positions or chain in extra:
                    sys.exit(f"scan-shift: chain {chain} of {args.blocks} is unknown or repeated")
                extra[chain] = block_lengths[instance][block_chain]
                used.add(instance)
                note = "" if stitched == extra[chain] else f", stitched against {stitched}"
                print(f"scan-shift: chain {chain} holds {instance} chain {block_chain} of {extra[chain]} flops{note}")
        unused = sorted(set(block_lengths) - used)
        if unused:
            sys.exit(f"scan-shift: no chain passes through {' '.join(unused)}")

    with open(args.out, "w") as out:
        for chain in sorted(positions):
            out.write(f"{chain} {len(positions[chain]) + extra.get(chain, 0)}\n")
    lengths = [len(positions[chain]) + extra.get(chain, 0) for chain in sorted(positions)]
    print(f"scan-shift: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all")


if __name__ == "__main__":
    main()

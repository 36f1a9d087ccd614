#!/usr/bin/env python3
import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                expected = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    sys.exit(f"slvt-share: unreadable component line in {path}: {line.strip()}")
                masters.append(words[2])
    if not inside:
        sys.exit(f"slvt-share: no COMPONENTS section in {path}")
    if len(masters) != expected:
        sys.exit(f"slvt-share: {len(masters)} components read from {path}, the section declares {expected}")
    return masters


def verilog_masters(path):
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the instances of a layout")
    parser.add_argument("--def", dest="def_path", help="final DEF")
    parser.add_argument("--verilog", help="netlist written by the router")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()
    if bool(args.def_path) == bool(args.verilog):
        sys.exit("slvt-share: give exactly one of --def and --verilog")

    source = args.def_path or args.verilog
    masters = def_masters(source) if args.def_path else verilog_masters(source)
    if not masters:
        sys.exit(f"slvt-share: no instances in {source}")

    # Tap, fill and decap cells are left out of the count, because they carry
    # no logic and would dilute the share.
    counts = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            counts["physical"] += 1
            continue
        flavour = FLAVOUR.search(master)
        counts[flavour.group(1) if flavour else "other"] += 1
    logic = sum(counts[key] for key in ("L", "R", "SL", "other"))
    share = 100.0 * counts["SL"] / logic
    share_all = 100.0 * counts["SL"] / len(masters)

    print(f"slvt-share: {source}")
    print(f"slvt-share: {logic} instances with logic: {counts['L']} LVT, {counts['R']} RVT, "
          f"{counts['SL']} SLVT, {counts['other']} other (macros); {counts['physical']} tap, fill and decap")
    print(f"slvt-share: SLVT {share:.2f}% of logic instances ({share_all:.2f}% of all), limit {args.limit:.0f}%")
    if share > args.limit:
        print("slvt-share: FAIL")
        sys.exit(1)
    print("slvt-share: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import statistics
import sys

PERIODS_PS = {"core_clk": 712.0, "axi_clk": 1424.0}
CORNERS = ["slow", "fast"]
INSERTION_CORNERS = {"slow": "ss", "fast": "ff"}


def read_insertion(path):
    """Mean, earliest and latest register clock arrival (ps) behind a block's clock pin, by corner."""
    found = {}
    with open(path) as record:
        for line in record:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 12 or words[1::3] != ["mean", "min", "max", "registers"]:
                sys.exit(f"clock-report: unreadable line in {path}: {line.strip()}")
            try:
                found[words[0]] = (float(words[2]), float(words[5]), float(words[8]))
            except ValueError:
                sys.exit(f"clock-report: unreadable line in {path}: {line.strip()}")
    missing = [corner for corner in INSERTION_CORNERS.values() if corner not in found]
    if missing:
        sys.exit(f"clock-report: no {' '.join(missing)} insertion delay in {path}")
    return found


def read_arrivals(path, corner, clocks):
    """Late and early clock arrival (ps) at every register clock pin of one corner."""
    pins = {clock: [] for clock in clocks}
    with open(path) as log:
        for number, line in enumerate(log, 1):
            if not line.startswith("ARRIVAL "):
                continue
            words = line.split()
            if len(words) != 8 or words[1] != corner or words[2] not in pins:
                sys.exit(f"clock-report: unreadable line {number} of {path}")
            try:
                late, early = float(words[4]), float(words[5])
            except ValueError:
                sys.exit(f"clock-report: no arrival on line {number} of {path}: {line.strip()}")
            pins[words[2]].append({"port": words[3] == "1", "late": late, "early": early,
                                   "master": words[6], "pin": words[7]})
    for clock, found in pins.items():
        if not found:
            sys.exit(f"clock-report: no register clock pins of {clock} in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew per clock and corner")
    parser.add_argument("--log", action="append", required=True, help="CORNER=FILE from the router's session")
    parser.add_argument("--skew-limit", type=float, required=True, help="largest register skew in ps")
    parser.add_argument("--out", required=True, help="record file")
    # A hardened block has fewer clocks; the session takes the same list
    parser.add_argument("--clocks", default=os.environ.get("CLOCK_NAMES") or " ".join(PERIODS_PS),
                        help="clocks to report, each of them required (default: CLOCK_NAMES or all)")
    # A hardened block's clock pin stands for its registers, which the
    # block's own tree reaches one insertion delay later.
    parser.add_argument("--block", action="append", default=os.environ.get("CLOCK_BLOCKS", "").split(),
                        metavar="MASTER=FILE", help="a hardened block's insertion delays (default: CLOCK_BLOCKS)")
    args = parser.parse_args()
    clocks = args.clocks.split()
    blocks = {}
    for item in args.block:
        master, _, path = item.partition("=")
        if not path:
            sys.exit(f"clock-report: block {item} is not MASTER=FILE")
        blocks[master] = read_insertion(path)
    unknown = [clock for clock in clocks if clock not in PERIODS_PS]
    if unknown or not clocks:
        sys.exit(f"clock-report: no period for clocks {unknown or clocks}")

    logs = dict(item.split("=", 1) for item in args.log)
    if sorted(logs) != sorted(CORNERS):
        sys.exit(f"clock-report: need logs of corners {CORNERS}, got {sorted(logs)}")

    # SRAM clock pins are left out of the skew, because the tree gives them
    # a deliberate lead over their input registers.
    rows = []
    block_lines = []
    failed = []
    for corner in CORNERS:
        for clock, pins in read_arrivals(logs[corner], corner, clocks).items():
            flops = [pin for pin in pins if not pin["master"].startswith("fakeram") and pin["master"] not in blocks]
            macros = [pin for pin in pins if pin["master"].startswith("fakeram")]
            late = [pin["late"] for pin in flops]
            mean = statistics.fmean(late)
            # The skew takes in the earliest and latest register of each block
            block_late = []
            for pin in pins:
                if pin["master"] in blocks:
                    insertion, earliest, latest = blocks[pin["master"]][INSERTION_CORNERS[corner]]
                    block_late += [pin["late"] + earliest, pin["late"] + latest]
                    block_lines.append(f"{corner} {clock} {pin['pin']} {pin['late']:.1f} {insertion:.1f} "
                                       f"{pin['late'] + earliest:.1f} {pin['late'] + latest:.1f} "
                                       f"{pin['late'] + insertion - mean:.1f}")
            skew = max(late + block_late) - min(late + block_late)
            port = [pin["late"] for pin in flops if pin["port"]]
            port_spread = max(abs(value - mean) for value in port) if port else float("nan")
            port_bound = max(0.05 * PERIODS_PS[clock], 30.0)
            macro_lead = mean - statistics.fmean(pin["late"] for pin in macros) if macros else float("nan")
            rows.append((corner, clock, len(flops), min(late + block_late), mean, max(late + block_late), skew, len(port),
                         port_spread, port_bound, len(macros), macro_lead))
            if skew > args.skew_limit:
                failed.append(f"{clock} at {corner}: skew {skew:.1f} ps over {args.skew_limit:.1f} ps")

    header = ("corner clock registers min_ps mean_ps max_ps skew_ps port_registers "
              "port_from_mean_ps port_bound_ps macros macro_lead_ps")
    lines = [header]
    for row in rows:
        lines.append(" ".join(str(value) if isinstance(value, (int, str)) else f"{value:.1f}" for value in row))
    if block_lines:
        lines += ["corner clock block_pin pin_ps insertion_ps first_register_ps last_register_ps from_mean_ps"] + block_lines
    with open(args.out, "w") as record:
        record.write("\n".join(lines) + "\n")
        record.write(f"skew limit {args.skew_limit:.1f} ps\n")
        record.write(("FAIL: " + "; ".join(failed)) if failed else "PASS")
        record.write("\n")
    print("\n".join(f"clock-report: {line}" for line in lines))
    print(f"clock-report: record in {args.out}")
    if failed:
        for item in failed:
            print(f"clock-report: FAIL {item}")
        sys.exit(1)
    print(f"clock-report: PASS, register skew within {args.skew_limit:.1f} ps")


if __name__ == "__main__":
    main()

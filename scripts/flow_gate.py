#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import sys

DESIGN = "burbot_dbf"
CHECK_SETUP = re.compile(r"There (?:are|is) (\d+) (unconstrained endpoints?|unclocked register/latch pins?|"
                         r"input ports? missing set_input_delay|output ports? missing set_output_delay|"
                         r"register/latch pins? with no clock|combinational loops?)")
EMPTY_MATCH = re.compile(r"\[WARNING STA-\d+\] .*(?:not found|does nothing|is empty|matches nothing)")

results = []
used_rows = set()


def report(name, passed, detail, listed=None, beyond=None):
    if not passed and listed:
        used_rows.add(listed)
        if beyond:
            results.append(False)
            print(f"FAIL {name}: {detail}, {beyond}")
            return
        results.append(True)
        print(f"LISTED {name}: {detail} (signoff/pending: {listed})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: a row needs a key and a reason")
        rows[words[0]] = words[1]
    return rows


def listed(rows, check, kind=None):
    """The first pending row that covers CHECK (and an item that begins with KIND) of the design."""
    for key in rows:
        parts = key.split(":", 2)
        if len(parts) < 2 or not fnmatch.fnmatchcase(DESIGN, parts[0]) or parts[1] != check:
            continue
        if len(parts) == 2 or kind is None or fnmatch.fnmatchcase(kind, parts[2].split("/")[0]):
            return key
    return None


def listed_own(rows, prefix, item):
    """The first pending row whose key, a pattern, matches PREFIX/ITEM."""
    for key in rows:
        if fnmatch.fnmatchcase(f"{prefix}/{item}", key):
            return key
    return None


def beyond_figure(rows, row, value, unit, worse):
    """Why VALUE is beyond the figure that the row ROW gives first in UNIT, or None."""
    match = re.search(rf"(-?\d+(?:\.\d+)?) {unit}\b", rows[row])
    if not match:
        return f"and {row} gives no figure in {unit}"
    if worse(value, float(match.group(1))):
        return f"beyond the {match.group(1)} {unit} that {row} lists"
    return None


def read_metrics(path):
    with open(path) as metrics:
        return json.load(metrics)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--facts", required=True, help="output of flow_gate.tcl on the routed database")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--key", help="own pending key of a level, such as x16-flow-gate/top, whose rows "
                                      "add /routing, /setup or /hold")
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except ValueError as error:
        print(f"FAIL pending: {error}")
        return 1

    # A level of the 96-channel part is listed under its own key, since
    # sign-off reads NAME:CHECK rows too, and would find the signed-off
    # layout's slack met under a row that names the routed one.
    def covered(check, kind=None):
        if args.key:
            return listed_own(rows, args.key, kind or check)
        return listed(rows, check, kind)

    # An own row holds the miss to the figure that it gives first, so that
    # a landing that makes a listed miss worse fails until the row is
    # brought up to date.
    def beyond(row, value, unit, worse):
        if not args.key or row is None:
            return None
        return beyond_figure(rows, row, value, unit, worse)

    # ROUTING REACHED
    route_log = os.path.join(args.logs, "5_2_route.log")
    route_metrics = os.path.join(args.logs, "5_2_route.json")
    missing = [path for path in (route_log, route_metrics) if not os.path.exists(path)]
    if missing:
        print(f"FAIL routing: {', '.join(missing)} missing, so the flow did not reach detailed routing")
        return 1

    # CONSTRAINTS
    # Every stage reads the constraints again, so every log is searched.
    empty = []
    for path in sorted(glob.glob(os.path.join(args.logs, "*.log"))):
        for line in open(path, errors="replace"):
            if EMPTY_MATCH.search(line):
                empty.append(f"{os.path.basename(path)}: {line.strip()}")
    report("constraints match", not empty,
           f"{len(empty)} constraint warnings" + (f", first {empty[0]}" if empty else ""))

    floorplan_log = os.path.join(args.logs, "2_1_floorplan.log")
    text = open(floorplan_log, errors="replace").read() if os.path.exists(floorplan_log) else ""
    if "check_setup" not in text:
        report("constrained endpoints", False, f"no check_setup output in {floorplan_log}")
    else:
        found = [f"{count} {what}" for count, what in CHECK_SETUP.findall(text) if int(count) > 0]
        report("constrained endpoints", not found,
               "check_setup reports " + ("; ".join(found) if found else "nothing"))

    # LAYOUT FACTS
    facts = {}
    if os.path.exists(args.facts):
        for line in open(args.facts, errors="replace"):
            match = re.match(r"GATE slack (-?[\d.]+) (-?[\d.]+)\s*$", line)
            if match:
                facts["slack"] = (match.group(1), match.group(2))
                continue
            match = re.match(r"GATE (\w+) (\d+)\s*(.*)", line)
            if match:
                facts[match.group(1)] = (int(match.group(2)), match.group(3).strip())
    for name, label, words in (("macros", "macros legal", "illegal macros"),
                               ("supply", "supplies connected", "unconnected supply pins or nets"),
                               ("unrouted", "nets routed", "unrouted signal nets")):
        if name not in facts:
            report(label, False, f"no '{name}' line in {args.facts}")
        else:
            count, detail = facts[name]
            report(label, count == 0, f"{count} {words}" + (f" ({detail})" if detail else ""))

    # ROUTER DRC
    metrics = read_metrics(route_metrics)
    if "detailedroute__route__drc_errors" not in metrics:
        report("router DRC", False, f"no detailedroute__route__drc_errors in {route_metrics}")
    else:
        count = int(metrics["detailedroute__route__drc_errors"])
        rules = re.findall(r"Violations left: (\d+ .*)", open(route_log, errors="replace").read())
        row = covered("routing")
        report("router DRC", count == 0, f"{count} violations" + (f" ({'; '.join(rules)})" if rules else ""),
               row, beyond(row, count, "violations", lambda now, then: now > then))

    # SLACK
    # The routed design is timed on its extracted wires at both corners.
    # Global routing's estimate is not used, because it read a detoured
    # net 100 ps worse than the routed and extracted design.
    if "slack" not in facts:
        report("setup slack", False, f"no slack line in {args.facts}")
        report("hold slack", False, f"no slack line in {args.facts}")
    else:
        for kind, value in zip(("setup", "hold"), (float(value) for value in facts["slack"][:2])):
            row = covered("slack", kind)
            report(f"{kind} slack", value >= 0, f"worst {value:.1f} ps on the routed design, extracted",
                   row, beyond(row, round(value, 1), "ps", lambda now, then: now < then))

    # STALE ROWS
    if args.key:
        for key in rows:
            if key.startswith(f"{args.key}/") and key not in used_rows:
                report(f"pending {key}", False, "the row lists a miss that is not seen; remove it")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

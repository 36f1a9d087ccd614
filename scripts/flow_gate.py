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


def report(name, passed, detail, listed=None):
    if not passed and listed:
        results.append(True)
        print(f"LISTED {name}: {detail} (signoff/pending: {listed})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: a row needs a key and a reason")
        rows.append(words[0])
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


def read_metrics(path):
    with open(path) as metrics:
        return json.load(metrics)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="the flow's log folder")
    parser.add_argument("--facts", required=True, help="output of flow_gate.tcl on the routed database")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        rows = read_pending(args.pending)
    except ValueError as error:
        print(f"FAIL pending: {error}")
        return 1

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
        report("router DRC", count == 0, f"{count} violations" + (f" ({'; '.join(rules)})" if rules else ""),
               listed(rows, "routing"))

    # SLACK
    # The routed design is timed on its extracted wires at both corners.
    # Global routing's estimate is not used, because it read a detoured
    # net 100 ps worse than the routed and extracted design.
    if "slack" not in facts:
        report("setup slack", False, f"no slack line in {args.facts}")
        report("hold slack", False, f"no slack line in {args.facts}")
    else:
        setup, hold = (float(value) for value in facts["slack"][:2])
        report("setup slack", setup >= 0, f"worst {setup:.1f} ps on the routed design, extracted",
               listed(rows, "slack", "setup"))
        report("hold slack", hold >= 0, f"worst {hold:.1f} ps on the routed design, extracted",
               listed(rows, "slack", "hold"))

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

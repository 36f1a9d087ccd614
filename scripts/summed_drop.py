#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class InputError(Exception):
    pass


def pairs(values, option):
    found = {}
    for value in values or []:
        name, separator, rest = value.partition("=")
        if not separator or not name or not rest:
            raise InputError(f"{option} {value}: expected INSTANCE=VALUE")
        found[name] = rest
    return found


def plain(name):
    return name.replace("\\", "")


# SUPPLY
def supply_volts(log):
    if not log.is_file():
        raise InputError(f"no {log}")
    for line in log.read_text().splitlines():
        match = re.match(r"\s*Supply voltage\s*:\s*(\S+)\s*V\s*$", line)
        if match:
            try:
                return float(match.group(1))
            except ValueError:
                break
    raise InputError(f"{log}: no line 'Supply voltage : VALUE V'")


# OUTLINES
def lef_size(lef, macro):
    if not lef.is_file():
        raise InputError(f"no {lef}")
    inside = False
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            if len(words) < 4 or words[2] != "BY":
                raise InputError(f"{lef}: can't parse '{line.strip()}'")
            return float(words[1]), float(words[3].rstrip(";"))
        elif inside and words[:2] == ["END", macro]:
            break
    raise InputError(f"{lef}: no SIZE of macro {macro}")


def def_placements(def_file, instances):
    """Master, origin (um) and orientation of each named component."""
    if not def_file.is_file():
        raise InputError(f"no {def_file}")
    wanted = {plain(name): name for name in instances}
    found = {}
    units = None
    statement = ""
    in_components = False
    with def_file.open() as lines:
        for line in lines:
            words = line.split()
            if not in_components:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    in_components = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-" or plain(words[1]) not in wanted:
                continue
            match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if not match:
                raise InputError(f"{def_file}: can't parse the placement of {words[1]}")
            found[wanted[plain(words[1])]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None:
        raise InputError(f"{def_file}: no UNITS DISTANCE MICRONS")
    missing = [name for name in instances if name not in found]
    if missing:
        raise InputError(f"{def_file}: no placed component {', '.join(missing)}")
    return {name: (master, x / units, y / units, orientation) for name, (master, x, y, orientation) in found.items()}


def outline_from_text(text, instance):
    try:
        values = [float(value) for value in text.split(",")]
    except ValueError:
        values = []
    if len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise InputError(f"--outline {instance}={text}: expected X0,Y0,X1,Y1 in um")
    return tuple(values)


# VOLTAGES
def worst_in_outlines(voltage_file, supply, outlines):
    """Worst drop of the rows whose location lies in each outline."""
    if not voltage_file.is_file():
        raise InputError(f"no {voltage_file}")
    worst = {name: None for name in outlines}
    counts = {name: 0 for name in outlines}
    rows = 0
    with voltage_file.open(newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_HEADER:
            raise InputError(f"{voltage_file}: header {header}, expected {VOLTAGE_HEADER}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(VOLTAGE_HEADER):
                raise InputError(f"{voltage_file} line {number}: can't parse {row}")
            instance, _, _, x, y, volts = row
            try:
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise InputError(f"{voltage_file} line {number}: can't parse {row}")
            rows += 1
            drop = abs(supply - volts) * 1000
            for name, (x0, y0, x1, y1) in outlines.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    counts[name] += 1
                    if worst[name] is None or drop > worst[name][0]:
                        worst[name] = (drop, plain(instance), (x, y))
    if rows == 0:
        raise InputError(f"{voltage_file}: no rows")
    return {name: worst[name] and worst[name] + (counts[name],) for name in outlines}


# ENGINE DROP
def engine_drop(run, rail):
    report = run / "report.json"
    if not report.is_file():
        raise InputError(f"no {report}")
    try:
        data = json.loads(report.read_text())
        items = data["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{report}: no checks.ir.items")
    for item in items:
        if item.get("name") != f"drop/{rail}":
            continue
        match = re.match(r"\s*(\S+) % \(at most \S+\), (\S+) mV at ", item.get("text", ""))
        try:
            return float(match.group(2)), item.get("status", "unknown")
        except (AttributeError, ValueError):
            raise InputError(f"{report}: can't parse drop/{rail}: {item.get('text')!r}")
    raise InputError(f"{report}: no ir item drop/{rail}")


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top under each hardened block added to the block's own.")
    parser.add_argument("--top", required=True, type=Path, help="the top's sign-off folder")
    parser.add_argument("--def", dest="def_file", type=Path, help="the top's final DEF; default TOP/layout/final.def")
    parser.add_argument("--engine", action="append", required=True, help="INSTANCE=FOLDER, the block's sign-off folder")
    parser.add_argument("--lef", action="append", help="INSTANCE=LEF, outline from the DEF placement and the LEF size")
    parser.add_argument("--outline", action="append", help="INSTANCE=X0,Y0,X1,Y1 in um, in place of --lef")
    parser.add_argument("--halo", type=float, default=0.0, help="um added around each outline")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--supply-volts", type=float, help="default: the highest rail's supply in the top's ir logs")
    args = parser.parse_args()

    try:
        engines = pairs(args.engine, "--engine")
        lefs = pairs(args.lef, "--lef")
        texts = pairs(args.outline, "--outline")
        for name in engines:
            if (name in lefs) == (name in texts):
                raise InputError(f"{name}: give exactly one of --lef and --outline")

        outlines = {name: outline_from_text(texts[name], name) for name in engines if name in texts}
        placed = [name for name in engines if name in lefs]
        if placed:
            def_file = args.def_file or args.top / "layout" / "final.def"
            for name, (master, x, y, orientation) in def_placements(def_file, placed).items():
                width, height = lef_size(Path(lefs[name]), master)
                if orientation in ("E", "W", "FE", "FW"):
                    width, height = height, width
                outlines[name] = (x, y, x + width, y + height)
        outlines = {name: (x0 - args.halo, y0 - args.halo, x1 + args.halo, y1 + args.halo)
                    for name, (x0, y0, x1, y1) in outlines.items()}

        if args.supply_volts is None:
            rail_supplies = {rail: supply_volts(args.top / "ir" / f"{rail}.log") for rail in args.rails}
            supply = max(rail_supplies.values())
        else:
            # The power rails sit at the supply and the ground rails at 0 V
            supply = args.supply_volts
            rail_supplies = {rail: 0.0 if rail.startswith("VSS") else supply for rail in args.rails}
        if supply <= 0:
            raise InputError("no rail above 0 V, give --supply-volts")
        limit = supply * 1000 * args.limit_pct / 100

        lines = []
        for rail in args.rails:
            top = worst_in_outlines(args.top / "ir" / f"{rail}.voltage.csv", rail_supplies[rail], outlines)
            for name in engines:
                if top[name] is None:
                    raise InputError(f"{rail}: no node of the top inside the outline of {name} {outlines[name]}")
                top_drop, where, (x, y), count = top[name]
                own, status = engine_drop(Path(engines[name]), rail)
                total = top_drop + own
                verdict = "pass" if total <= limit else "FAIL"
                lines.append(verdict)
                print(f"summed_drop: {name} {rail} top {top_drop:.2f} mV (worst of {count} nodes, at {where} ({x:.3f}, {y:.3f}))"
                      f" + own {own:.2f} mV (sign-off {status}) = {total:.2f} mV, {100 * total / (supply * 1000):.2f}%"
                      f" against {limit:.2f} mV ({args.limit_pct:g}% of {supply * 1000:.0f} mV): {verdict}")
    except InputError as error:
        print(f"summed_drop: {error}")
        print("summed_drop: FAIL, an input is missing or unreadable")
        return 1

    for name, (x0, y0, x1, y1) in outlines.items():
        print(f"summed_drop: outline of {name} ({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f}) um")
    if "FAIL" in lines:
        print("summed_drop: FAIL")
        return 1
    print("summed_drop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

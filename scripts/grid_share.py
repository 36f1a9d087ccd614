#!/usr/bin/env python3
import argparse
import bisect
import csv
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
LIMITED = {"M6": 30.0, "M7": 30.0}


def read_rules(lef_path):
    """Width, base spacing and wide-wire spacing table of each routing layer."""
    rules = {}
    layer = None
    in_table = False
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1 and not line.startswith(" "):
                layer = words[1]
                rules[layer] = {"width": None, "spacing": None, "table": [], "direction": None}
                in_table = False
                continue
            if layer is None:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
                continue
            if words[0] == "DIRECTION":
                rules[layer]["direction"] = words[1].rstrip(";")
            elif words[0] == "WIDTH" and rules[layer]["width"] is None and not in_table:
                rules[layer]["width"] = float(words[1])
            elif words[0] == "SPACING" and len(words) > 1 and rules[layer]["spacing"] is None:
                rules[layer]["spacing"] = float(words[1])
            elif words[0] == "SPACINGTABLE":
                in_table = True
            elif in_table and words[0] == "WIDTH":
                rules[layer]["table"].append((float(words[1]), float(words[2].rstrip(";"))))
                if line.rstrip().endswith(";"):
                    in_table = False
    return rules


def spacing_for(rule, width):
    spacing = rule["spacing"] or 0.0
    for table_width, table_spacing in rule["table"]:
        if width >= table_width:
            spacing = max(spacing, table_spacing)
    return spacing


def read_def(def_path):
    """Die box, track lines per layer and special wire rectangles per layer, in microns."""
    units = None
    die = None
    tracks = {}
    shapes = {}
    text = open(def_path).read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not match:
        raise ValueError("no UNITS in the DEF")
    units = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise ValueError("no rectangular DIEAREA in the DEF")
    die = [int(value) / units for value in match.groups()]

    track_pattern = r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);"
    for axis, start, count, step, layer_names in re.findall(track_pattern, text):
        for layer in layer_names.split():
            lines = [(int(start) + i * int(step)) / units for i in range(int(count))]
            tracks.setdefault(layer, {}).setdefault(axis, set()).update(lines)

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        raise ValueError("no SPECIALNETS section in the DEF")
    wire_pattern = re.compile(
        r"(?:ROUTED|FIXED|COVER|SHIELD\s+\S+|NEW)\s+(\S+)\s+(\d+)"
        r"((?:\s*\+\s*\w+\s+\w+)*)\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)"
    )
    point_pattern = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d*]+)?\s*\)")
    for layer, width, _, points in wire_pattern.findall(section.group(1)):
        half = int(width) / units / 2
        previous = None
        for x_text, y_text in point_pattern.findall(points):
            x = previous[0] if x_text == "*" else int(x_text) / units
            y = previous[1] if y_text == "*" else int(y_text) / units
            if previous is not None:
                box = (min(previous[0], x) - half, min(previous[1], y) - half,
                       max(previous[0], x) + half, max(previous[1], y) + half)
                # DEF paths extend by half the width only at the ends of
                # wires, which the grid's straps end on anyway
                if previous[0] == x:
                    box = (box[0], box[1] + half, box[2], box[3] - half)
                else:
                    box = (box[0] + half, box[1], box[2] - half, box[3])
                shapes.setdefault(layer, []).append((box, 2 * half))
            previous = (x, y)
    rect_pattern = re.compile(
        r"\+\s*RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for layer, x1, y1, x2, y2 in rect_pattern.findall(section.group(1)):
        box = tuple(int(value) / units for value in (x1, y1, x2, y2))
        box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
        shapes.setdefault(layer, []).append((box, min(box[2] - box[0], box[3] - box[1])))
    return die, tracks, shapes


def merged_length(intervals):
    total = 0.0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def blocked_share(die, track_lines, along_axis, boxes, rule):
    """Share of the track length on which a minimum-width wire would be too close to the grid."""
    lines = sorted(track_lines)
    if along_axis == "y":
        track_length = die[3] - die[1]
        cross = lambda box: (box[0], box[2])
        along = lambda box: (max(box[1], die[1]), min(box[3], die[3]))
    else:
        track_length = die[2] - die[0]
        cross = lambda box: (box[1], box[3])
        along = lambda box: (max(box[0], die[0]), min(box[2], die[2]))
    total = len(lines) * track_length

    # Every track between two neighbouring cross edges sees the same set of
    # shapes, so the union is taken once for each such slab.
    expanded = []
    for box, width in boxes:
        keep = spacing_for(rule, width) + rule["width"] / 2
        low, high = cross(box)
        along_low, along_high = along(box)
        expanded.append((low - keep, high + keep, along_low - keep, along_high + keep))
    edges = sorted({edge for item in expanded for edge in item[:2]})
    blocked = 0.0
    for low, high in zip(edges, edges[1:]):
        first = bisect.bisect_left(lines, low)
        last = bisect.bisect_left(lines, high)
        count = last - first
        if count == 0:
            continue
        spans = [(max(a, die[1] if along_axis == "y" else die[0]),
                  min(b, die[3] if along_axis == "y" else die[2]))
                 for c_low, c_high, a, b in expanded if c_low <= low and c_high >= high]
        if spans:
            blocked += count * merged_length(spans)
    return 100.0 * blocked / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", required=True, help="CSV record to write")
    args = parser.parse_args()

    rules = read_rules(args.lef)
    die, tracks, shapes = read_def(args.def_path)

    rows = []
    failed = False
    for layer in LAYERS:
        if layer not in rules or rules[layer]["width"] is None or rules[layer]["direction"] is None:
            print(f"grid_share: {layer} has no rules in {args.lef}")
            return 1
        if layer not in tracks:
            print(f"grid_share: {layer} has no tracks in {args.def_path}")
            return 1
        # A vertical layer's tracks stand at x positions (TRACKS X)
        lines_x = tracks[layer].get("X", set())
        lines_y = tracks[layer].get("Y", set())
        vertical = rules[layer]["direction"] == "VERTICAL"
        if vertical:
            share = blocked_share(die, lines_x, "y", shapes.get(layer, []), rules[layer])
        else:
            share = blocked_share(die, lines_y, "x", shapes.get(layer, []), rules[layer])
        limit = LIMITED.get(layer)
        verdict = "-"
        if limit is not None:
            verdict = "pass" if share <= limit else "FAIL"
            failed = failed or share > limit
        rows.append((layer, "vertical" if vertical else "horizontal",
                     len(lines_x) if vertical else len(lines_y),
                     len(shapes.get(layer, [])), f"{share:.2f}",
                     "" if limit is None else f"{limit:.1f}", verdict))

    extra = sorted(layer for layer in shapes if layer not in LAYERS and layer.startswith("M"))
    if extra:
        print(f"grid_share: supply wires above M7 on {' '.join(extra)}")
        failed = True

    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["layer", "direction", "tracks", "shapes", "share_pct", "limit_pct", "verdict"])
        writer.writerows(rows)
    for row in rows:
        print("grid_share: {:3} {:10} {:>6} tracks {:>6} shapes {:>6}% {}".format(
            row[0], row[1], row[2], row[3], row[4], row[6]))
    print(f"grid_share: wrote {args.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

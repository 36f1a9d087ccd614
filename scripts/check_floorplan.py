#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

SRAM = "fakeram_256x64"
SRAM_COUNT = 36
UTILIZATION = (60.0, 5.0)         # target and tolerance in points
ASPECT = (1.6, 0.03)              # width over height, relative tolerance
EDGE_MARGIN_MIN = 30.0            # macro bands to the west and east die edges
CHANNEL = (8.0, 14.0)             # facing pin edges of a pair
KEEP_OUT = 1.0                    # no cell this close to a macro
CHAIN_COUNT = 32
CHAIN_LIMIT = 1500
TOP_LAYER = "M7"
SIDES = {
    "left": ["smp_in_*", "prm_in_*"],
    "right": ["flt_out_*"],
    "top": ["s_axi_*", "core_clk", "axi_clk", "core_rst_n", "axi_rst_n",
            "scan_en", "test_mode", "scan_in*", "scan_out*"],
}
SIDE_LAYERS = {"left": {"M4", "M6"}, "right": {"M4", "M6"}, "top": {"M3", "M5", "M7"}}
SIDE_COUNTS = {"left": 653, "right": 542, "top": 176}
SYNCHRONIZER = ["*rst_sync*", "*reset_sync*"]

# HARDENED ENGINES
# An engine of the 96-channel part has no SRAMs, holds its cells at the
# target over its footprint, takes the outline that the top plans for it,
# takes its Q samples, records and control on the west edge, gives its
# results P on the east edge, has its loop pins (samples P and results Q)
# on the north and south edges, and routes signals up to M5 below the
# supply straps of M6.
ENGINE_WEST_PINS = ["edge_q*", "clk", "rst", "test_mode", "scan_en", "scan_in*", "scan_out*", "edge_valid",
                    "edge_chroma*", "edge_pass*", "edge_bs*", "edge_tc0*", "edge_alpha*", "edge_beta*"]
ENGINE_EAST_PINS = ["result_p*"]
ENGINE_LOOP_PINS = ["edge_p*", "result_q*"]
LEVELS = {
    "burbot_dbf": {"srams": SRAM_COUNT, "utilization": "core", "outline": "aspect", "sides": SIDES, "side_layers": SIDE_LAYERS,
                   "side_counts": SIDE_COUNTS, "chains": CHAIN_COUNT, "signal_layer": TOP_LAYER,
                   "grid_layer": TOP_LAYER, "pin_layers": 7},
    "engine": {"srams": 0, "utilization": "footprint", "outline": "config",
               "sides": {"left": ENGINE_WEST_PINS, "right": ENGINE_EAST_PINS,
                         "top": ENGINE_LOOP_PINS, "bottom": ENGINE_LOOP_PINS},
               "side_layers": {"left": {"M4"}, "right": {"M4"}, "top": {"M5"}, "bottom": {"M5"}},
               "side_counts": {"left": 717, "right": 512, "top": 512, "bottom": 512}, "chains": 4,
               "signal_layer": "M5", "grid_layer": "M6", "pin_layers": 5},
}
ENGINE_DESIGNS = ("dbf_vedge", "dbf_hedge")

results = []
not_applicable = []
pending = {"key": None, "rows": [], "used": set()}


def report(name, passed, detail, listable=True):
    item = f"{pending['key']}/{name.replace(' ', '-')}"
    listed = next((row for row in pending["rows"] if fnmatch.fnmatchcase(item, row)), None) \
        if pending["key"] and listable and not passed else None
    if listed:
        pending["used"].add(listed)
        results.append(True)
        print(f"LISTED {name}: {detail} (signoff/pending: {listed})")
        return
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_pending(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        if len(words) < 2:
            raise ValueError(f"{path}:{number}: a row needs a key and a reason")
        rows.append(words[0])
    return rows


def skip(name, reason):
    not_applicable.append(name)
    print(f"N/A {name}: {reason}")


def read_lefs(paths):
    """Routing layers in order, and each macro's size, class and pin directions."""
    layers = []
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and pin is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1].rstrip(";") == "ROUTING":
                if layer not in layers:
                    layers.append(layer)
            elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif macro is not None and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1].rstrip(";")
            elif macro is not None and words[0] == "SIZE":
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                macros[macro]["pins"][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro:
                    macro = None
    return layers, macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for name, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW\s+(\S+)\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
            text, re.M):
        rows.append((int(x) / units, int(y) / units,
                     (int(x) + int(count_x) * int(step_x)) / units, int(y) / units))

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, int(x), int(y), orient)
        else:
            components[name] = (master, "UNPLACED", 0, 0, "N")

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    for item in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"LAYER\s+(\S+)", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name] = (net, layer.group(1) if layer else None,
                      (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    blockages = [tuple(int(value) / units for value in box) for box in re.findall(
        r"PLACEMENT[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]

    nets = {}
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    wire_layers = set()
    for item in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        head = rest.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", rest))
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        wire_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", special.group(1)))
        wire_layers.update(re.findall(r"LAYER\s+(M\d+)", special.group(1)))
    return units, die, rows, components, pins, blockages, nets, wire_layers


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    for name in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER"):
        if name in os.environ:
            settings[name] = os.environ[name]
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF after the floorplan, for utilization")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--chains", required=True, help="chain list written by the stitch")
    parser.add_argument("--blocks", help="the stitcher's list of the chains that pass through hardened blocks")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=CSV",
                        help="chain list of a hardened block's own run")
    parser.add_argument("--pending", help="signoff/pending, whose rows KEY/ITEM list a miss")
    parser.add_argument("--key", help="own pending key of the level, such as x16-check-floorplan/top")
    args = parser.parse_args()

    if bool(args.pending) != bool(args.key):
        print("FAIL pending: --pending and --key go together")
        return 1
    if args.pending:
        try:
            pending.update(key=args.key, rows=read_pending(args.pending))
        except (OSError, ValueError) as error:
            print(f"FAIL pending: {error}")
            return 1

    layers, masters = read_lefs(args.lef)
    units, die, rows, components, pins, blockages, nets, wire_layers = read_def(args.def_path)
    settings = read_settings(args.config)
    design = settings.get("DESIGN_NAME", "")
    if design in ENGINE_DESIGNS:
        level = LEVELS["engine"]
    elif design in LEVELS:
        level = LEVELS[design]
    else:
        print(f"FAIL design: no expectations for DESIGN_NAME '{design}' of {args.config}")
        return 1
    chain_count = int(settings.get("BURBOT_SCAN_CHAINS", level["chains"]))
    block_paths = dict(item.partition("=")[::2] for item in args.block)
    block_map = {}
    if args.blocks:
        with open(args.blocks) as block_file:
            for row in csv.DictReader(block_file):
                block_map[int(row["chain"])] = (row["engine"], int(row["engine_chain"]))
    block_lengths = {}
    for instance, path in block_paths.items():
        with open(path) as block_file:
            for row in csv.DictReader(block_file):
                key = (instance, int(row["chain"]))
                block_lengths[key] = block_lengths.get(key, 0) + 1

    def size_of(master):
        if master not in masters:
            raise KeyError(f"{master} is in no LEF given")
        return masters[master]["size"]

    # UTILIZATION AND OUTLINE
    fp_components, fp_rows = components, rows
    if args.floorplan_def:
        _, _, fp_rows, fp_components, _, _, _, _ = read_def(args.floorplan_def)
    core = (min(r[0] for r in fp_rows), min(r[1] for r in fp_rows),
            max(r[2] for r in fp_rows), max(r[3] for r in fp_rows) + 0.27)
    area = 0.0
    block_area = 0.0
    block_count = 0
    for master, *_ in fp_components.values():
        # Taps, fill and decap are physical only: the starting utilization is
        # that of the netlist and the SRAMs over the core.
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        width, height = size_of(master)
        # A hardened block holds its own cells at the target, so the level
        # around it is judged on the core that the blocks leave.
        if master != SRAM and masters[master]["class"] == "BLOCK":
            block_area += width * height
            block_count += 1
            continue
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target, tolerance = UTILIZATION
    if level["utilization"] == "core" and block_count:
        utilization = 100.0 * area / (core_area - block_area)
        report("utilization", abs(utilization - target) <= tolerance,
               f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core less "
               f"{block_count} hardened blocks of {block_area:.0f} um2, {100.0 * (area + block_area) / core_area:.1f}% "
               f"with them (target {target:.0f} +- {tolerance:.0f})")
    elif level["utilization"] == "core":
        utilization = 100.0 * area / core_area
        report("utilization", abs(utilization - target) <= tolerance,
               f"{utilization:.1f}% of a {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um core "
               f"(target {target:.0f} +- {tolerance:.0f})")
    else:
        # An engine's footprint, not its core, holds its cells at the target
        footprint = (die[2] - die[0]) * (die[3] - die[1])
        utilization = 100.0 * area / footprint
        report("utilization", abs(utilization - target) <= tolerance,
               f"{utilization:.1f}% of a {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um footprint, "
               f"{100.0 * area / core_area:.1f}% of its core (target {target:.0f} +- {tolerance:.0f})")

    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    ratio = die_width / die_height
    if level["outline"] == "aspect":
        report("aspect ratio", abs(ratio / ASPECT[0] - 1) <= ASPECT[1],
               f"{die_width:.2f} x {die_height:.2f} um is {ratio:.3f}:1 (target {ASPECT[0]}:1 within "
               f"{100 * ASPECT[1]:.0f}%)")
    else:
        # The outline is the top's: the die and core must be the config's exactly
        try:
            planned_die = [float(value) for value in settings["DIE_AREA"].split()]
            planned_core = [float(value) for value in settings["CORE_AREA"].split()]
        except (KeyError, ValueError):
            planned_die = planned_core = []
        matches = len(planned_die) == 4 and len(planned_core) == 4 and \
            all(abs(a - b) < 0.005 for a, b in zip(die, planned_die)) and \
            all(abs(a - b) < 0.005 for a, b in zip(core, planned_core))
        report("outline", matches,
               f"die {die_width:.2f} x {die_height:.2f} um ({ratio:.3f}:1), core "
               f"{core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}, against DIE_AREA "
               f"{settings.get('DIE_AREA')} and CORE_AREA {settings.get('CORE_AREA')}")

    # MACROS
    boxes = {}
    for name, (master, status, x, y, orient) in components.items():
        if master != SRAM:
            continue
        width, height = size_of(master)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x / units, y / units, x / units + width, y / units + height, orient, status, x, y)
    grid = units / 1000.0
    misplaced = [name for name, box in boxes.items()
                 if box[5] not in ("FIXED", "FIRM", "PLACED") or box[6] % grid or box[7] % grid]
    report("macros placed", len(boxes) == level["srams"] and not misplaced,
           f"{len(boxes)} of {level['srams']} {SRAM}, {len(misplaced)} unplaced or off the 1 nm grid")

    # Hardened blocks (the engines in the 96-channel top) must be placed on
    # the grid inside the core, clear of the SRAMs and of each other.
    blocks = {}
    for name, (master, status, x, y, orient) in components.items():
        if master == SRAM or masters.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = size_of(master)
        if orient in ("E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        blocks[name] = (x / units, y / units, x / units + width, y / units + height, status, x, y)
    if blocks:
        bad = [name for name, box in blocks.items()
               if box[4] not in ("FIXED", "FIRM", "PLACED") or box[5] % grid or box[6] % grid
               or box[0] < core[0] - 0.005 or box[1] < core[1] - 0.005 or box[2] > core[2] + 0.005
               or box[3] > core[3] + 0.005
               or any(overlaps(box, sram) for sram in boxes.values())
               or any(other != name and overlaps(box, obox) for other, obox in blocks.items())]
        report("blocks placed", not bad,
               f"{len(blocks)} hardened blocks ({', '.join(sorted(blocks))}), {len(bad)} unplaced, off the grid, "
               f"outside the core or overlapping a macro" + (f" (first {bad[0]})" if bad else ""))

    if not boxes and level["srams"] == 0:
        skip("band margins", f"{design} has no SRAMs")
    else:
        margin = min([min(box[0] - die[0], die[2] - box[2]) for box in boxes.values()] or [0.0])
        report("band margins", margin >= EDGE_MARGIN_MIN,
               f"nearest macro {margin:.2f} um from the west or east edge (at least {EDGE_MARGIN_MIN})")

    # The pins of fakeram_256x64 sit on its west edge in N, so an FN macro
    # faces east. Every FN macro needs an N partner across one channel.
    unpaired = []
    channels = []
    partnered = set()
    for name, box in boxes.items():
        if box[4] not in ("N", "FN"):
            unpaired.append(name)
            continue
        if box[4] != "FN":
            continue
        partners = [other for other, obox in boxes.items() if obox[4] == "N" and obox[1] == box[1]
                    and CHANNEL[0] <= obox[0] - box[2] <= CHANNEL[1]]
        if len(partners) != 1:
            unpaired.append(name)
        else:
            channels.append(boxes[partners[0]][0] - box[2])
            partnered.add(partners[0])
    unpaired += [name for name, box in boxes.items() if box[4] == "N" and name not in partnered]
    if not boxes and level["srams"] == 0:
        skip("macro orientation", f"{design} has no SRAMs")
    else:
        report("macro orientation", not unpaired,
               f"{len(channels)} mirrored pairs, pin channels {min(channels or [0]):.2f} to "
               f"{max(channels or [0]):.2f} um, {len(unpaired)} macros without a facing partner")

    # KEEP-OUTS
    ring = {name: (box[0] - KEEP_OUT, box[1] - KEEP_OUT, box[2] + KEEP_OUT, box[3] + KEEP_OUT)
            for name, box in boxes.items()}
    intruders = 0
    for name, (master, status, x, y, orient) in components.items():
        if master == SRAM or status == "UNPLACED":
            continue
        width, height = size_of(master)
        cell = (x / units, y / units, x / units + width, y / units + height)
        if any(overlaps(cell, keep) for keep in ring.values()):
            intruders += 1
    blocked = [name for name, box in boxes.items()
               if not any(b[0] <= box[0] + 0.01 and b[1] <= box[1] + 0.01 and b[2] >= box[2] - 0.01
                          and b[3] >= box[3] - 0.01 for b in blockages)]
    if not boxes and level["srams"] == 0:
        skip("macro keep-outs", f"{design} has no SRAMs")
    else:
        report("macro keep-outs", intruders == 0 and not blocked,
               f"{intruders} cells within {KEEP_OUT} um of a macro, {len(blocked)} macros without "
               f"a placement blockage")

    # PINS
    # A pin may match the patterns of several edges (an engine's lane pins),
    # and is counted on the one that it stands on.
    sides = level["sides"]
    misplaced = []
    counts = {side: 0 for side in sides}
    for name, (net, layer, place) in pins.items():
        allowed = [side for side, patterns in sides.items()
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if not allowed or place is None:
            misplaced.append(name)
            continue
        x, y = place
        actual = {"left": abs(x - die[0]) < 1.0, "right": abs(x - die[2]) < 1.0,
                  "top": abs(y - die[3]) < 1.0, "bottom": abs(y - die[1]) < 1.0}
        fitting = [side for side in allowed if actual[side] and layer in level["side_layers"][side]]
        if not fitting:
            misplaced.append(name)
        counts[(fitting or allowed)[0]] += 1
    report("pin sides", not misplaced and counts == level["side_counts"],
           f"west {counts['left']}, east {counts['right']}, north {counts['top']}, "
           + (f"south {counts['bottom']}, " if "bottom" in counts else "")
           + f"{len(misplaced)} off their edge or layer" + (f" (first {misplaced[0]})" if misplaced else ""))

    # SCAN CHAINS
    # Each chain is traced in the netlist from scan_in through SI and QN to
    # scan_out and compared with the chain list.
    listed = {}
    with open(args.chains) as chain_file:
        for row in csv.DictReader(chain_file):
            listed.setdefault(int(row["chain"]), []).append((row["instance"], row["clock"]))
    pin_net = {}
    drivers = {}
    for net, terms in nets.items():
        for component, pin in terms:
            pin_net[(component, pin)] = net
            if component == "PIN":
                continue
            master = components.get(component, ("",))[0]
            if masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                drivers[net] = (component, pin)
    port_net = {pin: net for net, terms in nets.items() for component, pin in terms if component == "PIN"}
    # Timing and hold repair put buffers, inverters and delay cells into the
    # links, and port buffers sit at both chain ends, so a link is followed
    # through any cell with exactly one signal input and one signal output.
    repeaters = {}
    for master, view in masters.items():
        signal = {pin: direction for pin, direction in view["pins"].items() if pin not in ("VDD", "VSS")}
        inputs = [pin for pin, direction in signal.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in signal.items() if direction == "OUTPUT"]
        if len(signal) == 2 and len(inputs) == 1 and len(outputs) == 1:
            repeaters[master] = (inputs[0], outputs[0])
    scan_loads = {}
    repeater_loads = {}
    for (component, pin), net in pin_net.items():
        master = components.get(component, ("",))[0]
        if pin == "SI":
            scan_loads.setdefault(net, []).append(component)
        elif master in repeaters and pin == repeaters[master][0]:
            output = pin_net.get((component, repeaters[master][1]))
            if output is not None:
                repeater_loads.setdefault(net, []).append(output)
    scan_out_nets = {}
    for port, net in port_net.items():
        if port.startswith("scan_out"):
            scan_out_nets.setdefault(net, []).append(port)
    # A chain enters a hardened block at its scan_in[k] and leaves it at its
    # scan_out[k]
    block_loads = {}
    for (component, pin), net in pin_net.items():
        match = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", pin)
        if component in blocks and match:
            block_loads.setdefault(net, []).append((component, int(match.group(1))))

    # Every SI pin and scan output behind a net, each with the number of
    # repeaters between them
    def next_links(net):
        found = []
        depth = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop(0)
            found += [("SI", component, depth[current]) for component in scan_loads.get(current, [])]
            found += [("PORT", port, depth[current]) for port in scan_out_nets.get(current, [])]
            found += [("BLOCK", block, depth[current]) for block in block_loads.get(current, [])]
            for output in repeater_loads.get(current, []):
                if output not in depth:
                    depth[output] = depth[current] + 1
                    queue.append(output)
        return found

    def clock_root(net, depth=0):
        if depth > 40 or net not in nets:
            return None
        ports = [pin for component, pin in nets[net] if component == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        master = components[driver[0]][0]
        for pin in ("CLK", "A"):
            if (driver[0], pin) in pin_net and re.match(r"(ICG|BUF|INV|CKINV|HB)", master):
                return clock_root(pin_net[(driver[0], pin)], depth + 1)
        return None

    problems = []
    lengths = []
    chain_clocks = {}
    repeaters_crossed = 0
    for index in range(chain_count):
        net = port_net.get(f"scan_in[{index}]")
        traced = []
        crossed_blocks = []
        block_flops = 0
        reached = None
        while net is not None and len(traced) <= CHAIN_LIMIT + 10:
            links = next_links(net)
            if len(links) != 1:
                if len(links) > 1:
                    problems.append(f"chain {index} forks at {net}")
                else:
                    problems.append(f"chain {index} ends at {net} after {len(traced)} flops")
                break
            kind, name, crossed = links[0]
            repeaters_crossed += crossed
            if kind == "PORT":
                reached = name
                break
            if kind == "BLOCK":
                if name in crossed_blocks:
                    problems.append(f"chain {index} enters {name[0]} scan_in[{name[1]}] twice")
                    break
                crossed_blocks.append(name)
                if name not in block_lengths:
                    problems.append(f"chain {index} passes through {name[0]} chain {name[1]}, "
                                    f"whose chain list is not given")
                block_flops += block_lengths.get(name, 0)
                net = pin_net.get((name[0], f"scan_out[{name[1]}]"))
                if net is None:
                    net = pin_net.get((name[0], f"scan_out\\[{name[1]}\\]"))
                continue
            traced.append(name)
            net = pin_net.get((name, "QN"))
        if reached != f"scan_out[{index}]":
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if crossed_blocks != ([block_map[index]] if index in block_map else []):
            problems.append(f"chain {index} passes through {crossed_blocks or 'no block'}, the block list "
                            f"says {[block_map[index]] if index in block_map else 'none'}")
        lengths.append(len(traced) + block_flops)
        if [name for name, _ in listed.get(index, [])] != [name.replace("\\", "") for name in traced] and \
                [name for name, _ in listed.get(index, [])] != traced:
            problems.append(f"chain {index} differs from the chain list")
        clocks = {clock_root(pin_net.get((flop, "CLK"))) for flop in traced}
        chain_clocks[index] = clocks
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} has clocks {sorted(str(c) for c in clocks)}")
        if traced and any(fnmatch.fnmatchcase(traced[-1], pattern) for pattern in SYNCHRONIZER):
            problems.append(f"chain {index} ends on synchronizer flop {traced[-1]}")
    if len(listed) != chain_count:
        problems.append(f"chain list has {len(listed)} chains")
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDF")}
    on_chains = sum(lengths) - sum(block_lengths.get(block, 0) for block in block_map.values())
    axi_chains = sorted(index for index, clocks in chain_clocks.items() if clocks == {"axi_clk"})
    report("scan chains", not problems and max(lengths) <= CHAIN_LIMIT and on_chains == len(scan_flops),
           f"{len(lengths)} chains traced, longest {max(lengths)} (at most {CHAIN_LIMIT}), "
           f"{on_chains} of {len(scan_flops)} scan flops, {repeaters_crossed} buffers or inverters in "
           f"the links, axi_clk alone on chains {axi_chains}"
           + (f", {len(block_map)} through hardened blocks" if block_map else "")
           + (f"; {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")
              if problems else ""))

    enable_roots = {clock_root(pin_net.get((flop, "SE"))) for flop in scan_flops}
    report("scan enable", enable_roots == {"scan_en"},
           f"every SE pin of {len(scan_flops)} scan flops traces to {sorted(str(r) for r in enable_roots)}")

    # ROUTING LAYERS
    # Signals route up to the level's signal layer and the grid up to its
    # grid layer, both within the seven-metal stack.
    signal_layer, grid_layer = level["signal_layer"], level["grid_layer"]
    above = layers[layers.index(TOP_LAYER) + 1:] if TOP_LAYER in layers else layers
    grid_above = layers[layers.index(grid_layer) + 1:] if grid_layer in layers else layers
    wires_above = sorted(layer for layer in wire_layers if layer in grid_above or
                         (layer.startswith("M") and layer not in layers))
    pins_above = sorted({layer for _, layer, _ in pins.values() if layer and layer not in layers[:level["pin_layers"]]})
    report("routing layers", settings.get("MAX_ROUTING_LAYER") == signal_layer and TOP_LAYER in layers
           and not above and not wires_above and not pins_above,
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, technology layers above "
           f"{TOP_LAYER}: {above or 'none'}, wires or pins above it: {wires_above + pins_above or 'none'}"
           + ("" if grid_layer == TOP_LAYER else
              f" (signals up to {signal_layer}, supply wires up to {grid_layer})"))

    # STALE ROWS
    for row in pending["rows"]:
        if pending["key"] and row.startswith(f"{pending['key']}/") and row not in pending["used"]:
            report(f"pending {row}", False, "the row lists a miss that is not seen; remove it", listable=False)

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed"
          + (f", {len(not_applicable)} not applicable" if not_applicable else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

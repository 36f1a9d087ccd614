#!/usr/bin/env python3
import argparse
import csv
import gzip
import json
import os
import re
import sys
import tomllib

import numpy as np

TOLERANCE_MW = 0.1

UNITS = [
    ("u_in_port", "input port"),
    ("u_seq", "sequencer"),
    ("u_bs", "strength"),
    ("u_wbuf", "window buffer"),
    ("u_vedge", "vertical edge"),
    ("u_hedge", "horizontal edge"),
    ("u_filter", "filter"),
    ("u_above", "above store"),
    ("u_roi", "ROI store"),
    ("u_out_port", "output port"),
    ("u_regs", "registers"),
    ("rst_sync", "reset synchronizers"),
    ("clock", "clock tree"),
    ("none", "cells without a unit"),
]
RESET_UNITS = {"u_core_rst_sync", "u_axi_rst_sync"}
SCAN_PINS = {"SI", "SE"}


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def plain(name):
    return name[1:] if name.startswith("\\") else name


# POWER TABLE
def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields where 6 are expected: {line.strip()[:100]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: a power value is not a number: {line.strip()[:100]}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    if not rows:
        fail(f"{path} lists no instances")
    return rows


# ACTIVITY
# Each line gives one pin's transition density (per second) and duty as
# sign-off applied it. The Tcl loop at the end sets them on the pins.
def read_activity(path):
    line_re = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    trailer = False
    with open(need(path)) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                trailer = True
            if trailer:
                if "set_power_pin_activity" in line:
                    trailer = "applied"
                continue
            match = line_re.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line: {line[:100]}")
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity is not numeric: {line[:100]}")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if trailer != "applied":
        fail(f"{path} does not end in the loop that applies the activity with set_power_pin_activity")
    return activity


def pin_activity(activity, instance, pin):
    key = instance.replace("/", ".") + "." + pin
    if key not in activity:
        fail(f"no activity for pin {instance}/{pin}")
    return activity[key]


# LIBERTY
token_re = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|/\*.*?\*/|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def parse_group(text):
    """Liberty group text into (kind, args, attributes, children)."""
    tokens = [token for token in token_re.findall(text)
              if token not in ("\\\n", "\\") and not token.startswith("/*")]
    position = 0

    def group():
        nonlocal position
        kind = tokens[position]
        if tokens[position + 1] != "(":
            raise ValueError(f"group {kind} without arguments")
        position += 2
        args = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                args.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] != "{":
            raise ValueError(f"group {kind} without body")
        position += 1
        attributes, children = {}, []
        while tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                value = []
                position += 2
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                attributes[name] = " ".join(value).strip('"')
            elif tokens[position + 1] == "(":
                close = tokens.index(")", position)
                if close + 1 < len(tokens) and tokens[close + 1] == "{":
                    children.append(group())
                else:
                    attributes.setdefault(name, []).append(
                        [token.strip('"') for token in tokens[position + 2:close] if token != ","])
                    position = close + 1
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"unexpected token {name} in group {kind}")
        position += 1
        return kind, args, attributes, children

    return group()


def find_block(text, start):
    depth = 0
    for brace in re.compile(r"[{}]").finditer(text, text.index("{", start)):
        depth += 1 if brace.group() == "{" else -1
        if depth == 0:
            return text[start:brace.end()]
    raise ValueError("unbalanced braces")


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(need(path), "rt") as source:
        return source.read()


class Library:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.units = {}
        for name in ("time_unit", "voltage_unit"):
            match = re.search(name + r'\s*:\s*"?1?([a-zA-Z]+)"?', text)
            self.units[name] = match.group(1) if match else None
        match = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        self.units["cap"] = match.group(1).lower() if match else None
        self.cells = {match.group(1).strip('"'): match.start()
                      for match in re.finditer(r"^\s*cell\s*\(\s*([^)\s]+)\s*\)", text, re.M)}
        self.templates = {}
        for match in re.finditer(r"(?:power_lut_template|lu_table_template)\s*\(\s*(\w+)\s*\)", text):
            try:
                _, args, attributes, _ = parse_group(find_block(text, match.start()))
            except (ValueError, IndexError) as error:
                fail(f"{path}: template {match.group(1)}: {error}")
            self.templates[args[0]] = attributes.get("variable_1")

    def scale(self):
        """Seconds per time unit, and joules per energy unit (volt squared times the capacitance unit)."""
        time = {"ps": 1e-12, "ns": 1e-9}.get(self.units["time_unit"])
        cap = {"ff": 1e-15, "pf": 1e-12}.get(self.units["cap"])
        if time is None or cap is None or self.units["voltage_unit"] != "V":
            fail(f"{self.path}: units {self.units} are not handled")
        return time, cap


pin_head_re = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([^)\s\"]+)\"?\s*\)\s*\{")


def cell_view(library, name):
    """Pins, directions and register or clock gate role of one cell.

    Only registers, clock gates and macros are parsed in full, for their
    clock pin power; of other cells the pin directions and functions suffice.
    """
    try:
        block = find_block(library.text, library.cells[name])
    except ValueError as error:
        fail(f"{library.path}: cell {name}: {error}")
    full = re.search(r"\b(ff|latch|ff_bank|latch_bank|memory)\s*\(|clock_gating_integrated_cell", block)
    pins, directions, functions = {}, {}, {}
    clock_pins = set()
    sequential = gate = macro = False
    if full:
        try:
            _, _, attributes, children = parse_group(block)
        except (ValueError, IndexError) as error:
            fail(f"{library.path}: cell {name}: {error}")
        gate = "clock_gating_integrated_cell" in attributes
        for child in children:
            if child[0] in ("pin", "bus"):
                pins[child[1][0]] = child
                directions[child[1][0]] = child[2].get("direction")
                functions[child[1][0]] = child[2].get("function", "")
                if child[2].get("clock") == "true" or child[2].get("clock_gate_clock_pin") == "true":
                    clock_pins.add(child[1][0])
            elif child[0] in ("ff", "latch", "ff_bank", "latch_bank"):
                sequential = True
                for key in ("clocked_on", "enable"):
                    clock_pins.update(re.findall(r"[A-Za-z_]\w*", child[2].get(key, "")))
            elif child[0] == "memory":
                macro = True
    else:
        heads = list(pin_head_re.finditer(block))
        for index, head in enumerate(heads):
            end = heads[index + 1].start() if index + 1 < len(heads) else len(block)
            body = block[head.end():end]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
            directions[head.group(1)] = direction.group(1) if direction else None
            functions[head.group(1)] = function.group(1) if function else ""
    outputs = [pin for pin, direction in directions.items() if direction == "output"]
    inputs = [pin for pin, direction in directions.items() if direction == "input"]
    single = len(inputs) == 1 and len(outputs) == 1 and not (sequential or gate or macro)
    function = functions[outputs[0]].replace(" ", "") if single else ""
    return {
        "library": library,
        "pins": pins,
        "directions": directions,
        "sequential": sequential,
        "gate": gate,
        "macro": macro,
        "clock_pins": clock_pins,
        "outputs": outputs,
        "buffer": single and function == inputs[0],
        "inverter": single and function in ("!" + inputs[0], "(!" + inputs[0] + ")", inputs[0] + "'"),
    }


# BOOLEAN "when" EXPRESSIONS
def parse_when(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()*&+|^']", text)
    position = 0

    def expression():
        nonlocal position
        node = term()
        while position < len(tokens) and tokens[position] in "+|^":
            operator = "or" if tokens[position] in "+|" else "xor"
            position += 1
            node = (operator, node, term())
        return node

    def term():
        nonlocal position
        node = factor()
        while position < len(tokens) and tokens[position] not in "+|^)":
            if tokens[position] in "*&":
                position += 1
            node = ("and", node, factor())
        return node

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if tokens[position] != ")":
                raise ValueError(f"unbalanced when {text}")
            position += 1
        elif token in ("0", "1"):
            node = ("const", token == "1")
        else:
            node = ("pin", token)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed when {text}")
    return tree


def when_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(when_pins(child) for child in node[1:]))


def when_value(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return not when_value(node[1], values)
    left, right = when_value(node[1], values), when_value(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def when_duty(node, duties):
    """Probability that the condition holds, with pins independent (as the power analysis takes them)."""
    names = sorted(when_pins(node))
    count = len(next(iter(duties.values())))
    total = np.zeros(count)
    for code in range(1 << len(names)):
        values = {name: bool(code >> bit & 1) for bit, name in enumerate(names)}
        if when_value(node, values):
            weight = np.ones(count)
            for name in names:
                weight = weight * (duties[name] if values[name] else 1.0 - duties[name])
            total += weight
    return total


def table_energy(library, table, slews, count):
    """Energy of a one-dimensional internal power table at each slew (in library time units).

    Without slews the table must be flat.
    """
    _, args, attributes, _ = table
    values = [float(value) for row in attributes["values"] for item in row for value in item.split(",")]
    if args[0] == "scalar" or len(values) == 1:
        return np.full(count, values[0])
    if slews is None:
        if max(values) != min(values):
            fail(f"{library.path}: power table {args[0]} depends on slew, and no slew is known")
        return np.full(count, values[0])
    variable = library.templates.get(args[0])
    if variable not in ("input_transition_time", "input_net_transition"):
        fail(f"{library.path}: power table {args[0]} is not indexed by input transition alone")
    index = [float(value) for item in attributes["index_1"][0] for value in item.split(",")]
    if len(index) != len(values):
        fail(f"{library.path}: power table {args[0]} has {len(values)} values on {len(index)} indexes")
    result = np.interp(slews, index, values)
    below, above = slews < index[0], slews > index[-1]
    result[below] = values[0] + (slews[below] - index[0]) * (values[1] - values[0]) / (index[1] - index[0])
    result[above] = values[-1] + (slews[above] - index[-1]) * (values[-1] - values[-2]) / (index[-1] - index[-2])
    return result


def pin_internal_power(view, pin, names, activity, slews, bit=None):
    """Internal power (W) of one input pin on every instance, from its Liberty tables and the activity.

    Each group's energy is the mean of its rise and fall tables at the pin's
    rise and fall slew (ns), weighted by the probability of its when
    condition and multiplied by the pin's transition density.
    """
    library = view["library"]
    time_scale, cap_scale = library.scale()
    groups = [child for child in view["pins"][pin][3] if child[0] == "internal_power"]
    density = np.array([pin_activity(activity, name, bit or pin)[0] for name in names])
    power = np.zeros(len(names))
    for group in groups:
        tables = {child[0]: child for child in group[3] if child[0] in ("rise_power", "fall_power", "power")}
        if "power" in tables:
            tables = {"rise_power": tables["power"], "fall_power": tables["power"]}
        energy = np.zeros(len(names))
        for index, direction in enumerate(("rise_power", "fall_power")):
            if direction in tables:
                slew = None if slews is None else slews[index] * 1e-9 / time_scale
                energy += table_energy(library, tables[direction], slew, len(names))
        energy = energy / 2.0 * cap_scale
        when = group[2].get("when")
        if when:
            try:
                tree = parse_when(when)
            except (ValueError, IndexError):
                fail(f"{library.path}: unparsed when condition {when} on pin {pin}")
            duties = {name: np.array([pin_activity(activity, instance, name)[1] for instance in names])
                      for name in when_pins(tree)}
            if duties:
                energy = energy * when_duty(tree, duties)
            elif not when_value(tree, {}):
                energy = energy * 0.0
        power += energy * density
    return power


# NETLIST
instance_re = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection_re = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|\{[^}]*\}|[^\s)]*)\s*\)")
net_item_re = re.compile(r"\\\S+|[^\s,{}]+")


def read_netlist(path):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    instances = {}
    inputs = set()
    in_module = False
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            if in_module:
                fail(f"{path}: more than one module; the netlist must be flat")
            in_module = True
            continue
        if words[0] == "endmodule":
            in_module = False
            words = words[1:]
            if not words:
                continue
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] == "input":
                inputs.update(plain(word) for word in words[1:] if not word.startswith("["))
            continue
        if words[0] == "assign":
            fail(f"{path}: assign statements are not handled: {statement.strip()[:80]}")
        match = instance_re.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement.strip()[:100]}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, net in connection_re.findall(body):
            if net.startswith("{"):
                items = net_item_re.findall(net[1:-1])
                for bit, item in enumerate(reversed(items)):
                    if not re.match(r"\d+'", item):
                        pins[f"{pin}[{bit}]"] = plain(item)
            elif net and not re.match(r"\d+'", net):
                pins[pin] = plain(net)
        if connection_re.sub("", body).replace(",", "").strip():
            fail(f"{path}: unparsed connections of {name}: {connection_re.sub('', body).strip()[:80]}")
        if name in instances:
            fail(f"{path}: instance {name} declared twice")
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no instances")
    return instances, inputs


def base_pin(pin):
    return pin.split("[", 1)[0]


# TIMING SLEWS
def read_clock_slews(path):
    """Clock pin slews (rise, fall in ns, worst of the corner) and the clock sources from the sign-off timing table."""
    slews, clocks = {}, {}
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                if len(fields) != 8:
                    fail(f"{path}:{number}: register line without both slews")
                instance, _, pin = fields[1].rpartition("/")
                try:
                    slews[(instance, pin)] = (float(fields[6]), float(fields[7]))
                except ValueError:
                    fail(f"{path}:{number}: slew is not a number")
            elif fields[0] == "clock":
                try:
                    clocks[fields[1]] = (float(fields[2]), [field for field in fields[4:] if field])
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: unparsed clock line")
    if not slews or not clocks:
        fail(f"{path} holds no register or clock lines")
    return slews, clocks


def load_views(run, netlist):
    # Liberty files in the order that sign-off's power step read them
    script = open(need(os.path.join(run, "power", "power.tcl"))).read()
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", script)
    if not match:
        fail("power/power.tcl does not list its Liberty files")
    libraries = [Library(path, read_text(path)) for path in re.findall(r'"([^"]+)"', match.group(1))]
    views = {}
    for master in sorted({master for master, _ in netlist.values()}):
        library = next((library for library in libraries if master in library.cells), None)
        if library is None:
            fail(f"no Liberty view of {master}")
        views[master] = cell_view(library, master)
    return views


def trace_clocks(netlist, views, top_inputs, clocks):
    """Clock and gating of every clock net, the clock net of every register, and the cells that drive clock nets.

    The walk goes forward from each clock source through every cell that is
    not a register; a net behind a clock gate's output is gated.
    """
    loads = {}
    for name, (master, pins) in netlist.items():
        directions = views[master]["directions"]
        for pin, net in pins.items():
            direction = directions.get(base_pin(pin))
            if direction is None:
                fail(f"{name}: pin {pin} is not in the Liberty view of {master}")
            if direction != "output":
                loads.setdefault(net, []).append((name, pin))

    clock_net, sink_net = {}, {}
    tree, logic = set(), set()
    frontier = []
    for clock, (_, sources) in clocks.items():
        for source in sources:
            if source not in top_inputs:
                fail(f"clock {clock} source {source} is not an input port of the netlist")
            clock_net[source] = (clock, False)
            frontier.append(source)
    while frontier:
        net = frontier.pop()
        clock, gated = clock_net[net]
        for name, pin in loads.get(net, []):
            master, pins = netlist[name]
            view = views[master]
            if view["gate"]:
                if base_pin(pin) not in view["clock_pins"]:
                    continue
                next_gated = True
            elif view["sequential"] or view["macro"]:
                if base_pin(pin) in view["clock_pins"]:
                    if sink_net.get(name, net) != net:
                        fail(f"{name} has clock pins on two nets")
                    sink_net[name] = net
                continue
            else:
                next_gated = gated
                tree.add(name)
                if not (view["buffer"] or view["inverter"]):
                    logic.add(name)
            for output in view["outputs"]:
                out_net = pins.get(output)
                if out_net is None:
                    continue
                if out_net in clock_net:
                    if clock_net[out_net] != (clock, next_gated):
                        fail(f"net {out_net} is reached from two clocks, or both gated and free-running")
                    continue
                clock_net[out_net] = (clock, next_gated)
                frontier.append(out_net)
    return clock_net, sink_net, tree, logic


def synthesized(name):
    leaf = name.rsplit("/", 1)[-1]
    return leaf.startswith("_") or "." in leaf


def clock_pin(netlist, name, view):
    found = [pin for pin in netlist[name][1] if base_pin(pin) in view["clock_pins"]]
    if len(found) != 1:
        fail(f"{name}: {len(found)} connected clock pins")
    return found[0]


def clock_pin_power(netlist, views, names, activity, slews, corner):
    result = np.zeros(len(names))
    by_master = {}
    for index, name in enumerate(names):
        by_master.setdefault(netlist[name][0], []).append(index)
    for master, indexes in by_master.items():
        view = views[master]
        chosen = [names[index] for index in indexes]
        pins = {clock_pin(netlist, name, view) for name in chosen}
        if len(pins) != 1:
            fail(f"{master}: instances use different clock pins")
        pin = pins.pop()
        missing = [name for name in chosen if (name, pin) not in slews]
        if missing:
            fail(f"no {corner} slew for {missing[0]}/{pin} in the timing table")
        rise = np.array([slews[(name, pin)][0] for name in chosen])
        fall = np.array([slews[(name, pin)][1] for name in chosen])
        result[indexes] = pin_internal_power(view, pin, chosen, activity, (rise, fall))
    return result


def assign_units(netlist, kind_of, clock_net):
    """Unit index of every cell.

    Synthesis flattened the design, so gates without a unit in their name
    take the most common unit on their nets, spreading out from the named
    cells one net at a time. Scan pins, clock nets and nets of more than 32
    cells are left out, because they join units that share no data.
    """
    names = list(netlist)
    index_of = {name: index for index, name in enumerate(names)}
    unit_index = {key: index for index, (key, _) in enumerate(UNITS)}
    label = np.full(len(names), -1, dtype=np.int64)
    for index, name in enumerate(names):
        prefix = re.split(r"[./]", name, maxsplit=1)[0]
        if prefix in RESET_UNITS:
            label[index] = unit_index["rst_sync"]
        elif prefix in unit_index:
            label[index] = unit_index[prefix]
        elif kind_of[name] == "clock_buffer":
            label[index] = unit_index["clock"]
    named = label >= 0

    entry_cell, entry_net, net_ids = [], [], {}
    for name, (_, pins) in netlist.items():
        for pin, net in pins.items():
            if base_pin(pin) in SCAN_PINS or net in clock_net:
                continue
            entry_cell.append(index_of[name])
            entry_net.append(net_ids.setdefault(net, len(net_ids)))
    entry_cell, entry_net = np.array(entry_cell), np.array(entry_net)
    fanout = np.bincount(entry_net)
    keep = fanout[entry_net] <= 32
    entry_cell, entry_net = entry_cell[keep], entry_net[keep]
    for _ in range(200):
        known = label[entry_cell] >= 0
        per_net = np.zeros((fanout.size, len(UNITS)))
        np.add.at(per_net, (entry_net[known], label[entry_cell[known]]), 1.0)
        score = np.zeros((len(names), len(UNITS)))
        np.add.at(score, entry_cell, per_net[entry_net])
        open_cells = (label < 0) & (score.sum(axis=1) > 0)
        if not open_cells.any():
            break
        label[open_cells] = score[open_cells].argmax(axis=1)
    label[label < 0] = unit_index["none"]
    propagated = int((~named & (label != unit_index["none"])).sum())
    return {name: int(label[index]) for index, name in enumerate(names)}, propagated


def register_group(name):
    register = re.sub(r"\$.*$", "", name)
    head, dot, last = register.rpartition(".")
    return head + dot + re.sub(r"(\[\d+\])+$", "", last)


def number(value, digits=3):
    return "" if value is None else f"{value:.{digits}f}"


def list_table(headers, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [headers] + rows:
        lines.append(("   * - " + row[0]).rstrip())
        lines.extend(("     - " + cell).rstrip() for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder of the design")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout (Verilog)")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--name", required=True, help="run name, e.g. r12")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--context", default="", help="a sentence on the run for the text")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    # INPUTS
    run = args.run
    power = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    with open(need(os.path.join(run, "report.json"))) as source:
        try:
            figures = json.load(source).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"report.json: {error}")
    for key in ("power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"report.json has no figure {key}")
    with open(need(args.limits), "rb") as source:
        try:
            macro_mw = tomllib.load(source).get("power", {}).get("macro_mw")
        except tomllib.TOMLDecodeError as error:
            fail(f"{args.limits}: {error}")
    if not isinstance(macro_mw, dict) or not macro_mw:
        fail(f"{args.limits} has no [power] macro_mw table")
    slews, clocks = read_clock_slews(os.path.join(run, "timing", args.mode, args.corner, "sta.tsv"))
    netlist, top_inputs = read_netlist(args.netlist)
    views = load_views(run, netlist)

    missing = [name for name in netlist if name not in power]
    if missing:
        fail(f"{len(missing)} netlist instances are not in instances.tsv, e.g. {missing[0]}")
    extra = [name for name, row in power.items() if name not in netlist and any(row[1:])]
    if extra:
        fail(f"{len(extra)} instances with power in instances.tsv are not in the netlist, e.g. {extra[0]}")
    for name, (master, _) in netlist.items():
        if power[name][0] != master:
            fail(f"{name} is {master} in the netlist and {power[name][0]} in instances.tsv")

    # KINDS
    clock_net, sink_net, tree, tree_logic = trace_clocks(netlist, views, top_inputs, clocks)
    kind_of = {}
    registers = {"free": [], "gated": []}
    for name, (master, _) in netlist.items():
        view = views[master]
        if view["macro"]:
            kind_of[name] = "macro"
        elif view["gate"]:
            kind_of[name] = "icg"
        elif view["sequential"]:
            if name not in sink_net:
                fail(f"register {name} gets no clock from the clock sources")
            group = "gated" if clock_net[sink_net[name]][1] else "free"
            kind_of[name] = "register_" + group
            registers[group].append(name)
        elif name in tree:
            kind_of[name] = "clock_buffer"
        elif (view["buffer"] or view["inverter"]) and not synthesized(name):
            kind_of[name] = "repair_buffer"
        else:
            kind_of[name] = "logic"
    macros = [name for name, kind in kind_of.items() if kind == "macro"]

    # CLOCK PIN POWER
    macro_clock = clock_pin_power(netlist, views, macros, activity, slews, args.corner)
    register_clock = {group: clock_pin_power(netlist, views, names, activity, slews, args.corner)
                      for group, names in registers.items()}

    # SRAM SPLIT AGAINST THE POWER TABLE
    # The power analysis applies no internal power group of a bus to its bits,
    # so the address and data bus tables are summed apart and left out.
    macro_scalar = np.zeros(len(macros))
    macro_bus = np.zeros(len(macros))
    for index, name in enumerate(macros):
        master, pins = netlist[name]
        view = views[master]
        for bit in pins:
            pin = base_pin(bit)
            if view["directions"][pin] == "input" and pin not in view["clock_pins"]:
                value = pin_internal_power(view, pin, [name], activity, None, bit)[0]
                if view["pins"][pin][0] == "bus":
                    macro_bus[index] += value
                else:
                    macro_scalar[index] += value
    macro_internal = np.array([power[name][1] for name in macros])
    if macros:
        worst = np.max(np.abs(macro_clock + macro_scalar - macro_internal))
        if worst > 1e-3 * np.max(macro_internal):
            fail(f"the SRAM view gives {macro_clock.sum() * 1e3:.3f} mW on the clock pin and "
                 f"{macro_scalar.sum() * 1e3:.3f} mW on the other scalar pins, instances.tsv "
                 f"{macro_internal.sum() * 1e3:.3f} mW, {worst * 1e6:.2f} uW apart on one SRAM")

    # CLOCK PIN MODEL ON QUIET REGISTERS
    # The whole internal power of a register whose other pins never switch is
    # its clock pin's, so the model must give the power table's figure there.
    quiet_model = quiet_table = 0.0
    quiet_count = 0
    for group, names in registers.items():
        for index, name in enumerate(names):
            master, pins = netlist[name]
            clock = clock_pin(netlist, name, views[master])
            if pin_activity(activity, name, clock)[0] > 0 and all(
                    pin_activity(activity, name, pin)[0] == 0 for pin in pins if pin != clock):
                quiet_model += register_clock[group][index]
                quiet_table += power[name][1]
                quiet_count += 1
    if quiet_count == 0:
        fail("no clocked register has quiet data, scan and output pins, so the clock pin model is unchecked")
    if abs(quiet_model - quiet_table) > 0.01 * quiet_table:
        fail(f"the clock pin model gives {quiet_model * 1e3:.4f} mW on {quiet_count} quiet registers, "
             f"instances.tsv {quiet_table * 1e3:.4f} mW")

    # SRAM ADDER
    adder_count = {}
    for name in macros:
        master = netlist[name][0]
        if master not in macro_mw:
            fail(f"{args.limits} gives no macro_mw for {master}")
        adder_count[master] = adder_count.get(master, 0) + 1
    adder = sum(macro_mw[master] * count for master, count in adder_count.items())
    total = figures["power_mw"]
    table_total = sum(sum(row[1:]) for row in power.values()) * 1e3
    if abs(table_total + adder - total) > TOLERANCE_MW:
        fail(f"instances.tsv gives {table_total:.3f} mW and the SRAM adder {adder:.3f} mW, "
             f"which do not add up to power_mw {total:.3f} mW")
    macro_table = sum(sum(power[name][1:]) for name in macros) * 1e3
    if abs(macro_table + adder - figures["macro_power_mw"]) > TOLERANCE_MW:
        fail(f"the SRAMs give {macro_table:.3f} mW in instances.tsv and {adder:.3f} mW of adder, "
             f"which do not add up to macro_power_mw {figures['macro_power_mw']:.3f} mW")

    def sums(names):
        return tuple(sum(power[name][column] for name in names) * 1e3 for column in (1, 2, 3))

    # BY KIND
    # Rows hold dynamic power, and leakage of all cells is a row of its own.
    kinds = []

    def add_kind(row, cells, internal, switching):
        kinds.append({"row": row, "cells": cells, "internal_mw": internal, "switching_mw": switching,
                      "leakage_mw": None, "total_mw": internal + switching})

    internal, switching, _ = sums(macros)
    add_kind("SRAM clock pin", len(macros), macro_clock.sum() * 1e3, 0.0)
    add_kind("SRAM other pins and output nets", len(macros), internal - macro_clock.sum() * 1e3, switching)
    adder_text = ", ".join(f"{count} x {macro_mw[master]:g} mW" for master, count in adder_count.items())
    kinds.append({"row": f"SRAM adder of the limits ({adder_text})", "cells": len(macros), "internal_mw": None,
                  "switching_mw": None, "leakage_mw": None, "total_mw": adder})
    for group, text in (("free", "free-running"), ("gated", "gated")):
        internal, switching, _ = sums(registers[group])
        clock = register_clock[group].sum() * 1e3
        add_kind(f"Registers on {text} clocks, clock pin", len(registers[group]), clock, 0.0)
        add_kind(f"Registers on {text} clocks, other pins and output nets", len(registers[group]),
                 internal - clock, switching)
    for kind, row in (("icg", "Clock gates (ICG)"),
                      ("clock_buffer", "Clock tree buffers and inverters"),
                      ("repair_buffer", "Other buffers and inverters (repair, hold, ports)"),
                      ("logic", "Other logic")):
        names = [name for name, other in kind_of.items() if other == kind]
        internal, switching, _ = sums(names)
        add_kind(row, len(names), internal, switching)
    leakage = sum(row[3] for row in power.values()) * 1e3
    kinds.append({"row": "Leakage, all cells", "cells": len(netlist), "internal_mw": None,
                  "switching_mw": None, "leakage_mw": leakage, "total_mw": leakage})
    kind_total = sum(row["total_mw"] for row in kinds)
    if abs(kind_total - total) > TOLERANCE_MW:
        fail(f"rows by kind add up to {kind_total:.3f} mW, power_mw is {total:.3f} mW")

    # BY UNIT
    unit_of, propagated = assign_units(netlist, kind_of, clock_net)
    units, empty = [], []
    for index, (key, title) in enumerate(UNITS):
        names = [name for name, unit in unit_of.items() if unit == index]
        if not names and key.startswith("u_"):
            empty.append(key)
        if not names:
            continue
        internal, switching, leakage = sums(names)
        units.append({"row": f"{title} ({key})" if key.startswith("u_") else title, "cells": len(names),
                      "internal_mw": internal, "switching_mw": switching, "leakage_mw": leakage,
                      "total_mw": internal + switching + leakage})
    units.append({"row": "SRAM adder of the limits", "cells": len(macros), "internal_mw": None,
                  "switching_mw": None, "leakage_mw": None, "total_mw": adder})
    unit_total = sum(row["total_mw"] for row in units)
    if abs(unit_total - total) > TOLERANCE_MW:
        fail(f"rows by unit add up to {unit_total:.3f} mW, power_mw is {total:.3f} mW")

    # FREE-RUNNING REGISTER GROUPS
    # A register on a free-running clock changes its output in exactly the
    # cycles in which D differs from Q, so its output toggles per cycle are
    # that share of cycles.
    groups = {}
    for index, name in enumerate(registers["free"]):
        master, pins = netlist[name]
        outputs = [pin for pin in views[master]["outputs"] if pin in pins]
        if not outputs:
            fail(f"register {name} has no connected output")
        clock = clock_net[sink_net[name]][0]
        share = pin_activity(activity, name, outputs[0])[0] * clocks[clock][0] * 1e-9
        entry = groups.setdefault(register_group(name), {"cells": 0, "total": 0.0, "clock": 0.0, "share": 0.0,
                                                         "unit": UNITS[unit_of[name]][1]})
        entry["cells"] += 1
        entry["total"] += sum(power[name][1:]) * 1e3
        entry["clock"] += register_clock["free"][index] * 1e3
        entry["share"] += share
    ranked = sorted(groups.items(), key=lambda item: -item[1]["total"])[:args.top]

    # CSV
    source = f"sign-off run {args.name} at commit {args.commit}"
    with open(args.csv, "w", newline="") as target:
        target.write(f"# Generated by scripts/power_breakdown.py from {source}; do not edit.\n")
        writer = csv.writer(target)
        writer.writerow(["table", "row", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                         "share_pct", "clock_pin_mw", "d_differs_from_q"])
        for table, rows in (("kind", kinds), ("unit", units)):
            for row in rows:
                writer.writerow([table, row["row"], row["cells"], number(row["internal_mw"]),
                                 number(row["switching_mw"]), number(row["leakage_mw"]), number(row["total_mw"]),
                                 number(100 * row["total_mw"] / total, 2), "", ""])
        for key, entry in ranked:
            writer.writerow(["free_running_register", f"{key} ({entry['unit']})", entry["cells"], "", "", "",
                             number(entry["total"], 4), number(100 * entry["total"] / total, 3),
                             number(entry["clock"], 4), number(entry["share"] / entry["cells"], 4)])

    # RESTRUCTUREDTEXT
    title = f"Power breakdown of run {args.name}"
    free_count, gated_count = len(registers["free"]), len(registers["gated"])

    def clock_density(name):
        return pin_activity(activity, name, clock_pin(netlist, name, views[netlist[name][0]]))[0]

    energy = macro_clock.sum() / sum(clock_density(name) for name in macros) if macros else 0.0
    seen = [clock_density(name) * clocks[clock_net[sink_net[name]][0]][0] * 1e-9 / 2 for name in registers["gated"]]
    text = [title, "=" * len(title), "",
            " ".join(part for part in (
                f"This file was generated by scripts/power_breakdown.py from {source}: its power table per "
                f"cell, the activity and Liberty views that it applied, its clock pin slews and the final "
                f"netlist of the layout.",
                args.context,
                f"The run reports {total:.2f} mW at {args.corner} in mode {args.mode} under the "
                f"workload's activity.") if part),
            "", "By kind", "-------", "",
            f"Clock pin power is the Liberty internal power of the clock pin at its {args.corner} slew times its "
            f"transition density. On the {quiet_count} registers whose other pins never switch it gives "
            f"{quiet_model * 1e3:.4f} mW against {quiet_table * 1e3:.4f} mW in the power table. "
            f"The SRAM clock pin takes {energy * 1e12:.3f} pJ per transition in the abstract SRAM view, "
            f"so the SRAM rows are estimates. "
            f"The power analysis applies no internal power of a bus pin to its bits, so the SRAM address and "
            f"data inputs add nothing (their tables would give {macro_bus.sum() * 1e3:.3f} mW). "
            f"Registers are gated when a clock gate lies between them and the clock port. "
            f"The {gated_count} gated registers are clocked in {100 * np.mean(seen) if seen else 0:.1f} % of "
            f"cycles on average, the {free_count} others in every cycle.",
            ""]
    text += list_table(["Kind", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Share (%)"],
                       [[row["row"], str(row["cells"]), number(row["internal_mw"], 2),
                         number(row["switching_mw"], 2), number(row["total_mw"], 2),
                         number(100 * row["total_mw"] / total, 1)] for row in kinds]
                       + [["Sum", "", "", "", number(kind_total, 2), number(100 * kind_total / total, 1)]],
                       [44, 9, 11, 11, 11, 9])
    text += ["By unit", "-------", "",
             f"Cells without a unit in their name take the most common unit on their nets "
             f"({propagated} cells). Clock tree buffers have no unit, and clock gates count in their unit."
             + (f" No cell carries the name of {', '.join(empty)}, so its gates count in the units around them."
                if empty else ""),
             ""]
    text += list_table(["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                        "Share (%)"],
                       [[row["row"], str(row["cells"]), number(row["internal_mw"], 2),
                         number(row["switching_mw"], 2), number(row["leakage_mw"], 2),
                         number(row["total_mw"], 2), number(100 * row["total_mw"] / total, 1)] for row in units]
                       + [["Sum", "", "", "", "", number(unit_total, 2), number(100 * unit_total / total, 1)]],
                       [34, 9, 11, 11, 11, 11, 9])
    text += ["Free-running registers", "----------------------", "",
             f"These are the {len(ranked)} register groups on free-running clocks with the most power, named "
             f"without the bit index. Their output changes in exactly the cycles in which D differs from Q, "
             f"so its toggles per cycle give that share. A group with a small share holds its value in most "
             f"cycles and is a candidate for a clock gate.",
             ""]
    text += list_table(["Register", "Unit", "Bits", "Total (mW)", "Clock pin (mW)", "D differs from Q"],
                       [[f"``{key}``", entry["unit"], str(entry["cells"]), number(entry["total"], 3),
                         number(entry["clock"], 3), number(entry["share"] / entry["cells"], 3)]
                        for key, entry in ranked],
                       [42, 16, 8, 10, 12, 12])
    with open(args.rst, "w") as target:
        target.write("\n".join(text).rstrip() + "\n")

    print(f"power_breakdown: {len(netlist)} cells, {len(macros)} SRAMs, {free_count} free-running and "
          f"{gated_count} gated registers, {len(tree)} clock tree cells ({len(tree_logic)} of them not buffers)")
    print(f"power_breakdown: SRAM clock pin {macro_clock.sum() * 1e3:.3f} mW and scalar pins "
          f"{macro_scalar.sum() * 1e3:.4f} mW against {macro_internal.sum() * 1e3:.3f} mW SRAM internal power; "
          f"bus pin tables {macro_bus.sum() * 1e3:.4f} mW left out")
    print(f"power_breakdown: clock pin model {quiet_model * 1e3:.6f} mW against {quiet_table * 1e3:.6f} mW "
          f"on {quiet_count} quiet registers")
    print(f"power_breakdown: by kind {kind_total:.3f} mW, by unit {unit_total:.3f} mW, "
          f"power_mw {total:.3f} mW; {propagated} cells took a unit from their nets")


if __name__ == "__main__":
    main()

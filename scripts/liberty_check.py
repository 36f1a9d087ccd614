#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


# LIBERTY READER
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse(text):
    words = tokens(text)
    top = Group("file", [])
    stack = [top]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = words.index(";", position)
            stack[-1].attributes[word] = " ".join(words[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = words.index(")", position)
            arguments = [value.strip('"') for value in words[position + 2:end] if value != ","]
            after = words[end + 1] if end + 1 < len(words) else ""
            if after == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes[word] = arguments
                position = end + 2 if after == ";" else end + 1
        else:
            position += 1
    return top


def numbers(value):
    return [float(number) for number in value.replace(",", " ").split()]


# TABLES
def interpolate(axis, values, point):
    """Linear in one axis, extended past its ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def lookup(library, table, point):
    """Value of a table at the given {variable: value}."""
    template = next((group for group in library.find("lu_table_template") if group.names == table.names), None)
    rows = [numbers(row) for row in table.attributes["values"]]
    if template is None:
        if table.names and table.names[0] != "scalar":
            raise ValueError(f"no template {table.names[0]}")
        return rows[0][0]
    variables = [template.attributes[f"variable_{index}"] for index in (1, 2) if f"variable_{index}" in template.attributes]
    axes = [numbers(table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}", [""]))[0])
            for index in range(1, len(variables) + 1)]
    for variable in variables:
        if variable not in point:
            raise ValueError(f"no value for {variable}")
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


# MODEL ARCS
def pins(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        yield from pins(child)


def model_value(library, pin, kind, edge, clock, slew, load):
    timings = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") == clock]
    if kind in ("setup", "hold"):
        chosen = [timing for timing in timings if timing.attributes.get("timing_type") == f"{kind}_rising"]
        table_kind = f"{edge}_constraint"
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew}
    else:
        # Early clock-to-output times stand in the groups with an sdf_cond.
        chosen = [timing for timing in timings if timing.attributes.get("timing_type") == "rising_edge"]
        early = [timing for timing in chosen if "sdf_cond" in timing.attributes]
        late = [timing for timing in chosen if "sdf_cond" not in timing.attributes]
        chosen = (early if kind.endswith("early") else late) or chosen
        table_kind = f"cell_{edge}"
        # The load axis counts the whole net, the port's own capacitance included.
        capacitance = float(pin.attributes.get("capacitance", 0))
        point = {"input_net_transition": slew, "total_output_net_capacitance": load + capacitance}
    tables = [table for timing in chosen for table in timing.find(table_kind)]
    if len(tables) != 1:
        raise ValueError(f"{len(tables)} {table_kind} tables for {kind} to {clock}")
    return lookup(library, tables[0], point)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--timing", required=True, help="log of liberty_check.tcl")
    parser.add_argument("--inputs", required=True, help="input ports that must be measured")
    parser.add_argument("--outputs", required=True, help="output ports that must be measured")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    with open(arguments.liberty) as file:
        top = parse(file.read())
    libraries = top.find("library")
    if len(libraries) != 1:
        print(f"liberty_check: {arguments.liberty} holds {len(libraries)} libraries")
        return 1
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1:
        print(f"liberty_check: {arguments.liberty} holds {len(cells)} cells")
        return 1
    model_pins = {pin.names[0]: pin for pin in pins(cells[0])}
    if library.attributes.get("time_unit") != "1ps":
        print(f"liberty_check: time unit {library.attributes.get('time_unit')}, not 1ps")
        return 1

    # Measurements
    settings = {}
    arcs = []
    failures = []
    with open(arguments.timing) as file:
        for line in file:
            if not line.startswith("MODEL_CHECK "):
                continue
            words = line.split()
            if words[1] in ("corner", "load", "slew"):
                settings[words[1]] = words[2]
            elif words[1] == "none":
                failures.append(f"{words[2]} {words[3]} {words[4]}: no path in the layout")
            elif len(words) == 7:
                arcs.append(words[1:])
            else:
                failures.append(f"unread line: {line.strip()}")
    for setting in ("corner", "load", "slew"):
        if setting not in settings:
            print(f"liberty_check: {arguments.timing} gives no {setting}")
            return 1
    load = float(settings["load"])
    slew = float(settings["slew"])

    measured = {(arc[1], arc[0].startswith("clock_to_output")) for arc in arcs}
    for port in arguments.inputs.split():
        if (port, False) not in measured:
            failures.append(f"{port}: no input check measured")
    for port in arguments.outputs.split():
        if (port, True) not in measured:
            failures.append(f"{port}: no clock-to-output measured")

    # Comparison
    print(f"liberty_check: {arguments.liberty} against {arguments.timing}, corner {settings['corner']}, "
          f"load {load:g} fF, tolerance {arguments.tolerance:g} ps")
    print(f"{'port':<20} {'arc':<22} {'edge':<5} {'clock':<9} {'model':>9} {'layout':>9} {'diff':>7}")
    worst = 0.0
    for kind, port, edge, clock, value, _ in arcs:
        if port not in model_pins:
            failures.append(f"{port}: not in the model")
            continue
        try:
            expected = model_value(library, model_pins[port], kind, edge, clock, slew, load)
        except (ValueError, KeyError, IndexError) as error:
            failures.append(f"{port} {kind} {edge}: {error}")
            continue
        difference = expected - float(value)
        worst = max(worst, abs(difference))
        mark = "" if abs(difference) <= arguments.tolerance else "  FAIL"
        print(f"{port:<20} {kind:<22} {edge:<5} {clock:<9} {expected:9.2f} {float(value):9.2f} {difference:7.2f}{mark}")
        if mark:
            failures.append(f"{port} {kind} {edge}: model {expected:.2f} ps, layout {float(value):.2f} ps")

    for failure in failures:
        print(f"liberty_check: FAIL {failure}")
    if not arcs:
        print("liberty_check: FAIL no arc was measured")
        return 1
    print(f"liberty_check: {len(arcs)} arcs, largest difference {worst:.2f} ps, "
          f"{'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Engine timing model held to the engine's port budgets, for the top's layout.

The engine's own model lets an input arrive as late as the engine's inside
paths allow, which is later than the budget that the engine was signed off
with. Each setup table of an input is raised to the budget's setup time, so
that the top's repair keeps to the budget. Every other arc is copied. The
model serves the layout only; sign-off reads the engine's own model.
"""
import argparse
import fnmatch
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def read_insertion(path):
    for line in open(path):
        match = re.match(r"^ss mean (-?\d+(?:\.\d+)?) ps", line)
        if match:
            return float(match.group(1))
    sys.exit(f"top_budget_clip: {path} holds no ss mean")


def budget_of(pin, budgets):
    for pattern, value in budgets:
        if fnmatch.fnmatchcase(pin, pattern):
            return value
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--insertion-file", required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--uncertainty-ps", type=float, required=True)
    parser.add_argument("--budget", action="append", default=[],
                        help="PATTERN=PS, input arrival budget from the mean clock arrival; first match wins")
    parser.add_argument("--max-load", action="append", default=[],
                        help="PATTERN=FF, largest load on an output, so that it leaves the engine within its budget")
    parser.add_argument("--library-suffix", default="budget")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    budgets = []
    for item in args.budget:
        pattern, _, value = item.partition("=")
        budgets.append((pattern, float(value)))
    loads = []
    for item in args.max_load:
        pattern, _, value = item.partition("=")
        loads.append((pattern, float(value)))
    insertion = read_insertion(args.insertion_file)

    lines = open(args.liberty).read().split("\n")
    if not any(line.strip() == 'time_unit : "1ps";' for line in lines[:40]):
        sys.exit(f"top_budget_clip: {args.liberty} is not in ps")

    matched = {pattern: 0 for pattern, _ in budgets + loads}
    pin = direction = timing_type = None
    in_setup_table = False
    raised = tables = 0
    clipped_pins = set()
    loaded_pins = set()
    for number, line in enumerate(lines):
        stripped = line.strip()
        match = re.match(r'^pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            direction = timing_type = None
        elif stripped.startswith("direction :") and pin:
            direction = stripped.split(":")[1].strip(" ;")
            for pattern, _ in budgets if direction == "input" else loads if direction == "output" else []:
                if fnmatch.fnmatchcase(pin, pattern):
                    matched[pattern] += 1
                    break
        elif stripped.startswith("max_capacitance :") and pin and direction == "output":
            load = budget_of(pin, loads)
            if load is not None:
                limit = float(stripped.split(":")[1].strip(" ;"))
                if load < limit:
                    lines[number] = line.replace(stripped, f"max_capacitance : {load:.5f};")
                    loaded_pins.add(pin)
        elif stripped.startswith("timing()"):
            timing_type = None
        elif stripped.startswith("timing_type :"):
            timing_type = stripped.split(":")[1].strip(" ;")
        elif re.match(r"^(rise|fall)_constraint\(", stripped):
            in_setup_table = False
            if pin and direction == "input" and timing_type == "setup_rising":
                budget = budget_of(pin, budgets)
                if budget is not None:
                    in_setup_table = True
                    floor = args.period_ps - args.uncertainty_ps - budget - insertion
                    tables += 1
        elif stripped == "}":
            in_setup_table = False
        if in_setup_table and "values(" in line or (in_setup_table and stripped.startswith('"')):
            def clip(value):
                nonlocal raised
                number_value = float(value.group(0))
                if number_value < floor:
                    raised += 1
                    clipped_pins.add(pin)
                    return f"{floor:.2f}"
                return value.group(0)
            head, quote, rest = line.partition('"')
            lines[number] = head + quote + NUMBER.sub(clip, rest)
            if stripped.endswith(");"):
                in_setup_table = False

    for number, line in enumerate(lines[:20]):
        match = re.match(r"^library\s*\(([^)]+)\)", line.strip())
        if match:
            lines[number] = line.replace(match.group(1), f"{match.group(1).strip()}_{args.library_suffix}", 1)
            break
    else:
        sys.exit(f"top_budget_clip: {args.liberty} has no library line")

    unmatched = [pattern for pattern, count in matched.items() if count == 0]
    if unmatched:
        sys.exit(f"top_budget_clip: no pin of {args.liberty} matches {' '.join(unmatched)}")
    if tables == 0:
        sys.exit("top_budget_clip: no input matched a budget")

    note = (f"/* Generated by flow/x16/top_budget_clip.py from {args.liberty.split('/')[-1]}; do not edit. "
            f"Setup held to the port budgets at an insertion delay of {insertion:.1f} ps. */")
    open(args.output, "w").write(note + "\n" + "\n".join(lines))
    print(f"top_budget_clip: {args.output}: {tables} setup tables of {len(clipped_pins)} pins raised "
          f"({raised} entries), load limits lowered on {len(loaded_pins)} outputs, insertion {insertion:.1f} ps")


if __name__ == "__main__":
    main()

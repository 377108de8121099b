#!/usr/bin/env python3
# ==============================================================================
# timing_model.py         Corner timing models from the block's figures
# ==============================================================================

"""Write the late and early timing models of one corner.

write_timing_model leaves out the SDC's derates and writes one
clock-to-output arc, the late one. This script keeps its arcs and tables and
sets every setup and hold check to the block's own figure, and scales every
clock-to-output table so that it gives the block's late figure (late model)
or early figure (early model) at the load that the SDC puts on the port.
"""

import argparse
import os
import re
import sys

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------


def read_figures(path):
    """{(port, clock pin, kind, edge): ps}, {port: external load in fF} and
    {(clock pin, early or late): arrival at the clock port's loads in ps}."""
    figures = {}
    loads = {}
    references = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SystemExit(f"timing_model: {path}:{number}: expected 5 fields, found {len(fields)}")
            port, clock, kind, edge, value = fields
            if kind == "load":
                loads[port] = float(value)
            elif kind == "reference":
                references[(port, edge)] = float(value)
            else:
                figures[(port, clock, kind, edge)] = float(value)
    return figures, loads, references


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",")]


def interpolate(index, values, load):
    """Linear in the load, extended past either end by the end segment."""
    if len(index) == 1:
        return values[0]
    position = 1
    while position < len(index) - 1 and load > index[position]:
        position += 1
    low, high = index[position - 1], index[position]
    share = (load - low) / (high - low)
    return values[position - 1] + share * (values[position] - values[position - 1])


def values_line(indent, values):
    text = ",".join(f"{value:.5f}" for value in values)
    return f'{indent}values("{text}");\n'


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

CHECKS = {
    "setup_rising": "setup",
    "setup_falling": "setup",
    "hold_rising": "hold",
    "hold_falling": "hold",
}
EDGES = ("rising_edge", "falling_edge")
KEPT = ("min_clock_tree_path", "max_clock_tree_path")


class Model:
    """The model's lines, with each timing group's place and contents."""

    def __init__(self, path):
        with open(path) as channel:
            self.lines = channel.readlines()
        self.groups = []
        self.capacitance = {}
        pin = None
        direction = None
        start = None
        depth = 0
        for number, line in enumerate(self.lines):
            match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
            if match:
                pin = match.group(1)
                direction = None
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and pin:
                direction = match.group(1)
            match = re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)", line)
            if match and pin:
                self.capacitance[pin] = float(match.group(1))
            if re.match(r"\s*timing\(\)\s*{", line):
                start = number
                depth = 0
            if start is not None:
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    self.groups.append(self.parse_group(pin, direction, start, number))
                    start = None

    def parse_group(self, pin, direction, start, end):
        group = {"pin": pin, "direction": direction, "related": None, "type": None, "tables": {}}
        table = None
        index = None
        for number in range(start, end + 1):
            line = self.lines[number]
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                group["related"] = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match:
                group["type"] = match.group(1)
            match = re.match(r"\s*(\w+)\(\w+\)\s*{", line)
            if match:
                table = match.group(1)
                index = None
            match = re.match(r'\s*index_1\("([^"]*)"\)', line)
            if match:
                index = numbers(match.group(1))
            match = re.match(r'(\s*)values\("([^"]*)"\)', line)
            if match and table:
                group["tables"][table] = {
                    "line": number,
                    "indent": match.group(1),
                    "index": index,
                    "values": numbers(match.group(2)),
                }
        return group


# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------


def check_values(group, figures, used, problems):
    """Setup or hold values of one check, rise and fall of the data pin."""
    kind = CHECKS[group["type"]]
    found = {}
    for edge in ("rise", "fall"):
        key = (group["pin"], group["related"], kind, edge)
        if key in figures:
            found[edge] = figures[key]
            used.add(key)
    if not found:
        problems.append(f"{group['pin']} {kind} against {group['related']}: arc without a block figure")
        return {}
    tables = group["tables"]
    values = {}
    for edge in ("rise", "fall"):
        name = f"{edge}_constraint"
        if name not in tables:
            continue
        if edge in found:
            values[name] = [found[edge]]
        else:
            # The other edge's change from the raw model stands in
            other = "fall" if edge == "rise" else "rise"
            shift = found[other] - tables[f"{other}_constraint"]["values"][0]
            values[name] = [tables[name]["values"][0] + shift]
    return values


def output_values(group, figures, loads, capacitance, kind, used, problems):
    """Clock-to-output tables scaled to the block's figure at the port's load."""
    pin = group["pin"]
    if pin not in loads:
        problems.append(f"{pin}: no load in the figures")
        return {}
    load = capacitance.get(pin, 0.0) + loads[pin]
    tables = group["tables"]
    ratios = {}
    for edge in ("rise", "fall"):
        key = (pin, group["related"], kind, edge)
        name = f"cell_{edge}"
        if key in figures and name in tables:
            used.add(key)
            raw = interpolate(tables[name]["index"], tables[name]["values"], load)
            ratios[edge] = figures[key] / raw
    if not ratios:
        problems.append(f"{pin} {kind} clock-to-output from {group['related']}: arc without a block figure")
        return {}
    # An edge without a figure takes the safe ratio of the other edges
    fallback = max(ratios.values()) if kind == "late" else min(ratios.values())
    values = {}
    for edge in ("rise", "fall"):
        name = f"cell_{edge}"
        if name in tables:
            ratio = ratios.get(edge, fallback)
            values[name] = [value * ratio for value in tables[name]["values"]]
    return values


def build(model, figures, loads, kind, library, comment, problems, used):
    """The model's text with the arcs of one side (late or early)."""
    lines = list(model.lines)
    for group in model.groups:
        if group["type"] in CHECKS:
            values = check_values(group, figures, used, problems)
        elif group["type"] in EDGES:
            values = output_values(group, figures, loads, model.capacitance, kind, used, problems)
        elif group["type"] in KEPT:
            continue
        else:
            problems.append(f"{group['pin']}: timing type {group['type']} is not handled")
            continue
        for name, new_values in values.items():
            table = group["tables"][name]
            lines[table["line"]] = values_line(table["indent"], new_values)
    text = "".join(lines)
    text, count = re.subn(r"^library \(\w+\) {", f"library ({library}) {{", text, count=1, flags=re.M)
    if count != 1:
        problems.append("no library group in the model")
    text = re.sub(r'^(\s*comment\s*:\s*)"[^"]*";', lambda match: f'{match.group(1)}"{comment}";',
                  text, count=1, flags=re.M)
    return f"/* {comment} */\n" + text


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="write_timing_model output")
    parser.add_argument("--figures", required=True, help="block figures of the same corner")
    parser.add_argument("--library", required=True, help="library name of the late model")
    parser.add_argument("--late", required=True, help="late model to write")
    parser.add_argument("--early", required=True, help="early model to write")
    arguments = parser.parse_args()

    model = Model(arguments.model)
    figures, loads, references = read_figures(arguments.figures)
    problems = []

    # The block's figures are taken from the clock edge ahead of the clock
    # port's driver, and the chip adds its own driver's delay at the pin.
    # Setup checks and the early clock-to-output move by the clock's latest
    # arrival at the clock port's loads in the block, which is more than that
    # driver's delay into the pin's capacitance, so the driver makes neither
    # optimistic. Hold and the late clock-to-output stay, and the driver
    # makes them later, on the safe side.
    for key in list(figures):
        port, clock, kind, edge = key
        if kind not in ("setup", "early"):
            continue
        if (clock, "late") not in references:
            problems.append(f"{clock}: no late clock arrival in the figures")
            continue
        shift = references[(clock, "late")]
        figures[key] += shift if kind == "setup" else -shift
    used = set()
    comment = ("Generated by flow/timing_model.py from write_timing_model's model, "
               "with the setup, hold and clock-to-output figures of the flat block")
    late = build(model, figures, loads, "late", arguments.library, comment, problems, used)
    early = build(model, figures, loads, "early", arguments.library + "_early",
                  comment + " (early clock-to-output, for read_liberty -min)", problems, used)

    # A block figure without an arc would leave a check out of the model
    for key in sorted(set(figures) - used):
        port, clock, kind, edge = key
        problems.append(f"{port} {kind} {edge} against {clock}: block figure without an arc in the model")

    if problems:
        for problem in sorted(set(problems)):
            print(f"timing_model: miss: {problem}")
        print(f"timing_model: FAIL {len(set(problems))} misses, no model written")
        return 1

    for path, text in ((arguments.late, late), (arguments.early, early)):
        with open(path + ".partial", "w") as channel:
            channel.write(text)
    for path in (arguments.late, arguments.early):
        os.replace(path + ".partial", path)
    checks = sum(1 for group in model.groups if group["type"] in CHECKS)
    outputs = sum(1 for group in model.groups if group["type"] in EDGES)
    print(f"timing_model: PASS {checks} checks and {outputs} clock-to-output arcs from {len(figures)} figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())

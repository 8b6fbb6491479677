#!/usr/bin/env python3
"""Partition contract view"""

import argparse
import bisect
import fnmatch
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
LIBRARY = re.compile(r'^library\s*\(\s*(\w+)\s*\)')
NUMBER = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')
PORT_DELAY = re.compile(r'^set_(input|output)_delay\s+\{\*\}\$\w+\s+-(min|max)\s+(-?[\d.]+)\s+'
                        r'\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]\s*$')


def fail(message):
    print(f"contract: FAIL {message}")
    sys.exit(1)


def one_value(text, pattern, what, path):
    """Return the single number that a pattern finds in a file, or fail."""
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        fail(f"{path} needs exactly one {what}, has {len(found)}")
    return float(found[0])


def read_constraints(path, loads):
    """Return the clock, derates, output load range where asked, and port delays of a constraints file."""
    text = open(path).read()
    clock = {
        "period": one_value(text, r'^create_clock .*-period\s+([\d.]+)', "clock period", path),
        "setup": one_value(text, r'^set_clock_uncertainty\s+-setup\s+([\d.]+)', "setup uncertainty", path),
        "hold": one_value(text, r'^set_clock_uncertainty\s+-hold\s+([\d.]+)', "hold uncertainty", path),
        "early": one_value(text, r'^set_timing_derate\s+-early\s+-cell_delay\s+([\d.]+)\s*$', "early cell derate", path),
        "late": one_value(text, r'^set_timing_derate\s+-late\s+-cell_delay\s+([\d.]+)\s*$', "late cell derate", path),
    }
    # The outputs' load range: one -min and one -max on all outputs, and no
    # other form, since an output timed at an unread load would go unseen.
    clock["load"] = {}
    for line in re.findall(r'^\s*set_load\b.*$', text, re.M) if loads else []:
        found = re.match(r'^set_load\s+-(min|max)\s+([\d.]+)\s+\[all_outputs\]\s*$', line)
        if not found:
            fail(f"unparsed load '{line.strip()}' in {path}")
        if found.group(1) in clock["load"]:
            fail(f"a second set_load -{found.group(1)} in {path}")
        clock["load"][found.group(1)] = float(found.group(2))
    delays = []
    for number, line in enumerate(text.split("\n"), 1):
        if not re.match(r'^\s*set_(input|output)_delay\b', line):
            continue
        found = PORT_DELAY.match(line.strip())
        if not found:
            fail(f"{path}:{number}: unparsed port delay '{line.strip()}'")
        direction, side, value, group, single = found.groups()
        patterns = (group or single).split()
        delays.append((direction, side, float(value), patterns))
    return clock, delays


def read_reference(path):
    """Return the reference register's early and late clock arrival."""
    text = open(path).read().split()
    if len(text) != 6 or text[0] != "reference" or text[2] != "early" or text[4] != "late":
        fail(f"{path}: unparsed reference '{' '.join(text)}'")
    try:
        return float(text[3]), float(text[5])
    except ValueError:
        fail(f"{path}: unparsed reference times")


def port_budgets(ports, delays, part_clock, early, late):
    """Return {port: (direction, setup time, hold time)} from the clk port, as
    the sign-off timer reads the constraints: a maximum counts from the
    reference register's late arrival and a minimum from its early one. An
    input's times are its latest and earliest arrival; an output's are its
    earliest and latest required time, with the partition's uncertainty."""
    budgets = {}
    for port, direction in ports.items():
        values = {}
        for kind, side, value, patterns in delays:
            if kind == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
                if side in values:
                    fail(f"{direction} {port} has two -{side} delays")
                values[side] = value
        if not values:
            continue
        if set(values) != {"min", "max"}:
            fail(f"{direction} {port} has only a -{next(iter(values))} delay")
        if direction == "input":
            budgets[port] = (direction, late + values["max"], early + values["min"])
        else:
            setup = late + part_clock["period"] - values["max"] - part_clock["setup"]
            hold = early - values["min"] + part_clock["hold"]
            budgets[port] = (direction, setup, hold)
    return budgets


def read_templates(lines):
    """Return {template: [(variable, index values)]} of the library's tables."""
    templates = {}
    name = None
    for line in lines:
        found = re.match(r'^\s*lu_table_template\((\w+)\)', line)
        if found:
            name = found.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        variable = re.match(r'^\s*variable_(\d)\s*:\s*(\w+)\s*;', line)
        if variable:
            templates[name].setdefault(int(variable.group(1)), [None, None])[0] = variable.group(2)
        index = re.match(r'^\s*index_(\d)\s*\("([^"]*)"\)', line)
        if index:
            templates[name].setdefault(int(index.group(1)), [None, None])[1] = [float(v) for v in index.group(2).split(",")]
        if re.match(r'^\s*\}', line):
            name = None
    return {name: [tuple(axes[key]) for key in sorted(axes)] for name, axes in templates.items()}


def interpolate(axis, values, point):
    """Linear interpolation (or extrapolation at the ends) along one axis."""
    if len(axis) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[place], axis[place + 1]
    share = (point - low) / (high - low)
    return values[place] + share * (values[place + 1] - values[place])


def table_at(table, template, axes, point):
    """Return a delay table's value at a point {variable: value}."""
    values = re.search(r'values\(([^;]*)\);', table, re.S)
    if not values:
        fail(f"table of {template} has no values")
    numbers = [float(v) for v in NUMBER.findall(values.group(1))]
    if len(axes) == 1:
        variable, index = axes[0]
        if variable not in point or len(numbers) != len(index):
            fail(f"table of {template} does not fit its template")
        return interpolate(index, numbers, point[variable])
    (first, first_index), (second, second_index) = axes
    if first not in point or second not in point or len(numbers) != len(first_index) * len(second_index):
        fail(f"table of {template} does not fit its template")
    rows = [numbers[row * len(second_index):(row + 1) * len(second_index)] for row in range(len(first_index))]
    along = [interpolate(second_index, row, point[second]) for row in rows]
    return interpolate(first_index, along, point[first])


def constant_values(group, value):
    """Replace every number of the values() tables in a group by one value."""
    def replace(match):
        return NUMBER.sub(f"{value:.3f}", match.group(0))
    return re.sub(r'values\((?:[^;]*)\);', replace, group, flags=re.S)


def data_slope_values(group, pin, value, templates):
    """Replace each constraint table of a group by one value plus the table's own change over the data pin's
    transition from an ideal edge, at an ideal clock edge."""
    def replace(match):
        template = match.group(2)
        if template not in templates:
            fail(f"pin {pin} uses an unknown template {template}")
        axes = templates[template]
        table = match.group(0)
        names = [name for name, _ in axes]
        if "constrained_pin_transition" not in names:
            return constant_values(table, value)
        base = table_at(table, template, axes, {name: 0.0 for name in names})
        grid = [[]]
        for name, index in axes:
            grid = [point + [(name, step)] for point in grid for step in index]
        new = []
        for point in grid:
            point = dict(point)
            point["related_pin_transition"] = 0.0
            new.append(value + table_at(table, template, axes, point) - base)
        numbers = iter(new)
        text = re.sub(r'values\((?:[^;]*)\);',
                      lambda values: NUMBER.sub(lambda number: f"{next(numbers):.3f}", values.group(0)), table,
                      flags=re.S)
        if next(numbers, None) is not None:
            fail(f"pin {pin}: a table of {template} does not fit its template")
        return text
    return re.sub(r'(rise_constraint|fall_constraint)\((\w+)\)\s*\{[^}]*\}', replace, group, flags=re.S)


def rewrite_arc(group, pin, budget, top_clock, templates):
    """Return a timing group of a port with its times taken from the budget."""
    kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
    related = re.search(r'related_pin\s*:\s*"(\w+)"', group)
    if not kind or not related or related.group(1) != "clk":
        fail(f"pin {pin} has an arc that is not from clk")
    kind = kind.group(1)
    direction, setup, hold = budget
    # An input's check is the budget at an ideal edge on the data pin, with
    # the partition's own change over that pin's transition: its port buffer
    # slows with the slope that the top's wire delivers, and that time falls
    # on the spine's side. The top's check adds its own uncertainty, so the
    # check leaves the spine exactly the latest and earliest arrival of the
    # budget at a sharp edge.
    if direction == "input" and kind == "setup_rising":
        return data_slope_values(group, pin, top_clock["period"] - top_clock["setup"] - setup, templates), "setup"
    if direction == "input" and kind == "hold_rising":
        return data_slope_values(group, pin, hold - top_clock["hold"], templates), "hold"
    if direction == "output" and kind == "rising_edge":
        early = "sdf_cond" in group
        # The partition is signed off at both ends of its load range, so at
        # every load in it the output keeps the budget, and no more: what it
        # has in hand at a lighter load is its own. The arcs are the budget,
        # divided by the top's cell derate, which the top applies to them.
        time = hold / top_clock["early"] if early else setup / top_clock["late"]
        parts = re.split(r'(\w+_transition\s*\([^)]*\)\s*\{[^}]*\})', group)
        for index in range(0, len(parts), 2):
            parts[index] = re.sub(r'(cell_rise|cell_fall)\((\w+)\)\s*\{[^}]*\}',
                                  lambda match: constant_values(match.group(0), time), parts[index], flags=re.S)
        return "".join(parts), "early" if early else "late"
    fail(f"{direction} {pin} has an arc of type {kind}")


def main():
    parser = argparse.ArgumentParser(description="Partition timing view with the port budgets as its arcs")
    parser.add_argument("view")
    parser.add_argument("reference", help="the reference register's arrivals, from the view's session")
    parser.add_argument("part_sdc", help="the partition's constraints, for its port budgets")
    parser.add_argument("top_sdc", help="the top's constraints, for its clock and derates")
    parser.add_argument("output")
    parser.add_argument("--output-load-limit", type=float, required=True,
                        help="the most load in fF that the top may put on an output, inside the partition's range")
    args = parser.parse_args()

    part_clock, delays = read_constraints(args.part_sdc, True)
    top_clock, _ = read_constraints(args.top_sdc, False)
    if sorted(part_clock["load"]) != ["max", "min"] or part_clock["load"]["min"] > part_clock["load"]["max"]:
        fail(f"{args.part_sdc} needs set_load -min and -max on all outputs, the least first")
    if not part_clock["load"]["min"] < args.output_load_limit <= part_clock["load"]["max"]:
        fail(f"the top's output load limit {args.output_load_limit} fF lies outside the partition's range "
             f"{part_clock['load']['min']} to {part_clock['load']['max']} fF")
    early, late = read_reference(args.reference)
    lines = open(args.view).read().split("\n")
    templates = read_templates(lines)

    # ports of the view
    ports = {}
    pin = None
    for line in lines:
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            continue
        direction = re.match(r'^\s*direction\s*:\s*(input|output)\s*;', line)
        if direction and pin is not None:
            ports[pin] = direction.group(1)
            pin = None
    budgets = port_budgets(ports, delays, part_clock, early, late)
    print(f"contract: {args.view}, reference early {early:.3f} ps and late {late:.3f} ps, "
          f"{len(budgets)} port budgets")

    # Rewrite each timing group of a port, keeping everything else.
    out = []
    pin = None
    counts = {"setup": 0, "hold": 0, "early": 0, "late": 0}
    arcs = {}
    limited = set()
    renamed = False
    index = 0
    while index < len(lines):
        line = lines[index]
        library = LIBRARY.match(line)
        if library and not renamed:
            out.append(line.replace(library.group(1), library.group(1) + "_contract", 1))
            renamed = True
            index += 1
            continue
        found = PIN.match(line)
        if found:
            pin = found.group(1)
        limit = re.match(r'^(\s*max_capacitance\s*:\s*)([\d.]+)\s*;\s*$', line)
        if limit and pin is not None and ports.get(pin) == "output":
            # The top's repair keeps the load on each output under the limit.
            out.append(f"{limit.group(1)}{min(float(limit.group(2)), args.output_load_limit):.3f};")
            limited.add(pin)
            index += 1
            continue
        if pin is not None and pin != "clk" and re.match(r'^\s*timing\(\)\s*\{', line):
            depth = 0
            group = []
            while True:
                if index >= len(lines):
                    fail(f"timing group of pin {pin} does not end")
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            if pin not in budgets:
                fail(f"pin {pin} of the view has no budget")
            text, kind = rewrite_arc("\n".join(group), pin, budgets[pin], top_clock, templates)
            counts[kind] += 1
            arcs.setdefault(pin, set()).add(kind)
            out.extend(text.split("\n"))
            continue
        out.append(line)
        index += 1
    if not renamed:
        fail(f"{args.view} names no library")

    # Every port with arcs needs both of its kinds; a port under case
    # analysis, such as the scan enable, has none.
    for name, (direction, _, _) in budgets.items():
        wanted = {"setup", "hold"} if direction == "input" else {"early", "late"}
        if name in arcs and arcs[name] != wanted:
            fail(f"{direction} {name} has arcs {sorted(arcs[name])} in the view, not {sorted(wanted)}")
    unlimited = sorted(name for name, direction in ports.items() if direction == "output" and name not in limited)
    if unlimited:
        fail(f"{len(unlimited)} outputs of the view have no max_capacitance to bound, first {unlimited[0]}")
    missing = sorted(name for name in budgets if name not in arcs)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print(f"contract: wrote {args.output}: {counts['setup']} setup and {counts['hold']} hold checks, "
          f"{counts['early']} early and {counts['late']} late output arcs, {len(limited)} outputs limited to "
          f"{args.output_load_limit:.1f} fF; untimed: {' '.join(missing) or 'none'}")


if __name__ == "__main__":
    main()

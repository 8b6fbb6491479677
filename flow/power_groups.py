"""Power by kind of cell and by unit"""

import argparse
import csv
import math
import os
import sys
import tomllib
from collections import deque
from fnmatch import fnmatch

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "signoff", "checks"))
from netlist import BUFFER, CLOCK_GATE, INVERTER, REGISTER, Graph, Netlist, NetlistError, read_pin_directions  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KIND_HEADER = ["kind", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
UNIT_HEADER = ["unit", "flops", "flops_mw", "logic", "logic_mw", "total_mw"]
INSTANCE_HEADER = ["instance", "cell", "kind", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
KINDS = ("SRAM macros", "hardened partitions", "clock tree buffers", "clock gates", "flops",
         "hold buffers", "port buffers", "repair buffers", "data path logic", "fill and tap")
FILL_CELLS = ("FILLER*", "TAPCELL*", "DECAP*")
SRAM_CELLS = ("fakeram*",)
STANDARD_CELLS = ("*_ASAP7_75t_*",)
CLOCK_NAMES = ("clkbuf*", "clkload*", "clkinv*", "memory_clock_*")
HOLD_NAMES = ("hold*",)
PORT_NAMES = ("input*", "output*")
REPAIR_NAMES = ("rebuffer*", "split*", "wire*", "max_*")


def fail(message):
    print(f"power: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def matches(name, patterns):
    return any(fnmatch(name, pattern) for pattern in patterns)


def read_instances(path):
    """Return [(instance, cell, internal, switching, leakage, total)] in watts."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        index = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            try:
                values = [float(fields[position]) for position in index[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsable power in {line.strip()!r}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path}:{number}: power is not a number")
            rows.append((fields[index[0]], fields[index[1]], *values))
    if not rows:
        fail(f"{path}: no instance")
    return rows


def unit_of(instance, depth):
    """Return the first levels of an instance's hierarchy, or (top) for none."""
    levels = instance.split(".")[:-1]
    return ".".join(levels[:depth]) if levels else "(top)"


def netlist_facts(paths, lefs, top, clocks, depth):
    """Return the clock tree cells and a unit for each logic cell, from the netlist."""
    try:
        graph = Graph(Netlist(paths), top, read_pin_directions(lefs))
    except (NetlistError, OSError) as error:
        fail(f"netlist: {error}")

    # Walk the clock network from its ports. Every buffer or inverter that it
    # passes through belongs to the tree, whatever its name.
    clock_cells = set()
    seen = set()
    pending = [graph.net(port) for port in clocks]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in graph.loads.get(net, []):
            if instance is None:
                continue
            cell = graph.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                clock_cells.add(instance)
            elif not (CLOCK_GATE.match(cell) and pin == "CLK"):
                continue
            output = graph.output_net(instance)
            if output is not None:
                pending.append(output)
    if not clock_cells:
        fail(f"netlist: no buffer on the clock network of {' '.join(clocks)}")

    # Give each unnamed cell the unit of the nearest register, macro or
    # output port that it feeds, walking back from their inputs. A macro
    # at the top of the hierarchy, such as a partition, is a unit of its own.
    units = {}
    queue = deque()
    for instance in sorted(graph.cells):
        cell = graph.cells[instance]
        if REGISTER.match(cell):
            units[instance] = unit_of(instance, depth)
            queue.append(instance)
        elif not matches(cell, STANDARD_CELLS):
            units[instance] = ".".join(instance.split(".")[:depth])
            queue.append(instance)
    for port, direction in graph.module.directions.items():
        if direction == "output":
            for bit in graph.module.bits(port):
                driver = graph.driver(graph.net(bit))
                if driver and driver[0] is not None and driver[0] not in units:
                    units[driver[0]] = "(ports)"
                    queue.append(driver[0])
    inputs = {}
    for (instance, pin), net in graph.pins.items():
        if pin not in ("CLK", "clk") and graph.direction(graph.cells[instance], pin) == "input":
            inputs.setdefault(instance, []).append(net)
    while queue:
        instance = queue.popleft()
        for net in inputs.get(instance, []):
            driver = graph.driver(net)
            if driver and driver[0] is not None and driver[0] not in units and driver[0] not in clock_cells:
                units[driver[0]] = units[instance]
                queue.append(driver[0])
    return clock_cells, units, set(graph.cells)


def kind_of(instance, cell, clock_cells):
    if matches(cell, FILL_CELLS):
        return "fill and tap"
    if matches(cell, SRAM_CELLS):
        return "SRAM macros"
    if not matches(cell, STANDARD_CELLS):
        return "hardened partitions"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "flops"
    if instance in clock_cells or matches(instance, CLOCK_NAMES):
        return "clock tree buffers"
    if matches(instance, HOLD_NAMES):
        return "hold buffers"
    if matches(instance, PORT_NAMES):
        return "port buffers"
    if matches(instance, REPAIR_NAMES):
        return "repair buffers"
    return "data path logic"


def read_macro_figures(path):
    """Return {macro cell: mW} from [power] macro_mw of a limits file."""
    try:
        with open(path, "rb") as limits:
            figures = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    if not figures:
        fail(f"{path}: no [power] macro_mw")
    return figures


def table(header, rows):
    """Return aligned text, text columns to the left and figures to the right."""
    cells = [header] + [[value if isinstance(value, str) else f"{value:.3f}" if isinstance(value, float) else str(value)
                         for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    numeric = [not isinstance(value, str) for value in rows[0]] if rows else [False] * len(header)
    lines = []
    for row in cells:
        lines.append("  ".join(text.rjust(width) if numeric[column] else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of sign-off or of the estimate")
    parser.add_argument("--netlist", action="append", default=[], help="netlist of the same layout, for the clock tree and units")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for the netlist's pin directions")
    parser.add_argument("--top", help="top module of the netlist")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default clk)")
    parser.add_argument("--macro-mw", help="limits file whose [power] macro_mw figures are added per macro")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--count", type=int, default=20, help="instances listed that draw most")
    parser.add_argument("--csv", help="folder for kinds.csv, units.csv and instances.csv")
    options = parser.parse_args()
    if options.depth < 1 or options.count < 0:
        fail("--depth must be 1 or more and --count 0 or more")

    rows = read_instances(options.instances)
    print(f"power: {len(rows)} instances from {options.instances}")

    # facts from the netlist
    clock_cells, units, listed = set(), {}, None
    if options.netlist:
        if not options.top or not options.lef:
            fail("--netlist needs --top and --lef")
        clock_cells, units, listed = netlist_facts(options.netlist, options.lef, options.top,
                                                   options.clock or ["clk"], options.depth)
        print(f"power: netlist has {len(listed)} cells, {len(clock_cells)} of them on the clock network")

    # totals by kind
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in KINDS}
    by_unit = {}
    macros = {}
    unlisted = []
    for instance, cell, internal, switching, leakage, total in rows:
        kind = kind_of(instance, cell, clock_cells)
        if listed is not None and kind != "fill and tap" and instance not in listed:
            unlisted.append(instance)
        figures = kinds[kind]
        figures[0] += 1
        for position, value in enumerate((internal, switching, leakage, total), 1):
            figures[position] += value
        if kind in ("SRAM macros", "hardened partitions"):
            macros[cell] = macros.get(cell, 0) + 1
        if kind in ("flops", "data path logic"):
            unit = unit_of(instance, options.depth)
            if unit == "(top)" and kind == "data path logic":
                unit = units.get(instance, "(unnamed)")
            entry = by_unit.setdefault(unit, [0, 0.0, 0, 0.0])
            offset = 0 if kind == "flops" else 2
            entry[offset] += 1
            entry[offset + 1] += total
    if unlisted:
        fail(f"{len(unlisted)} instances are not in the netlist, first {unlisted[0]}")

    # fixed macro figures, which sign-off adds to the macros' Liberty power
    fixed_mw = 0.0
    fixed_count = 0
    if options.macro_mw:
        for cell, figure in read_macro_figures(options.macro_mw).items():
            fixed_count += macros.get(cell, 0)
            fixed_mw += figure * macros.get(cell, 0)

    # kind table
    milli = 1e3
    kind_rows = [[kind, figures[0]] + [value * milli for value in figures[1:]] for kind, figures in kinds.items()]
    sums = [sum(row[position] for row in kind_rows) for position in range(1, 6)]
    sums[4] += fixed_mw
    if options.macro_mw:
        kind_rows.append(["macro fixed figures", fixed_count, 0.0, 0.0, 0.0, fixed_mw])
    kind_rows.append(["total", *sums])
    print()
    print(table(KIND_HEADER, kind_rows))

    # Check that the kinds add up to the file's own total.
    file_total = sum(row[5] for row in rows) * milli
    kinds_total = sums[4] - fixed_mw
    parts_total = sums[1] + sums[2] + sums[3]
    print()
    if abs(kinds_total - file_total) > 1e-6 * max(1.0, abs(file_total)):
        fail(f"kinds add up to {kinds_total:.6f} mW, the file to {file_total:.6f} mW")
    print(f"check: kinds add up to the file's total, {kinds_total:.4f} mW = {file_total:.4f} mW")
    if abs(parts_total - kinds_total) > 1e-4 * max(1.0, abs(kinds_total)):
        fail(f"internal, switching and leakage add up to {parts_total:.6f} mW, the total column to {kinds_total:.6f} mW")
    print(f"check: internal, switching and leakage add up to the total column, {parts_total:.4f} mW")

    # figures as sign-off groups them
    clock = (kinds["clock tree buffers"][4] + kinds["clock gates"][4]) * milli
    macro = (kinds["SRAM macros"][4] + kinds["hardened partitions"][4]) * milli + fixed_mw
    sequential = kinds["flops"][4] * milli
    combinational = sums[4] - clock - macro - sequential
    print()
    print(f"figures: power_mw {sums[4]:.3f} internal {sums[1]:.3f} switching {sums[2]:.3f} leakage {sums[3]:.3f} "
          f"clock {clock:.3f} sequential {sequential:.3f} combinational {combinational:.3f} macro {macro:.3f}")

    # flops and logic by unit
    unit_rows = [[unit, entry[0], entry[1] * milli, entry[2], entry[3] * milli, (entry[1] + entry[3]) * milli]
                 for unit, entry in sorted(by_unit.items(), key=lambda item: -(item[1][1] + item[1][3]))]
    print()
    print(table(UNIT_HEADER, unit_rows))
    if not options.netlist:
        print("note: logic without a hierarchical name stands as (unnamed); give --netlist to place it in units")

    # instances that draw most
    top_rows = [[instance, cell, kind_of(instance, cell, clock_cells), internal * milli, switching * milli,
                 leakage * milli, total * milli]
                for instance, cell, internal, switching, leakage, total in sorted(rows, key=lambda row: -row[5])[:options.count]]
    if top_rows:
        print()
        print(table(INSTANCE_HEADER, top_rows))

    # tables as CSV
    if options.csv:
        os.makedirs(options.csv, exist_ok=True)
        for name, header, body in (("kinds", KIND_HEADER, kind_rows), ("units", UNIT_HEADER, unit_rows),
                                   ("instances", INSTANCE_HEADER, top_rows)):
            with open(os.path.join(options.csv, f"{name}.csv"), "w", newline="") as output:
                writer = csv.writer(output)
                writer.writerow(header)
                writer.writerows(body)
        print(f"power: wrote kinds.csv, units.csv and instances.csv in {options.csv}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))

"""Spine bus stations, latencies and segment slack."""

import argparse
import os
import re
import sys

from netlist import BUFFER, CLOCK_GATE, INVERTER, OR_GATE, REGISTER, Graph, Netlist, NetlistError, read_pin_directions

PARTITIONS = 8
LATENCY_MAX = 1
DEPTH = 4
LIMIT = 20000
BUSES = [
    ("ri", "in", "ingress rows"),
    ("sb", "in", "scale broadcast"),
    ("sq", "in", "sequencer commands"),
    ("ro", "out", "egress rows"),
    ("pn", "out", "pass powers"),
    ("fn", "out", "fill powers"),
]


def fail(message):
    print(f"checks: FAIL bus plan: {message}")
    sys.exit(1)


def kind(graph, cell):
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell) or cell.startswith("fakeram") or cell in graph.netlist.modules:
        return "stage"
    return "logic"


def repeater(cell, merge):
    return bool(BUFFER.match(cell) or INVERTER.match(cell) or (merge and OR_GATE.match(cell)))


def pin_nets(graph, instance, direction):
    cell, pins = graph.module.instances[instance]
    nets = []
    for pin, bits in pins.items():
        names = [pin] if len(bits) == 1 and pin in graph.directions.get(cell, {}) else \
            [f"{pin}[{len(bits) - 1 - offset}]" for offset in range(len(bits))]
        for name in names:
            if graph.direction(cell, name) == direction:
                nets.append(graph.pins[(instance, name)])
    return nets


def walk(graph, nets, forward, merge):
    """Return the registers and stages that nets reach through combinational cells, and the logic crossed."""
    found = set()
    logic = set()
    ends = set()
    pending = list(nets)
    seen = set()
    while pending and len(seen) < LIMIT:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pins = graph.loads.get(net, []) if forward else graph.drivers.get(net, [])
        for instance, pin in pins:
            if instance is None:
                ends.add(f"port {pin}")
                continue
            cell = graph.cells[instance]
            role = kind(graph, cell)
            if role == "register":
                if (forward and pin == "D") or not forward:
                    found.add(instance)
            elif role == "stage":
                if forward and CLOCK_GATE.match(cell) and pin != "ENA":
                    continue
                found.add(instance)
            else:
                if not repeater(cell, merge):
                    logic.add(re.sub(r"_ASAP7_75t_\w+$", "", cell))
                pending.extend(pin_nets(graph, instance, "output" if forward else "input"))
    if pending:
        ends.add("no end within the search limit")
    return found, logic, ends, seen


class Levels:
    """Registers behind or ahead of a net, one set for each register stage, found on demand."""

    def __init__(self, graph, start, forward, merge):
        self.graph = graph
        self.forward = forward
        self.merge = merge
        self.stages = []
        self.logic = set()
        self.ends = set()
        self.wires = set()
        self.nets = [start]

    def stage(self, depth):
        while len(self.stages) <= depth and self.nets:
            found, crossed, ends, seen = walk(self.graph, self.nets, self.forward, self.merge)
            self.logic |= crossed
            self.ends |= ends
            if not self.stages:
                self.wires = seen
            self.stages.append(found)
            registers = [name for name in found if kind(self.graph, self.graph.cells[name]) == "register"]
            if self.forward:
                self.nets = [net for name in registers for net in pin_nets(self.graph, name, "output")]
            else:
                self.nets = [self.graph.pins[(name, "D")] for name in registers if (name, "D") in self.graph.pins]
        return self.stages[depth] if depth < len(self.stages) else set()


def summary(names):
    """Reduce register names to their patterns, bit indices and suffixes removed."""
    patterns = set()
    for name in names:
        name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
        name = re.sub(r"\[\d+\]", "[*]", name)
        patterns.add(name.replace("\\", ""))
    return sorted(patterns)


def port_bits(module, prefix):
    bits = []
    for port in module.ports:
        if port.startswith(prefix + "_"):
            bits.extend(module.bits(port))
    return bits


def read_layers(path, wanted):
    """Return the routed length of the wanted nets on each layer, in um, from a DEF."""
    lengths = {}
    scale = None
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in wanted:
                continue
            layer = None
            previous = None
            index = 2
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    previous = None
                    index += 2
                    continue
                if word in ("RECT", "VIRTUAL"):
                    index = words.index(")", index) + 1
                    continue
                if word == "(" and layer:
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    point = (float(x) if x != "*" else previous[0], float(y) if y != "*" else previous[1])
                    if previous is not None:
                        step = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                        lengths[layer] = lengths.get(layer, 0.0) + step
                    previous = point
                    index = close + 1
                    continue
                if word in ("+", "-", ";"):
                    layer = None
                index += 1
    if scale is None:
        raise NetlistError(f"no distance units in {path}")
    return lengths


def read_segments(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) != 5:
                    fail(f"unparsed line '{line.strip()}' in {path}")
                bus, instance, _, setup, hold = words
                slacks[(bus, instance)] = (setup, hold)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(slacks) != PARTITIONS * len(BUSES):
        fail(f"{len(slacks)} segments in {path}, expected {PARTITIONS * len(BUSES)}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True, help="segments of the slow corner")
    parser.add_argument("--hold", required=True, help="segments of the fast corner")
    parser.add_argument("--source", required=True, help="what the timing was run on")
    parser.add_argument("--output", required=True)
    parser.add_argument("--def", dest="def_file", help="routed top layout, for the layers of each bus")
    arguments = parser.parse_args()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    setup_slacks = read_segments(arguments.setup)
    hold_slacks = read_segments(arguments.hold)
    for segments in (arguments.setup, arguments.hold):
        for path in arguments.netlist:
            if os.path.getmtime(segments) < os.path.getmtime(path):
                fail(f"{segments} is older than {path}, so its slack belongs to another layout")
    try:
        directions = read_pin_directions(arguments.lef)
        netlist = Netlist(arguments.netlist)
        top = Graph(netlist, "scupper", directions)
        part = Graph(netlist, "scupper_part", directions)
    except (NetlistError, OSError) as error:
        fail(f"{type(error).__name__}: {error}")
    instances = [f"u_part{index}" for index in range(PARTITIONS)]
    for instance in instances:
        if top.cells.get(instance) != "scupper_part":
            fail(f"no partition {instance} in the top netlist")

    failures = []
    rows = []
    for prefix, direction, title in BUSES:
        bits = port_bits(part.module, prefix)
        print(f"bus: tracing {title} ({prefix}_*, {len(bits)} bits) to {PARTITIONS} partitions")
        latencies = {instance: set() for instance in instances}
        spine_ends = set()
        part_ends = set()
        notes = set()
        problems = set()
        logic = {}
        bus_nets = set()
        for bit in bits:
            forward = direction == "out"
            walks = {instance: Levels(top, top.pins[(instance, bit)], forward, forward) for instance in instances}
            station = None
            reached = {instance: set() for instance in instances}
            for depth in range(DEPTH):
                for instance in instances:
                    reached[instance] |= walks[instance].stage(depth)
                common = set.intersection(*reached.values())
                if common:
                    station = sorted(common)[0]
                    break
            for instance in instances:
                for cell in walks[instance].logic:
                    logic.setdefault(("on the spine side", cell), set()).add(bit)
                bus_nets |= walks[instance].wires
                if "no end within the search limit" in walks[instance].ends:
                    problems.add(f"{bit} at {instance}: no end within the search limit")
            if station is None:
                counts = sum(1 for instance in instances if walks[instance].stage(0))
                problems.add(f"{bit}: no spine register common to every partition ({counts} reach a register)")
                continue
            spine_ends.add(station)
            for instance in instances:
                depth = next(index for index in range(DEPTH) if station in walks[instance].stage(index))
                latencies[instance].add(depth + 1)
            inside = Levels(part, part.net(bit), not forward, False)
            part_ends.update(inside.stage(0))
            for cell in inside.logic:
                logic.setdefault(("inside the partition", cell), set()).add(bit)
            for end in inside.ends:
                notes.add(f"{bit}: reaches {end} inside the partition, a feedthrough")
            if not inside.stage(0):
                problems.add(f"{bit}: no register at the partition port")
        for (side, cell), where in sorted(logic.items()):
            named = ", ".join(sorted(where)[:3]) + (f" and {len(where) - 3} more" if len(where) > 3 else "")
            notes.add(f"{cell} {side} on {named}")
        layers = "not routed"
        if arguments.def_file:
            lengths = read_layers(arguments.def_file, {net.replace("\\", "") for net in bus_nets})
            total = sum(lengths.values())
            if total <= 0:
                problems.add(f"no routed wires found in {arguments.def_file}")
            else:
                layers = ", ".join(f"{name} {100 * length / total:.0f}%" for name, length in
                                   sorted(lengths.items(), key=lambda item: -item[1]) if length >= 0.01 * total)
                layers += f" of {total / 1000:.1f} mm"
            print(f"bus: {prefix} wires {layers}")
        rows.append((prefix, direction, title, len(bits), summary(spine_ends), summary(part_ends), latencies, notes | problems, layers))

        # judge the bus
        values = set().union(*latencies.values())
        if not values:
            failures.append(f"{prefix}: no latency measured")
        elif len(values) > 1 or any(len(found) != 1 for found in latencies.values()):
            failures.append(f"{prefix}: latencies differ, {sorted(values)}")
        elif max(values) > LATENCY_MAX:
            failures.append(f"{prefix}: latency {max(values)} cycles, at most {LATENCY_MAX}")
        for problem in sorted(problems):
            failures.append(f"{prefix}: {problem}")
        for instance in instances:
            setup, hold = setup_slacks[(prefix, instance)][0], hold_slacks[(prefix, instance)][1]
            for check, value in (("setup", setup), ("hold", hold)):
                if value == "none":
                    failures.append(f"{prefix} {instance}: no timed {check} path")
                elif float(value) < 0:
                    failures.append(f"{prefix} {instance}: {check} slack {value} ps")
        print(f"bus: {prefix} latency {sorted(values)} cycles, {len(summary(spine_ends))} spine and "
              f"{len(summary(part_ends))} partition register groups")

    # write the table
    with open(arguments.output, "w") as handle:
        handle.write(f"Spine bus plan, timing from {arguments.source}\n\n")
        handle.write(f"{'bus':4} {'direction':18} {'bits':>5}  " + "  ".join(f"{name:>8}" for name in instances) + "\n")
        for prefix, direction, title, count, spine, inside, latencies, notes, layers in rows:
            way = "spine to partition" if direction == "in" else "partition to spine"
            cells = "  ".join(f"{','.join(map(str, sorted(latencies[name]))) or '-':>8}" for name in instances)
            handle.write(f"{prefix:4} {way:18} {count:5}  {cells}   latency, cycles\n")
            cells = "  ".join(f"{setup_slacks[(prefix, name)][0]:>8}" for name in instances)
            handle.write(f"{'':4} {'':18} {'':5}  {cells}   worst setup slack, ps (SS)\n")
            cells = "  ".join(f"{hold_slacks[(prefix, name)][1]:>8}" for name in instances)
            handle.write(f"{'':4} {'':18} {'':5}  {cells}   worst hold slack, ps (FF)\n")
        handle.write("\nStations\n\n")
        for prefix, direction, title, count, spine, inside, latencies, notes, layers in rows:
            handle.write(f"{prefix}_* {title}\n")
            handle.write(f"  wires {layers}\n")
            if not any("feedthrough" in note for note in notes):
                handle.write("  feedthroughs none\n")
            sending, receiving = (spine, inside) if direction == "in" else (inside, spine)
            handle.write(f"  launched by {', '.join(sending) or 'none'}\n")
            handle.write(f"  captured by {', '.join(receiving) or 'none'}\n")
            for note in sorted(notes):
                handle.write(f"  note: {note}\n")
        handle.write("\n" + ("FAIL " + "; ".join(failures) if failures else "PASS") + "\n")
    print(f"bus: wrote {arguments.output}")
    if failures:
        for failure in failures[:20]:
            print(f"bus: {failure}")
        fail(f"{len(failures)} findings")
    print("checks: PASS bus plan")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, KeyError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")

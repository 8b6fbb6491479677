"""Spine bus plan"""

import argparse
import os
import re
import sys
from collections import Counter, namedtuple

from netlist import BUFFER, CLOCK_GATE, INVERTER, REGISTER, Graph, Netlist, NetlistError, read_pin_directions

PARTITIONS = 8
INSTANCES = [f"u_part{index}" for index in range(PARTITIONS)]
LATENCY_PLAN = 1
LATENCY_BOUND = 4
RESET_MIN_CYCLES = 8
DEPTH = 4
LIMIT = 20000
OVER_LAYERS = ("M6", "M7")

Bus = namedtuple("Bus", "prefix direction title")
BUSES = [
    Bus("ri", "in", "ingress rows"),
    Bus("sb", "in", "scale broadcast"),
    Bus("sq", "in", "sequencer commands"),
    Bus("ro", "out", "egress rows"),
    Bus("pn", "out", "pass powers"),
    Bus("fn", "out", "fill powers"),
    Bus("rst_n", "in", "reset"),
]
SCAN = Bus("scan_en", "in", "scan enable")
STREAM_PORTS = {
    "ri": (["in_valid", "in_kind", "in_first", "in_data"], ["in_ready"]),
    "ro": (["out_ready"], ["out_valid", "out_first", "out_data"]),
}

Enable = namedtuple("Enable", "earliest latest slack_max slack_min end_max end_min start_max start_min offset")
Enables = namedtuple("Enables", "count timed setup setup_pin hold hold_pin late_first late_last early_first early_last")
Reach = namedtuple("Reach", "found crossed ports seen cut")
EMPTY = Reach(set(), set(), set(), set(), False)


def fail(message):
    print(f"checks: FAIL bus plan: {message}")
    sys.exit(1)


def kind(graph, cell):
    if REGISTER.match(cell):
        return "register"
    if CLOCK_GATE.match(cell) or cell.startswith("fakeram") or cell in graph.netlist.modules:
        return "stage"
    return "logic"


def asynchronous(graph, cell):
    pins = graph.directions.get(cell, {})
    return "RESETN" in pins or "SETN" in pins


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


def walk(graph, nets, forward):
    """Return what nets reach through combinational cells: registers and blocks, cells crossed, ports and nets."""
    found = set()
    crossed = set()
    ports = set()
    seen = set()
    pending = list(nets)
    while pending and len(seen) < LIMIT:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in (graph.loads if forward else graph.drivers).get(net, []):
            if instance is None:
                ports.add(pin)
                continue
            cell = graph.cells[instance]
            role = kind(graph, cell)
            if role == "register":
                if not forward or pin == "D":
                    found.add(instance)
            elif role == "stage":
                if forward and CLOCK_GATE.match(cell) and pin != "ENA":
                    continue
                found.add(instance)
            else:
                crossed.add(instance)
                pending.extend(pin_nets(graph, instance, "output" if forward else "input"))
    return Reach(found, crossed, ports, seen, bool(pending))


class Levels:
    """Register stages ahead of or behind a net, found on demand."""

    def __init__(self, graph, start, forward):
        self.graph = graph
        self.forward = forward
        self.stages = []
        self.nets = [start]

    def stage(self, depth):
        while len(self.stages) <= depth and self.nets:
            reach = walk(self.graph, self.nets, self.forward)
            self.stages.append(reach)
            registers = [name for name in reach.found if kind(self.graph, self.graph.cells[name]) == "register"]
            if self.forward:
                self.nets = [net for name in registers for net in pin_nets(self.graph, name, "output")]
            else:
                self.nets = [self.graph.pins[(name, "D")] for name in registers if (name, "D") in self.graph.pins]
        return self.stages[depth] if depth < len(self.stages) else EMPTY

    def registers(self, depth):
        return {name for name in self.stage(depth).found if kind(self.graph, self.graph.cells[name]) == "register"}


def pattern(name):
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def groups(names):
    """Return {pattern: [names]} with bit indices and synthesis suffixes taken out."""
    found = {}
    for name in sorted(names):
        found.setdefault(pattern(name), []).append(name)
    return found


def port_bits(module, prefix):
    bits = []
    for port in module.ports:
        if port == prefix or port.startswith(prefix + "_"):
            bits.extend(module.bits(port))
    return bits


def number(value):
    return None if value == "none" else float(value)


def read_timing(path, mode, corner):
    """Return the records of one flat timing session."""
    timing = {"boundary": {}, "port": {}, "register": {}, "enable": {}, "enables": {}, "reference": {}, "clock": {},
              "clocked": None}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != ["timing", mode, corner]:
        fail(f"{path} does not start with 'timing {mode} {corner}'")
    shapes = {"boundary": 13, "port": 5, "register": 4, "enable": 11, "enables": 12, "reference": 4, "clock": 4,
              "clocked": 3}
    try:
        for line in lines[1:]:
            words = line.split()
            if not words or words[0] not in shapes or len(words) != shapes[words[0]]:
                fail(f"unparsed line '{line.strip()}' in {path}")
            record = words[0]
            if record == "boundary":
                bus, instance, bit, leaf, direction = words[1:6]
                values = tuple(number(value) for value in words[6:])
                timing["boundary"].setdefault((bus, instance), []).append((bit, leaf, direction, *values))
            elif record == "port":
                timing["port"][words[1]] = (words[2], number(words[3]), number(words[4]))
            elif record == "register":
                instance = words[1].rsplit("/", 1)[0]
                timing["register"].setdefault(instance, []).append((number(words[2]), number(words[3])))
            elif record == "enable":
                earliest, latest, slack_max, slack_min = (number(value) for value in words[2:6])
                start_max, start_min, offset = (number(value) for value in words[8:11])
                timing["enable"][words[1]] = Enable(earliest, latest, slack_max, slack_min, words[6], words[7],
                                                    start_max, start_min, offset)
            elif record == "enables":
                late_first, late_last, early_first, early_last = (number(value) for value in words[8:12])
                timing["enables"][words[1]] = Enables(int(words[2]), int(words[3]), number(words[4]), words[5],
                                                      number(words[6]), words[7], late_first, late_last,
                                                      early_first, early_last)
            elif record == "clocked":
                timing["clocked"] = (int(words[1]), int(words[2]))
            elif record == "clock":
                timing["clock"][words[1]] = (float(words[2]), float(words[3]))
            else:
                timing["reference"][words[1]] = float(words[2])
    except (TypeError, ValueError):
        fail(f"unparsed number in {path}")
    if timing["clocked"] is None:
        fail(f"no count of clocked registers in {path}")
    return timing


def read_pins(path):
    """Return {(port, leaf): (direction, setup, hold)}: the partition's own times at its budgets, from its clk pin.

    Each line also gives the partition's own slack at the leaf, which the port clock check sums."""
    pins = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if len(words) != 7 or words[2] not in ("input", "output"):
                raise ValueError
            float(words[5]), float(words[6])
            pins[(words[0], words[1])] = (words[2], float(words[3]), float(words[4]))
        except ValueError:
            fail(f"unparsed line '{line.strip()}' in {path}")
    if not pins:
        fail(f"no partition times in {path}")
    return pins


def read_def(path, nets, components, size):
    """Return the units, placed components, pins, partition boxes and routed lengths per net and layer of a DEF."""
    scale = None
    places = {}
    pins = {}
    lengths = {}
    over = {}
    section = None
    statement = []
    boxes = []
    with open(path) as handle:
        for line in handle:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                if section == "COMPONENTS" and size:
                    boxes = [(x, y, x + size[0] * scale, y + size[1] * scale) for x, y in
                             (places[name][:2] for name in INSTANCES if name in places)]
                section = None
                continue
            if section is None:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            if section == "COMPONENTS" and (name in components or name in INSTANCES):
                if "(" in words:
                    index = words.index("(")
                    places[name] = (float(words[index + 1]), float(words[index + 2]), words[index + 4])
            elif section == "PINS" and ("PLACED" in words or "FIXED" in words):
                index = words.index("(", words.index("PLACED" if "PLACED" in words else "FIXED"))
                pins[name] = (float(words[index + 1]), float(words[index + 2]))
            elif section == "NETS" and name in nets:
                route(words, scale, lengths.setdefault(name, {}), over.setdefault(name, {}), boxes)
    if scale is None:
        raise NetlistError(f"no distance units in {path}")
    return scale, places, pins, lengths, over


def route(words, scale, lengths, over, boxes):
    """Add the wire length of one DEF net per layer, and the part that lies over the partition boxes."""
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
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                if layer in OVER_LAYERS:
                    for box in boxes:
                        inside = clip(previous, point, box)
                        if inside:
                            over[layer] = over.get(layer, 0.0) + inside / scale
            previous = point
            index = close + 1
            continue
        if word in ("+", "-", ";"):
            layer = None
        index += 1


def clip(start, end, box):
    """Return the length of an axis-parallel wire inside a box."""
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    width = min(high_x, box[2]) - max(low_x, box[0])
    height = min(high_y, box[3]) - max(low_y, box[1])
    if width < 0 or height < 0:
        return 0.0
    return max(width, height)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def span(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"


def steps(values):
    if not values:
        return "none"
    low, high = min(values), max(values)
    return str(low) if low == high else f"{low} to {high}"


def place(names, places, scale, origin="die"):
    """Describe where a group of components or pins lies, in um."""
    points = [places[name] for name in names if name in places]
    if not points:
        return "not placed"
    xs = [point[0] / scale for point in points]
    ys = [point[1] / scale for point in points]
    if origin == "edge":
        text = f"x {span(xs)}, {span(ys)} from the spine edge"
    else:
        text = f"x {span(xs)}, y {span(ys)}"
    missing = len(names) - len(points)
    return text + (f", {missing} not found" if missing else "")


def cell_summary(graph, instances):
    """Count the cells crossed between the end registers: repeaters, then the logic by type."""
    counts = Counter()
    for instance in instances:
        cell = graph.cells[instance]
        if BUFFER.match(cell):
            counts["buffers"] += 1
        elif INVERTER.match(cell):
            counts["inverters"] += 1
        else:
            counts[re.sub(r"_ASAP7_75t_\w+$", "", cell)] += 1
    parts = [f"{counts.pop(name)} {name}" for name in ("buffers", "inverters") if counts.get(name)]
    logic = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    parts += [f"{count} {name}" for name, count in logic[:4]]
    if len(logic) > 4:
        parts.append(f"{sum(count for _, count in logic[4:])} other gates")
    return ", ".join(parts) or "none"


class Plan:
    """The traced structure and measured figures of one bus."""

    def __init__(self, bus):
        self.bus = bus
        self.bits = []
        self.spine = set()
        self.inside = set()
        self.latency = {instance: set() for instance in INSTANCES}
        self.from_pins = {instance: set() for instance in INSTANCES}
        self.spine_cells = set()
        self.inside_cells = set()
        self.nets = set()
        self.feedthroughs = set()
        self.problems = set()
        self.chain = []
        self.slack = {}
        self.tree = {}
        self.levels = {}
        self.synchronizer = set()
        self.depth = {}
        self.loads = Counter()
        self.inside_loads = Counter()
        self.inside_depth = 0
        self.enable_depth = {}


def trace_bus(top, part, bus):
    plan = Plan(bus)
    plan.bits = port_bits(part.module, bus.prefix)
    forward = bus.direction == "out"
    print(f"bus: tracing {bus.title} ({bus.prefix}, {len(plan.bits)} bits) to {PARTITIONS} partitions")
    stream = bus.prefix in STREAM_PORTS
    after_station = {}
    for bit in plan.bits:
        walks = {instance: Levels(top, top.pins[(instance, bit)], forward) for instance in INSTANCES}
        station = None
        reached = {instance: set() for instance in INSTANCES}
        for depth in range(DEPTH):
            for instance in INSTANCES:
                reached[instance] |= walks[instance].stage(depth).found
            common = set.intersection(*reached.values())
            if common:
                station = sorted(common)[0]
                break
        for instance in INSTANCES:
            first = walks[instance].stage(0)
            plan.spine_cells |= first.crossed
            plan.nets |= first.seen
            if first.cut:
                plan.problems.add(f"{bit} at {instance}: no end within the search limit")
            plan.feedthroughs |= {f"{instance}/{bit} meets {name}" for name in first.found
                                  if name in INSTANCES and name != instance}
        if station is None:
            count = sum(1 for instance in INSTANCES if walks[instance].stage(0).found)
            plan.problems.add(f"{bit}: no spine register common to every partition ({count} reach a register)")
            continue
        plan.spine.add(station)
        for instance in INSTANCES:
            depth = next(index for index in range(DEPTH) if station in walks[instance].stage(index).found)
            plan.latency[instance].add(depth + 1)
        inside = Levels(part, part.net(bit), not forward)
        first = inside.stage(0)
        plan.inside |= first.found
        plan.inside_cells |= first.crossed
        plan.feedthroughs |= {f"{bit} to the partition port {name}" for name in first.ports if name != bit}
        if not first.found:
            plan.problems.add(f"{bit}: no register at the partition port")

        # Follow the data bits of a stream to the top pins.
        if stream and "_data[" in bit:
            for instance in INSTANCES:
                walk_levels = walks[instance]
                for depth in range(1, DEPTH + 1):
                    if any(re.fullmatch(r"(in|out)_data\[\d+\]", port) for port in walk_levels.stage(depth).ports):
                        plan.from_pins[instance].add(depth if forward else depth + 1)
                        break
                else:
                    plan.problems.add(f"{bit} at {instance}: no top data pin within {DEPTH} registers")
            for depth in (1, 2):
                after_station.setdefault(depth, set()).update(walks[INSTANCES[0]].registers(depth))
    if stream:
        plan.chain = [after_station.get(1, set()), after_station.get(2, set())]
    return plan


def trace_reset(top, part):
    plan = Plan(BUSES[-1])
    plan.bits = ["rst_n"]
    print(f"bus: tracing the reset tree to {PARTITIONS} partitions")
    for instance in INSTANCES:
        walk_levels = Levels(top, top.pins[(instance, "rst_n")], False)
        leaves = walk_levels.registers(0)
        plan.spine_cells |= walk_levels.stage(0).crossed
        plan.nets |= walk_levels.stage(0).seen
        if len(leaves) != 1:
            plan.problems.add(f"{instance}: rst_n comes from {len(leaves)} registers, not one")
            continue
        plan.spine |= leaves
        plan.latency[instance].add(1)
        for depth in range(DEPTH + 2):
            registers = walk_levels.registers(depth)
            if any(asynchronous(top, top.cells[name]) for name in registers):
                plan.tree[instance] = depth
                plan.synchronizer |= {name for name in registers if asynchronous(top, top.cells[name])}
                plan.synchronizer |= walk_levels.registers(depth + 1)
                break
            plan.levels.setdefault(depth, set()).update(registers)
        else:
            plan.problems.add(f"{instance}: no synchronizer within {DEPTH + 2} registers of rst_n")
    inside = Levels(part, part.net("rst_n"), True)
    plan.inside = inside.registers(0)
    plan.inside_cells = inside.stage(0).crossed
    if not plan.inside:
        plan.problems.add("rst_n: no register at the partition port")
    return plan


def trace_scan(top, part):
    """Follow scan_en through its buffer tree: depth to each partition pin and the enables it reaches."""
    plan = Plan(SCAN)
    plan.bits = ["scan_en"]
    print("bus: tracing the scan enable tree")
    for graph, start, loads in ((top, top.net("scan_en"), plan.loads), (part, part.net("scan_en"), plan.inside_loads)):
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if graph is top:
                plan.nets.add(net)
            for instance, pin in graph.loads.get(net, []):
                if instance is None:
                    continue
                cell = graph.cells[instance]
                if BUFFER.match(cell) or INVERTER.match(cell):
                    (plan.spine_cells if graph is top else plan.inside_cells).add(instance)
                    pending.append((graph.output_net(instance), depth + 1))
                elif graph is top and instance in INSTANCES and pin == "scan_en":
                    plan.depth[instance] = depth
                elif REGISTER.match(cell) or CLOCK_GATE.match(cell):
                    loads[f"{'scan flop' if REGISTER.match(cell) else 'clock gate'} {pin}"] += 1
                    plan.enable_depth.setdefault(graph is part, set()).add(depth)
                else:
                    loads[f"{re.sub(r'_ASAP7_75t_[A-Z]+$', '', cell)} {pin}"] += 1
                    plan.problems.add(f"scan_en reaches {instance}/{pin}, which is neither a scan flop nor a clock gate")
                if graph is part:
                    plan.inside_depth = max(plan.inside_depth, depth)
    for instance in INSTANCES:
        if instance not in plan.depth:
            plan.problems.add(f"{instance}: scan_en not reached through buffers")
        else:
            plan.latency[instance].add(0)
    return plan


def boundary_slack(plan, timing_setup, timing_hold, pins_setup, pins_hold):
    """Split the flat slack at each partition port into the spine's segment and the partition's, per placement."""
    prefix = plan.bus.prefix
    for instance in INSTANCES:
        figures = {}
        for check, timing, pins in (("setup", timing_setup, pins_setup), ("hold", timing_hold, pins_hold)):
            records = timing["boundary"].get((prefix, instance), [])
            if instance not in timing["clock"]:
                fail(f"no clock arrival at {instance}/clk in the {check} timing")
            edges = timing["clock"][instance]
            seen = {record[0] for record in records}
            missing = [bit for bit in plan.bits if bit not in seen]
            if missing:
                fail(f"{prefix} {instance}: no {check} timing for {len(missing)} pins, first {missing[0]}")
            spine_values = []
            inside_values = []
            for (bit, leaf, direction, slack_max, slack_min, arrival_max, arrival_min, required_max, required_min,
                 credit) in records:
                slack = slack_max if check == "setup" else slack_min
                if direction == "input":
                    time = arrival_max if check == "setup" else arrival_min
                else:
                    time = required_max if check == "setup" else required_min
                if slack is None or time is None or credit is None:
                    plan.problems.add(f"{instance}/{bit}: no {check} path at {leaf}")
                    continue
                key = (bit, leaf[len(instance) + 1:])
                if key not in pins or pins[key][0] != direction:
                    fail(f"no partition {check} time for {direction} {bit} at {key[1]}")
                # The partition's own time at the leaf counts the wire from the port as the flat time does,
                # so the split falls at the port, or after an input's port buffer, whose delay follows the
                # top's wire. Both count from the clock at the partition's clk pin, early where the spine's
                # side is late, so the top's tree falls on the spine's side, less the credit that the timer
                # gives for the clock path that the far register and the clk pin share. An output's flat
                # required time holds that credit already.
                late = (direction == "input") == (check == "setup")
                budget = pins[key][1 if check == "setup" else 2]
                flat = time - edges[0 if late else 1]
                spine = (budget - flat if late else flat - budget) + (credit if direction == "input" else 0.0)
                spine_values.append((spine, bit))
                inside_values.append((slack - spine, bit))
            figures[check] = (min(spine_values, default=None), min(inside_values, default=None))
        plan.slack[instance] = figures


def scan_window(plan, timing_setup, timing_hold):
    """Judge scan_en at every enable against its window, and describe its tree for the spine and each partition."""
    for check, timing in (("setup", timing_setup), ("hold", timing_hold)):
        if "scan_en" not in timing["enable"]:
            fail(f"no scan_en timing in the shift {check} session")
    setup = timing_setup["enable"]["scan_en"]
    hold = timing_hold["enable"]["scan_en"]
    if (setup.earliest, setup.latest) != (hold.earliest, hold.latest):
        fail("the shift sessions time scan_en in different windows")
    if setup.start_max is None or hold.start_min is None:
        fail("no arrival at the scan_en pin")
    rows = []
    for owner in ["spine", *INSTANCES]:
        loads = plan.loads if owner == "spine" else plan.inside_loads
        expected = loads["scan flop SE"] + loads["clock gate SE"]
        records = {}
        for check, timing in (("setup", timing_setup), ("hold", timing_hold)):
            record = timing["enables"].get(owner)
            if record is None:
                fail(f"no scan_en timing of the {owner} enables in the shift {check} session")
            if record.count != expected:
                plan.problems.add(f"{owner}: the shift {check} session times {record.count} enables, "
                                  f"the netlist has {expected}")
            if record.timed != record.count:
                plan.problems.add(f"{owner}: {record.count - record.timed} of {record.count} enables untimed "
                                  f"in the shift {check} session")
            records[check] = record

            # Judge setup and hold at both corners, although the table gives setup at SS and hold at FF.
            corner = "SS" if check == "setup" else "FF"
            if record.setup is not None and record.setup < 0:
                plan.problems.add(f"{owner}: {corner} setup slack {record.setup:.1f} ps at {record.setup_pin}")
            if record.hold is not None and record.hold < 0:
                plan.problems.add(f"{owner}: {corner} hold slack {record.hold:.1f} ps at {record.hold_pin}")
        late = records["setup"]
        early = records["hold"]
        spread = "-"
        if None not in (late.late_first, late.late_last, early.early_first, early.early_last):
            spread = (f"{late.late_first - setup.start_max:.0f} to {late.late_last - setup.start_max:.0f} / "
                      f"{early.early_first - hold.start_min:.0f} to {early.early_last - hold.start_min:.0f}")
        if owner == "spine":
            depth = steps(plan.enable_depth.get(False))
            pin = "-"
        else:
            depth = f"{plan.depth.get(owner, 'none')} + {steps(plan.enable_depth.get(True))}"
            arrivals = {}
            for check, timing, index, start in (("setup", timing_setup, 5, setup.start_max),
                                                ("hold", timing_hold, 6, hold.start_min)):
                values = [record[index] for record in timing["boundary"].get(("scan_en", owner), [])]
                if not values or None in values:
                    fail(f"no {check} arrival at {owner}/scan_en")
                arrivals[check] = (max(values) if check == "setup" else min(values)) - start
            pin = f"{arrivals['setup']:.0f} / {arrivals['hold']:.0f}"
        rows.append([owner.replace("u_part", "p"), str(late.count), depth, pin, spread,
                     figure(late.setup), figure(early.hold)])
    if setup.offset is None or hold.offset is None:
        fail("no offset of the scan_en reference from the spine's mean clock arrival")
    window = f"{setup.earliest / 1000:.1f} to {setup.latest / 1000:.1f} ns"
    offsets = (setup.offset, hold.offset)
    return rows, window, offsets, (setup.slack_max, hold.slack_min), {"setup": setup.end_max, "hold": hold.end_min}


def group_slack(names, timing_setup, timing_hold):
    setup = []
    hold = []
    for name in names:
        if name not in timing_setup["register"] or name not in timing_hold["register"]:
            fail(f"no timing of the register {name}")
        setup += [values[0] for values in timing_setup["register"][name]]
        hold += [values[1] for values in timing_hold["register"][name]]
    return worst(setup), worst(hold)


def port_slack(top, names, timing_setup, timing_hold):
    setup = []
    hold = []
    for port in names:
        for bit in top.module.bits(port):
            if bit not in timing_setup["port"] or bit not in timing_hold["port"]:
                fail(f"no timing of the top pin {bit}")
            setup.append(timing_setup["port"][bit][1])
            hold.append(timing_hold["port"][bit][2])
    return worst(setup), worst(hold)


def relative(offset):
    return f"{abs(offset):.1f} ps {'after' if offset >= 0 else 'before'}"


def figure(value):
    return "untimed" if value is None else f"{value:+.1f}"


def rst_table(header, rows):
    """Return a reStructuredText simple table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{str(cell):{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines + [""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs=2, required=True, metavar=("TOP", "PARTITION"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", required=True, help="flat timing of the functional mode at SS")
    parser.add_argument("--hold", required=True, help="flat timing of the functional mode at FF")
    parser.add_argument("--shift-setup", required=True, help="flat timing of the shift mode at SS")
    parser.add_argument("--shift-hold", required=True, help="flat timing of the shift mode at FF")
    parser.add_argument("--pins-setup", required=True, help="the partition's own times at its budgets at SS")
    parser.add_argument("--pins-hold", required=True, help="the partition's own times at its budgets at FF")
    parser.add_argument("--part-def", required=True, help="routed partition layout")
    parser.add_argument("--def", dest="def_file", help="routed top layout")
    parser.add_argument("--part-lef", required=True, help="the partition's abstract, for its size")
    parser.add_argument("--source", required=True, help="what the timing was run on")
    parser.add_argument("--run", required=True, help="the run that the table comes from")
    parser.add_argument("--output", required=True, help="table for the document")
    arguments = parser.parse_args()
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    inputs = arguments.netlist + arguments.lef + [arguments.part_def, arguments.part_lef]
    inputs += [arguments.def_file] if arguments.def_file else []
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # timing of both modes and corners
    sessions = {}
    for key, path, mode, corner in (("setup", arguments.setup, "func", "slow"), ("hold", arguments.hold, "func", "fast"),
                                    ("shift_setup", arguments.shift_setup, "shift", "slow"),
                                    ("shift_hold", arguments.shift_hold, "shift", "fast")):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        for netlist in arguments.netlist:
            if os.path.getmtime(path) < os.path.getmtime(netlist):
                fail(f"{path} is older than {netlist}, so its timing belongs to another layout")
        sessions[key] = read_timing(path, mode, corner)
        print(f"bus: read {path}")
    pins = {}
    for key, path in (("setup", arguments.pins_setup), ("hold", arguments.pins_hold)):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
        if os.path.getmtime(path) < os.path.getmtime(arguments.netlist[1]):
            fail(f"{path} is older than {arguments.netlist[1]}, so its times belong to another partition layout")
        pins[key] = read_pins(path)
        print(f"bus: read {len(pins[key])} partition {key} times at its budgets from {path}")

    # netlists
    try:
        directions = read_pin_directions(arguments.lef)
        netlist = Netlist(arguments.netlist)
        top = Graph(netlist, "scupper", directions)
        part = Graph(netlist, "scupper_part", directions)
    except (NetlistError, OSError) as error:
        fail(f"{type(error).__name__}: {error}")
    for instance in INSTANCES:
        if top.cells.get(instance) != "scupper_part":
            fail(f"no partition {instance} in the top netlist")

    plans = [trace_bus(top, part, bus) for bus in BUSES[:-1]] + [trace_reset(top, part), trace_scan(top, part)]

    # places and wires
    with open(arguments.part_lef) as handle:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not found:
        fail(f"no SIZE in {arguments.part_lef}")
    size = (float(found.group(1)), float(found.group(2)))
    spine_names = set()
    inside_names = set()
    wanted_nets = set()
    for plan in plans:
        spine_names |= plan.spine | plan.spine_cells | {name for stage in plan.chain for name in stage}
        spine_names |= plan.synchronizer | {name for stage in plan.levels.values() for name in stage}
        inside_names |= plan.inside
        wanted_nets |= plan.nets
    print("bus: reading the partition layout")
    part_scale, part_places, _, _, _ = read_def(arguments.part_def, set(), inside_names, None)
    if arguments.def_file:
        print("bus: reading the top layout")
        top_scale, top_places, top_pins, lengths, over = read_def(arguments.def_file, wanted_nets, spine_names, size)
        missing = [name for name in INSTANCES if name not in top_places]
        if missing:
            fail(f"no placement of {missing[0]} in {arguments.def_file}")
    else:
        top_scale, top_places, top_pins, lengths, over = 1.0, {}, {}, {}, {}

    # segment slack
    failures = []
    for plan in plans[:-1]:
        boundary_slack(plan, sessions["setup"], sessions["hold"], pins["setup"], pins["hold"])
    scan_rows, window, offsets, scan_slack, enable_ends = scan_window(plans[-1], sessions["shift_setup"],
                                                                      sessions["shift_hold"])
    setup_timing = sessions["setup"]
    hold_timing = sessions["hold"]
    shared = []
    for plan in plans:
        prefix = plan.bus.prefix
        if prefix == "ri":
            pins_in, pins_out = STREAM_PORTS[prefix]
            shared += [
                (prefix, "``in_*`` pins to the ingress station", *port_slack(top, pins_in, setup_timing, hold_timing)),
                (prefix, "ingress station to the ``in_ready`` pin", *port_slack(top, pins_out, setup_timing, hold_timing)),
                (prefix, "ingress station to the decoder's ``ri_*`` registers",
                 *group_slack(plan.spine, setup_timing, hold_timing)),
            ]
        if prefix == "ro" and len(plan.chain) == 2:
            pins_in, pins_out = STREAM_PORTS[prefix]
            shared += [
                (prefix, "egress capture registers to the FIFO", *group_slack(plan.chain[0], setup_timing, hold_timing)),
                (prefix, "FIFO to the output registers", *group_slack(plan.chain[1], setup_timing, hold_timing)),
                (prefix, "output registers to the ``out_*`` pins", *port_slack(top, pins_out, setup_timing, hold_timing)),
                (prefix, "``out_ready`` pin to the egress station", *port_slack(top, pins_in, setup_timing, hold_timing)),
            ]
        if prefix == "rst_n":
            tree = sorted({name for stage in plan.levels.values() for name in stage})
            shared += [
                (prefix, "``rst_n`` pin to the synchronizer (recovery, removal)",
                 *port_slack(top, ["rst_n"], setup_timing, hold_timing)),
                (prefix, "synchronizer to the leaf registers", *group_slack(tree, setup_timing, hold_timing)),
            ]
        if prefix == "scan_en":
            shared.append((prefix, f"``scan_en`` pin to every scan flop and clock gate, changed {window} after the edge",
                           *scan_slack))

    # judge
    for plan in plans:
        prefix = plan.bus.prefix
        values = set().union(*plan.latency.values())
        limit = 0 if prefix == "scan_en" else LATENCY_PLAN
        if not values:
            failures.append(f"{prefix}: no latency measured")
        elif len(values) > 1 or any(len(found) != 1 for found in plan.latency.values()):
            failures.append(f"{prefix}: latencies differ, {sorted(values)}")
        elif max(values) > limit:
            failures.append(f"{prefix}: latency {max(values)} cycles, the plan's is {limit}")
        ends = set().union(*plan.from_pins.values())
        if prefix in STREAM_PORTS and (len(ends) != 1 or any(len(found) != 1 for found in plan.from_pins.values())):
            failures.append(f"{prefix}: latencies to the top pins differ, {sorted(ends)}")
        elif ends and max(ends) > LATENCY_BOUND:
            failures.append(f"{prefix}: {max(ends)} cycles between the top pins and a partition, at most {LATENCY_BOUND}")
        if prefix == "rst_n":
            depths = set(plan.tree.values())
            if len(depths) != 1:
                failures.append(f"rst_n: reset depths differ, {sorted(depths)}")
            elif max(depths) + 2 > RESET_MIN_CYCLES:
                failures.append(f"rst_n: {max(depths) + 1} registered stages need more than {RESET_MIN_CYCLES} reset cycles")
        for problem in sorted(plan.problems):
            failures.append(f"{prefix}: {problem}")
        for check in ("setup", "hold"):
            for index, side in enumerate(("spine", "partition")):
                results = {instance: plan.slack[instance][check][index] for instance in INSTANCES if instance in plan.slack}
                untimed = [instance for instance, found in results.items() if found is None]
                late = sorted((found[0], instance, found[1]) for instance, found in results.items()
                              if found is not None and found[0] < 0)
                if untimed:
                    failures.append(f"{prefix} {untimed[0]}: no {check} path on the {side} side")
                if late:
                    value, instance, bit = late[0]
                    failures.append(f"{prefix} {instance}: {check} slack {value:.1f} ps on the {side} side at {bit}, "
                                    f"negative at {len(late)} of {PARTITIONS} placements")
    sessions_named = (("func SS", "setup"), ("func FF", "hold"), ("shift SS", "shift_setup"), ("shift FF", "shift_hold"))
    print("bus: clocked registers, " + ", ".join(f"{label} {sessions[key]['clocked'][0]} of {sessions[key]['clocked'][1]}"
                                              for label, key in sessions_named))
    for label, key in sessions_named:
        clocked, total = sessions[key]["clocked"]
        if clocked != total:
            failures.append(f"{label}: {total - clocked} of {total} registers get no clock edge")
    for label, func, shift in (("SS", "setup", "shift_setup"), ("FF", "hold", "shift_hold")):
        if sessions[func]["clocked"] != sessions[shift]["clocked"]:
            failures.append(f"{label}: the shift mode clocks {sessions[shift]['clocked'][0]} registers, "
                            f"the functional mode {sessions[func]['clocked'][0]}")
    for prefix, segment, setup, hold in shared:
        for check, value in (("setup", setup), ("hold", hold)):
            where = f" at {enable_ends[check]}" if prefix == "scan_en" else ""
            if value is None:
                failures.append(f"{prefix}: {segment.replace('``', '')}: no {check} path")
            elif value < 0:
                failures.append(f"{prefix}: {segment.replace('``', '')}: {check} slack {value:.1f} ps{where}")

    # write the tables
    headers = [name.replace("u_part", "p") for name in INSTANCES]
    latency_rows = []
    for plan in plans:
        cells = [",".join(map(str, sorted(plan.latency[name]))) or "none" for name in INSTANCES]
        ends = set().union(*plan.from_pins.values())
        extra = ""
        if ends:
            extra = f"{','.join(map(str, sorted(ends)))} to the ``{'out' if plan.bus.direction == 'out' else 'in'}_*`` pins"
        elif plan.bus.prefix == "rst_n" and plan.tree:
            extra = f"{','.join(str(depth + 1) for depth in sorted(set(plan.tree.values())))} after the synchronizer"
        latency_rows.append([f"``{plan.bus.prefix}``", *cells, extra or "-"])

    station_rows = []
    for plan in plans:
        if plan.bus.prefix == "scan_en":
            continue
        spine_groups = groups(plan.spine)
        inside_groups = groups(plan.inside)
        spine_text = "; ".join(f"``{name}``, {len(members)} at {place(members, top_places, top_scale)}"
                               for name, members in spine_groups.items()) or "none"
        inside_text = "; ".join(f"``{name}``, {len(members)} at {place(members, part_places, part_scale, 'edge')}"
                                for name, members in inside_groups.items()) or "none"
        sending, receiving = (spine_text, inside_text) if plan.bus.direction == "in" else (inside_text, spine_text)
        station_rows.append([f"``{plan.bus.prefix}``", sending, receiving])
        if plan.bus.prefix not in STREAM_PORTS or len(plan.chain) != 2:
            continue

        # stations between the stream's top pins and the spine's bus registers
        names = STREAM_PORTS[plan.bus.prefix][plan.bus.direction == "out"]
        pins = [bit for port in names for bit in top.module.bits(port)]
        pin_text = f"``{names[-1].split('_')[0]}_*`` pins, {len(pins)} at {place(pins, top_pins, top_scale)}"
        registers = plan.chain[0] | plan.chain[1] if plan.bus.direction == "in" else plan.chain[1]
        chain_text = "; ".join(f"``{name}``, {len(members)} at {place(members, top_places, top_scale)}"
                               for name, members in groups(registers).items())
        if plan.bus.direction == "in":
            station_rows.append([f"``{plan.bus.prefix}`` from the pins", pin_text, chain_text])
        else:
            fifo = "; ".join(f"``{name}``, {len(members)} at {place(members, top_places, top_scale)}"
                             for name, members in groups(plan.chain[0]).items())
            station_rows.append([f"``{plan.bus.prefix}`` to the pins", f"{fifo}; {chain_text}", pin_text])

    wire_rows = []
    for plan in plans:
        total = {}
        above = {}
        for net in plan.nets:
            key = net.replace("\\", "")
            for layer, length in lengths.get(key, {}).items():
                total[layer] = total.get(layer, 0.0) + length
            for layer, length in over.get(key, {}).items():
                above[layer] = above.get(layer, 0.0) + length
        length = sum(total.values())
        if arguments.def_file and length <= 0:
            failures.append(f"{plan.bus.prefix}: no routed wires in {arguments.def_file}")
        layers = ", ".join(f"{name} {100 * value / length:.0f}%" for name, value in
                           sorted(total.items(), key=lambda item: -item[1]) if value >= 0.01 * length) if length else "not routed"
        over_text = ", ".join(f"{name} {above.get(name, 0.0) / 1000:.2f} mm" for name in OVER_LAYERS) if length else "-"
        feed = "; ".join(sorted(plan.feedthroughs)[:3]) or "none"
        wire_rows.append([f"``{plan.bus.prefix}``", f"{length / 1000:.1f} mm" if length else "-", layers, over_text, feed,
                          cell_summary(top, plan.spine_cells), cell_summary(part, plan.inside_cells)])
        print(f"bus: {plan.bus.prefix} wires {layers} of {length / 1000:.1f} mm, over the partitions {over_text}")

    segment_rows = []
    for plan in plans:
        if plan.bus.prefix == "scan_en":
            continue
        inbound = plan.bus.direction == "in"
        names = ("spine register to partition pin", "partition pin to first register") if inbound else \
            ("last register to partition pin", "partition pin to spine register")
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            for side, name in enumerate(names):
                index = side if inbound else 1 - side
                cells = [figure((plan.slack[instance][check][index] or (None,))[0]) if instance in plan.slack
                         else "none" for instance in INSTANCES]
                segment_rows.append([f"``{plan.bus.prefix}``", name, f"{check} {corner}", *cells])

    shared_rows = [[f"``{prefix}``", segment, figure(setup), figure(hold)] for prefix, segment, setup, hold in shared
                   if prefix != "scan_en"]

    scan = plans[-1]
    reset = plans[-2]
    depths = sorted(set(scan.depth.values()))
    tree_rows = [["reset", "synchronizer " + ", ".join(f"``{name}``" for name in groups(reset.synchronizer)),
                  place(reset.synchronizer, top_places, top_scale)]]
    for depth in sorted(reset.levels, reverse=True):
        members = sorted(reset.levels[depth])
        tree_rows.append(["reset", f"{len(members)} " + ", ".join(f"``{name}``" for name in groups(members)),
                          place(members, top_places, top_scale)])
    tree_rows.append(["reset", f"{len(reset.inside)} in each partition, " +
                      ", ".join(f"``{name}``" for name in groups(reset.inside)),
                      place(sorted(reset.inside), part_places, part_scale, "edge")])
    spine_loads = ", ".join(f"{count} {name}" for name, count in sorted(scan.loads.items()))
    inside_loads = ", ".join(f"{count} {name}" for name, count in sorted(scan.inside_loads.items()))
    tree_rows.append(["scan enable", f"{cell_summary(top, scan.spine_cells)} in the spine, "
                      f"{span(depths).replace('.0', '') if depths else 'not'} deep to the partition pins",
                      f"spine loads: {spine_loads}"])
    tree_rows.append(["scan enable", f"{cell_summary(part, scan.inside_cells)} in each partition, "
                      f"at most {scan.inside_depth} deep", f"partition loads: {inside_loads}"])

    verdict = "PASS" if not failures else f"FAIL, {len(failures)} findings"
    text = [
        ".. Generated by the bus plan check. Regenerate it with make instead of editing it.",
        "",
        f"Measured on {arguments.run}, from flat timing of the {arguments.source} (both levels' netlists, "
        "each partition instance with its own parasitics). Setup is timed at SS and hold at FF. "
        f"The bus plan check gives {verdict}.",
        "",
        *([f"* {failure}" for failure in failures[:20]] + [""] if failures else []),
        "Latency",
        "~~~~~~~",
        "",
        "Cycles from the sending register to the capturing register, at each placement.",
        "",
        rst_table(["bus", *headers, "streams and reset"], latency_rows),
        "Stations",
        "~~~~~~~~",
        "",
        "Spine registers are placed in top coordinates. Partition registers are the same in every placement "
        "and are placed in partition coordinates, measured from the spine-facing edge.",
        "",
        list_table(["bus", "launched by", "captured by"], station_rows, [8, 46, 46]),
        "Wires",
        "~~~~~",
        "",
        list_table(["bus", "top wires", "layers", "over the partitions", "feedthroughs", "cells in the spine",
                    "cells in a partition"], wire_rows, [6, 8, 22, 14, 10, 20, 20]),
        "Segments at the partition pins",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        "Worst slack in ps at each placement, split at the partition's port against its port budget. The "
        "spine's segment counts from the partition's clk pin with the credit that the timer gives for the clock "
        "path that the register at the far end and the clk pin share.",
        "",
        rst_table(["bus", "segment", "check", *headers], segment_rows),
        "Segments in the spine",
        "~~~~~~~~~~~~~~~~~~~~~",
        "",
        "Worst slack in ps.",
        "",
        rst_table(["bus", "segment", "setup SS", "hold FF"], shared_rows),
        "Scan enable",
        "~~~~~~~~~~~",
        "",
        f"``scan_en`` is timed from the top pin to every scan flop and clock gate enable, changed {window} after "
        f"the clock edge of a shift cycle. The worst setup slack is {figure(scan_slack[0])} ps at SS "
        f"(``{enable_ends['setup']}``) and the worst hold slack {figure(scan_slack[1])} ps at FF "
        f"(``{enable_ends['hold']}``). The window counts from the reference register of the shift constraints, "
        f"whose clock arrives {relative(offsets[0])} the spine's mean at SS and {relative(offsets[1])} it at FF. "
        "Delays in ps count from the change at the top pin, the latest at SS and "
        "the earliest at FF. Buffers and inverters are counted from the top pin, in the spine and then in the "
        "partition. The partition pins are given for information and have no budget of their own.",
        "",
        rst_table(["enables of", "enables", "buffers", "to the pin", "to the enables", "setup SS", "hold FF"],
                  scan_rows),
        "Reset and scan enable trees",
        "~~~~~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        list_table(["tree", "stage", "placed"], tree_rows, [12, 50, 38]),
    ]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"bus: wrote {arguments.output}")
    for row in segment_rows:
        print("bus: " + " ".join(f"{str(cell).strip('`'):>8}" for cell in row[3:]) + f"  {row[0].strip('`')} {row[1]}, {row[2]}")
    for row in shared_rows:
        print(f"bus: {row[2]:>8} {row[3]:>8}  {row[0].strip('`')} {row[1]}")
    print(f"bus: scan_en window {window}, setup {figure(scan_slack[0])} ps at {enable_ends['setup']}, "
          f"hold {figure(scan_slack[1])} ps at {enable_ends['hold']}, reference {offsets[0]:+.1f} ps at SS "
          f"and {offsets[1]:+.1f} ps at FF from the spine's mean clock arrival")
    for row in scan_rows:
        print("bus: scan_en " + ", ".join(f"{name} {value}" for name, value in
                                          zip(("at", "enables", "buffers", "to the pin", "to the enables", "setup", "hold"), row)))
    if failures:
        for failure in failures:
            print(f"bus: {failure}")
        fail(f"{len(failures)} findings, first {failures[0]}")
    print("checks: PASS bus plan")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, KeyError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")

"""Register activity from a bench run"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "signoff", "checks"))
from netlist import Netlist, NetlistError, read_pin_directions  # noqa: E402

TOKEN = re.compile(r"\(|\)|[^\s()]+")
COUNTS = ("T0", "T1", "TX", "TC")

# Clock gate pins, named alike in the kit's cell and its simulation model.
# The gated clock is taken from the run, because the timer derives it from
# the enable's duty and overstates it where the enable stays high for long.
GATE_PINS = ("ENA", "GCLK")


def fail(message):
    print(f"activity: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def tokens(path):
    with open(path) as saif:
        for line in saif:
            yield from TOKEN.findall(line)


def read_saif(path, scope):
    """Return the run's duration in ps and {name: counts} below the scope."""
    scale = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    signals = {}
    duration = None
    unit = None
    stack = []
    opening = False
    prefix = scope + "."
    for token in tokens(path):
        if token == "(":
            opening = True
            continue
        if token == ")":
            if not stack:
                fail(f"{path}: unbalanced parentheses")
            key, atoms, counts = stack.pop()
            parent = stack[-1] if stack else None
            if key in COUNTS and parent is not None:
                parent[2][key] = int(atoms[0])
            elif key == "DURATION":
                duration = float(atoms[0])
            elif key == "TIMESCALE":
                match = re.fullmatch(r"(\d+)\s*([munpf]?s)", " ".join(atoms))
                if not match or match.group(2) not in scale:
                    fail(f"{path}: unreadable timescale {' '.join(atoms)}")
                unit = int(match.group(1)) * scale[match.group(2)]
            elif parent is not None and parent[0] in ("NET", "PORT"):
                if "T0" not in counts or "T1" not in counts or "TC" not in counts:
                    fail(f"{path}: signal {key} has no T0, T1 or TC")
                path_names = [frame[1][0] for frame in stack if frame[0] == "INSTANCE"]
                name = ".".join(path_names + [key]).replace("\\", "")
                if name.startswith(prefix):
                    signals[name[len(prefix):]] = counts
            continue
        if opening:
            stack.append((token, [], {}))
            opening = False
        elif stack:
            stack[-1][1].append(token.strip('"'))
        else:
            fail(f"{path}: text outside the file's parentheses")
    if stack:
        fail(f"{path}: file ends inside an entry")
    if duration is None or unit is None:
        fail(f"{path}: no DURATION or TIMESCALE")
    if not signals:
        fail(f"{path}: nothing below the scope {scope}")
    return duration * unit, signals


def figures(counts, cycles, inverted=False):
    """Return (toggles per cycle, fraction of known time high)."""
    known = counts["T0"] + counts["T1"]
    duty = counts["T1"] / known if known else 0.5
    if inverted:
        duty = 1.0 - duty
    return counts["TC"] / cycles, duty


def activity_line(name, counts, cycles, inverted=False, port=False):
    """Return the timer's command that sets the activity of a pin or input port."""
    activity, duty = figures(counts, cycles, inverted)
    quoted = "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"
    target = f"-input_ports [get_ports {quoted}]" if port else f"-pins [get_pins {quoted}]"
    return f"set_power_activity {target} -activity {activity:.5g} -duty {duty:.4f}"


def read_registers(path):
    """Return [(source, instance, pin, inverted)] of the kept registers, and the clock gates."""
    kept = []
    gates = set()
    with open(path) as record:
        for number, line in enumerate(record, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 columns, found {len(fields)}")
            source, fate, instance, pin, polarity, detail = fields
            if fate == "kept":
                if polarity not in ("inverted", "same"):
                    fail(f"{path}:{number}: unknown polarity {polarity}")
                kept.append((source, instance, pin, polarity == "inverted"))
            match = re.match(r"behind the clock gate (\S+)$", detail)
            if match:
                gates.add(match.group(1))
    if not kept:
        fail(f"{path}: no kept register")
    return kept, sorted(gates)


def read_netlist(path, top, macro_lefs):
    """Return the input port bits and each macro's output pin bits."""
    try:
        module = Netlist([path]).modules[top]
    except KeyError:
        fail(f"{path}: no module {top}")
    except (NetlistError, OSError) as error:
        fail(f"{path}: {error}")
    inputs = [bit for port in module.ports if module.directions.get(port) == "input" for bit in module.bits(port)]
    if not inputs:
        fail(f"{path}: no input port")
    directions = read_pin_directions(macro_lefs)
    outputs = []
    for instance, (cell, _) in sorted(module.instances.items()):
        if cell in directions:
            outputs += [(instance, pin) for pin, direction in directions[cell].items() if direction == "output"]
    if macro_lefs and not outputs:
        fail(f"{path}: no instance of {', '.join(directions)}")
    return inputs, outputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("saif", help="activity file of the bench run")
    parser.add_argument("registers", help="register record of synthesis")
    parser.add_argument("netlist", help="synthesized netlist, for the input ports and macros")
    parser.add_argument("--top", required=True, help="module of the netlist")
    parser.add_argument("--macro-lef", action="append", default=[], help="macro view, whose outputs take the run's activity")
    parser.add_argument("--scope", required=True, help="the design's instance in the run, e.g. scupper_part_tb.dut")
    parser.add_argument("--period-ns", type=float, required=True, help="clock period that the estimate times")
    parser.add_argument("--clock", action="append", default=[], help="clock port, left to the timer")
    parser.add_argument("--run", default="", help="name of the run, for the file's title")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    # read the run
    duration_ps, signals = read_saif(options.saif, options.scope)
    cycles = duration_ps / (options.period_ns * 1000.0)
    print(f"activity: {len(signals)} signals over {cycles:.0f} cycles of {options.period_ns} ns below {options.scope}")

    # registers at their flop outputs
    kept, gates = read_registers(options.registers)
    lines = []
    missing = []
    for source, instance, pin, inverted in kept:
        # The run names an unpacked array of one element as a plain vector.
        counts = signals.get(source, signals.get(re.sub(r"\[0\](?=\[\d+\]$)", "", source)))
        if counts is None:
            missing.append(source)
            continue
        lines.append(activity_line(f"{instance}/{pin}", counts, cycles, inverted))
    if missing:
        fail(f"{len(missing)} kept registers not in the run, first {missing[0]}")
    print(f"activity: {len(kept)} registers")

    # clock gates
    for gate in gates:
        for pin in GATE_PINS:
            counts = signals.get(f"{gate}.{pin}")
            if counts is None:
                fail(f"clock gate pin {gate}.{pin} not in the run")
            lines.append(activity_line(f"{gate}/{pin}", counts, cycles))
    print(f"activity: {len(gates)} clock gates")

    # macro outputs, which the timer cannot derive
    inputs, outputs = read_netlist(options.netlist, options.top, options.macro_lef)
    for instance, pin in outputs:
        counts = signals.get(f"{instance}.{pin}")
        if counts is None:
            fail(f"macro pin {instance}.{pin} not in the run")
        lines.append(activity_line(f"{instance}/{pin}", counts, cycles))
    print(f"activity: {len(outputs)} macro output pins")

    # input ports
    ports = [port for port in inputs if port not in options.clock]
    for port in ports:
        counts = signals.get(port)
        if counts is None:
            fail(f"input port {port} not in the run")
        lines.append(activity_line(port, counts, cycles, port=True))
    print(f"activity: {len(ports)} input port bits")

    # activity file
    with open(options.output, "w") as output:
        output.write(f"# Activity of {options.scope} in the bench run {options.run}, {cycles:.0f} cycles, "
                     f"written by flow/power_activity.py\n")
        output.write("\n".join(lines) + "\n")
    print(f"activity: wrote {options.output}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))

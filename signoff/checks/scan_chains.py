"""Scan chain trace and shift judgement."""

import argparse
import json
import re
import sys

from netlist import BUFFER, CLOCK_GATE, INVERTER, REGISTER, Graph, Netlist, NetlistError, fail, read_pin_directions

CHAINS = 8
MARGIN = 96


def next_hops(graph, net):
    """Walk buffers and inverters from a net to the scan inputs and ports that it feeds."""
    hops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in graph.loads.get(current, []):
            if instance is None:
                if re.fullmatch(r"scan_out\[\d+\]", pin):
                    hops.append(("port", pin, inversions))
                continue
            cell = graph.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                output = graph.output_net(instance)
                pending.append((output, inversions + bool(INVERTER.match(cell))))
            elif REGISTER.match(cell) and pin == "SI":
                hops.append(("flop", instance, inversions))
            elif cell in graph.netlist.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                hops.append(("block", (instance, pin), inversions))
    return hops


def trace(graph, chain, blocks, visited):
    """Follow one chain from scan_in to scan_out; return its figures."""
    net = graph.net(f"scan_in[{chain}]")
    length = 0
    inversions = 0
    segments = []
    flops = 0
    first = None
    last = None
    while True:
        hops = next_hops(graph, net)
        if len(hops) != 1:
            names = [str(hop[1]) for hop in hops[:4]]
            raise NetlistError(f"chain {chain}: net {net} feeds {len(hops)} scan inputs {names}")
        kind, target, inverted = hops[0]
        inversions += inverted
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends on {target}")
            break
        if kind == "flop":
            if target in visited:
                raise NetlistError(f"chain {chain} passes {target} twice")
            visited.add(target)
            first = first or target
            last = target
            length += 1
            flops += 1
            pins = graph.module.instances[target][1]
            if "QN" in pins:
                inversions += 1
                net = graph.pins[(target, "QN")]
            else:
                net = graph.pins[(target, "Q")]
            continue
        instance, pin = target
        cell = graph.cells[instance]
        if pin != f"scan_in[{chain}]":
            raise NetlistError(f"chain {chain} enters {instance} on {pin}")
        inner = blocks[cell][chain]
        if flops:
            segments.append({"segment": "own", "flops": flops})
            flops = 0
        segments.append({"segment": instance, "flops": inner["length"]})
        length += inner["length"]
        inversions += inner["inversions"]
        net = graph.pins[(instance, f"scan_out[{chain}]")]
    if flops:
        segments.append({"segment": "own", "flops": flops})
    return {"chain": chain, "length": length, "inversions": inversions, "inverted": inversions % 2,
            "first": first, "last": last, "segments": segments}


def check_all_on_chains(graph, name, visited):
    """Stop when a scan flop of the module lies on no chain."""
    scan_flops = [instance for instance, cell in graph.cells.items() if cell.startswith("SDF")]
    others = [instance for instance, cell in graph.cells.items() if REGISTER.match(cell) and not cell.startswith("SDF")]
    missing = [instance for instance in scan_flops if instance not in visited]
    print(f"scan: {name} has {len(scan_flops)} scan flops, {len(missing)} on no chain, "
          f"{len(others)} other registers {others[:4]}")
    if missing:
        raise NetlistError(f"{len(missing)} scan flops of {name} on no chain, first {missing[0]}")


def command_trace(arguments):
    directions = read_pin_directions(arguments.lef)
    netlist = Netlist(arguments.netlist)
    blocks = {}
    gates = set()
    for block in arguments.block:
        print(f"scan: tracing the chains of {block}")
        graph = Graph(netlist, block, directions)
        gates |= {cell for cell in graph.cells.values() if CLOCK_GATE.match(cell)}
        visited = set()
        blocks[block] = [trace(graph, chain, {}, visited) for chain in range(CHAINS)]
        check_all_on_chains(graph, block, visited)
        for figures in blocks[block]:
            print(f"scan: {block} chain {figures['chain']} {figures['length']} flops, output inverted {figures['inverted']}")
    print(f"scan: tracing the chains of {arguments.top}")
    graph = Graph(netlist, arguments.top, directions)
    visited = set()
    chains = [trace(graph, chain, blocks, visited) for chain in range(CHAINS)]
    check_all_on_chains(graph, arguments.top, visited)
    for figures in chains:
        parts = ", ".join(f"{item['segment']} {item['flops']}" for item in figures["segments"])
        print(f"scan: chain {figures['chain']} {figures['length']} flops ({parts}), output inverted {figures['inverted']}")
    gates |= {cell for cell in graph.cells.values() if CLOCK_GATE.match(cell)}
    result = {"top": arguments.top, "chains": chains, "clock_gates": sorted(gates),
              "cycles": max(item["length"] for item in chains) + MARGIN}
    with open(arguments.output, "w") as handle:
        json.dump(result, handle, indent=1)
    with open(arguments.output.replace(".json", ".args"), "w") as handle:
        handle.write(f"+cycles={result['cycles']}\n")


def command_models(arguments):
    with open(arguments.trace) as handle:
        gates = json.load(handle)["clock_gates"]
    directions = read_pin_directions(arguments.lef)
    with open(arguments.output, "w") as handle:
        handle.write("// Clock gate and memory stubs for scan shift\n\n")
        for gate in gates:
            handle.write(f"module {gate} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n\n"
                         "  always @(CLK or ENA or SE)\n    if (!CLK)\n      open = ENA | SE;\n\n"
                         "  assign GCLK = CLK & open;\nendmodule\n\n")
        for memory in arguments.memory:
            pins = directions.get(memory)
            if not pins:
                fail(f"no LEF pins for {memory}")
            buses = {}
            for pin, direction in pins.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
                high = buses.get(name, (direction, None))[1]
                if bit is not None:
                    high = bit if high is None else max(high, bit)
                buses[name] = (direction, high)
            handle.write(f"module {memory} ({', '.join(buses)});\n")
            for name, (direction, high) in buses.items():
                width = f" [{high}:0]" if high is not None else ""
                handle.write(f"  {direction}{width} {name};\n")
            handle.write("endmodule\n\n")
    print(f"scan: wrote {len(gates)} clock gate models and {len(arguments.memory)} memory stubs")


def command_judge(arguments):
    with open(arguments.trace) as handle:
        chains = json.load(handle)["chains"]
    applied = [[] for _ in range(CHAINS)]
    observed = [[] for _ in range(CHAINS)]
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"^shift (\d+) ([01xzXZ]{8}) ([01xzXZ]{8})\s*$", line)
            if not match:
                continue
            cycle = int(match.group(1))
            if cycle != len(applied[0]):
                fail(f"cycle {cycle} out of order in {arguments.log}")
            for chain in range(CHAINS):
                applied[chain].append(match.group(2)[CHAINS - 1 - chain])
                observed[chain].append(match.group(3)[CHAINS - 1 - chain].lower())
    cycles = len(applied[0])
    if cycles == 0:
        fail(f"no shift cycles in {arguments.log}")
    print(f"scan: {cycles} shift cycles read")
    failures = 0
    for figures in chains:
        chain = figures["chain"]
        length = figures["length"]
        flip = {"0": "1", "1": "0"}
        sent = "".join(applied[chain])
        seen = "".join(observed[chain])
        if cycles < length + 32:
            print(f"scan: FAIL chain {chain}: {cycles} cycles cannot fill {length} flops")
            failures += 1
            continue

        # measure the delay from the last 32 outputs
        window = seen[-32:]
        measured = "none"
        for inverted in (0, 1):
            pattern = "".join(flip[bit] for bit in window) if inverted and "x" not in window and "z" not in window else window
            at = sent.rfind(pattern, 0, cycles - 32)
            if at >= 0 and sent.find(pattern, 0, cycles - 32) == at:
                measured = f"{cycles - 32 - at} cycles, inverted {inverted}"

        # every output after the fill against the input one chain length earlier
        expected = "".join(flip[bit] if figures["inverted"] else bit for bit in sent[:cycles - length])
        actual = seen[length:]
        mismatches = sum(1 for want, got in zip(expected, actual) if want != got)
        verdict = "ok" if mismatches == 0 else "FAIL"
        print(f"scan: {verdict} chain {chain}: {length} flops, inverted {figures['inverted']}, "
              f"{mismatches} of {len(actual)} outputs wrong, measured {measured}")
        if mismatches or measured != f"{length} cycles, inverted {figures['inverted']}":
            failures += 1
    if failures:
        fail(f"{failures} of {CHAINS} chains of {arguments.name} do not shift as traced")
    print(f"checks: PASS scan shift of {arguments.name} through {CHAINS} chains")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--netlist", nargs="+", required=True)
    trace_parser.add_argument("--lef", nargs="+", required=True)
    trace_parser.add_argument("--top", required=True)
    trace_parser.add_argument("--block", nargs="*", default=[])
    trace_parser.add_argument("--output", required=True)
    models_parser = commands.add_parser("models")
    models_parser.add_argument("--trace", required=True)
    models_parser.add_argument("--lef", nargs="+", required=True)
    models_parser.add_argument("--memory", nargs="*", default=[])
    models_parser.add_argument("--output", required=True)
    judge_parser = commands.add_parser("judge")
    judge_parser.add_argument("--trace", required=True)
    judge_parser.add_argument("--log", required=True)
    judge_parser.add_argument("--name", required=True)
    arguments = parser.parse_args()
    try:
        {"trace": command_trace, "models": command_models, "judge": command_judge}[arguments.command](arguments)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        fail(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    main()

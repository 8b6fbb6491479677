"""Scan chain order of the ECO's top against its base."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "signoff", "checks"))
from netlist import Graph, Netlist, NetlistError, read_pin_directions  # noqa: E402
from scan_chains import CHAINS, next_hops  # noqa: E402


def chain_orders(netlists, lefs):
    """Return each chain of the top as its list of scan flops and partitions, in shift order."""
    graph = Graph(Netlist(netlists), "scupper", read_pin_directions(lefs))
    orders = []
    for chain in range(CHAINS):
        net = graph.net(f"scan_in[{chain}]")
        names = []
        while True:
            hops = next_hops(graph, net)
            if len(hops) != 1:
                raise NetlistError(f"chain {chain}: net {net} feeds {len(hops)} scan inputs")
            kind, target, _ = hops[0]
            if kind == "port":
                names.append(target)
                break
            if kind == "flop":
                names.append(target)
                pins = graph.module.instances[target][1]
                net = graph.pins[(target, "QN" if "QN" in pins else "Q")]
            else:
                instance, _ = target
                names.append(instance)
                net = graph.pins[(instance, f"scan_out[{chain}]")]
        orders.append(names)
    return orders


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    arguments = parser.parse_args()

    registers = []
    with open(arguments.patch) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "end" and not words[1].startswith("port:"):
                registers.append(words[1].strip("{}").rsplit("/", 1)[0])
    if not registers:
        print(f"chains: FAIL no changed register in {arguments.patch}")
        return 1

    print(f"chains: tracing {arguments.base}")
    base = chain_orders([arguments.base, arguments.block], arguments.lef)
    print(f"chains: tracing {arguments.eco}")
    eco = chain_orders([arguments.eco, arguments.block], arguments.lef)
    differences = 0
    for chain, (before, after) in enumerate(zip(base, eco)):
        if before != after:
            differences += 1
            index = next((i for i, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
            print(f"chains: chain {chain} differs at position {index}: {before[index:index + 1]} against {after[index:index + 1]}")
        else:
            print(f"chains: chain {chain} equal, {len(after)} stops")
    for register in registers:
        places = [(chain, order.index(register)) for chain, order in enumerate(eco) if register in order]
        base_places = [(chain, order.index(register)) for chain, order in enumerate(base) if register in order]
        if not places or places != base_places:
            print(f"chains: FAIL {register} at {places}, in the base at {base_places}")
            return 1
        print(f"chains: {register} keeps chain {places[0][0]} position {places[0][1]}")
    if differences:
        print(f"chains: FAIL {differences} chains differ from the base")
        return 1
    print(f"chains: PASS all {CHAINS} chains equal to the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Hold repair table by class"""

import argparse
import os
import sys

HEADS = {
    "part": ["scan shift", "partition input ports", "memory inputs", "other functional", "shared"],
    "top": ["scan shift", "return buses", "broadcasts", "memory inputs", "top I/O", "other functional", "shared"],
}
SUB_ORDER = [
    "same leaf", "across leaves", "port hops", "top to partition", "partition to partition",
    "partition to top", "through logic", "ri", "sb", "sq", "ro", "pn", "fn", "rst_n", "part_id",
    "partition", "spine", "clock gate enables", "output ports", "other", "mixed",
]
HEADERS = {
    "cells": ["cell", "master", "area_um2", "class", "alternative", "endpoints"],
    "endpoints": ["endpoint", "class", "fast_ps", "slow_ps"],
    "returns": ["partition", "endpoint", "corner", "slack_ps"],
}


class TraceError(Exception):
    pass


def read_table(path, kind):
    """Return the rows of a trace file, checking its header and end line."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TraceError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADERS[kind]:
        raise TraceError(f"{path} does not begin with the {kind} header")
    rows = []
    end = None
    for number, line in enumerate(lines[1:], start=2):
        if end is not None:
            raise TraceError(f"{path}:{number}: line after the end line")
        if line.startswith("# end "):
            end = line
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADERS[kind]):
            raise TraceError(f"{path}:{number}: unparsed line '{line}'")
        rows.append(fields)
    if end is None or end.split()[2] != str(len(rows)):
        raise TraceError(f"{path} lacks its end line or its count, so it may be cut short")
    return rows


def slack(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise TraceError(f"{where}: unparsed slack '{text}'")


def read_cells(path, level):
    cells = []
    for name, master, area, key, alternative, endpoints in read_table(path, "cells"):
        try:
            area = float(area)
        except ValueError:
            raise TraceError(f"{path}: unparsed area '{area}' of {name}")
        for text in (key, alternative):
            if text != "-" and text.split("|")[0] not in HEADS[level]:
                raise TraceError(f"{path}: {name} has the class '{text}', which the {level} table lacks")
        cells.append({
            "name": name, "master": master, "area": area, "key": key,
            "alternative": None if alternative == "-" else alternative,
            "endpoints": [] if endpoints == "-" else endpoints.split(" "),
        })
    return cells


def read_endpoints(path, level):
    endpoints = {}
    for name, key, fast, slow in read_table(path, "endpoints"):
        if key.split("|")[0] not in HEADS[level]:
            raise TraceError(f"{path}: {name} has the class '{key}', which the {level} table lacks")
        endpoints[name] = {"key": key, "fast": slack(fast, path), "slow": slack(slow, path)}
    return endpoints


def read_returns(path):
    returns = {}
    for partition, endpoint, corner, value in read_table(path, "returns"):
        if corner not in ("fast", "slow"):
            raise TraceError(f"{path}: unparsed corner '{corner}'")
        returns.setdefault(partition, {}).setdefault(endpoint, {})[corner] = slack(value, path)
    return returns


def resolve(cells, endpoints):
    """Give each cell that both a port and registers reach the class of its
    endpoint's worst path before repair. Return how many kept the port's."""
    kept = 0
    for cell in cells:
        if cell["alternative"] is None:
            continue
        heads = {cell["key"].split("|")[0], cell["alternative"].split("|")[0]}
        found = [endpoints[name] for name in cell["endpoints"] if name in endpoints]
        found = [entry for entry in found if entry["fast"] is not None and entry["key"].split("|")[0] in heads]
        if not found:
            kept += 1
            continue
        worst = min(found, key=lambda entry: entry["fast"])
        if worst["key"] == cell["alternative"] or (
                worst["key"] != cell["key"] and worst["key"].split("|")[0] == cell["alternative"].split("|")[0]):
            cell["key"] = cell["alternative"]
    return kept


def sub_rank(name):
    if name in SUB_ORDER:
        return (SUB_ORDER.index(name), name)
    if name.startswith("u_part"):
        return (len(SUB_ORDER), name)
    return (len(SUB_ORDER) + 1, name)


def partition_label(name):
    digits = "".join(character for character in name if character.isdigit())
    return f"from {name} (pair {int(digits) // 2})" if digits else f"from {name}"


def stats(values):
    """Return (below 0, worst) of a list of slacks, or dashes for none."""
    values = [value for value in values if value is not None]
    if not values:
        return ("-", "-")
    return (str(sum(1 for value in values if value < 0)), f"{min(values):.1f}")


def row(label, cells, fast, slow):
    return [label, str(len(cells)), f"{sum(cell['area'] for cell in cells):.1f}", *stats(fast), *stats(slow)]


def table(level, cells, endpoints, returns):
    rows = []
    for head in HEADS[level]:
        head_cells = [cell for cell in cells if cell["key"].split("|")[0] == head]
        head_ends = [entry for entry in endpoints.values() if entry["key"].split("|")[0] == head]
        if head == "shared":
            rows.append([head, str(len(head_cells)), f"{sum(cell['area'] for cell in head_cells):.1f}", "-", "-", "-", "-"])
            for combination in sorted({cell["key"].split("|", 1)[1] for cell in head_cells}):
                subset = [cell for cell in head_cells if cell["key"] == f"shared|{combination}"]
                rows.append([f"  {combination}", str(len(subset)), f"{sum(cell['area'] for cell in subset):.1f}", "-", "-", "-", "-"])
            continue
        rows.append(row(head, head_cells, [entry["fast"] for entry in head_ends], [entry["slow"] for entry in head_ends]))

        # first split: the sub-class after the head
        subs = {cell["key"].split("|")[1] for cell in head_cells if "|" in cell["key"]}
        subs |= {entry["key"].split("|")[1] for entry in head_ends if "|" in entry["key"]}
        label = "bus " if head == "return buses" else ""
        for sub in sorted(subs, key=sub_rank):
            subset = [cell for cell in head_cells if cell["key"].split("|")[1:2] == [sub]]
            ends = [entry for entry in head_ends if entry["key"].split("|")[1:2] == [sub]]
            rows.append(row(f"  {label}{sub}", subset, [entry["fast"] for entry in ends], [entry["slow"] for entry in ends]))

        # Return buses split again by partition. Each partition's endpoint
        # figures come from its own paths, so an endpoint counts under every
        # partition whose path to it falls below 0.
        if head == "return buses":
            partitions = {cell["key"].split("|")[2] for cell in head_cells}
            partitions |= set(returns)
            return_names = {name for name, entry in endpoints.items() if entry["key"].startswith("return buses|")}
            for partition in sorted(partitions, key=sub_rank):
                subset = [cell for cell in head_cells if cell["key"].split("|")[2] == partition]
                paths = {name: corners for name, corners in returns.get(partition, {}).items() if name in return_names}
                fast = [corners.get("fast") for corners in paths.values()]
                slow = [corners.get("slow") for corners in paths.values()]
                rows.append(row(f"  {partition_label(partition)}", subset, fast, slow))
    rows.append(row("total", cells, [entry["fast"] for entry in endpoints.values()],
                    [entry["slow"] for entry in endpoints.values()]))
    return rows


def render(rows):
    header = ["class", "cells", "area_um2", "ff_below_0", "ff_worst_ps", "ss_below_0", "ss_worst_ps"]
    widths = [max(len(line[index]) for line in [header] + rows) for index in range(len(header))]
    lines = []
    for line in [header] + rows:
        cells = [line[0].ljust(widths[0])] + [line[index].rjust(widths[index]) for index in range(1, len(line))]
        lines.append("  ".join(cells).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="hold repair table by class")
    parser.add_argument("--level", choices=sorted(HEADS), required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--final", required=True, help="folder of the level's databases")
    parser.add_argument("--trace", required=True, help="folder of the trace files")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    trace = args.trace
    final_cells = read_cells(f"{trace}/cells_6_final.tsv", args.level)
    tree_cells = read_cells(f"{trace}/cells_4_0_tree.tsv", args.level)
    tree_ends = read_endpoints(f"{trace}/endpoints_4_0_tree.tsv", args.level)
    cts_cells = read_cells(f"{trace}/cells_4_1_cts.tsv", args.level)
    cts_ends = read_endpoints(f"{trace}/endpoints_4_1_cts.tsv", args.level)
    tree_returns = cts_returns = {}
    if args.level == "top":
        tree_returns = read_returns(f"{trace}/returns_4_0_tree.tsv")
        cts_returns = read_returns(f"{trace}/returns_4_1_cts.tsv")
    for name, cells in (("6_final", final_cells), ("4_1_cts", cts_cells)):
        if not cells:
            raise TraceError(f"no hold cell in {name}")
    if not tree_ends or not cts_ends:
        raise TraceError("no timed hold endpoint")

    # The tree stage's worst paths settle every cell that both a port and
    # registers reach, in both tables.
    final_kept = resolve(final_cells, tree_ends)
    resolve(cts_cells, tree_ends)
    ambiguous = sum(1 for cell in final_cells if cell["alternative"] is not None)

    lines = [args.title, ""]
    final = os.path.realpath(f"{args.final}/6_final.odb")
    tree = os.path.realpath(f"{args.final}/4_0_tree.odb")
    lines.append(f"Cells and area from {final}.")
    lines.append(f"Slack before repair from {tree}, timed in the functional mode")
    lines.append("with wires estimated from placement, FF at the fast corner and SS at the slow one.")
    lines.append("")
    lines += render(table(args.level, final_cells, tree_ends, tree_returns))
    lines.append("")
    lines.append("After the tree stage's repair: cells in 4_1_cts.odb and slack at 4_1_cts, timed alike.")
    lines.append("")
    lines += render(table(args.level, cts_cells, cts_ends, cts_returns))
    lines.append("")
    lines.append(f"{len(tree_cells)} hold cells were already in 4_0_tree.odb, from the repairs before the tree stage.")
    lines.append(f"{ambiguous} cells are reached by both an input port and registers. Each takes the class of its")
    lines.append(f"endpoint's worst path at FF before repair; {final_kept} had no such endpoint and kept the port's class.")
    if args.level == "top":
        lines.append("Each partition's return bus endpoints are timed on that partition's own paths.")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"trace: wrote {args.output}")


if __name__ == "__main__":
    try:
        main()
    except TraceError as error:
        print(f"trace: FAIL {error}")
        sys.exit(1)

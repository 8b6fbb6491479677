"""Threshold mix, partition utilization, channel widths and the summed IR drop."""

import argparse
import hashlib
import json
import re
import sys

PARTITIONS = 8
SLVT_SHARE_MAX = 0.32
UTILIZATION_START = 0.53
CHANNEL_MAX_UM = 10.0
IR_DROP_TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"checks: FAIL targets: {message}")
    sys.exit(1)


def read_figures(path):
    figures = {"macros": []}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "macro" and len(words) >= 7:
            name = " ".join(words[1:-5]).strip("{}").replace("\\", "")
            figures["macros"].append((name, words[-5], *map(float, words[-4:])))
        elif words[0] == "die" and len(words) == 5:
            figures["die"] = tuple(map(float, words[1:]))
        elif words[0] in ("cells", "slvt") and len(words) == 2:
            figures[words[0]] = int(words[1])
        elif words[0] in ("cell_area", "macro_area") and len(words) == 2:
            figures[words[0]] = float(words[1])
        elif words[0] == "def":
            figures["def"] = words[1]
        else:
            fail(f"unparsed line '{line}' in {path}")
    for key in ("die", "cells", "slvt", "cell_area", "macro_area", "def"):
        if key not in figures:
            fail(f"{path} lacks {key}")
    print(f"checks: read {path} ({figures['def']})")
    return figures


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def read_drops(path, layout):
    """Return the worst static drop per rail in percent, or why there is none."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return f"cannot read {path}: {error}"
    ir = report.get("checks", {}).get("ir")
    if ir is None:
        return f"{path} has no ir check"
    if ir.get("status") not in ("pass", "fail"):
        return f"the ir check in {path} did not run ({ir.get('status')})"

    # The report lists the digest of every input, so it must name this layout's.
    try:
        current = digest(layout)
    except OSError as error:
        return f"cannot read {layout}: {error}"
    if current not in report.get("inputs", {}).values():
        return f"{path} was made from another layout than {layout}"

    # Each rail is an item 'drop/RAIL' whose text starts with the percentage.
    drops = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        number = re.match(r"([0-9.]+) %", item.get("text", ""))
        if match and number:
            drops[match.group(1)] = float(number.group(1))
    for rail in RAILS:
        if rail not in drops:
            return f"{path} has no drop/{rail} item"
    print(f"checks: read {path} ({report.get('name')}, ir {ir.get('status')}, "
          + ", ".join(f"{rail} {drops[rail]:.4f}%" for rail in RAILS) + ")")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-floorplan", required=True)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width-step", type=float, required=True)
    parser.add_argument("--frozen-cell-area", type=float, required=True,
                        help="cell area of the floorplan whose outline was frozen, um2")
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()
    floorplan = read_figures(arguments.part_floorplan)
    part = read_figures(arguments.part)
    top = read_figures(arguments.top)
    failures = 0

    def check(name, passed, detail):
        nonlocal failures
        print(f"checks: {'ok' if passed else 'FAIL'} {name}: {detail}")
        failures += not passed

    # threshold mix per level and over the whole design
    spine_cells = top["cells"]
    spine_slvt = top["slvt"]
    blocks = [macro for macro in top["macros"] if macro[1] == "scupper_part"]
    if len(blocks) != PARTITIONS:
        fail(f"{len(blocks)} partitions in {top['def']}, expected {PARTITIONS}")
    total_cells = spine_cells + PARTITIONS * part["cells"]
    total_slvt = spine_slvt + PARTITIONS * part["slvt"]
    for name, slvt, cells in (("slvt_partition", part["slvt"], part["cells"]),
                              ("slvt_spine", spine_slvt, spine_cells),
                              ("slvt_overall", total_slvt, total_cells)):
        if cells == 0:
            fail(f"{name}: no cells counted")
        share = slvt / cells
        check(name, share <= SLVT_SHARE_MAX,
              f"{slvt} of {cells} cells, {100 * share:.1f}%, at most {100 * SLVT_SHARE_MAX:.0f}%")

    # The width was rounded up to its step at RTL freeze, so that the outline
    # held the cells of the freeze at or below the starting utilization and
    # one step less would not. The outline has been frozen since, so a later
    # netlist must fit it at or below the starting utilization, and the
    # outline must still be the one that the freeze's cells gave.
    x0, y0, x1, y1 = floorplan["die"]
    width, height = x1 - x0, y1 - y0
    free = width * height - floorplan["macro_area"]
    narrower_free = (width - arguments.width_step) * height - floorplan["macro_area"]
    utilization = floorplan["cell_area"] / free
    check("part_utilization", utilization <= UTILIZATION_START,
          f"{100 * utilization:.2f}% of {width:.3f} x {height:.3f} um less {floorplan['macro_area']:.1f} um2 of macros, "
          f"start {100 * UTILIZATION_START:.0f}%")
    frozen = arguments.frozen_cell_area / free
    frozen_narrower = arguments.frozen_cell_area / narrower_free
    check("part_outline", frozen <= UTILIZATION_START < frozen_narrower,
          f"the freeze's {arguments.frozen_cell_area:.1f} um2 of cells fill {100 * frozen:.2f}% of it and "
          f"{100 * frozen_narrower:.2f}% one {arguments.width_step} um step narrower, start {100 * UTILIZATION_START:.0f}%")
    x0, y0, x1, y1 = part["die"]
    final_free = (x1 - x0) * (y1 - y0) - part["macro_area"]
    print(f"checks: note the routed partition fills {100 * part['cell_area'] / final_free:.1f}% of the same area")

    # channels between side-by-side partitions of each row
    rows = {}
    for name, master, left, bottom, right, top_edge in blocks:
        rows.setdefault(bottom, []).append((left, right, name))
    channels = 0
    for bottom, members in sorted(rows.items()):
        members.sort()
        for (left, right, name), (next_left, _, next_name) in zip(members, members[1:]):
            gap = next_left - right
            channels += 1
            check(f"channel {name} to {next_name}", 0 < gap <= CHANNEL_MAX_UM,
                  f"{gap:.3f} um, at most {CHANNEL_MAX_UM:.0f} um")
    if channels != PARTITIONS - len(rows):
        fail(f"{channels} channels in {len(rows)} rows of partitions")

    # The levels' drops add, so their worst drops per rail must fit the 3%
    # together. Each level's own share is a limit of its sign-off run.
    levels = {"partition": read_drops(arguments.part_report, part["def"]),
              "top": read_drops(arguments.top_report, top["def"])}
    unread = [f"{level}: {drops}" for level, drops in levels.items() if isinstance(drops, str)]
    if unread:
        check("ir_total", False, "; ".join(unread))
    else:
        for rail in RAILS:
            total = levels["partition"][rail] + levels["top"][rail]
            check(f"ir_total {rail}", total <= IR_DROP_TOTAL_PCT,
                  f"partition {levels['partition'][rail]:.4f}% + top {levels['top'][rail]:.4f}% = {total:.4f}%, "
                  f"at most {IR_DROP_TOTAL_PCT:.0f}%")

    if failures:
        fail(f"{failures} targets missed")
    print("checks: PASS targets")


if __name__ == "__main__":
    main()

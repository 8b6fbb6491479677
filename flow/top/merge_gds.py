# Hardened block layouts into the top GDS

import sys

import pya


def shape_counts(cell):
    # shapes of one cell alone, by layer
    layout = cell.layout()
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def merge(top_gds, block_gds, block, gds_file):
    layout = pya.Layout()
    layout.read(top_gds)
    print(f"merge: read {top_gds}")
    target = layout.cell(block)
    if target is None:
        print(f"merge: FAIL no cell {block} in {top_gds}")
        return 1
    if not target.is_empty():
        print(f"merge: FAIL {block} already has a layout in {top_gds}")
        return 1

    # The block's cells that the top also holds (standard cells and vias)
    # must be the same, because the top's copy is kept for both.
    source = pya.Layout()
    source.read(block_gds)
    if source.dbu != layout.dbu:
        print(f"merge: FAIL database units {source.dbu} and {layout.dbu} differ")
        return 1
    if source.cell(block) is None:
        print(f"merge: FAIL no cell {block} in {block_gds}")
        return 1
    errors = 0
    shared = 0
    for cell in source.each_cell():
        if cell.name == block:
            continue
        mine = layout.cell(cell.name)
        if mine is None:
            continue
        shared += 1
        if mine.bbox() != cell.bbox() or shape_counts(mine) != shape_counts(cell):
            print(f"merge: FAIL {cell.name} differs between the top and {block_gds}")
            errors += 1
    print(f"merge: {shared} cells shared with {block_gds}, {errors} differ")
    if errors:
        return 1

    # Read the block's layout into its empty cell. As a ghost cell it takes
    # the content, while every cell that exists already is left alone.
    target.ghost_cell = True
    options = pya.LoadLayoutOptions()
    options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(block_gds, options)
    target = layout.cell(block)
    target.ghost_cell = False
    if target.is_empty():
        print(f"merge: FAIL {block} is still empty after reading {block_gds}")
        return 1
    if target.bbox() != source.cell(block).bbox():
        print(f"merge: FAIL {block} spans {target.bbox()}, its layout {source.cell(block).bbox()}")
        return 1
    # Every copy must lie within the top's own wiring and grid, which a copy
    # placed from a missing abstract does not.
    top_cell = layout.top_cell()
    own = pya.Box()
    for index in layout.layer_indexes():
        own += pya.Region(top_cell.shapes(index)).bbox()
    instances = 0
    for instance in top_cell.each_inst():
        if instance.cell.name != block:
            continue
        instances += 1
        if not own.contains(instance.bbox().p1) or not own.contains(instance.bbox().p2):
            print(f"merge: FAIL a copy of {block} at {instance.dbbox()} lies outside the top's layout")
            errors += 1
    if errors:
        return 1
    print(f"merge: {block} filled, {target.bbox()}, {instances} copies within the top's layout")

    # one top cell, and no empty cell but the abstract-only memories
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        print(f"merge: FAIL top cells {tops}")
        return 1
    for cell in layout.each_cell():
        if cell.is_empty() and cell.cell_index() != layout.top_cell().cell_index() \
                and not cell.name.startswith("fakeram"):
            print(f"merge: FAIL {cell.name} has no layout")
            errors += 1
    if errors:
        return 1

    layout.write(gds_file)
    print(f"merge: wrote {gds_file} with {layout.cells()} cells")
    return 0


# The arguments come from KLayout's -rd options.
sys.exit(merge(top_gds, block_gds, block, gds_file))

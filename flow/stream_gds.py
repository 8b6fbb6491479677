# GDS from a routed DEF and the kit's cell layouts

import re
import sys

import pya


def stream(def_file, gds_file, top, tech_file, lef_files, cell_layouts, allow_empty):
    # read the DEF with the platform's layer map and the given LEFs
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = pya.Layout()
    layout.read(def_file, options)
    print(f"stream: read {def_file}")

    # Empty every cell that the LEFs made, and keep the vias, so that the
    # kit's own layouts replace the cell views. Cells stay as instances.
    top_cell = layout.cell(top)
    if top_cell is None:
        print(f"stream: FAIL no cell {top} in {def_file}")
        return 1
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in cell_layouts:
        layout.read(path)
        print(f"stream: merged {path}")

    # copy the top cell's tree alone, which drops unused library cells
    output = pya.Layout()
    output.dbu = layout.dbu
    output.create_cell(top).copy_tree(layout.cell(top))

    # Fail on a placed cell with no layout, except the memories, which the
    # kit ships as abstracts only.
    errors = 0
    allowed = re.compile(allow_empty) if allow_empty else None
    for cell in output.each_cell():
        if cell.name != top and cell.is_empty():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} left empty, an abstract-only macro")
            else:
                print(f"stream: FAIL {cell.name} has no layout")
                errors += 1
    for cell in output.top_cells():
        if cell.name != top:
            print(f"stream: FAIL stray top cell {cell.name}")
            errors += 1

    output.write(gds_file)
    print(f"stream: wrote {gds_file} with {output.cells()} cells, {errors} errors")
    return 1 if errors else 0


# The arguments come from KLayout's -rd options.
status = stream(def_file, gds_file, top, tech_file, lef_files.split(), cell_layouts.split(), allow_empty)
sys.exit(status)

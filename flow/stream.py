# fec_slice GDS stream-out

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cell layouts merged in.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
    parser.add_argument("--black-box", default="", help="cells that have no layout, as a regular expression")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    # The LEF paths are made absolute, because KLayout reads relative ones
    # from the DEF's folder and silently drops the vias it cannot find.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"stream: reading {args.def_file}")
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"stream: the DEF holds no cell {args.top}")

    # Replace the cell abstracts with their layouts
    # Via cells made from the LEF stay, everything else is read from GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"stream: merging {path}")
        layout.read(path)

    # Keep only the design's own tree
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # Check for cells without a layout
    black_box = re.compile(args.black_box) if args.black_box else None
    errors = 0
    for cell in result.each_cell():
        if cell.cell_index() == result_top.cell_index() or not cell.is_empty():
            continue
        if black_box and black_box.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout and stays a black box")
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"stream: ERROR {cell.name} is not placed under {args.top}")
            errors += 1
    if errors:
        sys.exit(f"stream: {errors} errors, no GDS written")

    # Write the GDS
    result.write(args.out)
    print(f"stream: wrote {args.out} with {result.cells()} cells")


if __name__ == "__main__":
    main()

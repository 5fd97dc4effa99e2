import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layers", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the standard cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # wires, vias and pins from the DEF, cells as empty placeholders to be filled from their GDS
    technology = db.Technology()
    technology.load(arguments.layers)
    options = technology.load_layout_options
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"FAIL: {arguments.def_file} has no cell {arguments.top}")

    for cells in arguments.cells:
        layout.read(cells)

    # every placed master needs a layout, except the memories, which stay black boxes
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_ghost_cell() or layout.cell(name).is_empty())
    missing = [name for name in empty if name not in arguments.black_box]
    if missing:
        sys.exit(f"FAIL: no layout for {len(missing)} masters, first {missing[0]}")

    # only the design's own tree goes out
    keep = set(top.called_cells()) | {top.cell_index()}
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() not in keep])
    layout.write(arguments.out)
    print(f"wrote {arguments.out}: {len(keep)} cells, black boxes {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's standard-cell layouts, cells kept as instances."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology, for its layer map and LEF/DEF options")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # absolute paths, because the technology's own LEF paths count from the DEF's folder and a miss
    # there loses every via with a warning only
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # standard cells come from the kit's GDS; the LEF's abstract of each is cleared first
    library_cells = set()
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        library_cells.update(cell.name for cell in library.each_cell())
    replaced = []
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in library_cells:
            cell.clear()
            replaced.append(cell.name)

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)

    # cells of the libraries that the design does not place
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()

    empty = [cell.name for cell in layout.each_cell() if cell.name in replaced and cell.is_empty()]
    if empty:
        print(f"stream: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}", file=sys.stderr)
        return 1

    masters = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    black_boxes = sorted(name for name in masters if name not in library_cells and not name.startswith("VIA"))
    print(f"stream: {len(replaced)} cells from the kit's GDS; kept from LEF: {' '.join(black_boxes)}")
    print(f"stream: top {top.name}, {top.child_instances()} instances, dbu {layout.dbu} um")
    # the library and structure dates would otherwise make every build's stream differ
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.output, save)
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Streams a routed DEF to GDS with the kit's cell layouts merged in."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[])
    args = parser.parse_args()

    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    # absolute paths, since the technology's own LEF path counts from the DEF's folder
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # cell layouts
    for path in args.cells:
        layout.read(path)

    # drop library cells the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # The kit ships the memories without a layout, so their cells may stay empty; any other
    # empty cell is an error.
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
                empty.append(cell.name)
    if empty:
        sys.exit("stream: no layout for %s" % ", ".join(sorted(empty)))

    layout.write(args.gds_file)
    print("stream: %s, top %s, %d cells, %d of them without layout by intent"
          % (args.gds_file, top.name, len(used),
             sum(1 for name in used if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty))))


if __name__ == "__main__":
    main()

"""Stream a routed DEF to GDS, with the cells' and blocks' own layouts merged in.

usage: gds_merge.py LYT DEF OUT.gds --lef FILE... --gds FILE... [--empty PATTERN...]
"""

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyt")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", nargs="*", default=[],
                        help="cells that may stay without a layout (the kit's memories)")
    args = parser.parse_args()

    for path in [args.lyt, args.def_file] + args.lef + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds_merge: missing {path}")

    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    # The DEF's folder also holds the block's own abstract, which must not be read.
    config.read_lef_with_def = False
    # Cells come in empty and get their contents from the GDS files below, so
    # no LEF abstract can stand in for a missing layout unnoticed.
    config.macro_resolution_mode = 1
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    if top is None:
        sys.exit("gds_merge: the DEF gave no single top cell")
    wanted = {layout.cell(index).name for index in top.called_cells()}

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in args.gds:
        layout.read(path, merge)

    # The kit's memories have no layout. Their cells stay empty, as in the
    # stock flow, rather than holding the pin shapes of their LEF abstracts.
    missing = []
    for name in sorted(wanted):
        cell = layout.cell(name)
        if any(fnmatch.fnmatch(name, pattern) for pattern in args.empty):
            cell.clear()
        elif cell.is_empty():
            missing.append(name)
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Only the top and what it calls go out, not every cell of the libraries.
    top = layout.cell(top.name)
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [cell.cell_index() for cell in layout.each_cell()]:
        if index not in keep and layout.is_valid_cell_index(index):
            layout.delete_cell(index)
    layout.write(args.out)
    print(f"gds_merge: {args.out}, top {top.name}, {len(wanted)} cells")


if __name__ == "__main__":
    main()

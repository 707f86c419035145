"""Stream a routed block to GDS with its cells' and macros' layouts.

Usage: python gds.py LYT DEF OUT.gds --lef LEF... --gds GDS... [--black-box PATTERN...]
"""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyt")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology's own LEF list counts from the DEF's folder, so it is
    # replaced by full paths
    config.lef_files = args.lef
    config.read_lef_with_def = False
    # Cells and macros come from their own layouts, by the LEF's FOREIGN name
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # A cell that stayed empty has no layout of its own; the SRAMs have none
    # in the kit and stay black boxes
    empty = [cell.name for cell in layout.each_cell()
             if cell.cell_index() != top.cell_index() and cell.is_empty()
             and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box)]
    if empty:
        print(f"gds: {len(empty)} cells have no layout, such as {empty[:5]}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"gds: wrote {args.out}, top cell {top.name}, {layout.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())

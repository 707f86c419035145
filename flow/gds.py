"""Stream a routed DEF to GDS, with the standard cells' layouts merged in."""

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology of the platform (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS libraries of the cells")
    parser.add_argument("--black-box", nargs="*", default=[], help="cells left empty, as glob patterns")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # Paths in the .lyt count from the DEF's folder, so the LEFs are given whole.
    lefdef.lef_files = args.lef
    # Cells come in as empty shells that the GDS libraries fill.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    library = db.Layout()
    for path in args.cells:
        library.read(path)

    merged = 0
    empty = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_ghost_cell():
            continue
        source = library.cell(cell.name)
        if source is None:
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
                cell.ghost_cell = False
            else:
                empty.append(cell.name)
            continue
        cell.copy_tree(source)
        cell.ghost_cell = False
        merged += 1

    if empty:
        print(f"gds: no layout for {len(empty)} cells, such as {', '.join(sorted(empty)[:5])}", file=sys.stderr)
        return 1

    layout.write(args.gds_file)
    print(f"gds: {top.name} with {merged} cell layouts merged, written to {args.gds_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

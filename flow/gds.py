import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS, cells kept as instances.")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts")
    parser.add_argument("--empty", action="append", default=[],
                        help="pattern of cells that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    parser.add_argument("def_file")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole, since the technology file's count from the DEF's folder.
    config.lef_files = args.lef
    config.paths_relative_to_cwd = True
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    config.produce_regions = False
    config.produce_placement_blockages = False
    via_prefix = config.via_cellname_prefix
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELLS
    # Every placed master must come from a cell layout, unless it is allowed to stay empty.
    library = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        library.update(cell.name for cell in cells.each_cell())
    missing = []
    emptied = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in library or cell.name.startswith(via_prefix):
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    layout.write(args.out)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} masters,"
          f" left empty: {', '.join(sorted(emptied)) or 'none'}")


if __name__ == "__main__":
    main()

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
    parser.add_argument("--block", action="append", default=[], metavar="CELL=GDS",
                        help="layout of a hardened block, merged in place of its abstract")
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

    library = set()
    for path in args.gds:
        cells = db.Layout()
        cells.read(path)
        library.update(cell.name for cell in cells.each_cell())

    # HARDENED BLOCKS
    merged = []
    for entry in args.block:
        name, _, path = entry.partition("=")
        target = layout.cell(name)
        if target is None or not path:
            sys.exit(f"gds: --block {entry}: no placed cell {name} or no layout given")
        source = db.Layout()
        source.read(path)
        block = source.cell(name)
        if block is None:
            sys.exit(f"gds: {path} has no cell {name}")
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit(f"gds: {path} has a database unit of {source.dbu}, the layout {layout.dbu}")
        target.clear()
        merge(layout, target, source, block, library, args.empty)
        merged.append(name)

    # CELLS
    # Every placed master must come from a cell layout, unless it is allowed to stay empty.
    missing = []
    emptied = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name in library or cell.name in merged or cell.name.startswith(via_prefix):
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            cell.clear()
            emptied.append(cell.name)
        else:
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

    # Without timestamps the same layout streams to the same bytes, so that a rebuild leaves the
    # file that sign-off has already judged as it is.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} masters,"
          f" merged: {', '.join(merged) or 'none'}, left empty: {', '.join(sorted(emptied)) or 'none'}")


def merge(layout, target, source, block, library, empty):
    """Copies a block's layout into the target cell. Library cells and cells left empty are
    shared with the layout by name; the block's other cells are copied, and renamed where the
    layout already has one of that name."""
    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    copies = {}

    def cell_for(index):
        if index in copies:
            return copies[index]
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        shared = cell.name in library or any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty)
        if existing is not None and shared:
            copies[index] = existing.cell_index()
            return copies[index]
        name = cell.name if existing is None else f"{block.name}_{cell.name}"
        copy = layout.create_cell(name)
        copies[index] = copy.cell_index()
        fill(copy, cell)
        return copies[index]

    def fill(copy, cell):
        for index, layer in layers.items():
            copy.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = cell_for(instance.cell_index)
            copy.insert(array)

    fill(target, block)


if __name__ == "__main__":
    main()

import argparse
import fnmatch
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", nargs="*", default=[], help="masters that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology's own LEF paths count from the DEF's folder, so every LEF is named in full here
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 2
    # regions and placement blockages would come out on layers of their own, which no rule knows
    config.produce_regions = False
    config.produce_placement_blockages = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # a master without a layout stops the merge, unless it is listed as one that has none
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.empty):
            cell.clear_shapes()
            cell.clear_insts()
        elif cell.is_empty() or cell.is_ghost_cell():
            missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters, such as {', '.join(sorted(missing)[:5])}")

    layout.write(args.out)
    print(f"gds: {args.out} with {len(top.called_cells())} cells under {args.top}")


if __name__ == "__main__":
    main()

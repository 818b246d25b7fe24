"""Compare the base layers of two GDS files of one block and fail on any difference.

The base layers are every layer below M1: they make the cells, and a metal-only change must leave them
exactly as they are. The report names each layer with the area of its difference.
"""

import argparse
import sys

import klayout.db as db

# ASAP7 layers below M1, and the cell boundary
BASE_LAYERS = {
    1: "well",
    2: "fin",
    7: "gate",
    8: "dummy gate",
    10: "gate cut",
    11: "active",
    12: "n select",
    13: "p select",
    16: "LIG",
    17: "LISD",
    18: "V0",
    88: "SDT",
    97: "SLVT",
    98: "LVT",
    99: "SRAM DRC",
    100: "boundary",
    110: "SRAM VT",
}


def flat_region(layout, top, layer_index):
    region = db.Region(top.begin_shapes_rec(layer_index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.base, arguments.revised):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cells() is None or len(layout.top_cells()) != 1:
            sys.exit(f"base layer xor: {path} has no single top cell")
        layouts.append(layout)
    base, revised = layouts
    base_top = base.top_cells()[0]
    revised_top = revised.top_cells()[0]

    # every datatype of each base layer that either file holds
    pairs = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in BASE_LAYERS:
                pairs.add((info.layer, info.datatype))
    if not pairs:
        sys.exit("base layer xor: neither file holds a base layer")

    lines = [f"base {arguments.base}", f"revised {arguments.revised}"]
    differing = 0
    for layer, datatype in sorted(pairs):
        regions = []
        for layout, top in ((base, base_top), (revised, revised_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else flat_region(layout, top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        shapes = regions[0].count()
        verdict = "identical" if difference.is_empty() else "DIFFERENT"
        if not difference.is_empty():
            differing += 1
        lines.append(f"{layer}/{datatype} {BASE_LAYERS[layer]}: {shapes} shapes, xor area {area:.6f} um2, {verdict}")

    if differing:
        summary = f"FAIL {differing} of {len(pairs)} base layers differ"
    else:
        summary = f"PASS {len(pairs)} base layers identical"
    lines.append(summary)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"base layer xor: {summary} ({arguments.report})")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())

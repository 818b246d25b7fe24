"""Compare the base layers of two GDS files of one block and fail on any difference.

The base layers are every layer below M1: they make the cells, and a metal-only change must leave them
exactly as they are. The report names each layer with the area of its difference.

M1 is reported but not judged. It is the first metal mask, which a metal-only change may redraw: the
ECO's routes start on M2 and reach the spare cells' pins through V1, but the router may add M1 shapes
for pin access. Revision A1 on full-8 left M1 identical and changed V1 and the layers above it.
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
REPORTED_LAYERS = {19: "M1"}


# both layouts share one store, so the XOR is taken cell by cell where their hierarchies agree
def layer_region(store, top, layer_index):
    return db.Region(top.begin_shapes_rec(layer_index), store)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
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
    reported = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in BASE_LAYERS:
                pairs.add((info.layer, info.datatype))
            elif info.layer in REPORTED_LAYERS:
                reported.add((info.layer, info.datatype))
    if not pairs:
        sys.exit("base layer xor: neither file holds a base layer")
    if base.dbu != revised.dbu:
        sys.exit(f"base layer xor: database units differ ({base.dbu} and {revised.dbu})")

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    lines = [f"base {arguments.base}", f"revised {arguments.revised}"]
    differing = 0
    for layer, datatype in sorted(pairs) + sorted(reported):
        regions = []
        for layout, top in ((base, base_top), (revised, revised_top)):
            index = layout.find_layer(layer, datatype)
            regions.append(db.Region() if index is None else layer_region(store, top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        shapes = regions[0].count()
        verdict = "identical" if difference.is_empty() else "DIFFERENT"
        if layer in REPORTED_LAYERS:
            name = f"{REPORTED_LAYERS[layer]} (not judged)"
        else:
            name = BASE_LAYERS[layer]
            if not difference.is_empty():
                differing += 1
        lines.append(f"{layer}/{datatype} {name}: {shapes} shapes, xor area {area:.6f} um2, {verdict}")

    if differing:
        summary = f"FAIL {differing} of {len(pairs)} base layers differ"
    else:
        summary = f"PASS {len(pairs)} base layers identical"
    lines.append(summary)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{summary} ({arguments.report})")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())

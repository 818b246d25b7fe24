"""Move one cell of a block's GDS, for the base-layer comparison to catch.

usage: move_cell.py GDS OUT (OUT may be GDS itself)
deliberate test bug: the first NAND2x1 placed in the top cell moves by one gate pitch (54 nm) along its
row.
"""

import sys

import klayout.db as db

PITCH_UM = 0.054


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    moved = None
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.startswith("NAND2x1"):
            moved = instance
            break
    if moved is None:
        sys.exit(f"move_cell: {source} places no NAND2x1")
    place = moved.dcplx_trans.disp
    moved.transform(db.Trans(db.Vector(round(PITCH_UM / layout.dbu), 0)))
    layout.write(target)
    print(f"move_cell: {layout.cell(moved.cell_index).name} at ({place.x:.3f}, {place.y:.3f}) moved {PITCH_UM} um in x")


if __name__ == "__main__":
    main()

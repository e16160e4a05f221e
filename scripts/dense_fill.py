"""Add metal fill closer to the wires than the kit's fill goes, on the layers whose local density falls short."""
import sys

import klayout.db as db

in_path, out_path = sys.argv[1:3]

# Layer, square, pitch and space to other metal, in um, with the fill on datatype 22. The kit's fill keeps 1.5 to 2 um from
# the wires and leaves the densest routing under 25% in some 800 um windows, so these keep the least spacing
# that the rules allow between fill and metal, 0.42 um.
layers = [(8, 1.0, 1.42, 0.42), (30, 1.0, 1.42, 0.42)]
kept_out = [(25, 0)]

chip = db.Layout()
chip.read(in_path)
top = chip.top_cell()
dbu = chip.dbu

def region(layer, datatype):
    index = chip.find_layer(layer, datatype)
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))

# Fill lies inside the core ring, off the macros and pads
die = top.bbox()
margin = int(400 / dbu)
area = db.Region(die.enlarged(-margin, -margin))
blocks = db.Region()
for instance in top.each_inst():
    cell = chip.cell(instance.cell_index)
    if cell.name.startswith("RM_IHPSG13") or cell.name.startswith("sg13g2_IOPad") or cell.name.startswith("bondpad"):
        blocks.insert(instance.bbox())
area -= blocks
for layer, datatype in kept_out:
    area -= region(layer, datatype)

for layer, square, pitch, space in layers:
    metal = region(layer, 0) + region(layer, 2) + region(layer, 22) + region(layer, 23)
    free = area - metal.sized(int(space / dbu))
    # Only whole squares fit: shrink the free area by half a square before placing centres on the grid
    centres = free.sized(-int(square / 2 / dbu))
    fill_cell = chip.create_cell(f"dense_fill_{layer}")
    target = fill_cell.shapes(chip.layer(layer, 22))
    step = int(pitch / dbu)
    half = int(square / 2 / dbu)
    count = 0
    for polygon in centres.merged().each():
        box = polygon.bbox()
        x0 = (box.left // step + 1) * step
        y0 = (box.bottom // step + 1) * step
        for x in range(x0, box.right + 1, step):
            for y in range(y0, box.top + 1, step):
                if polygon.inside(db.Point(x, y)):
                    target.insert(db.Box(x - half, y - half, x + half, y + half))
                    count += 1
    top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
    print(f"{layer}/22: {count} squares of {square} um")

chip.write(out_path)

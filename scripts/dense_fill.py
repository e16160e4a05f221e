"""Add metal fill closer to the wires than the kit's fill goes, on the layers whose local density falls short."""
import sys

import klayout.db as db

in_path, out_path = sys.argv[1:3]

# Metal1 to Metal5, with the fill on datatype 22. The kit's fill keeps 1.5 to 2 um from the wires and leaves
# Metal3 under 25% over the densest routing, and Metal4 and Metal5 under it over the lanes once the scan wiring
# shrank, in some 800 um windows, so this fill goes as close as its rules allow.
layers = [8, 10, 30, 50, 67]
kept_out = [(25, 0)]

chip = db.Layout()
chip.read(in_path)
top = chip.top_cell()
dbu = chip.dbu

# Fill rules
# Width at least 1.0 um (MxFil.a1) and at most 5.0 um (MxFil.a2), 0.42 um to other fill (MxFil.b) and to
# metal (MxFil.c), every edge on the 5 nm grid.
width = round(1.0 / dbu)
longest = round(5.0 / dbu)
half_space = round(0.21 / dbu)
grid = round(0.005 / dbu)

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

# Fill boxes
# The free area is taken at half the fill space from the metal and cut into boxes. Each box then shrinks by
# that half on every side, so the fill keeps the whole space from the metal and from the other boxes, and a
# box fills a narrow channel to its full width. The area is cut twice, first on vertical lines and then, for
# what is left, on horizontal ones.
tile_limit = longest + 2 * half_space
reach = (width + 2 * half_space) // 2
for layer in layers:
    metal = region(layer, 0) + region(layer, 2) + region(layer, 22) + region(layer, 23)
    free = area - metal.sized(half_space)
    fill = db.Region()
    for mode in (db.Polygon.TD_vtrapezoids, db.Polygon.TD_htrapezoids):
        # Drop the parts too narrow for the least fill width
        opened = (free - fill.sized(half_space)).sized(-reach).sized(reach)
        for piece in opened.decompose_trapezoids_to_region(mode).each():
            if not piece.is_box():
                continue

            # Equal tiles no larger than the widest fill
            box = piece.bbox()
            columns = -(-box.width() // tile_limit)
            rows = -(-box.height() // tile_limit)
            for column in range(columns):
                for row in range(rows):
                    left = box.left + box.width() * column // columns + half_space
                    right = box.left + box.width() * (column + 1) // columns - half_space
                    bottom = box.bottom + box.height() * row // rows + half_space
                    top_edge = box.bottom + box.height() * (row + 1) // rows - half_space
                    tile = db.Box(-(-left // grid) * grid, -(-bottom // grid) * grid,
                                  right // grid * grid, top_edge // grid * grid)
                    if tile.width() >= width and tile.height() >= width:
                        fill.insert(tile)

    fill_cell = chip.create_cell(f"dense_fill_{layer}")
    fill_cell.shapes(chip.layer(layer, 22)).insert(fill)
    top.insert(db.CellInstArray(fill_cell.cell_index(), db.Trans()))
    print(f"{layer}/22: {fill.count()} boxes, {fill.area() * dbu * dbu:.0f} um2")

chip.write(out_path)

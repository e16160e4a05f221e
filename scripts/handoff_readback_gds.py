"""Read the hand-off GDS back with KLayout and print what it holds, for scripts/handoff_readback.py."""
import sys

import klayout.db as db

gds_path, bondpad = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_path)

tops = layout.top_cells()
print("GDS top_cells", " ".join(cell.name for cell in tops))
top = tops[0]
box = top.dbbox()
print(f"GDS box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print("GDS cells", layout.cells())

# Bond pads, seal ring and fill, counted under the top cell
placed = {}
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    placed[name] = placed.get(name, 0) + instance.size()
print("GDS bondpads", placed.get(bondpad, 0))
print("GDS sealring", sum(count for name, count in placed.items() if name.startswith("sealring")))

# Fill on Metal1 to Metal5 and both top metals, datatype 22
for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5"), (126, "TopMetal1"), (134, "TopMetal2")]:
    index = layout.find_layer(number, 22)
    shapes = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
    print(f"GDS fill {name} {shapes}")

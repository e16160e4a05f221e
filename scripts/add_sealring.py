"""Place the seal ring inside the chip's top cell, so that the GDS keeps one top cell."""
import sys

import klayout.db as db

chip_path, ring_path, out_path = sys.argv[1:4]

chip = db.Layout()
chip.read(chip_path)
top = chip.top_cell()

ring = db.Layout()
ring.read(ring_path)
ring_top = ring.top_cell()
if abs(ring.dbu - chip.dbu) > 1e-12:
    sys.exit(f"seal ring database unit {ring.dbu} differs from the chip's {chip.dbu}")
if ring_top.bbox() != top.bbox():
    print(f"note: seal ring box {ring_top.dbbox()} against chip box {top.dbbox()}")

target = chip.create_cell("sealring")
target.copy_tree(ring_top)
top.insert(db.CellInstArray(target.cell_index(), db.Trans()))

chip.write(out_path)
print(f"{top.name}: seal ring {target.dbbox()} in die {top.dbbox()}")

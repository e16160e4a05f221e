"""Add the Activ and GatPoly fill of one filled GDS to another that holds the metal fill."""
import sys

import klayout.db as db

base_path, fill_path, out_path = sys.argv[1:4]
fill_layers = [(1, 22), (5, 22)]

base = db.Layout()
base.read(base_path)
top = base.top_cell()

fill = db.Layout()
fill.read(fill_path)
fill_top = fill.top_cell()
if abs(fill.dbu - base.dbu) > 1e-12:
    sys.exit(f"fill database unit {fill.dbu} differs from the base's {base.dbu}")

target = base.create_cell("front_end_fill")
for layer, datatype in fill_layers:
    source = fill.find_layer(layer, datatype)
    if source is None:
        sys.exit(f"{fill_path} has no {layer}/{datatype}")
    region = db.Region(fill_top.begin_shapes_rec(source))
    target.shapes(base.layer(layer, datatype)).insert(region)
    print(f"{layer}/{datatype}: {region.count()} shapes, {region.area() * base.dbu ** 2:.0f} um2")
top.insert(db.CellInstArray(target.cell_index(), db.Trans()))

base.write(out_path)

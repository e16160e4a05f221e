"""Fill of a metal-only change: the start's fill on every unchanged layer, the new fill on the changed ones."""
import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("filled", help="the change's GDS with the kit's and the dense metal fill on every layer")
parser.add_argument("start", help="the start release's final GDS")
parser.add_argument("report", help="ECO report with the changed layers")
parser.add_argument("out")
args = parser.parse_args()

# Fill lies on datatype 22 of these layers
numbers = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
           "TopMetal1": 126, "TopMetal2": 134}
with open(args.report) as stream:
    match = re.search(r"^layers changed \d+: (.*)$", stream.read(), re.M)
if not match:
    raise SystemExit(f"{args.report} has no line of changed layers")
changed = {numbers[name] for name in match.group(1).split() if name in numbers}

layout = db.Layout()
layout.read(args.filled)
top = layout.top_cell()
start = db.Layout()
start.read(args.start)
start_top = start.top_cell()
if abs(start.dbu - layout.dbu) > 1e-12:
    raise SystemExit("the start's database unit differs")

target = layout.create_cell("start_fill")
for name, number in numbers.items():
    if number in changed:
        print(f"{name}: new fill kept")
        continue
    index = layout.find_layer(number, 22)
    if index is not None:
        for cell in layout.each_cell():
            cell.shapes(index).clear()
    source = start.find_layer(number, 22)
    region = db.Region() if source is None else db.Region(start_top.begin_shapes_rec(source))
    target.shapes(layout.layer(number, 22)).insert(region)
    print(f"{name}: start's fill, {region.count()} shapes")
top.insert(db.CellInstArray(target.cell_index(), db.Trans()))
layout.write(args.out)

#!/usr/bin/env python3
"""Current density in every supply wire and via against the technology LEF's DC limit."""
import argparse
import csv
import json
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0
# The solver joins a via to the nearest nodes of its two layers, which can lie a strap's width away.
VIA_REACH_UM = 5.0


def fail(message):
    print(f"SUPPLY CURRENT FAIL: {message}")
    sys.exit(1)


def read_lef(path):
    """Routing and cut layers in order, with their DC limits."""
    layers, limits = [], {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([-\d.eE+]+)\s*;", body)
        if limit:
            limits[name] = float(limit.group(1))
        elif "DCCURRENTDENSITY" in body:
            fail(f"unparsed DCCURRENTDENSITY of {name} in {path}")
    return layers, limits


def via_shapes(body, units):
    """Shapes by layer (um, around the via's origin) of a DEF via given by rectangles."""
    shapes = defaultdict(list)
    number = r"([-\d.]+)"
    for layer, *box in re.findall(rf"RECT\s+(\S+)\s*\(\s*{number}\s+{number}\s*\)\s*\(\s*{number}\s+{number}\s*\)", body):
        shapes[layer].append(tuple(float(value) / units for value in box))
    return shapes


def read_def(path, nets, cut_layers):
    """Wire rectangles by layer and via placements, in um, of the named supply nets."""
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    # Vias
    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        fields = entry.split()
        if not fields:
            continue
        name = fields[1]
        rule = dict(re.findall(r"\+\s*(CUTSIZE|CUTSPACING|ENCLOSURE|ROWCOL|LAYERS|ORIGIN|OFFSET)\s+([^+]+)", entry))
        if "ROWCOL" in rule:
            bottom, cut, top = rule["LAYERS"].split()
            rows, columns = (int(value) for value in rule["ROWCOL"].split())
            size = [float(value) / units for value in rule["CUTSIZE"].split()]
            spacing = [float(value) / units for value in rule["CUTSPACING"].split()]
            enclosure = [float(value) / units for value in rule["ENCLOSURE"].split()]
            if "ORIGIN" in rule or "OFFSET" in rule:
                fail(f"unparsed via {name} in {path}: ORIGIN and OFFSET are not read")
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2
            bottom_x, bottom_y, top_x, top_y = enclosure
            vias[name] = {cut: [(-half_x, -half_y, half_x, half_y)] * (rows * columns),
                          bottom: [(-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y)],
                          top: [(-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]}
        elif "RECT" in entry:
            vias[name] = via_shapes(entry, units)
        else:
            fail(f"unparsed via {name} in {path}")

    # Supply wiring
    wires = defaultdict(list)
    placed = defaultdict(list)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"no SPECIALNETS in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 2 or fields[1] not in nets:
            continue
        net = fields[1]
        for path_text in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b|\bNEW\b|(?=\+\s*(?:RECT|POLYGON|VIA)\b)", entry)[1:]:
            words = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", path_text).replace("(", " ( ").replace(")", " ) ").split()
            if words[:2] == ["+", "RECT"]:
                x0, y0, x1, y1 = (float(words[position]) / units for position in (4, 5, 8, 9))
                wires[(net, words[2])].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                continue
            if not words or words[0] == "+":
                fail(f"unparsed wiring of {net} in {path}: {' '.join(words[:12])}")
            layer, width = words[0], float(words[1]) / units
            points, index = [], 2
            while index < len(words):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = points[-1][0] if values[0] == "*" else float(values[0]) / units
                    y = points[-1][1] if values[1] == "*" else float(values[1]) / units
                    if points and width > 0:
                        (x0, y0), half = points[-1], width / 2
                        wires[(net, layer)].append((min(x0, x) - half, min(y0, y) - half, max(x0, x) + half, max(y0, y) + half))
                    points.append((x, y))
                    index = close + 1
                elif words[index] in vias and points:
                    shapes = vias[words[index]]
                    x, y = points[-1]
                    cut = next((name for name in shapes if name in cut_layers), None)
                    if cut is None:
                        fail(f"via {words[index]} in {path} has no cut layer")
                    outline = []
                    for name, boxes in shapes.items():
                        if name not in cut_layers:
                            outline += [(x + box[0], y + box[1], x + box[2], y + box[3]) for box in boxes]
                            wires[(net, name)] += outline[-len(boxes):]
                    placed[(net, cut)].append([min(box[0] for box in outline), min(box[1] for box in outline),
                                               max(box[2] for box in outline), max(box[3] for box in outline), len(shapes[cut]), 0])
                    index += 1
                elif words[index] == "+":
                    break
                else:
                    fail(f"unparsed wiring of {net} in {path}: {' '.join(words[:12])}")
    return wires, placed


def read_instances(path, lefs, masters=None):
    """Outlines in um of the placed instances (of masters matching a pattern, if given), from the DEF and the cells' LEF sizes."""
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^\s*MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    boxes = []
    for master, x, y, orientation in re.findall(r"-\s+\S+\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", section.group(1) if section else ""):
        if masters and not re.fullmatch(masters, master):
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((float(x) / units, float(y) / units, float(x) / units + width, float(y) / units + height))
    return boxes


def index(boxes):
    grid = defaultdict(list)
    for box in boxes:
        for i in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for j in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                grid[(i, j)].append(box)
    return grid


def nearest(grid, points, reach):
    """The via nearest to any of the points, within reach."""
    best = None
    for x, y in points:
        for i in range(math.floor((x - reach) / BUCKET_UM), math.floor((x + reach) / BUCKET_UM) + 1):
            for j in range(math.floor((y - reach) / BUCKET_UM), math.floor((y + reach) / BUCKET_UM) + 1):
                for box in grid.get((i, j), []):
                    distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, box)
    return [best[1]] if best else []


def covering(grid, point, other=None, slack=0.002):
    x, y = point
    found = []
    for box in grid.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), []):
        inside = box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack
        if inside and (other is None or (box[0] - slack <= other[0] <= box[2] + slack and box[1] - slack <= other[1] <= box[3] + slack)):
            found.append(box)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="the layout that the currents were solved on")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cell-lefs", nargs="+", help="LEF views of the cells, pads and SRAMs",
                        default=sorted(Path(os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")).glob("*.lef"))
                        + sorted(Path(os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")).glob("*.lef")))
    parser.add_argument("--scale", type=float, default=1.25, help="load over the solved workload")
    parser.add_argument("--share", type=float, default=0.6, help="allowed share of the LEF limit")
    parser.add_argument("--report", help="JSON file for every layer's worst segment and the worst wires and vias of each net")
    parser.add_argument("--worst", type=int, default=5, help="wires and vias listed in the report for each net")
    options = parser.parse_args()

    for path in [options.layout, options.lef] + [f"{options.ir}/{net}.{kind}.csv" for net in options.nets for kind in ("current", "voltage")]:
        if not Path(path).is_file():
            fail(f"missing {path}")
    layers, limits = read_lef(options.lef)
    cut_layers = {name for name, kind in layers if kind == "CUT"}
    routing = [name for name, kind in layers if kind == "ROUTING"]
    order = [name for name, _ in layers]
    wires, placed = read_def(options.layout, set(options.nets), cut_layers)
    instances = index(read_instances(options.layout, options.cell_lefs))

    faults = []
    report = {}
    for net in options.nets:
        grids = {key[1]: index(boxes) for key, boxes in wires.items() if key[0] == net}
        via_grids = {key[1]: index(boxes) for key, boxes in placed.items() if key[0] == net}
        segments = []
        unmatched = 0
        inside = 0
        path = f"{options.ir}/{net}.current.csv"
        with open(path, newline="") as stream:
            rows = csv.reader(stream)
            if next(rows, None) != COLUMNS:
                fail(f"{path} does not start with the header {','.join(COLUMNS)}")
            for number, row in enumerate(rows, start=2):
                try:
                    layer0, layer1 = row[0], row[3]
                    node0, node1 = (float(row[1]), float(row[2])), (float(row[4]), float(row[5]))
                    amperes = float(row[6])
                except (IndexError, ValueError):
                    fail(f"unparsed line {number} of {path}: {row}")
                if len(row) != 7 or layer0 not in routing or layer1 not in routing:
                    fail(f"unparsed line {number} of {path}: {row}")

                # A wire takes the widest shape that holds both nodes, a via the placement nearest to them.
                # Segments within a cell, SRAM or pad are pin shapes of that cell and are not judged here.
                if layer0 == layer1:
                    boxes = covering(grids.get(layer0, {}), node0, node1)
                    if not boxes:
                        if covering(instances, node0) and covering(instances, node1):
                            inside += 1
                        else:
                            unmatched += 1
                        continue
                    along_x = abs(node1[0] - node0[0]) >= abs(node1[1] - node0[1])
                    widest = max(boxes, key=lambda box: (box[3] - box[1]) if along_x else (box[2] - box[0]))
                    width = (widest[3] - widest[1]) if along_x else (widest[2] - widest[0])
                    segments.append((layer0, abs(amperes), width, node0, None, tuple(widest)))
                else:
                    low, high = sorted((order.index(layer0), order.index(layer1)))
                    if high - low != 2:
                        fail(f"line {number} of {path} joins {layer0} and {layer1}, which are not adjacent")
                    cut = order[low + 1]
                    found = (covering(via_grids.get(cut, {}), node0) or covering(via_grids.get(cut, {}), node1)
                             or nearest(via_grids.get(cut, {}), (node0, node1), VIA_REACH_UM))
                    if not found:
                        if covering(instances, node0) and covering(instances, node1):
                            inside += 1
                        else:
                            unmatched += 1
                        continue
                    found[0][5] += 1
                    segments.append((cut, abs(amperes), None, node0, found[0], tuple(found[0][:4])))

        # Share of the limit at the scaled load; a via split by the solver shares its cuts evenly
        worst = {}
        counts = defaultdict(int)
        shapes = {}
        for layer, amperes, width, node, via, shape in segments:
            if layer not in limits:
                fail(f"no DCCURRENTDENSITY for {layer} in {options.lef}")
            milliamperes = 1e3 * amperes * options.scale
            if via is None:
                allowed, size = limits[layer] * width, f"{width:.2f} um"
            else:
                cuts = via[4] / via[5]
                allowed, size = limits[layer] * cuts, f"{cuts:.1f} cuts"
            share = milliamperes / allowed if allowed > 0 else math.inf
            counts[layer] += 1
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, milliamperes, size, node)
            if (layer, shape) not in shapes or share > shapes[(layer, shape)][0]:
                shapes[(layer, shape)] = (share, milliamperes, size, node)
        print(f"supply current: {net}, {len(segments)} segments at {options.scale} times the solved load, "
              f"{inside} inside cells, SRAMs and pads left out, {unmatched} on no wiring")
        for layer in [name for name in order if name in worst]:
            share, milliamperes, size, node = worst[layer]
            print(f"supply current: {net} {layer:10s} worst {100 * share:6.2f}% of the LEF limit, {milliamperes:.4f} mA in {size} at ({node[0]:.2f}, {node[1]:.2f})")
            if share > options.share:
                faults.append(f"{net} {layer} at {100 * share:.1f}% of the LEF limit")
        if not segments:
            faults.append(f"{net} has no segment on the layout's wiring")
        if unmatched:
            faults.append(f"{net} has {unmatched} segments that match no wire or via of the layout")

        # Report entries, one for each wire shape or via placement
        def entry(layer, values):
            share, milliamperes, size, node = values
            return {"layer": layer, "kind": "via" if layer in cut_layers else "wire", "percent": 100 * share,
                    "milliamperes": milliamperes, "size": size, "x": node[0], "y": node[1]}
        ranked = sorted(shapes.items(), key=lambda item: -item[1][0])
        report[net] = {
            "segments": len(segments), "inside": inside, "unmatched": unmatched,
            "layers": [dict(entry(layer, worst[layer]), segments=counts[layer]) for layer in order if layer in worst],
            "wires": [entry(key[0], values) for key, values in ranked if key[0] not in cut_layers][:options.worst],
            "vias": [entry(key[0], values) for key, values in ranked if key[0] in cut_layers][:options.worst]}

    # The report is written before the verdict, so that a failing run still leaves its figures
    if options.report:
        Path(options.report).write_text(json.dumps({
            "layout": str(options.layout), "ir": str(options.ir), "lef": str(options.lef),
            "scale": options.scale, "share": options.share, "limits": limits,
            "nets": report, "faults": faults}, indent=1) + "\n")
    if faults:
        fail("; ".join(faults))
    print(f"SUPPLY CURRENT PASS: every supply wire and via under {100 * options.share:.0f}% of the LEF limit at {options.scale} times the load")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tomllib
from collections import deque

SUPPLY_KINDS = ("VDD", "VSS", "IOVDD", "IOVSS")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
CONSTANT = re.compile(r"\d+'[bB][01]$")
SPARE = re.compile(r"spare_(x\d\d_y\d\d)_")
# Grid of the route distance search, in um
ROUTE_STEP = 2.0


def read_settings(paths):
    """The flow's Tcl settings, as the layout scripts see them."""
    script = (
        "".join(f"source {{{os.path.abspath(path)}}}\n" for path in paths) +
        "foreach name [lsort [info globals]] {\n"
        "  if {$name in {env argv argv0 argc tcl_interactive tcl_library tcl_patchLevel tcl_version auto_path tcl_pkgPath tcl_platform auto_index errorInfo errorCode}} continue\n"
        "  if {[array exists $name]} continue\n"
        "  puts \"$name\\t[string map [list \\n { }] [set $name]]\"\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value
    return settings


def tcl_list(text):
    """Splits a Tcl list, with braces one level deep."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lefs(paths):
    """{master: {'size': (w, h), 'class': str, 'pins': {name: direction}}}"""
    masters = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {pin: (re.search(r"DIRECTION\s+(\w+)", pin_body) or [None, "INOUT"])[1]
                    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", body, re.M | re.S)}
            masters[name] = {"size": (float(size[1]), float(size[2])) if size else (0.0, 0.0),
                             "class": kind[1].strip() if kind else "", "pins": pins}
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    rows = [(int(x), int(y), o, int(n), int(step)) for x, y, o, n, step in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)]
    design["rows"] = rows
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    components = {}
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", found[3])
        components[unescape(found[1])] = {
            "master": found[2],
            "status": place[1] if place else "UNPLACED",
            "at": (int(place[2]), int(place[3])) if place else None,
            "orient": place[4] if place else None,
        }
    design["components"] = components
    # Port nets that reach bond pads are written as special nets
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind}\s+\d+\s*;(.*?)^END {kind}", text, re.M | re.S)
        for entry in (section[1] if section else "").split(";"):
            found = re.search(r"-\s+(\S+)([^+]*)", entry, re.S)
            if found:
                pins = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found[2])]
                nets.setdefault(found[1], []).extend(pins)
    design["nets"] = nets
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    design["blockages"] = [tuple(int(v) for v in box) for box in
                           re.findall(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                      section[1] if section else "")]
    design["soft_blockages"] = [tuple(int(v) for v in box) for box in
                                re.findall(r"PLACEMENT\s+\+\s+SOFT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                           section[1] if section else "")]
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s", section[1] if section else ""))
    return design


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = []
        self.notes = []

    def check(self, ok, what, detail=""):
        (self.passed if ok else self.failures).append(f"{what}{': ' + detail if detail else ''}")


def bbox(component, masters, units, orient=None):
    width, height = masters[component["master"]]["size"]
    if (orient or component["orient"]) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def holds(box, point):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def route_distances(core, obstacles, sources, step):
    """Shortest Manhattan route from the nearest source to every grid point of the core, around the obstacles.

    Returns a function from a point to (distance, source label), None where no route reaches it."""
    columns = int((core[2] - core[0]) // step)
    rows = int((core[3] - core[1]) // step)
    def node(point):
        column = min(max(int((point[0] - core[0]) // step), 0), columns - 1)
        row = min(max(int((point[1] - core[1]) // step), 0), rows - 1)
        return row * columns + column
    blocked = bytearray(columns * rows)
    for box in obstacles:
        for row in range(rows):
            y = core[1] + (row + 0.5) * step
            if not box[1] <= y < box[3]:
                continue
            for column in range(columns):
                if box[0] <= core[0] + (column + 0.5) * step < box[2]:
                    blocked[row * columns + column] = 1
    steps = [-1] * (columns * rows)
    origin = [None] * (columns * rows)
    queue = deque()
    for label, point in sources:
        start = node(point)
        if not blocked[start] and steps[start] < 0:
            steps[start] = 0
            origin[start] = label
            queue.append(start)
    while queue:
        current = queue.popleft()
        row, column = divmod(current, columns)
        for following, ok in ((current - 1, column > 0), (current + 1, column < columns - 1),
                              (current - columns, row > 0), (current + columns, row < rows - 1)):
            if ok and not blocked[following] and steps[following] < 0:
                steps[following] = steps[current] + 1
                origin[following] = origin[current]
                queue.append(following)
    def lookup(point):
        index = node(point)
        return None if steps[index] < 0 else (steps[index] * step, origin[index])
    return lookup


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/plr_chip.limits.toml")
    parser.add_argument("--scan-report", help="the stitch's chain report, for comparison")
    parser.add_argument("--spares", metavar="SETTINGS", help="check the spare cell groups against the figures of these settings")
    parser.add_argument("--inject", choices=["macro_rotated", "pads_swapped", "chain_cut", "cell_in_halo",
                                             "spares_removed", "spare_clocked"],
                        help="plant one fault in the design as read, to see the check fail")
    args = parser.parse_args()

    missing = [path for path in (args.settings, args.spares) if path and not os.path.isfile(path)]
    if missing:
        print(f"FAIL  settings: no file {missing[0]}")
        print("check_floorplan: 0 passed, 1 failed")
        return 1
    settings = read_settings([args.settings] + ([args.spares] if args.spares else []))
    platform = settings["platform"]
    sram = settings["sram_views"]
    lefs = [f"{platform}/lef/sg13g2_stdcell.lef", f"{platform}/lef/sg13g2_io.lef", f"{platform}/lef/{settings['bondpad']}.lef"]
    lefs += sorted(glob.glob(f"{sram}/lef/RM_IHPSG13_*.lef"))
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    units = design["units"]
    components = design["components"]
    nets = design["nets"]
    result = Checker()

    # Spares out of the design, with the nets that only they used
    if args.inject == "spares_removed":
        spares = {name for name in components if name.startswith("spare_")}
        for name in spares:
            del components[name]
        for net in list(nets):
            nets[net] = [(i, p) for i, p in nets[net] if i not in spares]
            if net.startswith("spare_") or not nets[net]:
                del nets[net]
        print(f"check_floorplan: fault planted, {len(spares)} spare cells taken out")

    # Pins of each instance, and the net on each
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net

    # Core outline from the rows
    rows = design["rows"]
    site_width = {row[4] for row in rows}
    row_height = round(float(masters[next(c["master"] for c in components.values()
                                          if masters.get(c["master"], {}).get("class") == "CORE")]["size"][1]) * units)
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[3] * r[4] for r in rows), max(r[1] for r in rows) + row_height)
    macros = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class", "").startswith("BLOCK")}
    cells = {name: c for name, c in components.items() if masters.get(c["master"], {}).get("class", "").startswith("CORE")}

    if args.inject == "macro_rotated":
        name = sorted(macros)[0]
        macros[name]["orient"] = "E"
    elif args.inject == "pads_swapped":
        first, second = [n for n in components if components[n]["master"] == "sg13g2_IOPadIn"][:2]
        components[first]["at"], components[second]["at"] = components[second]["at"], components[first]["at"]
    elif args.inject == "cell_in_halo":
        name = sorted(macros)[0]
        box = bbox(macros[name], masters, units)
        victim = next(n for n in sorted(cells) if cells[n]["status"] == "PLACED")
        cells[victim]["at"] = (box[0] - 5 * units, box[1] + 20 * units)
    elif args.inject == "chain_cut":
        scan_in = [n for n in nets if any(p == ("PIN", "scan_in[0]") for p in nets[n])]
        victim = next(n for n in nets if any(pin == "SCD" for _, pin in nets[n]) and n not in scan_in)
        nets[victim] = [(i, p) for i, p in nets[victim] if p != "SCD"]
        pin_net = {(i, p): n for n, pins in nets.items() for i, p in pins}

    # Outline and utilization
    core_width = (core[2] - core[0]) / units
    core_height = (core[3] - core[1]) / units
    result.check(abs(core_width - core_height) < 1.0, "core is square", f"{core_width:.2f} x {core_height:.2f} um")
    minimum = float(settings["core_minimum"])
    result.check(core_width >= minimum, "core holds the macro positions", f"{core_width:.2f} um against {minimum} um")
    # Fill and decap cells (CORE SPACER) of a routed DEF hold no logic and stay out of the utilization.
    counted = [c for c in cells.values() if masters[c["master"]]["class"] != "CORE SPACER"] + list(macros.values())
    area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in counted)
    utilization = 100.0 * area / (core_width * core_height)
    target = float(settings["utilization"])
    # Repair, buffers and the scan stitch add to the floorplan's 53%, so the placed figure may stand up to 12 points above it.
    result.check(target - 3.0 <= utilization <= target + 12.0, "utilization near the starting 53%",
                 f"{utilization:.1f}% placed, cells and macros over the core, start {target}%")
    unplaced = [n for n, c in components.items() if c["status"] == "UNPLACED"]
    result.check(not unplaced, "every instance placed", f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Pads: order and kind on each side
    pad_ring = {n: c for n, c in components.items() if c["master"].startswith("sg13g2_IOPad")}
    die = design["die"]
    supply_master = dict(zip(tcl_list(settings["supply_pad_masters"])[::2], tcl_list(settings["supply_pad_masters"])[1::2]))
    def side_of(component):
        box = bbox(component, masters, units)
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        gaps = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
        return min(gaps, key=gaps.get)

    for side in ("west", "south", "north", "east"):
        wanted = tcl_list(settings[f"pads_{side}"])
        placed = [n for n, c in pad_ring.items() if side_of(c) == side]
        key = 1 if side in ("west", "east") else 0
        placed.sort(key=lambda n: pad_ring[n]["at"][key])
        found = []
        for name in placed:
            master = pad_ring[name]["master"]
            if master in supply_master.values():
                found.append(next(k for k, v in supply_master.items() if v == master))
            else:
                pins = next((pins for pins in nets.values() if (name, "pad") in pins), [])
                found.append(next((p for i, p in pins if i == "PIN"), "?"))
        result.check(found == wanted, f"pads on the {side} side in order",
                     "as set" if found == wanted else f"found {' '.join(found)}, wanted {' '.join(wanted)}")
    clock_pad = next((n for n, pins in nets.items() if ("PIN", "clk") in pins), None)
    clock_at = next((pad_ring[i]["at"] for i, p in nets.get(clock_pad, []) if i in pad_ring), None)
    result.check(clock_at is not None and clock_at[0] < die[2] * 0.25 and clock_at[1] < die[3] * 0.1,
                 "clock pad at the southwest corner", f"at {clock_at}")

    # Abutting supply pads need a filler between them
    supply = [c for c in pad_ring.values() if c["master"] in supply_master.values()]
    touching = 0
    for first in supply:
        a = bbox(first, masters, units)
        for second in supply:
            if first is second:
                continue
            b = bbox(second, masters, units)
            if (a[2] == b[0] or a[0] == b[2]) and a[1] < b[3] and b[1] < a[3] or (a[3] == b[1] or a[1] == b[3]) and a[0] < b[2] and b[0] < a[2]:
                touching += 1
    result.check(touching == 0, "no supply pads abut", f"{touching // 2} pairs")

    # Macros: place, orientation, halos
    rules = tcl_list(settings["macros"])
    site = min(site_width)
    actual = {}
    macro_box = {}
    def_orient = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    for index in range(0, len(rules), 6):
        label, pattern, x_rule, y_rule, orient, halo = rules[index:index + 6]
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        matched = [n for n in macros if re.match(regex, n)]
        result.check(len(matched) == 1, f"macro {label} found", f"{len(matched)} instances match {pattern}")
        if len(matched) != 1:
            continue
        name = matched[0]
        component = macros[name]
        width, height = (round(v * units) for v in masters[component["master"]]["size"])
        x_kind, *x_args = tcl_list(x_rule)
        y_kind, *y_args = tcl_list(y_rule)
        cw, ch = core[2] - core[0], core[3] - core[1]
        if x_kind == "west":
            x = round(float(x_args[0]) * units)
        elif x_kind == "east":
            x = cw - width - round(float(x_args[0]) * units)
        elif x_kind == "west_of":
            x = actual[x_args[0]][0] - round(float(x_args[1]) * units) - width
        else:
            left, right = actual[x_args[0]], actual[x_args[1]]
            x = (left[0] + left[2] + right[0]) // 2 - width // 2
        if y_kind == "south":
            y = round(float(y_args[0]) * units)
        elif y_kind == "north":
            y = ch - height - round(float(y_args[0]) * units)
        elif y_kind == "share":
            y = round(float(y_args[0]) * ch)
        elif y_kind == "below":
            y = actual[y_args[0]][1] - round(float(y_args[1]) * units) - height
        else:
            y = actual[y_args[0]][1] + actual[y_args[0]][3] + round(float(y_args[1]) * units)
        at = (component["at"][0] - core[0], component["at"][1] - core[1])
        # Rules that name another macro count from where that one was placed
        actual[label] = (at[0], at[1], width, height)
        near = abs(at[0] - x) <= site and abs(at[1] - y) <= row_height
        result.check(near, f"macro {label} in place",
                     f"at {at[0] / units:.2f}, {at[1] / units:.2f} from the core corner, wanted {x / units:.2f}, {y / units:.2f}")
        result.check(component["orient"] == def_orient.get(orient), f"macro {label} orientation",
                     f"{component['orient']} in the DEF, wanted {orient} ({def_orient.get(orient)})")
        facing = "south" if component["orient"] in ("N", "FN") else "north" if component["orient"] in ("FS", "S") else "east or west"
        wanted_facing = "south" if orient == "R0" else "north"
        result.check(facing == wanted_facing, f"macro {label} pins face the logic", f"{facing}, wanted {wanted_facing}")
        box = bbox(component, masters, units)
        west, south, east, north = (round(float(v) * units) for v in tcl_list(halo))
        keep_out = (max(box[0] - west, core[0]), max(box[1] - south, core[1]), min(box[2] + east, core[2]), min(box[3] + north, core[3]))
        covered = any(b[0] <= keep_out[0] and b[1] <= keep_out[1] and b[2] >= keep_out[2] and b[3] >= keep_out[3] for b in design["blockages"])
        result.check(covered, f"macro {label} halo blocked", "a placement blockage covers the halo")
        intruders = [n for n, c in cells.items() if c["at"] and overlap(bbox(c, masters, units), keep_out)]
        result.check(not intruders, f"macro {label} halo clear of cells",
                     f"{len(intruders)} cells" + (f", such as {intruders[0]}" if intruders else ""))
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        result.check(inside, f"macro {label} inside the core")
        macro_box[label] = box
    names = sorted(macros)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(bbox(macros[a], masters, units), bbox(macros[b], masters, units))]
    result.check(not clashes, "macros clear of each other", f"{len(clashes)} overlaps")

    # Scan chains, traced from each scan_in pad through the SCD pins
    flops = {n for n, c in cells.items() if c["master"].startswith("sg13g2_sdf")}

    def driver(net):
        for instance, pin in nets.get(net, []):
            master = masters.get(components.get(instance, {}).get("master"), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                return instance, pin
        return None, None

    def clock_root(flop):
        net = pin_net.get((flop, "CLK"))
        for _ in range(64):
            instance, pin = driver(net)
            master = components.get(instance, {}).get("master", "")
            if re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = pin_net.get((instance, "A"))
            elif re.match(r"sg13g2_s?lgcp", master):
                net = pin_net.get((instance, "CLK"))
            else:
                return instance
        return None

    clock_pad = next((i for pins in nets.values() if ("PIN", "clk") in pins for i, p in pins if i in pad_ring), None)

    # One spare flop's clock pin moved onto the nearest leaf of the core clock that clocks other flops
    if args.inject == "spare_clocked":
        victim = min((n for n in flops if n.startswith("spare_")), default=None)
        if victim is None:
            print("check_floorplan: no spare flop to plant the fault at")
            return 1
        leaves = {}
        for instance, pin in pin_net:
            if pin == "CLK" and instance in flops and not instance.startswith("spare_"):
                leaves.setdefault(pin_net[(instance, pin)], []).append(instance)
        at = components[victim]["at"]
        ranked = sorted((abs(components[sinks[0]]["at"][0] - at[0]) + abs(components[sinks[0]]["at"][1] - at[1]), net)
                        for net, sinks in leaves.items() if len(sinks) > 1)
        leaf = next((net for _, net in ranked if clock_root(leaves[net][0]) == clock_pad), None)
        if leaf is None:
            print("check_floorplan: no core clock leaf to plant the fault on")
            return 1
        tie = pin_net[(victim, "CLK")]
        nets[tie] = [(i, p) for i, p in nets[tie] if (i, p) != (victim, "CLK")]
        nets[leaf].append((victim, "CLK"))
        pin_net[(victim, "CLK")] = leaf
        print(f"check_floorplan: fault planted, CLK of {victim} moved from {tie} to {leaf}")

    # Flops whose clock pin is tied to a constant stand on no chain and no clock tree
    def tied(net):
        if net is None:
            return False
        instance, _ = driver(net)
        return bool(CONSTANT.match(net)) or components.get(instance, {}).get("master") in TIE_CELLS
    tied_flops = {n for n in flops if tied(pin_net.get((n, "CLK")))}
    result.notes.append(f"scan flops with a tied clock pin, skipped by the chain check: {len(tied_flops)}")

    loads = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
    def through_buffers(net):
        """The loads of a net in its own polarity, seen through repair's buffers and inverter pairs."""
        found, queue, visited = [], [(net, 0)], set()
        while queue:
            current, inverted = queue.pop()
            if current is None or (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            for instance, pin in loads.get(current, []):
                master = components.get(instance, {}).get("master", "")
                if re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                    queue.append((pin_net.get((instance, "X")), inverted))
                elif re.match(r"sg13g2_inv_", master) and pin == "A":
                    queue.append((pin_net.get((instance, "Y")), 1 - inverted))
                elif not inverted:
                    found.append((instance, pin))
        return found

    chains = int(settings["scan_chains"])
    lengths = []
    reached = set()
    for chain in range(chains):
        port_net = next((n for n, pins in nets.items() if ("PIN", f"scan_in[{chain}]") in pins), None)
        pad = next((i for i, p in nets.get(port_net, []) if i in pad_ring), None)
        net = pin_net.get((pad, "p2c"))
        count, latches, first, last = 0, 0, None, None
        seen = set()
        while net and net not in seen:
            seen.add(net)
            following = [(i, p) for i, p in through_buffers(net) if p == "SCD" or
                         (p == "D" and components.get(i, {}).get("master") == settings["lockup_latch"])]
            if not following:
                break
            instance, pin = following[0]
            if pin == "D":
                latches += 1
            else:
                count += 1
                reached.add(instance)
                first = first or instance
                last = instance
            net = pin_net.get((instance, "Q"))
        out_net = next((n for n, pins in nets.items() if ("PIN", f"scan_out[{chain}]") in pins), None)
        out_pad = next((i for i, p in nets.get(out_net, []) if i in pad_ring), None)
        gate_net = pin_net.get((out_pad, "c2p"))
        gate = next((i for i, p in nets.get(gate_net, []) if i not in pad_ring), None)
        ends = last is not None and any(i == gate for i, p in through_buffers(pin_net.get((last, "Q"))))
        result.check(count > 0 and ends, f"scan chain {chain} runs from scan_in to scan_out",
                     f"{count} flops, {latches} lockup latches")
        lengths.append(count)
        if first:
            roots = (clock_root(first), clock_root(last))
            result.check(roots == (clock_pad, clock_pad), f"scan chain {chain} starts and ends on the core clock tree",
                         f"roots {roots[0]} and {roots[1]}")
            readers = through_buffers(pin_net.get((last, "Q")))
            first_stage = len(readers) == 1 or [p for i, p in readers if i != gate] == ["D"]
            result.check(not first_stage, f"scan chain {chain} ends on no synchronizer's first stage", last)
    if lengths and min(lengths) > 0:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        result.check(spread <= 0.02, "scan chains balanced", f"lengths {', '.join(map(str, lengths))}")
    chained = flops - tied_flops
    result.check(reached == chained, "every scan flop on a chain",
                 f"{len(chained - reached)} of {len(chained)} left out, {len(reached & tied_flops)} with a tied clock chained")
    if args.scan_report and not os.path.exists(args.scan_report):
        result.check(False, "chains as the stitch reported", f"no report {args.scan_report}")
    elif args.scan_report:
        reported = [int(line.split()[1]) for line in open(args.scan_report) if re.match(r"^\d+\s", line)]
        result.check(reported == lengths, "chains as the stitch reported", f"report {reported}, traced {lengths}")

    # Spare cell groups: count, reach from the logic outside the channels, and route length inside them
    if args.spares:
        figures = {}
        for name in ("spare_groups_min", "spare_reach_max", "spare_flop_reach_max", "spare_channel_route_max"):
            try:
                figures[name] = float(settings[name])
            except (KeyError, ValueError):
                result.check(False, f"setting {name}", f"not a number in {args.spares}")
        groups = {}
        for name, c in cells.items():
            found = SPARE.match(name)
            if found:
                groups.setdefault(found[1], []).append(name)
        group_at = {}
        for tag, members in groups.items():
            boxes = [bbox(cells[n], masters, units) for n in members]
            group_at[tag] = centre((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)))
        spare_flops = {n: centre(bbox(cells[n], masters, units)) for tag in groups for n in groups[tag] if n in flops}
        # A spare is in use once a pin of it joins any net but its group's tie-low net
        in_use = {}
        for net, pins in nets.items():
            for instance, _ in pins:
                found = SPARE.match(instance)
                if found and net != f"spare_{found[1]}_tie0":
                    kind = re.sub(r"_\d+$", "", instance[found.end():])
                    in_use.setdefault(kind, set()).add(instance)
        used = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(in_use.items())) or "none"
        if "spare_groups_min" in figures:
            result.check(len(groups) >= figures["spare_groups_min"], "spare groups",
                         f"{len(groups)} groups of {sum(map(len, groups.values()))} cells, {len(spare_flops)} flops, "
                         f"at least {figures['spare_groups_min']:.0f}, in use: {used}")

        # Channels as the ECO drew them: macro-pin channels over the x range that the halo boxes share, and the soft channel
        halo = round(float(settings["macro_halo"]) * units)
        channels = {}
        listed = tcl_list(settings.get("spare_channels", ""))
        if not listed:
            result.check(False, "spare channels", f"no setting spare_channels in {args.spares}")
        for name, labels in zip(listed[::2], listed[1::2]):
            first, *others = [macro_box.get(label) for label in tcl_list(labels)]
            if first is None or None in others or not others:
                result.check(False, f"{name} channel", f"macros {labels} not all found")
                continue
            x0 = max(core[0], max(first[0], min(b[0] for b in others)) - halo)
            x1 = min(core[2], min(first[2], max(b[2] for b in others)) + halo)
            if others[0][3] <= first[1]:
                y0, y1 = others[0][3], first[1]
            else:
                y0, y1 = first[3], others[0][1]
            channels[f"{name} channel"] = (x0, y0, x1, y1)
        for index, box in enumerate(design["soft_blockages"]):
            channels[f"soft channel {index}"] = box
        if not design["soft_blockages"]:
            result.check(False, "soft channel", "no soft placement blockage in the DEF")
        result.notes.append("channels: " + ", ".join(f"{name} ({', '.join(f'{v / units:.2f}' for v in box)})"
                                                      for name, box in channels.items()))

        logic = {n: centre(bbox(c, masters, units)) for n, c in cells.items()
                 if masters[c["master"]]["class"] != "CORE SPACER" and not n.startswith("spare_")}
        inside = {n: at for n, at in logic.items() if any(holds(box, at) for box in channels.values())}
        outside = {n: at for n, at in logic.items() if n not in inside}
        result.notes.append(f"logic cells: {len(outside)} outside the channels, {len(inside)} inside")

        def farthest(points, targets):
            worst = (-1.0, None, None)
            for name, (x, y) in sorted(points.items()):
                distance, target = min((abs(x - tx) + abs(y - ty), label) for label, (tx, ty) in targets.items())
                if distance > worst[0]:
                    worst = (distance, name, target)
            return worst

        for key, what, targets in (("spare_reach_max", "group", group_at), ("spare_flop_reach_max", "flop", spare_flops)):
            if key not in figures:
                continue
            if not targets or not outside:
                result.check(False, f"spare {what} reach outside the channels", f"{len(targets)} spare {what}s, {len(outside)} logic cells")
                continue
            distance, name, target = farthest(outside, targets)
            result.check(distance / units <= figures[key], f"spare {what} reach outside the channels",
                         f"{distance / units:.1f} um Manhattan from {name} at ({logic[name][0] / units:.2f}, "
                         f"{logic[name][1] / units:.2f}) to {'group ' if what == 'group' else ''}{target}, at most {figures[key]:.0f} um")

        if "spare_channel_route_max" in figures:
            if not group_at or not inside:
                result.check(False, "spare group route in the channels", f"{len(group_at)} groups, {len(inside)} logic cells")
            else:
                route = route_distances(core, list(macro_box.values()), sorted(group_at.items()), ROUTE_STEP * units)
                worst = (-1.0, None, None)
                for name, at in sorted(inside.items()):
                    found = route(at) or (float("inf"), None)
                    if found[0] > worst[0]:
                        worst = (found[0], name, found[1])
                distance, name, target = worst
                result.check(distance / units <= figures["spare_channel_route_max"], "spare group route in the channels",
                             f"{distance / units:.1f} um by route around the macros ({ROUTE_STEP:g} um grid) from {name} at "
                             f"({inside[name][0] / units:.2f}, {inside[name][1] / units:.2f}) to group {target}, "
                             f"at most {figures['spare_channel_route_max']:.0f} um")

    # Routing layers
    limits = tomllib.load(open(args.limits, "rb"))
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    top = limits.get("routing", {}).get("top_layer", "TopMetal2")
    signal_top = settings["signal_layers"].split("-")[-1]
    clock_top = settings["clock_layers"].split("-")[-1]
    result.check(order.index(signal_top) <= order.index("Metal5"), "signals up to Metal5", settings["signal_layers"])
    result.check(order.index(clock_top) <= order.index(top), "clock trunk under the top layer", settings["clock_layers"])
    result.check(all(layer in order and order.index(layer) <= order.index(top) for layer in design["special_layers"]),
                 "supply wires under the top layer", " ".join(sorted(design["special_layers"])))

    for line in result.notes:
        print(f"note  {line}")
    for line in result.passed:
        print(f"pass  {line}")
    for line in result.failures:
        print(f"FAIL  {line}")
    print(f"check_floorplan: {len(result.passed)} passed, {len(result.failures)} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())

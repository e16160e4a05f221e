#!/usr/bin/env python3
"""ECO wire delay, leakage and area of the spare cell groups, from the kit's Liberty."""
import argparse
import bisect
import json
import math
import os
import re
import sys
from pathlib import Path

LOGIC = ("inv", "nand2", "nor2", "aoi21", "oai21", "mux2", "xor2")
OLD_DRIVERS = ("sg13g2_nand2_1", "sg13g2_buf_1")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')
POWER_UNITS_UW = {"fW": 1e-9, "pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3, "W": 1e6}
PLATFORM = Path(os.environ.get("FLOW_HOME", "")) / "platforms/ihp-sg13g2"


def fail(message):
    print(f"SPARE BUDGET FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not Path(path).is_file():
        fail(f"missing {path}")
    return Path(path).read_text()


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.groups = {}, []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text) + [";"]
    stack = [Group("", [])]
    position = 0
    while position < len(tokens) - 1:
        name, mark = tokens[position], tokens[position + 1]
        if name == "}":
            stack.pop()
            position += 1
        elif name == ";":
            position += 1
        elif mark == ":":
            stack[-1].attrs[name] = tokens[position + 2].strip('"')
            position += 3
        elif mark == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if tokens[position] == "{":
                stack[-1].groups.append(Group(name, args))
                stack.append(stack[-1].groups[-1])
                position += 1
            else:
                stack[-1].attrs[name] = args
        else:
            fail(f"unparsed Liberty at '{' '.join(tokens[position:position + 4])}' in {path}")
        if not stack:
            fail(f"unbalanced braces in {path}")
    libraries = stack[0].children("library")
    if len(stack) != 1 or len(libraries) != 1:
        fail(f"no single complete library group in {path}")
    library = libraries[0]
    library.path = path
    library.cells = {cell.args[0]: cell for cell in library.children("cell")}
    library.templates = {template.args[0]: template for template in library.children("lu_table_template")}

    # Units
    if library.attrs.get("time_unit") != "1ns" or library.attrs.get("capacitive_load_unit") != ["1", "pf"]:
        fail(f"{path} is not in ns and pF")
    unit = re.fullmatch(r"(\d+)(fW|pW|nW|uW|mW|W)", library.attrs.get("leakage_power_unit", ""))
    if not unit:
        fail(f"no leakage_power_unit in {path}")
    library.leakage_uw = float(unit.group(1)) * POWER_UNITS_UW[unit.group(2)]
    library.leakage_unit = library.attrs["leakage_power_unit"]
    return library


def cell(library, name):
    if name not in library.cells:
        fail(f"no cell {name} in {library.path}")
    return library.cells[name]


def number(group, name, where):
    if name not in group.attrs:
        fail(f"no {name} on {where}")
    return float(group.attrs[name])


def pins(library, name, direction):
    return [pin for pin in cell(library, name).children("pin") if pin.attrs.get("direction") == direction]


def input_capacitance(library, name):
    values = [float(pin.attrs[key]) for pin in pins(library, name, "input")
              for key in ("capacitance", "rise_capacitance", "fall_capacitance") if key in pin.attrs]
    if not values:
        fail(f"no input pin capacitance on {name}")
    return max(values)


def numbers(strings):
    return [float(value) for text in strings for value in text.split(",")]


def segment(axis, value):
    index = max(0, min(len(axis) - 2, bisect.bisect_right(axis, value) - 1))
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(library, table, slew, load, where):
    template = library.templates.get(table.args[0] if table.args else "")
    if template is None or (template.attrs.get("variable_1"), template.attrs.get("variable_2")) != \
            ("input_net_transition", "total_output_net_capacitance"):
        fail(f"{table.kind} of {where} is not a table of input slew and load")
    slews = numbers(table.attrs.get("index_1", template.attrs.get("index_1", [])))
    loads = numbers(table.attrs.get("index_2", template.attrs.get("index_2", [])))
    values = [numbers([row]) for row in table.attrs.get("values", [])]
    if len(slews) < 2 or len(loads) < 2 or [len(row) for row in values] != [len(loads)] * len(slews):
        fail(f"{table.kind} of {where} is not a {len(slews)}x{len(loads)} table")

    # Bilinear, extrapolated from the edge like the timer
    row, across = segment(slews, slew)
    column, down = segment(loads, load)
    return ((1 - across) * (1 - down) * values[row][column] + across * (1 - down) * values[row + 1][column]
            + (1 - across) * down * values[row][column + 1] + across * down * values[row + 1][column + 1])


def arc(library, name, slew, load):
    """Worse of rise and fall over every input to the output: delay, output slew, load over limit."""
    outputs = [pin for pin in pins(library, name, "output") if pin.children("timing")]
    if len(outputs) != 1:
        fail(f"{name} has no single timed output")
    output = outputs[0]
    delay = transition = 0.0
    for pin in pins(library, name, "input"):
        where = f"{name} {pin.args[0]} to {output.args[0]}"
        timings = [timing for timing in output.children("timing")
                   if pin.args[0] in timing.attrs.get("related_pin", "").split()]
        if not timings:
            fail(f"no timing arc {where}")
        for timing in timings:
            tables = {table.kind: table for table in timing.groups
                      if table.kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                if kind not in tables:
                    fail(f"no {kind} table on {where}")
            values = {kind: lookup(library, tables[kind], slew, load, where) for kind in tables}
            delay = max(delay, values["cell_rise"], values["cell_fall"])
            transition = max(transition, values["rise_transition"], values["fall_transition"])
    return delay, transition, load > number(output, "max_capacitance", f"{name} {output.args[0]}")


def spare_mix(path):
    block = re.search(r"^set spare_mix \{(.*?)^\}", read_text(path), re.M | re.S)
    if not block:
        fail(f"no spare_mix in {path}")
    mix = []
    for line in block.group(1).splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 3 or not fields[2].isdigit():
            fail(f"unparsed spare_mix line '{line.strip()}' in {path}")
        mix.append((fields[0], fields[1], int(fields[2])))
    return mix


def layer_rc(path, layer):
    match = re.search(rf"set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", read_text(path))
    if not match:
        fail(f"no values for {layer} in {path}")
    return float(match.group(1)), float(match.group(2))


def eco_wire(library, spare, length, wire, present_load, old_load, slews):
    """Worst added delay of one spare put into a path, over the old drivers and their input slews."""
    resistance, capacitance = wire[0] * length, wire[1] * length
    spare_load = input_capacitance(library, spare)
    # 20-80 ramp of an RC step is ln(0.8/0.2) times its Elmore delay
    lower = number(library, "slew_lower_threshold_pct_rise", library.path) / 100
    upper = number(library, "slew_upper_threshold_pct_rise", library.path) / 100
    ramp = math.log((1 - lower) / (1 - upper))

    worst = None
    for driver in OLD_DRIVERS:
        for slew in slews:
            before = arc(library, driver, slew, present_load)[0]
            after, driver_slew, driver_over = arc(library, driver, slew, present_load + capacitance + spare_load)
            wire_in = resistance * (capacitance / 2 + spare_load)
            spare_slew = math.hypot(driver_slew, ramp * wire_in)
            spare_delay, out_slew, spare_over = arc(library, spare, spare_slew, capacitance + old_load)
            wire_out = resistance * (capacitance / 2 + old_load)
            parts = {"driver": after - before, "wires": wire_in + wire_out, "spare": spare_delay,
                     "load_slew": math.hypot(out_slew, ramp * wire_out), "over": driver_over or spare_over,
                     "case": f"{driver.removeprefix('sg13g2_')} {slew:g}"}
            parts["total"] = parts["driver"] + parts["wires"] + parts["spare"]
            if worst is None or parts["total"] > worst["total"]:
                worst = parts
    return worst


def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    for line in [header] + rows:
        print("  ".join(str(value).ljust(width) if column == 0 else str(value).rjust(width)
                        for column, (value, width) in enumerate(zip(line, widths))))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lengths", nargs="*", type=float, default=[150.0, 300.0, 800.0], help="um, Manhattan")
    parser.add_argument("--slow-lib", default=PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib")
    parser.add_argument("--typical-lib", default=PLATFORM / "lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    parser.add_argument("--setrc", default=PLATFORM / "setRC.tcl")
    parser.add_argument("--settings", default="eco/spare_settings.tcl")
    parser.add_argument("--signoff-run", default="build/signoff/eco2_full")
    parser.add_argument("--ir-record", default="runs/ir_em.rst")
    parser.add_argument("--groups", type=int, default=111)
    parser.add_argument("--slews", nargs=2, type=float, default=[0.1, 0.2], help="old driver's input slew, ns")
    parser.add_argument("--present-load", type=float, default=5.0, help="old driver's load before the ECO, fF")
    parser.add_argument("--old-load", type=float, default=5.0, help="old load's input, fF")
    args = parser.parse_args()

    slow = read_liberty(args.slow_lib)
    typical = read_liberty(args.typical_lib)
    mix = spare_mix(args.settings)
    report = json.loads(read_text(Path(args.signoff_run) / "report.json"))
    figures = report.get("figures", {})
    items = {f"{check}/{item['name']}": item["text"]
             for check, result in report.get("checks", {}).items() for item in result.get("items", [])}
    for key in ("setup_slack_func_slow_1p08V_125C_ns", "leakage_power_mw", "core_area_um2", "utilisation_pct"):
        if key not in figures:
            fail(f"no figure {key} in {args.signoff_run}/report.json")

    # ECO wire delay
    # The router takes Metal2 and Metal3 for a short ECO wire in either direction, so the larger
    # resistance and the larger capacitance of the two bound any split between them.
    layers = {layer: layer_rc(args.setrc, layer) for layer in ("Metal2", "Metal3")}
    resistive = max(layers, key=lambda layer: layers[layer][0])
    capacitive = max(layers, key=lambda layer: layers[layer][1])
    wire = (layers[resistive][0], layers[capacitive][1])
    slack = figures["setup_slack_func_slow_1p08V_125C_ns"]
    path = items.get("slack/setup/func/slow_1p08V_125C", "").partition("), ")[2]
    if not path:
        fail(f"no worst setup path at the slow corner in {args.signoff_run}/report.json")
    spares = [name for kind, name, _ in mix if kind in LOGIC]
    compared = [re.sub(r"_\d+$", "_1", name) for name in spares if not name.endswith("_1")]
    print(f"ECO wire delay, ns, at {slow.attrs.get('nom_voltage')} V and {slow.attrs.get('nom_temperature')} C "
          f"({args.slow_lib})")
    print(f"wire per um: {wire[0] * 1e3:.3f} ohm ({resistive}), {wire[1] * 1e3:.4f} fF ({capacitive}), "
          f"from {args.setrc}")
    print(f"old driver {' or '.join(OLD_DRIVERS)} at {args.slews[0]:g} or {args.slews[1]:g} ns input slew, "
          f"{args.present_load:g} fF present load; old load {args.old_load:g} fF; worst case of the four shown")
    print(f"release worst setup slack {slack:.3f} ns, func, {path} "
          f"({report.get('name')}, verdict {report.get('verdict')})\n")

    rows, details, over = [], [], False
    for name, grouped in [(name, "yes") for name in spares] + [(name, "no") for name in compared]:
        budgets = [eco_wire(slow, name, length, wire, args.present_load / 1e3, args.old_load / 1e3, args.slews)
                   for length in args.lengths]
        over = over or any(budget["over"] for budget in budgets)
        first = budgets[0]
        rows.append([name, grouped, f"{input_capacitance(slow, name) * 1e3:.2f}"]
                    + [f"{budget['total']:.3f}" + ("!" if budget["over"] else "") for budget in budgets]
                    + [math.floor(slack / first["total"])])
        details.append([name, first["case"], f"{first['driver']:.3f}", f"{first['wires']:.3f}",
                        f"{first['spare']:.3f}", f"{first['total']:.3f}", f"{first['load_slew']:.3f}"])
    table(["cell", "in group", "Cin fF"] + [f"{length:g} um" for length in args.lengths]
          + [f"in series in {slack:.3f} ns at {args.lengths[0]:g} um"], rows)
    if over:
        print("! a stage's load is over its output pin's max_capacitance\n")
    print(f"Added delay at {args.lengths[0]:g} um by part, ns")
    table(["cell", "worst case", "old driver", "wires", "spare", "total", "slew at old load"], details)

    # Leakage
    leakage_rows, sums = [], {"slow": 0.0, "typical": 0.0}
    for kind, name, count in mix:
        each = {corner: number(cell(library, name), "cell_leakage_power", f"{name} in {library.path}")
                * library.leakage_uw for corner, library in (("slow", slow), ("typical", typical))}
        for corner in sums:
            sums[corner] += each[corner] * count
        leakage_rows.append([name, count, f"{each['slow']:.6f}", f"{each['typical']:.6f}",
                             f"{each['slow'] * count:.6f}", f"{each['typical'] * count:.6f}"])
    cells = sum(count for _, _, count in mix)
    leakage_rows.append(["group", cells, "", "", f"{sums['slow']:.5f}", f"{sums['typical']:.5f}"])
    leakage_rows.append([f"{args.groups} groups", cells * args.groups, "", "",
                         f"{sums['slow'] * args.groups:.3f}", f"{sums['typical'] * args.groups:.4f}"])
    print(f"Leakage, uW (cell_leakage_power, Liberty unit {slow.leakage_unit} slow, {typical.leakage_unit} typical)")
    table(["cell", "count", "slow, each", "typical, each", "slow, all", "typical, all"], leakage_rows)

    # Release leakage, from the power check's instance list
    listed = Path(args.signoff_run) / "power/instances.tsv"
    lines = read_text(listed).splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "leakage_w" not in lines[0].split("\t"):
        fail(f"unparsed header in {listed}")
    column = lines[0].split("\t").index("leakage_w")
    release = {"slow": 0.0, "typical": 0.0, "checked": 0.0, "count": 0}
    outside = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) <= column:
            fail(f"unparsed line '{line}' in {listed}")
        if fields[1] not in slow.cells:
            outside[fields[1]] = outside.get(fields[1], 0) + 1
            continue
        release["count"] += 1
        release["checked"] += float(fields[column]) * 1e6
        for corner, library in (("slow", slow), ("typical", typical)):
            release[corner] += number(cell(library, fields[1]), "cell_leakage_power", fields[1]) * library.leakage_uw
    corner = re.search(r"corner (\S+)", items.get("power/total", ""))
    if not corner:
        fail(f"no corner of the power check in {args.signoff_run}/report.json")
    total = figures["leakage_power_mw"] * 1e3
    spares_slow, spares_typical = sums["slow"] * args.groups, sums["typical"] * args.groups
    print(f"Release leakage, uW, from {args.signoff_run}/report.json and {listed}")
    table(["", "slow", "typical", "spares' share, slow", "spares' share, typical"], [
        [f"power check, every cell, {corner.group(1)}", "", f"{total:.3f}", "", f"{spares_typical / total:.1%}"],
        [f"power check, {release['count']} standard cells", "", f"{release['checked']:.3f}", "", ""],
        [f"Liberty, same {release['count']} standard cells", f"{release['slow']:.3f}", f"{release['typical']:.3f}",
         f"{spares_slow / release['slow']:.1%}", f"{spares_typical / release['typical']:.1%}"]])
    print(f"not in the standard cell Liberty: {sum(outside.values())} instances of {len(outside)} cells "
          f"({', '.join(sorted(outside))})\n")

    # Supply current
    record = read_text(args.ir_record)
    power = re.search(r"\(([\d.]+) mW on the run (\S+), mode (\w+), corner (\w+?_(\d+)p(\d+)V_\w+)\)", record)
    pads = re.search(r"\* - pad\s*\n\s*- ([\d.]+)", record)
    if not power or not pads:
        fail(f"no workload power or pad group in {args.ir_record}")
    volts = float(f"{power.group(5)}.{power.group(6)}")
    core_ma = (float(power.group(1)) - float(pads.group(1))) / volts
    spare_ua = spares_slow / number(slow, "nom_voltage", slow.path)
    print(f"Supply current of {args.groups} groups' leakage at the slow corner: {spare_ua:.3f} uA "
          f"at {slow.attrs['nom_voltage']} V")
    print(f"peak workload core current: ({power.group(1)} mW on the run {power.group(2)}, mode {power.group(3)}, "
          f"corner {power.group(4)}, less the pad group's {pads.group(1)} mW) / {volts:g} V = {core_ma:.2f} mA, "
          f"from {args.ir_record}")
    print(f"spares' share: {spare_ua / 1e3 / core_ma:.4%}\n")

    # Area
    area_rows, group_area = [], 0.0
    for kind, name, count in mix:
        area = number(cell(slow, name), "area", name)
        group_area += area * count
        area_rows.append([name, count, f"{area:.4f}", f"{area * count:.4f}"])
    area_rows.append(["group", cells, "", f"{group_area:.2f}"])
    area_rows.append([f"{args.groups} groups", cells * args.groups, "", f"{group_area * args.groups:.1f}"])
    print("Area, um2 (Liberty area)")
    table(["cell", "count", "each", "total"], area_rows)
    rise = group_area * args.groups / figures["core_area_um2"] * 100
    print(f"utilisation {figures['utilisation_pct']:.2f}% in {args.signoff_run}/report.json, plus {rise:.2f} points "
          f"of its {figures['core_area_um2']:.0f} um2 core, {figures['utilisation_pct'] + rise:.2f}%")


if __name__ == "__main__":
    try:
        main()
    except (ValueError, KeyError, IndexError) as error:
        fail(f"unparsed input ({type(error).__name__}: {error})")

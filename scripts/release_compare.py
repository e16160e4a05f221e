#!/usr/bin/env python3
"""Before-and-after table of two releases from their sign-off runs, own checks and the ECO report, as RST."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = [("slow", "slow_1p08V_125C"), ("typical", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]


def fail(message):
    sys.exit(f"release_compare: {message}")


def figures(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    report = json.loads(path.read_text())
    if report.get("verdict") != "PASS":
        print(f"release_compare: note: {path} has verdict {report.get('verdict')}", file=sys.stderr)
    values = dict(report["figures"])
    # Drop of each rail, from the drop check's items
    for item in report["checks"].get("ir", {}).get("items", []):
        match = re.match(r"^drop/(\w+)$", item["name"])
        value = re.match(r"^([\d.]+) % .*?, ([\d.]+) mV", item["text"])
        if match and value:
            values[f"ir_drop_{match.group(1)}_pct"] = float(value.group(1))
            values[f"ir_drop_{match.group(1)}_mv"] = float(value.group(2))
    return values


def figure(values, name):
    if name not in values:
        fail(f"no figure {name}")
    return values[name]


def supply(log):
    """Worst wire of each net from the supply-current check's log, at 1.25 times the load."""
    worst = {}
    pattern = re.compile(r"^supply current: (\S+) +(\S+) +worst +([\d.]+)% of the LEF limit")
    for line in Path(log).read_text().splitlines():
        match = pattern.match(line)
        if match:
            net, layer, percent = match.group(1), match.group(2), float(match.group(3))
            if percent > worst.get(net, (0.0, ""))[0]:
                worst[net] = (percent, layer)
    if set(worst) != {"VDD", "VSS"}:
        fail(f"{log} gives worst wires for {sorted(worst)}, not VDD and VSS")
    return worst


def clock_tree(log):
    text = Path(log).read_text()
    match = re.search(r"CLOCK TREE PASS: insertion delay ([\d.]+) ns .*skew ([\d.]+) ns", text)
    if not match:
        fail(f"no passing clock tree line in {log}")
    return match.group(1), match.group(2)


def utilization(log):
    match = re.search(r"utilization near the starting \d+%: ([\d.]+)% placed", Path(log).read_text())
    if not match:
        fail(f"no utilization line in {log}")
    return match.group(1)


def eco_counts(report):
    counts = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"^(cells added|cells removed|cells resized|cells moved|nets rerouted) (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if len(counts) != 5:
        fail(f"{report} lacks some of the cell and net counts: {sorted(counts)}")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="sign-off run folder of the first release")
parser.add_argument("--after", required=True, help="sign-off run folder of the second release")
parser.add_argument("--supply", nargs=2, required=True, help="supply-current logs, first and second release")
parser.add_argument("--clock-tree", nargs=2, required=True, help="clock-tree logs, first and second release")
parser.add_argument("--floorplan", nargs=2, help="floorplan-check logs, first and second release")
parser.add_argument("--eco-report", help="the ECO report, where the second release has an ECO stage")
parser.add_argument("--modes", default="func shift", help="timing modes of the second release")
parser.add_argument("--new-modes", default="", help="modes that only the second release has")
parser.add_argument("--labels", nargs=2, default=["Release 1.0", "Release 1.1"])
args = parser.parse_args()

before, after = figures(args.before), figures(args.after)
rows = []
new_modes = args.new_modes.split()
for mode in args.modes.split():
    for label, corner in CORNERS:
        for check in ("setup", "hold"):
            name = f"{check}_slack_{mode}_{corner}_ns"
            if mode in new_modes:
                if name in before:
                    fail(f"{name} is in the first release, which should not time {mode}")
                first = "not a mode"
            else:
                first = f"{figure(before, name):.3f} ns"
            rows.append((f"{check} WNS, {mode}, {label}", first, f"{figure(after, name):.3f} ns"))
rows.append(("power, typical corner, peak window", f"{figure(before, 'power_mw'):.2f} mW", f"{figure(after, 'power_mw'):.2f} mW"))
for net in ("VDD", "VSS"):
    pct, mv = f"ir_drop_{net}_pct", f"ir_drop_{net}_mv"
    rows.append((f"static drop {net}, peak window", f"{figure(before, pct):.3f}% ({figure(before, mv):.2f} mV)",
                 f"{figure(after, pct):.3f}% ({figure(after, mv):.2f} mV)"))
worst = [supply(log) for log in args.supply]
for net in ("VDD", "VSS"):
    rows.append((f"worst supply wire {net}, 1.25 times the load",
                 f"{worst[0][net][0]:.2f}% ({worst[0][net][1]})", f"{worst[1][net][0]:.2f}% ({worst[1][net][1]})"))
trees = [clock_tree(log) for log in args.clock_tree]
rows.append(("clock insertion delay, skew (slow)", f"{trees[0][0]} ns, {trees[0][1]} ns", f"{trees[1][0]} ns, {trees[1][1]} ns"))
if args.floorplan:
    shares = [utilization(log) for log in args.floorplan]
    rows.append(("utilization, cells and macros over the core", f"{shares[0]}%", f"{shares[1]}%"))
rows.append(("placed cells", f"{figure(before, 'placed_cells'):,}", f"{figure(after, 'placed_cells'):,}"))
rows.append(("synthesized cells", f"{figure(before, 'synth_cells'):,}", f"{figure(after, 'synth_cells'):,}"))
rows.append(("registers", f"{figure(before, 'registers'):,}", f"{figure(after, 'registers'):,}"))
rows.append(("cell area", f"{figure(before, 'cell_area_um2'):,.0f} um2", f"{figure(after, 'cell_area_um2'):,.0f} um2"))
rows.append(("wire length", f"{figure(before, 'wire_length_um'):,.0f} um", f"{figure(after, 'wire_length_um'):,.0f} um"))
if args.eco_report:
    counts = eco_counts(args.eco_report)
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        ours = counts[name.replace("_", " ")]
        rows.append((name.replace("_", " ") + ", sign-off (ECO report)", "", f"{figure(after, name)} ({ours})"))

print(".. list-table::\n   :header-rows: 1\n")
print(f"   * - Figure\n     - {args.labels[0]}\n     - {args.labels[1]}")
for name, first, second in rows:
    print(f"   * - {name}\n     - {first}\n     - {second}")

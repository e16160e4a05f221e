#!/usr/bin/env python3
"""Slack before and after the change, by mode and corner, for the ECO report."""
import sys
from pathlib import Path

report, *runs = sys.argv[1:]
rows = {}
for path in runs:
    when = "before" if "before" in Path(path).name else "after"
    for line in Path(path).read_text().splitlines():
        mode, corner, point, setup, hold = line.split()
        rows.setdefault((mode, corner, point), {})[when] = (setup, hold)
lines = ["changed paths, setup and hold slack in ns before and after (a net by its driver, a register by its input)"]
worst = {}
for (mode, corner, point), values in sorted(rows.items(), key=lambda item: (item[0][0], item[0][1], item[0][2])):
    if point == "-":
        continue
    before = values.get("before", ("-", "-"))
    after = values.get("after", ("-", "-"))
    lines.append(f"  {mode:8s} {corner:5s} {point:52s} setup {before[0]:>8s} -> {after[0]:>8s}   hold {before[1]:>7s} -> {after[1]:>7s}")
    for index, side in enumerate(("setup", "hold")):
        if after[index] not in ("-", "INF"):
            key = (mode, corner, side)
            worst[key] = min(worst.get(key, float("inf")), float(after[index]))
lines.append("worst slack of the changed paths after the change")
for (mode, corner, side), value in sorted(worst.items()):
    lines.append(f"  {mode:8s} {corner:5s} {side:5s} {value:.3f} ns")
with open(report, "a") as stream:
    stream.write("\n".join(lines) + "\n")
if any(value < 0 for value in worst.values()):
    sys.exit("timing table: a changed path misses")

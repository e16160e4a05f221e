#!/usr/bin/env python3
"""Digest of a DEF's cells (name, master, place and orientation, fillers included), or its check against one."""
import argparse
import hashlib
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("--expect", help="committed digest that the DEF must match")
parser.add_argument("--write", help="write the digest here")
parser.add_argument("--release", default="1.3", help="release of the DEF, for the written digest's title")
args = parser.parse_args()

pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
cells = []
declared = None
section = False
with open(args.def_path) as stream:
    for line in stream:
        if line.startswith("COMPONENTS "):
            declared = int(line.split()[1])
            section = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not section or not line.lstrip().startswith("-"):
            continue
        match = pattern.match(line)
        if not match:
            sys.exit(f"cell digest: unparsed component line: {line.strip()}")
        name, master, _, x, y, orient = match.groups()
        cells.append(f"{name} {master} {x} {y} {orient}")
if declared is None or declared != len(cells):
    sys.exit(f"cell digest: {args.def_path} declares {declared} components and lists {len(cells)}")

cells.sort()
fillers = sum(1 for cell in cells if " sg13g2_fill_" in cell)
digest = hashlib.sha256("\n".join(cells).encode()).hexdigest()
text = f"cells {len(cells)}\nfillers {fillers}\nsha256 {digest}\n"
if args.write:
    Path(args.write).write_text(f"# Cells of release {args.release}'s final DEF (name, master, place, orientation), by scripts/cell_digest.py\n" + text)
if args.expect:
    expected = [line for line in Path(args.expect).read_text().splitlines() if not line.startswith("#")]
    if expected != text.splitlines():
        print("cell digest: FAIL, the start database differs from the committed digest")
        print("  expected: " + ", ".join(expected))
        print("  found:    " + ", ".join(text.splitlines()))
        sys.exit(1)
    print(f"cell digest: PASS, {len(cells)} cells with {fillers} fillers match")
else:
    sys.stdout.write(text)

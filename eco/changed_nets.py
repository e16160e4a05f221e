#!/usr/bin/env python3
"""DEF with only the named nets and their routes, from a routed DEF, for an incremental read."""
import re
import sys
from pathlib import Path

routed_path, names_path, out_path = sys.argv[1:4]
names = {name.replace("\\", "") for name in Path(names_path).read_text().split()}
header = []
nets = []
section = None
entry = []
with open(routed_path) as stream:
    for line in stream:
        if section is None:
            if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)\b", line):
                header.append(line)
            if line.startswith("NETS "):
                section = "nets"
            continue
        if line.startswith("END NETS"):
            break
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1].replace("\\", "")
            if name in names:
                nets.append("".join(entry))
            entry = []
found = {entry.split()[1].replace("\\", "") for entry in nets}
if found != names:
    sys.exit(f"changed nets: {sorted(names - found)} not in {routed_path}")
with open(out_path, "w") as stream:
    stream.writelines(header)
    stream.write(f"NETS {len(nets)} ;\n")
    stream.writelines(nets)
    stream.write("END NETS\nEND DESIGN\n")

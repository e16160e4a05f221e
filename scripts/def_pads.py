"""Pad ring of a routed DEF: die, pad cells, corners, bond pads and the net on each bond pad."""
import re

BONDPAD = "bondpad_70x70"
BONDPAD_SIZE = 70.0
BONDPAD_PREFIX = "IO_BOND_"
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+DIRECTION\s+(\w+)")
STATEMENT_NAME = re.compile(r"^\s*-\s+(\S+)")
BOND_CONNECTION = re.compile(r"\(\s*(" + BONDPAD_PREFIX + r"\S+)\s+pad\s*\)")


def read(path):
    """Return the die in um, the pad ring's instances, the ports and the net of each bond pad."""
    die = None
    units = None
    components = {}
    ports = {}
    bond_nets = {}
    section = None
    statement = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers]
                elif re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS)\b", line):
                    section = line.split()[0]
                continue
            if line.startswith("END " + section):
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and ("IOPad" in match[2] or "Corner" in match[2] or match[2] == BONDPAD):
                    name, cell, x, y, orient = match.groups()
                    components[name] = {"cell": cell, "x": int(x) / units, "y": int(y) / units, "orient": orient}
            elif section == "PINS":
                match = PIN.match(line)
                if match:
                    ports[match[1]] = match[3]
            else:
                # Nets: only the connection list at the head of each statement is read
                match = STATEMENT_NAME.match(line)
                if match:
                    statement = match[1]
                if statement and "(" in line:
                    for bond in BOND_CONNECTION.findall(line):
                        bond_nets[bond] = statement
                if line.rstrip().endswith(";") or "+ ROUTED" in line or "+ USE" in line:
                    statement = None
    if die is None or units is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return {"die": die, "components": components, "ports": ports, "bond_nets": bond_nets}


def pads(ring):
    """Every pad cell with its bond pad, side and the net that the bond pad carries."""
    width, height = ring["die"][2], ring["die"][3]
    result = []
    for name, pad in ring["components"].items():
        if "IOPad" not in pad["cell"]:
            continue
        bond = ring["components"].get(BONDPAD_PREFIX + name)
        if bond is None:
            raise ValueError(f"pad {name} has no bond pad {BONDPAD_PREFIX}{name}")
        x = bond["x"] + BONDPAD_SIZE / 2
        y = bond["y"] + BONDPAD_SIZE / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distances, key=distances.get)
        net = ring["bond_nets"].get(BONDPAD_PREFIX + name)
        result.append({"instance": name, "cell": pad["cell"], "bond": BONDPAD_PREFIX + name,
                       "x": x, "y": y, "side": side, "net": net})
    return result


def corners(ring):
    return [dict(instance=name, **cell) for name, cell in ring["components"].items() if "Corner" in cell["cell"]]

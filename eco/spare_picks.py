#!/usr/bin/env python3
"""Spare picks of a metal-only release, chosen once from the previous release's netlist, layout and slow-corner slack."""
import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from transplant import Netlist, read_liberty  # noqa: E402

REGS = "u_core.u_regs."
FIFO = "u_core.u_meas_fifo."
WIDTH = 4096
MASK = (1 << WIDTH) - 1

# Release picked for and the release it starts from
START = {"1.4": "1.3", "1.5": "1.4"}

# Plan's cost of one drive-2 spare 150 um from its path, slow corner
SPARE_REACH_UM = 150.0
SPARE_DELAY_NS = 0.72
SPARES_PER_NET = 2
# A select copy from a cell of drive 4 or more may take four
STRONG_DRIVE = 4
SPARES_PER_STRONG_NET = 4
MAX_FANOUT = 8


def fail(message):
    sys.exit(f"spare picks: {message}")


class Simulator:
    """Bit-parallel values of combinational nets over chosen and random register outputs."""

    def __init__(self, netlist, functions, sequential, fill):
        self.fill = fill
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.values = {}
        self.random = random.Random(1)
        self.code = {}

    # Uniform draws miss rare states such as a saturated count, so each search also runs with
    # register outputs mostly 1 and mostly 0, and only what holds in all three is taken.
    def draw(self):
        words = [self.random.getrandbits(WIDTH) for _ in range(4)]
        if self.fill == "ones":
            return words[0] | words[1] | words[2] | words[3]
        if self.fill == "zeros":
            return words[0] & words[1] & words[2] & words[3]
        return words[0]

    def exhaustive(self, nets):
        copies = WIDTH >> len(nets)
        for index, net in enumerate(nets):
            value = 0
            for pattern in range(1 << len(nets)):
                if pattern >> index & 1:
                    value |= ((1 << copies) - 1) << (pattern * copies)
            self.values[net] = value

    def combinational(self, instance, pin):
        master = self.netlist.instances[instance][0]
        return master not in self.sequential and (master, pin) in self.functions

    def value(self, net, overrides=None, memo=None):
        if overrides is None and net in self.values:
            return self.values[net]
        if memo is not None and net in memo:
            return memo[net]
        if net in ("1'b0", "1'b1"):
            return MASK if net == "1'b1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None or not self.combinational(*driver):
            if net not in self.values:
                self.values[net] = self.draw()
            return self.values[net]
        instance, out_pin = driver
        master, pins = self.netlist.instances[instance]
        inputs = {}
        for pin, input_net in pins.items():
            if pin == out_pin or input_net is None:
                continue
            if overrides and (instance, pin) in overrides:
                inputs[pin] = overrides[(instance, pin)]
            else:
                inputs[pin] = self.value(input_net, overrides, memo)
        result = eval(self.function(master, out_pin), {}, inputs) & MASK
        if overrides is None:
            self.values[net] = result
        elif memo is not None:
            memo[net] = result
        return result

    def function(self, master, pin):
        if (master, pin) not in self.code:
            text = re.sub(r"\)\s*\(", ")&(", self.functions[(master, pin)])
            self.code[(master, pin)] = compile(text, master, "eval")
        return self.code[(master, pin)]

    def cone(self, net):
        found = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None or not self.combinational(*driver):
                continue
            found.append(driver[0])
            for pin, input_net in self.netlist.instances[driver[0]][1].items():
                if pin != driver[1] and input_net and not input_net.startswith("1'b"):
                    stack.append(input_net)
        return found

    def endpoints(self, instance):
        """Sequential and macro pins in the fan-out of one gate."""
        found = set()
        seen = set()
        stack = [instance]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            master, pins = self.netlist.instances[current]
            for pin, net in pins.items():
                if net is None or (master, pin) not in self.functions:
                    continue
                for load, load_pin in self.netlist.loads[net]:
                    if self.combinational(load, self.output_pin(load)):
                        stack.append(load)
                    else:
                        found.add((load, load_pin))
        return found

    def fanout_nets(self, net):
        found = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            for load, _ in self.netlist.loads[current]:
                out_pin = self.output_pin(load)
                if out_pin and self.combinational(load, out_pin):
                    stack.append(self.netlist.instances[load][1][out_pin])
        return found

    def output_pin(self, instance):
        master, pins = self.netlist.instances[instance]
        for pin in pins:
            if (master, pin) in self.functions:
                return pin
        return None


def register(netlist, name):
    for instance, (master, pins) in netlist.instances.items():
        if instance == name or instance.startswith(name + "$"):
            return instance, pins
    fail(f"no register {name} in the netlist")


def equal_nets(simulator, target, scope):
    """Nets whose value equals the target, driver first, then buffered copies."""
    found = []
    for net, (instance, pin) in simulator.netlist.driver.items():
        if not scope(instance):
            continue
        if simulator.value(net) == target:
            found.append(net)
    return sorted(found)


def read_positions(def_path, names):
    """Placement of the named instances, in um."""
    positions = {}
    units = 1000
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as stream:
        for line in stream:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = pattern.match(line)
            if match and match.group(1).replace("\\", "") in names:
                positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return positions


def read_spares(report_path):
    """Spare cells by group, with master and place, from the ECO 3 report."""
    groups = {}
    group = None
    for line in Path(report_path).read_text().splitlines():
        match = re.match(r"\s+group (\S+) at", line)
        if match:
            group = match.group(1)
            groups[group] = {}
            continue
        match = re.match(r"\s+(spare_\S+) (\S+) \(([-\d.]+), ([-\d.]+)\)", line)
        if match and group:
            groups[group][match.group(1)] = (match.group(2), float(match.group(3)), float(match.group(4)))
    if not groups:
        fail(f"{report_path} lists no group")
    return groups


def read_used(table_path, release):
    """Spares that an earlier release took, from the spare table's used column. This release's own entries and
    later ones are left out, so that the picks come out the same after the table records them."""
    used = set()
    for line in Path(table_path).read_text().splitlines():
        if line.startswith("#") or line.startswith("group,"):
            continue
        fields = line.split(",")
        if len(fields) > 16 and fields[16]:
            for item in fields[16].split(" "):
                name, _, taken_by = item.partition(":")
                if float(taken_by) < float(release):
                    used.add(name)
    return used


LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}


def read_layers(def_path, names):
    """Routing layers of the named nets in the DEF's NETS section."""
    found = {}
    section = False
    current = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
            if current in names:
                found.setdefault(current, set()).update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line))
    return found


def read_slack(path):
    slack = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"SLACK (\S+) (\S+) (\S+)", line)
        if match:
            slack[(match.group(1), match.group(2))] = None if match.group(3) == "INF" else float(match.group(3))
    return slack


def read_slack_table(points_path, table_path):
    """Slack of the picks' points from the change's timing script: func rows in the order of the points file."""
    points = [line.split() for line in Path(points_path).read_text().splitlines() if line.strip()]
    rows = [line.split() for line in Path(table_path).read_text().splitlines() if line.startswith("func ")]
    if len(rows) != len(points):
        fail(f"{table_path} has {len(rows)} func rows for {len(points)} points")
    slack = {}
    for point, row in zip(points, rows):
        key = ("pin", f"{point[1]}/{point[2]}") if point[0] == "pin" else ("net", point[1])
        slack[key] = None if row[3] in ("INF", "-") else float(row[3])
    return slack


def search(netlist, functions, sequential, fill):
    """Nets and pins that the change needs, under one kind of random register state."""
    simulator = Simulator(netlist, functions, sequential, fill)
    in_regs = lambda instance: instance.startswith(REGS) or not instance.startswith("u_")  # noqa: E731

    # Register port state, every combination
    address = [register(netlist, f"{REGS}acc_addr[{bit}]")[1]["Q"] for bit in range(7)]
    state = [register(netlist, f"{REGS}state[{bit}]")[1]["Q"] for bit in range(2)]
    write = register(netlist, f"{REGS}acc_write")[1]["Q"]
    step = register(netlist, f"{REGS}acc_step")[1]["Q"]
    overflow_instance, overflow_pins = register(netlist, f"{REGS}overflow")
    simulator.exhaustive(address + state + [write, step, overflow_pins["Q"]])
    bits = [simulator.values[net] for net in address]

    def address_is(value):
        word = MASK
        for index, bit in enumerate(bits):
            word &= bit if value >> index & 1 else ~bit & MASK
        return word

    # State codes follow the RTL's enum order: IDLE, SERVE, HOP_WAIT
    serve = simulator.values[state[0]] & ~simulator.values[state[1]] & MASK
    id_read = serve & address_is(0x00)
    write_drops = serve & simulator.values[write] & address_is(0x09)

    decode = equal_nets(simulator, id_read, in_regs)
    clear = equal_nets(simulator, write_drops, in_regs)

    # Drop strobes: the sample flag register, and the record drop as the overflow flag's next state while it is clear
    sample_flag = register(netlist, "u_core.u_sample_if.sample_dropped")[1]["Q"]
    sample_drop = equal_nets(simulator, simulator.value(sample_flag), lambda instance: True)
    flag = simulator.values[overflow_pins["Q"]]
    clear_half = ~flag & MASK
    record_next = simulator.value(overflow_pins["D"]) & clear_half
    if bin(record_next).count("1") < 16:
        fail("the overflow flag's next state shows too few record drops to match")
    behind_flag = simulator.fanout_nets(overflow_pins["Q"])
    record_drop = sorted(net for net in netlist.driver
                         if net not in behind_flag and simulator.value(net) & clear_half == record_next)
    return {"decode": decode, "clear": clear, "sample_drop": sample_drop, "record_drop": record_drop}


def buffered_copies(netlist, functions, net, inverted_start=False):
    """Nets that carry the net's value or its complement through buffers and inverters alone, with their stage
    count. Simulation over random register states would also take a gate whose other inputs are 1 in all but
    rare states."""
    found = {}
    queue = [(net, inverted_start, 0)]
    while queue:
        current, inverted, depth = queue.pop(0)
        if current in found:
            continue
        found[current] = (inverted, depth)
        for load, _ in netlist.loads[current]:
            master, pins = netlist.instances[load]
            inputs = [pin for pin, value in pins.items() if value and (master, pin) not in functions]
            outputs = [pin for pin in pins if (master, pin) in functions]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            function = functions[(master, outputs[0])].replace(" ", "")
            if function == inputs[0]:
                queue.append((pins[outputs[0]], inverted, depth + 1))
            elif function in (f"~{inputs[0]}", f"~({inputs[0]})"):
                queue.append((pins[outputs[0]], not inverted, depth + 1))
    return found


def register_value(netlist, name):
    """Output net of a register and whether it holds the complement. A register that resets to 1 is mapped
    onto the library's reset-to-0 flop with its value inverted, which synthesis marks in the name."""
    instance, pins = register(netlist, name)
    return pins["Q"], re.search(r"\$_DFFE?_[PN][PN]1[PN]?_$", instance) is not None


def search_fifo(netlist, functions):
    """Copies of the core reset flag in either polarity with their stage counts, and true copies of each Gray
    write pointer bit."""
    found = {"core_clear": buffered_copies(netlist, functions, *register_value(netlist, "u_core.u_clk_rst.core_clear"))}
    for bit in range(9):
        copies = buffered_copies(netlist, functions, *register_value(netlist, f"{FIFO}wr_gray[{bit}]"))
        found[f"wr_gray{bit}"] = sorted(net for net, (inverted, _) in copies.items() if not inverted)
    return found


def changes_1p4(netlist, functions, sequential):
    found = [search(netlist, functions, sequential, fill) for fill in ("uniform", "ones", "zeros")]
    decode, clear, sample_drop, record_drop = (sorted(set.intersection(*(set(run[key]) for run in found)))
                                               for key in ("decode", "clear", "sample_drop", "record_drop"))
    if not decode:
        fail("the netlist holds no net for the ID read decode; three spares in series would be needed")
    if not clear:
        fail("the netlist holds no net for the DROPS write")
    if not sample_drop or not record_drop:
        fail("no net found for the sample or record drop")

    # Changes at register inputs
    changes = []
    for field, drop in (("drops_samples", sample_drop), ("drops_records", record_drop)):
        instance, pins = register(netlist, f"{REGS}{field}[0]")
        changes.append({"what": f"DROPS.{field[6:].upper()} bit 0 takes the drop in the clear's cycle",
                        "load": (instance, "D"), "old": pins["D"], "select": clear, "one": drop})
    # Each changed ID bit takes a MUX2 on the ID read decode, whose other input is the constant it reads
    for bit, constant in ((0, "tie0"), (1, "tie1")):
        instance, pins = register(netlist, f"{REGS}rdata[{bit}]")
        changes.append({"what": f"ID bit {bit} reads {constant[-1]}", "load": (instance, "D"), "old": pins["D"],
                        "select": decode, "one": [constant]})
    return changes, [f"ID read decode nets: {' '.join(decode)}", f"DROPS write nets: {' '.join(clear)}"]


def changes_1p5(netlist, functions, sequential):
    nets = search_fifo(netlist, functions)
    for key, names in nets.items():
        if not names:
            fail(f"no net found for {key}")

    # Each synchronized read pointer bit takes the Gray write pointer's bit while the core reset is set, ahead
    # of the decode to binary. The bit's scan path stays on the register output. The top bit comes first,
    # since its path runs through the whole decode and so takes the nearest spare. The select path runs
    # through the decode too, so it takes an early copy of the flag from a strong driver, in either polarity,
    # with the data inputs swapped for the complement.
    strength = {}
    for net in nets["core_clear"]:
        master = netlist.instances[netlist.driver[net][0]][0]
        match = re.search(r"_(\d+)$", master)
        strength[net] = int(match.group(1)) if match else 1
    select_info = {net: (inverted, depth, strength[net]) for net, (inverted, depth) in nets["core_clear"].items()}
    changes = []
    for bit in reversed(range(9)):
        pins = register(netlist, f"{FIFO}u_rd_ptr_sync.q[{bit}]")[1]
        loads = sorted((load, pin) for load, pin in netlist.loads[pins["Q"]] if pin != "SCD")
        if not loads:
            fail(f"read pointer bit {bit} drives no decode")
        changes.append({"what": f"read pointer bit {bit} on clk takes the Gray write pointer in the core reset",
                        "load": loads[0], "more": loads[1:], "old": pins["Q"], "select": sorted(select_info),
                        "select_info": select_info, "one": nets[f"wr_gray{bit}"]})
    return changes, [f"core reset nets: {len(select_info)}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, choices=sorted(START))
    parser.add_argument("--netlist", required=True, help="the start release's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the start release's final DEF")
    parser.add_argument("--spares", required=True, help="ECO 3 report, which lists the spare groups")
    parser.add_argument("--table", required=True, help="spare table with the used column")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blocked", help="spares that a trial route could not reach, with the reason")
    parser.add_argument("--slack", help="slow-corner slack of the changed pins and nets (pick_slack.tcl)")
    parser.add_argument("--slack-table", nargs=2, metavar=("POINTS", "TABLE"),
                        help="slow-corner slack of the points written by --pins, from eco/metal_timing.tcl")
    parser.add_argument("--pins", help="write the pins and nets whose slack the picks need, and stop")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs, functions, sequential = read_liberty(args.liberty)
    netlist = Netlist(args.netlist, outputs)
    changes, found_lines = {"1.4": changes_1p4, "1.5": changes_1p5}[args.release](netlist, functions, sequential)
    release = args.release
    prefix = "eco" + release.split(".")[1]

    if args.pins:
        with open(args.pins, "w") as stream:
            for change in changes:
                stream.write(f"pin {change['load'][0]} {change['load'][1]}\n")
                for net in change["select"] + change["one"] + [change["old"]]:
                    if net in netlist.driver:
                        stream.write(f"net {net}\n")
        return

    # Nearest group that still holds the cell
    groups = read_spares(args.spares)
    used = read_used(args.table, release)
    loads = [change["load"][0] for change in changes]
    sources = set()
    for change in changes:
        for net in change["select"] + change["one"]:
            if net in netlist.driver:
                sources.add(netlist.driver[net][0])
                sources.update(load for load, _ in netlist.loads[net])
    places = read_positions(args.def_path, set(loads) | sources)
    missing = [name for name in loads if name not in places]
    if missing:
        fail(f"no place in the DEF for {missing}")
    slack = read_slack(args.slack) if args.slack else {}
    if args.slack_table:
        slack = read_slack_table(*args.slack_table)
    layers = read_layers(args.def_path, {net for change in changes for net in change["select"] + change["one"]})
    taken = set(used)
    blocked = {}
    if args.blocked:
        for line in Path(args.blocked).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, reason = line.split(None, 1)
                blocked[name] = reason
    taken |= set(blocked)

    def reach(net, place):
        """A net that routes anew only on the change's layers first, then the nearest, then the one with most slack."""
        cells = [netlist.driver[net][0]] + [load for load, _ in netlist.loads[net]]
        distance = min(abs(places[cell][0] - place[0]) + abs(places[cell][1] - place[1]) for cell in cells if cell in places)
        return (bool(layers.get(net, set()) - LOW_LAYERS), round(distance, 1), -(slack.get(("net", net)) or 0), net)

    def nearest(kind, place):
        best = None
        for group, cells in sorted(groups.items()):
            for name, (master, x, y) in cells.items():
                if not name.endswith("_" + kind) or name in taken:
                    continue
                distance = abs(x - place[0]) + abs(y - place[1])
                if best is None or distance < best[0]:
                    best = (distance, group, name)
        if best is None:
            fail(f"no group holds a free {kind}")
        return best

    lines = [f"# Spare picks of release {release}, written once by eco/spare_picks.py from release {START[release]}'s final netlist,",
             "# DEF, ECO 3 report, slow-corner slack and the spares that a trial route could not reach.",
             "# eco/metal_eco.tcl replays them and never chooses again.",
             "# use SPARE PIN NET: the spare input leaves its tie net for NET",
             "# drive SPARE PIN NEWNET INSTANCE PIN: the spare output takes over INSTANCE's pin on a new net",
             "# tie INSTANCE PIN TIECELL NEWNET: the pin leaves its net for the tie cell's output",
             "# A net that the change touches routes anew, so a net that runs today on Metal1 to Metal3 only",
             "# is taken before a nearer one that also runs higher."]
    # A net takes at most two spares, or four for a strong select driver, so that no weak driver gets a long
    # new load for each, and stays within the library's fanout limit
    spares_on = {}

    def open_nets(nets, info=None):
        def limit(net):
            return SPARES_PER_STRONG_NET if info and info[net][2] >= STRONG_DRIVE else SPARES_PER_NET
        found = [net for net in nets if spares_on.get(net, 0) < limit(net)
                 and len(netlist.loads[net]) + spares_on.get(net, 0) < MAX_FANOUT]
        if not found:
            fail(f"every net of {nets} already drives its spares or {MAX_FANOUT} pins")
        return found

    if any(change.get("more") for change in changes):
        lines.insert(6, "# load INSTANCE PIN NEWNET: a further pin moves onto a spare output's new net")
    report = []
    for name, reason in sorted(blocked.items()):
        lines.append(f"# skipped {name}: {reason}")
    for index, change in enumerate(changes):
        load, load_pin = change["load"]
        distance, group, mux = nearest("mux2", places[load])
        taken.add(mux)
        endpoint_slack = slack.get(("pin", f"{load}/{load_pin}"))
        cost = SPARE_DELAY_NS * max(1.0, distance / SPARE_REACH_UM)
        if endpoint_slack is not None and endpoint_slack < cost:
            fail(f"{load}/{load_pin} has {endpoint_slack:.3f} ns, less than the spare's {cost:.2f} ns at {distance:.0f} um")
        spare_place = groups[group][mux][1:]
        info = change.get("select_info")
        if info:
            strong = [net for net in change["select"] if info[net][2] >= STRONG_DRIVE]
            select = min(open_nets(strong or change["select"], info),
                         key=lambda net: (info[net][1], reach(net, spare_place)))
        else:
            select = min(open_nets(change["select"]), key=lambda net: reach(net, spare_place))
        swapped = bool(info and info[select][0])
        zero, one_pin = ("A1", "A0") if swapped else ("A0", "A1")
        spares_on[select] = spares_on.get(select, 0) + 1
        lines.append(f"# {change['what']}: {group}, {distance:.1f} um from {load}, slack {endpoint_slack} ns"
                     f" against {cost:.2f} ns" + (", select inverted" if swapped else ""))
        lines.append(f"use {mux} {zero} {change['old']}")
        if change["one"] == ["tie1"]:
            # The select itself stands for the 1, as S ? S : old is S ? 1 : old. A tie-high cell that drives a pin
            # for the first time counts as a new cell in the frozen netlist.
            lines.append(f"use {mux} A1 {select}")
        elif change["one"] == ["tie0"]:
            lines.append(f"# {mux} A1 stays on the group's tie-low net")
        else:
            one = min(open_nets(change["one"]), key=lambda net: reach(net, spare_place))
            if one != select:
                spares_on[one] = spares_on.get(one, 0) + 1
            lines.append(f"use {mux} {one_pin} {one}")
        lines.append(f"use {mux} S {select}")
        lines.append(f"drive {mux} X {prefix}_n{index} {load} {load_pin}")
        for other, other_pin in change.get("more", []):
            lines.append(f"load {other} {other_pin} {prefix}_n{index}")
        report.append((change["what"], group, mux, distance, endpoint_slack, cost))

    Path(args.out).write_text("\n".join(lines) + "\n")
    for what, group, mux, distance, endpoint_slack, cost in report:
        print(f"PICK {mux:28s} {distance:7.1f} um  slack {endpoint_slack} ns  spare cost {cost:.2f} ns  {what}")
    for line in found_lines:
        print(line)


if __name__ == "__main__":
    main()

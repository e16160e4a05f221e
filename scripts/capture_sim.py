#!/usr/bin/env python3
"""Scan capture of the routed netlist with routed delays, every flop against the RTL's next state."""
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import MODELS  # noqa: E402

TESTBENCH = ROOT / "tests/scan/capture_tb.sv"
TIMEOUT_S = 900
CHAINS = 4
PERIOD = 40.0
# Ports that the pattern drives, the held ones among them. The testbench leaves the other inputs unknown.
DRIVEN = re.compile(r"(clk|rst_n|test_mode|scan_en|scan_in\[\d\]|smp_i\[\d\]|smp_q\[\d\]|spi_cs_n|spi_mosi)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w\[\]\.$]+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)
REGISTER = re.compile(r"(?P<path>.+?)(?:\[(?P<bit>\d+)\])?\$_(?P<kind>[A-Za-z0-9_]+)")
# Synthesis builds a register that resets to 1 from a reset-to-0 flop, which then holds the complement.
COMPLEMENT = re.compile(r"DFFE?_[NP][NP]1")
FLOP_CELL = re.compile(r"sg13g2_sdfrbpq_\d+$")
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
CONSTANT = re.compile(r"\d+'[bB][01]$")


def fail(message):
    print(f"CAPTURE SIM FAIL: {message}")
    sys.exit(1)


def read_report(path):
    if not Path(path).is_file():
        fail(f"no chain report {path}")
    chains = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 5 or not all(field.isdigit() for field in fields[:3]):
            fail(f"unparsed line in {path}: {line!r}")
        chains[int(fields[0])] = (int(fields[1]), fields[3].replace("\\", ""))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def read_rtl_list(design, build):
    """RTL files of a design list, with its build/ entries under the given build folder."""
    if not Path(design).is_file():
        fail(f"no design list {design}")
    files = []
    for name in json.loads(Path(design).read_text())["files"]:
        path = Path(build) / name.removeprefix("build/") if name.startswith("build/") else ROOT / name
        if not path.is_file():
            fail(f"no RTL file {path} from {design}")
        files.append(path)
    return files


def output_pins():
    """Output pins of every cell, pad and SRAM kind, from their simulation models."""
    outputs = defaultdict(set)
    for model in MODELS:
        if not model.is_file():
            fail(f"no model {model}")
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", model.read_text(), re.M | re.S):
            for names in re.findall(r"^\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", match.group(2), re.M):
                outputs[match.group(1)].update(name.strip() for name in names.split(","))
    return outputs


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [name.strip() for name in expression[1:-1].split(",") if name.strip()]
    return [expression] if expression else []


class Netlist:
    def __init__(self, text, outputs):
        self.cells = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for match in INSTANCE.finditer(text):
            kind, name = match.group(1), match.group(2).strip().lstrip("\\")
            if kind in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net_names(nets) for pin, nets in PIN.findall(match.group(3))}
            self.cells[name] = (kind, pins)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs.get(kind, ()):
                        self.driver[net] = (name, pin)
                    else:
                        self.sinks[net].append((name, pin))
        self.flops = [name for name, (kind, _) in self.cells.items() if FLOP_CELL.match(kind)]
        self.sources = {}

    def pin_net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def tied_clock(self, name):
        """A flop whose clock pin is a constant or a tie cell's output."""
        net = self.pin_net(name, "CLK")
        if net is None:
            return False
        driver = self.driver.get(net)
        return bool(CONSTANT.match(net)) or (driver is not None and self.cells[driver[0]][0] in TIE_CELLS)

    def clock_port(self, net):
        """The clock port that a net comes from through buffers, inverters and clock gates, None through anything else."""
        for _ in range(64):
            if net not in self.driver:
                return None
            name, _ = self.driver[net]
            kind, pins = self.cells[name]
            if kind == "sg13g2_IOPadIn":
                return pins["pad"][0]
            if re.match(r"sg13g2_(buf|inv|dlygate)\w*$", kind):
                net = pins["A"][0]
            elif re.match(r"sg13g2_s?lgcp_\d+$", kind):
                net = pins["CLK"][0]
            else:
                return None
        return None

    def cone(self, net, clock=False):
        """SRAMs and undriven ports that reach a net through logic, stopping at registers and latches."""
        key = (net, clock)
        if key in self.sources:
            return self.sources[key]
        self.sources[key] = frozenset()
        found = set()
        if net not in self.driver:
            if not re.match(r"\d+'b[01]$", net) and not DRIVEN.match(net):
                found.add(f"pin {net}")
        else:
            name, pin = self.driver[net]
            kind, pins = self.cells[name]
            if kind.startswith("RM_IHPSG13"):
                found.add(f"SRAM {name}")
            elif kind == "sg13g2_IOPadIn":
                found |= self.cone(pins["pad"][0], clock)
            elif FLOP_CELL.match(kind) or kind.startswith("sg13g2_dll"):
                pass
            elif kind.startswith("sg13g2_slgcp"):
                for input_pin in ("GATE", "SCE"):
                    found |= self.cone(pins[input_pin][0])
                found |= self.cone(pins["CLK"][0], True)
            elif clock and kind.startswith("sg13g2_mux2"):
                # Test mode selects the core clock at every clock mux
                found |= self.cone(pins["A1"][0], True)
            else:
                for input_pin, nets in pins.items():
                    if input_pin != pin:
                        for input_net in nets:
                            found |= self.cone(input_net, clock)
        self.sources[key] = frozenset(found)
        return self.sources[key]

    def flop_sources(self, name):
        return self.cone(self.pin_net(name, "D")) | self.cone(self.pin_net(name, "CLK"), True)

    def follow(self, net):
        """The scan flop or scan output that a net reaches through buffers, inverters and lockup latches."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, pin in self.sinks.get(current, []):
                kind, pins = self.cells[name]
                if FLOP_CELL.match(kind) and pin == "SCD":
                    found.append((name, parity))
                elif kind == "sg13g2_IOPadOut16mA" and pin == "c2p" and pins["pad"][0].startswith("scan_out"):
                    found.append((f"port {pins['pad'][0]}", parity))
                elif re.match(r"sg13g2_(buf|dlygate)\w*$", kind):
                    queue.append((pins["X"][0], parity))
                elif re.match(r"sg13g2_and2_\d+$", kind) and self.cone_is_test_mode(pins, pin):
                    queue.append((pins["X"][0], parity))
                elif re.match(r"sg13g2_inv\w*$", kind):
                    queue.append((pins["Y"][0], parity ^ 1))
                elif kind.startswith("sg13g2_dll") and pin == "D":
                    queue.append((pins["Q"][0], parity))
        return found

    def cone_is_test_mode(self, pins, pin):
        """An AND gate whose other input is test_mode, as at each scan output."""
        other = pins["B" if pin == "A" else "A"][0]
        while other in self.driver:
            name, _ = self.driver[other]
            kind, driver_pins = self.cells[name]
            if kind == "sg13g2_IOPadIn":
                return driver_pins["pad"] == ["test_mode"]
            if not re.match(r"sg13g2_buf\w*$", kind):
                return False
            other = driver_pins["A"][0]
        return False

    def chain(self, index):
        """Flops of one chain from its scan input, each with the inversion from the scan input to it."""
        pad = next((name for name, (kind, pins) in self.cells.items()
                    if kind == "sg13g2_IOPadIn" and pins.get("pad") == [f"scan_in[{index}]"]), None)
        if pad is None:
            fail(f"no pad on scan_in[{index}]")
        flops = []
        parity = 0
        net = self.cells[pad][1]["p2c"][0]
        seen = set()
        while True:
            following = self.follow(net)
            if len(following) != 1:
                place = flops[-1][0] if flops else f"scan_in[{index}]"
                fail(f"chain {index} leads from {place} to {len(following)} scan inputs, not one")
            name, step = following[0]
            parity ^= step
            if name.startswith("port "):
                if name != f"port scan_out[{index}]":
                    fail(f"chain {index} ends at {name}")
                return flops, parity
            if name in seen:
                fail(f"chain {index} loops at {name}")
            seen.add(name)
            flops.append((name, parity))
            net = self.pin_net(name, "Q")


def plant(text, netlist, chains, fault, victim):
    """A copy of the netlist with one chain link cut or one flop's functional input tied low."""
    if fault == "link":
        victim = chains[2][0][100][0]
        pin = "SCD"
    elif victim not in netlist.cells:
        fail(f"no flop {victim} to plant the fault at")
    else:
        pin = "D"
    match = next(match for match in INSTANCE.finditer(text) if match.group(2).strip().lstrip("\\") == victim)
    body = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0 )", match.group(0))
    print(f"capture sim: fault planted, {pin} of {victim} tied low")
    return text[:match.start()] + body + text[match.end():]


def clock_spare(text, netlist):
    """A copy of the netlist with one tied spare flop's clock pin on a leaf of the core clock."""
    victim = min((name for name in netlist.flops if name.startswith("spare_") and netlist.tied_clock(name)), default=None)
    if victim is None:
        fail("no spare flop with a tied clock to plant the fault at")
    leaves = defaultdict(int)
    for name in netlist.flops:
        leaves[netlist.pin_net(name, "CLK")] += 1
    leaf = next((net for net in sorted(leaves) if net and leaves[net] > 1 and netlist.clock_port(net) == "clk"), None)
    if leaf is None:
        fail("no leaf of the core clock to plant the fault on")
    match = next(match for match in INSTANCE.finditer(text) if match.group(2).strip().lstrip("\\") == victim)
    body = re.sub(r"\.CLK\([^()]*\)", f".CLK({leaf})", match.group(0))
    print(f"capture sim: fault planted, CLK of {victim} moved from {netlist.pin_net(victim, 'CLK')} to {leaf}")
    return text[:match.start()] + body + text[match.end():]


def reference(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


def write_map(path, flops, registers, srams, outputs):
    """Testbench tasks: read the flops, deposit the RTL registers from them and read those back."""
    lines = [f"localparam int FLOPS = {len(flops)};", ""]
    lines += ["task automatic read_netlist(output logic [FLOPS-1:0] q);"]
    lines += [f"  q[{index}] = u_chip.{reference(name)}.Q;" for index, name in enumerate(flops)]
    lines += ["endtask", ""]

    width = 1 << max(max((bit for bits in registers.values() for bit, _, _ in bits), default=0) + 1, 1).bit_length()
    lines += ["task automatic deposit_rtl(input logic [FLOPS-1:0] q);", f"  logic [{width - 1}:0] value;"]
    for variable, bits in registers.items():
        target = f"u_rtl.{variable}"
        lines.append("  value = 'x;")
        lines += [f"  value[{bit}] = {'~' if inverted else ''}q[{index}];" for bit, index, inverted in bits]
        lines.append(f"  force {target} = type({target})'(value[$bits({target})-1:0]);")
        lines.append(f"  release {target};")
    lines += ["endtask", ""]

    lines += ["task automatic read_rtl(output logic [FLOPS-1:0] q);", f"  logic [{width - 1}:0] value;", "  q = 'z;"]
    for variable, bits in registers.items():
        lines.append(f"  value = u_rtl.{variable};")
        lines += [f"  q[{index}] = {'~' if inverted else ''}value[{bit}];" for bit, index, inverted in bits]
    lines += ["endtask", ""]

    lines += ["task automatic write_widths(input int file);"]
    lines += [f"  $fdisplay(file, \"W {number} %0d\", $bits(u_rtl.{variable}));" for number, variable in enumerate(registers)]
    lines += ["endtask", ""]

    # The two designs' SRAMs never hold the same data, so their read data is unknown on both sides.
    lines += ["task automatic hold_sram_outputs();"]
    for name, kind in srams:
        for pin in sorted(outputs[kind]):
            lines.append(f"  force u_chip.{reference(name)}.{pin} = 'x;")
            lines.append(f"  force u_rtl.{name}.{pin} = 'x;")
    lines += ["endtask"]
    path.write_text("\n".join(lines) + "\n")


def build_sdf(source, target, top):
    """A copy of the SDF for the renamed top, without the bond pads, which the netlist does not hold."""
    if not Path(source).is_file():
        fail(f"no SDF {source}")
    dropped = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if "IO_BOND_" in line and line.lstrip().startswith("(INTERCONNECT"):
                dropped += 1
                continue
            writer.write(line.replace('(CELLTYPE "plr_chip")', f'(CELLTYPE "{top}")'))
    return dropped


def parse_states(path, flops, patterns):
    records = defaultdict(dict)
    widths = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["W"] and len(fields) == 3:
            widths[int(fields[1])] = int(fields[2])
        elif fields[:1] in (["L"], ["C"], ["R"]) and len(fields) == 3 and len(fields[2]) == flops:
            # Bit 0 of each vector is printed last
            records[fields[0]][int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["I"] and len(fields) == 6:
            records["I"][int(fields[1])] = " ".join(fields[2:])
        else:
            fail(f"unparsed line in {path}: {line[:100]!r}")
    for kind in "LCRI":
        if sorted(records[kind]) != list(range(patterns)):
            fail(f"{path} has {kind} records of patterns {sorted(records[kind])[:5]}..., not 0 to {patterns - 1}")
    return records, widths


def parse_violations(path):
    """Timing-check violations: time in ns, instance below the testbench, cell and the whole row."""
    found = []
    if not Path(path).exists():
        fail(f"no timing-check report {path}")
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:4] != ["t", "instance", "cell", "check"]:
        fail(f"{path} does not start with its header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 8 or not fields[0].isdigit() or not fields[1].startswith("capture_tb."):
            fail(f"unparsed line in {path}: {line[:120]!r}")
        found.append((int(fields[0]) / 1000.0, fields[1].removeprefix("capture_tb."), fields[2], line))
    return found


def cone_reason(sources):
    srams = sorted(source.removeprefix("SRAM ") for source in sources if source.startswith("SRAM"))
    pins = sorted(source.removeprefix("pin ") for source in sources if source.startswith("pin"))
    if srams:
        return "SRAM read data (" + ", ".join(srams) + ")"
    if pins:
        return "pin not driven by the pattern (" + ", ".join(pins) + ")"
    return "unknown in the RTL"


def check_run(run, netlist, chains, shifts, position, outcomes, checks, sram_checks, faults):
    """Load, unload, timing checks and the comparison of one run's patterns."""
    folder, first, patterns = run["folder"], run["first"], run["count"]
    records, widths = parse_states(folder / "states.txt", len(netlist.flops), patterns)
    trace = folder / "trace.txt"
    rows = [line.split() for line in trace.read_text().splitlines()]
    edges = shifts + patterns * (shifts + 1)
    if len(rows) != edges or any(len(row) != 3 or len(row[1]) != CHAINS or len(row[2]) != CHAINS for row in rows):
        fail(f"trace {trace} has {len(rows)} of {edges} edges or a malformed line")
    captures = [shifts + pattern * (shifts + 1) for pattern in range(patterns)]

    # Load: each flop holds the bit shifted in that many edges before the capture
    # Unload: scan_out after each edge from the capture on shows the chain from its far end.
    load_errors = defaultdict(list)
    unload_errors = defaultdict(list)
    for pattern, capture in enumerate(captures):
        loaded = records["L"][pattern]
        captured = records["C"][pattern]
        for chain, (flops, out_parity) in chains.items():
            column = CHAINS - 1 - chain
            for offset, (name, parity) in enumerate(flops):
                bit = rows[capture - 1 - offset][1][column]
                want = str(int(bit) ^ parity) if bit in "01" else "x"
                if loaded[position[name]] != want:
                    load_errors[chain].append((pattern, name))
                seen = rows[capture + len(flops) - 1 - offset][2][column]
                held = captured[position[name]]
                want = str(int(held) ^ parity ^ out_parity) if held in "01" else held
                if seen != want:
                    unload_errors[chain].append((pattern, name))
    for chain, errors in sorted(load_errors.items()):
        faults.append(f"{folder.name}: chain {chain} loaded {len(errors)} flop values wrong, "
                      f"first {errors[0][1]} in pattern {first + errors[0][0]}")
    for chain, errors in sorted(unload_errors.items()):
        faults.append(f"{folder.name}: chain {chain} unloaded {len(errors)} values unlike the captured flops, "
                      f"first {errors[0][1]} in pattern {first + errors[0][0]}")

    # Timing checks: at a flop within half a period of a capture edge the flop is undecided, anywhere else the
    # run fails. The SRAMs' read data is unknown on both sides, so their checks are only counted.
    late = defaultdict(set)
    capture_times = [PERIOD / 2 + PERIOD * capture for capture in captures]
    for time_ns, scope, kind, line in parse_violations(folder / "violations.txt"):
        instance = scope.split(".", 1)[1] if "." in scope else scope
        if kind.startswith("RM_IHPSG13"):
            sram_checks.append(scope)
            continue
        pattern = next((number for number, at in enumerate(capture_times) if abs(time_ns - at) < PERIOD / 2), None)
        if scope.startswith("u_chip.") and FLOP_CELL.match(kind) and pattern is not None:
            late[instance].add(pattern)
        checks.append((time_ns, scope, line))
        if not (scope.startswith("u_chip.") and FLOP_CELL.match(kind) and pattern is not None):
            faults.append(f"{folder.name}: timing check violated at {scope} ({kind}) at {time_ns:.3f} ns")

    for name in netlist.flops:
        index = position[name]
        for pattern in range(patterns):
            want = records["R"][pattern][index]
            held = records["C"][pattern][index]
            number = first + pattern
            if want not in "01":
                outcomes[name].append(("unknown", number))
            elif pattern in late.get(name, ()):
                outcomes[name].append(("undecided", f"timing check violated at capture {number}"))
            elif held not in "01":
                outcomes[name].append(("undecided", f"netlist {held} where the RTL has {want}, pattern {number}"))
            elif held != want:
                outcomes[name].append(("mismatch", f"netlist {held}, RTL {want}, pattern {number}"))
            else:
                outcomes[name].append(("match", number))
    inputs = {first + pattern: value for pattern, value in records["I"].items()}
    return widths, inputs


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True, help="scan chain report")
    parser.add_argument("--design", required=True, help="design list that names the RTL")
    parser.add_argument("--build", required=True, help="folder of the design list's build/ entries")
    parser.add_argument("--sdf", required=True, help="routed delays of the netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top}, {scope}, {sdf}, {violations} and {args}")
    parser.add_argument("--patterns", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, one thread each")
    parser.add_argument("--uncompared", help="write the not-comparable flops here")
    parser.add_argument("--fault", choices=["link", "data", "protocol", "spare_clocked"], help="plant a fault")
    parser.add_argument("--fault-flop", default="u_core.g_lane[0].u_lane.s2_i[0]$_DFF_PP0_")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    chains_reported = read_report(options.report)
    rtl = read_rtl_list(options.design, options.build)
    if not Path(options.netlist).is_file():
        fail(f"no netlist {options.netlist}")
    text = Path(options.netlist).read_text()
    outputs = output_pins()
    netlist = Netlist(text, outputs)
    if options.fault == "spare_clocked":
        text = clock_spare(text, netlist)
        netlist = Netlist(text, outputs)

    # Flops with a constant clock (the spares) stand on no chain and are left out of the run
    tied = {name for name in netlist.flops if netlist.tied_clock(name)}
    netlist.flops = [name for name in netlist.flops if name not in tied]
    print(f"capture sim: {len(tied)} flops with a tied clock pin skipped")
    if not netlist.flops:
        fail(f"no scan flop in {options.netlist}")

    # Chains, traced from each scan input
    chains = {index: netlist.chain(index) for index in range(CHAINS)}
    for index, (flops, _) in chains.items():
        length, first = chains_reported[index]
        if len(flops) != length or flops[0][0] != first:
            fail(f"chain {index} traced {len(flops)} flops from {flops[0][0]}, the report {length} from {first}")
    chained = {name for flops, _ in chains.values() for name, _ in flops}
    unchained = [name for name in netlist.flops if name not in chained]
    if unchained:
        fail(f"{len(unchained)} flops on no chain, first {unchained[0]}")
    shifts = max(len(flops) for flops, _ in chains.values())

    if options.fault in ("link", "data"):
        text = plant(text, netlist, chains, options.fault, options.fault_flop)

    # Netlist copy with its top renamed, beside the RTL's plr_chip
    top = "plr_chip_routed"
    text, renamed = re.subn(r"^module\s+plr_chip\b", f"module {top}", text, count=1, flags=re.M)
    if not renamed:
        fail(f"no module plr_chip in {options.netlist}")
    copy = out / f"{top}.v"
    copy.write_text(text)
    sdf = out / f"{top}.sdf"
    dropped = build_sdf(options.sdf, sdf, top)
    print(f"capture sim: {len(netlist.flops)} flops on {CHAINS} chains of up to {shifts}, "
          f"SDF {options.sdf} ({dropped} bond pad wires left out)")

    # Flops against RTL register bits
    registers = defaultdict(list)
    mapping = {}
    for index, name in enumerate(netlist.flops):
        match = REGISTER.fullmatch(name)
        if not match:
            continue
        bit = int(match.group("bit") or 0)
        registers[match.group("path")].append((bit, index, bool(COMPLEMENT.match(match.group("kind")))))
        mapping[name] = (match.group("path"), bit)
    srams = [(name, kind) for name, (kind, _) in netlist.cells.items() if kind.startswith("RM_IHPSG13")]
    write_map(out / "capture_map.svh", netlist.flops, registers, srams, outputs)

    # Simulation: the patterns split over runs side by side, each with its own load and seed
    files = out / "files.f"
    files.write_text("\n".join([f"+incdir+{out}"] + [str(path) for path in MODELS + rtl + [copy, TESTBENCH]]) + "\n")
    runs = []
    first = 0
    for job in range(min(options.jobs, options.patterns)):
        count = options.patterns // options.jobs + (job < options.patterns % options.jobs)
        folder = out / f"run{job}"
        folder.mkdir(exist_ok=True)
        for stale in folder.iterdir():
            stale.unlink()
        seed = options.seed * 1000 + job
        args = f"+shifts={shifts} +patterns={count} +seed={seed} +trace={folder / 'trace.txt'} +states={folder / 'states.txt'}"
        if options.fault == "protocol":
            args += " +enable_offset=8"
        command = options.simulator.format(files=files, top="capture_tb", scope="capture_tb.u_chip", sdf=sdf,
                                           violations=folder / "violations.txt", args=args)
        log = open(folder / "simulation.log", "w")
        process = subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
        runs.append({"folder": folder, "first": first, "count": count, "seed": seed, "process": process, "log": log})
        first += count
    if options.fault == "protocol":
        print("capture sim: fault planted, scan_en moves 8 ns from the edges around each capture")
    print(f"capture sim: {options.patterns} patterns in {len(runs)} runs, seeds {', '.join(str(run['seed']) for run in runs)}")
    deadline = time.monotonic() + TIMEOUT_S
    for run in runs:
        try:
            run["process"].wait(timeout=max(deadline - time.monotonic(), 1))
        except subprocess.TimeoutExpired:
            for other in runs:
                other["process"].kill()
            fail(f"simulation ran past {TIMEOUT_S} s, see {run['folder']}")
        run["log"].close()
    crashed = []
    for run in runs:
        log = run["folder"] / "simulation.log"
        lines = log.read_text().splitlines()
        for line in [line for line in lines if re.search(r"\berror\b|capture:", line, re.I)][:5]:
            print(f"capture sim: run {run['folder'].name}: {line}")
        if run["process"].returncode != 0 or not (run["folder"] / "states.txt").exists():
            crashed.append(f"{run['folder'].name} exit {run['process'].returncode}")
    annotation = [line for line in (runs[0]["folder"] / "simulation.log").read_text().splitlines() if line.startswith("[sdf]")]
    if not annotation:
        fail(f"no SDF annotation reported in {runs[0]['folder'] / 'simulation.log'}")
    print(f"capture sim: {annotation[0][:400]}")
    if crashed:
        fail(f"simulation ended with {', '.join(crashed)}, see {out}/run*/simulation.log")

    # Every flop, every pattern
    position = {name: index for index, name in enumerate(netlist.flops)}
    outcomes = defaultdict(list)
    faults = []
    checks = []
    sram_checks = []
    widths = {}
    inputs = {}
    for run in runs:
        found = check_run(run, netlist, chains, shifts, position, outcomes, checks, sram_checks, faults)
        widths.update(found[0])
        inputs.update(found[1])

    # A flop is matched when every pattern with a known RTL next state matched, and not comparable when no
    # pattern had one. The reason for an unknown next state comes from the flop's cone in the netlist.
    classes = defaultdict(list)
    unknown = {}
    counts = defaultdict(int)
    for results in outcomes.values():
        for kind, _ in results:
            counts[kind] += 1
    for name in netlist.flops:
        results = outcomes[name]
        if name not in mapping:
            classes["undecided"].append((name, "no RTL register of that name"))
            continue
        worst = next((result for kind in ("mismatch", "undecided") for result in results if result[0] == kind), None)
        missing = sum(kind == "unknown" for kind, _ in results)
        if missing:
            unknown[name] = (missing, cone_reason(netlist.flop_sources(name)))
        if worst:
            classes["mismatched" if worst[0] == "mismatch" else "undecided"].append((name, worst[1]))
        elif missing < len(results):
            classes["matched"].append((name, f"{len(results) - missing} patterns"))
        else:
            classes["not comparable"].append((name, unknown[name][1]))

    # RTL register bits that no flop carries stay unknown after the deposit
    carried = defaultdict(set)
    for variable, bits in registers.items():
        carried[variable] = {bit for bit, _, _ in bits}
    uncarried = []
    for number, variable in enumerate(registers):
        if number not in widths:
            fail(f"no width read back for {variable}")
        beyond = [bit for bit in carried[variable] if bit >= widths[number]]
        if beyond:
            faults.append(f"flop bit {beyond[0]} of {variable} beyond its RTL width {widths[number]}")
        uncarried += [f"{variable}[{bit}]" for bit in range(widths[number]) if bit not in carried[variable]]

    # Report
    report = out / "capture_sim.rpt"
    with open(report, "w") as stream:
        stream.write(f"netlist {options.netlist}\nsdf {options.sdf}\n")
        stream.write(f"flops with a tied clock pin, skipped: {len(tied)}\n")
        stream.write(f"patterns {options.patterns}, seeds {', '.join(str(run['seed']) for run in runs)}\n")
        for pattern in sorted(inputs):
            stream.write(f"inputs at capture {pattern}: smp_i smp_q spi_cs_n spi_mosi {inputs[pattern]}\n")
        for kind in ("mismatched", "undecided", "not comparable", "matched"):
            stream.write(f"\n{kind}: {len(classes[kind])}\n")
            for name, reason in classes[kind]:
                stream.write(f"  {name}  {reason}\n")
        stream.write(f"\nflops with an unknown RTL next state in some patterns: {len(unknown)}\n")
        stream.writelines(f"  {name}  {missing} patterns  {reason}\n" for name, (missing, reason) in unknown.items())
        stream.write(f"\nRTL register bits without a flop: {len(uncarried)}\n")
        stream.writelines(f"  {name}\n" for name in uncarried)
        stream.write(f"\ntiming-check violations at flops, latches and clock gates: {len(checks)}\n")
        stream.writelines(f"  {line}\n" for _, _, line in checks)
        stream.write(f"\ntiming-check violations at SRAMs, whose read data is not compared: {len(sram_checks)}\n")
        per_instance = defaultdict(int)
        for instance in sram_checks:
            per_instance[instance] += 1
        stream.writelines(f"  {instance}  {count}\n" for instance, count in sorted(per_instance.items()))

    never = defaultdict(int)
    partly = defaultdict(int)
    patterns_unknown = defaultdict(int)
    for name, (missing, reason) in unknown.items():
        kind = re.sub(r" \(.*", "", reason)
        (never if missing == options.patterns else partly)[kind] += 1
        patterns_unknown[kind] += missing
    if options.uncompared:
        with open(options.uncompared, "w") as stream:
            stream.write("# Flops with an unknown RTL next state in the capture simulation, written by scripts/capture_sim.py\n")
            stream.write(f"# {options.netlist}, {options.patterns} patterns, seeds {', '.join(str(run['seed']) for run in runs)}\n")
            stream.write("# flop, patterns not comparable, reason from the flop's cone in the netlist\n")
            stream.writelines(f"{name}  {missing}  {reason}\n" for name, (missing, reason) in unknown.items())

    total = len(netlist.flops) * options.patterns
    print(f"capture sim: {len(netlist.flops)} flops in {options.patterns} patterns, {total} comparisons: "
          f"{counts['match']} matched, {counts['mismatch']} mismatched, {counts['undecided']} undecided, "
          f"{counts['unknown']} not comparable")
    for kind in ("matched", "mismatched", "undecided", "not comparable"):
        print(f"capture sim: {kind} {len(classes[kind])} flops")
        for name, reason in classes[kind][:5] if kind != "matched" else []:
            print(f"capture sim:   {name}  {reason}")
    for kind in sorted(patterns_unknown):
        print(f"capture sim: not comparable, {kind}: {never[kind]} flops in every pattern, {partly[kind]} in some, "
              f"{patterns_unknown[kind]} comparisons")
    print(f"capture sim: RTL register bits without a flop {len(uncarried)}, timing-check violations {len(checks)} "
          f"at flops, latches and clock gates, {len(sram_checks)} at SRAMs; report {report}")
    if classes["mismatched"]:
        faults.append(f"{len(classes['mismatched'])} flops mismatched, first {classes['mismatched'][0][0]}")
    if classes["undecided"]:
        faults.append(f"{len(classes['undecided'])} flops undecided, first {classes['undecided'][0][0]}")
    if not classes["matched"]:
        faults.append("no flop compared")
    if faults:
        fail("; ".join(faults))
    print(f"CAPTURE SIM PASS: {len(classes['matched'])} flops matched the RTL in {options.patterns} patterns, "
          f"{len(classes['not comparable'])} not comparable, {len(tied)} with a tied clock skipped")


if __name__ == "__main__":
    main()

"""Read each hand-off view back with an open tool and write what it showed, failing on any view that does not read back."""
import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

import def_pads

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 1200

# Liberty of each corner: cells, pads, SRAM suffix
CORNER_LIBRARIES = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
    "typ_1p20V_25C": ("sg13g2_stdcell_typ_1p20V_25C", "sg13g2_io_typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m55C"),
}

# Routed netlist with the hand-off SPEF and SDC against sign-off's worst slack, in ns
NETLIST_TOLERANCE = 0.005
# Liberty model against the routed netlist at a port, in ns: how far the model may be more optimistic
MODEL_TOLERANCE = 0.01

failures = []
report = []


def fail(message):
    failures.append(message)
    report.append(f"FAIL {message}")


def run(command, log, env=None):
    """Run a tool into a log. A crash, a non-zero exit or the time limit fails the view."""
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=TIME_LIMIT).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]}: {error} (log {log})")
        return None
    text = pathlib.Path(log).read_text(errors="replace")
    if status != 0:
        fail(f"{command[0]} exited {status} (log {log})")
        return None
    return text


def lines_with(text, prefix):
    skip = len(prefix.split())
    return [line.split()[skip:] for line in text.splitlines() if line.startswith(prefix + " ")]


# Planted faults: a damaged copy of one view
def view_names(top, corners, modes):
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.pg.v"] + [f"{top}_{mode}.sdc" for mode in modes]
    return names + [f"{top}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]


def inject(fault, views, work, names):
    if fault == "lef_pin_missing":
        text = (views / "plr_chip.lef").read_text()
        damaged = re.sub(r"  PIN spi_miso\n.*?  END spi_miso\n", "", text, flags=re.S)
        (work / "plr_chip.lef").write_text(damaged)
    elif fault == "liberty_port_missing":
        for path in views.glob("plr_chip_*.lib"):
            text = path.read_text()
            start = text.index('    pin("epoch")')
            end = text.index('    pin(', start + 1)
            (work / path.name).write_text(text[:start] + text[end:])
    elif fault == "liberty_optimistic":
        # epoch's clock to output made 1 ns shorter in every corner's model
        for path in views.glob("plr_chip_*.lib"):
            text = path.read_text()
            start = text.index('    pin("epoch")')
            end = text.index('    pin(', start + 1)
            block, group = [], None
            for line in text[start:end].split("\n"):
                opened = re.match(r"\s*(\w+)\(", line)
                if opened and opened[1] != "values":
                    group = opened[1]
                if group in ("cell_rise", "cell_fall") and re.match(r'\s*(values\()?"', line):
                    line = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number[0]) - 1.0:.5f}", line)
                block.append(line)
            (work / path.name).write_text(text[:start] + "\n".join(block) + text[end:])
    elif fault == "netlist_port_missing":
        text = (views / "plr_chip.v").read_text()
        (work / "plr_chip.v").write_text(text.replace(" output epoch;\n", "", 1).replace("    epoch,\n", "", 1))
    elif fault == "spef_cut":
        for path in views.glob("plr_chip_*.spef"):
            text = path.read_text()
            (work / path.name).write_text(text[: len(text) // 2])
    elif fault == "sdc_unknown_port":
        for path in views.glob("plr_chip_*.sdc"):
            (work / path.name).write_text(path.read_text() + "\nset_input_delay 1.0 -clock clk [get_ports smp_z]\n")
    elif fault == "gds_wrong_die":
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("plr_chip")
        top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 1000000, 1000000))
        layout.write(str(work / "plr_chip.gds"))
    else:
        sys.exit(f"unknown fault {fault}")
    # The views left undamaged are taken as they are. The links hold absolute paths, since a relative one would be
    # read from the work folder and every view would then be missing, whatever the fault.
    for name in names:
        if not (work / name).exists():
            (work / name).symlink_to((views / name).resolve())


def check_gds(views, work, top, ring):
    report.append("GDS (KLayout)")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    text = run([python, str(HERE / "handoff_readback_gds.py"), str(views / f"{top}.gds"), def_pads.BONDPAD], work / "gds.log")
    if text is None:
        return
    found = {fields[0]: fields[1:] for fields in lines_with(text, "GDS") if fields}
    for key in ("top_cells", "box", "bondpads", "sealring"):
        if key not in found:
            fail(f"GDS read-back printed no {key}")
            return
    die = ring["die"]
    box = [float(value) for value in found["box"]]
    bonds = sum(1 for cell in ring["components"].values() if cell["cell"] == def_pads.BONDPAD)
    report.append(f"  top cell {' '.join(found['top_cells'])}, box {found['box'][2]} x {found['box'][3]} um, "
                  f"{found['bondpads'][0]} bond pads, seal ring {found['sealring'][0]}")
    if found["top_cells"] != [top]:
        fail(f"GDS top cells {found['top_cells']}, expected {top} alone")
    if any(abs(a - b) > 0.001 for a, b in zip(box, die)):
        fail(f"GDS box {box} differs from the DEF die {die}")
    if int(found["bondpads"][0]) != bonds:
        fail(f"GDS holds {found['bondpads'][0]} bond pads, the DEF {bonds}")
    if int(found["sealring"][0]) != 1:
        fail("GDS has no seal ring under its top cell")
    fill = lines_with(text, "GDS fill")
    report.append("  fill shapes " + ", ".join(f"{layer} {count}" for layer, count in fill))
    for layer, count in fill:
        if int(count) == 0:
            fail(f"GDS has no fill on {layer}")


def check_lef(views, work, top, ring):
    report.append("LEF (OpenROAD)")
    tech = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
    env = dict(os.environ, TECH_LEF=str(tech), LEF=str(views / f"{top}.lef"), TOP=top)
    text = run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "handoff_readback_lef.tcl")], work / "lef.log", env)
    if text is None:
        return
    size = lines_with(text, "LEF size")
    if not size:
        fail("LEF read-back printed no macro size")
        return
    width, height = float(size[0][0]), float(size[0][1])
    pins = {}
    for name, _direction, _use, layer, *box in lines_with(text, "LEF pin"):
        pins.setdefault(name, set()).add((layer, *(round(float(value), 3) for value in box)))
    obstructions = {}
    for layer, *box in lines_with(text, "LEF obs"):
        obstructions.setdefault(layer, []).append([float(value) for value in box])
    report.append(f"  macro {top} {width} x {height} um, {len(pins)} pins on "
                  f"{sum(len(shapes) for shapes in pins.values())} bond pads, obstructions on "
                  + ", ".join(f"{layer} ({len(boxes)})" for layer, boxes in obstructions.items()))

    if abs(width - ring["die"][2]) > 0.001 or abs(height - ring["die"][3]) > 0.001:
        fail(f"LEF size {width} x {height} differs from the DEF die")
    expected = {}
    for pad in def_pads.pads(ring):
        half = def_pads.BONDPAD_SIZE / 2
        expected.setdefault(pad["net"], set()).add(
            ("TopMetal2", round(pad["x"] - half, 3), round(pad["y"] - half, 3), round(pad["x"] + half, 3), round(pad["y"] + half, 3)))
    for name in sorted(set(expected) | set(pins)):
        if name not in pins:
            fail(f"LEF has no pin {name}")
        elif name not in expected:
            fail(f"LEF pin {name} is on no bond pad of the DEF")
        elif pins[name] != expected[name]:
            fail(f"LEF pin {name} shapes differ from its bond pads in the DEF")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"):
        if layer not in obstructions:
            fail(f"LEF has no obstruction on {layer}")
    for layer, x0, y0, x1, y1 in set().union(*pins.values()) if pins else []:
        for box in obstructions.get(layer, []):
            if box[0] < x1 and x0 < box[2] and box[1] < y1 and y0 < box[3]:
                fail(f"LEF obstruction {box} on {layer} covers a pin")


def corner_libraries(corner, macros, extra=()):
    cells, pads, srams = CORNER_LIBRARIES[corner]
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram_views = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libraries = [platform / f"{cells}.lib", platform / f"{pads}.lib"]
    libraries += [sram_views / f"{name}_{srams}.lib" for name in macros]
    return " ".join(str(path) for path in libraries + list(extra))


def lef_files(macros, extra=()):
    platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef"
    sram_views = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    files = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef", platform / "sg13g2_io.lef",
             platform / f"{def_pads.BONDPAD}.lef"] + [sram_views / f"{name}.lef" for name in macros]
    return " ".join(str(path) for path in files + list(extra))


def signoff_rows(signoff, mode, corner):
    """Sign-off's worst slacks and its slack rows by port, from its timing table."""
    table = pathlib.Path(signoff) / "timing" / mode / corner / "sta.tsv"
    worst = {}
    ports = {}
    if not table.exists():
        fail(f"no sign-off timing table {table}")
        return worst, ports
    with open(table) as rows:
        for row in rows:
            fields = row.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack" and len(fields) >= 7:
                delay, slack, end, start = fields[1], float(fields[4]), fields[5], fields[6]
                if fields[2] in ("setup", "latch setup") and "scan_lockup_" not in start + end and "/" in start and "/" in end:
                    worst["registers"] = min(slack, worst.get("registers", slack))
                for port in (start, end):
                    if "/" not in port:
                        key = (port, delay)
                        ports[key] = min(slack, ports.get(key, slack))
    return worst, ports


def timing_run(work, name, env):
    env = dict(os.environ, **env)
    return run(["openroad", "-no_init", "-no_splash", "-exit", str(HERE / "handoff_readback_timing.tcl")], work / f"{name}.log", env)


def check_netlists(views, work, top, corners, modes, signoff, threads, bondpad_lib, ring):
    report.append("Netlist, SPEF and SDC (OpenROAD), worst slack against sign-off's, ns")
    netlist = views / f"{top}.v"
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_\w+)\s", netlist.read_text()))) if netlist.exists() else []
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(modes)) as pool:
        for corner in corners:
            for mode in modes:
                env = {"VIEW": "netlist", "TOP": top, "THREADS": str(threads), "LEFS": lef_files(macros),
                       "LIBS": corner_libraries(corner, macros),
                       "NETLIST": str(netlist), "SDC_FILE": str(views / f"{top}_{mode}.sdc"),
                       "SPEF_FILE": str(views / f"{top}_{corner}.spef")}
                if mode == "func":
                    env["PORTS"] = "1"
                jobs[(corner, mode)] = pool.submit(timing_run, work, f"netlist_{mode}_{corner}", env)
        # The LVS netlist with its supply pins, bond pads included
        pg_env = {"VIEW": "netlist", "TOP": top, "THREADS": str(threads), "LEFS": lef_files(macros),
                  "LIBS": corner_libraries(corners[0], macros, [bondpad_lib]), "NETLIST": str(views / f"{top}.pg.v"),
                  "SDC_FILE": str(views / f"{top}_func.sdc"), "SPEF_FILE": str(views / f"{top}_{corners[0]}.spef")}
        pg_job = pool.submit(timing_run, work, "netlist_pg", pg_env)

    flat = {}
    for (corner, mode), job in jobs.items():
        text = job.result()
        if text is None:
            continue
        if mode == "func":
            flat[corner] = {(name, delay): float(slack) for name, delay, slack in lines_with(text, "RESULT port")}
        worst = {fields[0]: float(fields[1]) for fields in lines_with(text, "RESULT worst")}
        worst.update({"registers": float(fields[1]) for fields in lines_with(text, "RESULT registers")})
        cells = lines_with(text, "RESULT cells")
        unannotated = re.search(r"Found (\d+) unannotated drivers", text)
        reference, _ports = signoff_rows(signoff, mode, corner)
        if len(worst) != 3 or not cells or not unannotated:
            fail(f"netlist read-back at {corner} {mode} printed no slack, cell count or annotation")
            continue
        if re.search(r"^(Error|\[ERROR)", text, re.M) or "not found" in text:
            fail(f"netlist read-back at {corner} {mode} reported an error or an unmatched name (log netlist_{mode}_{corner}.log)")
        signals = sum(1 for name in ring["ports"] if name not in def_pads.SUPPLIES)
        if int(cells[0][2]) != signals:
            fail(f"netlist at {corner} {mode} has {cells[0][2]} ports, the DEF {signals} signal ports")
        line = f"  {corner} {mode}: {cells[0][0]} cells, {cells[0][2]} ports, {unannotated[1]} drivers without parasitics"
        for delay, label in (("max", "setup"), ("registers", "register setup"), ("min", "hold")):
            if delay not in reference:
                fail(f"sign-off has no worst {label} slack at {corner} {mode}")
                continue
            difference = worst[delay] - reference[delay]
            line += f", {label} {worst[delay]:.4f} (sign-off {reference[delay]:.4f}, {difference:+.4f})"
            # Sign-off also reads the kit's second I/O library of each corner, which changes the pads' delays, the
            # clock pad's among them. Paths from and to ports and through the scan lockup latches then read
            # differently here, so the whole worst setup is shown and held to no bound.
            if delay != "max" and abs(difference) > NETLIST_TOLERANCE:
                fail(f"{label} at {corner} {mode} reads {worst[delay]:.4f} ns against sign-off's {reference[delay]:.4f}")
        report.append(line)

    text = pg_job.result()
    if text is not None:
        cells = lines_with(text, "RESULT cells")
        if not cells or re.search(r"^(Error|\[ERROR)", text, re.M):
            fail("LVS netlist did not link (log netlist_pg.log)")
        else:
            supplies = len(re.findall(r"\.(VDD|VSS|iovdd|iovss|vdd|vss)\(", (views / f"{top}.pg.v").read_text()))
            report.append(f"  {top}.pg.v: {cells[0][0]} cells linked, {supplies} supply pin connections")
            if supplies == 0:
                fail(f"{top}.pg.v has no supply pin connections")
    return flat


def model_wrapper(library, top, path):
    """A Verilog top holding one instance of the model, with the model's pins as its ports."""
    text = library.read_text()
    widths = {}
    for name, width in re.findall(r'type \("?(\w+)"?\) \{[^}]*?bit_width : (\d+);', text):
        widths[name] = int(width)
    directions = {}
    for name, direction in re.findall(r'pin\("([\w\[\]]+)"\) \{\s*direction : (\w+);', text):
        directions[re.sub(r"\[\d+\]$", "", name)] = direction
    if not directions:
        return False
    declarations = []
    for name, direction in directions.items():
        width = f"[{widths[name] - 1}:0] " if name in widths else ""
        declarations.append(f"  {direction} {width}{name};")
    path.write_text(f"module {top}_model_top ({', '.join(directions)});\n" + "\n".join(declarations)
                    + f"\n  {top} u_model ({', '.join(f'.{name}({name})' for name in directions)});\nendmodule\n")
    return True


def check_models(views, work, top, corners, signoff, threads, flat):
    report.append("Liberty model (OpenROAD), port slack in func against sign-off's, ns")
    report.append("  A lower slack means a longer setup or hold time at the pin, or a longer clock to output.")
    report.append("  Flat is the hand-off netlist with its SPEF and SDC, as read back above.")
    report.append("  Ports whose sign-off figure rests on a set_max_delay are marked, since the model leaves such exceptions out.")
    sdc = (views / f"{top}_func.sdc").read_text() if (views / f"{top}_func.sdc").exists() else ""
    excepted = set(re.findall(r"^set_max_delay .*?\[get_ports \{?([\w\[\]]+)\}?\]", sdc, re.M))
    netlist = (views / f"{top}.v").read_text() if (views / f"{top}.v").exists() else ""
    outputs = {port for declaration in re.findall(r"^\s*output\s+(.*?);", netlist, re.M)
               for port in [declaration.split()[-1]]}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for corner in corners:
            library = views / f"{top}_{corner}.lib"
            wrapper = work / f"model_wrapper_{corner}.v"
            if not library.exists() or not model_wrapper(library, top, wrapper):
                fail(f"no pins read from {library}")
                continue
            # The model stands on the hand-off LEF, so both are read together.
            tech = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
            env = {"VIEW": "model", "TOP": top, "THREADS": str(threads), "LEFS": f"{tech} {views / f'{top}.lef'}",
                   "LIBS": corner_libraries(corner, []),
                   "MODEL": str(library), "WRAPPER": str(wrapper), "SDC_FILE": str(views / f"{top}_func.sdc")}
            jobs[corner] = pool.submit(timing_run, work, f"model_{corner}", env)

    for corner, job in jobs.items():
        text = job.result()
        if text is None:
            continue
        arcs = (views / f"{top}_{corner}.lib").read_text().count("timing()")
        if arcs == 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
            fail(f"model at {corner} has no timing arcs or did not link (log model_{corner}.log)")
            continue
        model = {(name, delay): float(slack) for name, delay, slack in lines_with(text, "RESULT port")}
        _worst, reference = signoff_rows(signoff, "func", corner)
        report.append(f"  {corner}: {arcs} timing groups")
        report.append(f"    {'port':<14} {'check':<16} {'sign-off':>9} {'flat':>9} {'model':>9} {'-sign-off':>9} {'-flat':>9}")
        ranges = {}
        for (name, delay), slack in sorted(reference.items()):
            output = re.sub(r"\[\d+\]$", "", name) in outputs
            check = {("max", False): "setup", ("min", False): "hold",
                     ("max", True): "clock to output", ("min", True): "output hold"}[(delay, output)]
            if (name, delay) not in model:
                fail(f"model at {corner} has no {check} timing at {name}, which sign-off timed")
                continue
            if (name, delay) not in flat.get(corner, {}):
                fail(f"the netlist at {corner} has no {check} timing at {name}, which sign-off timed")
                continue
            value, routed = model[(name, delay)], flat[corner][(name, delay)]
            note = " (path exception)" if name in excepted else ""
            report.append(f"    {name:<14} {check:<16} {slack:9.4f} {routed:9.4f} {value:9.4f} {value - slack:+9.4f} "
                          f"{value - routed:+9.4f}{note}")
            if note:
                continue
            for against, difference in (("sign-off", value - slack), ("flat", value - routed)):
                low, high = ranges.get((check, against), (difference, difference))
                ranges[(check, against)] = (min(low, difference), max(high, difference))
            if value - routed > MODEL_TOLERANCE:
                fail(f"model at {corner}: {check} at {name} is {value - routed:+.4f} ns more optimistic than the routed netlist")
        for (check, against), (low, high) in sorted(ranges.items()):
            report.append(f"    {check}: model slack {low:+.4f} to {high:+.4f} ns from the {against} figure")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bondpad-lib", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", default="func shift", help="timing modes, each with its SDC view")
    parser.add_argument("--inject", help="plant a fault in a copy of one view")
    args = parser.parse_args()

    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)
    views = args.views
    if args.inject:
        inject(args.inject, views, args.work, view_names(args.top, args.corners.split(), args.modes.split()))
        views = args.work

    ring = def_pads.read(args.def_path)
    corners = args.corners.split()
    modes = args.modes.split()
    report.append(f"Hand-off views in {args.views}, read back against {args.def_path} and {args.signoff}")
    summary = pathlib.Path(args.signoff) / "report.json"
    verdict = json.loads(summary.read_text()).get("verdict") if summary.exists() else None
    report.append(f"Sign-off run: verdict {verdict}")
    if verdict is None:
        fail(f"no sign-off verdict in {summary}")
    for view in view_names(args.top, corners, modes):
        if not (views / view).exists():
            fail(f"missing view {view}")

    check_gds(views, args.work, args.top, ring)
    check_lef(views, args.work, args.top, ring)
    flat = check_netlists(views, args.work, args.top, corners, modes, args.signoff, args.threads, args.bondpad_lib, ring)
    check_models(views, args.work, args.top, corners, args.signoff, args.threads, flat)

    report.append(f"HANDOFF READBACK {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    args.out.write_text("\n".join(report) + "\n")
    for line in report:
        if line.startswith("FAIL") or line.startswith("HANDOFF"):
            print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

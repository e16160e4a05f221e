#!/usr/bin/env python3
"""Four-state run of the chip from reset, on the RTL or a netlist: every control output known after rst_n."""
import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from scan_shift import MODELS  # noqa: E402

TESTBENCH = ROOT / "tests/four_state/four_state_tb.sv"
TIMEOUT_S = 900


def fail(message):
    print(f"FOUR-STATE FAIL: {message}")
    sys.exit(1)


def tie_reset(text, name):
    """A copy of the netlist in which the named register's reset pin is tied inactive."""
    found = [match for match in re.finditer(r"^\s*sg13g2_\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S)
             if match.group(1).lstrip("\\").startswith(name) and ".RESET_B(" in match.group(2)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {name}, so the reset cannot be tied off")
    register = found[0]
    body = re.sub(r"\.RESET_B\([^()]*\)", ".RESET_B(1'b1)", register.group(0))
    print(f"four-state: reset of {register.group(1)} tied off")
    return text[:register.start()] + body + text[register.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    design = parser.add_mutually_exclusive_group(required=True)
    design.add_argument("--rtl", nargs="+", metavar="FILE", help="the RTL in compile order, package first")
    design.add_argument("--netlist", help="a synthesized or placed netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command with {files}, {top} and {args}")
    parser.add_argument("--chip-id", metavar="HEX", help="ID that the register read must give, where it differs from release 1.0's")
    parser.add_argument("--tie-reset", metavar="REGISTER", help="plant a fault: tie off this register's reset")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    if options.rtl:
        sources = [Path(name) for name in options.rtl]
        label = "RTL"
    else:
        sources = [Path(options.netlist)]
        label = options.netlist
    missing = [str(path) for path in MODELS + sources + [TESTBENCH] if not path.exists()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    if options.tie_reset:
        if options.rtl:
            fail("--tie-reset needs a netlist")
        planted = out / "tied_reset.v"
        planted.write_text(tie_reset(sources[0].read_text(), options.tie_reset))
        sources = [planted]
        label = f"{label} with the reset of {options.tie_reset} tied off"

    # Package first, then the kit models, the design and the testbench
    files = out / "files.f"
    files.write_text("\n".join(str(path) for path in sources[:1] + MODELS + sources[1:] + [TESTBENCH]) + "\n")
    arguments = f"+chip_id={options.chip_id}" if options.chip_id else ""
    command = options.simulator.format(files=files, top="four_state_tb", args=arguments)
    log = out / "simulation.log"
    with open(log, "w") as stream:
        try:
            result = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"{label}: simulation ran past {TIMEOUT_S} s")

    lines = [line[line.index("FOUR-STATE"):] for line in log.read_text().splitlines() if "FOUR-STATE" in line]
    for line in lines[:10]:
        print(f"four-state: {line}")
    summary = next((line for line in lines if line.startswith(("FOUR-STATE PASS", "FOUR-STATE FAIL"))), "no summary line")
    if result.returncode != 0 or not summary.startswith("FOUR-STATE PASS"):
        fail(f"{label}: {summary.removeprefix('FOUR-STATE FAIL: ')}, exit {result.returncode}, see {log}")
    print(f"FOUR-STATE PASS: {label}, irq, epoch, agc_gain, spi_miso and scan_out known from the end of rst_n")


if __name__ == "__main__":
    main()

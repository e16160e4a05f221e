#!/bin/bash
# Proves the placed netlist equal to the RTL in functional mode.
# Words: build folder, top module, threads.
set -euo pipefail
build=$(realpath "$1")
top=$2
threads=$3
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}
macros=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*_bm_bist' $rtl | sort -u)

# eqcheck refuses linked paths and inputs in its own folder, so it runs in the real
# build folder with its inputs one folder below
work=$build/eqcheck
rm -rf "$work"
mkdir -p "$work/in"
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for name in $macros; do libs="$libs $sram/lib/${name}_slow_1p08V_125C.lib"; done
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# Pads as plain wires, so that held inputs reach the core. As library cells they would be boxes.
cat > "$work/in/pads.v" <<'VERILOG'
module sg13g2_IOPadIn (input iovdd, input iovss, input vdd, input vss, input pad, output p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (input iovdd, input iovss, input vdd, input vss, output pad, input c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd (input iovdd, input iovss, input vdd, input vss);
endmodule
module sg13g2_IOPadVss (input iovdd, input iovss, input vdd, input vss);
endmodule
module sg13g2_IOPadIOVdd (input iovdd, input iovss, input vdd, input vss);
endmodule
module sg13g2_IOPadIOVss (input iovdd, input iovss, input vdd, input vss);
endmodule
VERILOG

# Reference without the scan outputs, which the stitch rewires
gatesyn ref --top "$top" $lib_words --remove-port scan_out -o "$work/in/reference.v" \
    --findings "$work/in/findings.txt" "$work/in/pads.v" $(for file in $rtl; do realpath "$file"; done) > "$work/reference.log" 2>&1

# Copies of the placed netlist and of the synthesis stages, with scan_out turned into an inner wire
# and without the supply pads, which the reference drops as unread
cat > "$work/strip.py" <<'PYTHON'
import re, sys
for source, target in zip(sys.argv[1::2], sys.argv[2::2]):
    text = open(source).read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = ",".join(p for p in header.group(1).split(",") if p.strip() != "scan_out")
    text = text[:header.start(1)] + ports + text[header.end(1):]
    if re.search(r"^\s*wire\s+(\[3:0\]\s+)?scan_out\s*;", text, re.M):
        text, count = re.subn(r"^\s*output\s+(\[3:0\]\s+)?scan_out\s*;\n", "", text, flags=re.M)
    else:
        text, count = re.subn(r"\boutput\s+(\[3:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if count != 1:
        sys.exit(f"eqcheck: no scan_out output in {source}")
    text = re.sub(r"^\s*sg13g2_IOPad(IO)?V(dd|ss)\s+\S+\s*\(.*?\);\n", "", text, flags=re.S | re.M)
    open(target, "w").write(text)
PYTHON
python3 "$work/strip.py" "$build/place/placed.v" "$work/in/placed.v"

# Synthesis stages guide the search
mkdir -p "$work/in/stages"
cp "$build"/synth/stages/* "$work/in/stages/"
for stage in "$work"/in/stages/*.v; do
    python3 "$work/strip.py" "$stage" "$stage"
    cat "$work/in/pads.v" >> "$stage"
done
clocks=$(python3 -c 'import json; print(", ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/pads.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
threads: $threads
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
cd "$work"
eqcheck --config job.yaml

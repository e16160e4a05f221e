#!/bin/bash
# Sequential equivalence of an RTL edit against release 1.1's synthesized netlist, in functional mode.
# Words: work folder, synthesized netlist, edited file (its repository path, then the edited copy),
# threads, wall budget in seconds. The unedited RTL against the same netlist runs first as a control.
set -euo pipefail
work=$(realpath -m "$1")
netlist=$(realpath "$2")
edited_path=$3
edited_copy=$(realpath "$4")
threads=$5
budget=$6
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
rtl=$(python3 -c "import json; print(' '.join(json.load(open('${BUILD:-build}/eco1/design.json'))['files']))")
macros=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*_bm_bist' $rtl | sort -u)

# Inputs one folder below the real work folder, which eqcheck needs
rm -rf "$work"
mkdir -p "$work/in"
libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for name in $macros; do libs="$libs $sram/lib/${name}_slow_1p08V_125C.lib"; done
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed -n '/^module sg13g2_IOPad/,/^endmodule/p' tools/eqcheck.sh > "$work/in/pads.v"

# References of the release RTL and of the edited RTL
edited_rtl=$(for file in $rtl; do if [ "$file" = "$edited_path" ]; then echo "$edited_copy"; else echo "$file"; fi; done)
gatesyn ref --top plr_chip $lib_words -o "$work/in/release.v" --findings "$work/in/release_findings.txt" \
    "$work/in/pads.v" $(for file in $rtl; do realpath "$file"; done) > "$work/release_ref.log" 2>&1
gatesyn ref --top plr_chip $lib_words -o "$work/in/edited.v" --findings "$work/in/edited_findings.txt" \
    "$work/in/pads.v" $(for file in $edited_rtl; do realpath "$file"; done) > "$work/edited_ref.log" 2>&1

# Netlist without the supply pads, which the references drop as unread
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^\s*sg13g2_IOPad(IO)?V(dd|ss)\s+\S+\s*\(.*?\);\n", "", text, flags=re.S | re.M)
open(sys.argv[2], "w").write(text)
PYTHON

# Both designs from the chip reset, registers free, test inputs held at 0
for golden in release edited; do
    cat > "$work/$golden.yaml" <<JOB
input_paths:
  - ['in/$golden.v', 'in/$golden.v.boxes']
  - ['in/netlist.v', 'in/pads.v', 'in/$golden.v.boxes']
verilog_design1_top: 'plr_chip'
verilog_design2_top: 'plr_chip'
liberty_files: [${lib_list%, }]
mode: reset
golden_x: free
coarse_cells: true
clock: [clk, smp_clk, spi_sck]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {rst_n: 0}
reset_cycles: 4
unset_registers: chosen_after_reset
threads: $threads
budget_wall_s: $budget
report_json: '$golden.json'
log_file: '$golden.log'
JOB
done
cd "$work"
eqcheck --config release.yaml > release.out 2>&1
eqcheck --config edited.yaml > edited.out 2>&1

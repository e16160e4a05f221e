#!/bin/bash
# Sequential equivalence of release 1.1's RTL and a copy with mutant 103, both read by Yosys and
# proved assertion by assertion in ABC. Words: work folder, threads, budget in seconds for the
# assertions left together, budget for each assertion.
set -euo pipefail
work=$(realpath -m "$1")
threads=${2:-4}
budget=${3:-1800}
each_budget=${4:-90}
root=$(pwd)
design=${BUILD:-build}/eco2/design.json
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "
import json, os
for name in json.load(open('$design'))['files']:
    print(os.path.realpath(name.replace('build/', '${BUILD:-build}/', 1)))")
macros=$(grep -ho 'RM_IHPSG13_[A-Za-z0-9_]*_bm_bist' $files | sort -u)
rm -rf "$work"
mkdir -p "$work/mutant"

# Mutant 103: smp_valid dropped from lane 0's kill term of lane position 1
python3 - rtl/plr_lane.sv "$work/mutant/plr_lane.sv" <<'PYTHON'
import sys
old = "      kill[j] = (smp_valid && start[j]) || start_block[j];\n"
new = "      kill[j] = ((smp_valid && !((LANE_ID == 0) && (j == 1))) && start[j]) || start_block[j];\n"
text = open(sys.argv[1]).read()
if text.count(old) != 1:
    sys.exit("mutant_proof: no single kill line in " + sys.argv[1])
open(sys.argv[2], "w").write(text.replace(old, new))
PYTHON
mutant_files=$(for file in $files; do
    if [ "$file" = "$root/rtl/plr_lane.sv" ]; then echo "$work/mutant/plr_lane.sv"; else echo "$file"; fi
done)
if [ "$mutant_files" = "$files" ]; then
    echo "mutant_proof: rtl/plr_lane.sv is not in the design list" >&2
    exit 1
fi

# Kit cells as behaviour, and the functional-mode top
cat > "$work/cells.sv" <<'VERILOG'
module sg13g2_IOPadIn(output wire p2c, input wire pad); assign p2c = pad; endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p); assign pad = c2p; endmodule
module sg13g2_IOPadVdd(); endmodule
module sg13g2_IOPadVss(); endmodule
module sg13g2_IOPadIOVdd(); endmodule
module sg13g2_IOPadIOVss(); endmodule
module sg13g2_mux2_1(output wire X, input wire A0, input wire A1, input wire S); assign X = S ? A1 : A0; endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  reg enable_latched;
  always @* if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# The pin reset is held until the first rising clk edge and never again. A free reset pin
# kept ABC's random simulation near the reset state, and its candidate pairs useless.
cat > "$work/functional.sv" <<'VERILOG'
module plr_functional (
  input  wire       clk,
  input  wire       smp_clk,
  input  wire [5:0] smp_i,
  input  wire [5:0] smp_q,
  output wire [5:0] agc_gain,
  output wire       epoch,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out
);
  reg started = 1'b0;
  always @(posedge clk) started <= 1'b1;

  plr_chip u_chip (
    .clk(clk), .rst_n(started), .smp_clk(smp_clk), .smp_i(smp_i), .smp_q(smp_q),
    .agc_gain(agc_gain), .epoch(epoch), .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso), .irq(irq), .test_mode(1'b0), .scan_en(1'b0), .scan_in(scan_in), .scan_out(scan_out)
  );
endmodule
VERILOG

# Macro port lists as black boxes, since Yosys can't read the kit's models
for name in $macros; do
    python3 - "$sram/$name.v" "$name" >> "$work/macros.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
body = text[text.index("module " + sys.argv[2]):]
body = body[:body.index("endmodule")]
ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M)
if not ports:
    sys.exit("mutant_proof: no ports read for " + sys.argv[2])
print("(* blackbox *)")
print("module %s (%s);" % (sys.argv[2], ", ".join(name for _, _, name in ports)))
for direction, width, name in ports:
    print("  %s %s %s;" % (direction, width, name))
print("endmodule")
PYTHON
done

# Signals that the mutant changes get no pairing. Every other named signal of the mutant is
# paired with the release's by name, read from the release's copy, and asserted equal to it.
# Each pair of registers is then merged, and the assertion moves to the register's inputs.
# Merges of logic are left out: they paired the two kill terms, which do differ, although the
# pending flags that they feed do not.
lane=u_chip.u_core.g_lane[0].u_lane
channel=$lane.g_channel[1]
cat > "$work/unpaired.txt" <<NAMES
$lane.kill
$lane.dump_write
$lane.dump_done
$lane.dump_data
$lane.dump_tag_q
$channel.clk_dump
$channel.dump_data_q
$channel.dump_tag_reg
$channel.u_gate_dump.enable
$channel.u_gate_dump.gclk
$channel.u_gate_dump.u_cell.GATE
$channel.u_gate_dump.u_cell.GCLK
$channel.u_gate_dump.u_cell.enable_latched
u_chip.u_core.g_lane[0].lane_dump_data
u_chip.u_core.g_lane[0].lane_dump_tag
u_chip.u_core.dump_data
u_chip.u_core.dump_tag_q
u_chip.u_core.dump_done
u_chip.u_core.u_accum_mgr.dump_data
u_chip.u_core.u_accum_mgr.dump_tag
u_chip.u_core.u_loop.dump_done
u_chip.u_core.u_loop.u_latency.dump_done
u_chip.u_core.u_loop.u_latency.dump_position
u_chip.u_core.u_loop.u_latency.dump_age
u_chip.u_core.u_loop.u_latency.ready_count
NAMES

# Pairing as assertions, the pair's signal taken from the release
cat > "$work/pair_assert.v" <<'VERILOG'
(* techmap_celltype = "$equiv" *)
module pair_assert (input A, input B, output Y);
  assign Y = A;
  \$assert _TECHMAP_REPLACE_ (.A(A == B), .EN(1'b1));
endmodule
VERILOG

# Both designs flattened, macros and the sample buffer cut out, every clock an input of one step
{
    for side in release mutant; do
        [ $side = release ] && list=$files || list=$mutant_files
        echo "design -reset"
        echo "read_verilog -lib $work/macros.v"
        echo "read_slang --top plr_functional $work/cells.sv $work/functional.sv $(echo $list)"
        echo "hierarchy -top plr_functional"
        echo "proc"
        echo "flatten"
        echo "memory_map"
        echo "opt_clean"
        echo "expose -evert t:RM_IHPSG13_*"
        echo "expose -evert-dff w:u_chip.u_core.u_sample_if.entry* %ci1:+\$dff[Q] t:\$dff %i"
        echo "setundef -zero"
        echo "opt -fast"
        echo "rename plr_functional $side"
        echo "design -stash $side"
    done
    echo "design -copy-from release -as release release"
    echo "design -copy-from mutant -as mutant mutant"
    echo "equiv_make -blacklist $work/unpaired.txt release mutant paired"
    echo "hierarchy -top paired"
    echo "equiv_struct -icells t:\$*dff* t:\$*latch* t:\$equiv"
    echo "equiv_status"
    echo "techmap -map $work/pair_assert.v t:\$equiv"
    echo "delete -output o:*"
    echo "clk2fflogic"
    echo "opt -fast"
    echo "setundef -zero -init"
    echo "techmap"
    echo "opt -fast"
    echo "aigmap"
    echo "opt_clean"
    echo "stat"
    echo "write_aiger -zinit -ywmap $work/paired.json $work/paired.aig"
} > "$work/paired.ys"
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -s "$work/paired.ys" > /dev/null

# Each assertion on its own cone, first by PDR, then by dprove, whose CEC settles a constant
cd "$work"
outputs=$(yosys-abc -c "read_aiger paired.aig; print_stats" | sed -n 's/.*i\/o = *[0-9]*\/ *\([0-9]*\).*/\1/p')
echo "assertions left after structural hashing: $outputs"
mkdir -p each
seq 0 $((outputs - 1)) | xargs -P "$threads" -I{} sh -c "
    cone='read_aiger paired.aig; strash; cone -O {}; strash; scleanup'
    TMPDIR=/tmp timeout $((each_budget + 60)) yosys-abc -c \"\$cone; pdr -T $each_budget\" > each/{}.log 2>&1
    if ! grep -q 'Property proved\|was asserted' each/{}.log; then
        TMPDIR=/tmp timeout $((each_budget + 60)) yosys-abc -c \"\$cone; dprove -T $each_budget\" >> each/{}.log 2>&1
    fi" || true

# Verdict per assertion, named by its pair
python3 - "$outputs" > verdicts.txt <<'PYTHON'
import json, re, sys
names = [entry[0] for entry in json.load(open("paired.json"))["asserts"]]
pairs = {}
for line in open("yosys.log"):
    found = re.match(r"\s+Unproven \$equiv (\S+): (.*)", line)
    if found:
        pairs[found.group(1)] = found.group(2)
if len(names) != int(sys.argv[1]):
    sys.exit("mutant_proof: %d assertions in the map, %s in the AIGER file" % (len(names), sys.argv[1]))
for number, name in enumerate(names):
    text = open("each/%d.log" % number).read()
    if "was asserted" in text or "SATISFIABLE" in text.replace("UNSATISFIABLE", ""):
        verdict = "fails"
    elif "Property proved" in text or "UNSATISFIABLE" in text:
        verdict = "proved"
    else:
        verdict = "undecided"
    print("%-9s %3d %s" % (verdict, number, pairs.get(name, name)))
PYTHON
awk '{print $1}' verdicts.txt | sort | uniq -c
grep -v '^proved' verdicts.txt || true

# The rest together, under gate-level abstraction and then PDR
rest=$(awk '$1 != "proved" {printf "%s,", $2}' verdicts.txt)
if [ -z "$rest" ]; then
    echo "mutant_proof: proved, every assertion holds"
    exit 0
fi
TMPDIR=/tmp timeout $((budget + 600)) yosys-abc -c "read_aiger paired.aig; strash; cone -N ${rest%,}; strash; orpos; strash;
    &get; &gla -v -T $budget; &gla_derive; &put; print_stats; pdr -v -T $budget" > rest.log 2>&1 || true
grep -E 'Property proved|was asserted|UNDECIDED|abstraction' rest.log | tail -4
if grep -q 'Property proved' rest.log; then
    echo "mutant_proof: proved, every assertion holds"
    exit 0
fi
grep -q 'was asserted' rest.log && echo "mutant_proof: a run of the abstraction breaks an assertion, not yet replayed on the designs"
echo "mutant_proof: undecided"
exit 2

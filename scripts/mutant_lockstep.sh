#!/bin/bash
# Lockstep simulation of release 1.1's RTL against a copy with one lane edit, compared at every pin.
# Words: work folder, edit (103 or planted). Reads build/eco1 of BUILD for the patched RTL list.
set -euo pipefail
work=$(realpath -m "$1")
edit=$2
root=$(pwd)
design=${BUILD:-build}/eco1/design.json
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
platform_verilog=$FLOW_HOME/platforms/ihp-sg13g2/verilog

# Kill term of lane 0. Mutant 103 drops smp_valid for lane position 1 alone. The planted edit
# drops the whole kill of lane position 2, which lets a discarded dump reach the memory.
rm -rf "$work"
mkdir -p "$work/copy"
python3 - "$edit" rtl/plr_lane.sv "$work/plr_lane.sv" <<'PYTHON'
import sys
edit, source, target = sys.argv[1:]
old = "      kill[j] = (smp_valid && start[j]) || start_block[j];\n"
new = {
    "103": "      kill[j] = ((smp_valid && !((LANE_ID == 0) && (j == 1))) && start[j]) || start_block[j];\n",
    "planted": "      kill[j] = ((smp_valid && start[j]) || start_block[j]) && !((LANE_ID == 0) && (j == 2));\n",
}
text = open(source).read()
if edit not in new or text.count(old) != 1:
    sys.exit(f"mutant_lockstep: no edit {edit} on one kill line of {source}")
open(target, "w").write(text.replace(old, new[edit]))
PYTHON

# Second copy of the design, every module and the package renamed with _m
names=$(cat $files | sed -n 's/^\s*\(module\|package\)\s\+\(plr_\w\+\).*/\2/p' | sort -u)
rename=()
for name in $names; do rename+=(-e "s/\\b$name\\b/${name}_m/g"); done
for file in $files; do
    source=$file
    [ "$file" = rtl/plr_lane.sv ] && source=$work/plr_lane.sv
    sed "${rename[@]}" "$source" > "$work/copy/$(basename "$file")"
done

# Behavioural views of the kit cells and pads that the RTL instantiates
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
  always @(CLK or GATE or SCE) if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
VERILOG

# Testbench copy with the second instance, the pin compare and the latency counter's monitors
python3 - "${BUILD:-build}/eco1/tb/plr_tb.sv" "$work/plr_tb.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
anchor = "  logic   source_arm;\n"
lockstep = '''  wire  [5:0] m_agc_gain;
  wire        m_epoch;
  wire        m_spi_miso;
  wire        m_irq;
  wire  [3:0] m_scan_out;

  plr_chip_m dut_m (
    .clk(clk), .smp_clk(smp_clk), .smp_i(smp_i), .smp_q(smp_q), .agc_gain(m_agc_gain), .epoch(m_epoch),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(m_spi_miso), .irq(m_irq),
    .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(m_scan_out)
  );

  longint pin_differences = 0;
  longint activations = 0;
  longint age_differences = 0;
  longint ready_in_difference = 0;

  always @(posedge clk or posedge smp_clk or posedge spi_sck or negedge spi_sck) begin
    if (rst_n === 1'b1 && {agc_gain, epoch, spi_miso, irq, scan_out} !== {m_agc_gain, m_epoch, m_spi_miso, m_irq, m_scan_out}) begin
      pin_differences++;
      if (pin_differences < 10)
        $display("LOCKSTEP pin difference at %t: %h against %h", $realtime,
                 {agc_gain, epoch, spi_miso, irq, scan_out}, {m_agc_gain, m_epoch, m_spi_miso, m_irq, m_scan_out});
    end
  end

  always @(posedge clk) begin
    if (dut.u_core.dump_done !== dut_m.u_core.dump_done) begin
      activations++;
      $display("LOCKSTEP dump_done %h against %h at %t", dut.u_core.dump_done, dut_m.u_core.dump_done, $realtime);
    end
    if (dut.u_core.u_loop.u_latency.dump_age !== dut_m.u_core.u_loop.u_latency.dump_age) begin
      age_differences++;
      if (dut.u_core.u_loop.u_latency.epoch_done || dut_m.u_core.u_loop.u_latency.epoch_done)
        ready_in_difference++;
    end
  end

  final
    $display("LOCKSTEP pin differences %0d, dump_done differences %0d, dump_age differences %0d, epoch_done among them %0d",
             pin_differences, activations, age_differences, ready_in_difference);

'''
assert text.count(anchor) == 1
open(sys.argv[2], "w").write(text.replace(anchor, lockstep + anchor))
PYTHON

verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$work/obj" --cc --main --exe \
    --prefix Vbench --top-module plr_tb -o bench --x-initial unique --x-assign unique -j "${NUM_THREADS:-4}" --build \
    $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $platform_verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
    $platform_verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
    $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$work/cells.sv" $files "$work"/copy/*.sv tb/plr_tb_source.sv "$work/plr_tb.sv" > "$work/build.log" 2>&1

# The bench's own runs, then the restart run on variants of its case
python3 scripts/mutant_lockstep_cases.py "$work/cases"
runs=("test=workload" "test=hop +seed=1" "test=hop +seed=2" "test=track" "test=registers" "test=fifo"
      "test=core_reset" "test=settings" "test=restart" "test=resets +seed=1" "test=resets +seed=2"
      "test=restart_gap" "test=saturate")
for variant in "$work"/cases/*/; do runs+=("variant=$(basename "$variant")"); done
status=0
for run in "${runs[@]}"; do
    name=${run// /,}
    name=${name//+/}
    folder=$root
    plusargs="+$run"
    if [[ $run == variant=* ]]; then
        folder=$work/cases/${run#variant=}
        plusargs="+test=restart"
    fi
    for seed in 1 2; do
        (cd "$folder" && "$work/obj/bench" +verilator+seed+$seed +verilator+rand+reset+1 $plusargs +period_ns=7.518) \
            > "$work/$name.seed$seed.log" 2>&1 || true
        summary=$(grep -h '^LOCKSTEP pin differences' "$work/$name.seed$seed.log" || echo "LOCKSTEP no summary")
        echo "$name seed $seed: ${summary#LOCKSTEP }"
        [[ $summary == "LOCKSTEP pin differences 0,"* ]] || status=1
    done
done
exit $status

#!/bin/bash
# Synthesize the bank units alone and report cell counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_bank/synth
lib_dir=$FLOW_HOME/platforms/ihp-sg13g2/lib
cells=$lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$build"

for top in ${@:-sram_2048x64 bank_accumulator frame_control}; do
    echo "== $top: synthesizing"
    yosys -q -l "$build/$top.log" -p "
        read_liberty -lib $cells
        read_liberty -lib $sram
        read_slang --top $top $root/rtl/bank_accumulator.sv $root/rtl/frame_control.sv $root/rtl/sram_2048x64.sv $root/rtl/clock_gate.sv
        synth -top $top -flatten
        dfflibmap -liberty $cells
        abc -D 11765 -liberty $cells
        opt_clean -purge
        hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
        tee -o $build/$top.stat stat -liberty $cells
        write_verilog -noattr $build/$top.v
    "
    grep -E "^ +[0-9]+ +.*cells$|Chip area" "$build/$top.stat" | head -3
done

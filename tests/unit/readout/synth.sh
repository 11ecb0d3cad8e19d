#!/bin/bash
# Synthesize the readout units alone and report cell counts
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_readout/synth
cells=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
mkdir -p "$build"

for top in ${@:-pixel_divider readout sharpness sram_256x16}; do
    echo "== $top: synthesizing"
    yosys -q -l "$build/$top.log" -p "
        read_liberty -lib $cells
        read_liberty -lib $sram
        read_slang --top $top $root/rtl/readout.sv $root/rtl/pixel_divider.sv $root/rtl/sharpness.sv $root/rtl/sram_256x16.sv $root/rtl/clock_gate.sv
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

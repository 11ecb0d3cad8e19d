#!/bin/bash
# Unit tests of readout, pixel_divider and sharpness
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_readout
source_dir=${RTL_DIR:-$root/rtl}
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=(
    "$source_dir/readout.sv"
    "$source_dir/pixel_divider.sv"
    "$source_dir/sharpness.sv"
    "$source_dir/sram_256x16.sv"
    "$source_dir/clock_gate.sv"
)
models=(
    -v "$cells"
    -v "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

failed=0
for bench in "${@:-pixel_divider_tb sharpness_tb readout_tb}"; do
    for name in $bench; do
        echo "== $name: building"
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
            --timescale 1ns/1ps -DFUNCTIONAL --top-module "$name" -Mdir "$build/$name" \
            "${rtl[@]}" "${models[@]}" "$root/tests/unit/readout/$name.sv" > "$build/$name.build.log" 2>&1 \
            || { echo "== $name: build failed, see $build/$name.build.log"; failed=1; continue; }
        echo "== $name: running"
        "$build/$name/V$name" +verilator+quiet | tee "$build/$name.log"
        if ! grep -qx PASS "$build/$name.log" || grep -qx FAIL "$build/$name.log"; then
            echo "== $name: FAIL"
            failed=1
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "unit readout: FAIL"
    exit 1
fi
echo "unit readout: PASS"

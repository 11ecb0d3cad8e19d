#!/bin/bash
# Unit tests of bank_accumulator and frame_control
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit_bank
source_dir=${RTL_DIR:-$root/rtl}
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

rtl=(
    "$source_dir/bank_accumulator.sv"
    "$source_dir/frame_control.sv"
    "$source_dir/sram_2048x64.sv"
    "$source_dir/clock_gate.sv"
)
models=(
    -v "$cells"
    -v "$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
    -v "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

echo "== bank_tb: building"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps -DFUNCTIONAL --top-module bank_tb -Mdir "$build/bank_tb" \
    "${rtl[@]}" "${models[@]}" "$root/tests/unit/bank/bank_tb.sv" > "$build/bank_tb.build.log" 2>&1 \
    || { echo "== bank_tb: build failed, see $build/bank_tb.build.log"; echo "unit bank: FAIL"; exit 1; }

failed=0
for seed in ${SEEDS:-1 2 3}; do
    echo "== bank_tb: running seed $seed"
    "$build/bank_tb/Vbank_tb" +verilator+quiet +seed=$seed | tee "$build/bank_tb.$seed.log"
    if ! grep -qx PASS "$build/bank_tb.$seed.log" || grep -qx FAIL "$build/bank_tb.$seed.log"; then
        echo "== bank_tb: seed $seed FAIL"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    echo "unit bank: FAIL"
    exit 1
fi
echo "unit bank: PASS"

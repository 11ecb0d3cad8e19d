#!/usr/bin/env bash
# Build and run the host interface and chip reset tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here="$root/tests/unit/host"
build="$root/build/unit_host"
mkdir -p "$build"

kit="$FLOW_HOME/platforms/ihp-sg13g2/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
rtl="$root/rtl"

host_files=(
    "$rtl/sync_2ff.sv"
    "$rtl/reset_sync.sv"
    "$rtl/spi_target.sv"
    "$rtl/register_file.sv"
    "$rtl/reset_control.sv"
    "$here/host_tb.sv"
)

chip_files=(
    "$kit/sg13g2_stdcell.v"
    "$kit/sg13g2_io.v"
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$rtl/sync_2ff.sv"
    "$rtl/reset_sync.sv"
    "$rtl/clock_gate.sv"
    "$rtl/clock_mux.sv"
    "$rtl/sram_2048x64.sv"
    "$rtl/sram_256x16.sv"
    "$rtl/pad_input.sv"
    "$rtl/pad_output_16ma.sv"
    "$rtl/pad_output_30ma.sv"
    "$rtl/pad_supply_vdd.sv"
    "$rtl/pad_supply_vss.sv"
    "$rtl/pad_supply_iovdd.sv"
    "$rtl/pad_supply_iovss.sv"
    "$rtl/sine_table.sv"
    "$rtl/adc_capture.sv"
    "$rtl/axis_tracker.sv"
    "$rtl/address_generator.sv"
    "$rtl/scatter.sv"
    "$rtl/bank_accumulator.sv"
    "$rtl/frame_control.sv"
    "$rtl/pixel_divider.sv"
    "$rtl/readout.sv"
    "$rtl/sharpness.sv"
    "$rtl/spi_target.sv"
    "$rtl/register_file.sv"
    "$rtl/reset_control.sv"
    "$rtl/lsr_core.sv"
    "$rtl/nefyn_lsr.sv"
    "$here/chip_reset_tb.sv"
)

# Build one bench and run it, failing unless it prints its PASS line
run_bench() {
    local top=$1
    shift
    echo "$top: building"
    if ! verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN -I"$here" --top-module "$top" -Mdir "$build/$top" "$@" \
        > "$build/$top.build.log" 2>&1; then
        tail -40 "$build/$top.build.log"
        echo "$top: build failed"
        return 1
    fi
    echo "$top: running"
    "$build/$top/V$top" | tee "$build/$top.log"
    grep -q "^PASS " "$build/$top.log"
}

status=0
run_bench host_tb "${host_files[@]}" || status=1
run_bench chip_reset_tb "${chip_files[@]}" || status=1

if [ "$status" -ne 0 ]; then
    echo "host tests: FAIL"
    exit 1
fi
echo "host tests: PASS"

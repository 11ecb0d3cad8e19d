#!/usr/bin/env bash
# Front-end unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/front
build=$root/build/unit_front
rtl=$root/rtl
jobs=2

for tool in verilator iverilog vvp yosys python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v" ]; then
    echo "FAIL: kit cell models not found under FLOW_HOME"
    exit 1
fi
cells=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

mkdir -p "$build"
failures=0

# Build one testbench; extra arguments go to verilator
build_bench() {
    local name=$1 top=$2
    shift 2
    echo "== build $name"
    verilator --binary --timing -j $jobs -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --top-module "$top" -Mdir "$build/$name" "$@" > "$build/$name.build.log" 2>&1 || {
        echo "FAIL: build of $name, see $build/$name.build.log"
        exit 1
    }
}

# Run one testbench and expect PASS (or FAIL for a negative control)
run_bench() {
    local name=$1 binary=$2 expect=$3
    shift 3
    echo "== run $name"
    local log=$build/$name.log
    "$build/$binary" "$@" > "$log" 2>&1 || true
    grep -E "^(PASS|FAIL|ERROR)" "$log" | head -5 || true
    if [ "$expect" = PASS ] && grep -q "^PASS" "$log" && ! grep -qE "^(FAIL|ERROR)" "$log"; then
        return
    fi
    if [ "$expect" = FAIL ] && grep -q "^FAIL" "$log"; then
        echo "   negative control failed as it should"
        return
    fi
    echo "   unexpected result, see $log"
    failures=$((failures + 1))
}

front_sources=(
    "$cells"
    "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" "$rtl/adc_capture.sv"
    "$rtl/sine_table.sv" "$rtl/axis_tracker.sv" "$rtl/address_generator.sv" "$rtl/scatter.sv"
)

# Generate reference vectors
echo "== reference vectors"
vectors=$build/vectors
python3 "$here/front_model.py" tables "$vectors/sine_tables.hex"
python3 "$here/front_model.py" front "$vectors/lissajous64" --entries 64 --samples 20000 --seed 1
python3 "$here/front_model.py" front "$vectors/random64" --entries 64 --samples 8000 --seed 2 --style random
python3 "$here/front_model.py" front "$vectors/random45" --entries 45 --samples 8000 --seed 3 --style random
python3 "$here/front_model.py" front "$vectors/lissajous32" --entries 32 --samples 8000 --seed 4
python3 "$here/front_model.py" front "$vectors/random128" --entries 128 --samples 8000 --seed 5 --style random

# Corrupt one table entry (the tie at N = 45, i = 15) and one deposit for the negative controls
sed '1693s/.*/3fff/' "$vectors/sine_tables.hex" > "$vectors/sine_tables_bad.hex"
mkdir -p "$vectors/lissajous64_bad"
cp "$vectors/lissajous64"/*.hex "$vectors/lissajous64_bad/"
awk 'NR == 500 { $3 = "0000000000" } { print }' "$vectors/lissajous64/deposits.hex" \
    > "$vectors/lissajous64_bad/deposits.hex"

# Wrapper cells
build_bench wrappers wrappers_tb "$cells" "$rtl/clock_gate.sv" "$rtl/clock_mux.sv" "$rtl/reset_sync.sv" \
    "$rtl/sync_2ff.sv" "$here/wrappers_tb.sv"
run_bench wrappers wrappers/Vwrappers_tb PASS

# Capture FIFO
build_bench capture capture_tb "$cells" "$rtl/clock_gate.sv" "$rtl/sync_2ff.sv" "$rtl/reset_sync.sv" \
    "$rtl/adc_capture.sv" "$here/capture_tb.sv"
run_bench capture capture/Vcapture_tb PASS
sed -n 's/^\(locked with jitter\|fast\): /   \1: /p' "$build/capture.log"

# Sine table, every legal size
build_bench sine sine_tb -O2 "$cells" "$rtl/clock_gate.sv" "$rtl/sine_table.sv" "$here/sine_tb.sv"
run_bench sine sine/Vsine_tb PASS "+tables=$vectors/sine_tables.hex"
run_bench sine_bad_table sine/Vsine_tb FAIL "+tables=$vectors/sine_tables_bad.hex"

# Tracker, address and scatter pipeline against the model
for entries in 32 45 64 128; do
    build_bench "front$entries" front_tb -GSINE_ENTRIES=$entries "${front_sources[@]}" "$here/front_tb.sv"
done
run_bench front_lissajous64 front64/Vfront_tb PASS "+vectors=$vectors/lissajous64"
run_bench front_random64 front64/Vfront_tb PASS "+vectors=$vectors/random64"
run_bench front_random45 front45/Vfront_tb PASS "+vectors=$vectors/random45"
run_bench front_lissajous32 front32/Vfront_tb PASS "+vectors=$vectors/lissajous32"
run_bench front_random128 front128/Vfront_tb PASS "+vectors=$vectors/random128"
run_bench front_bad_deposit front64/Vfront_tb FAIL "+vectors=$vectors/lissajous64_bad"

# Four-state outputs after reset, in Icarus
echo "== build xcheck"
iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb "${front_sources[@]}" "$here/xcheck_tb.sv" \
    > "$build/xcheck.build.log" 2>&1 || {
    echo "FAIL: build of xcheck, see $build/xcheck.build.log"
    exit 1
}
echo "== run xcheck"
vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
grep -E "^(PASS|FAIL|ERROR)" "$build/xcheck.log" | head -5 || true
if ! grep -q "^PASS" "$build/xcheck.log" || grep -qE "^(FAIL|ERROR)" "$build/xcheck.log"; then
    echo "   unexpected result, see $build/xcheck.log"
    failures=$((failures + 1))
fi

# Synthesize every module alone
echo "== synthesis"
mkdir -p "$build/synth"
printf '%-20s %8s %8s %10s\n' module generic mapped "area um2"
for module in sync_2ff reset_sync clock_gate clock_mux adc_capture sine_table axis_tracker address_generator scatter; do
    case $module in
        adc_capture) files="$rtl/adc_capture.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv $rtl/clock_gate.sv" ;;
        address_generator) files="$rtl/address_generator.sv $rtl/sine_table.sv $rtl/clock_gate.sv" ;;
        sine_table | axis_tracker | scatter) files="$rtl/$module.sv $rtl/clock_gate.sv" ;;
        *) files="$rtl/$module.sv" ;;
    esac
    log=$build/synth/$module.log
    if ! yosys -l "$log" -q -p "read_liberty -lib $liberty; read_slang $files --top $module;
            synth -flatten -top $module; check -assert; tee -q -o $build/synth/$module.generic stat;
            dfflibmap -liberty $liberty; abc -liberty $liberty; opt_clean;
            tee -q -o $build/synth/$module.mapped stat -liberty $liberty" > /dev/null 2>&1; then
        echo "FAIL: synthesis of $module, see $log"
        failures=$((failures + 1))
        continue
    fi
    generic=$(awk '/^ +[0-9]+ +cells$/ { print $1; exit }' "$build/synth/$module.generic")
    mapped=$(awk '/^ +[0-9]+ .*cells$/ { print $1; exit }' "$build/synth/$module.mapped")
    area=$(awk '/Chip area/ { print $NF; exit }' "$build/synth/$module.mapped")
    if [ -z "$generic" ] || [ -z "$mapped" ] || [ -z "$area" ]; then
        echo "FAIL: no cell count for $module in $build/synth"
        failures=$((failures + 1))
        continue
    fi
    printf '%-20s %8s %8s %10s\n' "$module" "$generic" "$mapped" "$area"
done

if [ $failures -ne 0 ]; then
    echo "FAIL: $failures front-end checks failed"
    exit 1
fi
echo "PASS: front-end unit tests"

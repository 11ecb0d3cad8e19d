#!/usr/bin/env bash
# Capture-to-write latency runs
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here="$root/tests/latency"
build="$root/build/latency"
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/verilog"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cd "$root"

# Pick the conditions. The fault mode adds one cycle to every observed write in
# the worst condition, which must fail the limit.
phases=64
samples=1000
jitter_ps=500
limit=11
fault=0
netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --fault) fault=1; shift ;;
        --netlist) netlist=$2; shift 2 ;;
        --phases) phases=$2; shift 2 ;;
        --samples) samples=$2; shift 2 ;;
        --bench) here=$(cd "$2" && pwd) || exit 1; shift 2 ;;
        *) echo "LATENCY FAIL, unknown option $1"; exit 1 ;;
    esac
done

if [ "$fault" = 1 ]; then
    conditions=("standing_late:+standing +late_sync +fault_cycles=1")
else
    conditions=(
        "steady:"
        "jitter:+jitter_ps=$jitter_ps"
        "standing:+standing"
        "late:+late_sync"
        "standing_late:+standing +late_sync"
    )
fi

# Build the bench on the chip top with the kit models, from the RTL or a netlist
# The netlist runs on cell models whose flip-flop outputs have a delay, with the
# flip-flops' reset pin tied for Verilator, and three at a time.
parallel=2
if [ -z "$netlist" ]; then
    echo "latency: building"
    mkdir -p "$build"
    cells="$kit/sg13g2_stdcell.v"
    mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    options=(-j 2)
else
    if [ ! -f "$netlist" ]; then
        echo "LATENCY FAIL, no netlist $netlist"
        exit 1
    fi
    build="$root/build/latency_netlist/$(basename "$netlist" .v)"
    echo "latency: building on the netlist $netlist"
    mkdir -p "$build"
    cells="$root/build/latency_netlist/cells/sg13g2_stdcell.v"
    if ! "$root/tests/scan/delayed_cells.sh" "$cells"; then
        echo "LATENCY FAIL, the cell models could not be prepared"
        exit 1
    fi
    design=("$netlist" "$root/tests/scan/delayed_reset.sv")
    options=(-j 3 -DNETLIST -Wno-ASSIGNIN -Wno-MULTIDRIVEN)
    parallel=3
fi
start=$SECONDS
if ! verilator --binary --timing "${options[@]}" -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
    --top-module latency_tb -Mdir "$build/obj" \
    "$cells" "$kit/sg13g2_io.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "${design[@]}" "$here/latency_tb.sv" > "$build/build.log" 2>&1; then
    tail -30 "$build/build.log"
    echo "LATENCY FAIL, the bench does not build"
    exit 1
fi
if [ -n "$netlist" ]; then
    echo "latency: built in $((SECONDS - start)) s"
fi

# Run every phase of every condition
rm -rf "$build/runs"
mkdir -p "$build/runs"
runs=0
for entry in "${conditions[@]}"; do
    name=${entry%%:*}
    read -r -a plusargs <<< "${entry#*:}"
    echo "latency: $name, $phases phases of adc_dco against clk"
    for ((phase = 0; phase < phases; phase++)); do
        log="$build/runs/${name}_$phase.log"
        (
            status=0
            "$build/obj/Vlatency_tb" +condition="$name" +phase="$phase" +phases="$phases" +samples="$samples" \
                +limit_cycles="$limit" +seed="$((phase + 1))" "${plusargs[@]}" > "$log" 2>&1 || status=$?
            echo "$status" > "$log.status"
        ) &
        runs=$((runs + 1))
        if [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; then
            wait -n
        fi
    done
done
wait

# Fail on any run that crashed, broke a check or missed the limit
failed=0
for log in "$build"/runs/*.log; do
    if [ "$(cat "$log.status")" != 0 ] || ! grep -q "^LATENCY PASS" "$log"; then
        echo "latency: $(basename "$log" .log) failed"
        grep -E "^(ERROR|LATENCY FAIL)" "$log" | head -5 || tail -5 "$log"
        failed=$((failed + 1))
    fi
done
results=$(grep -h "^RESULT " "$build"/runs/*.log || true)
if [ "$(grep -c "^RESULT " <<< "$results")" != "$runs" ]; then
    echo "latency: $(grep -c "^RESULT " <<< "$results") results from $runs runs"
    failed=$((failed + 1))
fi

# Report the worst run of each condition and overall
names=$(for entry in "${conditions[@]}"; do echo -n "${entry%%:*} "; done)
awk -v limit="$limit" -v failed="$failed" -v names="$names" '
    /^RESULT / {
        for (i = 2; i <= NF; i++) {
            split($i, pair, "=")
            field[pair[1]] = pair[2]
        }
        name = field["condition"]
        split(field["fifo_range"], range, "-")
        if (!(name in worst) || field["cycles"] + 0 > worst[name] + 0) {
            worst[name] = field["cycles"]
            edges[name] = field["edges"]
            fifo[name] = field["fifo"]
            pipeline[name] = field["pipeline"]
            delay[name] = field["delay_ns"]
            banks[name] = field["banks"]
        }
        if (!(name in least) || range[1] + 0 < least[name] + 0) least[name] = range[1]
        if (!(name in most) || range[2] + 0 > most[name] + 0) most[name] = range[2]
        count[name]++
        if (overall == "" || field["cycles"] + 0 > overall + 0) {
            overall = field["cycles"]
            overall_edges = field["edges"]
            overall_name = name
        }
    }
    END {
        listed = split(names, order, " ")
        for (n = 1; n <= listed; n++) {
            name = order[n]
            if (!(name in count)) {
                print "latency: no result for condition " name
                failed++
                continue
            }
            printf "condition %s: %d runs, worst %s cycles, %s edges (FIFO %s, pipeline %s) at adc_dco %s ns after adc_clk, banks 0-3 %s, FIFO %s to %s edges over the sweep\n", \
                name, count[name], worst[name], edges[name], fifo[name], pipeline[name], delay[name], banks[name], least[name], most[name]
            printf "FIGURE latency_cycles_%s %s\n", name, worst[name]
            printf "FIGURE latency_edges_%s %s\n", name, edges[name]
        }
        printf "worst overall: %s cycles, %s edges, condition %s\n", overall, overall_edges, overall_name
        printf "FIGURE latency_cycles %s\n", overall
        printf "FIGURE latency_edges %s\n", overall_edges
        if (failed > 0) {
            print "LATENCY FAIL, " failed " runs failed"
            exit 1
        }
        if (overall + 0 > limit + 0) {
            print "LATENCY FAIL, " overall " cycles above the limit of " limit
            exit 1
        }
        print "LATENCY PASS"
    }
' <<< "$results"

#!/usr/bin/env bash
# Pixel clock phase at frame done, on ECO 1's patched sources
#
#   tests/phase/prove_phase.sh CASE [OUT]
#
# CASE is slots (pix_clk equals slot_phase in every reachable state) or done
# (pix_clk is low whenever frame_done is high, so it rises at the edge that
# sets STATUS.frame_done). Both must prove. The bad inputs must fail: done with
# loads between slots (done_any_cycle), and slots with the pix_clk divider on
# the datapath reset (slots_pix_on_datapath).
set -euo pipefail

cd "$(dirname "$0")/../.."
name=${1:?case name}
out=${2:-build/phase/$name}
rtl=${ECO1_RTL:-build/eco1/src/rtl}
mkdir -p "$out"

# Pick the property and the harness parameters
# The done cases merge equal registers first, so that PDR starts from pix_clk
# and slot_phase as one register; on slots that merge leaves a constant
# output, which PDR reports as undecided.
case "$name" in
    slots) parameters=''; engine='pdr -T 300' ;;
    done) parameters='-G DONE_PROPERTY=1'; engine='scorr; print_stats; pdr -T 300' ;;
    done_any_cycle) parameters='-G DONE_PROPERTY=1 -G ANY_CYCLE=1'; engine='scorr; print_stats; pdr -T 300' ;;
    slots_pix_on_datapath) parameters='-G PIX_ON_DATAPATH=1'; engine='pdr -T 300' ;;
    *) echo "phase: unknown case $name"; exit 2 ;;
esac
for source in clock_gate reset_sync pixel_divider reset_control frame_control readout; do
    [ -f "$rtl/$source.sv" ] || { echo "phase: FAIL, $rtl/$source.sv is missing"; exit 1; }
done

# Build the property's circuit from a start of zeros
cat > "$out/harness.ys" <<YOSYS
read_slang --top phase_harness $parameters --ignore-assertions $rtl/clock_gate.sv $rtl/reset_sync.sv $rtl/pixel_divider.sv $rtl/reset_control.sv $rtl/frame_control.sv $rtl/readout.sv tests/mutants/drain_harness.sv tests/phase/phase_harness.sv
proc
flatten
opt_clean
async2sync
setundef -undriven -init -zero
opt -fast -nodffe -nosdff
dffunmap
delete t:\$scopeinfo
techmap
opt -fast -nodffe -nosdff
aigmap
opt_clean
stat
write_aiger -zinit -map $out/harness.aim $out/harness.aig
YOSYS
echo "phase: $name, building the circuit"
yosys -q -l "$out/harness.log" -s "$out/harness.ys" > /dev/null \
    || { tail -20 "$out/harness.log"; echo "phase: FAIL, the circuit does not build"; exit 1; }

# Search for a reachable state that breaks the property
echo "phase: $name, running PDR"
timeout 600 yosys-abc -c "read_aiger $out/harness.aig; strash; print_stats; $engine" \
    > "$out/abc.log" 2>&1 || true
grep -E "i/o|Property|asserted|Output|timeout|Timeout" "$out/abc.log" || true

if grep -q "Property proved" "$out/abc.log"; then
    echo "phase: PASS, $name holds in every reachable state"
    exit 0
fi
if grep -qE "was asserted|is asserted|Output .* asserted" "$out/abc.log"; then
    echo "phase: FAIL, $name is broken in a reachable state"
    exit 1
fi
echo "phase: FAIL, undecided"
exit 1

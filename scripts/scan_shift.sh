#!/bin/bash
# Scan shift check
set -o pipefail

database=${1:?database}
build=${2:-build/checks/scan_shift}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

fail() {
    echo "scan-shift: FAIL, $*"
    exit 1
}

# Trace the chains and write the netlist
if ! CHECK_DB=$database CHECK_OUT=$build openroad -no_init -exit scripts/scan_chains.tcl 2>&1 | tee "$build/trace.log"; then
    grep -q '^scan-shift: FAIL' "$build/trace.log" && exit 1
    fail "the chain trace did not run"
fi
grep -q '^scan-shift: traced' "$build/trace.log" || fail "the chain trace ended without a result"

# Give every flop and latch output 100 ps
# With zero-delay models, Icarus lets a flop behind a deeper clock tree take its neighbour's new value.
cells=$build/cells_q_delay.v
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells" || fail "could not read the cell models"
delayed=$(grep -c 'buf #0.1 (Q' "$cells")
[ "$delayed" -gt 20 ] || fail "only $delayed flop outputs found in the cell models"

# Compile the netlist with the cell and SRAM models
models=("$cells" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
echo "scan-shift: compiling the netlist with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$build/shift.vvp" -s scan_shift_tb "$build/netlist.v" "${models[@]}" tests/scan_shift_tb.sv \
    > "$build/compile.log" 2>&1 || { grep -v sorry "$build/compile.log" | head -20; fail "Icarus could not compile the netlist"; }

# Shift, and trust only the driver's own last line
echo "scan-shift: simulating"
timeout 1800 vvp -n "$build/shift.vvp" +chains="$build/chains.txt" 2>&1 | tee "$build/sim.log"
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep '^scan-shift: \(PASS\|FAIL\)' "$build/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation printed no verdict"
case "$verdict" in
    "scan-shift: PASS"*) exit 0 ;;
    *) exit 1 ;;
esac

#!/bin/bash
# Muted power check
set -o pipefail

database=${1:?database}
build=${2:-build/checks/mute_power}
counts=${3:-$build/counts.txt}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

fail() {
    echo "mute-power-check: FAIL, $*"
    exit 1
}

figures() {
    grep -E '^FIGURE (sustained|muted)_(start|end)_ns ' "$1" | sort
}

passed() {
    grep -q '^BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"
}

judge() {
    CHECK_STAGE=power CHECK_DB=$database CHECK_OUT=$build CHECK_NETS=$build/nets.txt CHECK_COUNTS=$1 \
        CHECK_SPEF_DIR=${CHECK_SPEF_DIR:-} openroad -no_init -exit scripts/mute_power.tcl 2>&1 | tee "$2"
    grep -q '^mute-power-check: \(PASS\|FAIL\)' "$2" || fail "the power stage ended without a verdict"
    grep -q '^mute-power-check: PASS' "$2"
}

# Judge existing counts only, as the fault demonstration does
if [ "${CHECK_JUDGE_ONLY:-0}" = 1 ]; then
    [ -f "$counts" ] || fail "no counts $counts"
    judge "$counts" "${counts%.txt}.power.log"
    exit $?
fi

# Write the netlist and the list of driven nets
if ! CHECK_STAGE=netlist CHECK_DB=$database CHECK_OUT=$build openroad -no_init -exit scripts/mute_power.tcl 2>&1 \
    | tee "$build/netlist.log"; then
    grep -q '^mute-power-check: FAIL' "$build/netlist.log" && exit 1
    fail "could not write the netlist"
fi
grep -q 'driven nets$' "$build/netlist.log" || fail "the netlist stage ended without a result"

# Make Verilator cell models from the typical Liberty
# Liberty gives the clock gate no function, so it has a model of its own.
liberty=$(echo 'source flow/setup.tcl; puts [dict get $cell_libs typ]' | tclsh)
[ -f "$liberty" ] || fail "no typical Liberty found through flow/setup.tcl"
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $build/cells.v" > "$build/cells.log" 2>&1 \
    || fail "yosys could not read $liberty"

# Sample every driven net of the netlist
python3 scripts/activity_netlist.py "$build/netlist.v" "$build/nets.txt" "$build/sampled.v" tralee_ics || exit 1

# Build the bench on the sampled netlist
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') || fail "design.json unreadable"
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || fail "design.json unreadable"
models=("$build/cells.v" scripts/clock_gate_model.v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
echo "mute-power-check: building the bench on the netlist with Verilator"
verilator --binary --timing --timescale 1ns/1ps --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -DFUNCTIONAL --top-module tralee_ics_tb --Mdir "$build/obj" -o power_bench \
    "${models[@]}" "$build/sampled.v" $bench_files "$(pwd)/scripts/activity_counter.cpp" > "$build/build.log" 2>&1 \
    || { tail -n 20 "$build/build.log"; fail "Verilator could not build the bench on the netlist"; }

# Run the workload once for its windows, then again to count activity in them
run="+test=workload +seed=1 +period_ns=$period"
echo "mute-power-check: running the workload ($run) for its windows"
timeout 3600 "$build/obj/power_bench" $run > "$build/windows.log" 2>&1 || fail "the workload run failed, see $build/windows.log"
passed "$build/windows.log" || fail "the workload does not pass on the netlist, see $build/windows.log"
figures "$build/windows.log" > "$build/windows.txt"
[ "$(wc -l < "$build/windows.txt")" -eq 4 ] || fail "the workload printed $(wc -l < "$build/windows.txt") of the four window figures"
value() { awk -v name="$1" '$2 == name { print $3 }' "$build/windows.txt"; }
windows="$(value sustained_start_ns):$(value sustained_end_ns),$(value muted_start_ns):$(value muted_end_ns)"
echo "mute-power-check: windows $windows ns"

echo "mute-power-check: counting activity in both windows"
timeout 3600 "$build/obj/power_bench" $run +activity_windows="$windows" +activity_out="$counts" > "$build/activity.log" 2>&1 \
    || fail "the counting run failed, see $build/activity.log"
passed "$build/activity.log" || fail "the counting run does not pass, see $build/activity.log"
figures "$build/activity.log" | cmp -s - "$build/windows.txt" || fail "the counting run printed other windows than the first run"
[ -s "$counts" ] || fail "the counting run wrote no counts"

judge "$counts" "$build/power.log"

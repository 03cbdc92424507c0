#!/bin/bash
# Four-state reset check
set -o pipefail

build=${1:-build/checks/reset_x}
substitute=${2:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"

fail() {
    echo "reset-x: FAIL, $*"
    exit 1
}

# Take the RTL in design.json order, with an optional file swapped for another
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
if [ -n "$substitute" ]; then
    original=${substitute%%=*}
    replacement=${substitute#*=}
    case " $files " in
        *" $original "*) ;;
        *) fail "$original is not in design.json" ;;
    esac
    [ -f "$replacement" ] || fail "no file $replacement"
    files=$(echo " $files " | sed "s| $original | $replacement |")
    echo "reset-x: $original replaced by $replacement"
fi

# Compile with the kit's cell and SRAM models
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
for file in $files "${models[@]}" tests/reset_x_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done
echo "reset-x: compiling $(echo $files | wc -w) RTL files with Icarus"
iverilog -g2012 -DFUNCTIONAL -o "$build/reset_x.vvp" -s reset_x_tb $files "${models[@]}" tests/reset_x_tb.sv \
    > "$build/compile.log" 2>&1 || { grep -v sorry "$build/compile.log" | head -20; fail "Icarus could not compile the RTL"; }

# Run, and trust only the driver's own last line
echo "reset-x: simulating"
timeout 600 vvp -n "$build/reset_x.vvp" 2>&1 | tee "$build/sim.log"
status=$?
[ $status -eq 0 ] || fail "vvp ended with status $status"
verdict=$(grep '^reset-x: \(PASS\|FAIL\)' "$build/sim.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation printed no verdict"
case "$verdict" in
    "reset-x: PASS"*) exit 0 ;;
    *) exit 1 ;;
esac

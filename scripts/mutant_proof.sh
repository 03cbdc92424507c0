#!/bin/bash
# Proof of mutant 7 of the mutants check
set -o pipefail

build=${1:-build/checks/mutant_proof}
lane=${MUTANT_PROOF_LANE:-0}
seconds=${MUTANT_PROOF_SECONDS:-600}
root=$(pwd)
proofs=$root/tests/mutant_proof
mkdir -p "$build"
build=$(cd "$build" && pwd)

fail() {
    echo "mutant-proof: FAIL, $*"
    exit 1
}

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 python3; do
    command -v $tool > /dev/null || fail "no $tool"
done

# Take the RTL in design.json order
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "design.json unreadable"
rtl=""
for file in $files; do
    [ -f "$file" ] || fail "missing $file"
    rtl="$rtl $root/$file"
done

# Derive the mutant from the output stage
# The mutants check inverts only the compare that the loop unrolls for lane 0 and receive 1.
echo "mutant-proof: inverting the receive compare of lane $lane, receive 1, in rtl/output_stage.sv"
python3 - "$lane" "$build/output_stage_mutant.sv" <<'EOF' || fail "rtl/output_stage.sv no longer has the mutated compare"
import sys
lane, target = sys.argv[1], sys.argv[2]
text = open("rtl/output_stage.sv").read()
compare = "if (estimate_valid[lane] && estimate_receive[2 * lane +: 2] == 2'(receive)) begin"
header = "module output_stage #("
if text.count(compare) != 1 or text.count(header) != 1:
    sys.exit(1)
inverted = ("if (estimate_valid[lane] && ((estimate_receive[2 * lane +: 2] == 2'(receive))"
            f" != (lane == {lane} && receive == 1))) begin")
text = text.replace(compare, inverted).replace(header, "module output_stage_mutant #(")
open(target, "w").write(text)
EOF

# Write one proof configuration
write_config() {
    local name=$1 mode=$2 engine=$3 top=$4 sources=$5 cut=$6
    cat > "$build/$name.sby" <<EOF
[options]
mode $mode
multiclock on
timeout $seconds
$( [ "$mode" = cover ] && echo "depth 40" )

[engines]
$engine

[script]
read_slang --top $top --ignore-timing $sources
hierarchy -top $top
proc
flatten
$cut
setundef -zero -init
opt_clean
EOF
}

# Run one proof, and trust only a PASS status
run_proof() {
    local name=$1 started=$SECONDS status
    echo "mutant-proof: running $name"
    rm -rf "${build:?}/$name"
    timeout $((seconds + 60)) sby -f -d "$build/$name" "$build/$name.sby" > "$build/$name.log" 2>&1
    status=$(cat "$build/$name/status" 2>/dev/null | cut -d' ' -f1)
    grep -E 'summary: .*(returned|failed assertion|counterexample|reached cover)' "$build/$name.log" | sed 's/^.*summary: /mutant-proof:   /'
    [ "$status" = PASS ] || fail "$name ended ${status:-without a status} after $((SECONDS - started)) s, see $build/$name.log"
    echo "mutant-proof: $name PASS in $((SECONDS - started)) s"
}

# Prove that lane 1 delivers receive 1 whenever lane 0 delivers, in the whole block
# Clocks, resets, test inputs and SRAM read data are free, so the block may do more than it can.
write_config lane_pair prove "abc pdr" tralee_ics \
    "$proofs/kit_cells.sv $rtl $proofs/lane_pair.sv $proofs/lane_pair_bind.sv" "cutpoint -blackbox"
run_proof lane_pair

# Prove the mutated output stage equal to the original wherever the lanes pair up
write_config output_stage prove "abc pdr" output_stage_miter \
    "$root/rtl/output_stage.sv $build/output_stage_mutant.sv $proofs/lane_pair.sv $proofs/output_stage_miter.sv" ""
run_proof output_stage

# Reach an estimate with lane 0's sum under the same restriction
write_config output_stage_cover cover "smtbmc yices" output_stage_miter \
    "$root/rtl/output_stage.sv $build/output_stage_mutant.sv $proofs/lane_pair.sv $proofs/output_stage_miter.sv" ""
run_proof output_stage_cover

echo "mutant-proof: PASS, mutant 7 changes no output of the block at three lanes"

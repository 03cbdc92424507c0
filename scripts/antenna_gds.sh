#!/bin/bash
# GDS antenna check
set -euo pipefail

gds=${1:?GDS file}
top=${2:?top cell}
out=${3:?output folder}
threads=${ANTENNA_THREADS:-8}
here=$(dirname "${BASH_SOURCE[0]}")

fail() {
    echo "antenna-check: FAIL, $*"
    exit 1
}

trap 'echo "antenna-check: FAIL, the check stopped at line $LINENO of $0"' ERR

# Clear the previous run
mkdir -p "$out"
rm -f "$out/strict.drc" "$out/deck.log" "$out/antenna.lyrdb"
[ -s "$gds" ] || fail "no GDS $gds"

# Give klayout absolute paths, since it places a relative report beside the layout
gds=$(realpath "$gds")
out=$(realpath "$out")
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rules=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$rules/antenna.drc" ] || fail "no antenna deck in $rules"

# Make the strict deck
# The kit deck relaxes every gate whose net reaches a diode or driver anywhere, even through the top metal.
# The copy counts each layer's metal unless a diode joins the gate at that layer or below, and applies Ant.b everywhere.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$rules'|" "$rules/antenna.drc" > "$out/strict.drc"

# Refuse a deck that the edits missed, since it would judge with the kit's relaxation
edits=("put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$rules'")
for edit in "${edits[@]}"; do
    grep -qF "$edit" "$out/strict.drc" || fail "the kit's antenna deck no longer takes the edit \"$edit\""
done
echo "antenna-check: strict deck $out/strict.drc"

# Run the deck
echo "antenna-check: running on $gds, top cell $top, $threads threads"
status=0
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" -rd threads="$threads" 2>&1 \
    | tee "$out/deck.log" \
    | sed -u -n 's/^[0-9-]* \([0-9:]*\) .* : \(Evaluating [a-z0-9_]* ratio\|Executing rules\? .*\)$/antenna-check: \1 \2/p' \
    || status=$?

# Check that the deck ran to its end
# Klayout can exit with 0 after an error in the deck, for example when the report can't be saved.
grep -Ei '^error|error:|exception|abort' "$out/deck.log" | head -5 | sed 's/^/antenna-check: deck: /' || true
[ "$status" = 0 ] || fail "klayout exited with $status, see $out/deck.log"
! grep -qEi '^error|error:|exception|abort' "$out/deck.log" || fail "the deck reported an error, see $out/deck.log"
grep -q 'Executing rule Ant.i$' "$out/deck.log" || fail "the deck stopped before its last rule, see $out/deck.log"
[ -s "$out/antenna.lyrdb" ] || fail "the deck wrote no report $out/antenna.lyrdb"

# Judge the markers
trap - ERR
python3 "$here/antenna_gds_report.py" "$out/antenna.lyrdb"

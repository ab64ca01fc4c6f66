#!/usr/bin/env bash
# Antenna check on a GDS, with the SRAMs' own wiring and gates, which check_antennas does not see.
#
# Runs a run-time copy of the kit's antenna deck with two edits, so that a driver's or a diode's
# diffusion protects a gate only from the metal layer that joins it, and never for the whole net:
# the has_diode flag is held at 0 (the limit without a diode, 200, applies to every net) and each
# layer's ratio counts as 0 only where a diffusion over 0.16 um2 is joined by that layer or one
# below. The copy lives in the work folder and is made again on every run.
#
# usage: scripts/check_antenna.sh GDS TOPCELL WORK_DIR [THREADS]
# Prints PASS antenna_gds or FAIL antenna_gds; exits 1 on a FAIL, including a deck that did not run
# or a report that can't be read.
set -uo pipefail

top=$2
threads=${4:-2}
mkdir -p "$3"
# KLayout reads a relative report path from the GDS's folder, so every path is made absolute
gds=$(realpath -m "$1")
work=$(realpath "$3")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$work"
rm -f "$work/antenna.lyrdb" "$work/antenna.log"

fail() { echo "FAIL antenna_gds: $*"; exit 1; }
[ -f "$gds" ] || fail "no GDS at $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no antenna deck in the kit at $deck_dir"

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
# Each edit must have taken, or the copy is the kit's deck and the check would read too little
grep -q "put('has_diode', 0)" "$work/strict.drc" || fail "the diode flag edit did not apply to the kit's deck"
grep -q '{ "d" => diode, var =>' "$work/strict.drc" || fail "the per-layer diode edit did not apply to the kit's deck"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$work/strict.drc" || fail "the per-layer ratio edit did not apply to the kit's deck"
grep -q "^script_dir = '$deck_dir'" "$work/strict.drc" || fail "the script folder edit did not apply to the kit's deck"

start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$work/antenna.lyrdb" \
    -rd threads="$threads" > "$work/antenna.log" 2>&1 || { tail -20 "$work/antenna.log"; fail "the deck stopped, see $work/antenna.log"; }
echo "antenna_gds: deck ran in $(( $(date +%s) - start )) s on $gds"
python3 "$(dirname "$0")/check_antenna.py" "$work/antenna.lyrdb"

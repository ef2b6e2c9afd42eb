#!/usr/bin/env bash
# Antenna rules on a GDS, with the metal and gates inside the SRAMs, which
# OpenROAD's check_antennas and sign-off's antenna check do not see. The kit's
# antenna deck counts a protecting diode on a net from Metal1 up, even where
# only a higher metal joins it; this run uses a copy of the deck, written at run
# time into the work folder, in which a driver or diode counts only from the
# layer that joins it to the gate.
# Usage: antenna_gds.sh GDS TOPCELL WORK_DIR [THREADS]
set -uo pipefail

gds=$1
top=$2
work=$3
threads=${4:-8}

fail() {
  echo "ANTENNA-GDS FAIL: $*"
  exit 1
}

deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -s "$deck_dir/antenna.drc" ] || fail "no antenna deck in $deck_dir"
[ -s "$gds" ] || fail "no GDS $gds"
command -v klayout >/dev/null || fail "no klayout"
mkdir -p "$work"
work=$(cd "$work" && pwd)
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/antenna.log"

# The three edits: the diode flag is never set, so every gate is judged against
# the limit without a diode; and each layer's area counts only where no diode of
# over 0.16 um2 is yet joined to the gate through the layers up to it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF "$edit" "$work/strict.drc" || fail "the deck's text has changed: '$edit' is not in the copy"
done

klayout -b -r "$work/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$work/antenna.lyrdb" -rd threads="$threads" > "$work/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout exited with $status, see $work/antenna.log"
python3 "$(dirname "$0")/antenna_report.py" "$work/antenna.lyrdb" "$work/antenna.log"

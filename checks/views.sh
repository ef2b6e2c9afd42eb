#!/usr/bin/env bash
set -uo pipefail

flow=$1
views=$2
export WORK=build/checks/views VIEWS=$views TOLERANCE=$3

fail() {
  echo "VIEWS FAIL: $*"
  exit 1
}

mkdir -p "$WORK"
rm -f "$WORK"/*
for file in 9_final.odb 9_final_slow.spef 9_final_fast.spef; do
  [ -s "$flow/$file" ] || fail "no $flow/$file"
done
for suffix in .gds .lef .v _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc; do
  [ -s "$views/$DESIGN$suffix" ] || fail "no view $views/$DESIGN$suffix"
done

# ONE CORNER A SESSION
for corner in slow fast; do
  SIDE=block CORNER=$corner ODB=$flow/9_final.odb SPEF=$flow/9_final_$corner.spef \
    openroad -no_init -no_splash -exit checks/views.tcl > "$WORK/block_$corner.log" 2>&1
  grep -q '^Block arcs written' "$WORK/block_$corner.log" || fail "block timing at $corner stopped, see $WORK/block_$corner.log"
  SIDE=model CORNER=$corner openroad -no_init -no_splash -exit checks/views.tcl > "$WORK/model_$corner.log" 2>&1
  grep -E '^(LEF|Arcs|Clock to output|VIEWS MISS)' "$WORK/model_$corner.log"
  grep -q '^Compared' "$WORK/model_$corner.log" || fail "model timing at $corner stopped, see $WORK/model_$corner.log"
done

misses=$(grep -h '^VIEWS MISS' "$WORK"/model_*.log | wc -l)
[ "$misses" -eq 0 ] || fail "$misses misses, first: $(grep -h '^VIEWS MISS' "$WORK"/model_*.log | head -1 | cut -d' ' -f3-)"
echo "VIEWS PASS: LEF and both models agree with the final database within $TOLERANCE ns, $SECONDS s"

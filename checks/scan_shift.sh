#!/usr/bin/env bash
set -uo pipefail

odb=$1
description=$2
work=build/checks/scan_shift
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

fail() {
  echo "SCAN-SHIFT FAIL: $*"
  exit 1
}

[ -s "$odb" ] || fail "no final database $odb"
[ -s "$description" ] || fail "no scan chain description $description"
for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
mkdir -p "$work"
models=$(checks/icarus_models.sh "$work/models") || fail "kit models not found under $PDK_ROOT"

# NETLIST OF THE DATABASE
rm -f "$work/final.v"
ODB=$odb NETLIST=$work/final.v openroad -no_init -no_splash -exit checks/write_netlist.tcl \
  > "$work/netlist.log" 2>&1
[ -s "$work/final.v" ] || fail "OpenROAD wrote no netlist from $odb, see $work/netlist.log"

# CELL CHECKS FROM THE DESCRIPTION
rm -f "$work/scan_shift_cells.vh"
python3 checks/scan_shift_cells.py "$description" "$work/final.v" "$cell_models" "$work/scan_shift_cells.vh" \
  > "$work/cells.log" 2>&1
status=$?
# Status 3: only the clock tracing disagrees with the description.
if [ $status -ne 0 ] && [ $status -ne 3 ]; then
  grep '^SCAN-SHIFT FAIL' "$work/cells.log" || fail "description not read, see $work/cells.log"
  exit 1
fi
grep -E '^(Described|Traced)' "$work/cells.log"

# SHIFT
iverilog -g2012 -DFUNCTIONAL -I "$work" -o "$work/scan_shift.vvp" -s scan_shift_tb checks/scan_shift_tb.v $models \
  "$work/final.v" > "$work/compile.log" 2>&1 || fail "Icarus could not build $work/final.v, see $work/compile.log"
timeout 1800 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1 || fail "simulation stopped, see $work/sim.log"

grep '^Chain' "$work/sim.log"
summary=$(grep -E '^SCAN-SHIFT (PASS|FAIL)' "$work/sim.log" | tail -1)
[ -n "$summary" ] || fail "no result in $work/sim.log"
if [ $status -eq 3 ] && [[ $summary == "SCAN-SHIFT PASS"* ]]; then
  summary="SCAN-SHIFT FAIL: every cell shifts on its described clock, but flow/scan_chains.py traces some clocks otherwise (see Traced above)"
fi
echo "$summary, $description, $odb, $SECONDS s"
[[ $summary == "SCAN-SHIFT PASS"* ]]

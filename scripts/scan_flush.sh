#!/bin/bash
# usage: scripts/scan_flush.sh NAME NETLIST
# environment: TOP, CHECKS, SIMULATE (the simulator's command for a netlist), CELL_MODEL_DIR, MACRO_MODELS
set -u

name=$1
netlist=$2

fail() {
  echo "scan-flush $name: FAIL ($1)"
  exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
work=$CHECKS/scan/$name
rm -rf "$work"
mkdir -p "$work"

python3 scripts/cell_models.py "$CELL_MODEL_DIR" "$CHECKS/cells" > "$work/cells.log" 2>&1 \
  || fail "cell models not prepared, see $work/cells.log"

python3 scripts/scan_chains.py "$netlist" --top "$TOP" --chains 16 --include "$work/scan_chains.svh" \
  > "$work/chains.log" 2>&1
traced=$?
[ -s "$work/scan_chains.svh" ] || fail "chains not traced, see $work/chains.log"
cat "$work/chains.log"

# a broken chain is still simulated, so that the shift shows the fault too
$SIMULATE -f "$CHECKS/cells/files.f" $MACRO_MODELS "$netlist" tests/scan_flush/scan_flush_tb.sv \
  -I "$work" --top scan_flush_tb > "$work/simulation.log" 2>&1
simulated=$?
grep -E '^scan flush: ' "$work/simulation.log" | head -20

summary=$(grep -oE 'SCAN FLUSH (PASS|FAIL).*' "$work/simulation.log" | tail -1)
lengths=$(sed -n 's/.*lengths \([0-9 ]*\),.*/\1/p' "$work/chains.log")
if [ $traced = 0 ] && [ $simulated = 0 ] && [[ $summary == "SCAN FLUSH PASS"* ]] \
  && ! grep -q 'SCAN FLUSH FAIL' "$work/simulation.log"; then
  echo "scan-flush $name: PASS (16 chains of $lengths flops, ${summary#SCAN FLUSH PASS: })"
  exit 0
fi
[ -n "$summary" ] || summary="no result line, simulator exit $simulated"
fail "${summary#SCAN FLUSH }, chain trace exit $traced, log $work/simulation.log"

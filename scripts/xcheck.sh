#!/bin/bash
# usage: scripts/xcheck.sh NAME [--expect-unknown SIGNAL] [--reset-edges N] SOURCES..
# environment: CHECKS, SIMULATE (the simulator's four-state command), CELL_MODEL_DIR, MACRO_MODELS
set -u

name=$1
shift
expect_unknown=
reset_edges=4
while true; do
  case "${1:-}" in
    --expect-unknown) expect_unknown=$2; shift 2 ;;
    --reset-edges) reset_edges=$2; shift 2 ;;
    *) break ;;
  esac
done

fail() {
  echo "xcheck $name: FAIL ($1)"
  exit 1
}

[ $# -gt 0 ] || fail "no sources"
for source in "$@"; do
  [ -s "$source" ] || fail "no source $source"
done
work=$CHECKS/xcheck/$name
rm -rf "$work"
mkdir -p "$work"

# the cell models serve the clock gate cell in the RTL and every cell of a netlist
python3 scripts/cell_models.py "$CELL_MODEL_DIR" "$CHECKS/cells" > "$work/cells.log" 2>&1 \
  || fail "cell models not prepared, see $work/cells.log"

$SIMULATE -f "$CHECKS/cells/files.f" $MACRO_MODELS "$@" tests/xcheck/xcheck_tb.sv --top xcheck_tb \
  +reset_edges=$reset_edges > "$work/simulation.log" 2>&1
simulated=$?
grep -E '^xcheck: ' "$work/simulation.log" | head -20

summary=$(grep -oE 'XCHECK (PASS|FAIL).*' "$work/simulation.log" | tail -1)
[ -n "$summary" ] || fail "no result line, simulator exit $simulated, log $work/simulation.log"

if [ -n "$expect_unknown" ]; then
  # the planted fault has to show as its own unknown output
  if [ $simulated != 0 ] && [[ $summary == "XCHECK FAIL"* ]] \
    && grep -q "^xcheck: $expect_unknown unknown in" "$work/simulation.log"; then
    echo "xcheck $name: PASS (planted fault found: $expect_unknown unknown)"
    exit 0
  fi
  fail "planted fault not found: $expect_unknown stays known, log $work/simulation.log"
fi

if [ $simulated = 0 ] && [[ $summary == "XCHECK PASS"* ]]; then
  echo "xcheck $name: PASS (${summary#XCHECK PASS: })"
  exit 0
fi
fail "${summary#XCHECK FAIL: }, log $work/simulation.log"

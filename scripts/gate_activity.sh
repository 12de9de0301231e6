#!/bin/bash
# usage: scripts/gate_activity.sh NAME [--expect-idle GATE | --expect-missed GATE] [+PLUSARG..] SOURCES..
# environment: CHECKS, SIMULATE (the simulator's four-state command), CELL_MODEL_DIR, MACRO_MODELS
set -u

name=$1
shift
expect_idle=
expect_missed=
if [ "${1:-}" = --expect-idle ]; then
  expect_idle=$2
  shift 2
elif [ "${1:-}" = --expect-missed ]; then
  expect_missed=$2
  shift 2
fi
plusargs=()
sources=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *) sources+=("$argument") ;;
  esac
done

fail() {
  echo "gate-activity $name: FAIL ($1)"
  exit 1
}

[ ${#sources[@]} -gt 0 ] || fail "no sources"
for source in "${sources[@]}" tests/gate_activity/gate_activity_tb.sv; do
  [ -s "$source" ] || fail "no source $source"
done
work=$CHECKS/gate_activity/$name
rm -rf "$work"
mkdir -p "$work"

# the cell models serve the clock gate cell in the RTL
python3 scripts/cell_models.py "$CELL_MODEL_DIR" "$CHECKS/cells" > "$work/cells.log" 2>&1 \
  || fail "cell models not prepared, see $work/cells.log"

$SIMULATE -f "$CHECKS/cells/files.f" $MACRO_MODELS "${sources[@]}" tests/gate_activity/gate_activity_tb.sv \
  --top gate_activity_tb +test=workload "${plusargs[@]}" > "$work/simulation.log" 2>&1
simulated=$?
grep -E '^(gate activity: |FIGURE clock_gate_)' "$work/simulation.log"

figure() {
  grep -E "^FIGURE $1 " "$work/simulation.log" | tail -1 | awk '{print $3}'
}
bench=$(grep -oE 'BENCH (PASS|FAIL).*' "$work/simulation.log" | tail -1)
instances=$(figure clock_gate_instances)
counted=$(figure clock_gate_count)
idle=$(figure clock_gate_idle_enables)
missed=$(figure clock_gate_missed_accesses)
[ -n "$bench" ] || fail "no bench result, simulator exit $simulated, log $work/simulation.log"
[ -n "$instances" ] && [ -n "$counted" ] && [ -n "$idle" ] && [ -n "$missed" ] \
  || fail "no gate figures, simulator exit $simulated, log $work/simulation.log"
[ "$instances" = "$counted" ] || fail "$counted gates counted of $instances in the design"
[ "$simulated" = 0 ] && [ "$bench" = "BENCH PASS" ] || fail "bench: $bench, simulator exit $simulated"

if [ -n "$expect_idle" ]; then
  # the planted fault has to show as idle enables of its own gate
  if [ "$idle" != 0 ] && grep -qF "gate activity: $expect_idle enabled with no work" "$work/simulation.log"; then
    echo "gate-activity $name: PASS (planted fault found: $expect_idle enabled with no work in $idle cycles)"
    exit 0
  fi
  fail "planted fault not found: $idle idle enables, log $work/simulation.log"
fi

if [ -n "$expect_missed" ]; then
  # the planted fault has to show as accesses with its own gate closed
  if [ "$missed" != 0 ] && grep -qF "gate activity: $expect_missed closed for an access" "$work/simulation.log"; then
    echo "gate-activity $name: PASS (planted fault found: $expect_missed closed for $missed accesses)"
    exit 0
  fi
  fail "planted fault not found: $missed accesses with the gate closed, log $work/simulation.log"
fi

[ "$idle" = 0 ] || fail "$idle cycles of gates enabled with no work, log $work/simulation.log"
[ "$missed" = 0 ] || fail "$missed accesses with the gate closed, log $work/simulation.log"
echo "gate-activity $name: PASS ($counted gates, enabled share $(figure clock_gate_enabled_share), no idle enable," \
  "no access with the gate closed)"

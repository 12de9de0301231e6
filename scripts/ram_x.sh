#!/bin/bash
# usage: scripts/ram_x.sh NAME [--expect-fail] [--runs 'PLUSARGS;PLUSARGS..'] SOURCES..
# Runs the bench with the RAM read data driven unknown after every cycle without a read (tests/ram_x), once
# for each run of design.json, or for the runs given. Passes when every run passes; with --expect-fail, when
# some run fails.
# environment: CHECKS, SIMULATE (the simulator's four-state command), CELL_MODEL_DIR, MACRO_MODELS
set -u

name=$1
shift
expect_fail=
if [ "${1:-}" = --expect-fail ]; then
  expect_fail=1
  shift
fi
runs=
if [ "${1:-}" = --runs ]; then
  runs=$2
  shift 2
fi
sources=("$@")

fail() {
  echo "ram-x $name: FAIL ($1)"
  exit 1
}

[ ${#sources[@]} -gt 0 ] || fail "no sources"
for source in "${sources[@]}" tests/ram_x/ram_x_tb.sv; do
  [ -s "$source" ] || fail "no source $source"
done
if [ -z "$runs" ]; then
  runs=$(python3 -c 'import json; print(";".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "no runs in design.json"
fi
[ -n "$runs" ] || fail "no runs"
work=$CHECKS/ram_x/$name
rm -rf "$work"
mkdir -p "$work"

python3 scripts/cell_models.py "$CELL_MODEL_DIR" "$CHECKS/cells" > "$work/cells.log" 2>&1 \
  || fail "cell models not prepared, see $work/cells.log"

passed=0
failed=0
failures=()
IFS=';' read -ra plans <<< "$runs"
for plan in "${plans[@]}"; do
  read -ra plusargs <<< "$plan"
  label=$(echo "$plan" | tr -c 'a-zA-Z0-9_=\n' '_')
  log=$work/$label.log
  $SIMULATE -f "$CHECKS/cells/files.f" $MACRO_MODELS "${sources[@]}" tests/ram_x/ram_x_tb.sv \
    --top ram_x_tb "${plusargs[@]}" > "$log" 2>&1
  status=$?
  bench=$(grep -oE 'BENCH (PASS|FAIL).*' "$log" | tail -1)
  forced=$(grep -E '^FIGURE ram_x_forced_edges ' "$log" | tail -1 | awk '{print $3}')
  if [ "$status" = 0 ] && [ "$bench" = "BENCH PASS" ] && [ -n "$forced" ] && [ "$forced" -gt 0 ] \
      && ! grep -q '^ERROR' "$log"; then
    passed=$((passed + 1))
    echo "ram-x $name: $plan: BENCH PASS, read data unknown after $forced edges"
  else
    failed=$((failed + 1))
    failures+=("$plan")
    echo "ram-x $name: $plan: ${bench:-no bench result}, simulator exit $status, log $log"
  fi
done

if [ -n "$expect_fail" ]; then
  [ "$failed" -gt 0 ] || fail "every run passed with the planted fault"
  echo "ram-x $name: PASS (planted fault found by ${failures[*]})"
  exit 0
fi
[ "$failed" = 0 ] || fail "$failed of $((passed + failed)) runs failed: ${failures[*]}"
echo "ram-x $name: PASS ($passed runs, RAM read data unknown after every cycle without a read)"

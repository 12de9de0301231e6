#!/bin/bash
# usage: tools/equiv.sh NAME NETLIST [--drop-scan-out] [--expect-fail | --expect-unproved]
# environment: TOP, RTL_FILES, EQUIV_LIBS, STAGES, CHECKS, EQUIV_THREADS, EQUIV_BUDGET_S
set -u

name=$1
netlist=$2
shift 2
drop_scan_out=0
expect_fail=0
expect_unproved=0
for option in "$@"; do
  case $option in
    --drop-scan-out) drop_scan_out=1 ;;
    --expect-fail) expect_fail=1 ;;
    --expect-unproved) expect_unproved=1 ;;
    *) echo "equiv $name: FAIL (unknown option $option)"; exit 1 ;;
  esac
done

fail() {
  echo "equiv $name: FAIL ($1)"
  exit 1
}

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$STAGES/hints.lec" ] || fail "no synthesis stages in $STAGES"

# the checker refuses paths through the build symlink and inputs in its own folder
mkdir -p "$CHECKS/equiv"
work=$(readlink -f "$CHECKS/equiv")/$name
rm -rf "$work"
mkdir -p "$work/in"

# reference from the RTL
library_options=()
for library in $EQUIV_LIBS; do
  [ -s "$library" ] || fail "no library $library"
  library_options+=(--lib "$library")
done
remove_options=()
if [ $drop_scan_out = 1 ]; then
  remove_options=(--remove-port scan_out)
fi
gatesyn ref --top "$TOP" "${library_options[@]}" "${remove_options[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || fail "reference not written, see $work/reference.log"
if grep -qE '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/reference.findings"; then
  fail "reference findings need a look: $work/in/reference.findings"
fi

# netlist copy and hints
if [ $drop_scan_out = 1 ]; then
  python3 scripts/drop_ports.py "$netlist" "$work/in/netlist.v" --top "$TOP" --port scan_out \
    || fail "scan_out not taken off the netlist copy"
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$STAGES" "$work/in/stages"

liberty=$(for library in $EQUIV_LIBS; do printf "'%s', " "$library"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" tools/equiv_job.yaml > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: [A-Z -]*' "$work/run.log" | tail -1 | sed 's/Verdict: //;s/ *$//')
[ -n "$verdict" ] || verdict="no verdict line"

if [ $expect_fail = 1 ]; then
  # a planted fault must end as a proven difference, never as a pass or as no answer
  if [ $status = 1 ]; then
    echo "equiv $name: PASS (planted fault found: $verdict, exit 1, ${seconds} s)"
    exit 0
  fi
  echo "equiv $name: FAIL (planted fault not found: $verdict, exit $status, log $work/run.log)"
  exit 1
fi
if [ $expect_unproved = 1 ]; then
  # a netlist that the RTL no longer matches must not pass: a proven difference (exit 1) or no answer (exit 2),
  # never a pass, a refused input or a crash
  if [ $status = 1 ] || [ $status = 2 ]; then
    echo "equiv $name: PASS (not proved equal: $verdict, exit $status, ${seconds} s)"
    exit 0
  fi
  echo "equiv $name: FAIL (expected no proof: $verdict, exit $status, log $work/run.log)"
  exit 1
fi
if [ $status = 0 ]; then
  echo "equiv $name: PASS ($verdict, ${seconds} s)"
  exit 0
fi
echo "equiv $name: FAIL ($verdict, exit $status, log $work/run.log)"
exit 1

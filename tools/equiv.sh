#!/bin/bash
# usage: tools/equiv.sh NAME NETLIST [--drop-scan-out] [--paired] [--expect-fail]
# environment: TOP, RTL_FILES, EQUIV_LIBS, CHECKS, EQUIV_THREADS, EQUIV_BUDGET_S, and SYNTH_LEFS, SYNTH_DONT_USE,
# SYNTH_PARAMETERS and SYNTH_SDC as for synthesis
set -u

name=$1
netlist=$2
shift 2
drop_scan_out=0
paired=0
expect_fail=0
for option in "$@"; do
  case $option in
    --drop-scan-out) drop_scan_out=1 ;;
    --paired) paired=1 ;;
    --expect-fail) expect_fail=1 ;;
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

# the checker refuses paths through the build symlink and inputs in its own folder
mkdir -p "$CHECKS/equiv"
work=$(readlink -f "$CHECKS/equiv")/$name
rm -rf "$work"
mkdir -p "$work/in"

library_options=()
for library in $EQUIV_LIBS; do
  [ -s "$library" ] || fail "no library $library"
  library_options+=(--lib "$library")
done

# hints from a synthesis of the RTL under proof. Stages of other RTL (those of the release that an ECO
# patched) leave the ladder unserved, and without it no relation between the registers of a routed netlist is
# found.
SYNTH_TOP=$TOP SYNTH_OUT="$work/synth" SYNTH_THREADS=$EQUIV_THREADS SYNTH_LIBS=$EQUIV_LIBS SYNTH_SOURCES=$RTL_FILES \
  TIMING_MODE=implement gatesyn tools/equiv_synth.tcl > "$work/synth.log" 2>&1 \
  || fail "no synthesis for the hints, see $work/synth.log"
[ -s "$work/synth/stages/hints.lec" ] && [ -s "$work/synth/words.v" ] || fail "no hints in $work/synth"
cp -r "$work/synth/stages" "$work/in/stages"

# reference: the RTL as gatesyn ref writes it, or for a paired proof the synthesis's reading of it with the
# netlist's flip-flops by name
if [ $paired = 1 ]; then
  job=tools/equiv_paired_job.yaml
  if [ $drop_scan_out = 1 ]; then
    python3 scripts/drop_ports.py "$work/synth/words.v" "$work/in/words.v" --top "$TOP" --port scan_out \
      || fail "scan_out not taken off the reference"
  else
    cp "$work/synth/words.v" "$work/in/words.v"
  fi
else
  job=tools/equiv_job.yaml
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
fi

# netlist copy
if [ $drop_scan_out = 1 ]; then
  python3 scripts/drop_ports.py "$netlist" "$work/in/netlist.v" --top "$TOP" --port scan_out \
    || fail "scan_out not taken off the netlist copy"
else
  cp "$netlist" "$work/in/netlist.v"
fi

liberty=$(for library in $EQUIV_LIBS; do printf "'%s', " "$library"; done)
sed -e "s|@TOP@|$TOP|g" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@THREADS@|$EQUIV_THREADS|" \
  -e "s|@BUDGET@|$EQUIV_BUDGET_S|" $job > "$work/job.yaml"

start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: [A-Z -]*' "$work/run.log" | tail -1 | sed 's/Verdict: //;s/ *$//')
[ -n "$verdict" ] || verdict="no verdict line"

if [ $expect_fail = 1 ]; then
  # a netlist known to differ must end as a proven difference, never as a pass or as no answer
  if [ $status = 1 ]; then
    echo "equiv $name: PASS (difference found as expected: $verdict, exit 1, ${seconds} s)"
    exit 0
  fi
  echo "equiv $name: FAIL (no difference found: $verdict, exit $status, log $work/run.log)"
  exit 1
fi
if [ $status = 0 ]; then
  echo "equiv $name: PASS ($verdict, ${seconds} s)"
  exit 0
fi
echo "equiv $name: FAIL ($verdict, exit $status, log $work/run.log)"
exit 1

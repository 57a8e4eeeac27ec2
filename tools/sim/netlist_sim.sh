#!/usr/bin/env bash
# ============================================================================
# netlist_sim.sh : one netlist simulation in poppy, with its verdict
# ============================================================================

# Arguments: log, file list, marker, expectation, top module, then sources,
# options and plusargs for the run. The expectation is "pass", or "fail:PATTERN" for
# a failing case, whose log must hold the marker's FAIL line and the pattern.

set -uo pipefail

log=$1
files=$2
marker=$3
expect=$4
top=$5
shift 5

if [[ $expect != pass && $expect != fail:?* ]]; then
  echo "error: expectation '$expect' is neither pass nor fail:PATTERN" >&2
  exit 1
fi

mkdir -p "$(dirname "$log")"
start=$SECONDS
threads=${SIM_THREADS:-4}
timeout "${SIM_TIMEOUT:-1800}" "${SIM_EXE:-poppy}" sim -f "$files" -DFUNCTIONAL -DUNIT_DELAY= -nospecify \
  --threads "$threads" --build-threads "$threads" --top "$top" --seed "${SIM_SEED:-1}" "$@" > "$log" 2>&1
status=$?
seconds=$((SECONDS - start))
verdict=$(grep -E "^$marker (PASS|FAIL)" "$log" | tail -1 | cut -d ' ' -f 2)

# A run that timed out or crashed has no verdict line and never counts.
result=FAIL
if [[ $expect == pass ]]; then
  [[ $status -eq 0 && $verdict == PASS ]] && result=pass
elif [[ $status -eq 1 && $verdict == FAIL ]] && grep -qE "${expect#fail:}" "$log"; then
  result="failed as expected"
fi

case $status in
  124) note="timed out after ${SIM_TIMEOUT:-1800} s" ;;
  0|1) note=$(grep -m 1 -E '^(ERROR|FATAL|Error|%Error)' "$log" || true) ;;
  *)   note="simulator exit $status: $(grep -m 1 -iE 'error' "$log" || tail -1 "$log")" ;;
esac
printf '%-20s %-19s %4d s  %s\n' "$(basename "$log" .log)" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
[[ $result == FAIL && -z $note ]] && note="exit $status, verdict '${verdict:-none}': $(tail -1 "$log")"
[[ $result == FAIL ]] && printf '    %s\n' "$note"
[[ $result != FAIL ]]

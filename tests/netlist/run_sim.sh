#!/bin/sh
# ----------------------------------------------------------------------------
# run_sim.sh : run one simulation, keep its log, insist on a summary
# ----------------------------------------------------------------------------
# usage: run_sim.sh LOG COMMAND...
log=$1
shift

start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
grep -E '^(PASS|FAIL|INFO|EHXPLLL)' "$log"
echo "simulation time $(( $(date +%s) - start )) s, log $log"

# A missing summary or a tool error counts as one failure
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ -z "$summary" ] || grep -qiE '^(error|.*: error:|.*Error:)' "$log"; then
  tail -n 20 "$log"
  passed=$(echo "$summary" | sed -n 's/^\([0-9]*\) passed.*/\1/p')
  failed=$(echo "$summary" | sed -n 's/.* \([0-9]*\) failed$/\1/p')
  echo "FAIL simulation exit status $status or no summary"
  echo "${passed:-0} passed, $(( ${failed:-0} + 1 )) failed"
  exit 1
fi

echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac

#!/bin/sh
# ----------------------------------------------------------------------------
# test_all.sh : every CI stage, synthesis beside the simulations
# ----------------------------------------------------------------------------
# usage: test_all.sh BUILD PYTHON
# Synthesis takes one core for about ten minutes and the planted faults
# about as long, so both run beside the simulation stages.  Each stage's log is kept in BUILD/logs; a stage passes
# only when its command exits 0.
set -u
build=$1
python=$2
logs="$build/logs"
mkdir -p "$logs"

stage() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result $name ($(( $(date +%s) - start )) s)" | tee "$logs/$name.result"
  grep -E "^[0-9]+ passed, [0-9]+ failed" "$logs/$name.log" | tail -n 1 | sed 's/^/  /'
}

# implementation, in the background
( stage synth make --no-print-directory synth BUILD="$build" PYTHON="$python"
  stage kept  "$python" scripts/check_kept.py "$build/synth/vtep_top.json"
  stage pack  make --no-print-directory pack  BUILD="$build" PYTHON="$python" ) &
implementation=$!

# checks and simulations
stage generated  make --no-print-directory generated  PYTHON="$python"
stage docs       make --no-print-directory docs       PYTHON="$python"
stage pins       make --no-print-directory pins       PYTHON="$python"
stage lint       make --no-print-directory lint
stage model-test make --no-print-directory model-test BUILD="$build" PYTHON="$python"

# planted faults, each in a copy of the tree, beside the simulations
( stage mutation make --no-print-directory mutation BUILD="$build" PYTHON="$python" ) &
mutation=$!

stage unit       make --no-print-directory unit       BUILD="$build" PYTHON="$python"
stage tb-test    make --no-print-directory tb-test    BUILD="$build" PYTHON="$python"
stage decode     make --no-print-directory decode     BUILD="$build" PYTHON="$python"
stage timing-checks make --no-print-directory timing-checks BUILD="$build" PYTHON="$python"
stage coverage-checks make --no-print-directory coverage-checks BUILD="$build" PYTHON="$python"
wait $implementation
wait $mutation

# summary
passed=$(grep -l "^PASS" "$logs"/*.result | wc -l)
failed=$(grep -l "^FAIL" "$logs"/*.result | wc -l)
for result in $(grep -l "^FAIL" "$logs"/*.result); do
  name=$(basename "$result" .result)
  echo "--- tail of $name.log"
  tail -n 30 "$logs/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

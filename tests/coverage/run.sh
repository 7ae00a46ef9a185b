#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : self-tests of the coverage cause carry
# ----------------------------------------------------------------------------
# usage: run.sh BUILD [PYTHON]
set -u
build=$1
python=${2:-python3}
cases=tests/cases/coverage
mkdir -p "$build"
passed=0
failed=0

# expect NAME STATUS TEXT COMMAND...
expect() {
  name=$1
  status=$2
  text=$3
  shift 3
  "$@" > "$build/$name.log" 2>&1
  result=$?
  if [ "$result" = "$status" ] && grep -qF -- "$text" "$build/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $result, expected $status with '$text'"
    tail -n 5 "$build/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

# causes ANNOTATED EARLIER_TABLE [OPTIONS...]
causes() {
  annotated=$1
  table=$2
  shift 2
  $python scripts/coverage_causes.py "$annotated" $cases/later "$table" $cases/earlier "$@"
}

# Faulty copies of the inputs
grep -v "carried" $cases/fresh.md > "$build/fresh_read.md"
grep -v "Count wraps" $cases/earlier.md > "$build/earlier_missing_line.md"
sed 's/| (25) |/| 25 |/' $cases/earlier.md > "$build/earlier_mark.md"
sed 's/| (31), 32 |/| (31), 3x |/' $cases/earlier.md > "$build/earlier_unparsed.md"
sed 's/| simulation |/| maybe |/' $cases/earlier.md > "$build/earlier_kind.md"
sed 's/| 23 |/| 21 |/' $cases/fresh.md > "$build/fresh_reached.md"
sed 's/after 256 steps/after 255 steps/' $cases/fresh.md > "$build/fresh_wrong_carry.md"
for fault in unparsed source total; do
  mkdir -p "$build/$fault/annotated"
  cp $cases/annotated/counter.sv "$build/$fault/annotated/"
  cp $cases/coverage.txt "$build/$fault/"
done
sed -i '20s/^~/#/' "$build/unparsed/annotated/counter.sv"
sed -i "18s/'0;/'1;/" "$build/source/annotated/counter.sv"
sed -i 's/(9\/15)/(10\/15)/' "$build/total/coverage.txt"

# Carry and merge
expect carry_pass           0 "PASS: 6 of 6 unreached lines have a cause, 3 carried, 3 fresh" \
  causes $cases/annotated $cases/earlier.md --fresh $cases/fresh.md
expect carry_table_equal    0 "equals the merged table: yes" \
  causes $cases/annotated $cases/earlier.md --fresh $cases/fresh.md
expect carry_read_rows_only 0 "PASS: 6 of 6 unreached lines have a cause, 3 carried, 3 fresh" \
  causes $cases/annotated $cases/earlier.md --fresh "$build/fresh_read.md"
expect carry_no_fresh       1 "FAIL: 3 of 6 unreached lines have no cause" \
  causes $cases/annotated $cases/earlier.md
expect carry_changed        1 "no cause: counter.sv line 23 (changed)" \
  causes $cases/annotated $cases/earlier.md
expect carry_context        1 "no cause: counter.sv line 24 (context changed)" \
  causes $cases/annotated $cases/earlier.md
expect carry_missing_line   1 "no cause: counter.sv line 27 (no earlier cause at 25)" \
  causes $cases/annotated "$build/earlier_missing_line.md" --fresh "$build/fresh_read.md"
expect earlier_run_equal    0 "earlier table: 4 lines in 3 rows, equal to the unreached lines of its run" \
  causes $cases/annotated $cases/earlier.md --fresh $cases/fresh.md --earlier-annotated $cases/earlier_run/annotated
expect earlier_run_missing  1 "earlier run: counter.sv line 25 is unreached and has no row" \
  causes $cases/annotated "$build/earlier_missing_line.md" --earlier-annotated $cases/earlier_run/annotated
expect carry_mark_changed   1 "no cause: counter.sv line 27 (mark changed at 25)" \
  causes $cases/annotated "$build/earlier_mark.md" --fresh "$build/fresh_read.md"

# Inputs that do not parse or do not agree
expect table_unparsed       1 "line item '3x' not parsed" \
  causes $cases/annotated "$build/earlier_unparsed.md"
expect table_kind           1 "kind 'maybe' is not one of" \
  causes $cases/annotated "$build/earlier_kind.md"
expect fresh_reached        1 "counter.sv line 21 is not unreached in this run" \
  causes $cases/annotated $cases/earlier.md --fresh "$build/fresh_reached.md"
expect fresh_wrong_carry    1 "counter.sv line 27 says carried but does not carry that cause" \
  causes $cases/annotated $cases/earlier.md --fresh "$build/fresh_wrong_carry.md"
expect annotation_unparsed  1 "annotated counter.sv line 20 not parsed" \
  causes "$build/unparsed/annotated" $cases/earlier.md --fresh $cases/fresh.md
expect annotation_source    1 "counter.sv line 17 differs from rtl/demo/counter.sv" \
  causes "$build/source/annotated" $cases/earlier.md --fresh $cases/fresh.md
expect annotation_total     1 "6 unreached lines annotated" \
  causes "$build/total/annotated" $cases/earlier.md --fresh $cases/fresh.md

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

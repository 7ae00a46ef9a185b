#!/bin/sh
# ----------------------------------------------------------------------------
# delay_pnr.sh : place two ports and check their DELAYF cells
# ----------------------------------------------------------------------------
# usage: delay_pnr.sh BUILD_DIR
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$1
mkdir -p "$build"

sources="$root/rtl/vtep_pkg.sv $root/rtl/generated/vtep_hash_pkg.sv $root/rtl/common/*.sv
  $root/rtl/clock/*.sv $root/rtl/mac/*.sv $root/tests/unit/mac/delay_harness.sv"

yosys -q -l "$build/delay_synth.log" -p "
  read_slang -D SYNTHESIS $(echo $sources) --top delay_harness
  synth_ecp5 -top delay_harness -nowidelut -json $build/delay_harness.json
"

# The harness uses a few of the frozen pins; the rest of the constraint
# file names ports it does not have.
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --json "$build/delay_harness.json" \
  --lpf "$root/constraints/vtep.lpf" \
  --write "$build/delay_routed.json" --seed 1 \
  --log "$build/delay_nextpnr.log" -q

python3 "$root/tests/unit/mac/check_delay_cells.py" "$build/delay_routed.json" "$root/constraints/vtep.lpf"

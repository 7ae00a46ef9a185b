#!/bin/sh
# ----------------------------------------------------------------------------
# pnr.sh : in-context place and route of the lookup harness
# ----------------------------------------------------------------------------
# usage: pnr.sh BUILD_DIR [SEED]
# The harness pins are left unplaced, which is acceptable for this unit only.
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$1
seed=${2:-1}
mkdir -p "$build"

sources="$root/rtl/vtep_pkg.sv $root/rtl/generated/vtep_hash_pkg.sv
  $root/rtl/clock/ecp5_cells.sv $root/rtl/common/sdp_ram.sv $root/rtl/common/ebr_ram.sv
  $root/rtl/lookup/request_halves.sv $root/rtl/lookup/lookup_top.sv
  $root/rtl/lookup/lookup_table.sv $root/rtl/lookup/lookup_engine.sv
  $root/tests/unit/lookup/lookup_harness.sv"

# The same synthesis steps as flow/synth.sh: kept registers stay apart.
yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS $(echo $sources) --top lookup_harness
  hierarchy -top lookup_harness
  proc
  setattr -set keep 1 w:* a:keep %i %ci1:+[Q] c:* %i
  opt_expr
  techmap -map +/cmp2softlogic.v t:\$lt t:\$le t:\$gt t:\$ge %u %u %u a:src=*/lookup/* %d
  synth_ecp5 -top lookup_harness -nowidelut -json $build/harness.json
  tee -q -o $build/stat.txt stat
"

nextpnr-ecp5 --85k --speed 7 --package CABGA554 --json "$build/harness.json" \
  --lpf "$root/tests/unit/lookup/harness.lpf" --lpf-allow-unconstrained \
  --placer static --router router1 --seed "$seed" \
  --report "$build/report.json" --detailed-timing-report \
  --log "$build/nextpnr.log" -q

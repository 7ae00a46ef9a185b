#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the register bus smoke test
# ----------------------------------------------------------------------------
# usage: run.sh [BUILD_DIR]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/regbus}
mkdir -p "$build"

verilator --binary --timing -j 0 -O2 -Wno-fatal --timescale 1ns/1ps \
  --top-module tb_regbus -Mdir "$build/obj" -o tb_regbus \
  "$root/rtl/vtep_pkg.sv" "$root/rtl/generated/vtep_hash_pkg.sv" \
  "$root/rtl/common/sdp_ram.sv" "$root/rtl/common/ebr_ram.sv" "$root/rtl/common/sync_bit.sv" \
  "$root/rtl/clock/ecp5_io_cell.sv" "$root/rtl/regbus/qspi_slave.sv" "$root/rtl/regbus/registers.sv" \
  "$root/rtl/stats/report_rows.sv" "$root/rtl/stats/stats.sv" "$root/tests/unit/regbus/tb_regbus.sv" \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

status=0
"$build/obj/tb_regbus" | tee "$build/run.log" || status=$?
if [ $status != 0 ] || ! grep "^[0-9]* passed, [0-9]* failed$" "$build/run.log" | tail -n 1 | grep -q " 0 failed$"; then
  grep -q "passed, [0-9]* failed$" "$build/run.log" || echo "0 passed, 1 failed"
  exit 1
fi

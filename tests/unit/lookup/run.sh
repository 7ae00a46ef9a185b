#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : build and run the lookup smoke test
# ----------------------------------------------------------------------------
# usage: run.sh [BUILD_DIR]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-build/unit/lookup}
mkdir -p "$build"

verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lookup -Mdir "$build/obj" -o tb_lookup \
  -CFLAGS "-std=c++17 -I$root/model" \
  "$root/model/vtep_model.cc" "$root/model/vtep_tables.cc" "$root/tests/unit/lookup/model_dpi.cc" \
  "$root/rtl/vtep_pkg.sv" "$root/rtl/generated/vtep_hash_pkg.sv" \
  "$root/rtl/common/sdp_ram.sv" "$root/rtl/common/ebr_ram.sv" "$root"/rtl/lookup/*.sv \
  "$root/tests/unit/lookup/tb_lookup.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; echo "0 passed, 1 failed"; exit 1; }

"$build/obj/tb_lookup" | tee "$build/run.log"
! grep -q "%Error" "$build/run.log"
grep -q " passed, 0 failed" "$build/run.log"

#!/bin/sh
# ----------------------------------------------------------------------------
# pack.sh : place the QSPI slave alone and check its I/O cells
# ----------------------------------------------------------------------------
# usage: pack.sh [BUILD_DIR]
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/regbus_pack}
mkdir -p "$build"
export TMPDIR=/tmp

# The QSPI pins keep their sites and I/O types from the constraint file.
# qspi_sck is constrained to 55.6 MHz so that its half-period paths are
# timed against the 9 ns phase of 50 MHz at 45/55 duty.
grep -E '^(LOCATE COMP|IOBUF PORT) "qspi_(sck|cs_n|io\[[0-3]\])"' "$root/constraints/vtep.lpf" > "$build/pack.lpf"
[ "$(wc -l < "$build/pack.lpf")" = 12 ] || { echo "pack.sh: QSPI pins not found in vtep.lpf"; exit 1; }
echo 'FREQUENCY PORT "qspi_sck" 55.6 MHZ;' >> "$build/pack.lpf"
echo 'FREQUENCY PORT "core_clk" 100.0 MHZ;' >> "$build/pack.lpf"

yosys -q -l "$build/synth.log" -p "
  read_slang -D SYNTHESIS $root/rtl/clock/ecp5_cells.sv $root/rtl/clock/ecp5_io_cell.sv \
    $root/rtl/common/sync_bit.sv $root/rtl/regbus/qspi_slave.sv \
    $root/tests/unit/regbus/pack_top.sv --top pack_top
  hierarchy -top pack_top
  proc
  synth_ecp5 -top pack_top -nowidelut
  write_json $build/pack.json
"

# The bus side has no pins of its own and is placed freely
nextpnr-ecp5 --85k --speed 7 --package CABGA554 \
  --json "$build/pack.json" --lpf "$build/pack.lpf" --lpf-allow-unconstrained \
  --seed 1 --report "$build/report.json" --detailed-timing-report \
  --write "$build/routed.json" --sdf "$build/pack.sdf" \
  --log "$build/nextpnr.log" -q > "$build/stdout.txt" 2>&1

python3 "$root/tests/unit/regbus/pack_check.py" "$build/routed.json" "$build/pack.sdf" \
  | tee "$build/pack_check.txt"

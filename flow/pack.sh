#!/bin/sh
# ----------------------------------------------------------------------------
# pack.sh : pack the synthesized design for the device
# ----------------------------------------------------------------------------
# usage: pack.sh OUTDIR
set -eu
out=$1

nextpnr-ecp5 --85k --speed 7 --package CABGA554 \
  --json "$out/vtep_top.json" --lpf constraints/vtep.lpf \
  --pack-only --log "$out/pack.log" --report "$out/pack.json" -q
grep -q "Info: Device utilisation" "$out/pack.log"

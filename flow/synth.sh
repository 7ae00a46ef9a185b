#!/bin/sh
# ----------------------------------------------------------------------------
# synth.sh : whole-design synthesis for the LFE5U-85F
# ----------------------------------------------------------------------------
# usage: synth.sh OUTDIR RTL...
set -eu
out=$1
shift
mkdir -p "$out"

export TMPDIR=/tmp
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $* --top vtep_top
  synth_ecp5 -top vtep_top
  tee -q -o $out/stat.txt stat -top vtep_top
  write_json $out/vtep_top.json
"

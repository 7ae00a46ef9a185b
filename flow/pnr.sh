#!/bin/sh
# ----------------------------------------------------------------------------
# pnr.sh : full-size place and route on four seeds, then pack
# ----------------------------------------------------------------------------
# usage: pnr.sh SYNTHDIR OUTDIR SEED...
# The first seed is the committed seed: the bitstream is packed from it.
# nextpnr places on one core, so the seeds run side by side.  A seed that has
# not finished in five hours is stopped (exit 124 from timeout) and counts as
# a seed without a report. The routed seeds of run 1.4-C needed up to 13,634
# s with the logic cells at 68%; at 70% the router takes longer (run record
# "Full-Size Run 1.5-A on 55d6a04").  router1 is used because router2 stalled on this
# design with 11,000 to 20,000 overused wires where router1 finished.
# FLOORPLAN names a pre-place hook; without it no placement is fixed.
# flow/port_ebr.py, which the Makefile gives by default, holds the port
# FIFOs' EBR on their side of the die, and flow/floorplan.py puts in the full
# placement regions. With the regions the static placer's strict
# legalisation stalled on most trials. With the EBR held, the router had 5%
# to 25% more arcs left at the same iteration on three of three seeds (run
# record "Full-Size Run 1.3-J on 81c29e7"), but the port paths stay short.
set -eu
synth=$1
out=$2
shift 2
[ $# -gt 0 ] || { echo "pnr.sh: no seeds given" >&2; exit 2; }
seeds="$*"
hook=${FLOORPLAN:+--pre-place $FLOORPLAN}
mkdir -p "$out"

for seed in $seeds; do
  rm -rf "$out/seed$seed"
  mkdir -p "$out/seed$seed"
  ( start=$(date +%s)
    status=0
    timeout 18000 nextpnr-ecp5 --85k --speed 7 --package CABGA554 \
      --json "$synth/vtep_top.json" --lpf constraints/vtep.lpf \
      $hook --placer static --router router1 --seed "$seed" \
      --report "$out/seed$seed/report.json" --detailed-timing-report \
      --write "$out/seed$seed/routed.json" \
      --textcfg "$out/seed$seed/vtep_top.config" \
      --sdf "$out/seed$seed/vtep_top.sdf" \
      --log "$out/seed$seed/nextpnr.log" -q \
      > "$out/seed$seed/stdout.txt" 2>&1 || status=$?
    echo $status > "$out/seed$seed/exit"
    echo $(( $(date +%s) - start )) > "$out/seed$seed/seconds" ) &
done
wait

first=$(echo $seeds | cut -d' ' -f1)
if [ "$(cat "$out/seed$first/exit")" = 0 ]; then
  ecppack --compress "$out/seed$first/vtep_top.config" "$out/vtep_top.bit"
fi

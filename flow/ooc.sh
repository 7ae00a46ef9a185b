#!/bin/sh
# ----------------------------------------------------------------------------
# ooc.sh : each unit alone, out of context, a third above its clock
# ----------------------------------------------------------------------------
# usage: ooc.sh OUTDIR RTL...
# Units run side by side, since nextpnr places on one core. Each is
# synthesized as flow/synth.sh synthesizes the whole design.
set -eu
out=$1
shift
mkdir -p "$out"
export TMPDIR=/tmp

# unit            target MHz   yosys top and parameters
units="
rgmii_port        166          rgmii_port
decap_parser      133          decap_parser
lookup_top        133          lookup_top
host_queues       133          host_queues
return_path       133          return_path
stats             133          stats
registers         133          registers
qspi_slave        133          qspi_slave
"

# OOC_ONLY names a subset of the units, separated by spaces
if [ -n "${OOC_ONLY:-}" ]; then
  units=$(echo "$units" | grep -E "^($(echo "$OOC_ONLY" | tr ' ' '|')) ")
fi

# OOC_SEEDS places and routes each unit once per seed, side by side;
# "default" is nextpnr's own seed
seeds=${OOC_SEEDS:-default}

echo "$units" | {
while read -r unit mhz top; do
  [ -n "$unit" ] || continue
  (
    dir="$out/$unit"
    mkdir -p "$dir"
    status=0
    yosys -q -l "$dir/synth.log" -p "
      read_slang -D SYNTHESIS -D OUT_OF_CONTEXT $* --top $top
      hierarchy -top $top
      proc
      setattr -set keep 1 w:* a:keep %i %ci1:+[Q] c:* %i
      opt_expr
      techmap -map +/cmp2softlogic.v t:\$lt t:\$le t:\$gt t:\$ge %u %u %u a:src=*/lookup/* %d
      techmap -map +/techmap.v t:\$add t:\$sub %u r:Y_WIDTH<=6 %i a:src=*/lookup/* %d
      techmap -map +/techmap.v t:\$add t:\$sub %u r:Y_WIDTH<=10 %i a:src=*/lookup/* %d a:src=*/cdc_fifo.sv* %d
      synth_ecp5 -top $top -nowidelut -run :map_ffs
      opt_clean
      dfflegalize -minsrst 8 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r \
        -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x
      synth_ecp5 -top $top -nowidelut -run map_ffs:
      tee -q -o $dir/stat.txt stat
      write_json $dir/$unit.json
    " > /dev/null 2>&1 || status=$?
    # qspi_sck runs at 50 MHz, so the register bus's sck side is timed a
    # third above that rather than at the core's figure
    clocks=
    if [ "$unit" = qspi_slave ]; then
      echo 'ctx.addClock("sck", 66.7)' > "$dir/clocks.py"
      clocks="--pre-pack $dir/clocks.py"
    fi
    for seed in $seeds; do
      (
        tail=
        seed_option=
        if [ "$seed" != default ]; then
          tail=-seed$seed
          seed_option="--seed $seed"
        fi
        if [ $status = 0 ]; then
          timeout "${OOC_TIMEOUT:-2400}" nextpnr-ecp5 --85k --speed 7 --package CABGA554 --out-of-context \
            --json "$dir/$unit.json" --freq "$mhz" --placer static $seed_option $clocks \
            --detailed-timing-report \
            --report "$dir/report$tail.json" --log "$dir/nextpnr$tail.log" -q \
            > /dev/null 2>&1 || status=$?
        fi
        echo $status > "$dir/exit$tail"
      ) &
    done
    wait
  ) &
done
wait
}

# a unit that misses its target, or whose run failed or left no exit
# status, fails the target
result=0
for dir in "$out"/*/; do
  unit=$(basename "$dir")
  for seed in $seeds; do
    tail=
    [ "$seed" = default ] || tail=-seed$seed
    code=$(cat "$dir/exit$tail" 2>/dev/null || echo none)
    [ "$code" = 0 ] || result=1
    printf '%-22s exit %s  ' "$unit$tail" "$code"
    grep -h "Max frequency for clock" "$dir/nextpnr$tail.log" 2>/dev/null | tail -n 3 | \
      sed 's/Info: Max frequency for clock//' | tr '\n' ' '
    echo
  done
done
exit $result

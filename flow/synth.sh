#!/bin/sh
# ----------------------------------------------------------------------------
# synth.sh : whole-design synthesis for the LFE5U-85F
# ----------------------------------------------------------------------------
# usage: synth.sh OUTDIR RTL...
set -eu
out=$1
shift
mkdir -p "$out"

# Registers whose signal carries (* keep *) in the RTL are each unit's own
# reset copy and the synchronizer stages. Their flip-flops, of any kind, are
# marked keep before synthesis, because opt_merge would otherwise fold every
# copy with the same input into one flip-flop that drives the whole device.
# read_slang gives an asynchronous set as $aldff, so the cells are found by
# their Q port rather than by type.
# Compares of a signal with a constant are mapped to plain logic before
# synthesis. synth_ecp5 would otherwise build each as a carry chain of
# CCU2C cells, two logic cells for every two bits, where a few LUT4s do;
# the static placer aims at 70% of the logic cells and the design lies
# close to that. The lookup keeps its carry chains: as logic its compares
# took the lookup alone from 141.04 to 130.14 MHz on seed 3.
# Adders and subtracters of up to ten result bits outside the lookup are
# mapped to plain logic as well: nextpnr adds four logic cells to every
# carry chain, so a 5-bit counter takes ten as a chain of three CCU2C. On
# one netlist nextpnr's packer counted 58,739 logic cells (70.23%) with a
# limit of six bits, 58,319 with eight and 58,175 (69.55%) with ten. The
# port FIFOs' 10-bit pointer arithmetic keeps its chains above six bits,
# because as logic it took a port alone from 191 to 167 MHz (tx_clk and
# core_clk, target 166), for 59 logic cells.
# -nowidelut leaves multiplexers in LUT4s, so that the placer is not bound
# to keep PFUMX and L6MUX21 clusters together.
# Synchronous resets that drive fewer than eight flip-flops are turned into
# logic ahead of synth_ecp5's own flip-flop mapping. nextpnr lets the eight
# flip-flops of a logic tile share one clock and one LSR net only, so each
# such reset took a tile for a few flip-flops, and the port flip-flops that
# found no tile of their own clock and reset near their port were placed
# tens of tiles away (run record "Control Sets of the Release 1.6 Netlist").
# The cell list is synth_ecp5's own.
export TMPDIR=/tmp
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $* --top vtep_top
  hierarchy -top vtep_top
  proc
  setattr -set keep 1 w:* a:keep %i %ci1:+[Q] c:* %i
  tee -q -o $out/kept.txt select -count c:* a:keep %i
  opt_expr
  techmap -map +/cmp2softlogic.v t:\$lt t:\$le t:\$gt t:\$ge %u %u %u a:src=*/lookup/* %d
  techmap -map +/techmap.v t:\$add t:\$sub %u r:Y_WIDTH<=6 %i a:src=*/lookup/* %d
  techmap -map +/techmap.v t:\$add t:\$sub %u r:Y_WIDTH<=10 %i a:src=*/lookup/* %d a:src=*/cdc_fifo.sv* %d
  synth_ecp5 -top vtep_top -nowidelut -run :map_ffs
  opt_clean
  dfflegalize -minsrst 8 -cell \$_DFF_?_ 01 -cell \$_DFF_?P?_ r -cell \$_SDFF_?P?_ r \
    -cell \$_DFFE_??_ 01 -cell \$_DFFE_?P??_ r -cell \$_SDFFE_?P??_ r -cell \$_DLATCH_?_ x
  synth_ecp5 -top vtep_top -nowidelut -run map_ffs:
  tee -q -o $out/stat.txt stat -top vtep_top
  write_json $out/vtep_top.json
"

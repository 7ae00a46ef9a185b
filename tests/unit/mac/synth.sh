#!/bin/sh
# ----------------------------------------------------------------------------
# synth.sh : synthesis and out-of-context timing of the port units
# ----------------------------------------------------------------------------
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-/var/cache/memmingen-vtep/build/mac}
mkdir -p "$BUILD"
RTL="$ROOT/rtl/vtep_pkg.sv $ROOT/rtl/generated/vtep_hash_pkg.sv $ROOT/rtl/common/*.sv $ROOT/rtl/clock/*.sv $ROOT/rtl/mac/*.sv"

# Synthesis; the OUT_OF_CONTEXT netlist replaces the I/O cells by fabric registers
yosys -l "$BUILD/synth_rgmii_port.log" -q -p "read_slang -D SYNTHESIS $RTL --top rgmii_port; synth_ecp5 -top rgmii_port -json $BUILD/rgmii_port.json"
yosys -l "$BUILD/synth_rgmii_port_ooc.log" -q -p "read_slang -D SYNTHESIS -D OUT_OF_CONTEXT $RTL --top rgmii_port; synth_ecp5 -top rgmii_port -json $BUILD/rgmii_port_ooc.json"
yosys -l "$BUILD/synth_clock_reset.log" -q -p "read_slang -D SYNTHESIS $RTL --top clock_reset; synth_ecp5 -top clock_reset -json $BUILD/clock_reset.json"

# PLL output frequencies as derived by nextpnr from a 25 MHz reference
cat > "$BUILD/clock_reset.py" <<'PY'
ctx.addClock("osc_clk", 25)
PY
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --out-of-context --placer static \
  --json "$BUILD/clock_reset.json" --pre-pack "$BUILD/clock_reset.py" \
  -l "$BUILD/pnr_clock_reset.log"

# Out-of-context timing, port clocks at 166 MHz and core clock at 133 MHz
cat > "$BUILD/rgmii_port.py" <<'PY'
ctx.addClock("rxc", 166)
ctx.addClock("tx_clk", 166)
ctx.addClock("core_clk", 133)
PY
nextpnr-ecp5 --85k --speed 7 --package CABGA554 --out-of-context --placer static \
  --json "$BUILD/rgmii_port_ooc.json" --pre-pack "$BUILD/rgmii_port.py" \
  --report "$BUILD/rgmii_port_timing.json" -l "$BUILD/pnr_rgmii_port.log"

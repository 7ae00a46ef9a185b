#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh : self-tests of the netlist and timing checks
# ----------------------------------------------------------------------------
# usage: run.sh BUILD [PYTHON]
set -u
build=$1
python=${2:-python3}
cases=tests/cases/timing
mkdir -p "$build"
passed=0
failed=0

# expect NAME STATUS TEXT COMMAND...
expect() {
  name=$1
  status=$2
  text=$3
  shift 3
  "$@" > "$build/$name.log" 2>&1
  result=$?
  if [ "$result" = "$status" ] && grep -qF -- "$text" "$build/$name.log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $result, expected $status with '$text'"
    tail -n 5 "$build/$name.log" | sed 's/^/  /'
    failed=$((failed + 1))
  fi
}

crossings() {
  $python scripts/crossing_report.py "$cases/$1" "$cases/$2" --spec "$cases/crossings.rst"
}

holds() {
  $python scripts/hold_check.py "$cases/$1"
}

# Crossing report
expect crossing_pass        0 "PASS: 4 crossing paths" \
  crossings two_clocks.json two_clocks.sdf
expect crossing_over_bound  1 "9.46 ns over 8.00 ns" \
  crossings two_clocks.json crossing_over_bound.sdf
expect crossing_missing     1 "transmit events: no path found" \
  crossings two_clocks.json crossing_missing.sdf
expect crossing_unlisted    1 "unlisted crossing core_clk -> tx_clk" \
  crossings two_clocks.json crossing_unlisted.sdf
expect crossing_logic       1 "u_sync.stages_TRELLIS_FF_Q is fed through logic" \
  crossings two_clocks.json crossing_through_logic.sdf
expect crossing_no_keep     1 "has no keep and async_reg" \
  crossings two_clocks_no_keep.json two_clocks.sdf
expect crossing_unparsed    1 "line 26 not parsed" \
  crossings two_clocks.json unparsed.sdf

# Global reset, blanking clear and receive delay rows
$python tests/timing/reset_cases.py "$build/reset_cases"
resets() {
  $python scripts/crossing_report.py "$build/reset_cases/resets.json" \
    "$build/reset_cases/$1.sdf" --spec "$build/reset_cases/crossings.rst"
}
expect resets_pass          0 "PASS: 3 crossing paths" \
  resets resets
expect resets_global        0 "global reset                2      2      6.40       n/a  u_clock_reset.global_reset_TRELLIS_FF_Q -> u_clock_reset.u_tx_reset.stages_TRELLIS_FF_Q/LSR" \
  resets resets
expect resets_delay         0 "receive delay control       1      1      8.01     40.00  g_port[0].u_port.delay_move_TRELLIS_FF_Q -> net_rxd[0]\$tr_io\$IOL/MOVE" \
  resets resets
expect reset_no_sync        1 "unlisted crossing osc_clk -> core_clk: u_clock_reset.global_reset_TRELLIS_FF_Q -> u_core.u_stats.sweep_TRELLIS_FF_Q/LSR" \
  resets reset_no_sync
expect reset_other_register 1 "unlisted crossing osc_clk -> tx_clk: g_port[0].u_port.phy_rst_n_TRELLIS_FF_Q" \
  resets reset_other_register
expect reset_core_launch    1 "unlisted crossing core_clk -> tx_clk: u_clock_reset.core_rst_TRELLIS_FF_Q" \
  resets reset_core_launch
expect blanking_wrong_domain 1 "unlisted crossing core_clk -> tx_clk: u_qspi.select_idle_TRELLIS_FF_CE" \
  resets blanking_wrong_domain
expect blanking_sck_launch  1 "unlisted crossing qspi_sck -> core_clk: u_qspi.request_toggle_TRELLIS_FF_Q" \
  resets blanking_sck_launch
expect delay_over_bound     1 "41.36 ns over 40.00 ns" \
  resets delay_over_bound
expect delay_wrong_domain   1 "unlisted crossing core_clk -> tx_clk: g_port[0].u_port.delay_move_TRELLIS_FF_Q -> net_txd[0]\$tr_io\$IOL/MOVE" \
  resets delay_wrong_domain
expect delay_fabric         1 "unlisted crossing core_clk -> net_rxc[0]: g_port[0].u_port.delay_taps_TRELLIS_FF_Q" \
  resets delay_fabric

# Hold check
expect hold_pass            0 "PASS: worst hold slack 162 ps" \
  holds two_clocks.sdf
expect hold_negative        1 "worst -58 ps" \
  holds hold_negative.sdf
expect hold_missing_figure  1 "no clock-to-output figure" \
  holds hold_missing_figure.sdf
expect hold_unparsed        1 "line 26 not parsed" \
  holds unparsed.sdf
expect hold_no_database    1 "no database hold figure for net_txd[0]\$tr_io\$IOL/LSR" \
  holds hold_no_database_figure.sdf

expect hold_io_cells        0 "PASS: worst hold slack 286 ps" \
  holds io_cells.sdf

# Database copies without one I/O register mode or one of its paths
trimmed() {
  $python - "$build/$1" "$2" "$3" <<'EOF'
import json
import sys
from pathlib import Path

sys.path.insert(0, "scripts")
import hold_check

cells = json.loads((hold_check.DATABASE / "cells.json").read_text())
folder, key, pin = Path(sys.argv[1]), sys.argv[2], sys.argv[3]
if pin == "-":
    del cells[key]
else:
    cells[key] = [entry for entry in cells[key] if entry.get("to_pin") != pin]
folder.mkdir(parents=True, exist_ok=True)
(folder / "cells.json").write_text(json.dumps(cells))
EOF
}
trimmed no_ireg IOLOGIC:MODE=IREG -
trimmed no_iolto IOLOGIC:MODE=TSREG IOLTO
expect hold_no_ireg         1 "timing database has no IOLOGIC:MODE=IREG" \
  $python scripts/hold_check.py "$cases/io_cells.sdf" --database "$build/no_ireg"

# I/O figures
figures() {
  $python scripts/hold_check.py "$cases/$1" --io "$cases/$2"
}
expect io_figures           0 "TXD, TX_CTL minus TXC at the pins             -7       7" \
  figures io_cells.sdf io_cells.json
expect io_figures_no_type   1 "pad qspi_sck\$tr_io has no IO_TYPE" \
  figures io_cells.sdf io_cells_no_type.json
expect io_unparsed          1 "line 26 not parsed" \
  figures unparsed.sdf io_cells.json
expect io_pass              0 "PASS: the QSPI budget closes" \
  figures io_cells.sdf io_cells.json

# QSPI read data and enable at the pins
expect io_read_data         0 "qspi_sck to qspi_io pins, data              4309    5016" \
  figures io_cells.sdf io_cells.json
expect io_read_enable       0 "qspi_sck to qspi_io pins, enable            4333    5135" \
  figures io_cells.sdf io_cells.json
expect io_read_worst_pad    0 "worst enable path qspi_io[3]\$tr_io\$IOL/IOLTO -> qspi_io[3]\$tr_io" \
  figures io_cells.sdf io_cells.json
expect io_read_margin       0 "read setup margin, next rising edge         -135    -135" \
  figures io_cells.sdf io_cells.json
expect io_read_late         0 "read data sampled half a cycle late" \
  figures io_cells.sdf io_cells.json
expect io_read_next         0 "read data sampled on the next rising edge" \
  figures io_cells_fast_read.sdf io_cells.json
expect io_read_slow         1 "FAIL: read data meets neither sample point" \
  figures io_cells_slow_read.sdf io_cells.json
expect io_read_rising       1 "qspi_io[0]\$tr_io enable is launched on the rising sck edge" \
  figures io_cells.sdf io_cells_rising_launch.json
expect io_read_other_clock  1 "qspi_io[0]\$tr_io/IOLDO is not launched by qspi_sck" \
  figures io_cells_other_clock.sdf io_cells.json
expect io_no_iolto          1 "timing database has no IOLOGIC:MODE=TSREG CLK to IOLTO" \
  $python scripts/hold_check.py "$cases/io_cells.sdf" --io "$cases/io_cells.json" \
  --database "$build/no_iolto"

# QSPI write data at the input registers in the I/O cells
expect io_write_setup       0 "qspi_io setup at the I/O cell registers      366     366" \
  figures io_cells.sdf io_cells.json
expect io_write_hold        0 "qspi_io hold at the I/O cell registers       794     794" \
  figures io_cells.sdf io_cells.json
expect io_write_pads        0 "worst setup pad qspi_io[2]\$tr_io, worst hold pad qspi_io[0]\$tr_io" \
  figures io_cells.sdf io_cells.json
expect io_named_pads        0 "worst setup pad u_pins.g[2].pad, worst hold pad u_pins.g[0].pad" \
  figures io_cells_named.sdf io_cells_named.json
expect io_named_setup       0 "qspi_io setup at the I/O cell registers      366     366" \
  figures io_cells_named.sdf io_cells_named.json
expect io_write_margin      0 "write setup margin                          5634    5634" \
  figures io_cells.sdf io_cells.json
expect io_write_slow        1 "FAIL: write setup margin -236 ps" \
  figures io_cells_slow_write.sdf io_cells.json
expect io_write_slow_pad    1 "worst setup pad qspi_io[1]\$tr_io" \
  figures io_cells_slow_write.sdf io_cells.json
expect io_write_late_clock  1 "FAIL: write hold margin -794 ps" \
  figures io_cells_late_clock.sdf io_cells.json
expect io_write_falling     1 "qspi_io[1]\$tr_io is captured on the falling sck edge in its I/O cell" \
  figures io_cells.sdf io_cells_falling_input.json
expect io_write_fabric      1 "qspi_io[0]\$tr_io is not captured by an input register in its I/O cell" \
  figures io_cells_fabric.sdf io_cells_fabric.json
expect io_write_no_wire     1 "no routed delay into qspi_io[2]\$tr_io\$IOL/PADDI" \
  figures io_cells_no_paddi_wire.sdf io_cells.json
expect io_write_cleared     1 "qspi_io[2]\$tr_io input register is cleared by qspi_cs_n" \
  figures io_cells.sdf io_cells_cleared_input.json
expect io_write_taps        1 "qspi_io input delay taps are set" \
  figures io_cells.sdf io_cells_taps.json
expect io_no_ireg           1 "timing database has no IOLOGIC:MODE=IREG" \
  $python scripts/hold_check.py "$cases/io_cells.sdf" --io "$cases/io_cells.json" \
  --database "$build/no_ireg"

# Every QSPI input endpoint, in the fabric and in the I/O cells
expect io_qspi_io_rising    0 "worst setup path qspi_io[2]\$tr_io -> qspi_io[2]\$tr_io\$IOL/DI" \
  figures io_cells.sdf io_cells.json
expect io_qspi_io_falling   0 "qspi_io setup to sck falling                1493    1493" \
  figures io_cells.sdf io_cells.json
expect io_qspi_io_fall_path 0 "worst setup path qspi_io[3]\$tr_io -> u_qspi.turn_TRELLIS_FF_Q/M" \
  figures io_cells.sdf io_cells.json
expect io_qspi_io_fall_cell 1 "qspi_io hold after sck falling               762     762" \
  figures io_cells.sdf io_cells_falling_input.json
expect io_fabric_setup      1 "qspi_io setup to sck rising                 2074    2074" \
  figures io_cells_fabric.sdf io_cells_fabric.json
expect io_fabric_path       1 "worst setup path qspi_io[0]\$tr_io -> u_qspi.shift_TRELLIS_FF_Q/DI" \
  figures io_cells_fabric.sdf io_cells_fabric.json
expect io_cs_n_setup        0 "qspi_cs_n setup to sck rising               2519    2519" \
  figures io_cells.sdf io_cells.json
expect io_cs_n_path         0 "worst setup path qspi_cs_n\$tr_io -> u_qspi.nibble_TRELLIS_FF_Q/LSR" \
  figures io_cells.sdf io_cells.json
expect io_cs_n_hold         0 "qspi_cs_n hold after sck rising             -939    -939" \
  figures io_cells.sdf io_cells.json
expect io_no_cs_n           1 "no qspi_cs_n pad" \
  figures io_cells.sdf io_cells_no_cs_n.json

# cs_n high after the last falling edge
expect io_recovery          0 "cs_n recovery margin after the last fall     651     651" \
  figures io_cells.sdf io_cells.json
expect io_recovery_path     0 "worst hold path qspi_cs_n\$tr_io -> qspi_io[0]\$tr_io\$IOL/LSR" \
  figures io_cells.sdf io_cells.json
expect io_recovery_fast     1 "FAIL: cs_n recovery margin -469 ps" \
  figures io_cells_fast_cs_n.sdf io_cells.json
expect io_recovery_missing  1 "qspi_cs_n reaches no register on the falling sck edge" \
  figures io_cells_no_recovery.sdf io_cells.json

# Timing report over the seeds
$python tests/timing/pnr_cases.py "$build/pnr_cases"
report() {
  $python scripts/timing_report.py "$build/pnr_cases/$1" --committed-seed 3
}
expect timing_pass          0 "committed seed 3 meets timing; other seeds meeting timing: 4" \
  report pnr_pass
expect timing_committed_miss 1 "committed seed 3 MISSES timing" \
  report pnr_committed_miss
expect timing_alone         1 "other seeds meeting timing: none" \
  report pnr_alone
expect timing_unfinished    1 "FAIL: seeds without a finished run: 2" \
  report pnr_unfinished
expect timing_stopped       1 "stopped by the flow's time limit (exit 124), routing, 267 arcs left after 15261 s of routing" \
  report pnr_unfinished
expect timing_stopped_placing 1 "stopped by the flow's time limit (exit 124), before routing, log ends with 'Info: Running strict legalisation...'" \
  report pnr_stopped_placing
expect timing_stopped_others 1 "committed seed 3 meets timing; other seeds meeting timing: 1" \
  report pnr_stopped_placing
expect timing_other_error   1 "FAIL: seeds without a finished run: 2" \
  report pnr_other_error
expect timing_clock_missing 1 "only 10 clocks reported, 11 expected" \
  report pnr_clock_missing
expect timing_hold_committed 1 "committed seed 3 MISSES timing" \
  report pnr_hold_committed
expect timing_hold_figure   1 "worst slack -42 ps  MISSED" \
  report pnr_hold_committed
expect timing_hold_other    1 "other seeds meeting timing: none" \
  report pnr_hold_other
expect timing_hold_missing  1 "no hold report" \
  report pnr_hold_missing
expect timing_hold_unparsed 1 "last line of the hold report not parsed" \
  report pnr_hold_unparsed
expect timing_io_other      1 "FAIL: write setup margin -236 ps" \
  report pnr_io_other
expect timing_hold_met      0 "worst slack 161 ps  met" \
  report pnr_pass

# Kept copies after synthesis
kept() {
  $python scripts/check_kept.py "tests/cases/kept/$1" --constants "tests/cases/kept/${2:-constants_none.txt}" \
    --copies "tests/cases/kept/${3:-copies_none.txt}"
}
expect kept_distinct        0 "kept nets 3, modules 1, bits shared 0, constant nets 0" \
  kept kept_distinct.json
expect kept_shared_first    1 "g_port[0].u_port.core_reset" \
  kept kept_shared.json
expect kept_shared_second   1 "g_port[1].u_port.core_reset" \
  kept kept_shared.json
expect kept_none            1 "no kept net" \
  kept kept_none.json
expect kept_two_tops        1 "top module" \
  kept kept_two_tops.json
expect kept_no_top          1 "top module" \
  kept kept_no_top.json
expect kept_truncated       1 "cannot read" \
  kept kept_truncated.json
expect kept_constant_named  0 "constant 2 x vtep_top g_port[*].u_port.u_rx_fifo.g_mark_gray[*].u_sync.stages" \
  kept kept_constant.json constants_marks.txt
expect kept_constant_unnamed 1 "kept net vtep_top g_port[1].u_port.u_rx_fifo.g_mark_gray[3].u_sync.stages is constant" \
  kept kept_constant.json constants_one_mark.txt
expect kept_constant_no_list 1 "g_port[0].u_port.u_rx_fifo.g_mark_gray[0].u_sync.stages is constant" \
  kept kept_constant.json
expect kept_stale_name      1 "list line 3 (vtep_top g_port[*].u_port.u_tx_fifo.g_mark_gray[*].u_sync.stages) names no constant kept net" \
  kept kept_constant.json constants_stale.txt
expect kept_no_reason       1 "line 2: module, net and a reason" \
  kept kept_constant.json constants_no_reason.txt
expect kept_missing_list    1 "cannot read tests/cases/kept/constants_absent.txt" \
  kept kept_constant.json constants_absent.txt
expect kept_submodule_named 0 "constant 1 x lookup_engine spare_sync.stages" \
  kept kept_submodule.json constants_submodule.txt
expect kept_copies_apart    0 "copies 1 x scan_local of scan_select" \
  kept kept_copies.json constants_none.txt copies_apart.txt
expect kept_copies_folded   1 "copy u_queue.half_data of half in module vtep_top shares 1 of its bits" \
  kept kept_copies.json constants_none.txt copies_folded.txt
expect kept_copies_stale    1 "copy list line 3 (scan_ring ring_copy) names no pair" \
  kept kept_copies.json constants_none.txt copies_stale.txt
expect kept_copies_no_reason 1 "line 2: original, copy and a reason" \
  kept kept_copies.json constants_none.txt copies_no_reason.txt
expect kept_copies_missing  1 "cannot read tests/cases/kept/copies_absent.txt" \
  kept kept_copies.json constants_none.txt copies_absent.txt
expect kept_submodule_shared 1 "bit 4 of module lookup_engine shared by 2 kept nets: rst_copy, rst_q" \
  kept kept_submodule_shared.json constants_submodule.txt
expect kept_submodule_constant 1 "kept net lookup_engine spare_sync.stages is constant" \
  kept kept_submodule.json
expect kept_cells_only      1 "module lookup_engine holds 1 kept cells and no kept net" \
  kept kept_cells_only.json

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

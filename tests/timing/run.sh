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

expect hold_io_cells        0 "PASS: worst hold slack 873 ps" \
  holds io_cells.sdf

# I/O figures
figures() {
  $python scripts/hold_check.py "$cases/$1" --io "$cases/$2"
}
expect io_figures           0 "TXD, TX_CTL minus TXC at the pins         -7       7" \
  figures io_cells.sdf io_cells.json
expect io_figures_no_type   1 "pad qspi_sck\$tr_io has no IO_TYPE" \
  figures io_cells.sdf io_cells_no_type.json

# QSPI inputs at the pins
expect io_qspi_io_setup     0 "qspi_io setup to sck rising             2074    2074" \
  figures io_cells.sdf io_cells.json
expect io_qspi_io_path      0 "worst setup path qspi_io[0]\$tr_io -> u_qspi.shift_TRELLIS_FF_Q/DI" \
  figures io_cells.sdf io_cells.json
expect io_qspi_io_hold      0 "qspi_io hold after sck rising            476     476" \
  figures io_cells.sdf io_cells.json
expect io_cs_n_setup        0 "qspi_cs_n setup to sck rising           2519    2519" \
  figures io_cells.sdf io_cells.json
expect io_cs_n_path         0 "worst setup path qspi_cs_n\$tr_io -> u_qspi.nibble_TRELLIS_FF_Q/LSR" \
  figures io_cells.sdf io_cells.json
expect io_cs_n_hold         0 "qspi_cs_n hold after sck rising         -939    -939" \
  figures io_cells.sdf io_cells.json
expect io_qspi_other_clock  1 "qspi_io[0]\$tr_io reaches no register clocked by qspi_sck" \
  figures io_cells_other_clock.sdf io_cells.json
expect io_no_cs_n           1 "no qspi_cs_n pad" \
  figures io_cells.sdf io_cells_no_cs_n.json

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
expect timing_other_error   1 "FAIL: seeds without a finished run: 2" \
  report pnr_other_error
expect timing_clock_missing 1 "only 10 clocks reported, 11 expected" \
  report pnr_clock_missing

# Kept copies after synthesis
kept() {
  $python scripts/check_kept.py "tests/cases/kept/$1" --constants "tests/cases/kept/${2:-constants_none.txt}"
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
expect kept_submodule_shared 1 "bit 4 of module lookup_engine shared by 2 kept nets: rst_copy, rst_q" \
  kept kept_submodule_shared.json constants_submodule.txt
expect kept_submodule_constant 1 "kept net lookup_engine spare_sync.stages is constant" \
  kept kept_submodule.json
expect kept_cells_only      1 "module lookup_engine holds 1 kept cells and no kept net" \
  kept kept_cells_only.json

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

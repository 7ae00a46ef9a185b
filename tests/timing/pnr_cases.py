#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pnr_cases.py : write small place-and-route folders for timing_report.py
# ----------------------------------------------------------------------------
# usage: pnr_cases.py OUTDIR
# Each case is a folder of seed folders holding what flow/pnr.sh leaves:
# report.json (only its fmax section), exit, seconds, the end of
# nextpnr.log and the last lines of the hold report and the I/O figures.
# A seed that misses a clock exits 1, as nextpnr does.
import json
import os
import sys

CLOCKS = {"$glbnet$core_clk": 100.0, "$glbnet$tx_clk": 125.0,
          "$glbnet$qspi_sck$TRELLIS_IO_IN": 50.0}
CLOCKS.update({"$glbnet$net_rxc[%d]$TRELLIS_IO_IN" % i: 125.0 for i in range(4)})
CLOCKS.update({"$glbnet$host_rxc[%d]$TRELLIS_IO_IN" % i: 125.0 for i in range(4)})


HOLD_PASS = "PASS: worst hold slack 161 ps"
HOLD_FAIL = "FAIL: 3 paths with negative hold slack, worst -42 ps"
IO_PASS = "PASS: the QSPI budget closes"
IO_FAIL = "FAIL: write setup margin -236 ps"


ROUTER_TAIL = """Info: Routing 268251 arcs.
Info:            |   (re-)routed arcs  |   delta    | remaining|       time spent     |
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:     830000 |   286757     539457 |  558   442 |       269|     204.83   14984.72|
Info:     831000 |   287302     539912 |  545   455 |       267|     276.50   15261.22|
"""


def seed(case, number, core=101.0, exit_code=None, report=True, drop=None, error=None,
         hold=HOLD_PASS, io=IO_PASS, log=None):
    d = os.path.join(case, "seed%d" % number)
    os.makedirs(d, exist_ok=True)
    if hold is not None:
        with open(os.path.join(d, "hold.txt"), "w") as f:
            f.write("hold check of vtep_top.sdf\n\n%s\n" % hold)
    if io is not None:
        with open(os.path.join(d, "io_figures.txt"), "w") as f:
            f.write("I/O figures of vtep_top.sdf, ps, min and max\n\n%s\n" % io)
    if exit_code is None:
        exit_code = 0 if core >= 100.0 and error is None else 1
    errors = [] if core >= 100.0 else [
        "ERROR: Max frequency for clock                  '$glbnet$core_clk': "
        "%.2f MHz (FAIL at 100.00 MHz)" % core]
    if error:
        errors.append(error)
    if log is None:
        log = "Info: Routing complete.\n" + "".join(line + "\n" for line in errors)
        log += "0 warnings, %d errors\n\nInfo: Program finished normally.\n" % len(errors)
    with open(os.path.join(d, "nextpnr.log"), "w") as f:
        f.write(log)
    with open(os.path.join(d, "exit"), "w") as f:
        f.write("%d\n" % exit_code)
    with open(os.path.join(d, "seconds"), "w") as f:
        f.write("4000\n")
    if report:
        fmax = {}
        for clock, target in CLOCKS.items():
            if clock == drop:
                continue
            achieved = core if clock == "$glbnet$core_clk" else target * 1.3
            fmax[clock] = {"achieved": achieved, "constraint": target}
        with open(os.path.join(d, "report.json"), "w") as f:
            json.dump({"fmax": fmax}, f)


def main():
    out = sys.argv[1]
    # committed seed 3 and seed 4 meet; seeds 1 and 2 finish and miss
    seed(os.path.join(out, "pnr_pass"), 3, 101.9)
    seed(os.path.join(out, "pnr_pass"), 1, 97.0)
    seed(os.path.join(out, "pnr_pass"), 2, 95.0)
    seed(os.path.join(out, "pnr_pass"), 4, 100.9)
    # the committed seed misses core_clk
    seed(os.path.join(out, "pnr_committed_miss"), 3, 99.5)
    seed(os.path.join(out, "pnr_committed_miss"), 1, 101.0)
    seed(os.path.join(out, "pnr_committed_miss"), 2, 95.0)
    seed(os.path.join(out, "pnr_committed_miss"), 4, 100.9)
    # only the committed seed meets
    seed(os.path.join(out, "pnr_alone"), 3, 101.9)
    for n in (1, 2, 4):
        seed(os.path.join(out, "pnr_alone"), n, 98.0)
    # seed 2 stopped by the time limit without a report
    seed(os.path.join(out, "pnr_unfinished"), 3, 101.9)
    seed(os.path.join(out, "pnr_unfinished"), 1, 97.0)
    seed(os.path.join(out, "pnr_unfinished"), 2, exit_code=124, report=False, log=ROUTER_TAIL,
         hold=None, io=None)
    seed(os.path.join(out, "pnr_unfinished"), 4, 100.9)
    # seed 4 stopped by the time limit while placing
    seed(os.path.join(out, "pnr_stopped_placing"), 3, 101.9)
    seed(os.path.join(out, "pnr_stopped_placing"), 1, 100.5)
    seed(os.path.join(out, "pnr_stopped_placing"), 2, 95.0)
    seed(os.path.join(out, "pnr_stopped_placing"), 4, exit_code=124, report=False,
         log="Info: Running strict legalisation...\n", hold=None, io=None)
    # seed 2 ends with an error other than a missed clock
    seed(os.path.join(out, "pnr_other_error"), 3, 101.9)
    seed(os.path.join(out, "pnr_other_error"), 1, 97.0)
    seed(os.path.join(out, "pnr_other_error"), 2, 95.0,
         error="ERROR: Failed to route arc 0 of net 'u_core.ready'.")
    seed(os.path.join(out, "pnr_other_error"), 4, 100.9)
    # seed 4's report lacks a receive clock
    seed(os.path.join(out, "pnr_clock_missing"), 3, 101.9)
    seed(os.path.join(out, "pnr_clock_missing"), 1, 97.0)
    seed(os.path.join(out, "pnr_clock_missing"), 2, 95.0)
    seed(os.path.join(out, "pnr_clock_missing"), 4, 100.9, drop="$glbnet$net_rxc[2]$TRELLIS_IO_IN")
    # the committed seed meets setup and misses hold
    seed(os.path.join(out, "pnr_hold_committed"), 3, 101.9, hold=HOLD_FAIL)
    for n in (1, 2, 4):
        seed(os.path.join(out, "pnr_hold_committed"), n, 100.9)
    # seed 4, the only other seed meeting setup, misses hold
    seed(os.path.join(out, "pnr_hold_other"), 3, 101.9)
    seed(os.path.join(out, "pnr_hold_other"), 1, 97.0)
    seed(os.path.join(out, "pnr_hold_other"), 2, 95.0)
    seed(os.path.join(out, "pnr_hold_other"), 4, 100.9, hold=HOLD_FAIL)
    # seed 4 has no hold report
    seed(os.path.join(out, "pnr_hold_missing"), 3, 101.9)
    seed(os.path.join(out, "pnr_hold_missing"), 1, 97.0)
    seed(os.path.join(out, "pnr_hold_missing"), 2, 95.0)
    seed(os.path.join(out, "pnr_hold_missing"), 4, 100.9, hold=None)
    # seed 4's hold report ends in a line that is not a verdict
    seed(os.path.join(out, "pnr_hold_unparsed"), 3, 101.9)
    seed(os.path.join(out, "pnr_hold_unparsed"), 1, 97.0)
    seed(os.path.join(out, "pnr_hold_unparsed"), 2, 95.0)
    seed(os.path.join(out, "pnr_hold_unparsed"), 4, 100.9, hold="worst paths of core_clk")
    # seed 4 misses the QSPI budget
    seed(os.path.join(out, "pnr_io_other"), 3, 101.9)
    seed(os.path.join(out, "pnr_io_other"), 1, 97.0)
    seed(os.path.join(out, "pnr_io_other"), 2, 95.0)
    seed(os.path.join(out, "pnr_io_other"), 4, 100.9, io=IO_FAIL)


if __name__ == "__main__":
    main()

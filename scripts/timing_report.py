#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_report.py : per-seed Fmax against every clock's constraint
# ----------------------------------------------------------------------------
# usage: timing_report.py PNRDIR --committed-seed N
# Passes when the committed seed meets every clock and at least one other
# seed does too, and every seed finished with a report of every clock.
# nextpnr's fmax section is setup alone, so a seed meets timing only when
# its hold check and its QSPI budget (hold.txt and io_figures.txt, written
# by scripts/hold_check.py from the seed's SDF) pass as well.
# nextpnr exits 1 when a clock misses its target, so a seed counts as
# finished with exit 0, or with exit 1 when its log ends normally and every
# error in it is a missed clock.  Any other seed (a crash, or 124 when the
# flow's time limit stopped it) fails the check, whatever the other seeds did,
# and is listed with the last progress line of its log.
import argparse
import glob
import json
import os
import re
import sys

EXPECTED_CLOCKS = 11   # eight receive clocks, tx_clk, core_clk, qspi_sck


def load(seed_dir):
    path = os.path.join(seed_dir, "report.json")
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return json.load(f)


TIMING_ERROR = re.compile(r"^ERROR: Max frequency for clock .*\(FAIL at [\d.]+ MHz\)$")


def ended_on_timing(seed_dir):
    """True when the log ends normally and its only errors are missed clocks."""
    path = os.path.join(seed_dir, "nextpnr.log")
    if not os.path.exists(path):
        return False
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f]
    errors = [line for line in lines if line.startswith("ERROR:")]
    finished = any(line.strip() == "Info: Program finished normally." for line in lines[-5:])
    return finished and bool(errors) and all(TIMING_ERROR.match(line) for line in errors)


ROUTER_LINE = re.compile(r"^Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|$")


def progress(seed_dir):
    """The last placer or router progress of an unfinished seed's log."""
    path = os.path.join(seed_dir, "nextpnr.log")
    if not os.path.exists(path):
        return "no log"
    with open(path) as f:
        lines = [line.rstrip("\n") for line in f]
    for line in reversed(lines):
        routed = ROUTER_LINE.match(line)
        if routed:
            return "routing, %s arcs left after %.0f s of routing" % (routed.group(2), float(routed.group(3)))
    last = next((line for line in reversed(lines) if line.strip()), "")
    return "before routing, log ends with '%s'" % last.strip()[:100]


def describe_exit(status, seed_dir):
    if status == "124":
        return "stopped by the flow's time limit (exit 124), %s" % progress(seed_dir)
    if status == "missing":
        return "no exit status: the run did not end, %s" % progress(seed_dir)
    return "ended with exit %s, %s" % (status, progress(seed_dir))


HOLD_PASS = re.compile(r"^PASS: worst hold slack (-?\d+) ps$")
HOLD_FAIL = re.compile(r"^FAIL: \d+ paths with negative hold slack, worst (-?\d+) ps$")
IO_PASS = "PASS: the QSPI budget closes"


def hold_verdict(seed_dir):
    """(passed, text) from the last line of the seed's hold report."""
    path = os.path.join(seed_dir, "hold.txt")
    if not os.path.exists(path):
        return False, "no hold report"
    with open(path) as f:
        lines = [line.strip() for line in f if line.strip()]
    last = lines[-1] if lines else ""
    passed = HOLD_PASS.match(last)
    if passed:
        return True, "worst slack %s ps  met" % passed.group(1)
    failed = HOLD_FAIL.match(last)
    if failed:
        return False, "worst slack %s ps  MISSED" % failed.group(1)
    return False, "last line of the hold report not parsed: '%s'" % last


def io_verdict(seed_dir):
    """(passed, text) from the seed's I/O figures."""
    path = os.path.join(seed_dir, "io_figures.txt")
    if not os.path.exists(path):
        return False, "no I/O figures"
    with open(path) as f:
        lines = [line.strip() for line in f if line.strip()]
    failures = [line for line in lines if line.startswith("FAIL:")]
    if failures:
        return False, failures[0]
    if IO_PASS in lines:
        return True, "QSPI budget closes"
    return False, "I/O figures end without a verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr")
    parser.add_argument("--committed-seed", type=int, required=True)
    args = parser.parse_args()

    seeds = sorted(glob.glob(os.path.join(args.pnr, "seed*")),
                   key=lambda d: int(d.rsplit("seed", 1)[1]))
    if not seeds:
        sys.exit("timing_report: no seed folders in %s" % args.pnr)

    met = {}
    unfinished = []
    for seed_dir in seeds:
        seed = int(seed_dir.rsplit("seed", 1)[1])
        report = load(seed_dir)
        status = open(os.path.join(seed_dir, "exit")).read().strip() if os.path.exists(
            os.path.join(seed_dir, "exit")) else "missing"
        seconds = open(os.path.join(seed_dir, "seconds")).read().strip() if os.path.exists(
            os.path.join(seed_dir, "seconds")) else "?"
        print("seed %d: nextpnr exit %s, %s s" % (seed, status, seconds))
        finished = status == "0" or (status == "1" and ended_on_timing(seed_dir))
        if report is None or not finished:
            unfinished.append(seed)
        if not finished:
            print("  " + describe_exit(status, seed_dir))
        if report is None:
            print("  no report")
            met[seed] = False
            continue
        fmax = report.get("fmax", {})
        ok = finished and len(fmax) >= EXPECTED_CLOCKS
        if len(fmax) < EXPECTED_CLOCKS:
            print("  only %d clocks reported, %d expected" % (len(fmax), EXPECTED_CLOCKS))
        for clock in sorted(fmax):
            achieved, target = fmax[clock]["achieved"], fmax[clock]["constraint"]
            verdict = "met" if achieved >= target else "MISSED by %.1f%%" % (100 * (1 - achieved / target))
            ok = ok and achieved >= target
            print("  %-44s %8.2f MHz  target %6.1f  %s" % (clock, achieved, target, verdict))
        hold_ok, hold_text = hold_verdict(seed_dir)
        io_ok, io_text = io_verdict(seed_dir)
        print("  %-44s %s" % ("hold", hold_text))
        print("  %-44s %s" % ("QSPI pins", io_text))
        met[seed] = ok and hold_ok and io_ok

    committed = met.get(args.committed_seed, False)
    others = [s for s, ok in met.items() if ok and s != args.committed_seed]
    print("committed seed %d %s; other seeds meeting timing: %s"
          % (args.committed_seed, "meets timing" if committed else "MISSES timing",
             ", ".join(map(str, others)) or "none"))
    if unfinished:
        print("FAIL: seeds without a finished run: %s" % ", ".join(map(str, unfinished)))
    sys.exit(0 if committed and others and not unfinished else 1)


if __name__ == "__main__":
    main()

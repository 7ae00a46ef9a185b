#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# timing_report.py : per-seed Fmax against every clock's constraint
# ----------------------------------------------------------------------------
# usage: timing_report.py PNRDIR --committed-seed N
# Passes when the committed seed meets every clock and at least one other
# seed does too, and every seed finished with a report of every clock.  A seed
# without a report or with a non-zero nextpnr exit (a crash, or 124 when the
# flow's time limit stopped it) fails the check, whatever the other seeds did.
import argparse
import glob
import json
import os
import sys

EXPECTED_CLOCKS = 11   # eight receive clocks, tx_clk, core_clk, qspi_sck


def load(seed_dir):
    path = os.path.join(seed_dir, "report.json")
    if not os.path.exists(path):
        return None
    with open(path) as f:
        return json.load(f)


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
        if report is None or status != "0":
            unfinished.append(seed)
        if report is None:
            print("  no report")
            met[seed] = False
            continue
        fmax = report.get("fmax", {})
        ok = status == "0" and len(fmax) >= EXPECTED_CLOCKS
        if len(fmax) < EXPECTED_CLOCKS:
            print("  only %d clocks reported, %d expected" % (len(fmax), EXPECTED_CLOCKS))
        for clock in sorted(fmax):
            achieved, target = fmax[clock]["achieved"], fmax[clock]["constraint"]
            verdict = "met" if achieved >= target else "MISSED by %.1f%%" % (100 * (1 - achieved / target))
            ok = ok and achieved >= target
            print("  %-44s %8.2f MHz  target %6.1f  %s" % (clock, achieved, target, verdict))
        met[seed] = ok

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

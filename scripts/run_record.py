#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_record.py : report excerpts of a place-and-route run
# ----------------------------------------------------------------------------
# usage: run_record.py PNRDIR [--seed N]
# Prints, in Markdown, the clocks of every seed, the utilisation, the cells
# of each unit in the routed netlist and the worst paths of one seed.
import argparse
import collections
import glob
import json
import os
import re

UNITS = [
    ("network ports",     r"^g_port\[[0-3]\]\."),
    ("host ports",        r"^g_port\[[4-7]\]\."),
    ("parsers",           r"^u_core\.g_parser\["),
    ("lookup and engine", r"^u_core\.u_lookup\."),
    ("host queues",       r"^u_core\.u_queues\."),
    ("return path",       r"^u_core\.g_return\["),
    ("counters and log",  r"^u_core\.u_stats\."),
    ("register bus",      r"^(u_qspi|u_core\.u_registers)\."),
    ("clock and reset",   r"^u_clock_reset\."),
]


def seed_dirs(pnr):
    return sorted(glob.glob(os.path.join(pnr, "seed*")), key=lambda d: int(d.rsplit("seed", 1)[1]))


def clocks(pnr):
    print("| Seed | Clock | Fmax MHz | Target MHz | Slack ns | Run s |")
    print("|---|---|---|---|---|---|")
    for d in seed_dirs(pnr):
        path = os.path.join(d, "report.json")
        seconds = open(os.path.join(d, "seconds")).read().strip() if os.path.exists(os.path.join(d, "seconds")) else "?"
        if not os.path.exists(path):
            print("| %s | no report | | | | %s |" % (os.path.basename(d), seconds))
            continue
        report = json.load(open(path))
        for clock, f in sorted(report["fmax"].items()):
            name = clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")
            slack = 1000 / f["constraint"] - 1000 / f["achieved"]
            print("| %s | %s | %.1f | %.1f | %+.2f | %s |" % (os.path.basename(d)[4:], name, f["achieved"],
                                                          f["constraint"], slack, seconds))


def utilisation(seed):
    report = json.load(open(os.path.join(seed, "report.json")))
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "EHXPLLL", "TRELLIS_IO", "DCCA"):
        u = report["utilization"].get(kind)
        if u:
            print("| %s | %d | %d |" % (kind, u["used"], u["available"]))


def units(seed):
    routed = os.path.join(seed, "routed.json")
    if not os.path.exists(routed):
        print("(no routed netlist)")
        return
    design = json.load(open(routed))
    top = design["modules"][next(iter(design["modules"]))]
    counts = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        unit = next((u for u, pattern in UNITS if re.search(pattern, name)), "other")
        counts[unit][cell["type"]] += 1
    print("| Unit | Logic cells | FF | EBR |")
    print("|---|---|---|---|")
    for unit, _ in UNITS + [("other", None)]:
        c = counts.get(unit, {})
        print("| %s | %d | %d | %d |" % (unit, c.get("TRELLIS_COMB", 0), c.get("TRELLIS_FF", 0), c.get("DP16KD", 0)))


def paths(seed, count):
    report = json.load(open(os.path.join(seed, "report.json")))
    for path in report["critical_paths"][:count]:
        steps = path["path"]
        total = sum(s["delay"] for s in steps)
        logic = sum(s["delay"] for s in steps if s["type"] != "routing")
        print("- %s -> %s: %.2f ns (%.2f logic, %.2f routing), from %s to %s" % (
            path["from"], path["to"], total, logic, total - logic,
            steps[0]["from"]["cell"], steps[-1]["to"]["cell"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--paths", type=int, default=12)
    args = parser.parse_args()
    seed = os.path.join(args.pnr, "seed%d" % args.seed)
    print("### Clocks\n")
    clocks(args.pnr)
    print("\n### Utilisation, seed %d\n" % args.seed)
    utilisation(seed)
    print("\n### Cells by unit, seed %d\n" % args.seed)
    units(seed)
    print("\n### Worst paths, seed %d\n" % args.seed)
    paths(seed, args.paths)


if __name__ == "__main__":
    main()

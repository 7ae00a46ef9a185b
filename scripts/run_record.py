#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_record.py : report excerpts of a place-and-route run
# ----------------------------------------------------------------------------
# usage: run_record.py PNRDIR --seed N
# Prints, in Markdown, the clocks of every seed, the utilisation, the cells
# of each unit and each placement region in the routed netlist and the worst
# paths of one seed.  Exits 1 when that seed has no report or a cell that the
# floorplan hook constrained lies outside its region.
import argparse
import collections
import glob
import importlib.util
import json
import os
import re
import sys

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


def load_report(seed):
    path = os.path.join(seed, "report.json")
    return json.load(open(path)) if os.path.exists(path) else None


def utilisation(seed):
    report = load_report(seed)
    if report is None:
        print("(no report)")
        return
    print("| Resource | Used | Available |")
    print("|---|---|---|")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW", "EHXPLLL", "TRELLIS_IO", "DCCA"):
        u = report["utilization"].get(kind)
        if u:
            print("| %s | %d | %d |" % (kind, u["used"], u["available"]))


def floorplan():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def load_routed(seed):
    routed = os.path.join(seed, "routed.json")
    if not os.path.exists(routed):
        return None
    design = json.load(open(routed))
    return design["modules"][next(iter(design["modules"]))]


def units(top):
    if top is None:
        print("(no routed netlist)")
        return
    counts = collections.defaultdict(collections.Counter)
    for name, cell in top["cells"].items():
        unit = next((u for u, pattern in UNITS if re.search(pattern, name)), "other")
        counts[unit][cell["type"]] += 1
    print("| Unit | Logic cells | FF | EBR |")
    print("|---|---|---|---|")
    for unit, _ in UNITS + [("other", None)]:
        c = counts.get(unit, {})
        print("| %s | %d | %d | %d |" % (unit, c.get("TRELLIS_COMB", 0), c.get("TRELLIS_FF", 0), c.get("DP16KD", 0)))


def regions(top):
    if top is None:
        print("(no routed netlist)")
        return 0
    placed = [(cell["attributes"]["floorplan_region"], cell["attributes"].get("NEXTPNR_BEL", ""))
              for cell in top["cells"].values() if "floorplan_region" in cell.get("attributes", {})]
    if not placed:
        print("(run without the floorplan hook)")
        return 0
    plan = floorplan()
    bounds = {region[0]: region for region in plan.REGIONS}
    cells = collections.Counter()
    outside = collections.Counter()
    used = {}
    for region, bel in placed:
        cells[region] += 1
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if region not in bounds or not m:
            outside[region] += 1
            continue
        x, y = int(m.group(1)), int(m.group(2))
        if not plan.inside(bounds[region], x, y):
            outside[region] += 1
        box = used.get(region, (x, y, x, y))
        used[region] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
    print("| Region | Bounds | Used | Cells | Outside |")
    print("|---|---|---|---|---|")
    for name in sorted(cells):
        region = bounds.get(name)
        box = used.get(name)
        print("| %s | %s | %s | %d | %d |" % (
            name, "%d,%d to %d,%d" % region[1:5] if region else "unknown",
            "%d,%d to %d,%d" % box if box else "none", cells[name], outside[name]))
    total = sum(outside.values())
    if total:
        print("\n%d cells lie outside their region." % total)
    return 1 if total else 0


def paths(seed, count):
    report = load_report(seed)
    if report is None:
        print("(no report)")
        return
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
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--paths", type=int, default=12)
    args = parser.parse_args()
    seed = os.path.join(args.pnr, "seed%d" % args.seed)
    print("### Clocks\n")
    clocks(args.pnr)
    print("\n### Utilisation, seed %d\n" % args.seed)
    utilisation(seed)
    top = load_routed(seed)
    print("\n### Cells by unit, seed %d\n" % args.seed)
    units(top)
    print("\n### Placement regions, seed %d\n" % args.seed)
    status = regions(top)
    print("\n### Worst paths, seed %d\n" % args.seed)
    paths(seed, args.paths)
    if load_report(seed) is None:
        print("\nSeed %d has no report." % args.seed)
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# utilisation.py : LUT, FF and EBR from the synthesis statistics
# ----------------------------------------------------------------------------
# usage: utilisation.py STAT
# LUT counts LUT4 cells plus two per CCU2C carry cell, as the device does.
import re
import sys
from collections import defaultdict



def parse(text):
    modules = {}
    current = None
    for line in text.splitlines():
        m = re.match(r"^=== (.+) ===$", line.strip())
        if m:
            current = m.group(1)
            if current == "design hierarchy":
                break
            modules[current] = {"cells": defaultdict(int), "subs": defaultdict(int)}
            section = "cells"
            continue
        if current is None:
            continue
        m = re.match(r"^\s+(\d+)\s+submodules", line)
        if m:
            section = "subs"
            continue
        m = re.match(r"^\s+(\d+)\s{3}(\S+)$", line)
        if m:
            modules[current][section][m.group(2)] += int(m.group(1))
    return modules


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    out = defaultdict(int)
    for cell, n in modules[name]["cells"].items():
        out[cell] += n
    for sub, n in modules[name]["subs"].items():
        for cell, k in totals(modules, sub, memo).items():
            out[cell] += n * k
    memo[name] = out
    return out


def summary(cells):
    lut = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0)
    return lut, cells.get("TRELLIS_FF", 0), cells.get("DP16KD", 0)


def main():
    text = open(sys.argv[1]).read()
    modules = parse(text)
    if "vtep_top" not in modules:
        sys.exit("utilisation: no vtep_top in %s" % sys.argv[1])
    memo = {}
    lut, ff, ebr = summary(totals(modules, "vtep_top", memo))
    print("%-36s %8s %8s %6s" % ("Module", "LUT", "FF", "EBR"))
    for name in sorted(modules):
        l, f, e = summary(totals(modules, name, memo))
        print("%-36s %8d %8d %6d" % (name[:36], l, f, e))
    print("%-36s %8d %8d %6d" % ("total (vtep_top)", lut, ff, ebr))
    if lut == 0:
        sys.exit("utilisation: no LUT in the design")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_kept.py : kept registers stay apart after synthesis
# ----------------------------------------------------------------------------
# usage: check_kept.py NETLIST_JSON
# Every net that carries keep in the RTL (reset copies, synchronizer stages)
# must keep bits of its own.  Two such nets sharing a bit means synthesis
# merged copies that were meant to be placed apart.
import collections
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_kept.py NETLIST_JSON")
    with open(sys.argv[1]) as f:
        design = json.load(f)
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit("check_kept: no single top module in %s" % sys.argv[1])

    owners = collections.defaultdict(set)
    kept = 0
    for name, net in top[0]["netnames"].items():
        if "keep" not in net.get("attributes", {}):
            continue
        kept += 1
        for bit in net["bits"]:
            if isinstance(bit, int):
                owners[bit].add(name)
    if kept == 0:
        sys.exit("check_kept: no kept nets found")

    shared = {bit: names for bit, names in owners.items() if len(names) > 1}
    for bit, names in sorted(shared.items()):
        print("FAIL bit %d shared by %d kept nets: %s" % (bit, len(names), ", ".join(sorted(names)[:4])))
    print("kept nets %d, bits shared %d" % (kept, len(shared)))
    sys.exit(1 if shared else 0)


if __name__ == "__main__":
    main()

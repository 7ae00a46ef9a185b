#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# control_sets.py : port flip-flop control sets and strays in a placement
# ----------------------------------------------------------------------------
# usage: control_sets.py PLACED_JSON [--distance N] [--sets]
# PLACED_JSON is nextpnr's --write output, placed or routed. A port's cells
# are those under g_port[p].u_port; a flip-flop is a stray when it lies more
# than N tiles (Manhattan, default 40) from the median of its port's cells.
import argparse
import collections
import json
import re
import statistics
import sys

PORT = re.compile(r"g_port\[(\d)\]\.u_port\.")
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def main():
    parser = argparse.ArgumentParser(description="port flip-flop control sets and strays")
    parser.add_argument("placed")
    parser.add_argument("--distance", type=int, default=40)
    parser.add_argument("--sets", action="store_true", help="list each port's sets")
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    module = design["modules"][next(iter(design["modules"]))]
    cells = module["cells"]

    # shortest name of each net bit
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name

    def net(cell, pin):
        bits = cell["connections"].get(pin)
        if not bits:
            return "-"
        return names.get(bits[0], str(bits[0])) if isinstance(bits[0], int) else "constant"

    ports = collections.defaultdict(list)
    unplaced = 0
    for name, cell in cells.items():
        match = PORT.match(name)
        if not match or cell["type"] not in ("TRELLIS_FF", "TRELLIS_COMB"):
            continue
        place = BEL.match(cell["attributes"].get("NEXTPNR_BEL", ""))
        if not place:
            unplaced += 1
            continue
        ports[int(match.group(1))].append((name, cell, int(place.group(1)), int(place.group(2))))
    if unplaced or len(ports) != 8:
        sys.exit(f"control_sets: {unplaced} unplaced port cells, {len(ports)} ports found, 8 expected")

    total_sets = total_strays = 0
    print("port  cells   FF  sets  strays  median")
    for port in sorted(ports):
        members = ports[port]
        x_mid = statistics.median(x for _, _, x, _ in members)
        y_mid = statistics.median(y for _, _, _, y in members)
        sets = collections.defaultdict(list)
        for name, cell, x, y in members:
            if cell["type"] == "TRELLIS_FF":
                far = abs(x - x_mid) + abs(y - y_mid) > args.distance
                sets[(net(cell, "CLK"), net(cell, "LSR"))].append(far)
        flops = sum(len(v) for v in sets.values())
        strays = sum(sum(v) for v in sets.values())
        total_sets += len(sets)
        total_strays += strays
        print(f"{port:4d} {len(members):6d} {flops:5d} {len(sets):5d} {strays:7d}  ({x_mid:g}, {y_mid:g})")
        if args.sets:
            for (clock, reset), far in sorted(sets.items(), key=lambda item: len(item[1])):
                print(f"        {len(far):5d} FF {sum(far):4d} strays  clk {clock}  lsr {reset}")
    print(f"all   {total_sets} clock and LSR pairs, {total_strays} stray flip-flops")


if __name__ == "__main__":
    main()

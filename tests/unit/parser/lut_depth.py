#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lut_depth.py : LUT levels in front of each flip-flop
# ----------------------------------------------------------------------------
import argparse
import collections
import json
import sys

# ============================================================================
# Cell models
# ============================================================================
# A carry chain counts as one level, entered at any of its LUT inputs. Any
# other cell stops the walk with an error.
FLOP_CELLS = {"TRELLIS_FF"}
FLOP_INPUTS = {"DI", "CE", "LSR", "M"}
PASS_CELLS = {"LUT4", "CCU2C"}
SOURCE_CELLS = {"TRELLIS_DPR16X4", "DP16KD"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="decap_parser")
    parser.add_argument("--limit", type=int, default=4)
    parser.add_argument("--show", type=int, default=12)
    parser.add_argument("--after", default="take")
    parser.add_argument("--after-limit", type=int, default=3)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"lut_depth: no module {args.top} in {args.netlist}")
    cells = modules[args.top]["cells"]
    names = {}
    for name, net in modules[args.top]["netnames"].items():
        rank = (net.get("hide_name", 0), len(name))
        for index, bit in enumerate(net["bits"]):
            label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
            if isinstance(bit, int) and (bit not in names or rank < names[bit][0]):
                names[bit] = (rank, label)
    names = {bit: label for bit, (rank, label) in names.items()}

    # ------------------------------------------------------------------------
    # Drivers
    # ------------------------------------------------------------------------
    driver = {}
    unknown = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in FLOP_CELLS | PASS_CELLS | SOURCE_CELLS:
            unknown[kind] += 1
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)
    if unknown:
        sys.exit(f"lut_depth: unknown cells {dict(unknown)}")

    # ------------------------------------------------------------------------
    # Depth of each net
    # ------------------------------------------------------------------------
    depth = {}
    origin = {}

    def cell_inputs(cell, port):
        if cell["type"] == "LUT4":
            return [cell["connections"][p][0] for p in "ABCD"], 1
        # CCU2C: every output depends on all LUT inputs and the carry in
        lut = [cell["connections"][p][0] for p in
               ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")]
        return lut, cell["connections"]["CIN"][0]

    sys.setrecursionlimit(100000)

    def net_depth(bit):
        if not isinstance(bit, int):
            return -1, None
        if bit not in driver:
            return 0, bit
        if bit in depth:
            return depth[bit], origin[bit]
        name, port = driver[bit]
        cell = cells[name]
        if cell["type"] in FLOP_CELLS | SOURCE_CELLS:
            result = (0, bit)
        elif cell["type"] == "LUT4":
            inputs, _ = cell_inputs(cell, port)
            best = max((net_depth(b) + (b,) for b in inputs), key=lambda d: d[0])
            result = (max(best[0], 0) + 1, best[2])
        else:
            inputs, carry = cell_inputs(cell, port)
            best = max((net_depth(b) + (b,) for b in inputs), key=lambda d: d[0])
            through = net_depth(carry)
            level = max(best[0], 0) + 1
            result = (level, best[2]) if level >= through[0] else (through[0], carry)
        depth[bit], origin[bit] = result
        return result

    def trace(bit):
        path = []
        while isinstance(bit, int) and bit in driver and cells[driver[bit][0]]["type"] in PASS_CELLS:
            kind = "carry " if cells[driver[bit][0]]["type"] == "CCU2C" else ""
            path.append(kind + names.get(bit, str(bit)))
            bit = origin[bit]
        path.append(names.get(bit, str(bit)))
        return list(reversed(path))

    # ------------------------------------------------------------------------
    # Flip-flop endpoints
    # ------------------------------------------------------------------------
    endpoints = []
    for name, cell in cells.items():
        if cell["type"] not in FLOP_CELLS:
            continue
        flop = names.get(cell["connections"]["Q"][0], name)
        worst = (0, None)
        for port in FLOP_INPUTS & cell["connections"].keys():
            bit = cell["connections"][port][0]
            level, _ = net_depth(bit)
            if level >= worst[0]:
                worst = (level, bit)
        endpoints.append((worst[0], flop, worst[1]))

    if not endpoints:
        sys.exit("lut_depth: no flip-flops found")

    # ------------------------------------------------------------------------
    # Levels after the handshake net
    # ------------------------------------------------------------------------
    net = modules[args.top]["netnames"].get(args.after)
    if net is None or len(net["bits"]) != 1:
        sys.exit(f"lut_depth: no single-bit net {args.after}")
    start = net["bits"][0]
    after = {}

    def after_depth(bit):
        if bit == start:
            return 0
        if not isinstance(bit, int) or bit not in driver:
            return None
        if bit in after:
            return after[bit]
        name, port = driver[bit]
        cell = cells[name]
        result = None
        if cell["type"] in PASS_CELLS:
            inputs, carry = cell_inputs(cell, port)
            levels = [after_depth(b) for b in inputs]
            levels = [level + 1 for level in levels if level is not None]
            if cell["type"] == "CCU2C" and after_depth(carry) is not None:
                levels.append(after_depth(carry))
            result = max(levels) if levels else None
        after[bit] = result
        return result

    late = collections.Counter()
    late_flops = []
    for name, cell in cells.items():
        if cell["type"] not in FLOP_CELLS:
            continue
        levels = [after_depth(cell["connections"][port][0])
                  for port in FLOP_INPUTS & cell["connections"].keys()]
        levels = [level for level in levels if level is not None]
        if levels:
            late[max(levels)] += 1
            if max(levels) > args.after_limit:
                late_flops.append((max(levels), names.get(cell["connections"]["Q"][0], name)))
    if not late:
        sys.exit(f"lut_depth: no flip-flop is reached from {args.after}")
    print(f"{sum(late.values())} flip-flops after {args.after}, LUT levels from it:")
    for level in sorted(late):
        print(f"  {level:2d} levels  {late[level]:5d}")
    for level, flop in sorted(late_flops, reverse=True)[:args.show]:
        print(f"  {level} {flop}")

    histogram = collections.Counter(level for level, _, _ in endpoints)
    print(f"{len(endpoints)} flip-flops, LUT levels in front of them:")
    for level in sorted(histogram):
        print(f"  {level:2d} levels  {histogram[level]:5d}")

    endpoints.sort(key=lambda e: -e[0])
    for level, flop, bit in endpoints[:args.show]:
        print(f"  {level} {flop}: {' -> '.join(trace(bit))}")

    status = 0
    over = [e for e in endpoints if e[0] > args.limit]
    if over:
        print(f"FAIL: {len(over)} flip-flops behind more than {args.limit} LUT levels")
        status = 1
    else:
        print(f"PASS: no flip-flop behind more than {args.limit} LUT levels")
    if late_flops:
        print(f"FAIL: {len(late_flops)} flip-flops more than {args.after_limit} LUT levels after {args.after}")
        status = 1
    else:
        print(f"PASS: no flip-flop more than {args.after_limit} LUT levels after {args.after}")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lut_levels.py : LUT levels into the receive MAC's registers
# ----------------------------------------------------------------------------
# usage: lut_levels.py NETLIST.json
import collections
import json
import sys

MAC = "u_rx_mac."
PIN_INPUTS = {MAC + "rx_byte", MAC + "rx_dv", MAC + "rx_er"}
PORT_INPUTS = PIN_INPUTS | {MAC + "write_free", MAC + "rst"}
WRITE_SIDE = {MAC + "write_valid", MAC + "write_word"} | {
    MAC + "event_" + kind for kind in ("good", "fcs", "runt", "oversize", "rx_er", "overflow")}
PIN_LEVELS = 1
WRITE_LEVELS = 2

LOGIC = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}

netlist = json.load(open(sys.argv[1]))
tops = [m for m in netlist["modules"].values() if m["attributes"].get("top")]
if len(tops) != 1:
    sys.exit("lut_levels: no single top module in %s" % sys.argv[1])
module = tops[0]
cells = module["cells"]

# Net names, preferring the MAC's own names
def rank(name):
    return (not name.startswith(MAC), "$" in name, len(name))

names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or rank(name) < rank(names[bit])):
            names[bit] = name

driver = {}
for cell_name, cell in cells.items():
    for port, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    driver[bit] = (cell_name, port)

# Flip-flops behind a bit, each with its largest LUT count
memo = {}

def cone(bit):
    if not isinstance(bit, int) or bit not in driver:
        return {}
    cell_name, port = driver[bit]
    cell = cells[cell_name]
    if cell["type"] not in LOGIC:
        return {names.get(bit, cell_name): 0}
    key = (cell_name, port)
    if key in memo:
        return memo[key]
    memo[key] = {}
    levels = {}
    for pin, direction in cell["port_directions"].items():
        if direction != "input":
            continue
        step = 0 if cell["type"] == "PFUMX" or pin == "CIN" else 1
        for source_bit in cell["connections"][pin]:
            for source, count in cone(source_bit).items():
                levels[source] = max(levels.get(source, 0), count + step)
    memo[key] = levels
    return levels

# Paths into the MAC's registers
worst = collections.defaultdict(int)
endpoints = set()
for cell_name, cell in cells.items():
    if cell["type"] != "TRELLIS_FF":
        continue
    target = names.get(cell["connections"]["Q"][0], cell_name)
    if not target.startswith(MAC) or target in PORT_INPUTS:
        continue
    endpoints.add(target)
    for pin in ("DI", "CE", "LSR"):
        if pin not in cell["connections"]:
            continue
        for source, count in cone(cell["connections"][pin][0]).items():
            worst[(source, target)] = max(worst[(source, target)], count)

passed = failed = 0

def check(condition, text):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print("FAIL " + text)

for name in sorted(WRITE_SIDE | PIN_INPUTS):
    found = name in endpoints if name in WRITE_SIDE else any(s == name for s, _ in worst)
    check(found, "%s not found in the netlist" % name)

for (source, target), count in sorted(worst.items()):
    if source in PIN_INPUTS:
        check(count <= PIN_LEVELS, "%s -> %s: %d LUT levels, at most %d"
              % (source, target, count, PIN_LEVELS))
    if target in WRITE_SIDE:
        check(count <= WRITE_LEVELS, "%s -> %s: %d LUT levels, at most %d"
              % (source, target, count, WRITE_LEVELS))

deepest = max(worst.values(), default=0)
print("deepest path into the MAC: %d LUT levels" % deepest)
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)

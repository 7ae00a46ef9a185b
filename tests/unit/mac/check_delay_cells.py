#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_delay_cells.py : DELAYF cells in the I/O logic of their pins
# ----------------------------------------------------------------------------
import json
import re
import sys

PINS = ["net_rx_ctl[0]"] + ["net_rxd[%d]" % i for i in range(4)] \
     + ["host_rx_ctl[0]"] + ["host_rxd[%d]" % i for i in range(4)]
CONTROLS = {"LOADN": "delay_load_n", "MOVE": "delay_move", "DIRECTION": "delay_direction"}


def sites(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            m = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', line)
            if m:
                found[m.group(1)] = m.group(2)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_delay_cells.py ROUTED_JSON LPF")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    located = sites(sys.argv[2])
    module = design["modules"]["top"]
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names.setdefault(bit, name)

    def net(cell, port):
        bits = cell["connections"].get(port, [])
        return names.get(bits[0], str(bits[0])) if bits else None

    by_bel = {c["attributes"].get("NEXTPNR_BEL"): (n, c) for n, c in cells.items()}
    failures = []
    checked = 0

    # Receive pins
    for pin in PINS:
        checked += 1
        io = cells.get(pin + "$tr_io")
        if io is None:
            failures.append("%s: no I/O cell" % pin)
            continue
        if io["attributes"].get("LOC") != located.get(pin):
            failures.append("%s: placed at %s, the constraint file says %s"
                            % (pin, io["attributes"].get("LOC"), located.get(pin)))
        x, y, pio = io["attributes"]["NEXTPNR_BEL"].split("/")
        entry = by_bel.get("%s/%s/IOLOGIC%s" % (x, y, pio[-1]))
        if entry is None:
            failures.append("%s: no I/O logic at its pin" % pin)
            continue
        name, iol = entry
        params = iol["parameters"]
        if params.get("MODE") != "IDDRX1_ODDRX1" or net(iol, "RXDATA0") is None:
            failures.append("%s: %s holds no IDDRX1F" % (pin, name))
        if int(params.get("DELAY.DEL_VALUE", "x1"), 2) != 0 or params.get("DELAY.OUTDEL") != "DISABLED":
            failures.append("%s: %s input delay not set to 0 taps" % (pin, name))
        if net(iol, "INDD") != pin + "$TRELLIS_IO_IN":
            failures.append("%s: %s delay input is %s" % (pin, name, net(iol, "INDD")))
        for port, signal in CONTROLS.items():
            driver = net(iol, port)
            if driver is None or not driver.endswith(signal):
                failures.append("%s: %s %s driven by %s" % (pin, name, port, driver))
        print("%-15s %-5s %-18s %s" % (pin, io["attributes"]["LOC"], iol["attributes"]["NEXTPNR_BEL"],
                                      net(iol, "MOVE")))

    # Power-up state of the osc_clk registers: the global reset set, the
    # rest cleared
    osc = [c for c in cells.values() if c["type"] == "TRELLIS_FF"
           and (net(c, "CLK") or "").startswith("$glbnet$osc_clk")]
    checked += 1
    if len(osc) < 8:
        failures.append("only %d registers on osc_clk" % len(osc))
    setting = 0
    for cell in osc:
        checked += 1
        expected = "SET" if net(cell, "Q") == "u_clock_reset.global_reset" else "RESET"
        setting += expected == "SET"
        if cell["parameters"].get("REGSET") != expected:
            failures.append("osc_clk register %s does not power up %s"
                            % (net(cell, "Q"), "set" if expected == "SET" else "cleared"))
    checked += 1
    if setting != 1:
        failures.append("global reset register found %d times on osc_clk" % setting)
    print("%d registers on osc_clk, %d of them set at power-up" % (len(osc), setting))

    for failure in failures:
        print("FAIL " + failure)
    print("delay: %d passed, %d failed" % (checked - len(failures), len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

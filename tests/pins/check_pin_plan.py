#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_pin_plan.py : frozen pin plan against its table and the package
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database"
RGMII_BANKS = {2, 3, 6, 7}
CLOCK_PORTS = {"osc_clk": 25.0, "qspi_sck": 55.6}   # 50 MHz at 45/55 duty: a 9 ns half period
CLOCK_PORTS.update({"%s_rxc[%d]" % (s, i): 125.0 for s in ("net", "host") for i in range(4)})


def read_lpf(text):
    sites, iostd, freq = {}, {}, {}
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        m = re.fullmatch(r'LOCATE COMP "([^"]+)"\s+SITE "([^"]+)";', line)
        if m:
            sites[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'IOBUF PORT "([^"]+)"\s+IO_TYPE=(\w+);', line)
        if m:
            iostd[m.group(1)] = m.group(2)
            continue
        m = re.fullmatch(r'FREQUENCY PORT "([^"]+)"\s+([\d.]+) MHZ;', line)
        if m:
            freq[m.group(1)] = float(m.group(2))
            continue
        raise ValueError("constraint line %d not understood: %s" % (number, line))
    return sites, iostd, freq


def read_table(text):
    rows = {}
    for line in text.splitlines():
        if not line or line.startswith("..") or line.startswith("=") or line.startswith("Port "):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ValueError("pin table line not understood: %s" % line)
        rows[fields[0]] = dict(ball=fields[1], bank=int(fields[2]), iostd=fields[3],
                               function=fields[4])
    return rows


def read_top_ports(text):
    ports = []
    body = text[text.index("(", text.index("#(") + 2 if "#(" in text else 0):]
    for m in re.finditer(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*(\[(\d+):(\d+)\])?\s*(\w+)",
                         body, re.M):
        if m.group(2):
            high, low = int(m.group(3)), int(m.group(4))
            ports += ["%s[%d]" % (m.group(5), i) for i in range(low, high + 1)]
        else:
            ports.append(m.group(5))
    return ports


def package_pins(db):
    with open(os.path.join(db, "ECP5", "LFE5U-85F", "iodb.json")) as f:
        iodb = json.load(f)
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    out = {}
    for ball, loc in iodb["packages"]["CABGA554"].items():
        m = meta[(loc["row"], loc["col"], loc["pio"])]
        out[ball] = dict(bank=m["bank"], function=m.get("function", ""))
    return out


def check(lpf_text, table_text, top_text, package):
    errors = []
    sites, iostd, freq = read_lpf(lpf_text)
    table = read_table(table_text)
    ports = read_top_ports(top_text)

    # constraint file against the table
    if set(sites) != set(table):
        errors.append("ports differ between constraint file and table: %s"
                      % sorted(set(sites) ^ set(table)))
    for port, row in table.items():
        if sites.get(port) != row["ball"]:
            errors.append("%s: constraint file %s, table %s" % (port, sites.get(port), row["ball"]))
        if iostd.get(port) != row["iostd"]:
            errors.append("%s: I/O standard %s, table %s" % (port, iostd.get(port), row["iostd"]))

    # every top-level port placed
    if set(ports) != set(sites):
        errors.append("top-level ports without a pin or pins without a port: %s"
                      % sorted(set(ports) ^ set(sites)))
    if len(set(sites.values())) != len(sites):
        errors.append("a ball is used twice")

    # package facts
    for port, row in table.items():
        pin = package.get(row["ball"])
        if pin is None:
            errors.append("%s: ball %s not in the package" % (port, row["ball"]))
            continue
        if pin["bank"] != row["bank"]:
            errors.append("%s: ball %s is in bank %d, table says %d" % (port, row["ball"], pin["bank"], row["bank"]))
        if (pin["function"] or "-") != row["function"]:
            errors.append("%s: ball %s function %s, table says %s" % (port, row["ball"], pin["function"], row["function"]))
        expected = "LVCMOS25" if pin["bank"] in RGMII_BANKS else "LVCMOS33"
        if row["iostd"] != expected:
            errors.append("%s: bank %d needs %s" % (port, pin["bank"], expected))
        if re.fullmatch(r"(net|host)_rxc\[\d\]", port) and not pin["function"].startswith("PCLKT"):
            errors.append("%s: receive clock not on a PCLK pin" % port)
    if package.get(table.get("osc_clk", {}).get("ball"), {}).get("function", "").find("GPLL") < 0:
        errors.append("osc_clk not on a PLL input pin")
    if not package.get(table.get("qspi_sck", {}).get("ball"), {}).get("function", "").startswith("PCLKT"):
        errors.append("qspi_sck not on a PCLK pin")

    # clocks
    for port, mhz in CLOCK_PORTS.items():
        if freq.get(port) != mhz:
            errors.append("%s: frequency %s, expected %s MHz" % (port, freq.get(port), mhz))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default="constraints/vtep.lpf")
    parser.add_argument("--table", default="doc/pin_table.inc")
    parser.add_argument("--top", default="rtl/vtep_top.sv")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    args = parser.parse_args()
    lpf, table, top = (open(p).read() for p in (args.lpf, args.table, args.top))
    package = package_pins(args.db)
    passed = failed = 0

    errors = check(lpf, table, top, package)
    for e in errors:
        print("  " + e)
    print(("FAIL" if errors else "PASS") + " pin plan matches its table, the top level and the package")
    passed, failed = (0, 1) if errors else (1, 0)

    # the check must catch a moved pin
    first = re.search(r'SITE "([^"]+)"', lpf)
    moved = lpf[:first.start(1)] + "A5" + lpf[first.end(1):]
    if check(moved, table, top, package):
        print("PASS a moved pin is detected")
        passed += 1
    else:
        print("FAIL a moved pin is not detected")
        failed += 1

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_register_map.py : interface register map and figures against the RTL
# ----------------------------------------------------------------------------
import argparse
import os
import re
import sys

# RTL constant name to register name, where the two differ
RENAMED = {"TIME_LOW": "TIMESTAMP_LO", "TIME_HIGH": "TIMESTAMP_HI"}

# register map rows decoded by the counter block, by read kind
DECODED = {"LOG_ENTRY0-31": "READ_LOG", "port counters": "READ_PORT",
           "port drops": "READ_PORT", "tenant counters": "READ_TENANT"}


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (path, error))


def number(text):
    text = text.replace("_", "")
    m = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F]+)", text)
    if not m:
        raise CheckError("unparsed literal %r" % text)
    return int(m.group(3), {"h": 16, "b": 2, "d": 10}[m.group(2)])


def localparam(text, name, path):
    m = re.search(r"localparam\s+(?:logic\s*\[[^\]]*\]|int)\s+%s\s*=\s*([^;]+);" % name, text)
    if not m:
        raise CheckError("%s: no localparam %s" % (path, name))
    value = m.group(1).strip()
    return int(value.replace("_", "")) if value.replace("_", "").isdigit() else number(value)


# ============================================================================
# Register map of the document
# ============================================================================
def section(text, title):
    lines = text.splitlines()

    def heading(index):
        return (index + 1 < len(lines) and lines[index].strip() != ""
                and re.fullmatch(r"-+|=+", lines[index + 1]) is not None
                and len(lines[index + 1]) == len(lines[index]))

    for index, line in enumerate(lines):
        if line == title and heading(index):
            end = index + 2
            while end < len(lines) and not heading(end):
                end += 1
            return lines[index + 2:end]
    raise CheckError("no section %r in the interface" % title)


def register_table(lines):
    borders = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(borders) < 3:
        raise CheckError("register map table not found")
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    header = [lines[borders[0] + 1][a:b].strip() for a, b in spans]
    if header[:3] != ["Address", "Name", "Access"]:
        raise CheckError("unexpected register map header %r" % header)
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[a:b if k + 1 < len(spans) else None].strip() for k, (a, b) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1][-1] += " " + cells[-1]
        else:
            raise CheckError("unparsed register map line %r" % line)
    table = {}
    for cells in rows:
        m = re.fullmatch(r"0x([0-9A-F]{4})(?:-0x([0-9A-F]{4}))?", cells[0])
        if not m:
            raise CheckError("unparsed register address %r" % cells[0])
        first = int(m.group(1), 16)
        last = int(m.group(2), 16) if m.group(2) else first
        name = cells[1].strip("`")
        if name in table:
            raise CheckError("register %s listed twice" % name)
        table[name] = (first, last, cells[2], cells[-1])
    return table


# ============================================================================
# Register map of the RTL
# ============================================================================
def rtl_registers(root):
    path = os.path.join(root, "rtl/regbus/registers.sv")
    text = read(path)
    singles = {}
    for m in re.finditer(r"localparam\s+logic\s*\[15:0\]\s+ADDR_(\w+)\s*=\s*([^;]+);", text):
        singles[RENAMED.get(m.group(1), m.group(1))] = number(m.group(2).strip())
    if not singles:
        raise CheckError("%s: no register addresses" % path)
    ranges = {}
    for flag, name in (("is_cmd_data", "CMD_DATA0-6"), ("is_result", "RESULT0-8"),
                       ("is_rx_delay", "RX_DELAY0-7")):
        m = re.search(r"assign\s+%s\s*=\s*bus_address\s*>=\s*([\w']+)\s*&&\s*"
                      r"bus_address\s*<=\s*([\w']+)\s*;" % flag, text)
        if not m:
            raise CheckError("%s: no decode of %s" % (path, flag))
        ranges[name] = (number(m.group(1)), number(m.group(2)))
    identity = localparam(text, "ID_VALUE", path)

    path = os.path.join(root, "rtl/stats/stats.sv")
    text = read(path)
    for m in re.finditer(r"localparam\s+logic\s*\[15:0\]\s+ADDR_(\w+)\s*=\s*([^;]+);", text):
        singles[m.group(1)] = number(m.group(2).strip())
    m = re.search(r"function automatic read_kind_t decode\(.*?endfunction", text, re.S)
    if not m:
        raise CheckError("%s: no decode function" % path)
    decoded = {}
    for cond, kind in re.findall(r"if \(([^\n]*)\)\s*\n\s*return ([^;]*);", m.group(0)):
        chosen = re.search(r"\?\s*(\w+)", kind)
        kind = chosen.group(1) if chosen else kind.strip()
        for width, value in re.findall(r"a\[15:(\d+)\]\s*==\s*([\d']+[hbd][0-9a-fA-F_]+)", cond):
            base = number(value) << int(width)
            decoded.setdefault(kind, []).append((base, base + (1 << int(width)) - 1))
    for kind in set(DECODED.values()):
        if kind not in decoded:
            raise CheckError("%s: no decode of %s" % (path, kind))
    return singles, ranges, decoded, identity


# ============================================================================
# Figures of the document against the RTL
# ============================================================================
def figures(root):
    registers = read(os.path.join(root, "rtl/regbus/registers.sv"))
    stats = read(os.path.join(root, "rtl/stats/stats.sv"))
    engine = read(os.path.join(root, "rtl/lookup/lookup_engine.sv"))
    queues = read(os.path.join(root, "rtl/queue/host_queues.sv"))
    returns = read(os.path.join(root, "rtl/queue/return_path.sv"))
    port = read(os.path.join(root, "rtl/mac/rgmii_port.sv"))

    def search(text, pattern, what):
        m = re.search(pattern, text)
        if not m:
            raise CheckError("RTL figure not found: %s" % what)
        return int(m.group(1))

    rows = localparam(queues, "BUFFER_ROWS", "host_queues.sv")
    index_bits = localparam(queues, "INDEX_BITS", "host_queues.sv")
    depth = localparam(returns, "DEPTH", "return_path.sv")
    return [
        ("soft reset length", localparam(registers, "SOFT_RESET_CYCLES", "registers.sv"),
         r"held in reset for {} core clock cycles"),
        ("command time-out", localparam(registers, "COMMAND_TIMEOUT", "registers.sv"),
         r"within {} core clock cycles of the write"),
        ("log entries", localparam(stats, "LOG_ENTRIES", "stats.sv"), r"log of {} entries"),
        ("log entry period", localparam(stats, "LOG_PERIOD", "stats.sv"),
         r"entry takes {} core clock cycles"),
        ("command queue", search(engine, r"command_count < 7'd(\d+)", "command queue depth"),
         r"command queue holds {} commands"),
        ("result queue", search(engine, r"result_count \+ 6'\(result_commit\)(?: \+ 6'\([^)]*\))? < 6'd(\d+)",
                                "result queue depth"),
         r"result queue {} results"),
        ("host queue bytes", 8 * rows, r"host queue holds {:,} bytes"),
        ("host queue frames", 1 << index_bits, r"at most {} frames"),
        ("return buffer bytes", 4 * depth, r"return buffer of {:,} bytes"),
        ("receive FIFO words", search(port, r"\.DEPTH\s*\((\d+)\)\s*\)\s*u_rx_fifo",
                                      "receive FIFO depth"),
         r"receive FIFO holds {} words"),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--rtl", default=".", help="folder that holds rtl/")
    args = parser.parse_args()

    failures = []
    checked = 0
    try:
        text = read(args.doc)
        table = register_table(section(text, "8.3 Register map"))
        singles, ranges, decoded, identity = rtl_registers(args.rtl)
        prose = " ".join(text.split())

        for name, address in sorted(singles.items(), key=lambda item: item[1]):
            checked += 1
            if name not in table:
                failures.append("%s at 0x%04X is missing from the register map" % (name, address))
            elif table[name][:2] != (address, address):
                failures.append("%s is at 0x%04X in the RTL, 0x%04X in the document"
                                % (name, address, table[name][0]))
        for name, span in ranges.items():
            checked += 1
            if name not in table:
                failures.append("%s is missing from the register map" % name)
            elif table[name][:2] != span:
                failures.append("%s is 0x%04X-0x%04X in the RTL, 0x%04X-0x%04X in the document"
                                % ((name,) + span + table[name][:2]))
        claimed = set()
        for name, kind in DECODED.items():
            checked += 1
            if name not in table:
                failures.append("%s is missing from the register map" % name)
            elif table[name][:2] not in decoded[kind]:
                failures.append("%s at 0x%04X-0x%04X is not a %s range of the RTL"
                                % ((name,) + table[name][:2] + (kind,)))
            else:
                claimed.add((kind, table[name][:2]))
        for kind, spans in decoded.items():
            for span in spans:
                checked += 1
                if kind in DECODED.values() and (kind, span) not in claimed:
                    failures.append("%s range 0x%04X-0x%04X is not in the register map"
                                    % ((kind,) + span))
        for name in table:
            checked += 1
            if name not in singles and name not in ranges and name not in DECODED:
                failures.append("register %s has no address in the RTL" % name)
        checked += 1
        if "ID" in table and "0x%08X" % identity not in table["ID"][3]:
            failures.append("ID reads 0x%08X in the RTL, not as the document says" % identity)

        for what, value, pattern in figures(args.rtl):
            checked += 1
            if not re.search(pattern.format(value), prose):
                failures.append("%s: the document does not say %r"
                                % (what, pattern.format(value).replace("\\", "")))
    except CheckError as error:
        print("FAIL %s" % error)
        sys.exit(1)

    for failure in failures:
        print("FAIL %s" % failure)
    print("register map and figures: %d checked, %d failed" % (checked, len(failures)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

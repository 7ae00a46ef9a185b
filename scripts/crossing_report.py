#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossing_report.py : routed delay of every clock crossing
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from hold_check import IOLOGIC_TYPES, Arrivals, CheckError, is_start, read_sdf  # noqa: E402

SPEC = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"

# The global reset row spans three launches, so each launching file has its
# own clocks and capture kinds (None for any). The osc_clk register enters
# every domain through its reset synchronizer only, a synchronized reset
# clears the sck side of the register bus, and the blanking flag clears the
# QSPI I/O cells from core_clk.
#   file              launch      capture   kinds
GLOBAL_RESET = {
    "clock_reset.sv": ("osc_clk", None,     ("reset",)),
    "reset_sync.sv":  (None,      None,     ("async", "reset")),
    "qspi_slave.sv":  ("core",    "qspi",   ("async",)),
}

DELAY_PINS = ("LOADN", "MOVE", "DIRECTION")

# Each row of the specification's crossing table, recognised by the source
# file of its launching register and of its capturing register.
#   launch     source file of the launching register, or a tuple of them,
#              None for any
#   capture    sync (sync_bit first stage), reset (reset_sync LSR), held
#              (held data), delay (DELAYF control pin of an I/O logic cell),
#              any (sync or held), async (asynchronous set or reset pin,
#              reset_sync LSR included, clocks as in GLOBAL_RESET) or none
#              (launched from a pin or a cell without a clock)
#   leaf       sync_bit instance name where two rows share both files
RULES = {
    "receive FIFO":          ("cdc_fifo.sv",     "sync",  None),
    "transmit FIFO":         ("cdc_fifo.sv",     "sync",  None),
    "port clock monitor":    ("port_monitor.sv", "sync",  "u_heartbeat"),
    "link status":           ("port_monitor.sv", "sync",  "u_link"),
    "receive events":        ("pulse_sync.sv",   "sync",  None),
    "transmit events":       ("pulse_sync.sv",   "sync",  None),
    "port down to receive":  (None,              "reset", None),
    "frame begun":           ("rgmii_port.sv",   "sync",  "u_frame_begun"),
    "register write/read":   ("qspi_slave.sv",   "any",   None),
    "register read data":    ("qspi_slave.sv",   "held",  None),
    "global reset":          (tuple(GLOBAL_RESET), "async", None),
    "reset_n pin":           (None,              "none",  None),
    "PLL lock":              (None,              "none",  None),
    "PHY reset to port":     ("rgmii_port.sv",   "sync",  "u_phy_ready"),
    "receive delay control": ("rgmii_port.sv",   "delay", None),
    "qspi_cs_n framing":     (None,              "none",  None),
}


# ============================================================================
# Inputs
# ============================================================================
def clock_class(name):
    name = name.strip()
    if re.fullmatch(r"(net|host)_rxc\[\d\]|rx_clk\[n\]|rx_clk\[\d\]", name):
        return "rx"
    return {"core_clk": "core", "tx_clk": "tx", "qspi_sck": "qspi"}.get(name, name)


def read_table(path):
    """Rows of the crossing table in the specification's Clock Crossings section."""
    text = Path(path).read_text()
    section = re.search(r"\n\d+ Clock Crossings\n=+\n(.*?)\n\d+ [A-Z]", text, re.S)
    if not section:
        raise CheckError(f"{path}: no Clock Crossings section")
    lines = section.group(1).splitlines()
    borders = [i for i, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(borders) < 3:
        raise CheckError(f"{path}: crossing table not found")
    columns = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[start:end if k < len(columns) - 1 else None].strip()
                 for k, (start, end) in enumerate(columns)]
        if not cells[0]:
            continue
        name, count = cells[0], 1
        match = re.fullmatch(r"(.*?) \(x(\d+)\)", name)
        if match:
            name, count = match.group(1), int(match.group(2))
        bound = cells[4]
        match = re.fullmatch(r"([\d.]+) ns", bound)
        if match:
            bound = float(match.group(1)) * 1000.0
        elif bound not in ("n/a", "assumed"):
            raise CheckError(f"{path}: bound '{bound}' of {name} not parsed")
        else:
            bound = None
        if name not in RULES:
            raise CheckError(f"{path}: no rule for crossing '{name}'")
        rows.append({"name": name, "count": count, "from": clock_class(cells[1]),
                     "to": clock_class(cells[2]), "kind": cells[3], "bound": bound})
    return rows


def read_routed(path):
    """Source file of each cell, and the flip-flops whose output net carries
    keep and async_reg, which is how synthesis marks synchronizer stages."""
    try:
        design = json.loads(Path(path).read_text())
        cells = design["modules"]["top"]["cells"]
        nets = design["modules"]["top"]["netnames"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read routed design {path}: {error}")
    marked = set()
    for net in nets.values():
        attributes = net.get("attributes", {})
        if "keep" in attributes and "async_reg" in attributes:
            marked.update(bit for bit in net.get("bits", []) if isinstance(bit, int))
    source = {}
    keep = set()
    asynchronous = set()
    for name, cell in cells.items():
        if cell.get("parameters", {}).get("SRMODE") == "ASYNC":
            asynchronous.add(name)
        files = [item.split(":")[0] for item in cell.get("attributes", {}).get("src", "").split("|")]
        rtl = [Path(item).name for item in files if item.startswith("rtl/")]
        source[name] = rtl[0] if rtl else ""
        if any(bit in marked for bit in cell.get("connections", {}).get("Q", [])):
            keep.add(name)
    return source, keep, asynchronous


# ============================================================================
# Crossing paths
# ============================================================================
def crossing_paths(design, source, keep, asynchronous):
    arrivals = Arrivals(design)
    paths = []
    for (instance, pin), entries in design.checks.items():
        capture = {design.clock_of[(instance, clock_pin)][0]
                   for clock_pin, _, _ in entries if (instance, clock_pin) in design.clock_of}
        if len(capture) != 1:
            raise CheckError(f"{instance}/{pin} is checked against {len(capture)} global clocks")
        capture = capture.pop()
        for (clock, _), (_, late, _, start) in arrivals.pin((instance, pin)).items():
            if clock == capture:
                continue
            launch = start.rpartition("/")[0]
            if source.get(instance) == "sync_bit.sv":
                if instance not in keep:
                    raise CheckError(f"synchronizer {instance} has no keep and async_reg on its output")
                kind = "sync"
            elif source.get(instance) == "reset_sync.sv" and pin == "LSR":
                kind = "reset"
            elif pin == "LSR" and instance in asynchronous:
                kind = "async"
            elif pin in DELAY_PINS and design.cell_type.get(instance) in IOLOGIC_TYPES:
                kind = "delay"
            else:
                kind = "held"
            driver = design.driver.get((instance, pin), ((None, None),))[0]
            paths.append({"launch": launch, "launch_clock": clock, "capture": instance,
                          "pin": pin, "capture_clock": capture, "delay": late,
                          "kind": kind, "launch_file": source.get(launch, ""),
                          "direct": is_start(design, *driver) if driver[0] else False})
    return paths


def matches(row, path):
    launch_file, capture_kind, leaf = RULES[row["name"]]
    if capture_kind == "none":
        return False
    pair = (clock_class(path["launch_clock"]), clock_class(path["capture_clock"]))
    if capture_kind == "async":
        if path["launch_file"] not in GLOBAL_RESET:
            return False
        launch_clock, capture_clock, kinds = GLOBAL_RESET[path["launch_file"]]
        return path["kind"] in kinds and launch_clock in (None, pair[0]) \
            and capture_clock in (None, pair[1])
    if "both pointers" in row["kind"]:
        if set(pair) != {row["from"], row["to"]}:
            return False
    elif pair != (row["from"], row["to"]):
        return False
    if isinstance(launch_file, tuple):
        if path["launch_file"] not in launch_file:
            return False
    elif launch_file and path["launch_file"] != launch_file:
        return False
    if capture_kind == "any":
        if path["kind"] not in ("sync", "held"):
            return False
    elif path["kind"] != capture_kind:
        return False
    if leaf and f".{leaf}.stages" not in path["capture"]:
        return False
    return True


def group_of(name):
    return name.split(".")[0]


def bus_of(name):
    return re.sub(r"\[\d+\]\.u_sync\.stages.*", "[*]", name)


# ============================================================================
# Report
# ============================================================================
def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="routed delay of every clock crossing")
    parser.add_argument("routed")
    parser.add_argument("sdf")
    parser.add_argument("--spec", default=str(SPEC))
    parser.add_argument("--report")
    args = parser.parse_args()

    try:
        rows = read_table(args.spec)
        source, keep, asynchronous = read_routed(args.routed)
        design = read_sdf(args.sdf)
        paths = crossing_paths(design, source, keep, asynchronous)
    except (CheckError, OSError) as error:
        print(f"crossing_report: FAIL: {error}", file=sys.stderr)
        return 1

    failures = []
    lines = [f"crossing report of {args.routed} with {args.sdf}", ""]
    header = f"{'crossing':<22} {'units':>6} {'paths':>6} {'worst ns':>9} {'bound ns':>9}  worst path"
    lines.append(header)
    assigned = set()
    for row in rows:
        found = [p for p in paths if matches(row, p)]
        assigned.update(id(p) for p in found)
        name = row["name"]
        if RULES[name][1] == "none":
            lines.append(f"{name:<22} {'-':>6} {'-':>6} {'-':>9} {'-':>9}  no register launches it")
            continue
        groups = {group_of(p["capture"]) for p in found}
        bound = row["bound"]
        if not found:
            failures.append(f"{name}: no path found")
            shown = f"{bound / 1000:>9.2f}" if bound else f"{'n/a':>9}"
            lines.append(f"{name:<22} {0:>6} {0:>6} {'-':>9} {shown}  none")
            continue
        worst = max(found, key=lambda p: p["delay"])
        shown = f"{bound / 1000:>9.2f}" if bound else f"{'n/a':>9}"
        lines.append(f"{name:<22} {len(groups):>6} {len(found):>6} {worst['delay'] / 1000:>9.2f} "
                     f"{shown}  {worst['launch']} -> {worst['capture']}/{worst['pin']}")
        if len(groups) < row["count"]:
            failures.append(f"{name}: paths in {len(groups)} instances, {row['count']} expected")
        if "both pointers" in row["kind"]:
            for group in sorted(groups):
                directions = {(p["launch_clock"], p["capture_clock"])
                              for p in found if group_of(p["capture"]) == group}
                if len(directions) < 2:
                    failures.append(f"{name}: {group} crosses one way only")
        if bound is not None:
            for path in found:
                if path["delay"] > bound:
                    failures.append(f"{name}: {path['launch']} -> {path['capture']}/{path['pin']} "
                                    f"{path['delay'] / 1000:.2f} ns over {bound / 1000:.2f} ns")

    # Gray pointer skew
    buses = {}
    for path in paths:
        if path["kind"] == "sync" and path["launch_file"] == "cdc_fifo.sv":
            buses.setdefault(bus_of(path["capture"]), []).append(path["delay"])
    gray = {bus: delays for bus, delays in buses.items() if bus.endswith("[*]")}
    lines.append("")
    if gray:
        worst_bus = max(gray, key=lambda bus: max(gray[bus]) - min(gray[bus]))
        skew = max(gray[worst_bus]) - min(gray[worst_bus])
        lines.append(f"Gray pointer buses {len(gray)}, worst skew {skew / 1000:.2f} ns "
                     f"({worst_bus}, {len(gray[worst_bus])} bits)")
        bounds = [row["bound"] for row in rows if "Gray" in row["kind"] and row["bound"]]
        if bounds and skew > min(bounds):
            failures.append(f"Gray pointer skew {skew / 1000:.2f} ns over {min(bounds) / 1000:.2f} ns")
    elif any("Gray" in row["kind"] for row in rows):
        failures.append("no Gray pointer bus found")

    # Largest delay per clock pair, for comparison with the place and route log
    pairs = {}
    for path in paths:
        key = (path["launch_clock"], path["capture_clock"])
        pairs[key] = max(pairs.get(key, 0.0), path["delay"])
    lines.append("")
    lines.append("largest crossing delay per clock pair")
    for (launch, capture), delay in sorted(pairs.items()):
        lines.append(f"  {launch:<14} -> {capture:<14} {delay / 1000:6.2f} ns")

    # A synchronizer fed through logic can capture a glitch.
    for path in paths:
        if path["kind"] == "sync" and not path["direct"]:
            failures.append(f"synchronizer {path['capture']} is fed through logic")

    unlisted = [p for p in paths if id(p) not in assigned]
    for path in unlisted[:10]:
        failures.append(f"unlisted crossing {path['launch_clock']} -> {path['capture_clock']}: "
                        f"{path['launch']} -> {path['capture']}/{path['pin']}")
    if len(unlisted) > 10:
        failures.append(f"{len(unlisted) - 10} more unlisted crossing paths")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL: {failure}")
    if not failures:
        lines.append(f"PASS: {len(paths)} crossing paths, every one within its bound")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)

    # Every path, in the report file only
    if args.report:
        detail = ["", "every crossing path, ns"]
        for row in rows:
            for path in sorted((p for p in paths if matches(row, p)), key=lambda p: -p["delay"]):
                detail.append(f"  {row['name']:<22} {path['delay'] / 1000:6.2f}  "
                              f"{path['launch']} -> {path['capture']}/{path['pin']}")
        Path(args.report).write_text(text + "\n".join(detail) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

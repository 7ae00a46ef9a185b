#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_check.py : hold slack of routed paths within each clock
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_7")
DERATE   = 0.8
SKEW     = 100.0
CLOCK_PINS = {"CLK", "CLKA", "CLKB", "WCK"}

# QSPI budget at 50 MHz and 45/55 duty in ps, with assumed controller and
# board figures
QSPI_PERIOD      = 20000.0
QSPI_SHORT_PHASE = 9000.0
CONTROLLER_DELAY = (0.0, 3000.0)     # io after sck falls
CONTROLLER_SETUP = 2000.0
CONTROLLER_HOLD  = 1000.0
TRACE            = 1000.0            # each way
CS_AFTER_FALL    = 0.0               # last falling edge to cs_n high, least


class CheckError(Exception):
    pass


# ============================================================================
# SDF reader
# ============================================================================
TRIPLE = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
HEADER = re.compile(r'^\((DELAYFILE|SDFVERSION "[^"]*"\)|DESIGN "[^"]*"\)|VENDOR "[^"]*"\)'
                    r'|PROGRAM "[^"]*"\)|DIVIDER /\)|VERSION "[^"]*"\))$')
TIMESCALE = re.compile(r"^\(TIMESCALE (\d+)(ps|ns)\)$")
OPEN = re.compile(r"^\((CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")
CELLTYPE = re.compile(r'^\(CELLTYPE "([^"]+)"\)$')
INSTANCE = re.compile(r"^\(INSTANCE ?(\S*)\)$")
INTERCONNECT = re.compile(r"^\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
IOPATH = re.compile(r"^\(IOPATH (\S+) (\S+) " + TRIPLE + r" " + TRIPLE + r"\)$")
SETUPHOLD = re.compile(r"^\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) "
                       + TRIPLE + r" " + TRIPLE + r"\)$")


def unescape(name):
    return name.replace("\\", "")


def split_pin(text):
    instance, _, pin = unescape(text).rpartition("/")
    if not instance:
        raise CheckError(f"no pin in '{text}'")
    return instance, pin


class Design:
    """Cells and nets of one SDF, delays in ps as (min, max)."""

    def __init__(self):
        self.cell_type = {}
        self.iopaths = {}       # (instance, to_pin) -> [(from_pin, min, max)]
        self.checks = {}        # (instance, pin) -> [(clock_pin, edge, hold_max)]
        self.setups = {}        # (instance, pin) -> {(clock_pin, edge): setup_max}
        self.driver = {}        # (instance, pin) -> ((instance, pin), min, max)
        self.loads = {}         # (instance, pin) -> [(instance, pin)]
        self.clock_of = {}      # (instance, clock_pin) -> (clock, min, max)
        self.placeholders = set()
        self.iologic = {}       # instance -> {side: database mode}


def read_sdf(path):
    design = Design()
    scale = None
    instance = None
    cell_type = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line == ")":
                continue
            match = INTERCONNECT.match(line)
            if match:
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                low, high = float(match.group(3)), float(match.group(5))
                if sink in design.driver:
                    raise CheckError(f"line {number}: second driver of {sink[0]}/{sink[1]}")
                design.driver[sink] = (source, low * scale, high * scale)
                design.loads.setdefault(source, []).append(sink)
                continue
            match = IOPATH.match(line)
            if match:
                low, high = float(match.group(3)), float(match.group(5))
                design.iopaths.setdefault((instance, match.group(2)), []).append(
                    (match.group(1), low * scale, high * scale))
                continue
            match = SETUPHOLD.match(line)
            if match:
                hold = max(float(match.group(8)), float(match.group(9)), float(match.group(10)))
                setup = max(float(match.group(5)), float(match.group(6)), float(match.group(7)))
                entry = (match.group(4), match.group(3), hold * scale)
                setups = design.setups.setdefault((instance, match.group(2)), {})
                clock_key = (match.group(4), match.group(3))
                setups[clock_key] = max(setups.get(clock_key, 0.0), setup * scale)
                entries = design.checks.setdefault((instance, match.group(2)), [])
                if entry not in entries:
                    entries.append(entry)
                continue
            match = INSTANCE.match(line)
            if match:
                instance = unescape(match.group(1))
                design.cell_type[instance] = cell_type
                continue
            match = CELLTYPE.match(line)
            if match:
                cell_type = match.group(1)
                continue
            if OPEN.match(line) or HEADER.match(line):
                continue
            match = TIMESCALE.match(line)
            if match:
                scale = float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)
                continue
            raise CheckError(f"{path}: line {number} not parsed: {line[:120]}")
    if scale is None:
        raise CheckError(f"{path}: no TIMESCALE")
    if not design.checks:
        raise CheckError(f"{path}: no timing checks")

    # Clock pins fed from a global buffer
    for (instance, pin), (source, low, high) in design.driver.items():
        if pin in CLOCK_PINS and design.cell_type.get(source[0]) == "DCCA":
            clock = source[0].replace("$gbuf$", "").replace("$TRELLIS_IO_IN", "")
            design.clock_of[(instance, pin)] = (clock, low, high)
    return design


# ============================================================================
# Database figures
# ============================================================================
def read_database(directory):
    path = Path(directory) / "cells.json"
    try:
        cells = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read timing database {path}: {error}")
    return cells


def database_hold(cells, key, pin):
    figures = [max(entry["hold"]) for entry in cells.get(key, [])
               if entry.get("type") == "SetupHold" and entry.get("pin") == pin]
    return float(max(figures)) if figures else None


def database_setup(cells, key, pin):
    figures = [max(entry["setup"]) for entry in cells.get(key, [])
               if entry.get("type") == "SetupHold" and entry.get("pin") == pin]
    return float(max(figures)) if figures else None


def database_path(cells, key, from_pin, to_pin):
    for entry in cells.get(key, []):
        if entry.get("type") == "IOPath" and entry.get("from_pin") == from_pin \
                and entry.get("to_pin") == to_pin:
            return float(min(entry["rising"] + entry["falling"])), \
                float(max(entry["rising"] + entry["falling"]))
    return None


IOLOGIC_TYPES = ("IOLOGIC", "SIOLOGIC")
SIDE_OF_PIN = {"DI": "input", "RXDATA0": "input", "RXDATA1": "input", "INFF": "input",
               "TXDATA0": "output", "TXDATA1": "output", "IOLDO": "output",
               "TSDATA0": "tristate", "IOLTO": "tristate"}
OUTPUTS_OF_MODE = {"IDDRX1F": ("RXDATA0", "RXDATA1"), "IREG": ("INFF",), "ODDRX1F": ("IOLDO",),
                   "OREG": ("IOLDO",), "TSREG": ("IOLTO",)}


def iologic_modes(design, instance, routed=None):
    """Database mode of each side of an I/O logic cell. The routed design's
    MODE parameter, when given, tells an output register from an ODDRX1F,
    which the SDF alone cannot."""
    family = routed.get("MODE") if routed else None
    if family not in (None, "IREG_OREG", "IDDRX1_ODDRX1"):
        raise CheckError(f"{instance} has I/O logic mode {family}")
    modes = {}
    if any((instance, pin) in design.loads for pin in ("RXDATA0", "RXDATA1")):
        modes["input"] = "IDDRX1F"
    elif (instance, "INFF") in design.loads:
        modes["input"] = "IREG"
    elif (instance, "DI") in design.driver:
        modes["input"] = "IREG" if family == "IREG_OREG" else "IDDRX1F"
    if any((instance, pin) in design.driver for pin in ("TXDATA0", "TXDATA1")):
        modes["output"] = "OREG" if family == "IREG_OREG" else "ODDRX1F"
    if (instance, "TSDATA0") in design.driver:
        modes["tristate"] = "TSREG"
    registers = {"IDDRX1F": "IDDRX1_ODDRX1", "ODDRX1F": "IDDRX1_ODDRX1"}
    for mode in modes.values():
        if family and registers.get(mode, "IREG_OREG") != family:
            raise CheckError(f"{instance} is routed as {family} but its pins need {mode}")
    return modes


SLICE_PINS = {"M": ("M0", "M1"), "DI": ("DI0", "DI1"), "CE": ("CE",), "LSR": ("LSR",)}


def slice_hold(cells, cell_type, pin):
    if cell_type == "TRELLIS_FF":
        figures = [database_hold(cells, "SLOGICB", name) for name in SLICE_PINS.get(pin, ())]
    elif cell_type == "DP16KD":
        figures = [database_hold(cells, key, pin) for key in cells if key.startswith("DP16KD:")]
    else:
        return None
    figures = [figure for figure in figures if figure is not None]
    return max(figures) if figures else None


def apply_database(design, cells, routed=None):
    """Replace the SDF's I/O register figures, which nextpnr writes as
    fixed placeholders, by the speed 7 database figures, and raise any slice
    or block RAM hold time that is below the database's. routed maps I/O
    logic cells to their parameters in the routed design. Returns notes."""
    notes = []
    raised = 0
    for (instance, pin), entries in design.checks.items():
        figure = slice_hold(cells, design.cell_type.get(instance), pin)
        if figure is None:
            continue
        if any(hold < figure for _, _, hold in entries):
            raised += 1
            design.checks[(instance, pin)] = [(clock_pin, edge, max(hold, figure))
                                              for clock_pin, edge, hold in entries]
    if raised:
        notes.append(f"{raised} slice and block RAM hold times raised to the database's")
    pins_of = {}
    for instance, pin in design.checks:
        pins_of.setdefault(instance, []).append(pin)
    for instance, cell_type in design.cell_type.items():
        if cell_type not in IOLOGIC_TYPES:
            continue
        modes = iologic_modes(design, instance, (routed or {}).get(instance))
        if not modes:
            continue
        design.iologic[instance] = modes
        for mode in modes.values():
            key = f"IOLOGIC:MODE={mode}"
            if key not in cells:
                raise CheckError(f"timing database has no {key}")
            if mode in ("IDDRX1F", "IREG"):
                # nextpnr writes CLK to INDD as a clocked path, but INDD is
                # the delayed pad input, which the interface budget covers.
                design.iopaths.pop((instance, "INDD"), None)
            for pin in OUTPUTS_OF_MODE[mode]:
                figure = database_path(cells, key, "CLK", pin)
                if figure is None:
                    raise CheckError(f"timing database has no {key} CLK to {pin}")
                design.iopaths[(instance, pin)] = [("CLK", figure[0], figure[1])]
        for pin in pins_of.get(instance, []):
            side = SIDE_OF_PIN.get(pin)
            sides = [side] if side else sorted(modes)
            holds = []
            for name in sides:
                mode = modes.get(name)
                hold = database_hold(cells, f"IOLOGIC:MODE={mode}", pin) if mode else None
                if hold is None and mode == "ODDRX1F" and pin.startswith("TXDATA"):
                    # No ODDRX1F input figure exists, so the output register's
                    # TXDATA0 figure stands in for both data inputs.
                    hold = database_hold(cells, "IOLOGIC:MODE=OREG", "TXDATA0")
                    note = f"{mode} {pin} hold from OREG TXDATA0"
                    if note not in notes:
                        notes.append(note)
                holds.append(hold)
            if None in holds:
                design.placeholders.add((instance, pin))
                continue
            design.checks[(instance, pin)] = [(clock_pin, edge, max(holds))
                                              for clock_pin, edge, _ in design.checks[(instance, pin)]]
    return notes


# ============================================================================
# Path arrival times
# ============================================================================
def is_start(design, instance, pin):
    paths = design.iopaths.get((instance, pin), [])
    return paths and all(source in CLOCK_PINS for source, _, _ in paths)


def launch_edge(design, instance, clock_pin):
    edges = set()
    for entry_pin in ("M", "DI", "CE", "LSR", "TXDATA0", "TXDATA1"):
        for pin, edge, _ in design.checks.get((instance, entry_pin), []):
            if pin == clock_pin:
                edges.add(edge)
    return edges.pop() if len(edges) == 1 else "posedge"


class Arrivals:
    """Earliest and latest arrival at each pin, per launching clock and edge.
    Values are (min, max, min_start, max_start) in ps from the clock pin of
    the launching register."""

    def __init__(self, design):
        self.design = design
        self.memory = {}

    def output(self, key):
        design = self.design
        instance, pin = key
        paths = design.iopaths.get(key)
        if not paths:
            return {}
        result = {}
        if is_start(design, instance, pin):
            for clock_pin, low, high in paths:
                clock = design.clock_of.get((instance, clock_pin))
                if clock is None:
                    raise CheckError(f"{instance}/{clock_pin} is not on a global clock")
                edge = launch_edge(design, instance, clock_pin)
                tag = (clock[0], edge)
                start = f"{instance}/{pin}"
                merge(result, tag, clock[1] + low, clock[2] + high, start, start)
            return result
        for source, low, high in paths:
            for tag, (early, late, early_start, late_start) in self.pin((instance, source)).items():
                merge(result, tag, early + low, late + high, early_start, late_start)
        return result

    def pin(self, key):
        if key in self.memory:
            value = self.memory[key]
            if value is None:
                raise CheckError(f"combinational loop through {key[0]}/{key[1]}")
            return value
        self.memory[key] = None
        value = self._pin(key)
        self.memory[key] = value
        return value

    def _pin(self, key):
        design = self.design
        if key in design.driver:
            source, low, high = design.driver[key]
            if design.cell_type.get(source[0]) == "DCCA":
                return {}
            result = {}
            for tag, (early, late, early_start, late_start) in self.pin(source).items():
                merge(result, tag, early + low, late + high, early_start, late_start)
            return result
        return self.output(key)


def merge(result, tag, early, late, early_start, late_start):
    if tag not in result:
        result[tag] = (early, late, early_start, late_start)
        return
    old = result[tag]
    if early < old[0]:
        old = (early, old[1], early_start, old[3])
    if late > old[1]:
        old = (old[0], late, old[2], late_start)
    result[tag] = old


# ============================================================================
# Hold slack
# ============================================================================
def missing_figures(design):
    missing = []
    for instance, pin in design.loads:
        cell_type = design.cell_type.get(instance)
        clocked = cell_type in ("TRELLIS_FF", "DP16KD") or \
            (cell_type in IOLOGIC_TYPES and (pin.startswith("RXDATA") or pin == "INFF"))
        if clocked and (instance, pin) not in design.iopaths:
            missing.append(f"{instance}/{pin}")
    return missing


def hold_paths(design, derate, skew):
    missing = missing_figures(design)
    if missing:
        raise CheckError(f"no clock-to-output figure for {len(missing)} pins, "
                         f"first {missing[0]}")
    arrivals = Arrivals(design)
    rows = []
    crossings = 0
    unclocked = 0
    for (instance, pin), entries in design.checks.items():
        if pin in CLOCK_PINS:
            continue
        for clock_pin, edge, hold in entries:
            capture = design.clock_of.get((instance, clock_pin))
            if capture is None:
                unclocked += 1
                continue
            for (clock, launch), (early, _, start, _) in arrivals.pin((instance, pin)).items():
                if clock != capture[0]:
                    crossings += 1
                    continue
                if (instance, pin) in design.placeholders:
                    raise CheckError(f"no database hold figure for {instance}/{pin}")
                # Opposite edges get no half-period credit, which only adds
                # pessimism.
                slack = derate * early - hold - capture[2] - skew
                rows.append((slack, clock, start, f"{instance}/{pin}", early, hold))
    return rows, crossings, unclocked


# ============================================================================
# I/O figures
# ============================================================================
def read_pads(path):
    """I/O standard and input delay taps of each pad, and the parameters of
    the I/O logic cell beside it."""
    try:
        design = json.loads(Path(path).read_text())
        cells = design["modules"]["top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read routed design {path}: {error}")
    bits = {}
    for port, info in design["modules"]["top"].get("ports", {}).items():
        for index, bit in enumerate(info.get("bits", [])):
            bits[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
    pads = {}
    for name, cell in cells.items():
        if cell.get("type") == "TRELLIS_IO":
            io_type = cell.get("attributes", {}).get("IO_TYPE")
            if not io_type:
                raise CheckError(f"pad {name} has no IO_TYPE")
            # A pad instantiated in the RTL keeps its instance name, so the
            # port is found through the pad net where the design gives it.
            pad_bits = cell.get("connections", {}).get("B", [])
            port = bits.get(pad_bits[0]) if len(pad_bits) == 1 else None
            pads[name] = {"type": io_type, "taps": None, "iologic": None,
                          "port": port or name.replace("$tr_io", "")}
    for name, cell in cells.items():
        if cell.get("type") in IOLOGIC_TYPES and name.endswith("$IOL") and name[:-4] in pads:
            # nextpnr pads a string parameter that looks like a number with
            # a space, as in LSRIMUX "0 "
            parameters = {key: str(value).strip()
                          for key, value in cell.get("parameters", {}).items()}
            pads[name[:-4]]["taps"] = int(parameters.get("DELAY.DEL_VALUE", "0"), 2)
            pads[name[:-4]]["iologic"] = parameters
    return pads


def pads_of(pads, pattern):
    return [pad for pad in sorted(pads) if re.fullmatch(pattern, pads[pad]["port"])]


def routed_iologic(pads):
    return {f"{pad}$IOL": info["iologic"] for pad, info in pads.items() if info["iologic"]}


def iologic_edges(pads, instance, pin):
    """Capturing or launching edges of an I/O logic pin, from the clock
    multiplexers of the routed design. nextpnr writes every I/O logic timing
    check against the rising edge, whatever the multiplexer selects."""
    parameters = pads.get(instance[:-4], {}).get("iologic") if instance.endswith("$IOL") else None
    if parameters is None:
        raise CheckError(f"no routed parameters for {instance}")

    def edge(mux):
        value = parameters.get(mux)
        if value not in ("CLK", "INV"):
            raise CheckError(f"{instance} has {mux} {value}")
        return "negedge" if value == "INV" else "posedge"

    side = SIDE_OF_PIN.get(pin)
    if side == "input":
        return [edge("CLKIMUX")]
    if side in ("output", "tristate"):
        return [edge("CLKOMUX")]
    edges = []
    for clock_mux, reset_mux in (("CLKIMUX", "LSRIMUX"), ("CLKOMUX", "LSROMUX")):
        if parameters.get(clock_mux, "0") == "0":
            continue
        if pin == "LSR" and parameters.get(reset_mux, "0") == "0":
            continue
        edges.append(edge(clock_mux))
    if not edges:
        raise CheckError(f"{instance}/{pin} drives no register side")
    return sorted(set(edges))


def pad_figure(cells, io_type, from_pin, to_pin):
    figure = database_path(cells, f"PIO:IOTYPE={io_type}", from_pin, to_pin)
    if figure is None:
        raise CheckError(f"timing database has no PIO {io_type} {from_pin} to {to_pin}")
    return figure


def wire(design, sink):
    if sink not in design.driver:
        raise CheckError(f"no routed delay into {sink[0]}/{sink[1]}")
    _, low, high = design.driver[sink]
    return low, high


def span(values):
    return min(v[0] for v in values), max(v[1] for v in values)


def io_figures(design, cells, pads, derate=DERATE):
    """Pin-to-pin figures of the RGMII and QSPI interfaces, in ps."""
    arrivals = Arrivals(design)
    rows = []
    iddr = cells.get("IOLOGIC:MODE=IDDRX1F", [])
    setup = [e for e in iddr if e.get("type") == "SetupHold" and e.get("pin") == "DI"]
    if not setup:
        raise CheckError("timing database has no IDDRX1F DI setup and hold")
    rows.append(("IDDRX1F DI setup", (max(setup[0]["setup"]),) * 2))
    rows.append(("IDDRX1F DI hold", (max(setup[0]["hold"]),) * 2))

    # Receive clock pin to IDDR clock, data pin to IDDR input
    clocks, data, taps = [], [], set()
    for pad, info in sorted(pads.items()):
        base = pad.replace("$tr_io", "")
        if not re.fullmatch(r"(net|host)_(rxd|rx_ctl|rxc)\[\d+\]", base):
            continue
        buffer = pad_figure(cells, info["type"], "PAD", "PADDI")
        if "_rxc[" in base:
            buffer_out = wire(design, (f"$gbuf${base}$TRELLIS_IO_IN", "CLKI"))
            loads = [key for key in design.loads.get((f"$gbuf${base}$TRELLIS_IO_IN", "CLKO"), [])
                     if key[0].endswith("$IOL")]
            if not loads:
                raise CheckError(f"{base} clocks no IDDR")
            tree = span([wire(design, key) for key in loads])
            clocks.append((buffer[0] + buffer_out[0] + tree[0], buffer[1] + buffer_out[1] + tree[1]))
        else:
            logic = f"{pad}$IOL"
            into = wire(design, (logic, "PADDI"))
            delayed = wire(design, (logic, "DI"))
            data.append((buffer[0] + into[0] + delayed[0], buffer[1] + into[1] + delayed[1]))
            taps.add(info["taps"])
    if not clocks or not data:
        raise CheckError("no RGMII receive pins found")
    rows.append(("RXC pin to IDDR clock", span(clocks)))
    rows.append(("RXD, RX_CTL pin to IDDR input", span(data)))
    rows.append(("receive delay taps at start", (min(taps), max(taps))))

    # Transmit clock to TXD, TX_CTL and forwarded TXC pins
    ports = {}
    for pad, info in sorted(pads.items()):
        base = pad.replace("$tr_io", "")
        match = re.fullmatch(r"(net|host)_(txd|tx_ctl|txc)\[(\d+)\]", base)
        if not match:
            continue
        arrival = arrivals.pin((pad, "IOLDO"))
        if len(arrival) != 1:
            raise CheckError(f"{base} is not driven by one clocked ODDR")
        (_, _), (early, late, _, _) = arrival.popitem()
        out = pad_figure(cells, info["type"], "PADDO", "PAD")
        port = int(match.group(3)) // 4 if match.group(2) == "txd" else int(match.group(3))
        kind = "clock" if match.group(2) == "txc" else "data"
        ports.setdefault((match.group(1), port), {}).setdefault(kind, []).append(
            (early + out[0], late + out[1]))
    skews = []
    for key, kinds in sorted(ports.items()):
        if "clock" not in kinds or "data" not in kinds:
            raise CheckError(f"transmit port {key[0]} {key[1]} lacks TXC or data pins")
        clock, data_span = span(kinds["clock"]), span(kinds["data"])
        skews.append((data_span[0] - clock[1], data_span[1] - clock[0]))
    rows.append(("tx_clk to TXD, TX_CTL pins", span([span(k["data"]) for k in ports.values()])))
    rows.append(("tx_clk to TXC pin", span([span(k["clock"]) for k in ports.values()])))
    rows.append(("TXD, TX_CTL minus TXC at the pins", span(skews)))

    qspi_rows, failures = qspi_figures(design, cells, pads, derate)
    rows.extend(qspi_rows)
    return rows, failures


def input_register(design, cells, pad):
    """The input register in a pad's I/O cell: its instance, the routed
    delay from the pad's input to it and its database setup and hold. The
    SDF gives an IREG no timing check and no path inside the cell, so the
    wire into PADDI, and into DI where it is routed, is the whole delay."""
    logic = f"{pad}$IOL"
    if design.iologic.get(logic, {}).get("input") != "IREG":
        return None
    into = wire(design, (logic, "PADDI"))
    if (logic, "DI") in design.driver:
        delayed = wire(design, (logic, "DI"))
        into = (into[0] + delayed[0], into[1] + delayed[1])
    key = "IOLOGIC:MODE=IREG"
    setup, hold = database_setup(cells, key, "DI"), database_hold(cells, key, "DI")
    if setup is None or hold is None:
        raise CheckError(f"timing database has no {key} DI setup and hold")
    return logic, into, setup, hold


def launch_edges(design, pads, start, edge):
    instance, _, pin = start.rpartition("/")
    if design.cell_type.get(instance) in IOLOGIC_TYPES:
        return iologic_edges(pads, instance, pin)
    return [edge]


def qspi_figures(design, cells, pads, derate):
    """Read, write and chip-select figures of the QSPI pins, and their
    margins in the budget. Returns the rows and the failures."""
    arrivals = Arrivals(design)
    rows, failures = [], []
    sck = pads_of(pads, r"qspi_sck")
    if len(sck) != 1:
        raise CheckError("no qspi_sck pad")
    buffers = [key for key in design.loads.get((sck[0], "O"), [])
               if design.cell_type.get(key[0]) == "DCCA"]
    if len(buffers) != 1:
        raise CheckError(f"{sck[0]} drives no single global buffer")
    sck_in = pad_figure(cells, pads[sck[0]]["type"], "PAD", "PADDI")
    sck_wire = wire(design, buffers[0])
    names = pads_of(pads, r"qspi_io\[\d+\]")
    if not names:
        raise CheckError("no qspi_io pad")

    # Read data and enable, sck pin to io pins
    delays = {"data": [], "enable": []}
    worst = {}
    for pad in names:
        for kind, pins, buffer_pin in (("data", ("IOLDO", "I"), "PADDO"),
                                       ("enable", ("IOLTO", "T"), "PADDT")):
            pin = next((name for name in pins if (pad, name) in design.driver), None)
            if pin is None:
                raise CheckError(f"{pad} has no {kind} driver")
            arrival = {tag: value for tag, value in arrivals.pin((pad, pin)).items()
                       if tag[0] == "qspi_sck"}
            if not arrival:
                raise CheckError(f"{pad}/{pin} is not launched by qspi_sck")
            out = pad_figure(cells, pads[pad]["type"], buffer_pin, "PAD")
            for (_, edge), (early, late, early_start, late_start) in arrival.items():
                for start in sorted({early_start, late_start}):
                    if launch_edges(design, pads, start, edge) != ["negedge"]:
                        failures.append(f"{pad} {kind} is launched on the rising sck edge by {start}")
                figure = (sck_in[0] + sck_wire[0] + early + out[0],
                          sck_in[1] + sck_wire[1] + late + out[1])
                delays[kind].append(figure)
                if kind not in worst or figure[1] > worst[kind][0]:
                    worst[kind] = (figure[1], f"{late_start} -> {pad}")
    data, enable = span(delays["data"]), span(delays["enable"])
    rows.append(("qspi_sck to qspi_io pins, data", data))
    rows.append(("qspi_sck to qspi_io pins, enable", enable))
    rows.append((f"  worst data path {worst['data'][1]}", None))
    rows.append((f"  worst enable path {worst['enable'][1]}", None))

    # The controller samples on the next rising edge or half a cycle late,
    # on the falling edge that launches the next nibble.
    latest = max(data[1], enable[1])
    next_rising = QSPI_SHORT_PHASE - 2 * TRACE - CONTROLLER_SETUP - latest
    half_late = QSPI_PERIOD - 2 * TRACE - CONTROLLER_SETUP - latest
    late_hold = data[0] - CONTROLLER_HOLD
    rows.append(("read setup margin, next rising edge", (next_rising,) * 2))
    rows.append(("read setup margin, half a cycle late", (half_late,) * 2))
    rows.append(("read hold margin, half a cycle late", (late_hold,) * 2))
    if next_rising >= 0:
        rows.append(("  read data sampled on the next rising edge", None))
    elif half_late >= 0 and late_hold >= 0:
        rows.append(("  read data sampled half a cycle late", None))
    else:
        failures.append("read data meets neither sample point")

    # Write data at the input registers in the I/O cells. The last nibble
    # of a word is loaded from the input register on the falling edge that
    # may come with the rise of cs_n, so the register must not take the
    # cell's clear when cs_n drives it.
    cs_n = pads_of(pads, r"qspi_cs_n")
    cleared = set(forward_arrivals(design, (cs_n[0], "O"))) if len(cs_n) == 1 else set()
    setups, holds, taps = [], [], set()
    for pad in names:
        register = input_register(design, cells, pad)
        if register is None:
            failures.append(f"{pad} is not captured by an input register in its I/O cell")
            continue
        logic, (early, late), setup, hold = register
        if (logic, "LSR") in cleared and pads[pad]["iologic"].get("LSRIMUX", "0") != "0":
            failures.append(f"{pad} input register is cleared by qspi_cs_n")
        if iologic_edges(pads, logic, "DI") != ["posedge"]:
            failures.append(f"{pad} is captured on the falling sck edge in its I/O cell")
        clock = design.clock_of.get((logic, "CLK"))
        if clock is None or clock[0] != "qspi_sck":
            raise CheckError(f"{logic} is not clocked by qspi_sck")
        buffer = pad_figure(cells, pads[pad]["type"], "PAD", "PADDI")
        clock_early = sck_in[0] + sck_wire[0] + clock[1]
        clock_late = sck_in[1] + sck_wire[1] + clock[2]
        setups.append((buffer[1] + late + setup - clock_early, pad))
        holds.append((clock_late - derate * (buffer[0] + early) + hold, pad))
        taps.add(pads[pad]["taps"])
    if setups:
        setup_pins, hold_pins = max(setups)[0], max(holds)[0]
        # sck and io both run from the controller, so their traces cancel
        setup_margin = QSPI_SHORT_PHASE - CONTROLLER_DELAY[1] - setup_pins
        hold_margin = QSPI_SHORT_PHASE + CONTROLLER_DELAY[0] - hold_pins
        rows.append(("qspi_io setup at the I/O cell registers", (setup_pins,) * 2))
        rows.append(("qspi_io hold at the I/O cell registers", (hold_pins,) * 2))
        rows.append((f"  worst setup pad {max(setups)[1]}, worst hold pad {max(holds)[1]}", None))
        rows.append(("qspi_io DELAY taps", (min(taps), max(taps))))
        rows.append(("write setup margin", (setup_margin,) * 2))
        rows.append(("write hold margin", (hold_margin,) * 2))
        if taps != {0}:
            failures.append("qspi_io input delay taps are set, and the figures leave them out")
        if setup_margin < 0:
            failures.append(f"write setup margin {setup_margin:.0f} ps")
        if hold_margin < 0:
            failures.append(f"write hold margin {hold_margin:.0f} ps")

    # Every input endpoint, and cs_n high after the last falling edge
    inputs = qspi_inputs(design, cells, pads, sck_in, sck_wire, derate)
    rows.extend(inputs)
    recovery = [figure for name, figure in inputs if name == "qspi_cs_n hold after sck falling"]
    if not recovery:
        raise CheckError("qspi_cs_n reaches no register on the falling sck edge")
    recovery_margin = CS_AFTER_FALL - recovery[0][1]
    rows.append(("cs_n recovery margin after the last fall", (recovery_margin,) * 2))
    if recovery_margin < 0:
        failures.append(f"cs_n recovery margin {recovery_margin:.0f} ps")
    return rows, failures


def input_setup(design, cells, instance, pin, clock_pin, edge):
    """Setup time of a timing check: the SDF's, raised to the database's."""
    figure = design.setups.get((instance, pin), {}).get((clock_pin, edge), 0.0)
    cell_type = design.cell_type.get(instance)
    if cell_type == "TRELLIS_FF":
        names = SLICE_PINS.get(pin, ())
        database = [database_setup(cells, "SLOGICB", name) for name in names]
    elif cell_type == "DP16KD":
        database = [database_setup(cells, key, pin) for key in cells if key.startswith("DP16KD:")]
    elif cell_type in IOLOGIC_TYPES:
        modes = design.iologic.get(instance, {})
        side = SIDE_OF_PIN.get(pin)
        names = [modes.get(side)] if side else list(modes.values())
        database = [database_setup(cells, f"IOLOGIC:MODE={mode}", pin) if mode else None
                    for mode in names]
        if not database or None in database:
            raise CheckError(f"no database setup figure for {instance}/{pin}")
        # nextpnr's figure for an I/O register is a placeholder
        return max(database)
    else:
        database = []
    database = [value for value in database if value is not None]
    if not database:
        raise CheckError(f"no database setup figure for {instance}/{pin}")
    return max([figure] + database)


def forward_arrivals(design, start):
    """Earliest and latest arrival, in ps from the pad input pin, at every
    timing-check pin reached from it through routing and logic."""
    through = {}
    for (instance, to_pin), paths in design.iopaths.items():
        for from_pin, low, high in paths:
            if from_pin not in CLOCK_PINS:
                through.setdefault((instance, from_pin), []).append((to_pin, low, high))
    reached = {}
    best = {}
    pending = [(start, 0.0, 0.0)]
    visits = 0
    while pending:
        key, early, late = pending.pop()
        old = best.get(key)
        if old is not None and early >= old[0] and late <= old[1]:
            continue
        best[key] = (early, late) if old is None else (min(old[0], early), max(old[1], late))
        visits += 1
        if visits > 10000000:
            raise CheckError(f"no end to the paths from {start[0]}/{start[1]}")
        for sink in design.loads.get(key, []):
            _, low, high = design.driver[sink]
            early_sink, late_sink = early + low, late + high
            if sink in design.checks:
                old = reached.get(sink)
                if old is None or early_sink < old[0] or late_sink > old[1]:
                    reached[sink] = (early_sink if old is None else min(old[0], early_sink),
                                     late_sink if old is None else max(old[1], late_sink))
                continue
            if design.cell_type.get(sink[0]) == "DCCA":
                continue
            for to_pin, low_cell, high_cell in through.get(sink, []):
                pending.append(((sink[0], to_pin), early_sink + low_cell, late_sink + high_cell))
    return reached


def qspi_inputs(design, cells, pads, sck_in, sck_wire, derate):
    """Setup and hold of qspi_io and qspi_cs_n at the pins against the
    qspi_sck pin: the latest data path less the earliest clock path plus the
    setup time, and the latest clock path less the derated earliest data
    path plus the hold time, per capturing edge."""
    rows = []
    for group, pattern in (("qspi_io", r"qspi_io\[\d+\]"), ("qspi_cs_n", r"qspi_cs_n")):
        setups, holds = {}, {}
        names = pads_of(pads, pattern)
        if not names:
            raise CheckError(f"no {group} pad")
        for pad in names:
            buffer = pad_figure(cells, pads[pad]["type"], "PAD", "PADDI")
            reached = forward_arrivals(design, (pad, "O"))
            captured = 0
            register = input_register(design, cells, pad)
            if register is not None:
                logic, (early, late), setup, hold = register
                clock = design.clock_of.get((logic, "CLK"))
                if clock is not None and clock[0] == "qspi_sck":
                    captured += 1
                    setup_figure = buffer[1] + late + setup - (sck_in[0] + sck_wire[0] + clock[1])
                    hold_figure = sck_in[1] + sck_wire[1] + clock[2] - derate * (buffer[0] + early) + hold
                    for edge in iologic_edges(pads, logic, "DI"):
                        setups.setdefault(edge, []).append((setup_figure, f"{pad} -> {logic}/DI"))
                        holds.setdefault(edge, []).append((hold_figure, f"{pad} -> {logic}/DI"))
            for (instance, pin), (early, late) in reached.items():
                if (instance, pin) in design.placeholders:
                    raise CheckError(f"no database hold figure for {instance}/{pin}")
                routed = design.cell_type.get(instance) in IOLOGIC_TYPES
                for clock_pin, sdf_edge, hold in design.checks[(instance, pin)]:
                    clock = design.clock_of.get((instance, clock_pin))
                    if clock is None or clock[0] != "qspi_sck":
                        continue
                    captured += 1
                    clock_early = sck_in[0] + sck_wire[0] + clock[1]
                    clock_late = sck_in[1] + sck_wire[1] + clock[2]
                    setup = input_setup(design, cells, instance, pin, clock_pin, sdf_edge)
                    setup_figure = buffer[1] + late + setup - clock_early
                    hold_figure = clock_late - derate * (buffer[0] + early) + hold
                    edges = iologic_edges(pads, instance, pin) if routed else [sdf_edge]
                    for edge in edges:
                        setups.setdefault(edge, []).append((setup_figure, f"{pad} -> {instance}/{pin}"))
                        holds.setdefault(edge, []).append((hold_figure, f"{pad} -> {instance}/{pin}"))
            if not captured:
                raise CheckError(f"{pad} reaches no register clocked by qspi_sck")
        for edge in sorted(setups):
            word = "rising" if edge == "posedge" else "falling"
            rows.append((f"{group} setup to sck {word}", (max(setups[edge])[0],) * 2))
            rows.append((f"{group} hold after sck {word}", (max(holds[edge])[0],) * 2))
            rows.append((f"  worst setup path {max(setups[edge])[1]}", None))
            rows.append((f"  worst hold path {max(holds[edge])[1]}", None))
    return rows


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="hold slack from a routed SDF")
    parser.add_argument("sdf")
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--derate", type=float, default=DERATE)
    parser.add_argument("--skew", type=float, default=SKEW)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--report")
    parser.add_argument("--io", metavar="ROUTED_JSON",
                        help="print the I/O figures of the routed design instead")
    args = parser.parse_args()

    lines = []
    if args.io:
        try:
            design = read_sdf(args.sdf)
            cells = read_database(args.database)
            pads = read_pads(args.io)
            apply_database(design, cells, routed_iologic(pads))
            rows, failures = io_figures(design, cells, pads, args.derate)
        except (CheckError, OSError) as error:
            print(f"hold_check: FAIL: {error}", file=sys.stderr)
            return 1
        lines.append(f"I/O figures of {args.sdf}, ps, min and max")
        for name, figure in rows:
            if figure is None:
                lines.append(name)
                continue
            low, high = figure
            lines.append(f"{name:<40} {low:>7.0f} {high:>7.0f}")
        lines.append("")
        for failure in failures:
            lines.append(f"FAIL: {failure}")
        if not failures:
            lines.append("PASS: the QSPI budget closes")
        text = "\n".join(lines) + "\n"
        if args.report:
            Path(args.report).write_text(text)
        sys.stdout.write(text)
        return 1 if failures else 0

    try:
        design = read_sdf(args.sdf)
        notes = apply_database(design, read_database(args.database))
        rows, crossings, unclocked = hold_paths(design, args.derate, args.skew)
    except (CheckError, OSError) as error:
        print(f"hold_check: FAIL: {error}", file=sys.stderr)
        return 1
    if not rows:
        print("hold_check: FAIL: no register-to-register path found", file=sys.stderr)
        return 1
    if unclocked:
        print(f"hold_check: FAIL: {unclocked} timing checks on a pin without a "
              f"global clock", file=sys.stderr)
        return 1

    lines.append(f"hold check of {args.sdf}")
    lines.append(f"minimum delays: {args.derate:.2f} x the SDF minimum; "
                 f"clock skew bound {args.skew:.0f} ps on top of the SDF clock delays")
    for note in notes:
        lines.append(f"database: {note}")
    lines.append(f"endpoints checked {len(rows)} (the earliest path into each), cross-clock "
                 f"paths left to the crossing report {crossings}")
    kinds = {}
    for row in rows:
        key = (design.cell_type[row[2].rpartition("/")[0]], design.cell_type[row[3].rpartition("/")[0]])
        kinds[key] = kinds.get(key, 0) + 1
    for (launch, capture), count in sorted(kinds.items()):
        lines.append(f"  {launch:<13} to {capture:<13} {count:>7}")
    lines.append("")
    lines.append(f"{'clock':<26} {'endpoints':>9} {'worst slack ps':>15} {'skew tolerated ps':>18}")
    by_clock = {}
    for row in rows:
        by_clock.setdefault(row[1], []).append(row)
    for clock in sorted(by_clock):
        worst = min(by_clock[clock])
        lines.append(f"{clock:<26} {len(by_clock[clock]):>9} {worst[0]:>15.0f} "
                     f"{worst[0] + args.skew:>18.0f}")
    lines.append("")
    for clock in sorted(by_clock):
        lines.append(f"worst paths of {clock}")
        lines.append(f"  {'slack':>7} {'path':>6} {'hold':>5}  from -> to")
        for slack, _, start, end, early, hold in sorted(by_clock[clock])[:args.worst]:
            lines.append(f"  {slack:>7.0f} {early:>6.0f} {hold:>5.0f}  {start} -> {end}")
    negative = [row for row in rows if row[0] < 0]
    lines.append("")
    if negative:
        lines.append(f"FAIL: {len(negative)} paths with negative hold slack, "
                     f"worst {min(negative)[0]:.0f} ps")
    else:
        lines.append(f"PASS: worst hold slack {min(rows)[0]:.0f} ps")
    text = "\n".join(lines) + "\n"
    if args.report:
        Path(args.report).write_text(text)
    sys.stdout.write(text)
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())

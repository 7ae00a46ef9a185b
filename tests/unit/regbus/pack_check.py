#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pack_check.py : QSPI pin registers placed in their I/O cells
# ----------------------------------------------------------------------------
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import hold_check  # noqa: E402

REGISTERS = ("u_input", "u_output", "u_tristate")

# I/O logic settings that place each register as intended
EXPECTED = {
    "MODE":           "IREG_OREG",
    "CLKIMUX":        "CLK",
    "CLKOMUX":        "INV",
    "LSRIMUX":        "0",
    "LSROMUX":        "LSRMUX",
    "FF.INREGMODE":   "FF",
    "OUTREG.REGSET":  "RESET",
    "TSREG.REGSET":   "SET",
}
PAD_EXPECTED = {"DATAMUX_OREG": "IOLDO", "TRIMUX_TSREG": "IOLTO"}


def main():
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("sdf")
    parser.add_argument("--database", default=str(hold_check.DATABASE))
    args = parser.parse_args()

    failures = []
    try:
        cells = json.loads(Path(args.routed).read_text())["modules"]["top"]["cells"]
        pads = hold_check.read_pads(args.routed)
    except (OSError, ValueError, KeyError, hold_check.CheckError) as error:
        print(f"pack_check: FAIL: {error}")
        return 1

    # Placement of every register
    names = hold_check.pads_of(pads, r"qspi_io\[\d+\]")
    if len(names) != 4:
        failures.append(f"{len(names)} qspi_io pads found, 4 expected")
    print(f"{'pin':<12} {'pad':<14} {'I/O logic':<20} registers")
    for pad in names:
        logic = cells.get(f"{pad}$IOL")
        site = cells[pad]["attributes"].get("NEXTPNR_BEL", "?")
        if logic is None:
            failures.append(f"{pads[pad]['port']} has no I/O logic cell")
            print(f"{pads[pad]['port']:<12} {site:<14} {'none':<20} none")
            continue
        logic_site = logic["attributes"].get("NEXTPNR_BEL", "?")
        parameters = {key: str(value).strip() for key, value in logic["parameters"].items()}
        for key, value in EXPECTED.items():
            if parameters.get(key) != value:
                failures.append(f"{pads[pad]['port']} I/O logic {key} is {parameters.get(key)}, "
                                f"expected {value}")
        pad_parameters = {key: str(value).strip() for key, value in cells[pad]["parameters"].items()}
        for key, value in PAD_EXPECTED.items():
            if pad_parameters.get(key) != value:
                failures.append(f"{pads[pad]['port']} pad {key} is {pad_parameters.get(key)}, "
                                f"expected {value}")
        prefix = pad.rpartition(".")[0]
        stray = [f"{prefix}.{name}" for name in REGISTERS if f"{prefix}.{name}" in cells]
        for name in stray:
            failures.append(f"{name} is placed in the fabric at "
                            f"{cells[name]['attributes'].get('NEXTPNR_BEL', '?')}")
        placed = "input, output, enable" if not stray else "not all"
        print(f"{pads[pad]['port']:<12} {site:<14} {logic_site:<20} {placed}")

    # Pin figures of the routed SDF
    rows = []
    try:
        design = hold_check.read_sdf(args.sdf)
        database = hold_check.read_database(args.database)
        hold_check.apply_database(design, database, hold_check.routed_iologic(pads))
        rows, budget_failures = hold_check.qspi_figures(design, database, pads, hold_check.DERATE)
        failures.extend(budget_failures)
    except (hold_check.CheckError, OSError) as error:
        failures.append(f"no QSPI figures: {error}")
    print()
    print(f"QSPI figures of {args.sdf}, ps, min and max")
    for name, figure in rows:
        if figure is None:
            print(name)
        else:
            print(f"{name:<44} {figure[0]:>7.0f} {figure[1]:>7.0f}")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

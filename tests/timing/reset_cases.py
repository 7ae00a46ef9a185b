#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_cases.py : write reset and delay crossing cases
# ----------------------------------------------------------------------------
# usage: reset_cases.py OUTDIR
# Writes a crossing table, a routed design and one SDF per case. The design
# holds the three launches that the global reset and receive delay rows
# admit. Each bad case adds one path to it, or lengthens one.
import json
import os
import sys

SPEC = """Crossing table for the reset and delay self-tests
=================================================

8 Clock Crossings
=================

The crossings of the reset test design are given in the following table.

==========================  =================  =====================  ==========================================  ============
Crossing                    From               To                     Kind                                        Bound
==========================  =================  =====================  ==========================================  ============
global reset                osc_clk            every domain           asynchronous assert, synchronous release    n/a
receive delay control (x1)  core_clk           rx_clk[n]              level, held 40 ns around each MOVE edge     40 ns
==========================  =================  =====================  ==========================================  ============

9 Budgets
=========
"""

CLOCKS = {"osc": "$gbuf$osc_clk$TRELLIS_IO_IN", "core": "$gbuf$core_clk",
          "tx": "$gbuf$tx_clk", "qspi": "$gbuf$qspi_sck$TRELLIS_IO_IN",
          "rx": "$gbuf$net_rxc[0]$TRELLIS_IO_IN"}

# ============================================================================
# Cells
# ============================================================================
#   name: (type, clock, source file, SRMODE, checked pins)
CELLS = {
    "u_clock_reset.global_reset_TRELLIS_FF_Q":
        ("TRELLIS_FF", "osc", "rtl/clock/clock_reset.sv", "ASYNC", ("M", "LSR")),
    "u_clock_reset.core_rst_TRELLIS_FF_Q":
        ("TRELLIS_FF", "core", "rtl/clock/clock_reset.sv", "ASYNC", ("M", "LSR")),
    "u_clock_reset.u_tx_reset.stages_TRELLIS_FF_Q":
        ("TRELLIS_FF", "tx", "rtl/common/reset_sync.sv", "ASYNC", ("M", "LSR")),
    "g_port[0].u_port.phy_rst_n_TRELLIS_FF_Q":
        ("TRELLIS_FF", "osc", "rtl/mac/rgmii_port.sv", "ASYNC", ("DI", "LSR")),
    "g_port[0].u_port.u_tx_reset_local.stages_TRELLIS_FF_Q":
        ("TRELLIS_FF", "tx", "rtl/common/reset_sync.sv", "ASYNC", ("M", "LSR")),
    "g_port[0].u_port.u_tx_mac.state_TRELLIS_FF_Q":
        ("TRELLIS_FF", "tx", "rtl/mac/tx_mac.sv", "ASYNC", ("DI", "LSR")),
    "u_core.u_stats.sweep_TRELLIS_FF_Q":
        ("TRELLIS_FF", "core", "rtl/stats/stats.sv", "ASYNC", ("DI", "LSR")),
    "u_qspi.select_idle_TRELLIS_FF_CE":
        ("TRELLIS_FF", "core", "rtl/regbus/qspi_slave.sv", "ASYNC", ("CE", "LSR")),
    "u_qspi.request_toggle_TRELLIS_FF_Q":
        ("TRELLIS_FF", "qspi", "rtl/regbus/qspi_slave.sv", "ASYNC", ("DI", "LSR")),
    "u_qspi.read_pending_TRELLIS_FF_Q":
        ("TRELLIS_FF", "core", "rtl/regbus/qspi_slave.sv", "ASYNC", ("DI", "LSR")),
    "u_qspi.g_io[0].u_cell.u_pad$IOL":
        ("SIOLOGIC", "qspi", None, "ASYNC", ("TXDATA0", "TSDATA0", "LSR")),
    "g_port[0].u_port.delay_move_TRELLIS_FF_Q":
        ("TRELLIS_FF", "core", "rtl/mac/rgmii_port.sv", "LSR_OVER_CE", ("DI",)),
    "g_port[0].u_port.delay_taps_TRELLIS_FF_Q":
        ("TRELLIS_FF", "core", "rtl/mac/rgmii_port.sv", "LSR_OVER_CE", ("DI", "CE")),
    "net_rxd[0]$tr_io$IOL":
        ("IOLOGIC", "rx", None, None, ("DI", "LSR", "DIRECTION", "MOVE", "LOADN")),
    "net_txd[0]$tr_io$IOL":
        ("IOLOGIC", "tx", None, None, ("TXDATA0", "TXDATA1", "MOVE")),
    "g_port[0].u_port.u_rx_mac.sample_TRELLIS_FF_Q":
        ("TRELLIS_FF", "rx", "rtl/mac/rx_mac.sv", "LSR_OVER_CE", ("M",)),
}

CLEAR = "u_qspi.g_io[0].u_cell.clear_LUT4_Z"
OUTPUTS = {"SIOLOGIC": "INFF", "IOLOGIC": "RXDATA0"}

# The osc_clk register into the tx_clk reset synchronizer, the blanking
# flag through the cs_n clear gate into a QSPI I/O cell, and a DELAYF move.
# Synthesis names the blanking flag's register after its enable, so it is
# select_idle_TRELLIS_FF_CE here as in the routed design.
#   (source cell, pin, sink cell, pin, max ps)
BASE = [
    ("u_clock_reset.global_reset_TRELLIS_FF_Q", "Q",
     "u_clock_reset.u_tx_reset.stages_TRELLIS_FF_Q", "LSR", 5940),
    ("u_qspi.select_idle_TRELLIS_FF_CE", "Q", CLEAR, "C", 656),
    ("qspi_cs_n$tr_io", "O", CLEAR, "D", 1049),
    (CLEAR, "F", "u_qspi.g_io[0].u_cell.u_pad$IOL", "LSR", 596),
    ("g_port[0].u_port.delay_move_TRELLIS_FF_Q", "Q", "net_rxd[0]$tr_io$IOL", "MOVE", 7550),
]

# Each bad case and the path it adds
BAD = {
    # the global reset clears a core_clk register without a reset synchronizer
    "reset_no_sync": [("u_clock_reset.global_reset_TRELLIS_FF_Q", "Q",
                       "u_core.u_stats.sweep_TRELLIS_FF_Q", "LSR", 4810)],
    # an osc_clk register that the row does not name
    "reset_other_register": [("g_port[0].u_port.phy_rst_n_TRELLIS_FF_Q", "Q",
                              "g_port[0].u_port.u_tx_reset_local.stages_TRELLIS_FF_Q", "LSR", 3250)],
    # the combined core reset, launched by core_clk, into the tx_clk domain
    "reset_core_launch": [("u_clock_reset.core_rst_TRELLIS_FF_Q", "Q",
                           "g_port[0].u_port.u_tx_reset_local.stages_TRELLIS_FF_Q", "LSR", 2700)],
    # the blanking flag clears a tx_clk register
    "blanking_wrong_domain": [("u_qspi.select_idle_TRELLIS_FF_CE", "Q",
                               "g_port[0].u_port.u_tx_mac.state_TRELLIS_FF_Q", "LSR", 5200)],
    # an sck register of the register bus clears a core_clk register
    "blanking_sck_launch": [("u_qspi.request_toggle_TRELLIS_FF_Q", "Q",
                             "u_qspi.read_pending_TRELLIS_FF_Q", "LSR", 1200)],
    # a delay control into the DELAYF of a tx_clk I/O cell
    "delay_wrong_domain": [("g_port[0].u_port.delay_move_TRELLIS_FF_Q", "Q",
                            "net_txd[0]$tr_io$IOL", "MOVE", 6100)],
    # a core_clk register of the port into a receive register, not a DELAYF
    "delay_fabric": [("g_port[0].u_port.delay_taps_TRELLIS_FF_Q", "Q",
                      "g_port[0].u_port.u_rx_mac.sample_TRELLIS_FF_Q", "M", 2300)],
}


def escape(name):
    for char in "[]$":
        name = name.replace(char, "\\" + char)
    return name


def triple(high):
    low = int(high * 0.8)
    return f"({low}:{(low + high) // 2}:{high})"


# ============================================================================
# Writers
# ============================================================================
def write_sdf(path, wires):
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
             '  (PROGRAM "nextpnr")', '  (DIVIDER /)', '  (TIMESCALE 1ps)', '  (CELL',
             '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    for name, (_, clock, _, _, _) in CELLS.items():
        lines.append(f"        (INTERCONNECT {escape(CLOCKS[clock])}/CLKO {escape(name)}/CLK "
                     "(0:0:0) (0:0:0))")
    for source, source_pin, sink, sink_pin, delay in wires:
        lines.append(f"        (INTERCONNECT {escape(source)}/{source_pin} {escape(sink)}/{sink_pin} "
                     f"{triple(delay)} {triple(delay)})")
    lines += ['      )', '    )', '    )']

    for name, (kind, _, _, _, pins) in CELLS.items():
        output = OUTPUTS.get(kind, "Q")
        figure = "(500:500:500)" if kind in OUTPUTS else "(379:419:460)"
        setup = "(100:100:100)" if kind in OUTPUTS else "(0:0:0)"
        hold = "(0:0:0)" if kind in OUTPUTS else "(215:241:268)"
        lines += ['  (CELL', f'    (CELLTYPE "{kind}")', f'    (INSTANCE {escape(name)})',
                  '    (DELAY', '      (ABSOLUTE',
                  f'        (IOPATH CLK {output} {figure} {figure})', '      )', '    )',
                  '    (TIMINGCHECK']
        for pin in pins:
            for edge in ("posedge", "negedge"):
                lines.append(f"      (SETUPHOLD ({edge} {pin}) (posedge CLK) {setup} {hold})")
        lines += ['    )', '    )']

    lines += ['  (CELL', '    (CELLTYPE "TRELLIS_COMB")', f'    (INSTANCE {escape(CLEAR)})',
              '    (DELAY', '      (ABSOLUTE',
              '        (IOPATH C F (176:192:208) (176:192:208))',
              '        (IOPATH D F (176:192:208) (176:192:208))', '      )', '    )', '    )']

    for clock in sorted(set(CLOCKS.values())):
        lines += ['  (CELL', '    (CELLTYPE "DCCA")', f'    (INSTANCE {escape(clock)})',
                  '    (DELAY', '      (ABSOLUTE', '        (IOPATH CLKI CLKO (0:0:0) (0:0:0))',
                  '      )', '    )', '    )']
    lines.append(')')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_routed(path):
    cells = {}
    nets = {}
    for bit, (name, (kind, _, source, mode, _)) in enumerate(CELLS.items(), 10):
        cell = {"type": kind, "attributes": {}, "parameters": {}, "connections": {}}
        if source:
            cell["attributes"]["src"] = f"{source}:13.3"
        if mode:
            cell["parameters"]["SRMODE"] = mode
        if kind == "TRELLIS_FF":
            cell["connections"]["Q"] = [bit]
            net = name.rsplit("_TRELLIS_FF", 1)[0]
            attributes = {"async_reg": "true", "keep": "1"} if ".stages" in net else {}
            nets[net] = {"attributes": attributes, "bits": [bit]}
        cells[name] = cell
    with open(path, "w") as handle:
        json.dump({"modules": {"top": {"cells": cells, "netnames": nets}}}, handle, indent=1)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "crossings.rst"), "w") as handle:
        handle.write(SPEC)
    write_routed(os.path.join(out, "resets.json"))
    write_sdf(os.path.join(out, "resets.sdf"), BASE)
    for name, wires in BAD.items():
        write_sdf(os.path.join(out, name + ".sdf"), BASE + wires)

    # the delay control held past its bound
    longer = [wire[:4] + (40900,) if wire[3] == "MOVE" else wire for wire in BASE]
    write_sdf(os.path.join(out, "delay_over_bound.sdf"), longer)


if __name__ == "__main__":
    main()

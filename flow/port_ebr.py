# ----------------------------------------------------------------------------
# port_ebr.py : port FIFO block RAMs and receive resets held by their ports
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 as its --pre-place hook.
#
# The four EBR of each port's receive and transmit FIFOs are held to the EBR
# rows next to the port's pins, in the 39 columns of the port's side. With
# the EBR at 89%, the static placer otherwise sets some FIFOs across the
# die, and the port's FIFO logic follows them (run record Full-Size Run
# 1.3-E on 68f2894). With 19 columns the router had 4% to 26% more arcs
# left after about 3,100 s on four of four seeds than with 39 (run record
# "Routing Time of the Release 1.6 Netlist").
#
# The flip-flops of each port's receive reset synchronizers are held within
# 9 rows of the port's receive pins and 23 columns of its edge. Their
# asynchronous reset comes from the core side, so the placer otherwise
# draws them away from the receive logic that they reset; on seed 2 of run
# 1.6-C the frame start check's reset register of host port 0 lay 49
# columns and 47 rows from that logic and host_rxc[0] missed on that path.
import re

# name        x0   y0   x1   y1   ports (g_port index)
REGIONS = [
    ("ebr_net1",    2,  22,  40,  22, "1"),
    ("ebr_net02",   2,  46,  40,  46, "02"),
    ("ebr_net3",    2,  70,  40,  82, "3"),
    ("ebr_host1",  86,  22, 124,  22, "5"),
    ("ebr_host02", 86,  46, 124,  46, "46"),
    ("ebr_host3",  86,  70, 124,  82, "7"),
]

# receive pin rows of network port n and host port n (g_port n and n + 4)
RX_PIN_ROWS = [(38, 44), (17, 20), (47, 53), (71, 74)]
RESET_ROWS = 9
RESET_COLUMNS = (2, 24, 102, 124)
RESET_SYNCS = ("rx_global_reset", "rx_start_reset", "rx_mac_reset", "rx_write_reset")


def reset_region(port):
    low, high = RX_PIN_ROWS[port % 4]
    x0, x1 = RESET_COLUMNS[0:2] if port < 4 else RESET_COLUMNS[2:4]
    return ("reset%d" % port, x0, low - RESET_ROWS, x1, high + RESET_ROWS)


def apply(ctx):
    for name, x0, y0, x1, y1, _ in REGIONS:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
    for port in range(8):
        ctx.createRectangularRegion(*reset_region(port))

    count = 0
    resets = {}
    for name, cell in ctx.cells:
        if cell.type == "DP16KD":
            match = re.match(r"g_port\[(\d)\]\.u_port\.u_(rx|tx)_fifo\.", name)
            if not match:
                continue
            region = next(r for r in REGIONS if match.group(1) in r[5])
            ctx.constrainCellToRegion(name, region[0])
            count += 1
        elif cell.type == "TRELLIS_FF":
            match = re.match(r"g_port\[(\d)\]\.u_port\.u_(\w+)\.stages", name)
            if not match or match.group(2) not in RESET_SYNCS:
                continue
            port = int(match.group(1))
            ctx.constrainCellToRegion(name, "reset%d" % port)
            key = (port, match.group(2))
            resets[key] = resets.get(key, 0) + 1

    if count != 32:
        raise RuntimeError("port_ebr: %d port FIFO EBR found, 32 expected" % count)
    missing = [(p, s) for p in range(8) for s in RESET_SYNCS if (p, s) not in resets]
    if missing:
        raise RuntimeError("port_ebr: no flip-flops found for %s" % missing)
    print("port_ebr: 32 port FIFO EBR and %d receive reset flip-flops constrained"
          % sum(resets.values()))


if "ctx" in globals():
    apply(ctx)  # noqa: F821

# ----------------------------------------------------------------------------
# port_ebr.py : port FIFO block RAMs held on their ports' side
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 as its --pre-place hook. Only the four EBR of each
# port's receive and transmit FIFOs are constrained, to the EBR rows next to
# the port's pins and the 39 columns of the port's side. With the EBR at
# 89%, the static placer otherwise sets some FIFOs across the die, and the
# port's FIFO logic follows them (run record Full-Size Run 1.3-E on
# 68f2894). With 19 columns the router had 4% to 26% more arcs left after
# about 3,100 s on four of four seeds than with 39 (run record "Routing
# Time of the Release 1.6 Netlist"). Regions that also held the receive
# reset synchronizers' flip-flops by their pins stopped the static placer's
# strict legalisation for over 18 minutes on four of four seeds (run record
# "Full-Size Run 1.6-D on 552c212"), so those flip-flops are left free.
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


def apply(ctx):
    for name, x0, y0, x1, y1, _ in REGIONS:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)

    count = 0
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        match = re.match(r"g_port\[(\d)\]\.u_port\.u_(rx|tx)_fifo\.", name)
        if not match:
            continue
        region = next(r for r in REGIONS if match.group(1) in r[5])
        ctx.constrainCellToRegion(name, region[0])
        count += 1

    if count != 32:
        raise RuntimeError("port_ebr: %d port FIFO EBR found, 32 expected" % count)
    print("port_ebr: 32 port FIFO EBR constrained")


if "ctx" in globals():
    apply(ctx)  # noqa: F821

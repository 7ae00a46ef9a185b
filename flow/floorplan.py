# ----------------------------------------------------------------------------
# floorplan.py : placement regions for the full-size runs
# ----------------------------------------------------------------------------
# Run by nextpnr-ecp5 as its --pre-place hook, after packing.  Each
# constrained cell carries its region in the attribute floorplan_region.
# Loaded as a module, it only gives REGIONS to the report scripts.
import os
import re

# Grid coordinates are nextpnr's tile coordinates, inclusive, with Y=0 at
# the top edge.  The network ports' banks (7 and 6) are on the left edge,
# the host ports' banks (2 and 3) on the right and the QSPI pins at the top.
# Rows 22, 46, 70 and 82 hold the EBR, 52 in each.
#
# The design takes 186 of the 208 EBR, so the regions together must reach
# every EBR column of all four rows to stay under EBR_LIMIT as one group.
#
# name            x0   y0   x1   y1   cells (hierarchy prefix)
REGIONS = [
    ("net_port1",      2,   2,  24,  22, [r"g_port\[1\]\."]),
    ("net_port0",      2,  23,  24,  46, [r"g_port\[0\]\."]),
    ("net_port2",      2,  46,  24,  69, [r"g_port\[2\]\."]),
    ("net_port3",      2,  70,  24,  93, [r"g_port\[3\]\."]),
    ("host_port1",   100,   2, 124,  22, [r"g_port\[5\]\."]),
    ("host_port0",   100,  23, 124,  46, [r"g_port\[4\]\."]),
    ("host_port2",   100,  46, 124,  69, [r"g_port\[6\]\."]),
    ("host_port3",   100,  70, 124,  93, [r"g_port\[7\]\."]),
    ("parser1",       20,   2,  55,  23, [r"u_core\.g_parser\[1\]\."]),
    ("parser0",       20,  24,  55,  46, [r"u_core\.g_parser\[0\]\."]),
    ("parser2",       20,  47,  55,  69, [r"u_core\.g_parser\[2\]\."]),
    ("parser3",       20,  71,  55,  93, [r"u_core\.g_parser\[3\]\."]),
    ("lookup",        16,  35, 110,  93, [r"u_core\.u_lookup\."]),
    ("queues",        78,   2, 110,  93, [r"u_core\.u_queues\."]),
    ("return1",       86,   2, 124,  25, [r"u_core\.g_return\[1\]\.u_(in_slice|return)\."]),
    ("return0",       86,  26, 124,  46, [r"u_core\.g_return\[0\]\.u_(in_slice|return)\."]),
    ("return2",       86,  46, 124,  69, [r"u_core\.g_return\[2\]\.u_(in_slice|return)\."]),
    ("return3",       86,  70, 124,  93, [r"u_core\.g_return\[3\]\.u_(in_slice|return)\."]),
    ("counters",      48,   2, 100,  33, [r"u_core\.u_stats\."]),
    ("register_bus",  60,   2,  95,  21, [r"u_core\.u_registers\.", r"u_qspi\."]),
]

# The return path's output stage is left free, so it settles between the
# host side and the network port it feeds, across the whole device.

LOGIC_LIMIT = 0.70
EBR_LIMIT   = 0.90
KINDS       = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def selected():
    # FLOORPLAN_REGIONS, a pattern on region names, keeps only some regions
    pattern = os.environ.get("FLOORPLAN_REGIONS", "")
    return [region for region in REGIONS if re.search(pattern, region[0])]


def region_of(name, regions=REGIONS):
    for region in regions:
        if any(re.match(pattern, name) for pattern in region[5]):
            return region[0]
    return None


def inside(region, x, y):
    return region[1] <= x <= region[3] and region[2] <= y <= region[4]


def apply(ctx):
    regions = selected()
    if not regions:
        raise RuntimeError("floorplan: FLOORPLAN_REGIONS matches no region")

    # capacity by region and kind
    sites = {region[0]: {kind: set() for kind in KINDS} for region in regions}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind not in KINDS:
            continue
        loc = ctx.getBelLocation(bel)
        for region in regions:
            if inside(region, loc.x, loc.y):
                sites[region[0]][kind].add((loc.x, loc.y, loc.z))

    # constrain by hierarchy, keeping every placement cluster in one region
    wanted = {}
    for name, cell in ctx.cells:
        region = region_of(name, regions)
        if region is not None and cell.type in KINDS:
            wanted[name] = region
    split = split_clusters(ctx, wanted)
    for region in regions:
        ctx.createRectangularRegion(region[0], region[1], region[2], region[3], region[4])
    demand = {region[0]: {kind: 0 for kind in KINDS} for region in regions}
    for name, cell in ctx.cells:
        region = wanted.get(name)
        if region is None or name in split:
            continue
        ctx.constrainCellToRegion(name, region)
        cell.setAttr("floorplan_region", region)
        demand[region][cell.type] += 1
    print("floorplan: %d cells constrained, %d left free in clusters across two regions"
          % (len(wanted) - len(split), len(split)))

    # fill of every region, then of every group of overlapping regions
    print("floorplan: region          x0  y0  x1  y1   logic        FF           EBR")
    failures = []
    for region in regions:
        name = region[0]
        if sum(demand[name].values()) == 0:
            failures.append("%s holds no cells" % name)
        print("floorplan: %-14s %4d %3d %3d %3d  %s" % (name, region[1], region[2], region[3], region[4],
                                                        fill_text(demand[name], sites[name])))
        failures += over_limit(name, demand[name], sites[name])

    for group in overlap_groups(regions):
        if len(group) < 2:
            continue
        total = {kind: sum(demand[name][kind] for name in group) for kind in KINDS}
        union = {kind: set().union(*(sites[name][kind] for name in group)) for kind in KINDS}
        label = "+".join(group)
        print("floorplan: group %s  %s" % (label, fill_text(total, union)))
        failures += over_limit("group " + label, total, union)

    if failures:
        raise RuntimeError("floorplan: " + "; ".join(failures))


def split_clusters(ctx, wanted):
    # The packer may tie a flip-flop to the LUT at its D input, a carry
    # chain's cells to each other and distributed RAM to its write port.
    # Every cell of a group that names two regions is left free, because the
    # static placer's legaliser retries a cluster until one position suits
    # the regions of all its cells, and two disjoint regions never do.
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            parent[name] = parent.get(parent[name], parent[name])
            name = parent[name]
        return name

    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            pins = ("DI", "M")
        elif cell.type == "TRELLIS_COMB":
            pins = ("FCI", "WAD0", "WAD1", "WAD2", "WAD3", "WD0", "WD1", "WCK", "WRE")
        else:
            continue
        for pin in pins:
            if pin not in cell.ports:
                continue
            net = cell.ports[pin].net
            if net is None or net.driver.cell is None:
                continue
            driver = net.driver.cell
            if driver.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                continue
            parent.setdefault(name, name)
            parent.setdefault(driver.name, driver.name)
            parent[root(name)] = root(driver.name)

    named = {}
    for name in parent:
        named.setdefault(root(name), set()).add(wanted.get(name))
    return {name for name in parent if len(named[root(name)] - {None}) > 1}


def fill_text(need, have):
    return "  ".join("%5d/%-5d" % (need[kind], len(have[kind])) for kind in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"))


def over_limit(label, need, have):
    failures = []
    for kind, limit in (("TRELLIS_COMB", LOGIC_LIMIT), ("TRELLIS_FF", LOGIC_LIMIT),
                        ("TRELLIS_RAMW", LOGIC_LIMIT), ("DP16KD", EBR_LIMIT)):
        if need[kind] > limit * len(have[kind]):
            failures.append("%s needs %d %s of %d" % (label, need[kind], kind, len(have[kind])))
    return failures


def overlap_groups(regions):
    parent = {region[0]: region[0] for region in regions}

    def root(name):
        while parent[name] != name:
            name = parent[name]
        return name

    for a in regions:
        for b in regions:
            if a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                parent[root(a[0])] = root(b[0])
    groups = {}
    for region in regions:
        groups.setdefault(root(region[0]), []).append(region[0])
    return list(groups.values())


if "ctx" in globals():
    apply(ctx)  # noqa: F821

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py : small picture of a routed placement by unit
# ----------------------------------------------------------------------------
# usage: placement_png.py ROUTED_JSON OUT_PNG
# When the floorplan hook constrained the run, its placement regions are
# outlined in their unit's colour.
import importlib.util
import json
import os
import re
import struct
import sys
import zlib

SCALE = 4
UNITS = [
    (r"g_port\[[0-3]\]",       (230, 120, 40)),    # network ports
    (r"g_port\[[4-7]\]",       (200, 60, 160)),    # host ports
    (r"g_parser",              (60, 140, 220)),
    (r"u_lookup",              (220, 40, 40)),
    (r"u_queues",              (40, 170, 70)),
    (r"g_return",              (150, 150, 40)),
    (r"u_stats",               (120, 70, 200)),
    (r"(u_registers|u_qspi)",  (30, 30, 30)),
]
OTHER = (150, 150, 150)
BACKGROUND = (250, 250, 250)


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(sum(row, ())) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour_of(name):
    return next((c for pattern, c in UNITS if re.search(pattern, name)), OTHER)


def region_outlines():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "floorplan.py")
    spec = importlib.util.spec_from_file_location("floorplan", path)
    plan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plan)
    outlines = []
    for name, x0, y0, x1, y1, patterns in plan.REGIONS:
        # a cell name that the region's first pattern matches
        sample = re.sub(r"\\(.)", r"\1", patterns[0])
        colour = tuple(c * 3 // 5 for c in colour_of(sample))
        outlines.append((x0, y0, x1, y1, colour))
    return outlines


def main():
    with open(sys.argv[1]) as f:
        design = json.load(f)
    modules = design["modules"]
    top = next(iter(modules.values())) if len(modules) == 1 else modules.get("vtep_top")
    points = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        m = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not m:
            continue
        colour = colour_of(name)
        points.append((int(m.group(1)), int(m.group(2)), colour))
    if not points:
        sys.exit("placement_png: no placed cells in %s" % sys.argv[1])
    hooked = any("floorplan_region" in cell.get("attributes", {}) for cell in top["cells"].values())
    outlines = region_outlines() if hooked else []
    width = (max([p[0] for p in points] + [o[2] for o in outlines]) + 2) * SCALE
    height = (max([p[1] for p in points] + [o[3] for o in outlines]) + 2) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, colour in points:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    for x0, y0, x1, y1, colour in outlines:
        left, upper = x0 * SCALE - 1, y0 * SCALE - 1
        right, lower = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        for x in range(left, right + 1):
            pixels[upper][x] = pixels[lower][x] = colour
        for y in range(upper, lower + 1):
            pixels[y][left] = pixels[y][right] = colour
    with open(sys.argv[2], "wb") as f:
        f.write(png(width, height, pixels))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# placement_png.py : small picture of a routed placement by unit
# ----------------------------------------------------------------------------
# usage: placement_png.py ROUTED_JSON OUT_PNG
import json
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
        colour = next((c for pattern, c in UNITS if re.search(pattern, name)), OTHER)
        points.append((int(m.group(1)), int(m.group(2)), colour))
    if not points:
        sys.exit("placement_png: no placed cells in %s" % sys.argv[1])
    width = (max(p[0] for p in points) + 2) * SCALE
    height = (max(p[1] for p in points) + 2) * SCALE
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for x, y, colour in points:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    with open(sys.argv[2], "wb") as f:
        f.write(png(width, height, pixels))


if __name__ == "__main__":
    main()

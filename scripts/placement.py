#!/usr/bin/env python3
# Placement picture

import json
import re
import struct
import sys
import zlib

SCALE = 4
BACKGROUND = (24, 24, 28)
UNITS = [("key_rx", (230, 80, 60)), ("rx_fifo", (240, 160, 40)), ("sched", (240, 220, 60)),
         ("engine", (70, 170, 230)), ("result_asm", (120, 210, 90)), ("sram_port", (200, 110, 220)),
         ("host", (250, 250, 250)), ("resets", (255, 120, 170)), ("clocks", (255, 60, 255))]
OTHER = (110, 110, 120)
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def colour(name):
    head = name.lstrip("\\").split(".")[0]
    for unit, rgb in UNITS:
        if head == unit:
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        print("usage: placement.py ROUTED_JSON OUT_PNG")
        return 1
    source, target = sys.argv[1], sys.argv[2]
    try:
        with open(source) as f:
            design = json.load(f)
    except OSError as error:
        print(f"placement: cannot read {source}: {error.strerror}")
        return 1

    # collect placed cells
    cells = next(iter(design["modules"].values()))["cells"]
    placed = []
    for name, cell in cells.items():
        attributes = cell.get("attributes", {})
        m = BEL.match(attributes.get("NEXTPNR_BEL", attributes.get("BEL", "")))
        if m:
            placed.append((int(m.group(1)), int(m.group(2)), colour(name)))
    if not placed:
        print(f"placement: no placed cells in {source}")
        return 1

    # paint one square per tile, the last cell wins
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    pixels = [[BACKGROUND] * (columns * SCALE) for _ in range(rows * SCALE)]
    for x, y, rgb in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    write_png(target, columns * SCALE, rows * SCALE, pixels)

    counts = {}
    for _, _, rgb in placed:
        counts[rgb] = counts.get(rgb, 0) + 1
    for unit, rgb in UNITS + [("other", OTHER)]:
        if rgb in counts:
            print(f"  {unit:<11} rgb{rgb} {counts[rgb]} cells")
    print(f"wrote {target} ({columns * SCALE} x {rows * SCALE}, {len(placed)} cells)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

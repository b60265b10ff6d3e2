#!/usr/bin/env python3
# Routing demand picture

import struct
import sys
import zlib


# Read the demand table
# Each line after the header gives a bin's column and row, its horizontal
# and vertical demand in tracks, and whether a macro covers it.
def read_table(path):
    bins = {}
    with open(path) as table:
        header = table.readline().split()
        if header[0] != "bins":
            sys.exit(f"congestion: {path} does not start with its bin counts")
        columns, rows = int(header[1]), int(header[2])
        capacity_h, capacity_v = float(header[3]), float(header[4])
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"congestion: {path} line {number} is unreadable")
            column, row, demand_h, demand_v, macro = fields
            bins[int(column), int(row)] = (float(demand_h), float(demand_v), macro == "1")
    return columns, rows, capacity_h, capacity_v, bins


# Map a share of the tracks to a color
# Green up to half, yellow at 80%, red at 100% and above.
def color(share):
    if share <= 0.0:
        return (0, 0, 0)
    if share < 0.5:
        return (0, int(80 + 175 * share / 0.5), 0)
    if share < 0.8:
        mix = (share - 0.5) / 0.3
        return (int(255 * mix), 255, 0)
    mix = min(1.0, (share - 0.8) / 0.2)
    return (255, int(255 * (1.0 - mix)), 0)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion.py TABLE PNG")
    columns, rows, capacity_h, capacity_v, bins = read_table(sys.argv[1])
    scale = max(1, 1200 // columns)
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    worst = 0.0
    for (column, row), (demand_h, demand_v, macro) in bins.items():
        share = max(demand_h / capacity_h, demand_v / capacity_v)
        worst = max(worst, share)
        rgb = color(share)
        if macro and share <= 0.0:
            rgb = (60, 60, 90)
        for dy in range(scale):
            y = (rows - 1 - row) * scale + dy
            for dx in range(scale):
                offset = (y * width + column * scale + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(sys.argv[2], width, height, pixels)
    print(f"congestion: {len(bins)} bins, highest demand {100 * worst:.0f}% of the tracks, wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()

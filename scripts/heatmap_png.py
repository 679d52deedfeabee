#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib

# Usage in percent to colour, from idle blue through green and yellow to red
# at full use; overflow stays red.
STOPS = [(0.0, (20, 30, 120)), (40.0, (30, 160, 60)), (70.0, (230, 220, 40)), (100.0, (220, 30, 30))]


def colour(value):
    if value >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            share = max(0.0, (value - low) / (high - low))
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[0][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--long-side", type=int, default=600)
    args = parser.parse_args()

    cells = []
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            values = list(row.values())
            cells.append(tuple(float(value) for value in values[:5]))
    if not cells:
        raise SystemExit(f"{args.csv} holds no cells")
    right = max(cell[2] for cell in cells)
    top = max(cell[3] for cell in cells)
    scale = args.long_side / max(right, top)
    width = max(1, round(right * scale))
    height = max(1, round(top * scale))
    pixels = [[0, 0, 0] * width for _ in range(height)]
    for x0, y0, x1, y1, value in cells:
        rgb = colour(value)
        for y in range(int(y0 * scale), min(height, max(int(y0 * scale) + 1, round(y1 * scale)))):
            row = pixels[height - 1 - y]
            for x in range(int(x0 * scale), min(width, max(int(x0 * scale) + 1, round(x1 * scale)))):
                row[3 * x:3 * x + 3] = rgb
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height}, peak {max(cell[4] for cell in cells):.0f}%")


if __name__ == "__main__":
    main()

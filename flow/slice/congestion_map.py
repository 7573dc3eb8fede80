#!/usr/bin/env python3
"""Congestion map picture."""

import argparse
import struct
import sys
import zlib

# Colour stops from idle to full: blue, green, yellow, red
STOPS = [(0.0, (20, 40, 160)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(usage):
    usage = min(max(usage, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


def read_map(path):
    """Read the heat map dump, failing on any line it cannot parse."""
    cells = []
    with open(path) as handle:
        header = handle.readline().strip()
        if not header.startswith("x0,y0,x1,y1,value"):
            raise ValueError(f"{path}: unexpected header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        raise ValueError(f"{path}: no cells")
    return cells


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("heatmap", help="CSV written by gui::dump_heatmap")
    parser.add_argument("picture")
    parser.add_argument("--height", type=int, default=800)
    parser.add_argument("--skip-box", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="leave gcells inside this box (um), such as a hard block, out of the figures")
    args = parser.parse_args()
    skips = []
    for box in args.skip_box:
        fields = box.split(",")
        if len(fields) != 4:
            raise ValueError(f"--skip-box {box}: expected X0,Y0,X1,Y1")
        skips.append(tuple(float(field) for field in fields))

    cells = read_map(args.heatmap)
    xs = sorted({cell[0] for cell in cells})
    ys = sorted({cell[1] for cell in cells})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    scale = max(1, args.height // len(ys))
    width, height = len(xs) * scale, len(ys) * scale

    # Paint each gcell, north at the top
    pixels = [[0] * (3 * width) for _ in range(height)]
    worst = (0.0, 0.0, 0.0)
    counted = []
    for x0, y0, x1, y1, value in cells:
        if not any(x0 >= left and x1 <= right and y0 >= bottom and y1 <= top
                   for left, bottom, right, top in skips):
            counted.append(value)
            if value > worst[0]:
                worst = (value, x0, y0)
        red, green, blue = colour(value / 100.0)
        left = column[x0] * scale
        top = (len(ys) - 1 - row[y0]) * scale
        for line in pixels[top:top + scale]:
            for offset in range(left, left + scale):
                line[3 * offset:3 * offset + 3] = [red, green, blue]
    write_png(args.picture, width, height, pixels)

    if not counted:
        raise ValueError("every gcell lies in a skipped box")
    values = sorted(counted)
    over = sum(1 for value in values if value > 100.0)
    skipped = f" ({len(cells) - len(values)} in skipped boxes left out)" if skips else ""
    print(f"{len(values)} gcells{skipped}, usage median {values[len(values) // 2]:.1f}%, "
          f"90th percentile {values[len(values) * 9 // 10]:.1f}%, "
          f"worst {worst[0]:.1f}% at {worst[1]:.1f} {worst[2]:.1f} um, {over} over 100%")
    print(f"wrote {args.picture}, {width} x {height} px")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL congestion map: {error}")
        sys.exit(1)

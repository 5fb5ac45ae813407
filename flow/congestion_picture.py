#!/usr/bin/env python3
"""Picture of the global route congestion, from the tables that flow/congestion.tcl writes."""

import argparse
import csv
import struct
import zlib

# Usage colours
# Gcells are grey below half their capacity, yellow to orange up to 90%, red up to 100% and magenta above it, where
# global routing overflows. Macros are drawn over them in pale blue.
def colour(value):
    if value > 100.0:
        return (200, 0, 200)
    if value >= 90.0:
        return (220, 0, 0)
    if value < 50.0:
        level = int(235 - value * 1.2)
        return (level, level, level)
    share = (value - 50.0) / 40.0
    return (255, int(230 - 130 * share), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("congestion")
    parser.add_argument("macros")
    parser.add_argument("out")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    with open(args.macros) as table:
        boxes = [(row["name"], *(float(row[key]) for key in ("x0", "y0", "x1", "y1"))) for row in csv.DictReader(table)]
    die = next(box for box in boxes if box[0] == "die")
    scale = args.width / die[3]
    width, height = args.width, int(die[4] * scale)
    pixels = bytearray([255] * width * height * 3)

    def fill(x0, y0, x1, y1, rgb):
        for row in range(max(0, int(height - y1 * scale)), min(height, int(height - y0 * scale) + 1)):
            for column in range(max(0, int(x0 * scale)), min(width, int(x1 * scale) + 1)):
                index = (row * width + column) * 3
                pixels[index:index + 3] = bytes(rgb)

    # Gcells under macros are full by construction and stay out of the figures.
    macros = [box for box in boxes if box[0] != "die"]
    values = []
    cells = []
    with open(args.congestion) as table:
        reader = csv.reader(table)
        next(reader)
        for x0, y0, x1, y1, value in reader:
            x0, y0, x1, y1, value = float(x0), float(y0), float(x1), float(y1), float(value)
            fill(x0, y0, x1, y1, colour(value))
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[1] <= centre[0] <= box[3] and box[2] <= centre[1] <= box[4] for box in macros):
                values.append(value)
                cells.append((centre, value))
    worst = max(values)
    share = {limit: sum(value >= limit for value in values) / len(values) * 100 for limit in (90, 100)}

    for name, x0, y0, x1, y1 in boxes:
        if name == "die":
            continue
        fill(x0, y0, x1, y1, (190, 210, 240))
        for edge in ((x0, y0, x1, y0), (x0, y1, x1, y1), (x0, y0, x0, y1), (x1, y0, x1, y1)):
            fill(*edge, (0, 60, 220))

    write_png(args.out, width, height, pixels)
    print(f"{args.out}: {width} x {height} pixels; outside macros the highest gcell usage is {worst:.0f}%, "
          f"{share[90]:.1f}% of gcells at 90% or more and {share[100]:.2f}% at 100% or more, "
          f"{sum(value > 100 for value in values)} gcells over 100%")

    # Macro gaps
    # A gap is the channel between two macros of one row (same bottom and top edge) with no macro between them. Its
    # gcells are those whose centre lies in it.
    gaps = []
    for left in macros:
        right = min((box for box in macros if box[2] == left[2] and box[4] == left[4] and box[1] >= left[3]),
                    key=lambda box: box[1], default=None)
        if right is not None:
            gaps.append((left[0], right[0], left[3], left[2], right[1], left[4]))
    if not gaps:
        raise SystemExit("no macro gap found in " + args.macros)
    for left, right, x0, y0, x1, y1 in sorted(gaps, key=lambda gap: (gap[3], gap[2])):
        inside = [value for (x, y), value in cells if x0 <= x <= x1 and y0 <= y <= y1]
        if not inside:
            raise SystemExit(f"no gcell in the gap between {left} and {right}")
        print(f"gap {x0:.1f}-{x1:.1f} x {y0:.1f}-{y1:.1f} um ({left} | {right}): {len(inside)} gcells, "
              f"highest {max(inside):.1f}%, mean {sum(inside) / len(inside):.1f}%, "
              f"{sum(value >= 100 for value in inside)} at 100% or more, {sum(value > 100 for value in inside)} over 100%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power density map of a routed level: the power of each instance from a sign-off
power table (power/instances.tsv of a sign-off run) summed into square bins of the
core by the instance's place in the layout's DEF, drawn as a PNG (Release 1.4 run
record: the level beside the release 1.3 base).

    density_map.py --def LAYOUT.def --instances RUN/power/instances.tsv --out MAP.png
        [--bin 20] [--scale-max W_PER_MM2] [--title TEXT]

The colour scale runs from 0 (black) through red and yellow to white at
--scale-max W/mm2 (default: the map's own highest bin), so that two maps drawn
with the same --scale-max compare. A legend bar and the figures (total mW, highest
bin) are written to MAP.txt beside the picture. Fails when the DEF has no
COMPONENTS section, when an instance of the table with power is not placed in the
DEF, or when the table has a line it cannot read.
"""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy


def read_def(path):
    """Die area (um) and each component's lower-left corner (um)."""
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise SystemExit(f"density_map: {path} has no UNITS, DIEAREA or COMPONENTS section")
    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    places = {}
    # a component: - NAME MASTER ... + PLACED|FIXED|FIRM ( X Y ) ORIENT ;
    pattern = re.compile(r"-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(section.group(1)):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
    return (x0, y0, x1, y1), places


def read_power(path):
    """Each instance's total power in W, from sign-off's table."""
    powers = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise SystemExit(f"density_map: {path} is not a power table (no header)")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"density_map: {path} line {number} unread: {line!r}")
        try:
            total = float(fields[5])
        except ValueError:
            raise SystemExit(f"density_map: {path} line {number} has no number: {line!r}")
        powers[fields[0].replace("\\", "")] = total
    return powers


def colour(value):
    """0..1 to black, red, yellow, white."""
    value = min(max(value, 0.0), 1.0)
    red = min(1.0, value * 3.0)
    green = min(1.0, max(0.0, value * 3.0 - 1.0))
    blue = min(1.0, max(0.0, value * 3.0 - 2.0))
    return int(red * 255), int(green * 255), int(blue * 255)


def write_png(path, pixels):
    """pixels: rows (top first) of (r, g, b) tuples."""
    height = len(pixels)
    width = len(pixels[0])
    raw = bytearray()
    for row in pixels:
        raw.append(0)
        for red, green, blue in row:
            raw += bytes((red, green, blue))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(bytes(raw), 9))
    png += chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bin", type=float, default=20.0, help="bin side in um")
    parser.add_argument("--scale-max", type=float, default=None, help="W/mm2 drawn white")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per bin")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    (x0, y0, x1, y1), places = read_def(args.def_file)
    powers = read_power(args.instances)

    columns = int(numpy.ceil((x1 - x0) / args.bin))
    rows = int(numpy.ceil((y1 - y0) / args.bin))
    grid = numpy.zeros((rows, columns))
    missing = [name for name, watts in powers.items() if watts > 0.0 and name not in places]
    if missing:
        raise SystemExit(f"density_map: {len(missing)} instances with power are not placed in the DEF, "
                         f"such as {missing[0]}")
    for name, watts in powers.items():
        if watts <= 0.0:
            continue
        x, y = places[name]
        column = min(columns - 1, max(0, int((x - x0) / args.bin)))
        row = min(rows - 1, max(0, int((y - y0) / args.bin)))
        grid[row, column] += watts

    # W per bin to W/mm2
    bin_area_mm2 = (args.bin / 1000.0) ** 2
    density = grid / bin_area_mm2
    highest = float(density.max())
    scale = args.scale_max if args.scale_max else highest
    if scale <= 0.0:
        raise SystemExit("density_map: no power in any bin")

    pixels = []
    for row in range(rows - 1, -1, -1):
        line = []
        for column in range(columns):
            line.extend([colour(density[row, column] / scale)] * args.pixels)
        for _ in range(args.pixels):
            pixels.append(list(line))
    # a legend bar under the map, 0 to the scale's top, left to right
    legend_height = 6 * args.pixels
    width = columns * args.pixels
    for _ in range(legend_height):
        pixels.append([colour(index / max(1, width - 1)) for index in range(width)])
    write_png(args.out, pixels)

    summary = Path(args.out).with_suffix(".txt")
    summary.write_text(
        f"# power density map written by r14/power/density_map.py\n"
        f"title {args.title}\n"
        f"def {args.def_file}\n"
        f"instances {args.instances}\n"
        f"bin_um {args.bin}\n"
        f"total_mw {grid.sum() * 1e3:.3f}\n"
        f"highest_bin_w_per_mm2 {highest:.3f}\n"
        f"white_at_w_per_mm2 {scale:.3f}\n"
        f"legend: the bar under the map runs from 0 (black) to {scale:.3f} W/mm2 (white)\n")
    print(summary.read_text(), end="")


if __name__ == "__main__":
    main()

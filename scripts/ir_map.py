#!/usr/bin/env python3
"""Picture of the static drop on one supply net in a window of the layout, from the sign-off's voltage table, one panel
for each layout side by side, with the macro outlines and the net's via stacks from M2 to M5 drawn in white."""

import argparse
import csv
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--map", nargs=2, action="append", required=True, metavar=("VOLTAGE_CSV", "DEF"))
parser.add_argument("--net", default="VSS")
parser.add_argument("--supply", type=float, default=0.63)
parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
parser.add_argument("--full-scale-mv", type=float, required=True)
parser.add_argument("--pixel-um", type=float, default=0.135)
parser.add_argument("--rail-pitch-um", type=float, default=0.54)
parser.add_argument("--zoom", type=int, default=2)
parser.add_argument("--out", required=True)
args = parser.parse_args()

x1, y1, x2, y2 = args.window
width = int(round((x2 - x1) / args.pixel_um))
height = int(round((y2 - y1) / args.pixel_um))
band = int(round(args.rail_pitch_um / args.pixel_um))

colours = [(0.0, (0, 0, 90)), (0.25, (0, 90, 255)), (0.5, (0, 200, 120)), (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(colours, colours[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return colours[-1][1]


def pixel(x, y):
    return int((x - x1) / args.pixel_um), height - 1 - int((y - y1) / args.pixel_um)


def panel(voltage_csv, def_file):
    drop = [[None] * width for _ in range(height)]
    with open(voltage_csv) as table:
        for row in csv.DictReader(table):
            x, y = float(row["X location"]), float(row["Y location"])
            if not (x1 <= x < x2 and y1 <= y < y2):
                continue
            volts = float(row["Voltage"])
            value = volts if args.net == "VSS" else args.supply - volts
            column, line = pixel(x, y)
            if not (0 <= column < width and 0 <= line < height):
                continue
            # each rail's value covers the band of pixels up to the next rail of the net
            for covered in range(max(line - band + 1, 0), line + 1):
                if drop[covered][column] is None or drop[covered][column] < value:
                    drop[covered][column] = value

    # pins are sparse along a rail, so each gap of up to a micron takes the larger of its neighbours
    reach = int(round(1.0 / args.pixel_um))
    for line in drop:
        known = [column for column, value in enumerate(line) if value is not None]
        for left, right in zip(known, known[1:]):
            if 1 < right - left <= reach:
                for column in range(left + 1, right):
                    line[column] = max(line[left], line[right])

    image = [[(70, 70, 70) if value is None else colour(1000 * value / args.full_scale_mv) for value in line]
             for line in drop]

    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    sizes = {"fakeram7_256x32": (8.36, 42.0), "fakeram7_128x64": (16.72, 21.6)}
    for match in re.finditer(r"-\s+\S+\s+(fakeram7_\w+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.S):
        macro_width, macro_height = sizes[match.group(1)]
        left, bottom = int(match.group(2)) / units, int(match.group(3)) / units
        corners = [pixel(left, bottom), pixel(left + macro_width, bottom + macro_height)]
        (column_a, line_a), (column_b, line_b) = corners
        for column in range(max(column_a, 0), min(column_b, width - 1) + 1):
            for line in (line_a, line_b):
                if 0 <= line < height:
                    image[line][column] = (255, 255, 255)
        for line in range(max(line_b, 0), min(line_a, height - 1) + 1):
            for column in (column_a, column_b):
                if 0 <= column < width:
                    image[line][column] = (255, 255, 255)

    specials = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    net = re.search(r"-\s+" + args.net + r"\s.*?;", specials, re.S).group(0)
    for x, y in re.findall(r"NEW M2 \d+ \+ SHAPE \w+ \(\s*(-?\d+)\s+(-?\d+)\s*\)\s+VIA23", net):
        x, y = int(x) / units, int(y) / units
        column, line = pixel(x, y)
        if 0 <= column < width and 0 <= line < height:
            image[line][column] = (255, 255, 255)
    return image


panels = [panel(voltage_csv, def_file) for voltage_csv, def_file in args.map]
gap = [(255, 255, 255)] * 6
rows = []
for line in range(height):
    row = []
    for index, image in enumerate(panels):
        if index:
            row += gap
        row += image[line]
    rows.append(row)

# scale bar under the panels, from no drop to full scale
total_width = len(rows[0])
rows += [[(255, 255, 255)] * total_width for _ in range(4)]
rows += [[colour(column / (total_width - 1)) for column in range(total_width)] for _ in range(8)]

rows = [[rgb for rgb in row for _ in range(args.zoom)] for row in rows for _ in range(args.zoom)]
total_width = len(rows[0])
raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in rows)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(args.out, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total_width, len(rows), 8, 2, 0, 0, 0)))
    png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    png.write(chunk(b"IEND", b""))
print(f"ir_map: {len(panels)} panels of {width} x {height} pixels, {args.pixel_um} um each, written to {args.out}")

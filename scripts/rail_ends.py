#!/usr/bin/env python3
"""Rail ends on M2 fed from one side only: the length from each end to the nearest VIA23 stack and the cells' power on it."""

import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_LEFS = [f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
NETS = ("VDD", "VSS")
LONG_UM = 3.4
FILL = ("FILLER", "DECAP", "TAPCELL")
ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s")
SHAPE = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\w+)\s+(\d+)"
                   r"((?:\s+\+\s*(?:SHAPE|MASK|STYLE)\s+\w+)*)\s+(\(.*?)\s*;?\s*$")
ITEM = re.compile(r"\s*(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|([A-Za-z_][\w.\-\[\]]*)"
                  r"(?:\s+(?:N|S|E|W|FN|FS|FE|FW)(?=\s|$))?)")
OTHER_SHAPE = re.compile(r"^\+\s*(?:RECT|POLYGON|VIA)\s+\S+.*\)\s*;?\s*$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
VIA23 = re.compile(r"VIA23", re.I)

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
parser.add_argument("--instances", required=True, help="sign-off instance power table (TSV with total_w)")
parser.add_argument("--lef", action="append", help="cell LEF, repeatable, globs allowed (default: the kit's L, R, SL)")
parser.add_argument("--out", help="reStructuredText file for the tables (default: stdout)")
parser.add_argument("--top", type=int, default=20, help="rail ends listed per net")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="um; only rails whose segment intersects the window")
parser.add_argument("--supply", type=float, default=0.63, help="supply in volts for the current")
parser.add_argument("--order", choices=("length", "current"), default="length", help="which ends are listed first")
args = parser.parse_args()


def fail(message):
    sys.exit(f"rails: FAIL {message}")


def um(value):
    return f"{value / units:.3f}"


# cell sizes
sizes = {}
for pattern in args.lef or KIT_LEFS:
    paths = sorted(glob.glob(pattern))
    if not paths:
        fail(f"no LEF matches {pattern}")
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    sizes[macro] = (float(fields[1]), float(fields[3]))
if not sizes:
    fail("no MACRO with SIZE in the LEFs")

# DEF: units, components and special nets, streamed; reading stops once both sections are done
units = None
components = []
skipped = Counter()
rails = defaultdict(list)
stacks = defaultdict(lambda: defaultdict(list))
seen = set()
section = None
statement = ""
net = None
routing = False


def shape(line, number):
    match = SHAPE.match(line)
    if not match:
        fail(f"{args.def_file}:{number} shape unparsed: {line[:120]}")
    layer, attributes, rest = match.group(1), match.group(3), match.group(4)
    points, vias, position = [], [], 0
    while position < len(rest):
        item = ITEM.match(rest, position)
        if not item or item.end() == position:
            fail(f"{args.def_file}:{number} shape unparsed: {line[:120]}")
        position = item.end()
        if item.group(3):
            if not points:
                fail(f"{args.def_file}:{number} via before a point: {line[:120]}")
            vias.append((item.group(3), points[-1]))
            continue
        x, y = item.group(1), item.group(2)
        if "*" in (x, y) and not points:
            fail(f"{args.def_file}:{number} '*' in the first point: {line[:120]}")
        points.append((points[-1][0] if x == "*" else int(x), points[-1][1] if y == "*" else int(y)))
    for name, (x, y) in vias:
        if VIA23.match(name):
            stacks[net][y].append(x)
    if layer == "M2" and "FOLLOWPIN" in attributes.split():
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            if ya != yb:
                fail(f"{args.def_file}:{number} M2 FOLLOWPIN wire is not horizontal: {line[:120]}")
            if xa != xb:
                rails[net].append((min(xa, xb), max(xa, xb), ya))


with open(args.def_file) as layout:
    for number, line in enumerate(layout, 1):
        text = line.strip()
        if section is None:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
            continue
        if text == f"END {section}":
            seen.add(section)
            section = None
            if seen == {"COMPONENTS", "SPECIALNETS"}:
                break
            continue
        if section == "COMPONENTS":
            statement += " " + text if statement else text
            if ";" in text:
                match = COMPONENT.match(statement)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master in sizes:
                        components.append((name, master, int(x), int(y), orient))
                    else:
                        skipped[master] += 1
                statement = ""
            continue
        # special nets, one shape a line
        if text.startswith("- "):
            net = text.split()[1]
            routing = False
            found = ROUTING.search(text)
            if found:
                text = text[found.start():]
        if not text.startswith("- "):
            if text.startswith("NEW") or ROUTING.match(text + " ") or "SHAPE" in text.split():
                routing = True
                shape(text, number)
            elif re.match(r"\+\s*(?:RECT|POLYGON|VIA)\s", text):
                if not OTHER_SHAPE.match(text):
                    fail(f"{args.def_file}:{number} shape unparsed: {text[:120]}")
            elif routing and "(" in text:
                fail(f"{args.def_file}:{number} shape unparsed: {text[:120]}")
        if text.endswith(";"):
            net = None

if "SPECIALNETS" not in seen:
    fail(f"no SPECIALNETS section in {args.def_file}")
if "COMPONENTS" not in seen:
    fail(f"no COMPONENTS section in {args.def_file}")
if units is None:
    fail(f"no UNITS DISTANCE MICRONS in {args.def_file}")
for name in NETS:
    if not rails[name]:
        fail(f"no M2 FOLLOWPIN rail of {name}")
    if not stacks[name]:
        fail(f"no VIA23 stack of {name}")

# a rail carried further by a later wire is one rail
for name in NETS:
    merged = []
    for left, right, y in sorted(rails[name], key=lambda rail: (rail[2], rail[0])):
        if merged and merged[-1][2] == y and left <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(right, merged[-1][1]), y)
        else:
            merged.append((left, right, y))
    rails[name] = merged

if args.window:
    x0, y0, x1, y1 = (round(value * units) for value in args.window)
    for name in NETS:
        rails[name] = [(left, right, y) for left, right, y in rails[name] if y0 <= y <= y1 and right >= x0 and left <= x1]
        if not rails[name]:
            fail(f"no M2 FOLLOWPIN rail of {name} in the window {' '.join(str(value) for value in args.window)}")

# cells by the rail each of their two row edges touches
rail_ys = {y for name in NETS for _, _, y in rails[name]}
touching = defaultdict(list)
for name, master, x, y, orient in components:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    width, height = round(width * units), round(height * units)
    for edge in (y, y + height):
        if edge in rail_ys:
            touching[edge].append((x, x + width, name, master))

# instance power
power = {}
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if "total_w" not in header or "instance" not in header:
        fail(f"{args.instances}:1 header lacks instance or total_w: {' '.join(header)}")
    name_column, total_column = header.index("instance"), header.index("total_w")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            power[fields[name_column].replace("\\", "")] = float(fields[total_column])
        except (IndexError, ValueError):
            fail(f"{args.instances}:{number} unparsed: {' '.join(line.split())[:100]}")

# rail ends
missing = []
ends = {name: [] for name in NETS}
unfed = {name: [] for name in NETS}


def load(cells, low, high):
    watts, count = 0.0, 0
    for left, right, name, master in cells:
        overlap = min(right, high) - max(left, low)
        if overlap > 0:
            watts += power.get(name.replace("\\", ""), 0.0) * overlap / (right - left)
            count += not master.startswith(FILL)
    return count, watts


for net_name in NETS:
    for left, right, y in sorted(rails[net_name], key=lambda rail: (rail[2], rail[0])):
        cells = [cell for cell in touching[y] if cell[1] > left and cell[0] < right]
        missing += [cell[2] for cell in cells if cell[2].replace("\\", "") not in power]
        xs = sorted(x for x in stacks[net_name][y] if left <= x <= right)
        if xs:
            spans = [("west", left, xs[0], left, xs[0]), ("east", right, xs[-1], xs[-1], right)]
        else:
            unfed[net_name].append((left, right, y))
            spans = [("west", left, None, left, right), ("east", right, None, left, right)]
        for end, end_x, stack_x, low, high in spans:
            count, watts = load(cells, low, high)
            ends[net_name].append({"y": y, "end": end, "end_x": end_x, "stack_x": stack_x, "length": high - low,
                                   "cells": count, "watts": watts})
if missing:
    fail(f"{len(set(missing))} placed standard cells on a rail have no row in {args.instances}, first {missing[0]}")


def row(net_name, item):
    stack = "none (UNFED)" if item["stack_x"] is None else um(item["stack_x"])
    return [net_name, um(item["y"]), item["end"], um(item["end_x"]), stack, um(item["length"]), str(item["cells"]),
            f"{item['watts'] * 1e6:.3f}", f"{item['watts'] / args.supply * 1e6:.3f}"]


def simple_table(header, rows):
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() for cells in rows]
    return lines + [rule]


def where(item):
    return f"{item['end']} end of rail y {um(item['y'])} at x {um(item['end_x'])}"


header = ["net", "rail y (um)", "end", "rail end x (um)", "nearest stack x (um)", "length (um)", "cells",
          "power (uW)", "current (uA)"]
summary, document = [], []
document += ["Rail ends fed from one side", "===========================", "",
             f"DEF ``{args.def_file}``, instance table ``{args.instances}``"
             + (f", window {' '.join(str(value) for value in args.window)} um" if args.window else "") + ". "
             f"Each M2 FOLLOWPIN segment of VDD and VSS, from each end to the nearest VIA23 stack of the net on the "
             f"segment. Power is each cell's total_w in proportion to the share of its width on that length, over the "
             f"rows on both sides of the rail; VDD and VSS each carry a cell's whole current, so a cell counts once on "
             f"each of its two rails. Current is power over {args.supply} V. Cells counts standard cells other than "
             f"FILLER, DECAP and TAPCELL cells. An unfed segment has no VIA23 stack and both its ends show its whole "
             f"length.", ""]
for net_name in NETS:
    items = ends[net_name]
    longest = max(items, key=lambda item: (item["length"], item["watts"]))
    heaviest = max(items, key=lambda item: item["watts"])
    long_count = sum(item["length"] > LONG_UM * units for item in items)
    summary.append(f"rails: {net_name} {len(items)} rail ends on {len(rails[net_name])} segments, {long_count} longer "
                   f"than {LONG_UM} um, longest {um(longest['length'])} um ({where(longest)}), most current "
                   f"{heaviest['watts'] / args.supply * 1e6:.3f} uA over {um(heaviest['length'])} um ({where(heaviest)})")
    for left, right, y in unfed[net_name]:
        summary.append(f"rails: UNFED {net_name} rail y {um(y)} from x {um(left)} to {um(right)} has no VIA23 stack")
    if args.order == "length":
        top = sorted(items, key=lambda item: (-item["length"], -item["watts"]))[:args.top]
        title = f"{net_name}, {len(top)} longest ends"
    else:
        top = sorted(items, key=lambda item: (-item["watts"], -item["length"]))[:args.top]
        title = f"{net_name}, {len(top)} ends with the most current"
    document += [title, "-" * len(title), ""]
    document += simple_table(header, [row(net_name, item) for item in top]) + [""]
if skipped:
    summary.append("rails: skipped components whose master is in no LEF: "
                   + ", ".join(f"{master} ({count})" for master, count in sorted(skipped.items())))
document += ["Summary", "-------", ""] + [f"- {line.removeprefix('rails: ')}" for line in summary] + [""]

if args.out:
    with open(args.out, "w") as out:
        out.write("\n".join(document))
    summary.append(f"rails: table written to {args.out}")
else:
    print("\n".join(document))
print("\n".join(summary))

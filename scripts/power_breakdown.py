#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLOP = ("SDF", "DFF", "DHL", "DLL")
ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
CLASSES = ["SRAM clock pins", "flip-flops", "clock tree", "other logic", "leakage"]

parser = argparse.ArgumentParser()
parser.add_argument("--signoff-out", required=True, help="out folder of a whole sign-off run")
parser.add_argument("--limits", required=True, help="limits file with the assumed power of each macro")
parser.add_argument("--out", help="reStructuredText file for the tables")
args = parser.parse_args()


def fail(message):
    sys.exit(f"power breakdown: FAIL {message}")


def source(path):
    path = os.path.join(args.signoff_out, path)
    if not os.path.isfile(path):
        fail(f"{path} missing")
    return path


# assumed macro power
if not os.path.isfile(args.limits):
    fail(f"{args.limits} missing")
with open(args.limits, "rb") as limits:
    try:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw")
    except tomllib.TOMLDecodeError as error:
        fail(f"{args.limits} unparsed: {error}")
if not macro_mw:
    fail(f"no [power] macro_mw in {args.limits}")

# instance table
path = source("power/instances.tsv")
rows = []
with open(path) as table:
    if table.readline().rstrip("\n").split("\t") != HEADER:
        fail(f"{path}:1 header is not {' '.join(HEADER)}")
    for number, line in enumerate(table, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            watts = []
        if len(fields) != 6 or len(watts) != 4:
            fail(f"{path}:{number} unparsed: {' '.join(line.split())[:100]}")
        # the timer keeps single precision, so a row closes only to about 1e-7
        if abs(sum(watts[:3]) - watts[3]) > 1e-15 + 1e-6 * abs(watts[3]):
            fail(f"{path}:{number} parts do not add up to the total: {' '.join(line.split())[:100]}")
        if not STANDARD_CELL.search(fields[1]) and fields[1] not in macro_mw:
            fail(f"{path}:{number} macro {fields[1]} has no macro_mw in {args.limits}")
        rows.append((fields[0], fields[1], *(1e3 * value for value in watts)))
if not rows:
    fail(f"{path} holds no instance")

# clock tree from the routed nets
path = source("layout/final.def")
clock_tree = set()
gated_macros = set()
clock_nets = 0
inside = False
header = None
with open(path) as layout:
    for line in layout:
        if not inside:
            inside = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        if line.lstrip().startswith("- "):
            header = line
        elif header is not None:
            header += line
        else:
            continue
        # the connections of a net can wrap over several lines, and its first property ends them
        if "+" in line or line.rstrip().endswith(";"):
            if " USE CLOCK" in header:
                clock_nets += 1
                connections = CONNECTION.findall(header.split(" + ")[0])
                for instance, pin in connections:
                    if instance != "PIN" and pin in ("Y", "GCLK"):
                        clock_tree.add(instance.replace("\\", ""))
                if any(pin == "GCLK" for _, pin in connections):
                    gated_macros.update(instance.replace("\\", "") for instance, pin in connections if pin == "clk")
            header = None
if not clock_nets:
    fail(f"{path} has no net with USE CLOCK")
missing = clock_tree - {row[0] for row in rows}
if missing:
    fail(f"clock driver {sorted(missing)[0]} of {path} is not in the instance table")

# chip-enable duty of the macros
path = source("activity/activity.tcl")
enable_duty = {}
with open(path) as activity:
    for number, line in enumerate(activity, 1):
        # the table ends with the loop that applies it to the pins
        if line.startswith("foreach "):
            break
        found = ACTIVITY.match(line.strip())
        if not found:
            fail(f"{path}:{number} unparsed: {' '.join(line.split())[:100]}")
        pin = found.group(1).replace("\\", "")
        if pin.endswith(".ce_in"):
            enable_duty[pin[:-len(".ce_in")]] = float(found.group(3))


# classes and units
def unit_of(name):
    levels = name.split(".")
    if len(levels) == 1:
        return "top level", None
    # a clock gate wrapper directly below the datapath clocks the datapath's own registers
    if levels[0] in ("u_adaptation", "u_datapath") and len(levels) > 2 and not levels[1].endswith("_gate"):
        unit, index = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", levels[1]).groups()
        return levels[0] + "." + unit, index
    return levels[0], None


classes = Counter()
cells = Counter()
units = defaultdict(Counter)
copies = defaultdict(set)
macros = []
for name, cell, internal, switching, leakage, total in rows:
    if cell in macro_mw:
        kind = "SRAM clock pins"
        if name not in enable_duty:
            fail(f"macro {name} has no ce_in activity")
        macros.append((name, cell, enable_duty[name], internal + switching))
    elif cell.startswith(FLOP):
        kind = "flip-flops"
    elif name in clock_tree or cell.startswith("ICG"):
        kind = "clock tree"
    else:
        kind = "other logic"
    cells[kind] += 1
    unit, index = unit_of(name)
    if index:
        copies[unit].add(int(index))
    for counter in (classes, units[unit]):
        counter[kind] += internal + switching
        counter["leakage"] += leakage

# closure
liberty = sum(classes.values())
assumed = sum(macro_mw[cell] for _, cell, _, _ in macros)
grand = liberty + assumed
if abs(sum(row[5] for row in rows) - liberty) > 1e-3 or abs(sum(sum(unit.values()) for unit in units.values()) - liberty) > 1e-3:
    fail(f"the classes or units do not add up to the Liberty total of {liberty:.3f} mW")
try:
    with open(source("report.json")) as report:
        reported = json.load(report)["checks"]["power"]["figures"]["power_mw"]["value"]
except (ValueError, KeyError, TypeError):
    fail("report.json holds no power_mw of the power check")
if abs(grand - reported) > 0.1:
    fail(f"total of {grand:.3f} mW differs from the {reported:.3f} mW of the power check")


# tables
def table(title, header, body):
    widths = [max(len(str(line[column])) for line in [header] + body) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = ["   " + "  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in [header] + body]
    return [f".. table:: {title}", "", rule, lines[0], rule] + lines[1:] + [rule, ""]


def rounded(values, total):
    # round by largest remainder, so a printed column adds up to its printed total
    thousandths = [int(1e3 * value) for value in values]
    order = sorted(range(len(values)), key=lambda index: thousandths[index] - 1e3 * values[index])
    for index in order[:round(1e3 * total) - sum(thousandths)]:
        thousandths[index] += 1
    return [f"{value / 1e3:.3f}" for value in thousandths]


printed = dict(zip(CLASSES, rounded([classes[kind] for kind in CLASSES], liberty)))
body = [[kind, len(rows) if kind == "leakage" else cells[kind], printed[kind]] for kind in CLASSES]
body += [["Liberty total", len(rows), f"{liberty:.3f}"], ["assumed macro power", len(macros), f"{assumed:.3f}"],
         ["total", "", f"{grand:.3f}"]]
text = table("Power by class at SS", ["class", "cells", "mW"], body)

shown = sorted((unit for unit in units if sum(units[unit].values()) > 0.0), key=lambda unit: -sum(units[unit].values()))
columns = [rounded([units[unit][kind] for unit in shown], float(printed[kind])) for kind in CLASSES]
columns.append(rounded([sum(units[unit].values()) for unit in shown], liberty))
body = [[unit + (f"[{min(copies[unit])}-{max(copies[unit])}]" if copies[unit] else "")] + [column[line] for column in columns]
        for line, unit in enumerate(shown)]
body.append(["total"] + [printed[kind] for kind in CLASSES] + [f"{liberty:.3f}"])
text += table("Power by unit at SS in mW, without the assumed macro power",
              ["unit", "SRAM", "flip-flops", "clock tree", "other", "leakage", "total"], body)

# a macro whose clock already comes from a gate has nothing left to save
saving = sum(power * (1 - duty) for name, _, duty, power in macros if name not in gated_macros)
columns = [rounded([power for _, _, _, power in macros], float(printed["SRAM clock pins"])),
           rounded([0.0 if name in gated_macros else power * (1 - duty) for name, _, duty, power in macros], saving)]
body = [[name, f"{100 * duty:.1f}", pins, "gated" if name in gated_macros else part]
        for (name, _, duty, _), pins, part in zip(macros, *columns)]
body.append(["total", "", printed["SRAM clock pins"], f"{saving:.3f}"])
text += table("Chip enable of the macros and the clock-pin power outside enabled cycles",
              ["macro", "ce_in high (%)", "clock pins (mW)", "saving (mW)"], body)

text.append(f"{len(clock_tree)} clock drivers on {clock_nets} clock nets, {grand:.3f} mW against "
            f"{reported:.3f} mW of the power check")
print("\n".join(text))
if args.out:
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")

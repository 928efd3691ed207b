#!/usr/bin/env python3
"""Copy a netlist of release 1.2 with the clock pin of every SRAM macro taken off its own clock gate and put back on
the clock port, as in release 1.1, so that the rest of the release can be compared with 1.1."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--clock", default="clk")
parser.add_argument("--expect", type=int, required=True, help="number of macros to move")
parser.add_argument("--leave", action="append", default=[], help="macro left on its gate (bad input)")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^)\s]+)\s*\)", body)
    return match.group(1).strip() if match else None


# drivers of every gated clock
gate_of = {}
for match in instance.finditer(text):
    if match.group(1).startswith("ICG"):
        net = pin_net(match.group(3), "GCLK")
        if net:
            gate_of[net] = match.group(2).lstrip("\\").strip()

failures = []
moved = []
left = []
edits = []
for match in instance.finditer(text):
    if not match.group(1).startswith("fakeram7_"):
        continue
    name = match.group(2).lstrip("\\").strip()
    net = pin_net(match.group(3), "clk")
    gate = gate_of.get(net)
    own = re.sub(r"\.u_macro$", ".u_macro_gate.u_icg", name)
    if gate != own:
        failures.append(f"{name} clk on {net}, not on its own gate {own}")
        continue
    if any(pattern in name for pattern in args.leave):
        left.append(name)
        print(f"macro_clocks: {name} left on {gate}")
        continue
    start, end = match.span(3)
    body = re.sub(r"\.clk\(\s*" + re.escape(net) + r"\s*\)", f".clk({args.clock})", match.group(3), count=1)
    edits.append((start, end, body))
    moved.append(name)
    print(f"macro_clocks: {name} clk from {gate} onto {args.clock}")

for pattern in args.leave:
    if not any(pattern in name for name in left):
        failures.append(f"no macro {pattern} to leave on its gate")
if len(moved) != args.expect:
    failures.append(f"{len(moved)} macro clocks moved, {args.expect} expected")
for failure in failures:
    print(f"macro_clocks: FAIL {failure}")
if failures:
    sys.exit(1)

for start, end, body in reversed(edits):
    text = text[:start] + body + text[end:]
open(args.out, "w").write(text)
print(f"macro_clocks: {len(moved)} moved, {len(left)} left, written to {args.out}")

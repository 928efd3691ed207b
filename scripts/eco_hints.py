#!/usr/bin/env python3
"""Copy the next-state cones of changed registers into the intermediate netlists of a synthesis.

The netlists hold one assign a gate and $dff cells. The cone of each register's D in the new netlist is traced through
the assigns to register outputs and ports, which keep their names in both, and is added to the old netlist under new
wire names, with the register's D moved onto it. The old cone stays in place, unread.
"""

import argparse
import re
import sys

ASSIGN = re.compile(r"^assign (.+?)=(.+);$")
OPERAND = re.compile(r"\\\S+ ?(?:\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")
DECLARED = re.compile(r"^\s*(?:wire|input|output)\s+(?:\[\d+:\d+\]\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)")


def key(token):
    return token.replace(" ", "")


def base(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split(" ")[0]
    return token.split("[")[0]


def read(path):
    with open(path) as source:
        lines = source.read().split("\n")
    assigns, declared = {}, set()
    for line in lines:
        found = ASSIGN.match(line)
        if found:
            assigns[key(found.group(1))] = found.group(2)
            continue
        found = DECLARED.match(line)
        if found:
            declared.add(found.group(1))
    return lines, assigns, declared


def driven_by(new_lines, old_lines, token):
    pattern = re.compile(r"^\s*\S+\s+(\\\S+|\S+)\s*\(.*\.(\w+)\(" + re.escape(token.strip()) + r"\)")
    hits = [m for line in new_lines if not line.startswith("assign") for m in [pattern.search(line)] if m]
    if len(hits) != 1:
        sys.exit(f"eco: FAIL {len(hits)} cells drive {token.strip()} in the new netlist")
    instance, pin = hits[0].groups()
    prefix = re.escape(instance) + r"\s*\(.*\." + pin + r"\(([^()]+)\)"
    found = [m for line in old_lines for m in [re.search(r"^\s*\S+\s+" + prefix, line)] if m]
    if len(found) != 1:
        sys.exit(f"eco: FAIL {instance}/{pin} found {len(found)} times in the old netlist")
    return found[0].group(1)


def d_of(lines, register, path):
    pattern = re.compile(r"\.D\((.+?)\),\.Q\(" + re.escape(register) + r" ?\)\);")
    hits = [(i, m) for i, line in enumerate(lines) for m in [pattern.search(line)] if m and "$dff" in line]
    if len(hits) != 1:
        sys.exit(f"eco: FAIL {len(hits)} registers with output {register} in {path}")
    return hits[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", action="append", required=True, help="output wire of a changed register")
    parser.add_argument("--wire", default="eco_w")
    parser.add_argument("--names", help="a stage with named wires, for the name of a register that this one hashes")
    args = parser.parse_args()

    new_lines, new_assigns, _ = read(args.new)
    old_lines, _, old_declared = read(args.old)
    if args.wire in old_declared:
        sys.exit(f"eco: FAIL {args.wire} is declared in {args.old}")

    renamed, copied, leaves = {}, [], set()

    def trace(token):
        name = key(token)
        if name in renamed:
            return renamed[name]
        if name not in new_assigns:
            # a generated wire driven by a cell is found again by the cell's name and pin
            if re.fullmatch(r"_\d+_(\[\d+\])?", name):
                token = driven_by(new_lines, old_lines, token)
            elif base(token) not in old_declared:
                sys.exit(f"eco: FAIL {token.strip()} of the cone is not in {args.old}")
            leaves.add(token.strip())
            return token
        expression = new_assigns[name]
        operands = OPERAND.findall(expression)
        mapped = [trace(operand) for operand in operands]
        pieces = OPERAND.split(expression)
        text = pieces[0] + "".join(m + p for m, p in zip(mapped, pieces[1:]))
        renamed[name] = f"{args.wire}[{len(copied)}]"
        copied.append(f"assign {renamed[name]}={text};")
        return renamed[name]

    # a stage without named wires knows a register by the name that an earlier stage assigns to it
    if args.names and not any(".Q(" + register in line for register in args.register for line in old_lines):
        with open(args.names) as source:
            named = source.read()
        hashed = []
        for register in args.register:
            found = re.search(r"assign " + re.escape(register) + r"\s*=\s*(\S+);", named)
            if not found:
                sys.exit(f"eco: FAIL no assign of {register} in {args.names}")
            hashed.append(found.group(1))
        args.register = hashed

    moves = []
    for register in args.register:
        _, found = d_of(new_lines, register, args.new)
        target = trace(found.group(1))
        index, old_found = d_of(old_lines, register, args.old)
        moves.append((index, old_found.group(1), target))

    for index, before, target in moves:
        old_lines[index] = old_lines[index].replace(f".D({before})", f".D({target})", 1)
    end = max(i for i, line in enumerate(old_lines) if line.startswith("endmodule"))
    first_wire = next(i for i, line in enumerate(old_lines) if DECLARED.match(line) and line.lstrip().startswith("wire"))
    width = max(len(copied), 1)
    out_lines = old_lines[:first_wire] + [f"  wire [{width - 1}:0] {args.wire};"] + old_lines[first_wire:end] + copied \
        + old_lines[end:]
    with open(args.out, "w") as out:
        out.write("\n".join(out_lines))
    print(f"eco: {args.out}: {len(copied)} assigns copied from {len(leaves)} signals, D of "
          f"{', '.join(args.register)} moved")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""The wiring that a metal-only ECO changed, from shape lists of the layout before and after it."""

import argparse
import sys
from collections import Counter

KINDS = ("supply", "wire", "macro")


def load(path):
    shapes = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 7 or fields[0] not in KINDS:
                sys.exit(f"changes: FAIL {path}:{number} unparsed: {line.strip()[:100]}")
            shapes.add(tuple(fields[:3]) + tuple(int(value) for value in fields[3:]))
    if not any(shape[0] == "supply" for shape in shapes) or not any(shape[0] == "wire" for shape in shapes):
        sys.exit(f"changes: FAIL {path} lacks supply or signal wiring")
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--supply", required=True, help="the supply net that may gain shapes")
    parser.add_argument("--units", type=int, default=1000, help="database units per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    added = after - before
    removed = before - after
    faults = []
    for kind, net, layer, *_ in sorted(removed):
        if kind != "wire":
            faults.append(f"{kind} {net} lost a shape on {layer}")
    for kind, net, layer, *_ in sorted(added):
        if kind == "macro" or (kind == "supply" and net != args.supply):
            faults.append(f"{kind} {net} gained a shape on {layer}")
    for fault in faults[:10]:
        print(f"changes: {fault}")
    if faults:
        sys.exit(f"changes: FAIL {len(faults)} changes beyond new {args.supply} shapes and rerouted signal wires")

    scale = args.units
    with open(args.out, "w") as out:
        for shape in sorted(before & after):
            if shape[0] == "macro":
                out.write(" ".join(shape[:3]) + " " + " ".join(f"{value / args.units:.3f}" for value in shape[3:]) + "\n")
        for shape in sorted(added | removed):
            out.write(" ".join(shape[:3]) + " " + " ".join(f"{value / args.units:.3f}" for value in shape[3:]) + "\n")

    supply_layers = Counter(shape[2] for shape in added if shape[0] == "supply")
    rerouted = {shape[1] for shape in added | removed if shape[0] == "wire"}
    changed_layers = {shape[2] for shape in added | removed}
    all_layers = {shape[2] for shape in before | after if shape[0] != "macro"}
    print(f"changes: {sum(supply_layers.values())} shapes added to {args.supply}: "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(supply_layers.items())))
    print(f"changes: {len(rerouted)} signal nets rerouted, {sum(1 for s in removed if s[0] == 'wire')} shapes removed "
          f"and {sum(1 for s in added if s[0] == 'wire')} added")
    print(f"changes: layers changed {' '.join(sorted(changed_layers))}")
    print(f"changes: layers unchanged {' '.join(sorted(all_layers - changed_layers))}")


if __name__ == "__main__":
    main()

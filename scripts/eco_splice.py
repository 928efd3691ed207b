#!/usr/bin/env python3
"""Put the wiring of a scratch route into the patched DEF, clock nets aside.

The scratch route held every clock net as special wiring, so its NETS section lacks them; they keep the entries of the
patched DEF, and every other net takes the scratch route's entry. With --compare, the clock nets of two DEFs are
compared instead, entry by entry, and any difference fails.
"""

import argparse
import sys


def sections(path):
    with open(path) as source:
        lines = source.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    nets, order, entry = {}, [], []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            if name in nets:
                sys.exit(f"eco: FAIL net {name} twice in {path}")
            nets[name] = "".join(entry)
            order.append(name)
            entry = []
    if entry:
        sys.exit(f"eco: FAIL unterminated net entry in {path}")
    return lines[:start + 1], nets, order, lines[end:]


def supply_pins_last(lines):
    """The reader makes pins in the order of the file, and the 1.0 database made its supply pins last."""
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END PINS"))
    pins, entry = [], []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            pins.append(entry)
            entry = []
    if entry:
        sys.exit("eco: FAIL unterminated pin entry")
    supply = [pin for pin in pins if "+ SPECIAL" in pin[0]]
    signal = [pin for pin in pins if "+ SPECIAL" not in pin[0]]
    return lines[:start + 1] + [line for pin in signal + supply for line in pin] + lines[end:]


def is_clock(entry):
    return "+ USE CLOCK" in entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF with the new cells and unrouted nets")
    parser.add_argument("--routed", help="DEF of the scratch route")
    parser.add_argument("--out")
    parser.add_argument("--compare", help="a DEF whose clock nets must equal those of --patched")
    args = parser.parse_args()

    head, patched, order, tail = sections(args.patched)
    clocks = [name for name in order if is_clock(patched[name])]
    if not clocks:
        sys.exit(f"eco: FAIL no clock nets in {args.patched}")

    if args.compare:
        _, other, _, _ = sections(args.compare)
        other_clocks = {name for name, entry in other.items() if is_clock(entry)}
        differ = [name for name in clocks if other.get(name) != patched[name]]
        extra = sorted(other_clocks - set(clocks))
        for name in differ[:20]:
            print(f"eco: clock net {name} differs")
        for name in extra[:20]:
            print(f"eco: clock net {name} only in {args.compare}")
        if differ or extra:
            print(f"eco: FAIL {len(differ)} of {len(clocks)} clock nets differ, {len(extra)} added")
            sys.exit(1)
        print(f"eco: {len(clocks)} clock nets equal, wires and vias")
        return

    _, routed, _, _ = sections(args.routed)
    missing = [name for name in order if not is_clock(patched[name]) and name not in routed]
    if missing:
        sys.exit(f"eco: FAIL {len(missing)} nets missing from {args.routed}, {missing[0]} first")
    leaked = [name for name in clocks if name in routed and "ROUTED" in routed[name]]
    if leaked:
        sys.exit(f"eco: FAIL clock net {leaked[0]} was routed as a regular net")
    changed = 0
    with open(args.out, "w") as out:
        out.writelines(supply_pins_last(head))
        for name in order:
            entry = patched[name] if is_clock(patched[name]) else routed[name]
            changed += entry != patched[name]
            out.write(entry)
        out.writelines(tail)
    print(f"eco: {len(order)} nets, {len(clocks)} clock nets kept, {changed} nets with new wiring")


if __name__ == "__main__":
    main()

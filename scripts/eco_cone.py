#!/usr/bin/env python3
"""Copy the fan-in cones of changed registers from a new netlist into an old one.

The cone of each register's data pin is traced in the new netlist back to registers, clock gates, macros and ports,
which are found in the old netlist by name. Its gates are added under new names, the register's data pin is moved onto
the copy, and the gates of the old netlist that then drive nothing are removed.
"""

import argparse
import glob
import os
import re
import sys

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NAME = re.compile(r"\\\S+\s|[^,{}\s]+")
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$", re.S)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, directions):
        with open(path) as source:
            text = source.read()
        start = text.index("module ")
        head_end = text.index(";", start) + 1
        body_end = text.rindex("endmodule")
        self.head = text[:head_end]
        self.tail = text[body_end:]
        self.statements = []
        self.cells = {}
        self.ports = {}
        self.wires = set()
        self.spelling = {}
        for chunk in split_statements(text[head_end:body_end]):
            declaration = DECLARATION.match(chunk)
            if declaration:
                kind, _, msb, lsb, names = declaration.groups()
                for name in names.rstrip().rstrip(";").split(","):
                    name = clean(name)
                    if not name:
                        continue
                    bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
                    if kind == "wire":
                        self.wires.add(name)
                    else:
                        for bit in bits:
                            self.ports[bit] = kind
                self.statements.append(("declaration", chunk, None))
                continue
            match = STATEMENT.match(chunk)
            if not match:
                sys.exit(f"eco: FAIL unparsed statement in {path}: {chunk.strip()[:80]}")
            master, name, connections = match.groups()
            name = clean(name)
            if master not in directions:
                sys.exit(f"eco: FAIL cell {master} of {name} has no LEF view")
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = NAME.findall(net[1:-1])
                    for i, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - i}]"] = clean(bit)
                        self.spelling[clean(bit)] = bit.strip() + (" " if bit.strip().startswith("\\") else "")
                    continue
                pins[pin] = clean(net)
                self.spelling[clean(net)] = net.strip() + (" " if net.strip().startswith("\\") else "")
            self.cells[name] = {"master": master, "pins": pins}
            self.statements.append(("cell", chunk, name))
        self.directions = directions
        self.index()

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
            elif kind == "output":
                self.loads.setdefault(port, set()).add(("port", port))
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                if not net:
                    continue
                if self.directions[cell["master"]].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))

    def is_boundary(self, name):
        pins = self.directions[self.cells[name]["master"]]
        return "CLK" in pins or "clk" in pins

    def is_kept(self, name):
        return not re.search(r"_\d+_$", name)

    def cone(self, register, pin):
        gates, leaves, seen = [], {}, set()
        stack = [self.cells[register]["pins"][pin]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                sys.exit(f"eco: FAIL net {net} in the cone of {register} has no driver")
            source, source_pin = self.driver[net]
            # registers, clock gates, macros and the instantiated gates end a cone
            if source == "port" or self.is_boundary(source) or self.is_kept(source):
                leaves[net] = (source, source_pin)
                continue
            gates.append(source)
            for input_pin, input_net in self.cells[source]["pins"].items():
                if self.directions[self.cells[source]["master"]].get(input_pin) != "OUTPUT" and input_net:
                    stack.append(input_net)
        return gates, leaves, seen

    def net_of(self, source, pin):
        if source == "port":
            if source not in self.ports and pin not in self.ports:
                sys.exit(f"eco: FAIL port {pin} missing from the old netlist")
            return pin
        if source not in self.cells:
            sys.exit(f"eco: FAIL leaf {source} of the cone missing from the old netlist")
        net = self.cells[source]["pins"].get(pin)
        if not net:
            sys.exit(f"eco: FAIL leaf {source}/{pin} of the cone unconnected in the old netlist")
        return net


def split_statements(body):
    statement, escaped = [], False
    for char in body:
        statement.append(char)
        if char == "\\":
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        elif char == ";" and not escaped:
            yield "".join(statement)
            statement = []
    rest = "".join(statement).strip()
    if rest:
        sys.exit(f"eco: FAIL text after the last statement: {rest[:80]}")


def family(master):
    return re.sub(r"x\d*(p\d+)?f?_ASAP7_75t_[A-Z]+$", "", master)


COMMUTATIVE = re.compile(r"(N?AND|N?OR|XN?OR)\d$")


def gate_key(master, inputs):
    kind = family(master)
    if COMMUTATIVE.match(kind):
        return kind, tuple(sorted(inputs.values()))
    return kind, tuple(sorted(inputs.items()))


def patch(old, new, registers, prefix):
    """Copy each cone gate unless the old netlist has a gate of the same function on the same signals."""
    rename, copies, removed, traced, alias = {}, [], [], set(), {}

    # single-output gates of the old netlist by function and inputs, seen through buffers
    def root(net):
        while net in old.driver and old.driver[net][0] != "port":
            source = old.driver[net][0]
            if family(old.cells[source]["master"]) != "BUF":
                break
            net = old.cells[source]["pins"]["A"]
        return net

    index = {}
    for name in sorted(old.cells):
        cell = old.cells[name]
        if old.is_boundary(name):
            continue
        outputs = [n for p, n in cell["pins"].items() if old.directions[cell["master"]].get(p) == "OUTPUT"]
        if len(outputs) != 1 or not outputs[0]:
            continue
        inputs = {p: root(n) for p, n in cell["pins"].items() if old.directions[cell["master"]].get(p) != "OUTPUT"}
        index.setdefault(gate_key(cell["master"], inputs), outputs[0])

    def resolve(net):
        if net in rename:
            return rename[net]
        source, _ = new.driver[net]
        cell = new.cells[source]
        outputs = [p for p in cell["pins"] if new.directions[cell["master"]].get(p) == "OUTPUT"]
        inputs = {p: resolve(n) for p, n in cell["pins"].items() if p not in outputs and n}
        if family(cell["master"]) == "BUF":
            rename[net] = inputs["A"]
            if inputs["A"] is None:
                alias[net] = cell["pins"]["A"]
            return rename[net]
        if None not in inputs.values():
            key = gate_key(cell["master"], {p: root(n) for p, n in inputs.items()})
            if len(outputs) == 1 and key in index:
                rename[net] = index[key]
                print(f"eco: {source} of the cone is {index[key]} of the old netlist")
                return rename[net]
        if source not in copies:
            copies.append(source)
        rename[net] = None
        return None

    for register, pin in registers:
        if register not in old.cells:
            sys.exit(f"eco: FAIL register {register} missing from the old netlist")
        gates, leaves, seen = new.cone(register, pin)
        traced |= seen
        for net, (source, source_pin) in leaves.items():
            rename[net] = old.net_of(source, source_pin)
            print(f"eco: leaf {source}/{source_pin} on {rename[net]}")
        resolve(new.cells[register]["pins"][pin])

    added, new_nets = [], {}
    for source in sorted(copies):
        cell = new.cells[source]
        pins = {}
        for pin, net in cell["pins"].items():
            while net in alias:
                net = alias[net]
            if rename.get(net) is not None:
                pins[pin] = rename[net]
            elif net and net in traced and (net in rename or new.directions[cell["master"]].get(pin) == "OUTPUT"):
                new_nets.setdefault(net, f"{prefix}net_{len(new_nets)}")
                pins[pin] = new_nets[net]
            else:
                pins[pin] = ""
        added.append({"from": source, "name": f"{prefix}{len(added)}", "master": cell["master"], "pins": pins})
    moved = []
    for register, pin in registers:
        target = new.cells[register]["pins"][pin]
        while target in alias:
            target = alias[target]
        target = rename[target] if rename.get(target) is not None else new_nets[target]
        moved.append((register, pin, old.cells[register]["pins"][pin], target))
        old.cells[register]["pins"][pin] = target
    for cell in added:
        old.cells[cell["name"]] = {"master": cell["master"], "pins": cell["pins"]}
    old.index()

    # sweep the gates that drive nothing now
    swept = True
    while swept:
        swept = False
        for name in list(old.cells):
            cell = old.cells[name]
            if old.is_boundary(name) or name.startswith(prefix):
                continue
            outputs = [net for pin, net in cell["pins"].items() if old.directions[cell["master"]].get(pin) == "OUTPUT"]
            if not outputs or any(old.loads.get(net) for net in outputs if net):
                continue
            removed.append(name)
            del old.cells[name]
            old.index()
            swept = True
    return added, sorted(new_nets.values()), moved, removed


def write(old, path, added, new_nets, moved, removed):
    removed = set(removed)
    moved = {register: (pin, target) for register, pin, _, target in moved}
    before = set(old.wires)
    used = set(old.driver) | set(old.loads)
    spell = lambda net: old.spelling.get(net, net) if net else ""
    lines = [old.head]
    last_declaration = max(i for i, (kind, _, _) in enumerate(old.statements) if kind == "declaration")
    for i, (kind, text, name) in enumerate(old.statements):
        if kind == "cell":
            if name in removed:
                continue
            if name in moved:
                pin, target = moved[name]
                text, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, f".{pin}({spell(target)})", text)
                if count != 1:
                    sys.exit(f"eco: FAIL pin {pin} of {name} found {count} times")
            lines.append(text)
        else:
            declaration = DECLARATION.match(text)
            names = [clean(n) for n in declaration.group(5).rstrip().rstrip(";").split(",") if clean(n)]
            if declaration.group(1) == "wire" and declaration.group(2) is None and len(names) == 1 \
                    and names[0] in before and names[0] not in used:
                continue
            lines.append(text)
        if i == last_declaration:
            lines.extend(f"\n  wire {net};" for net in new_nets)
    for cell in added:
        pins = ",\n".join(f"    .{pin}({spell(net)})" for pin, net in cell["pins"].items())
        lines.append(f"\n  {cell['master']} {cell['name']} (\n{pins});")
    lines.append("\n" + old.tail)
    with open(path, "w") as out:
        out.write("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--old", required=True, help="netlist to patch")
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", action="append", required=True, help="INSTANCE/PIN of a changed register")
    parser.add_argument("--lef", action="append", required=True, help="LEF files or patterns for pin directions")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", help="the edit as Tcl lists, for the layout")
    args = parser.parse_args()

    lefs = sorted(f for pattern in args.lef for f in glob.glob(os.path.expandvars(pattern)))
    if not lefs:
        sys.exit("eco: FAIL no LEF files")
    directions = read_directions(lefs)
    new = Netlist(args.new, directions)
    old = Netlist(args.old, directions)
    clashes = [n for n in old.cells if n.startswith(args.prefix)]
    if clashes:
        sys.exit(f"eco: FAIL {len(clashes)} cells of the old netlist already start with {args.prefix}")
    registers = [tuple(r.rsplit("/", 1)) for r in args.register]
    added, new_nets, moved, removed = patch(old, new, registers, args.prefix)
    write(old, args.out, added, new_nets, moved, removed)

    for register, pin, before, after in moved:
        print(f"eco: {register}/{pin} moves from {before} to {after}")
    print(f"eco: {len(added)} cells added, {len(removed)} removed, {len(new_nets)} nets added")
    for cell in added:
        print(f"eco: add {cell['name']} {cell['master']} (from {cell['from']})")
    for name in removed:
        print(f"eco: remove {name}")

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write(f"# written by scripts/eco_cone.py from {args.new} and {args.old}\n")
            out.write("set eco_added {\n")
            for cell in added:
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in cell["pins"].items())
                out.write(f"    {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
            out.write("}\nset eco_nets {\n")
            for net in new_nets:
                out.write(f"    {{{net}}}\n")
            out.write("}\nset eco_moved {\n")
            for register, pin, before, after in moved:
                out.write(f"    {{{{{register}}} {pin} {{{before}}} {{{after}}}}}\n")
            out.write("}\nset eco_removed {\n")
            for name in removed:
                out.write(f"    {{{name}}}\n")
            out.write("}\n")


if __name__ == "__main__":
    main()

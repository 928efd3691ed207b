import argparse
import fnmatch
import re
import sys

from notes_tables import literals, table

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}


def block_ports(verilog):
    """Directions and bits of the block's ports, from the module header of its netlist."""
    ports = {}
    text = open(verilog).read()
    module = re.search(r"^module thc\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL no module thc in {verilog}")
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                module.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            bits = [f"{name}[{index}]" for index in range(low, high + 1)]
        else:
            bits = [name]
        ports[name] = (direction, bits)
    if not ports:
        sys.exit(f"FAIL no ports in the module header of {verilog}")
    return ports


def expand(names, ports):
    """Port bits that the notes' names stand for: a bus, a bit, a range name[a:b] or a pattern."""
    bits = []
    everything = [bit for _, port_bits in ports.values() for bit in port_bits]
    for name in names:
        span = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
        if span:
            low, high = sorted((int(span.group(2)), int(span.group(3))))
            found = [f"{span.group(1)}[{index}]" for index in range(low, high + 1)]
        elif name in ports:
            found = ports[name][1]
        elif "[" in name:
            found = [name] if name in everything else []
        else:
            found = [bit for bit in everything if fnmatch.fnmatchcase(bit.split("[")[0], name)]
        missing = [bit for bit in found if bit not in everything]
        if not found or missing:
            sys.exit(f"FAIL the notes' port name {name} matches no port of the block")
        bits += found
    return bits


def number(text, what):
    try:
        return float(text)
    except ValueError:
        sys.exit(f"FAIL {what}: {text!r} is not a number")


def ports_list(bits):
    return "[get_ports {" + " ".join(bits) + "}]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", required=True)
    parser.add_argument("--netlist", required=True, help="the block's netlist, for its ports")
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    parser.add_argument("--instance", default="u_thc")
    parser.add_argument("--verilog", help="the parent netlist to write")
    parser.add_argument("--base", required=True, help="clocks, drives, budgets and constants")
    parser.add_argument("--exceptions", required=True, help="the reset bounds and the scan enable's launches")
    args = parser.parse_args()

    ports = block_ports(args.netlist)
    corner = CORNERS[args.corner]

    if args.verilog:
        with open(args.verilog, "w") as out:
            out.write("// parent of the block for the read-back of its views, written by scripts/parent_constraints.py\n")
            out.write(f"module thc_parent ({', '.join(ports)});\n")
            for name, (direction, bits) in ports.items():
                width = re.fullmatch(r"\w+\[(\d+)\]", bits[-1])
                span = f"[{int(width.group(1))}:0] " if len(bits) > 1 else ""
                out.write(f"  {direction} {span}{name};\n")
            connections = ", ".join(f".{name}({name})" for name in ports)
            out.write(f"  thc {args.instance} ({connections});\n")
            out.write("endmodule\n")

    clocks = {}
    for row in table(args.notes, "Clocks"):
        if row["mode"] == args.mode:
            clocks[row["clock"]] = (number(row["period"], "clock period"), number(row["setup uncertainty"], "uncertainty"),
                                    number(row["hold uncertainty"], "uncertainty"))
    if set(clocks) != {"clk", "hclk"}:
        sys.exit(f"FAIL the notes' clock table gives {sorted(clocks)} in {args.mode}, not clk and hclk")
    means = {}
    for row in table(args.notes, "Mean clock arrival at the registers"):
        means[row["clock"]] = number(row[corner], f"mean arrival of {row['clock']} at {corner}")
    if set(means) != set(clocks):
        sys.exit("FAIL the notes' mean arrivals do not name both clocks")

    lines = [f"# parent of the block in {args.mode} mode at {corner}, from the integration notes alone,"
             " written by scripts/parent_constraints.py"]
    for name, (period, setup, hold) in clocks.items():
        lines += [f"create_clock -name {name} -period {period:g} [get_ports {name}]",
                  f"set_clock_uncertainty -setup {setup:g} [get_clocks {name}]",
                  f"set_clock_uncertainty -hold {hold:g} [get_clocks {name}]"]
    lines.append("set_propagated_clock [all_clocks]")

    for row in table(args.notes, "Ports held constant"):
        if row["mode"] == args.mode:
            lines.append(f"set_case_analysis {row['value']} {ports_list(expand(literals(row['port']), ports))}")

    drive = {row["direction"]: row for row in table(args.notes, "Port drive")}
    if set(drive) != {"input", "output"}:
        sys.exit("FAIL the notes' drive table does not give inputs and outputs")
    inputs = [bit for name, (direction, bits) in ports.items() if direction == "input" for bit in bits]
    outputs = [bit for name, (direction, bits) in ports.items() if direction == "output" for bit in bits]
    lines.append(f"set_driving_cell -lib_cell {drive['input']['driving cell']} {ports_list(inputs)}")
    lines.append(f"set_load {number(drive['output']['load'], 'load'):g} {ports_list(outputs)}")

    title = {"func": "Port budgets in functional mode", "shift": "Port budgets in scan shift"}[args.mode]
    delayed = {}
    for row in table(args.notes, title):
        clock = row["clock"]
        if clock not in clocks:
            sys.exit(f"FAIL the notes' budget row {row['ports']} names clock {clock}")
        bits = expand(literals(row["ports"]), ports)
        for kind, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
            if not row[f"{kind} max"]:
                continue
            late = number(row[f"{kind} max"], f"{kind} budget")
            early = number(row[f"{kind} min"], f"{kind} budget")
            wrong = [bit for bit in bits if ports_name(bit, ports)[0] != kind]
            if wrong:
                sys.exit(f"FAIL the notes give {kind} budgets to {' '.join(wrong)}")
            # the budgets count from the mean arrival: an input comes that much later, and an output is taken that much later
            if kind == "input":
                late, early = late + means[clock], early + means[clock]
            else:
                late, early = late - means[clock], early - means[clock]
            add = " -add_delay" if any(bit in delayed for bit in bits) else ""
            if add and not all(bit in delayed for bit in bits):
                sys.exit(f"FAIL the notes' row {row['ports']} gives a second clock to only some of its ports")
            lines.append(f"{command} -clock {clock} -max {late:.3f}{add} {ports_list(bits)}")
            lines.append(f"{command} -clock {clock} -min {early:.3f}{add} {ports_list(bits)}")
            for bit in bits:
                delayed.setdefault(bit, []).append(clock)
    with open(args.base, "w") as out:
        out.write("\n".join(lines) + "\n")

    lines = [f"# exceptions of the parent in {args.mode} mode at {corner}, from the integration notes,"
             " written by scripts/parent_constraints.py"]
    for row in table(args.notes, "Bounded paths"):
        if row["mode"] != args.mode:
            continue
        bits = expand(literals(row["port"]), ports)
        own = set(clock for bit in bits for clock in delayed.get(bit, []))
        if len(own) != 1:
            sys.exit(f"FAIL the notes' bound on {row['port']} has no single clock of its own")
        bound = number(row["bound"], "bound") + means[own.pop()]
        lines.append(f"set_max_delay -ignore_clock_latency {bound:.3f} -from {ports_list(bits)} -to [get_clocks {row['to clock']}]")
        if row["hold check"] == "none":
            lines.append(f"set_false_path -hold -from {ports_list(bits)} -to [get_clocks {row['to clock']}]")
    for bit, bit_clocks in sorted(delayed.items()):
        if len(bit_clocks) > 1:
            # an input timed against both clocks reaches each clock's registers on that clock's launch only
            for launch in bit_clocks:
                for capture in bit_clocks:
                    if launch != capture:
                        lines.append(f"set_false_path -from [get_clocks {launch}] -through [get_pins {{{args.instance}/{bit}}}]"
                                     f" -to [get_clocks {capture}]")
    with open(args.exceptions, "w") as out:
        out.write("\n".join(lines) + "\n")


def ports_name(bit, ports):
    return ports[bit.split("[")[0]]


if __name__ == "__main__":
    main()

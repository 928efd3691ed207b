import argparse
import gzip
import re
import sys

# the model writer keeps a hold arc that the constraints make false when the exception is given with -to, and calls
# every check on an asynchronous set a setup check
REMOVED = {
    "func": [("hresetn", "clk", "hold_rising", "set_false_path -hold -from hresetn -to clk: removal at the fabric reset synchronizer")],
    "shift": [("scan_en", "hclk", "hold_rising", "set_false_path -hold -from clk -to hclk: scan_en reaches the hclk registers as a bounded crossing")],
}
RECOVERY = {
    "func": [("rst_n", "clk", "u_rst_core reaches SETN of the core reset synchronizer"),
             ("rst_n", "hclk", "u_rst_core_h reaches SETN of the core reset synchronizer on hclk"),
             ("hresetn", "clk", "u_rst_fabric reaches SETN of the fabric reset synchronizer")],
    "shift": [],
}
# clock-to-output arcs and clock tree paths come from the writer without the constraints' derates
DERATED = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")


def pins(text):
    """Start and end of each pin group of the cell."""
    found = {}
    for match in re.finditer(r'\n(\s*)pin\("([^"]+)"\) \{', text):
        depth = 0
        for at in range(match.end() - 1, len(text)):
            if text[at] == "{":
                depth += 1
            elif text[at] == "}":
                depth -= 1
                if depth == 0:
                    found[match.group(2)] = (match.start(), at + 1)
                    break
    return found


def arcs(body):
    """Start, end and text of each timing group of a pin."""
    found = []
    for match in re.finditer(r"\n\s*timing\(\) \{", body):
        depth = 0
        for at in range(match.end() - 1, len(body)):
            if body[at] == "{":
                depth += 1
            elif body[at] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.start(), at + 1, body[match.start():at + 1]))
                    break
    return found


def field(arc, name):
    match = re.search(name + r' : "?(\w+)"?;', arc)
    return match.group(1) if match else ""


def scale_values(arc, factor, groups, offset=0.0):
    def scale(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) * factor + offset:.2f}", match.group(2))
        return match.group(1) + values

    pattern = r"((?:" + "|".join(groups) + r")\(\w+\) \{\s*values\()([^;]*)"
    scaled, count = re.subn(pattern, scale, arc)
    return scaled, count


def driver_tables(library, cell):
    """Rise and fall delay tables of a buffer's output, as (slews, loads, rows)."""
    opener = gzip.open if library.endswith(".gz") else open
    text = opener(library, "rt").read()
    at = text.find(f"cell ({cell})")
    if at < 0:
        sys.exit(f"liberty: FAIL no cell {cell} in {library}")
    end = text.find("\n  cell (", at + 1)
    body = text[at:end if end > 0 else len(text)]
    tables = {}
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        match = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^;]*)\);', body)
        if not match:
            sys.exit(f"liberty: FAIL no {kind} table of {cell} in {library}")
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
        tables[kind] = (slews, loads, rows)
    return tables


def interpolate(axis, value):
    """Index and share of a value on an axis, extrapolating past its ends."""
    step = 0
    while step < len(axis) - 2 and value > axis[step + 1]:
        step += 1
    return step, (value - axis[step]) / (axis[step + 1] - axis[step])


def table_value(table, slew, load):
    slews, loads, rows = table
    row, across = interpolate(slews, slew)
    column, down = interpolate(loads, load)

    def at(k, m):
        return rows[k][m]

    low = at(row, column) + down * (at(row, column + 1) - at(row, column))
    high = at(row + 1, column) + down * (at(row + 1, column + 1) - at(row + 1, column))
    return low + across * (high - low)


def check_value(text, arc, group, related, constrained):
    """A check table of an arc at the clock's and the data's transition."""
    match = re.search(group + r"\((\w+)\) \{\s*values\(([^;]*)\);", arc)
    if not match:
        sys.exit(f"liberty: FAIL no {group} table in an arc")
    template = re.search(r"lu_table_template\(" + match.group(1) + r"\) \{([^}]*)\}", text)
    if not template or "related_pin_transition" not in template.group(1).split("variable_2")[0]:
        sys.exit(f"liberty: FAIL template {match.group(1)} is not by related and constrained transition")
    index = [[float(value) for value in found.split(",")] for found in re.findall(r'index_\d\("([^"]*)"\)', template.group(1))]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(2))]
    return table_value((index[0], index[1], rows), related, constrained)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=sorted(REMOVED), required=True)
    parser.add_argument("--late", type=float, required=True, help="the constraints' late cell and net derate")
    parser.add_argument("--early", type=float, required=True, help="the constraints' early cell and net derate")
    parser.add_argument("--measure", help="the writing session's log, with each input's hold slack under the parent's driver")
    parser.add_argument("--driver-library", help="the kit's Liberty that holds the driver")
    parser.add_argument("--driver", help="the parent's driving cell")
    parser.add_argument("--hold-uncertainty", action="append", default=[], help="CLOCK:PS")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.input).read()
    failed = False

    # the writer times each data input's net from an ideal source, so the net's wire counts again beside the parent's
    # driver, and the pin's hold check comes out optimistic; each hold check is raised to what the writing session
    # measured with the parent's driver on every input, where that is more
    calibration = {}
    raised = []
    if args.measure:
        tables = driver_tables(args.driver_library, args.driver)
        spans = pins(text)

        def capacitance(pin, edge):
            found = re.search(edge + r"_capacitance_range \(([-0-9.]+), ([-0-9.]+)\)", text[slice(*spans[pin])]) \
                if pin in spans else None
            if not found:
                sys.exit(f"liberty: FAIL no {edge} capacitance range on {pin}")
            return float(found.group(1))

        def drive(edge, load):
            delay = table_value(tables[f"cell_{edge}"], 0.0, load) - table_value(tables[f"cell_{edge}"], 0.0, 0.0)
            return delay, table_value(tables[f"{edge}_transition"], 0.0, load)

        uncertainty = dict((clock, float(value)) for clock, value in (item.split(":") for item in args.hold_uncertainty))
        for line in open(args.measure):
            match = re.match(r"views: hold (\S+) (rise|fall) (\w+) ([-0-9.]+)$", line.strip())
            if not match:
                continue
            pin, edge, clock, slack = match.group(1), match.group(2), match.group(3), float(match.group(4))
            data_delay, data_slew = drive(edge, capacitance(pin, edge))
            clock_delay, clock_slew = drive("rise", capacitance(clock, "rise"))
            calibration[(pin, clock, edge)] = (data_delay - clock_delay - uncertainty[clock] - slack, clock_slew, data_slew)
        if not calibration:
            print(f"liberty: FAIL no hold measured in {args.measure}")
            failed = True

    removed = {(pin, clock, kind): reason for pin, clock, kind, reason in REMOVED[args.mode]}
    recovery = {(pin, clock): reason for pin, clock, reason in RECOVERY[args.mode]}
    seen = set()
    scaled = 0
    output = []
    last = 0
    for pin, (start, end) in sorted(pins(text).items(), key=lambda item: item[1][0]):
        body = text[start:end]
        edited = []
        cut = 0
        for arc_start, arc_end, arc in arcs(body):
            clock = field(arc, "related_pin")
            kind = field(arc, "timing_type")
            edited.append(body[cut:arc_start])
            cut = arc_end
            if (pin, clock, kind) in removed:
                seen.add((pin, clock, kind))
                print(f"liberty: removed {kind} of {pin} on {clock}, {removed[(pin, clock, kind)]}")
                continue
            if kind == "setup_rising" and (pin, clock) in recovery:
                seen.add((pin, clock))
                arc = arc.replace("timing_type : setup_rising;", "timing_type : recovery_rising;")
                print(f"liberty: setup_rising of {pin} on {clock} made recovery_rising, {recovery[(pin, clock)]}")
            if kind == "hold_rising":
                for edge in ("rise", "fall"):
                    if (pin, clock, edge) not in calibration:
                        continue
                    needed, clock_slew, data_slew = calibration.pop((pin, clock, edge))
                    present = check_value(text, arc, f"{edge}_constraint", clock_slew, data_slew)
                    if needed > present + 0.005:
                        arc, _ = scale_values(arc, 1.0, (f"{edge}_constraint",), needed - present)
                        raised.append(f"{edge} {pin} on {clock} by {needed - present:.2f} ps")
            if kind in DERATED:
                # the early times of a clock-to-output arc stand in the group with an sdf_cond
                early = "sdf_cond" in arc or kind == "min_clock_tree_path"
                arc, count = scale_values(arc, args.early if early else args.late, ("cell_rise", "cell_fall"))
                if not count:
                    print(f"liberty: FAIL no delay table in the {kind} arc of {pin}")
                    failed = True
                scaled += 1
            edited.append(arc)
        edited.append(body[cut:])
        output.append(text[last:start])
        output.append("".join(edited))
        last = end
    output.append(text[last:])
    result = "".join(output)

    for key in list(removed) + list(recovery):
        if key not in seen:
            print(f"liberty: FAIL arc {' '.join(key)} not found in {args.input}")
            failed = True
    if not scaled:
        print(f"liberty: FAIL no clock-to-output arc or clock tree path in {args.input}")
        failed = True
    for item in raised:
        print(f"liberty: hold raised on {item}")
    for key in calibration:
        if (key[0], key[1], "hold_rising") in removed:
            continue
        print(f"liberty: FAIL hold measured on {' '.join(key)}, which the view lacks")
        failed = True
    print(f"liberty: hold raised on {len(raised)} arcs to the writing session's measure with the parent's driver")
    print(f"liberty: {scaled} clock-to-output arcs and clock tree paths derated by {args.early} early and {args.late} late")

    # the derated clock tree paths equal the arrivals that the writing session measured
    insertions = re.findall(r"^views: insertion (\w+) min ([-0-9.]+) max ([-0-9.]+)", open(args.measure).read(), re.M) \
        if args.measure else []
    if args.measure and len(insertions) != 2:
        print(f"liberty: FAIL {len(insertions)} clock insertions in {args.measure}, not 2")
        failed = True
    for clock, low, high in insertions:
        body = result[slice(*pins(result)[clock])]
        for side, measured in (("min", float(low)), ("max", float(high))):
            match = re.search(r"timing_type : " + side + r"_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([-0-9.]+)", body)
            if not match:
                print(f"liberty: FAIL no {side}_clock_tree_path on {clock}")
                failed = True
                continue
            gap = float(match.group(1)) - measured
            ok = abs(gap) <= 0.1
            print(f"liberty: {'PASS' if ok else 'FAIL'} {clock} {side} clock tree path {float(match.group(1)):.2f} ps,"
                  f" flip-flop arrival {measured:.2f} ps")
            failed |= not ok
    if failed:
        sys.exit(1)
    with open(args.output, "w") as out:
        out.write(result)


if __name__ == "__main__":
    main()

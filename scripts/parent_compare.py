import argparse
import re
import sys

from notes_tables import literals, table
from parent_constraints import CORNERS, block_ports, expand

OPTIMISTIC_PS = 2.0
PESSIMISTIC_PS = 10.0
INSERTION_PS = 5.0
MEAN_PS = 1.0


def read_rows(path):
    rows = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        fields = line.split("\t")
        if fields[0] == "check" and len(fields) == 8:
            rows.append(fields)
        elif fields[0] in ("arrival", "mean", "pin") and len(fields) >= 3:
            rows.append(fields)
        else:
            sys.exit(f"FAIL {path}:{number} unparsed line: {line}")
    return rows


def checks(rows):
    found = {}
    for _, pin, clock, role, edge, delay, slack, endpoint in (row for row in rows if row[0] == "check"):
        found[(pin, clock, role, edge)] = (float(slack), endpoint)
    return found


def clock_tree_paths(liberty, slews):
    """The rising min and max clock tree path of each clock pin at the slew that the parent gives it."""
    text = open(liberty).read()
    found = {}
    for pin in ("clk", "hclk"):
        at = text.find(f'pin("{pin}")')
        if at < 0:
            sys.exit(f"FAIL no pin {pin} in {liberty}")
        body = text[at:text.find("\n    pin(", at + 1)]
        for side in ("min", "max"):
            match = re.search(r"timing_type : " + side + r"_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\(\"([-0-9.,]+)",
                              body)
            template = re.search(r"lu_table_template\(" + (match.group(1) if match else "") + r"\) \{[^}]*index_1\(\"([-0-9.,]+)",
                                 text) if match else None
            if not match or not template:
                sys.exit(f"FAIL no rising {side}_clock_tree_path table on {pin} in {liberty}")
            values = [float(value) for value in match.group(2).split(",")]
            index = [float(value) for value in template.group(1).split(",")]
            if len(values) != len(index):
                sys.exit(f"FAIL the {side}_clock_tree_path of {pin} does not fit its template")
            slew = min(max(slews[pin], index[0]), index[-1])
            step = max(k for k in range(len(index) - 1) if index[k] <= slew) if slew > index[0] else 0
            share = (slew - index[step]) / (index[step + 1] - index[step])
            found[(pin, side)] = values[step] + share * (values[step + 1] - values[step])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty-checks", required=True)
    parser.add_argument("--flat-checks", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--notes", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--corner", choices=sorted(CORNERS), required=True)
    args = parser.parse_args()

    label = f"{args.mode} {CORNERS[args.corner]}"
    liberty_rows = read_rows(args.liberty_checks)
    flat_rows = read_rows(args.flat_checks)
    liberty = checks(liberty_rows)
    flat = checks(flat_rows)
    if not liberty or not flat:
        sys.exit(f"FAIL {label}: no checks read")
    failed = 0

    def report(ok, text):
        nonlocal failed
        print(("PASS " if ok else "FAIL ") + f"{label}: {text}")
        failed |= not ok

    # one check per pin, clock, kind and edge in both runs, within the bounds
    only_liberty = sorted(set(liberty) - set(flat))
    only_flat = sorted(set(flat) - set(liberty))
    for key in only_liberty:
        report(0, f"{' '.join(key)} only in the Liberty run, slack {liberty[key][0]:.1f} ps")
    for key in only_flat:
        report(0, f"{' '.join(key)} only in the flat run, slack {flat[key][0]:.1f} ps at {flat[key][1]}")
    both = sorted(set(liberty) & set(flat))
    report(not only_liberty and not only_flat, f"{len(both)} checks in both runs, {len(only_liberty)} in the Liberty run"
           f" alone, {len(only_flat)} in the flat run alone")
    differences = {key: liberty[key][0] - flat[key][0] for key in both}
    optimistic = [key for key in both if differences[key] > OPTIMISTIC_PS]
    for key in optimistic:
        report(0, f"{' '.join(key)} Liberty slack {liberty[key][0]:.1f} ps, flat {flat[key][0]:.1f} ps at {flat[key][1]},"
               f" {differences[key]:+.1f} ps optimistic")
    for key in both:
        if differences[key] < -PESSIMISTIC_PS:
            print(f"LIST {label}: {' '.join(key)} Liberty slack {liberty[key][0]:.1f} ps, flat {flat[key][0]:.1f} ps at"
                  f" {flat[key][1]}, {-differences[key]:.1f} ps pessimistic")
    if both:
        high = max(both, key=lambda key: differences[key])
        low = min(both, key=lambda key: differences[key])
        report(not optimistic, f"most optimistic {differences[high]:+.2f} ps ({' '.join(high)}), most pessimistic"
               f" {differences[low]:+.2f} ps ({' '.join(low)}), bounds +{OPTIMISTIC_PS:g} / -{PESSIMISTIC_PS:g} ps")

    # pins without a check are the notes' untimed ones
    ports = block_ports(args.netlist)
    pins = [bit for name, (direction, bits) in ports.items() for bit in bits if name not in ("clk", "hclk")]
    checked = {key[0] for key in list(liberty) + list(flat)}
    untimed = set()
    for row in table(args.notes, "Untimed pins"):
        if row["mode"] == args.mode:
            untimed |= set(expand(literals(row["pins"]), ports))
    unchecked = {pin for pin in pins if pin not in checked}
    for pin in sorted(unchecked - untimed):
        report(0, f"{pin} has no check in either run, and the notes do not list it as untimed")
    for pin in sorted(untimed - unchecked):
        report(0, f"{pin} is listed as untimed in the notes but has a check")
    report(unchecked == untimed, f"{len(unchecked)} pins without a check, {len(untimed)} listed as untimed")

    # the insertion that the Liberty view states against the flat arrivals, and the notes' mean arrivals
    at_pin = {row[1]: (float(row[2]), float(row[3]), float(row[4])) for row in liberty_rows if row[0] == "pin"}
    if set(at_pin) != {"clk", "hclk"}:
        sys.exit(f"FAIL {label}: the Liberty run gives no arrival at the clock pins")
    tree = clock_tree_paths(args.liberty, {clock: values[2] for clock, values in at_pin.items()})
    stated = {(clock, side): tree[(clock, side)] + at_pin[clock][0 if side == "min" else 1] for clock, side in tree}
    arrivals = {(row[1], row[3]): float(row[4]) for row in flat_rows if row[0] == "arrival" and row[2] == "flops"}
    means = {row[1]: float(row[2]) for row in flat_rows if row[0] == "mean"}
    notes_means = {row["clock"]: float(row[CORNERS[args.corner]]) for row in table(args.notes, "Mean clock arrival at the registers")}
    for clock in ("clk", "hclk"):
        for side in ("min", "max"):
            if (clock, side) not in arrivals:
                report(0, f"no flat {side} arrival of {clock}")
                continue
            gap = stated[(clock, side)] - arrivals[(clock, side)]
            report(abs(gap) <= INSERTION_PS, f"{clock} {side} insertion {stated[(clock, side)]:.1f} ps from the Liberty view,"
                   f" flat {side} flip-flop arrival {arrivals[(clock, side)]:.1f} ps, {gap:+.1f} ps (within {INSERTION_PS:g})")
        if clock not in means or clock not in notes_means:
            report(0, f"no mean arrival of {clock} in the flat run or the notes")
            continue
        gap = notes_means[clock] - means[clock]
        report(abs(gap) <= MEAN_PS, f"{clock} mean register arrival {means[clock]:.1f} ps, the notes give"
               f" {notes_means[clock]:.1f} ps ({gap:+.1f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

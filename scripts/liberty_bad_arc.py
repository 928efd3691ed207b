import argparse
import re
import sys

from liberty_fix import arcs, field, pins, scale_values
from parent_compare import checks, read_rows

SHIFT_PS = 3.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--liberty-checks", required=True)
    parser.add_argument("--flat-checks", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = checks(read_rows(args.liberty_checks))
    flat = checks(read_rows(args.flat_checks))

    # the input check that agrees best with the flat run among those that are not the worst of their pin
    worst = {}
    for key, (slack, _) in liberty.items():
        if key[0] not in worst or slack < worst[key[0]]:
            worst[key[0]] = slack
    candidates = [key for key in liberty if key in flat and key[2] in ("setup", "hold") and liberty[key][0] > worst[key[0]]]
    if not candidates:
        sys.exit("FAIL no input check that is not the worst of its pin")
    pin, clock, role, edge = min(sorted(candidates), key=lambda key: abs(liberty[key][0] - flat[key][0]))

    text = open(args.liberty).read()
    start, end = pins(text)[pin]
    body = text[start:end]
    kind = f"{role}_rising"
    changed = 0
    for arc_start, arc_end, arc in arcs(body):
        if field(arc, "related_pin") == clock and field(arc, "timing_type") == kind:
            # a smaller setup or hold requirement is the optimistic side for either
            edited, changed = scale_values(arc, 1.0, (f"{edge}_constraint",), -SHIFT_PS)
            body = body[:arc_start] + edited + body[arc_end:]
            break
    if not changed:
        sys.exit(f"FAIL no {kind} {edge} table of {pin} on {clock} in {args.liberty}")
    with open(args.out, "w") as out:
        out.write(text[:start] + body + text[end:])
    print(f"FAIL func SS: {pin} {clock} {role} {edge} Liberty slack\t{SHIFT_PS:g} ps optimistic, worst check of the pin"
          f" {worst[pin]:.1f} ps, this one {liberty[(pin, clock, role, edge)][0]:.1f} ps")


if __name__ == "__main__":
    main()

"""Copies of an abstract with one pin moved, one pin covered, one supply column closed and one narrowed."""
import argparse
import re
import sys
from pathlib import Path

MOVED = "scan_out[9]"
COVERED = "rx0_out_valid"
CLOSED = "VDD"
NARROWED = "VSS"


def fail(text):
    sys.exit(f"abstract_bad: {text}")


def pin_rects(lef, name):
    block = re.search(r"^  PIN " + re.escape(name) + r"\n(.*?)^  END " + re.escape(name) + r"\n", lef, re.S | re.M)
    if not block:
        fail(f"no pin {name}")
    rects = re.findall(r"LAYER (\S+) ;\s+((?:RECT [^;]+;\s+)+)", block.group(1).replace("RECT  ", "RECT "))
    found = []
    for layer, text in rects:
        for rect in re.findall(r"RECT ([^;]+);", text):
            found.append((layer, [float(value) for value in rect.split()]))
    return block, found


def microns(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def add_obstruction(lef, layer, rect):
    obstruction = re.search(r"^  OBS\n", lef, re.M)
    heading = re.compile(r"^    LAYER " + layer + r" ;\n", re.M).search(lef, obstruction.end())
    if not heading:
        fail(f"no obstruction on {layer}")
    line = "     RECT  " + " ".join(microns(value) for value in rect) + " ;\n"
    return lef[: heading.end()] + line + lef[heading.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    lef = Path(args.lef).read_text()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", lef, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # a south pin mirrored onto the north edge, on its layer and track
    block, rects = pin_rects(lef, MOVED)
    if len(rects) != 1 or rects[0][1][1] != 0:
        fail(f"{MOVED} is not one shape on the south edge")
    layer, (x0, y0, x1, y1) = rects[0]
    old = re.search(r"RECT\s+[^;]+;", block.group(0)).group(0)
    new = f"RECT  {microns(x0)} {microns(height - y1)} {microns(x1)} {microns(height - y0)} ;"
    moved = lef[: block.start()] + block.group(0).replace(old, new) + lef[block.end():]
    (out / "moved.lef").write_text(moved)
    print(f"moved.lef: {MOVED} from the south to the north edge on {layer}")

    # the block's own obstruction over a pin is open to the router, so the cover reaches 1 um past the die edge and
    # shuts the way in from the parent
    _, rects = pin_rects(lef, COVERED)
    if len(rects) != 1:
        fail(f"{COVERED} is not one shape")
    layer, (x0, y0, x1, y1) = rects[0]
    if x1 == width:
        cover = (x0, y0, x1 + 1, y1)
    elif x0 == 0:
        cover = (x0 - 1, y0, x1, y1)
    elif y0 == 0:
        cover = (x0, y0 - 1, x1, y1)
    else:
        cover = (x0, y0, x1, y1 + 1)
    (out / "covered.lef").write_text(add_obstruction(lef, layer, cover))
    print(f"covered.lef: {COVERED} under an obstruction on {layer} from the pin to 1 um past the die edge")

    # the column of the middle strap of one net obstructed again from edge to edge
    _, rects = pin_rects(lef, CLOSED)
    straps = sorted(rect for layer, rect in rects if layer == "M9")
    if not straps:
        fail(f"no M9 strap of {CLOSED}")
    x0, _, x1, _ = straps[len(straps) // 2]
    (out / "closed.lef").write_text(add_obstruction(lef, "M9", (x0, 0, x1, height)))
    print(f"closed.lef: the M9 column of the {CLOSED} strap at x {microns(x0)} to {microns(x1)} obstructed")

    # the column of the middle strap of the other net obstructed from the strap to its neighbours on both sides, as
    # wide as the strap alone again
    _, rects = pin_rects(lef, NARROWED)
    straps = sorted(rect for layer, rect in rects if layer == "M9")
    if not straps:
        fail(f"no M9 strap of {NARROWED}")
    x0, _, x1, _ = straps[len(straps) // 2]
    others = [rect for layer, rect in rects + pin_rects(lef, CLOSED)[1] if layer == "M9" and rect[0] != x0]
    left = max([0] + [rect[2] for rect in others if rect[2] <= x0])
    right = min([width] + [rect[0] for rect in others if rect[0] >= x1])
    narrowed = add_obstruction(add_obstruction(lef, "M9", (left, 0, x0, height)), "M9", (x1, 0, right, height))
    (out / "narrowed.lef").write_text(narrowed)
    print(f"narrowed.lef: the M9 column of the {NARROWED} strap at x {microns(x0)} to {microns(x1)} obstructed from"
          f" x {microns(left)} to {microns(right)} but for the strap")


if __name__ == "__main__":
    main()

import argparse
import glob
import hashlib
import os
import re
import sys

import klayout.db as db

COLUMNS = 20
ROWS = 16
BOUNDARY_LAYER = 235
SMALL_UM = 0.5
MARKS = "0123456789abcdefghijklmnopqrstuvwxyz"


def window_files(folder):
    files = glob.glob(os.path.join(folder, "window*.gds"))
    return sorted(files, key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))


def read_window(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    signature = hashlib.sha1()
    xs = []
    ys = []
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        signature.update(f"{info.layer}/{info.datatype} {region.count()} {region.bbox()}\n".encode())
        if info.layer == BOUNDARY_LAYER:
            continue
        for polygon in region.each():
            box = polygon.bbox()
            if box.width() * layout.dbu < SMALL_UM and box.height() * layout.dbu < SMALL_UM:
                xs.append(box.center().x * layout.dbu)
                ys.append(box.center().y * layout.dbu)
    if not xs:
        sys.exit(f"drc windows: FAIL {path} holds no small shapes besides the boundary")

    # the cut keeps whole every shape that reaches into the window, so the window is placed by the middle of the
    # spread of its small shapes
    xs.sort()
    ys.sort()
    middle_x = (xs[len(xs) // 100] + xs[-1 - len(xs) // 100]) / 2
    middle_y = (ys[len(ys) // 100] + ys[-1 - len(ys) // 100]) / 2
    column = int(middle_x // (die.width() / COLUMNS))
    row = int(middle_y // (die.height() / ROWS))
    return signature.hexdigest(), (column, row), die


def read_changes(path, die):
    """Windows that an ECO's new supply shapes or rerouted wires reach, and those that a macro covers mostly."""
    width, height = die.width() / COLUMNS, die.height() / ROWS
    touched, macros = {}, {}
    with open(path) as changes:
        for number, line in enumerate(changes, 1):
            fields = line.split()
            if len(fields) != 7 or fields[0] not in ("macro", "supply", "wire"):
                sys.exit(f"drc windows: FAIL {path}:{number} unparsed: {line.strip()[:100]}")
            kind, net = fields[0], fields[1]
            x0, y0, x1, y1 = (float(value) for value in fields[3:])
            for column in range(max(0, int(x0 // width)), min(COLUMNS - 1, int(x1 // width)) + 1):
                for row in range(max(0, int(y0 // height)), min(ROWS - 1, int(y1 // height)) + 1):
                    if kind == "macro":
                        cover = (min(x1, (column + 1) * width) - max(x0, column * width)) * \
                            (min(y1, (row + 1) * height) - max(y0, row * height))
                        macros[(column, row)] = macros.get((column, row), 0) + cover / (width * height)
                    else:
                        touched.setdefault((column, row), set()).add((kind, net))
    if not touched:
        sys.exit(f"drc windows: FAIL {path} lists no changed shape")
    return touched, {place for place, share in macros.items() if share >= 0.5}


def count_mark(count):
    return MARKS[count] if count < len(MARKS) else "#"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each with window*.gds")
    parser.add_argument("--changes", help="an ECO's list of added shapes, rerouted wires and macros")
    args = parser.parse_args()

    seen = {}
    places = {}
    die = None
    for folder in args.folders:
        files = window_files(folder)
        if not files:
            sys.exit(f"drc windows: FAIL no window*.gds in {folder}")
        draw = set()
        for path in files:
            signature, place, die = read_window(path)
            if signature in draw:
                sys.exit(f"drc windows: FAIL {path} repeats a window of the same draw")
            draw.add(signature)
            if signature in places and places[signature] != place:
                sys.exit(f"drc windows: FAIL {path} is one window at two places {places[signature]} and {place}")
            places[signature] = place
            seen.setdefault(signature, []).append(folder)
        new = sum(1 for signature in draw if len(seen[signature]) == 1)
        print(f"drc windows: {folder}: {len(files)} windows, {new} not in an earlier folder")

    distinct_places = set(places.values())
    if len(distinct_places) != len(places):
        sys.exit(f"drc windows: FAIL {len(places)} distinct windows fall on {len(distinct_places)} places")
    total = COLUMNS * ROWS
    print(f"drc windows: {len(places)} of {total} windows checked at least once, {total - len(places)} never")

    # draws per window, by estimated column and row, north at the top
    draws = {place: len(seen[signature]) for signature, place in places.items()}
    for row in reversed(range(ROWS)):
        line = "".join(count_mark(draws[(column, row)]) if (column, row) in draws else "." for column in range(COLUMNS))
        print(f"drc windows: row {row:2d} {line}")

    if not args.changes:
        return
    touched, over_macros = read_changes(args.changes, die)
    checked = sorted(place for place in touched if place in draws)
    unchecked = sorted(place for place in touched if place not in draws)
    drawn_macros = sorted(place for place in over_macros if place in draws)
    print(f"drc windows: {len(over_macros)} windows lie mostly over a macro, {len(drawn_macros)} of them checked")
    print(f"drc windows: {len(touched)} windows hold a change, {len(checked)} checked, {len(unchecked)} never")
    for column, row in unchecked:
        holds = touched[(column, row)]
        supplies = sorted(net for kind, net in holds if kind == "supply")
        nets = sum(1 for kind, _ in holds if kind == "wire")
        where = "over a macro" if (column, row) in over_macros else "beside the macros"
        print(f"drc windows: unchecked column {column} row {row}, {where}: "
              f"{'new ' + ' '.join(supplies) + ' shapes, ' if supplies else ''}{nets} nets rerouted")
    for row in reversed(range(ROWS)):
        line = ""
        for column in range(COLUMNS):
            place = (column, row)
            line += ("C" if place in draws else "U") if place in touched else ("m" if place in over_macros else ".")
        print(f"drc windows: changes row {row:2d} {line}")


if __name__ == "__main__":
    main()

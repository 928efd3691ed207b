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
    return signature.hexdigest(), (column, row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, each with window*.gds")
    args = parser.parse_args()

    seen = {}
    places = {}
    for folder in args.folders:
        files = window_files(folder)
        if not files:
            sys.exit(f"drc windows: FAIL no window*.gds in {folder}")
        draw = set()
        for path in files:
            signature, place = read_window(path)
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
        line = "".join(str(draws.get((column, row), ".")) for column in range(COLUMNS))
        print(f"drc windows: row {row:2d} {line}")


if __name__ == "__main__":
    main()

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb
import numpy

BOUNDARY_LAYER = 235
WINDOW_UM = 10.0
HALO_UM = 0.61


def window_number(path):
    return int(re.search(r"window(\d+)\.gds$", path).group(1))


def read_clip(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = kdb.DBox()
    boxes = []
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if layer == BOUNDARY_LAYER:
                die += box
            else:
                boxes.append((box.left, box.bottom, box.right, box.top))
    if die.empty() or not boxes:
        sys.exit(f"{path}: no die boundary or no shapes")
    return die, numpy.array(boxes)


# The clip keeps whole shapes and cells that touch the window grown by a
# halo, and its bounding box is the die's, so the window is found as the tile
# of the die's grid that the most shapes touch. A few tap cells far from the
# window come along in some clips, so a small count outside is expected.
def locate(path):
    die, boxes = read_clip(path)
    columns = math.ceil(die.width() / WINDOW_UM - 1e-9)
    rows = math.ceil(die.height() / WINDOW_UM - 1e-9)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    counts = numpy.zeros((columns, rows), dtype=int)
    for column in range(columns):
        left = die.left + column * pitch_x - HALO_UM
        right = die.left + (column + 1) * pitch_x + HALO_UM
        in_x = (boxes[:, 0] <= right) & (boxes[:, 2] >= left)
        for row in range(rows):
            bottom = die.bottom + row * pitch_y - HALO_UM
            top = die.bottom + (row + 1) * pitch_y + HALO_UM
            counts[column, row] = numpy.count_nonzero(in_x & (boxes[:, 1] <= top) & (boxes[:, 3] >= bottom))
    order = numpy.argsort(counts, axis=None)[::-1]
    column, row = numpy.unravel_index(order[0], counts.shape)
    runner_up = counts.flat[order[1]]
    return {
        "window": window_number(path),
        "column": int(column),
        "row": int(row),
        "columns": columns,
        "rows": rows,
        "die": [die.left, die.bottom, die.right, die.top],
        "shapes": len(boxes),
        "outside": int(len(boxes) - counts[column, row]),
        "runner_up": int(runner_up),
    }


def scan(folder):
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=window_number)
    if not clips:
        sys.exit(f"no window clips in {folder}")
    return [locate(path) for path in clips]


# Greedy set cover over the seeds' draws, default draw first, then drop any
# seed whose windows the others already cover
def cover(draws, total):
    chosen = []
    covered = set()
    if "default" in draws:
        chosen.append("default")
        covered |= draws["default"]
    while len(covered) < total:
        name, gain = max(((n, len(w - covered)) for n, w in draws.items() if n not in chosen),
                         key=lambda item: item[1], default=(None, 0))
        if not gain:
            break
        chosen.append(name)
        covered |= draws[name]

    for name in reversed(chosen[1:]):
        others = set().union(*(draws[n] for n in chosen if n != name))
        if draws[name] <= others:
            chosen.remove(name)
    return chosen, covered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="NAME=DRC_FOLDER, one for each seed")
    parser.add_argument("--json", help="write the draws to this file")
    args = parser.parse_args()

    draws = {}
    table = {}
    for entry in args.folders:
        name, folder = entry.split("=", 1)
        windows = scan(folder)
        grid = {(w["columns"], w["rows"]) for w in windows}
        if len(grid) != 1:
            sys.exit(f"{name}: clips disagree on the grid {grid}")
        cells = [(w["column"], w["row"]) for w in windows]
        if len(set(cells)) != len(cells):
            sys.exit(f"{name}: two clips map to one window")
        weak = [w for w in windows if w["outside"] > 0.05 * w["shapes"] or w["runner_up"] > 0.9 * w["shapes"]]
        if weak:
            sys.exit(f"{name}: clips with no clear window: {weak}")
        columns, rows = grid.pop()
        draws[name] = set(cells)
        table[name] = windows
        print(f"{name}: {len(cells)} windows of {columns} x {rows}: "
              + " ".join(f"({c},{r})" for c, r in sorted(cells)))

    total = columns * rows
    chosen, covered = cover(draws, total)
    missing = sorted({(c, r) for c in range(columns) for r in range(rows)} - covered)
    print(f"cover: {' '.join(chosen)} gives {len(covered)} of {total}")
    if missing:
        print("missing: " + " ".join(f"({c},{r})" for c, r in missing))

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"draws": table, "cover": chosen, "missing": missing}, handle, indent=1)

    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())

# The windows of signoff's drc draws. Each draw writes one GDS clip for each window that it checks;
# the clips are mapped to the die's grid of windows, and a greedy cover over the draws picks a short
# list of them that together draw every window that any of them draws. With --def, the windows to
# draw are those that hold cells; with --since as well, those that hold cells new since an earlier
# layout. It exits with 1 while a window to draw is left.
import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as kdb
import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "scripts"))
from def_components import DefError, read_components  # noqa: E402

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


# Cell footprints from the LEF files: {master: (width, height)} in um
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[:2] == ["END", master]:
                    master = None
    return sizes


# The placed instances of a DEF: {name: (master, (left, bottom, right, top))} in um, and the die
def read_def(path, sizes):
    try:
        units, die, components = read_components(path)
    except DefError as error:
        sys.exit(str(error))
    cells = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            sys.exit(f"{path}: no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        cells[name] = (master, (left, bottom, left + width, bottom + height))
    return die, cells


# Windows that a cell overlaps, on the clips' grid of the die
def cell_windows(box, die, columns, rows):
    pitch_x = (die[2] - die[0]) / columns
    pitch_y = (die[3] - die[1]) / rows
    first_c = max(0, int((box[0] - die[0]) // pitch_x))
    last_c = min(columns - 1, int((box[2] - die[0] - 1e-6) // pitch_x))
    first_r = max(0, int((box[1] - die[1]) // pitch_y))
    last_r = min(rows - 1, int((box[3] - die[1] - 1e-6) // pitch_y))
    return {(c, r) for c in range(first_c, last_c + 1) for r in range(first_r, last_r + 1)}


def point_window(x, y, die, columns, rows):
    column = min(columns - 1, int((x - die[0]) // ((die[2] - die[0]) / columns)))
    row = min(rows - 1, int((y - die[1]) // ((die[3] - die[1]) / rows)))
    return (column, row)


FILL_PATTERN = re.compile(r"^(FILLER|TAPCELL|DECAP)")


# {window: kind}: "logic" where a cell other than fill, taps or a macro overlaps it, "fill" where
# only fill and taps do; windows under macros alone are left out
def classify(def_path, sizes, macros, columns, rows):
    die, cells = read_def(def_path, sizes)
    kinds = {}
    for master, box in cells.values():
        if master in macros:
            continue
        kind = "fill" if FILL_PATTERN.match(master) else "logic"
        for window in cell_windows(box, die, columns, rows):
            if kinds.get(window) != "logic":
                kinds[window] = kind
    return die, cells, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="NAME=DRC_FOLDER, one for each seed")
    parser.add_argument("--json", help="write the draws to this file")
    parser.add_argument("--def", dest="def_file",
                        help="the layout's DEF: the windows that hold cells are the ones to draw")
    parser.add_argument("--lef", action="append", default=[], help="LEF files with the cells' sizes")
    parser.add_argument("--macro", action="append", default=[], help="a macro master, which holds no cell")
    parser.add_argument("--since", help="an earlier DEF: the windows to draw are then those of the cells other than fill and taps"
                        " that it does not hold, by origin")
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
    windows = {(c, r) for c in range(columns) for r in range(rows)}
    targets = windows
    print(f"cover: {' '.join(chosen)} gives {len(covered)} of {total}")
    result = {"draws": table, "cover": chosen}
    if args.def_file:
        sizes = read_sizes(args.lef)
        die, cells, kinds = classify(args.def_file, sizes, set(args.macro), columns, rows)
        targets = set(kinds)
        logic = {w for w, k in kinds.items() if k == "logic"}
        print(f"windows with cells: {len(targets)} of {total}, {len(logic)} of them with logic cells")
        print("without cells: " + " ".join(f"({c},{r})" for c, r in sorted(windows - targets)))
        result["cell_windows"] = sorted(targets)
        if args.since:
            old = set(read_def(args.since, sizes)[1])
            new = {w for name, (master, box) in cells.items()
                   if name not in old and master not in args.macro and not FILL_PATTERN.match(master)
                   for w in [point_window(box[0], box[1], die, columns, rows)]}
            print(f"windows of cells not in {args.since}, by origin: "
                  + " ".join(f"({c},{r})" for c, r in sorted(new)))
            missed = sorted(new - covered)
            print(f"of them drawn: {len(new) - len(missed)} of {len(new)}"
                  + ("; not drawn: " + " ".join(f"({c},{r})" for c, r in missed) if missed else ""))
            result["new_windows"] = sorted(new)
            targets = new
    missing = sorted(targets - covered)
    print(f"drawn: {len(targets & covered)} of {len(targets)} windows to draw")
    if missing:
        print("missing: " + " ".join(f"({c},{r})" for c, r in missing))
    result["missing"] = missing

    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)

    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())

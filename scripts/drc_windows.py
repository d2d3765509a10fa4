# Counts the 10 um windows that DRC draws of the sign-off command judged.
#
# Usage: $PYTHON_EXE scripts/drc_windows.py DRAW_DIR [DRAW_DIR ...]
#
# Each DRAW_DIR is the drc/ folder of one draw (signoff run ... --only drc
# [--seed N] --out OUT gives OUT/drc/). A draw writes one GDS file for each
# window that its deck runs on: the whole die's boundary (layer 235/0) and
# the shapes near that window. The die is cut into ceil(W/10) by ceil(H/10)
# windows. A window's column is found from the narrowest layer whose shapes
# span the die's full height, and its row from the flattest layer that spans
# the full width; both bands lie on the window. The script prints the
# windows of each draw and their union, for each die size found.
#
# It stops with an error, and no count, when a file has no die boundary or
# no full-span layer, or when two files of one draw fall on one window.
import glob
import math
import os
import sys

import klayout.db as db

DIE_LAYER = (235, 0)


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    dbu = layout.dbu
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        if (info.layer, info.datatype) == DIE_LAYER:
            die = region.bbox()
        else:
            boxes.append(region.bbox())
    if die is None:
        sys.exit(f"drc_windows: no die boundary in {path}")
    tall = [b for b in boxes if b.height() >= 0.9 * die.height()]
    flat = [b for b in boxes if b.width() >= 0.9 * die.width()]
    if not tall or not flat:
        sys.exit(f"drc_windows: no layer spans the die in {path}")
    column = min(tall, key=lambda b: b.width())
    row = min(flat, key=lambda b: b.height())
    width = die.width() * dbu
    height = die.height() * dbu
    nx = math.ceil(width / 10)
    ny = math.ceil(height / 10)
    x = (column.left + column.right) / 2 * dbu - die.left * dbu
    y = (row.bottom + row.top) / 2 * dbu - die.bottom * dbu
    return (nx, ny), (int(x // (width / nx)), int(y // (height / ny)))


def main(dirs):
    if not dirs:
        sys.exit("usage: drc_windows.py DRAW_DIR [DRAW_DIR ...]")
    union = {}
    for folder in dirs:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: no window files in {folder}")
        seen = {}
        grid = None
        for path in files:
            size, window = window_of(path)
            if grid not in (None, size):
                sys.exit(f"drc_windows: two die sizes in {folder}")
            grid = size
            if window in seen:
                sys.exit(f"drc_windows: {path} and {seen[window]} fall on one window")
            seen[window] = path
        union.setdefault(grid, set()).update(seen)
        print(f"{folder}: {len(seen)} of {grid[0] * grid[1]} windows")
    for grid, windows in union.items():
        print(f"union on the {grid[0]} x {grid[1]} grid: {len(windows)} of "
              f"{grid[0] * grid[1]} windows")


if __name__ == "__main__":
    main(sys.argv[1:])

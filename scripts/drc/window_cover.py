#!/usr/bin/env python3
"""Windows of the die that sampled DRC runs covered."""

import argparse
import glob
import math
import os
import sys

import klayout.db as db


# Locate one window: the grid cell that holds the centres of most of its
# layers' shapes. Layers longer than a window were left whole by the clip.
# Over the SRAM column a window holds little but the SRAM pins' edge, so
# there it can be placed one column east.
def window_of(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    size_x = width / columns
    size_y = height / rows
    votes = {}
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 1.5 * size_x or box.height() > 1.5 * size_y:
            continue
        centre = box.center()
        cell = (min(columns - 1, int(centre.x / size_x)), min(rows - 1, int(centre.y / size_y)))
        votes[cell] = votes.get(cell, 0) + 1
    if not votes:
        raise ValueError(f"{path}: no clipped shape")
    return max(sorted(votes), key=lambda cell: votes[cell])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    # The die is split evenly into one more window than whole 10 um spans
    columns = math.floor(args.width / args.window) + 1
    rows = math.floor(args.height / args.window) + 1
    total = columns * rows
    covered = set()
    for folder in args.runs:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not paths:
            print(f"windows: FAIL no window in {folder}")
            return 1
        found = {window_of(path, args.width, args.height, columns, rows) for path in paths}
        new = found - covered
        covered |= found
        print(f"windows: {folder}: {len(paths)} windows, {len(new)} new, {len(covered)} of {total} so far")
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - covered)
    print(f"windows: {len(covered)} of {total} covered; not covered: {missing if missing else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

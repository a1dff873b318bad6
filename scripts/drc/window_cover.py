#!/usr/bin/env python3
"""Windows of the die that sampled DRC runs covered."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def die_of(def_path):
    with open(def_path) as stream:
        text = stream.read(1 << 20)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


# Place one window: the clip keeps every shape that touches the window and
# its halo whole, so the window is the grid cell whose box, widened by the
# halo, holds the most of the shapes smaller than half a window. Centres alone
# place a window at the SRAM column's east edge one column east, where the
# standard cells beside the column outnumber the power vias over it.
def window_of(path, size_x, size_y, columns, rows, halo):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top.child_cells():
        top.flatten(True)
    unit = layout.dbu
    limit_x = 0.5 * size_x / unit
    limit_y = 0.5 * size_y / unit
    votes = {}
    small = 0
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each():
            box = shape.bbox()
            if box.width() > limit_x or box.height() > limit_y:
                continue
            small += 1
            first_column = max(0, math.ceil((box.right * unit - halo) / size_x - 1))
            last_column = min(columns - 1, math.floor((box.left * unit + halo) / size_x))
            first_row = max(0, math.ceil((box.top * unit - halo) / size_y - 1))
            last_row = min(rows - 1, math.floor((box.bottom * unit + halo) / size_y))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    if not votes:
        raise ValueError(f"{path}: no shape smaller than half a window")
    ranked = sorted(votes, key=lambda cell: (-votes[cell], cell))
    return ranked[0], votes[ranked[0]] / small


def read_list(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                raise ValueError(f"{path}: cannot read line {line.rstrip()!r}")
            found[fields[0]] = ((int(fields[1]), int(fields[2])), float(fields[3]))
    if not found:
        raise ValueError(f"{path}: no window")
    return found


def read_run(source, size_x, size_y, columns, rows, halo):
    if os.path.isfile(source):
        return read_list(source)
    paths = sorted(glob.glob(os.path.join(source, "window*.gds")))
    if not paths:
        raise ValueError(f"no window*.gds in {source}")
    found = {}
    for path in paths:
        name = os.path.basename(path)[:-len(".gds")]
        found[name] = window_of(path, size_x, size_y, columns, rows, halo)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", help="DEF whose DIEAREA gives the die")
    parser.add_argument("--width", type=float)
    parser.add_argument("--height", type=float)
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--x-band", type=float, nargs=2, metavar=("X0", "X1"),
                        help="windows that overlap this x range must all be covered")
    parser.add_argument("--y-band", type=float, nargs=2, metavar=("Y0", "Y1"))
    parser.add_argument("--save", metavar="DIR", help="write each run's window list to DIR")
    parser.add_argument("--halo", type=float, default=1.0,
                        help="widening of a window's box when its shapes are placed, um")
    parser.add_argument("--min-share", type=float, default=0.8,
                        help="least share of votes for a window's cell")
    parser.add_argument("--choose", action="store_true",
                        help="pick runs greedily, the first listed always, until the band is covered")
    parser.add_argument("runs", nargs="+",
                        help="drc folders of sign-off runs, or window lists that --save wrote")
    args = parser.parse_args()

    try:
        if args.def_path:
            width, height = die_of(args.def_path)
        else:
            width, height = args.width, args.height
        if width is None or height is None:
            parser.error("give --def, or --width and --height")

        # Split the die evenly into one more window than whole 10 um spans
        columns = math.floor(width / args.window) + 1
        rows = math.floor(height / args.window) + 1
        size_x = width / columns
        size_y = height / rows
        total = columns * rows
        print(f"windows: die {width:.3f} x {height:.3f} um, {columns} x {rows} windows of "
              f"{size_x:.3f} x {size_y:.3f} um")

        # Select the band's windows, any overlap counting
        x_band = args.x_band or (0.0, width)
        y_band = args.y_band or (0.0, height)
        band = {(column, row) for column in range(columns) for row in range(rows)
                if column * size_x < x_band[1] and (column + 1) * size_x > x_band[0]
                and row * size_y < y_band[1] and (row + 1) * size_y > y_band[0]}
        if not band:
            print("windows: FAIL the band holds no window")
            return 1
        band_columns = sorted({column for column, _ in band})
        band_rows = sorted({row for _, row in band})
        print(f"windows: band x {x_band[0]:g} to {x_band[1]:g} um, y {y_band[0]:g} to {y_band[1]:g} um: "
              f"{len(band)} windows, columns {band_columns[0]} to {band_columns[-1]}, "
              f"rows {band_rows[0]} to {band_rows[-1]}")

        # Read each run and add up its windows
        covered = set()
        band_covered = set()
        problems = 0
        runs = []
        for source in args.runs:
            found = read_run(source, size_x, size_y, columns, rows, args.halo)
            cells = [cell for cell, _ in found.values()]
            unique = set(cells)
            if len(unique) != len(cells):
                print(f"windows: FAIL {source}: {len(cells)} windows fall on {len(unique)} cells")
                problems += 1
            weak = sorted(name for name, (_, share) in found.items() if share < args.min_share)
            if weak:
                print(f"windows: FAIL {source}: {len(weak)} windows placed on under "
                      f"{args.min_share:.0%} of votes: {' '.join(weak[:10])}")
                problems += 1
            runs.append((source, unique))
            new = unique - covered
            covered |= unique
            in_band = unique & band
            band_new = in_band - band_covered
            band_covered |= in_band
            print(f"windows: {source}: {len(cells)} windows, {len(new)} new, {len(covered)} of {total} so far; "
                  f"band {len(in_band)}, {len(band_new)} new, {len(band_covered)} of {len(band)} so far")
            if args.save:
                os.makedirs(args.save, exist_ok=True)
                label = os.path.basename(os.path.dirname(os.path.abspath(source)))
                with open(os.path.join(args.save, f"{label}.tsv"), "w") as stream:
                    stream.write(f"# window column row share, die {width:.3f} x {height:.3f} um, from {source}\n")
                    for name, ((column, row), share) in sorted(found.items()):
                        stream.write(f"{name} {column} {row} {share:.3f}\n")
    except (OSError, ValueError, RuntimeError) as error:
        print(f"windows: FAIL {error}")
        return 1

    # Pick runs by the band windows that each adds. The first run listed is
    # always taken, because the default seed's run is made in every case.
    if args.choose:
        chosen = set()
        left = list(runs)
        pick = left[0]
        while pick:
            gain = (pick[1] & band) - chosen
            chosen |= gain
            left.remove(pick)
            print(f"windows: choose {pick[0]}: band {len(pick[1] & band)}, {len(gain)} new, "
                  f"{len(chosen)} of {len(band)} so far; {len(pick[1])} windows in all")
            pick = max(left, key=lambda run: (len((run[1] & band) - chosen), -left.index(run)), default=None)
            if pick and not (pick[1] & band) - chosen:
                pick = None

    missing = sorted(band - band_covered)
    print(f"windows: {len(covered)} of {total} covered in all")
    if missing:
        print(f"windows: FAIL {len(missing)} of {len(band)} band windows not covered (column, row): "
              f"{' '.join(f'({column},{row})' for column, row in missing)}")
        return 1
    if problems:
        return 1
    print(f"windows: PASS all {len(band)} band windows covered")
    return 0


if __name__ == "__main__":
    sys.exit(main())

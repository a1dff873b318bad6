#!/usr/bin/env python3
"""Bump feed points of the top's supply for IR analysis."""

import argparse
import math
import re
import sys

# Bump plan: pad size and pitch for each rail, in microns. VSS pads sit half
# a pitch from VDD pads on both axes.
ARRAY_PAD = 16.0
ARRAY_PITCH = 40.0
STRIP_PAD = 8.0
STRIP_PITCH = 20.0

# Least gap between pads of the strip and pads of the array, and the step of
# the feed points along a strap under a pad
PAD_GAP = 2.0
POINT_STEP = 2.0


def read_def(path):
    """Die box, the tiles' west edge and the M9 straps of each supply net."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    # West edge of the array: the westmost placed tile
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    tile_x = [float(x) / units for x in re.findall(r"- \S+ rne_tile \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) -?\d+ \)", components)]
    if not tile_x:
        sys.exit("bumps: no placed tile in the DEF")

    # Vertical M9 stripes of each special net, as x ranges over y ranges
    straps = {}
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for width, x0, y0, x1, y1 in re.findall(
                r"M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            half = float(width) / units / 2
            x = float(x0) / units
            low, high = sorted((float(y0) / units, float(y1) / units))
            straps.setdefault(net, []).append((x - half, x + half, low, high))
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"bumps: no M9 straps of {net} in the DEF")
    return die, min(tile_x), straps


def pad_rows(y_low, y_high, pad, pitch):
    """Centres of alternate VDD and VSS pad rows, half a pitch apart, centred on the span."""
    step = pitch / 2
    count = int(math.floor((y_high - y_low - pad) / step)) + 1
    first = y_low + (y_high - y_low - (count - 1) * step) / 2
    return [first + i * step for i in range(count)]


def covered(x, size, straps):
    """Straps that lie wholly across the width of a pad centred at x."""
    return [strap for strap in straps if strap[0] >= x - size / 2 and strap[1] <= x + size / 2]


def best_column(straps, start, pitch, size):
    """First VDD column at or east of start, on a 10 nm step within one
    pitch, where the VDD pad and the VSS pad half a pitch east cover the
    most straps of their own rail, the fewer of the two counting first."""
    best = None
    for step in range(int(round(pitch * 100))):
        x = start + step / 100.0
        vdd = len(covered(x, size, straps["VDD"]))
        vss = len(covered(x + pitch / 2, size, straps["VSS"]))
        score = (min(vdd, vss), vdd + vss, -step)
        if best is None or score > best[0]:
            best = (score, x)
    if best[0][0] == 0:
        sys.exit(f"bumps: no column near x {start:.3f} um gives both rails a strap under their pads")
    return best[1]


def points_under(pad_x, pad_y, size, straps):
    """Feed points on every strap that lies wholly across the pad's width."""
    half = size / 2
    points = []
    for a, b, low, high in straps:
        if a < pad_x - half or b > pad_x + half:
            continue
        x = (a + b) / 2
        y = pad_y - half + POINT_STEP / 2
        while y < pad_y + half:
            if low <= y <= high:
                points.append((round(x, 3), round(y, 3)))
            y += POINT_STEP
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True, help="sources for the sign-off's [power] table")
    parser.add_argument("--vsrc", required=True, help="stem of the flow's own source files, one for each net")
    parser.add_argument("--voltage", type=float, default=0.7)
    args = parser.parse_args()

    die, array_x, straps = read_def(args.def_file)
    x0, y0, x1, y1 = die
    pads = {"VDD": [], "VSS": []}

    # Strip, west of the array, then the array: a column of VDD pads every
    # pitch and a column of VSS pads half a pitch east of it, placed where
    # each pad covers the most straps of its own rail
    strip_east = x0
    for region, size, pitch, low, high in (
            ("strip", STRIP_PAD, STRIP_PITCH, x0, array_x),
            ("array", ARRAY_PAD, ARRAY_PITCH, None, x1)):
        if low is None:
            low = strip_east + PAD_GAP
        first = best_column(straps, low + size / 2, pitch, size)
        rows = pad_rows(y0, y1, size, pitch)
        column = first - pitch
        while column - size / 2 <= high:
            for net, x in (("VDD", column), ("VSS", column + pitch / 2)):
                if x - size / 2 < low or x + size / 2 > high:
                    continue
                for index, y in enumerate(rows):
                    if (index % 2 == 0) == (net == "VDD"):
                        pads[net].append((region, x, y, size))
                        if region == "strip":
                            strip_east = max(strip_east, x + size / 2)
            column += pitch

    # Feed points under each pad, on its rail's M9 straps
    sources = {}
    for net in ("VDD", "VSS"):
        sources[net] = []
        for region, x, y, size in pads[net]:
            points = points_under(x, y, size, straps[net])
            if not points:
                sys.exit(f"bumps: the {net} pad at ({x:.3f}, {y:.3f}) covers no {net} strap")
            sources[net].extend(points)
        strip = sum(1 for pad in pads[net] if pad[0] == "strip")
        print(f"bumps: {net} {len(pads[net])} pads ({strip} over the strip), {len(sources[net])} feed points")

    with open(args.toml, "w") as handle:
        handle.write("# Top supply bumps for IR analysis\n")
        handle.write(f"# Generated by scripts/power/bump_sources.py from {args.def_file}; do not edit.\n")
        handle.write("# Feed points on the M9 straps under each bump pad: over the array\n")
        handle.write(f"# {ARRAY_PAD:g} um pads on a {ARRAY_PITCH:g} um pitch a rail, over the strip {STRIP_PAD:g} um pads on a\n")
        handle.write(f"# {STRIP_PITCH:g} um pitch a rail, VSS offset half a pitch on both axes.\n\n")
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join(f'["M9", {x}, {y}]' for x, y in sources[net])
            handle.write(f"sources.{net} = [{entries}]\n")

    # Pad footprints for the flow's own analysis: x, y, size and volts
    for net in ("VDD", "VSS"):
        with open(f"{args.vsrc}_{net}.vsrc", "w") as handle:
            volts = args.voltage if net == "VDD" else 0.0
            for _, x, y, size in pads[net]:
                handle.write(f"{x:.3f},{y:.3f},{size:g},{volts}\n")
    print(f"bumps: wrote {args.toml} and {args.vsrc}_VDD.vsrc, {args.vsrc}_VSS.vsrc")


if __name__ == "__main__":
    main()

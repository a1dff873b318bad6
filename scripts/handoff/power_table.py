#!/usr/bin/env python3
"""Power breakdown of the top at the workload."""

import argparse
import csv
import sys


def read(path):
    rows = list(csv.DictReader(open(path), delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no power")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="power of the top's own cells")
    parser.add_argument("--tile", required=True, help="power of one tile")
    parser.add_argument("--note", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        top = read(args.top)
        tile = read(args.tile)
    except (OSError, ValueError) as error:
        print(f"power: FAIL {error}")
        return 1
    fields = ("internal_mw", "switching_mw", "leakage_mw", "total_mw")
    one_tile = [sum(float(row[field]) for row in tile) for field in fields]
    tiles = next((row for row in top if row["part"] == "block:rne_tile"), None)
    if tiles is None:
        print("power: FAIL the top holds no rne_tile")
        return 1
    count = int(tiles["count"])

    lines = [f"# {note}" for note in args.note]
    lines.append("\t".join(("part", "count") + fields))
    total = [0.0] * 4

    def add(part, number, values):
        lines.append("\t".join([part, str(number)] + [f"{value:.3f}" for value in values]))
        for index, value in enumerate(values):
            total[index] += value

    lines.append("\t".join(["tile, each", "1"] + [f"{value:.3f}" for value in one_tile]))
    add("tiles", count, [value * count for value in one_tile])
    add("tile outputs' wires at the top", count, [float(tiles[field]) for field in fields])
    for row in top:
        if row["part"].startswith("sram:"):
            add(f"SRAM {row['part'][5:]}", int(row["count"]), [float(row[field]) for field in fields])
    for row in top:
        if row["part"] == "logic":
            add("strip logic and array clock tree", int(row["count"]), [float(row[field]) for field in fields])
    add_total = "\t".join(["total", ""] + [f"{value:.3f}" for value in total])
    lines.append(add_total)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"power: total {total[3]:.2f} mW, of it {total[2]:.3f} mW leakage, {count} tiles at {one_tile[3]:.3f} mW each")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Static IR drop of the top's strip, from the sign-off's node voltages."""

import argparse
import csv
import math
import re
import sys


def array_west_edge(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    tiles = [float(x) / units for x in re.findall(r"- \S+ rne_tile \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) -?\d+ \)", components)]
    if not tiles:
        sys.exit("strip: no placed tile in the DEF")
    return min(tiles)


def limit_pct(limits_file):
    with open(limits_file) as handle:
        match = re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)", handle.read(), re.MULTILINE)
    if not match:
        sys.exit(f"strip: no ir_drop_pct in {limits_file}")
    return float(match.group(1))


def read_voltages(path):
    """Nodes as (x, y, volts) from a CSV whose header names x, y and voltage columns."""
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        sys.exit(f"strip: {path} holds no nodes")
    header = [name.strip().lower() for name in rows[0]]

    def column(*names):
        for index, name in enumerate(header):
            if any(name == wanted or name.startswith(wanted) for wanted in names):
                return index
        sys.exit(f"strip: {path} has no column for {names[0]} in {rows[0]}")

    x, y, volts = column("x"), column("y"), column("voltage", "volt", "v")
    nodes = []
    for row in rows[1:]:
        try:
            nodes.append((float(row[x]), float(row[y]), float(row[volts])))
        except (ValueError, IndexError):
            sys.exit(f"strip: unreadable line in {path}: {row}")
    return nodes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--ir", required=True, help="folder of NET.voltage.csv files")
    parser.add_argument("--limits", default="signoff/rne_top.limits.toml")
    parser.add_argument("--supply", type=float, default=0.7)
    args = parser.parse_args()

    edge = array_west_edge(args.def_file)
    limit = limit_pct(args.limits)
    print(f"strip: west of x {edge:.3f} um, limit {limit:g} % of {args.supply:g} V")
    failed = False
    for net, ideal in (("VDD", args.supply), ("VSS", 0.0)):
        nodes = read_voltages(f"{args.ir}/{net}.voltage.csv")
        strip = [node for node in nodes if node[0] < edge]
        if not strip:
            sys.exit(f"strip: no {net} node west of x {edge:.3f} um")
        worst = max(strip, key=lambda node: abs(node[2] - ideal))
        whole = max(nodes, key=lambda node: abs(node[2] - ideal))
        drop = abs(worst[2] - ideal)
        percent = 100.0 * drop / args.supply
        verdict = "pass" if percent <= limit and not math.isnan(percent) else "fail"
        failed = failed or verdict == "fail"
        print(f"strip: {verdict} {net} {1000 * drop:.2f} mV ({percent:.2f} %) at ({worst[0]:.1f}, {worst[1]:.1f}) over "
              f"{len(strip)} of {len(nodes)} nodes; whole die {1000 * abs(whole[2] - ideal):.2f} mV "
              f"({100.0 * abs(whole[2] - ideal) / args.supply:.2f} %) at ({whole[0]:.1f}, {whole[1]:.1f})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold buffer area and SLVT share of a level."""

import argparse
import collections
import re
import sys

HOLD_LIMIT_PCT = 8.0
SLVT_LIMIT_PCT = 28.0

# The repair names each buffer it inserts for hold after its step, holdN
HOLD_NAME = re.compile(r"^hold[0-9]+$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def say(message):
    print(f"cells: {message}", flush=True)


def read_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_components(path):
    components = []
    declared = None
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                declared = int(line.split()[1])
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if declared is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    if declared != len(components):
        raise ValueError(f"{path} declares {declared} components and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []

    def figure(key, passed, text):
        verdict = "PASS" if passed else "FAIL"
        say(f"{verdict} {key}  {text}")
        lines.append(f"{key}\t{verdict}\t{text}")

    report = open(args.report, "w")
    try:
        sizes, classes = read_sizes(args.lef)
        say(f"{args.level} from {args.def_path}")
        components = read_components(args.def_path)
    except (OSError, ValueError) as error:
        figure(f"cell_mix_{args.level}", False, f"cannot read the layout: {error}")
        open(args.figures, "w").write("\n".join(lines) + "\n")
        return 1

    # Sum standard cells by kind; blocks and SRAMs stand apart
    unknown = set()
    cell_count = 0
    cell_area = 0.0
    macro_area = 0.0
    hold_count = 0
    hold_area = 0.0
    by_flavor = collections.Counter()
    hold_masters = collections.Counter()
    for name, master in components:
        if master not in sizes:
            unknown.add(master)
            continue
        if PHYSICAL.match(master):
            continue
        area = sizes[master]
        if classes.get(master) == "BLOCK":
            macro_area += area
            continue
        flavor = FLAVOR.search(master)
        if not flavor:
            unknown.add(master)
            continue
        cell_count += 1
        cell_area += area
        by_flavor[flavor.group(1)] += 1
        if HOLD_NAME.match(name):
            hold_count += 1
            hold_area += area
            hold_masters[master] += 1
    if unknown:
        figure(f"cell_mix_{args.level}", False, f"no LEF size or flavor for {len(unknown)} masters, as {sorted(unknown)[0]}")
    if cell_count == 0:
        figure(f"cell_mix_{args.level}", False, "no standard cells in the layout")
        open(args.figures, "w").write("\n".join(lines) + "\n")
        return 1

    hold_pct = 100.0 * hold_area / cell_area
    slvt_pct = 100.0 * by_flavor["SL"] / cell_count
    print(f"{args.level}: {cell_count} standard cells, {cell_area:.1f} um2; blocks and SRAMs {macro_area:.1f} um2", file=report)
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:5} {by_flavor[flavor]:8d} cells  {100.0 * by_flavor[flavor] / cell_count:6.2f} %", file=report)
    print(f"hold buffers {hold_count} cells, {hold_area:.1f} um2, {hold_pct:.2f} % of the standard cell area", file=report)
    for master, count in hold_masters.most_common():
        print(f"  {master:24} {count:6d}", file=report)
    report.close()

    figure(f"cell_mix_hold_{args.level}", hold_pct < HOLD_LIMIT_PCT,
           f"{hold_pct:.2f} % of cell area in {hold_count} hold buffers ({hold_area:.1f} of {cell_area:.1f} um2), limit under {HOLD_LIMIT_PCT:.0f} %")
    figure(f"cell_mix_slvt_{args.level}", slvt_pct <= SLVT_LIMIT_PCT,
           f"{slvt_pct:.2f} % of {cell_count} cells are SLVT, limit {SLVT_LIMIT_PCT:.0f} %")
    with open(args.figures, "w") as figures:
        figures.write("\n".join(lines) + "\n")
    return 0 if all("\tPASS\t" in line for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Hold buffer area and SLVT share of a level."""

import argparse
import collections
import re
import sys

HOLD_LIMIT_PCT = 8.0
SLVT_LIMIT_PCT = 28.0

# Every stage that inserts buffers for hold, by the names that it gives them:
# the hold repair of both levels (holdN, at the tree, routing and clock
# balance stages) and the tile's padding of clock gate enables (gate_holdN).
HOLD_STAGES = (
    ("hold repair", re.compile(r"^hold[0-9]+$")),
    ("clock gate enable padding", re.compile(r"^gate_hold[0-9]+$")),
)
# Every other buffer and delay cell must come from one of these, so that a
# stage that inserts buffers under a new name fails the check until it is
# placed in one list or the other
OTHER_ORIGINS = (
    ("clock trees", re.compile(r"^(clkbuf_|clk_)")),
    ("scan enable tree", re.compile(r"^scan_en_array_")),
    ("port and scan output buffers", re.compile(r"^(input|output)[0-9]+$|^\S+_buffer$")),
    ("setup repair", re.compile(r"^(rebuffer|split|clone)[0-9]+$")),
    ("slew, load, fanout and length repair", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire)[0-9]+$")),
    ("spare cells", re.compile(r"^spare_")),
)
BUFFER = re.compile(r"^(BUF|HB)")
# The library's delay cells. The hold repair also resizes cells, and the
# layout does not show which repair chose a cell's size, so a delay cell
# under any other name counts towards the share as well.
DELAY = re.compile(r"^HB")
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
    by_stage = collections.Counter()
    stage_area = collections.Counter()
    delay_count = 0
    delay_area = 0.0
    delay_origins = collections.Counter()
    unclassified = []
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
        stage = next((label for label, pattern in HOLD_STAGES if pattern.match(name)), None)
        if stage:
            hold_count += 1
            hold_area += area
            hold_masters[master] += 1
            by_stage[stage] += 1
            stage_area[stage] += area
            continue
        if not BUFFER.match(master):
            continue
        origin = next((label for label, pattern in OTHER_ORIGINS if pattern.match(name)), None)
        if origin is None:
            unclassified.append((name, master))
        elif DELAY.match(master):
            delay_count += 1
            delay_area += area
            delay_origins[origin] += 1
    if unknown:
        figure(f"cell_mix_{args.level}", False, f"no LEF size or flavor for {len(unknown)} masters, as {sorted(unknown)[0]}")
    if cell_count == 0:
        figure(f"cell_mix_{args.level}", False, "no standard cells in the layout")
        open(args.figures, "w").write("\n".join(lines) + "\n")
        return 1

    if unclassified:
        name, master = unclassified[0]
        figure(f"cell_mix_{args.level}", False,
               f"{len(unclassified)} buffers or delay cells of no known origin, as {name} ({master}); "
               f"name their stage in HOLD_STAGES or OTHER_ORIGINS")

    share_area = hold_area + delay_area
    share_count = hold_count + delay_count
    hold_pct = 100.0 * share_area / cell_area
    slvt_pct = 100.0 * by_flavor["SL"] / cell_count
    print(f"{args.level}: {cell_count} standard cells, {cell_area:.1f} um2; blocks and SRAMs {macro_area:.1f} um2", file=report)
    for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print(f"{label:5} {by_flavor[flavor]:8d} cells  {100.0 * by_flavor[flavor] / cell_count:6.2f} %", file=report)
    print(f"hold buffers {share_count} cells, {share_area:.1f} um2, {hold_pct:.2f} % of the standard cell area", file=report)
    for label, _ in HOLD_STAGES:
        print(f"  inserted by the {label}: {by_stage[label]} cells, {stage_area[label]:.1f} um2, "
              f"{100.0 * stage_area[label] / cell_area:.2f} %", file=report)
    print(f"  delay cells under other names: {delay_count} cells, {delay_area:.1f} um2, "
          f"{100.0 * delay_area / cell_area:.2f} %", file=report)
    for origin, count in delay_origins.most_common():
        print(f"    named as {origin}: {count}", file=report)
    print("  cells inserted for hold, by master:", file=report)
    for master, count in hold_masters.most_common():
        print(f"    {master:24} {count:6d}", file=report)
    report.close()

    stages = ", ".join(f"{by_stage[label]} by the {label}" for label, _ in HOLD_STAGES)
    figure(f"cell_mix_hold_{args.level}", hold_pct < HOLD_LIMIT_PCT,
           f"{hold_pct:.2f} % of cell area in {share_count} hold buffers ({share_area:.1f} of {cell_area:.1f} um2: "
           f"{stages}, {delay_count} delay cells under other names), limit under {HOLD_LIMIT_PCT:.0f} %")
    figure(f"cell_mix_slvt_{args.level}", slvt_pct <= SLVT_LIMIT_PCT,
           f"{slvt_pct:.2f} % of {cell_count} cells are SLVT, limit {SLVT_LIMIT_PCT:.0f} %")
    with open(args.figures, "w") as figures:
        figures.write("\n".join(lines) + "\n")
    return 0 if all("\tPASS\t" in line for line in lines) else 1


if __name__ == "__main__":
    sys.exit(main())

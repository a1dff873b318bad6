#!/usr/bin/env python3
"""Mask revision field of the top."""

import argparse
import re
import sys

from spares import BUFFER, REVISION_NAME, TIE_HIGH, TIE_LOW, base_name, is_open, read_lefs, read_layout

BITS = 8
PAIR_GAP_UM = 1.0
MASK_REVISION = re.compile(r"localparam\s+logic\s*\[7:0\]\s*MASK_REVISION\s*=\s*8'([hdb])([0-9a-f_]+)\s*;", re.IGNORECASE)


def say(message):
    print(f"revision: {message}", flush=True)


def rtl_revision(path):
    found = MASK_REVISION.findall(open(path).read())
    if len(found) != 1:
        raise ValueError(f"{len(found)} MASK_REVISION localparams in {path}, expected one")
    radix, digits = found[0]
    return int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2}[radix.lower()])


def cone(layout, instance, pin):
    """Loads of a tie output through buffers and inverters, each with the
    number of inversions on its way, and the cells passed."""
    loads = []
    passed = []
    misses = []
    frontier = [(instance, pin, 0)]
    while frontier:
        driver, driver_pin, inversions = frontier.pop()
        net = layout.net_of(driver, driver_pin)
        for member, member_pin in layout.others_on(net, driver, driver_pin):
            if member == "PIN":
                loads.append((f"port {member_pin}", inversions, None))
                continue
            component = layout.components[member]
            macro = layout.macro(component)
            if macro is None or member_pin not in macro.pins:
                misses.append(f"{net} reaches {member}/{member_pin}, which no LEF describes")
                continue
            if macro.pins[member_pin].direction != "INPUT":
                misses.append(f"{net} has a second driver {member}/{member_pin}")
                continue
            base = base_name(component.master)
            outputs = macro.pins_of("OUTPUT")
            if BUFFER.match(base) and len(macro.pins_of("INPUT")) == 1 and len(outputs) == 1:
                passed.append(member)
                frontier.append((member, outputs[0], inversions + base.startswith("INV")))
            else:
                loads.append((f"{member}/{member_pin} ({component.master})", inversions, component))
    return loads, passed, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    lines = []

    def figure(key, passed, text):
        verdict = "PASS" if passed else "FAIL"
        say(f"{verdict} {key}  {text}")
        lines.append(f"{key}\t{verdict}\t{text}")

    def finish():
        with open(args.figures, "w") as figures:
            figures.write("\n".join(lines) + "\n")
        return 0 if lines and all("\tPASS\t" in line for line in lines) else 1

    def listed(misses, limit=3):
        shown = "; ".join(misses[:limit])
        return f"{len(misses)} miss{'es' if len(misses) > 1 else ''}: {shown}" + (" ..." if len(misses) > limit else "")

    # Read the wanted value, the kit and the layout
    report = open(args.report, "w")
    try:
        wanted = rtl_revision(args.rtl)
        say(f"MASK_REVISION is 0x{wanted:02X} in {args.rtl}")
        library = read_lefs(args.lef)
        say(f"reading {args.def_path}")
        layout = read_layout(args.def_path, library)
    except (OSError, ValueError, KeyError, IndexError) as error:
        figure("revision_rne_top", False, f"cannot read the inputs: {error}")
        return finish()
    cells = {}
    for name, component in layout.components.items():
        match = REVISION_NAME.match(name)
        if match:
            cells[(int(match.group(1)), match.group(2))] = component
    unknown = sorted({component.master for component in cells.values() if layout.macro(component) is None})
    if not cells or unknown:
        figure("revision_rne_top", False, "no revision tie cell (u_registers.u_revision.g_bit[*].g_tie.u_tie_hi/lo) in the layout"
               if not cells else f"no LEF for {', '.join(unknown)}")
        return finish()
    say(f"{len(cells)} revision tie cells found")
    print(f"Revision field in {args.def_path}, MASK_REVISION 0x{wanted:02X} in {args.rtl}\n", file=report)
    print(f"{'bit':>3}  {'driver':7} {'net':10} {'buffers':>7}  {'loads':36} {'pair at (um)':>19} {'gap (um)':>9} {'to load (um)':>13}",
          file=report)

    # Judge each bit's pair
    tie_misses = []
    pair_misses = []
    value = 0
    unread = []
    units = layout.units
    for bit in range(BITS):
        high, low = cells.get((bit, "hi")), cells.get((bit, "lo"))
        present = True
        for side, component, pattern, kind in (("hi", high, TIE_HIGH, "TIEHI"), ("lo", low, TIE_LOW, "TIELO")):
            if component is None:
                tie_misses.append(f"bit {bit}: no u_tie_{side}")
                present = False
            elif not pattern.match(base_name(component.master)):
                tie_misses.append(f"bit {bit}: u_tie_{side} is {component.master}, not a {kind}")
                present = False
        if not present:
            unread.append(bit)
            continue

        # Exactly one tie drives a load; the other's output is open
        driving = []
        for component in (high, low):
            output = layout.macro(component).pins_of("OUTPUT")[0]
            if not is_open(layout, component.name, output):
                driving.append((component, output))
        if len(driving) != 1:
            tie_misses.append(f"bit {bit}: {'both ties drive' if driving else 'neither tie drives'} a load")
            unread.append(bit)
            driver_text, net, passed, loads = "-", "-", [], []
        else:
            component, output = driving[0]
            net = layout.net_of(component.name, output)
            loads, passed, cone_misses = cone(layout, component.name, output)
            tie_misses.extend(f"bit {bit}: {miss}" for miss in cone_misses)
            driver_text = "TIEHI" if component is high else "TIELO"
            inversions = {count % 2 for _, count, _ in loads}
            if not loads:
                tie_misses.append(f"bit {bit}: {driver_text} on {net} reaches no load through buffers")
                unread.append(bit)
            elif len(inversions) != 1:
                tie_misses.append(f"bit {bit}: loads of {net} see both polarities")
                unread.append(bit)
            elif cone_misses:
                unread.append(bit)
            else:
                value |= ((component is high) ^ inversions.pop()) << bit

        # The pair side by side in one row, both fixed
        left, right = sorted((high, low), key=lambda item: item.x)
        left_box, right_box = layout.place(left), layout.place(right)
        gap = max(0, right_box[0] - left_box[2])
        if left.y != right.y:
            pair_misses.append(f"bit {bit}: the ties stand in different rows ({left.y / units:.3f} and {right.y / units:.3f} um)")
        elif gap > PAIR_GAP_UM * units:
            pair_misses.append(f"bit {bit}: the ties are {gap / units:.3f} um apart")
        for component in (high, low):
            if component.status not in ("FIXED", "FIRM"):
                pair_misses.append(f"bit {bit}: {component.name} is {component.status}, not fixed")
        load_text = loads[0][0] if len(loads) == 1 else f"{len(loads)} loads"
        reach = "-"
        if driving and loads and all(load[2] is not None for load in loads):
            reach = f"{max(abs(load[2].x - left.x) + abs(load[2].y - left.y) for load in loads) / units:.1f}"
        print(f"{bit:3d}  {driver_text:7} {net:10} {len(passed):7d}  {load_text:36} "
              f"{left.x / units:9.3f} {left.y / units:9.3f} {gap / units:9.3f} {reach:>13}", file=report)

    figure("revision_ties_rne_top", not tie_misses,
           listed(tie_misses) if tie_misses else
           f"each of the {BITS} bits has its TIEHI and TIELO, exactly one drives, through buffers only, at least one load")
    figure("revision_pairs_rne_top", not pair_misses,
           listed(pair_misses) if pair_misses else
           f"each of the {BITS} pairs stands side by side in one row, at most {PAIR_GAP_UM:.0f} um apart, both fixed")
    if unread:
        bits = sorted(set(unread))
        figure("revision_value_rne_top", False, f"bit{'s' if len(bits) > 1 else ''} {', '.join(str(bit) for bit in bits)} "
               f"cannot be read, MASK_REVISION is 0x{wanted:02X}")
    else:
        figure("revision_value_rne_top", value == wanted,
               f"the ties give 0x{value:02X}, MASK_REVISION is 0x{wanted:02X}")
    print(f"\nValue read from the ties: {'unreadable' if unread else f'0x{value:02X}'}, MASK_REVISION 0x{wanted:02X}", file=report)
    for miss in tie_misses + pair_misses:
        print(f"  {miss}", file=report)
    report.close()
    return finish()


if __name__ == "__main__":
    sys.exit(main())
